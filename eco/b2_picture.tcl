foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the die fills the picture's width, so that a point of the layout maps to a pixel by scale alone
set width 1600
set scale [expr {double($width) / [$die dx]}]
save_image -width $width -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)

proc pixel {inst} {
  upvar #0 die die scale scale
  set box [$inst getBBox]
  return [list [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale}] \
    [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale}]]
}

# marks drawn over the picture later: the spare cells that B2 uses (red squares), the groups that it
# leaves whole (cyan circles), and a flight line from each driver of the change to its loads (yellow)
set used {}
set whole [dict create]
set lines {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set taken 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ne "spare_${group}_low"} {
      set taken 1
      if {[$iterm isOutputSignal]} {
        lassign [pixel $inst] x0 y0
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lassign [pixel [$load getInst]] x1 y1
            lappend lines [format "line %.0f,%.0f %.0f,%.0f" $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  lassign [pixel $inst] x y
  if {$taken} {
    lappend used [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$x - 4}] [expr {$y - 4}] [expr {$x + 4}] [expr {$y + 4}]]
    dict set whole $group 0
  } elseif {![dict exists $whole $group]} {
    dict set whole $group [list $x $y]
  }
}
set out [open $::env(PICTURE_USED_MARKS) w]
puts $out [join $used \n]
close $out
set out [open $::env(PICTURE_LINE_MARKS) w]
puts $out [join $lines \n]
close $out
set out [open $::env(PICTURE_SPARE_MARKS) w]
dict for {group point} $whole {
  if {$point ne 0} {
    lassign $point x y
    puts $out [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 10}] $y]
  }
}
close $out
