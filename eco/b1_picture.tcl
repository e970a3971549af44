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

# marks for the patch (red squares) and the spare groups (cyan circles), drawn over the picture later
set patch {}
set spares [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale}]
  set y [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale}]
  if {[regexp {^eco_(open|output)_} [$inst getName]]} {
    lappend patch [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$x - 4}] [expr {$y - 4}] [expr {$x + 4}] [expr {$y + 4}]]
  } elseif {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    dict lappend spares $group [list $x $y]
  }
}
set out [open $::env(PICTURE_PATCH_MARKS) w]
puts $out [join $patch \n]
close $out
set out [open $::env(PICTURE_SPARE_MARKS) w]
dict for {group points} $spares {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  puts $out [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 10}] $y]
}
close $out
