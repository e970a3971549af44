source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start state
# B0's cells and fillers go to a file, which the route stage reads for the counts and the fill
set start_cells [dict create]
set start_file [open $::env(B1_START) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    puts $start_file [list filler [$inst getName] [$master getName] [$inst getOrient] {*}[$inst getLocation]]
  } else {
    dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    puts $start_file [list cell [$inst getName] [$master getName] {*}[$inst getLocation]]
  }
}
close $start_file

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# registers of the change, found by name
# names from the netlist keep their brackets escaped
proc register_net {pattern pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found $index [[$inst findITerm $pin] getNet]
    }
  }
  return $found
}
proc register_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "b1: no register matches $pattern"
}

set held_address [register_net {^u_csr\.held_address\\\[(\d+)\\\]\$} QN]
set open_flags [register_net {^u_alloc\.open\\\[(\d+)\\\]\$} QN]
set request_sync [register_inst {^u_csr\.u_request_sync\.stage\\\[1\\\]\$}]
set access_done [register_inst {^u_csr\.access_done\$}]
if {[dict size $held_address] != 8 || [dict size $open_flags] != 60} {
  error "b1: found [dict size $held_address] address and [dict size $open_flags] flag registers"
}
set read_low {}
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.read_low\\\[(\d+)\\\]\$} [$inst getName] -> index]} {
    dict set read_low $index $inst
  }
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "b1: net [$net getName] has no driver"
}
proc new_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "b1: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# flag inverters
# the flags are the allocation loop's start points and their registers have only QN, so each gets one
# inverter beside it as its only new load, and the wire to the decode starts there
set port_nets [dict create]
set anchors [dict create]
set patch_cells {}
dict for {index flag_n} $open_flags {
  set driver [driver_inst $flag_n]
  lassign [inst_center $driver] x y
  set inverter [new_inst $::env(B1_FLAG_INVERTER) eco_open_flag_$index $x $y]
  set flag [odb::dbNet_create $block eco_flag_$index]
  [$inverter findITerm A] connect $flag_n
  [$inverter findITerm Y] connect $flag
  dict set port_nets "open_flags\[$index\]" $flag
  dict set anchors $flag [list $x $y]
  lappend patch_cells $inverter
}

# inputs and outputs of the decode
dict for {index net} $held_address {
  dict set port_nets "held_address_n\[$index\]" $net
}
dict set port_nets request_n [[$request_sync findITerm QN] getNet]
dict set port_nets access_done_n [[$access_done findITerm QN] getNet]
foreach net [list [dict get $port_nets request_n] [dict get $port_nets access_done_n] {*}[dict values $held_address]] {
  set driver [driver_inst $net]
  dict set anchors $net [inst_center $driver]
}
dict for {index register} $read_low {
  if {$index >= 6} {
    continue
  }
  set d_pin [$register findITerm D]
  set read_next [$d_pin getNet]
  set read_next_open [odb::dbNet_create $block eco_read_next_$index]
  $d_pin disconnect
  $d_pin connect $read_next_open
  dict set port_nets "read_next\[$index\]" $read_next
  dict set port_nets "read_next_open\[$index\]" $read_next_open
  dict set anchors $read_next_open [inst_center $register]
  set driver [driver_inst $read_next]
  dict set anchors $read_next [inst_center $driver]
}

# decode cells from the patch netlist
set file [open $::env(B1_PATCH_NETLIST)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
if {[regexp {\massign\M|1'b} $text]} {
  error "b1: the patch netlist holds an assignment or a constant, which this stage does not map"
}
set decode_nets [dict create]
foreach {all master name pins} [regexp -all -inline {([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set inst [new_inst $master eco_open_read[string trimright $name _] 0 0]
  lappend patch_cells $inst
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    set net [string trim $net]
    if {[dict exists $port_nets $net]} {
      set db_net [dict get $port_nets $net]
    } elseif {[dict exists $decode_nets $net]} {
      set db_net [dict get $decode_nets $net]
    } elseif {[regexp {^_\d+_$} $net]} {
      set db_net [odb::dbNet_create $block eco_decode[string trimright $net _]]
      dict set decode_nets $net $db_net
    } else {
      error "b1: net $net of the patch netlist has no place in the design"
    }
    [$inst findITerm $pin] connect $db_net
  }
}
puts "b1: [llength $patch_cells] patch cells, [dict size $decode_nets] decode nets"

# places of the decode cells
# each cell goes to the mean of the pins that it meets, the design's registers and gates holding still;
# a few rounds settle the chains of decode cells between them
set positions [dict create]
foreach inst $patch_cells {
  dict set positions [$inst getName] [inst_center $inst]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $patch_cells {
    if {[string match eco_open_flag_* [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[dict exists $anchors $net]} {
        lassign [dict get $anchors $net] x y
        lappend xs $x
        lappend ys $y
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $positions [$other_inst getName]]} {
          lassign [dict get $positions [$other_inst getName]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set positions [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $patch_cells {
  lassign [dict get $positions [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
}

# revision byte
# INFO's bits 8 and 12 follow bits 13 and 15, so their tie cells give way to port buffers on the same net
set info_driver [lindex [[[$block findBTerm "csr_rdata\[13\]"] getNet] getITerms] 0]
set info_buffer [$info_driver getInst]
set info_net [[$info_buffer findITerm A] getNet]
set removed {}
foreach bit {8 12} {
  set port_net [[$block findBTerm "csr_rdata\[$bit\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "b1: csr_rdata\[$bit\] is driven by [$tie getName], not a tie cell"
    }
    lappend removed [$tie getName]
    odb::dbInst_destroy $tie
  }
  set pin_box [[lindex [[$block findBTerm "csr_rdata\[$bit\]"] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
  set buffer [new_inst [[$info_buffer getMaster] getName] eco_output_csr_rdata_$bit $x $y]
  [$buffer findITerm A] connect $info_net
  [$buffer findITerm Y] connect $port_net
  lappend patch_cells $buffer
}
puts "b1: removed the tie cells [join $removed {, }]"

# spare cells
# groups on a regular grid over the core; a point on a macro or its halo moves to the nearest row
# beside it, and every input of a group is held low by the group's own tie cell
set core [$block getCoreArea]
set columns $::env(B1_SPARE_COLUMNS)
set rows $::env(B1_SPARE_ROWS)
set halo [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set spare_roles {
  inv0 INVx1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L flop DFFHQNx1_ASAP7_75t_L
}
set spare_cells {}
set group 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    foreach box $macros {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set moves [list [list [expr {$left - $x}] 0] [list [expr {$right - $x}] 0] \
          [list 0 [expr {$bottom - $y}]] [list 0 [expr {$top - $y}]]]
        set moves [lsort -real -index 2 [lmap move $moves {list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]}]]
        foreach move $moves {
          lassign $move dx dy
          set new_x [expr {$x + $dx}]
          set new_y [expr {$y + $dy}]
          if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
            set x $new_x
            set y $new_y
            break
          }
        }
      }
    }
    set name [format spare_%02d $group]
    set tie [new_inst TIELOx1_ASAP7_75t_L ${name}_tie $x $y]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    lappend spare_cells $tie
    set offset [[$tie getMaster] getWidth]
    foreach {role master_name} $spare_roles {
      set inst [new_inst $master_name ${name}_$role [expr {$x + $offset}] $y]
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      lappend spare_cells $inst
    }
    foreach inst [lrange $spare_cells end-10 end] {
      $inst setLocation [expr {[lindex [$inst getLocation] 0] - round($offset / 2.0)}] [expr {round($y)}]
    }
    incr group
  }
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "b1: [llength $spare_cells] spare cells in $group groups"

# legal places for the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# patch cells as placed
set out [open $::env(B1_PATCH_PLACES) w]
foreach inst $patch_cells {
  lassign [$inst getLocation] x y
  puts $out [format "%-28s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out

# data transitions and hold, as in B0
repair_design -slew_margin 5
source $::env(ECO_HOLD_REPAIR)
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [regexp {^hold\d+$} [$inst getName]]} {
    $inst rename eco_[$inst getName]
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
      && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of touched nets
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name {"csr_rdata\[8\]" "csr_rdata\[12\]"} {
  set net [[$block findBTerm $name] getNet]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(B1_CONGESTION)

# transitions of the decode at global route
# the decode's nets were repaired on placement estimates, and their global routes run longer (20 to 45 um
# from the flags), so they are repaired again on their global routes; every other net and cell, the flag
# inverters too, is held for that round, so that the repair buffers the decode's wires and leaves B0's
# nets and the loop's loads as they are
estimate_parasitics -global_routing
set before [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![$inst isDoNotTouch] && ![string match eco_open_read* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![regexp {^eco_(flag|decode|read_next)_} [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
repair_design -slew_margin 5
foreach object $held {
  $object setDoNotTouch 0
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set round_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set round_nets [$net getName] $net
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $round_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "b1: [dict size $round_nets] nets touched by the decode's repair"
set out [open $::env(B1_TOUCHED) w]
puts $out [join [dict keys $touched] \n]
close $out

# timing at global route
estimate_parasitics -global_routing
check_placement -verbose
set flag_outputs [get_pins -of_objects [get_nets [lmap net [dict values $open_flags] {$net getName}]] -filter "direction == output"]
set out [open $::env(B1_TIMING) w]
set read_ends [get_pins -of_objects [get_nets eco_read_next_*] -filter "direction == output"]
set from_address [list -from [get_cells {*held_address*}] -through $read_ends]
set from_flags [list -through [get_pins eco_open_flag_*/Y]]
set loop [list -through $flag_outputs -to [get_cells u_alloc*]]
# the held address is a crossing with no hold check
foreach {label scene delay options} [list \
    "open read from the flags" slow max $from_flags "open read from the flags" fast min $from_flags \
    "open read from the held address" slow max $from_address \
    "allocation loop" slow max $loop "allocation loop" fast min $loop \
    "worst" slow max {} "worst" slow min {} "worst" fast min {}] {
  set path [lindex [find_timing_paths -path_delay $delay -corner $scene {*}$options -sort_by_slack] 0]
  if {$path eq ""} {
    error "b1: no $delay path for $label"
  }
  puts $out [format "%-34s %-5s %-4s %8.1f  %s" $label $scene $delay [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $out

write_db $::env(B1_PLACED_ODB)
