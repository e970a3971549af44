source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start state
# every instance, fill included, with its cell, place and orientation; the route stage compares against it
set start_file [open $::env(B2_START) w]
foreach inst [$block getInsts] {
  puts $start_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $start_file

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

proc b2_error {message} {
  error "b2: $message"
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  b2_error "net [$net getName] has no driver"
}
proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# registers and nets of the change, found by name
# names from the netlist keep their brackets escaped
set full_n [dict create]
set read_low_6 ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_alloc\.gen_output\\\[(\d+)\\\]\.in_flight\\\[6\\\]\$} $name -> output]} {
    dict set full_n $output [[$inst findITerm QN] getNet]
  } elseif {[regexp {^u_csr\.read_low\\\[6\\\]\$} $name]} {
    set read_low_6 $inst
  }
}
set outputs [lsort -integer [dict keys $full_n]]
if {[llength $outputs] != 10 || $read_low_6 eq ""} {
  b2_error "found [llength $outputs] in-flight registers of bit 6 and read_low\[6\] '$read_low_6'"
}
set read_next_6 [[$read_low_6 findITerm D] getNet]

# B1's access enable: the AND input shared by the six OR gates ahead of read_low[5:0]
set access ""
for {set bit 0} {$bit < 6} {incr bit} {
  set gate [[driver_iterm [$block findNet eco_read_next_$bit]] getInst]
  set net [[$gate findITerm A1] getNet]
  if {$access eq ""} {
    set access $net
  } elseif {$net ne $access} {
    b2_error "read_next_$bit is enabled by [$net getName], not [$access getName]"
  }
}

# each output's select in B1's decode
# a flag enters one product term of an AND-OR gate (pins A1 A2 ... are term A), and the term's other
# inputs are the output's select; a flag may pass a repair buffer first. A select made of two or more
# nets exists only inside that gate and is built again from spares
proc flag_term {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      return [flag_term [[$inst findITerm Y] getNet]]
    }
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^([A-D])(\d)$} $pin -> term]} {
      b2_error "flag [$net getName] enters $master pin $pin alone"
    }
    set partners {}
    foreach other [$inst getITerms] {
      set other_pin [[$other getMTerm] getName]
      if {[regexp "^${term}\\d\$" $other_pin] && [$other getNet] ne $net} {
        lappend partners [[$other getNet] getName]
      }
    }
    return [lsort -unique $partners]
  }
  b2_error "flag [$net getName] reaches no decode gate"
}
set selects [dict create]
foreach output $outputs {
  set found {}
  for {set group 0} {$group < 6} {incr group} {
    set flag [$block findNet eco_flag_[expr {$output * 6 + $group}]]
    if {$flag eq "NULL"} {
      b2_error "no flag net eco_flag_[expr {$output * 6 + $group}]"
    }
    lappend found [flag_term $flag]
  }
  if {[llength [lsort -unique $found]] != 1} {
    b2_error "output $output's flags meet different selects: $found"
  }
  dict set selects $output [lindex $found 0]
}

proc net_reach {net} {
  set driver [driver_iterm $net]
  set from [iterm_xy $driver]
  set far 0
  set far_xy $from
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      set d [distance $from [iterm_xy $iterm]]
      if {$d > $far} {
        set far $d
        set far_xy [iterm_xy $iterm]
      }
    }
  }
  return [list $far $from $far_xy]
}
proc net_table {file label nets} {
  upvar #0 block block dbu dbu
  foreach name $nets {
    set net [$block findNet $name]
    set driver [driver_iterm $net]
    lassign [net_reach $net] far
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set slew [get_property $pin slew_max]
    puts $file [format "%-12s %-34s %-20s %-10s %6.1f um %6.1f ps %3d loads" $label $name [[$driver getInst] getName] \
      [regsub {_ASAP7.*$} [[[$driver getInst] getMaster] getName] {}] [expr {$far / $dbu}] $slew \
      [expr {[llength [$net getITerms]] - 1}]]
  }
}
set grown_nets [list [$access getName] [$read_next_6 getName] {*}[lsort -unique [concat {*}[dict values $selects]]] \
  {*}[lmap output $outputs {[dict get $full_n $output] getName}]]

proc timing_table {stage} {
  upvar #0 block block outputs outputs full_n full_n
  set full_pins [get_pins -of_objects [get_nets [lmap output $outputs {[dict get $full_n $output] getName}]] \
    -filter "direction == output"]
  set loop_nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_alloc\.open\\\[\d+\\\]\$} [$inst getName]]} {
      lappend loop_nets [[[$inst findITerm QN] getNet] getName]
    }
  }
  set loop [list -through [get_pins -of_objects [get_nets $loop_nets] -filter "direction == output"] \
    -to [get_cells u_alloc*]]
  set read [list -through $full_pins -to [get_cells {u_csr.read_low*}]]
  set paths {}
  if {$stage ne "b1"} {
    lappend paths "receiver-full read" slow max $read "receiver-full read" fast min $read
  }
  lappend paths "OPEN read from the flags" slow max [list -through [get_pins eco_open_flag_*/Y]] \
    "allocation loop" slow max $loop "worst" slow max {} "worst" slow min {} "worst" fast min {}
  set out [open $::env(B2_TIMING) a]
  foreach {label scene delay options} $paths {
    set path [lindex [find_timing_paths -path_delay $delay -corner $scene {*}$options -sort_by_slack] 0]
    if {$path eq ""} {
      b2_error "no $delay path for $label"
    }
    puts $out [format "%-8s %-26s %-5s %-4s %8.1f  %s" $stage $label $scene $delay [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  with_output_to_variable worst [list report_check_types -max_slew -scenes slow -max_count 1 -digits 1]
  regexp -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \((MET|VIOLATED)\)$} $worst -> pin slew
  puts $out [format "%-8s %-26s %-5s %-4s %8.1f  %s" $stage "worst transition" slow max $slew $pin]
  close $out
}

# B1's slews of the nets that the change joins, extracted and on the global routes, as the reference for
# the change's estimates
set out [open $::env(B2_BUDGET) w]
net_table $out b1-extracted $grown_nets
estimate_parasitics -global_routing
net_table $out b1-global $grown_nets
close $out
close [open $::env(B2_TIMING) w]
timing_table b1

# spare cells
# a spare is free while every pin it has is on its group's tie net or open
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(inv0|inv1|nand0|nand1|nor0|nor1|aoi|oai|buf)$} [$inst getName] -> group role]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ne "spare_${group}_low"} {
      set free 0
    }
  }
  if {$free} {
    set type [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}]
    dict lappend spares $type $inst
  }
}
dict for {type list} $spares {
  puts "b2: [llength $list] free $type"
}
proc take {inst} {
  upvar #0 spares spares
  set type [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}]
  if {[lsearch -exact [dict get $spares $type] $inst] < 0} {
    b2_error "[$inst getName] is not free"
  }
  dict set spares $type [lsearch -all -inline -not -exact [dict get $spares $type] $inst]
  return $inst
}
proc nearest_free {type xy} {
  upvar #0 spares spares
  set best ""
  set best_distance 1e30
  foreach inst [dict get $spares $type] {
    set d [distance [iterm_xy [lindex [$inst getITerms] 0]] $xy]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    b2_error "no free $type left"
  }
  return [list $best $best_distance]
}

# the change in gates
# term_o = select_o & full_o is active low, from an AOI22 for two outputs or a NAND2 for one, in the
# three groups nearest the decode, so that each select gains a short branch; NAND2 and NOR2 stages OR the
# terms on the way south, and an AOI22 and an inverter OR the enabled result into read_low[6]'s next
# state. Each gate is {name spare output inputs}, the spare named by group and role; the plan and its
# distances are in the plan's section on revision B2
set plan {
  term_24       24 aoi   {select_2 full_2 select_4 full_4}
  term_0        24 nand0 {select_0 full_0}
  term_1        24 nand1 {select_1 full_1}
  term_36       25 aoi   {select_3 full_3 select_6 full_6}
  term_9        25 nand1 {select_9 full_9}
  term_57       35 aoi   {select_5 full_5 select_7 full_7}
  term_8        35 nand0 {select_8 full_8}
  any_578       35 nand1 {term_57 term_8}
  any_369       15 nand0 {term_36 term_9}
  none_356789   15 nor0  {any_369 any_578}
  any_024       14 nand0 {term_24 term_0}
  any_1         14 inv0  {term_1}
  none_0124     14 nor0  {any_024 any_1}
  full_selected 14 nand1 {none_0124 none_356789}
  read_next_6_n 14 aoi   {access full_selected read_next read_next}
}
set built_select_group 25

# nets of the plan: new nets are eco_NAME, and the design's own go by their names
set plan_nets [dict create access [$access getName] read_next [$read_next_6 getName] read_next_6 eco_read_next_6]
foreach output $outputs {
  dict set plan_nets full_$output eco_full_$output
}
set cells {}
set chosen [dict create]

# each in-flight register's inverter, in its nearest group with a free inverter; the registers nearest
# a group take it first
set order [lsort -real -index 1 [lmap output $outputs {
  set xy [iterm_xy [driver_iterm [dict get $full_n $output]]]
  list $output [lindex [nearest_free INVx1 $xy] 1]
}]]
foreach entry $order {
  set output [lindex $entry 0]
  set xy [iterm_xy [driver_iterm [dict get $full_n $output]]]
  lassign [nearest_free INVx1 $xy] inst d
  dict set chosen full_$output [take $inst]
  lappend cells [list full_$output INVx1 eco_full_$output [list [[dict get $full_n $output] getName]]]
  puts [format "b2: in-flight register %d: inverter %s at %.1f um" $output [$inst getName] [expr {$d / $dbu}]]
}

# selects, and those built again from spares
foreach output $outputs {
  set partners [dict get $selects $output]
  if {[llength $partners] == 1} {
    dict set plan_nets select_$output [lindex $partners 0]
  } elseif {[llength $partners] == 2} {
    foreach {name role type inputs} [list select_${output}_n nand0 NAND2x1 $partners \
                                          select_$output inv0 INVx1 [list eco_select_${output}_n]] {
      dict set chosen $name [take [$block findInst spare_${built_select_group}_$role]]
      lappend cells [list $name $type eco_$name $inputs]
    }
    dict set plan_nets select_$output eco_select_$output
    puts "b2: select of output $output built in group $built_select_group from [join $partners { and }]"
  } else {
    b2_error "output $output's select has [llength $partners] inputs: $partners"
  }
}

foreach {name group role inputs} $plan {
  set inst [$block findInst [format spare_%02d_%s $group $role]]
  if {$inst eq "NULL"} {
    b2_error "no spare $group $role"
  }
  dict set chosen $name [take $inst]
  set type [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}]
  lappend cells [list $name $type eco_$name [lmap input $inputs {
    expr {[dict exists $plan_nets $input] ? [dict get $plan_nets $input] : "eco_$input"}
  }]]
}
lassign [nearest_free INVx1 [iterm_xy [$read_low_6 findITerm D]]] inst d
dict set chosen read_next_6 [take $inst]
lappend cells [list read_next_6 INVx1 eco_read_next_6 [list eco_read_next_6_n]]
puts "b2: [llength $cells] gates"
foreach cell $cells {
  lassign $cell name type output inputs
  set inst [dict get $chosen $name]
  lassign [iterm_xy [lindex [$inst getITerms] 0]] x y
  puts [format "b2: %-16s %-20s at %7.2f %7.2f  %s <- %s" $name [$inst getName] [expr {$x / $dbu}] \
    [expr {$y / $dbu}] $output [join $inputs {, }]]
}

# connections
proc net_of {name} {
  upvar #0 block block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
set touched [dict create]
proc touch {net} {
  upvar #0 touched touched
  dict set touched [$net getName] $net
}

# spares and their tie nets are dont_touch, which holds them through every repair; the flags are lifted
# for each reconnection and set again
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst]
  if {$old ne "NULL"} {
    lappend held $old
  }
  set held [lmap object $held {expr {[$object isDoNotTouch] ? $object : [continue]}}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}
set d_pin [$read_low_6 findITerm D]
$d_pin disconnect
touch $read_next_6
foreach cell $cells {
  lassign $cell name type output inputs
  set inst [dict get $chosen $name]
  set pins [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ? $iterm : [continue]}
  }]
  set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
  if {[llength $pins] != [llength $inputs]} {
    b2_error "[$inst getName] has [llength $pins] inputs for $name's [llength $inputs]"
  }
  foreach iterm $pins net_name $inputs {
    rewire $iterm [net_of $net_name]
  }
  rewire [$inst findITerm Y] [net_of $output]
}
$d_pin connect [net_of eco_read_next_6]

# revision byte
# INFO's bit 8 takes bit 9's tie cell and bit 9 the port buffer that follows the held INFO-read flag
set net_8 [[$block findBTerm "csr_rdata\[8\]"] getNet]
set net_9 [[$block findBTerm "csr_rdata\[9\]"] getNet]
set buffer [driver_iterm $net_8]
set tie [driver_iterm $net_9]
set flag_13 [[[driver_iterm [[$block findBTerm "csr_rdata\[13\]"] getNet]] getInst] findITerm A]
if {![string match TIELO* [[[$tie getInst] getMaster] getName]] || [llength [$net_9 getITerms]] != 1} {
  b2_error "csr_rdata\[9\] is not driven by a tie cell alone"
}
if {[[[$buffer getInst] findITerm A] getNet] ne [$flag_13 getNet]} {
  b2_error "csr_rdata\[8\]'s driver does not follow bit 13's"
}
$buffer disconnect
$tie disconnect
$buffer connect $net_9
$tie connect $net_8
touch $net_8
touch $net_9

# select repair
# B1's AND5x1 selects stand at 80 to 87 ps, and the branch of 12 to 15 um to the selection takes them
# past 100 ps, so each select that the change slows past B2_SELECT_SLEW gets the free BUFx2 nearest its
# driver, which takes every load; the worst goes first
estimate_parasitics -placement
set slow_selects {}
foreach name [lsort -unique [lmap output $outputs {dict get $plan_nets select_$output}]] {
  if {[string match eco_select_* $name]} {
    continue
  }
  set driver [driver_iterm [$block findNet $name]]
  set slew [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slew_max]
  puts [format "b2: select %s at %.1f ps on placement estimates" $name $slew]
  if {$slew > $::env(B2_SELECT_SLEW)} {
    lappend slow_selects [list $name $slew]
  }
}
set select_buffers {}
foreach entry [lsort -real -decreasing -index 1 $slow_selects] {
  lassign $entry name slew
  set net [$block findNet $name]
  set driver [driver_iterm $net]
  lassign [nearest_free BUFx2 [iterm_xy $driver]] buffer d
  take $buffer
  set buffered [odb::dbNet_create $block ${name}_b]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      rewire $iterm $buffered
    }
  }
  rewire [$buffer findITerm A] $net
  rewire [$buffer findITerm Y] $buffered
  lappend select_buffers [list [$buffer getName] $name [$buffered getName]]
  puts [format "b2: %s takes the loads of %s (%.1f ps at placement), %.1f um from its driver" [$buffer getName] \
    $name $slew [expr {$d / $dbu}]]
}

# spare repeaters
# an x1 gate drives up to 25 um and a BUFx2 up to 60 um (SS, from the library's tables with the
# platform's wire estimate); a longer new net gets the free BUFx2 that keeps the driver within its reach
# and the way to the loads shortest
set repeaters {}
set pending [lmap cell $cells {lindex $cell 2}]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  set driver [driver_iterm $net]
  set master [[[$driver getInst] getMaster] getName]
  set reach [expr {([string match BUFx2* $master] ? 60.0 : 25.0) * $dbu}]
  lassign [net_reach $net] far from far_xy
  if {$far <= $reach} {
    continue
  }
  # a buffer from which the far load lies within a BUFx2's reach comes first
  set best ""
  set best_cost 1e30
  foreach inst [dict get $spares BUFx2] {
    set xy [iterm_xy [$inst findITerm A]]
    if {[distance $from $xy] <= $reach} {
      set cost [expr {[distance $from $xy] + [distance $xy $far_xy]}]
      if {[distance $xy $far_xy] > 60.0 * $dbu} {
        set cost [expr {$cost + 1e9}]
      }
      if {$cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    b2_error "net $name runs [format %.1f [expr {$far / $dbu}]] um from $master and no free BUFx2 lies within reach"
  }
  dict set spares BUFx2 [lsearch -all -inline -not -exact [dict get $spares BUFx2] $best]
  set repeated [odb::dbNet_create $block ${name}_r[llength $repeaters]]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      rewire $iterm $repeated
    }
  }
  rewire [$best findITerm A] $net
  rewire [$best findITerm Y] $repeated
  lappend repeaters [list [$best getName] $name [$repeated getName]]
  puts [format "b2: %s repeats %s (%.1f um)" [$best getName] $name [expr {$far / $dbu}]]
  lappend pending [$repeated getName]
}
puts "b2: [llength $repeaters] spare buffers repeat long nets"

# cells used, as mapped
set out [open $::env(B2_MAP) w]
foreach cell $cells {
  lassign $cell name type output inputs
  set inst [dict get $chosen $name]
  lassign [iterm_xy [lindex [$inst getITerms] 0]] x y
  puts $out [format "%-16s %-20s %-9s %8.3f %8.3f  %s <- %s" $name [$inst getName] $type [expr {$x / $dbu}] \
    [expr {$y / $dbu}] $output [join $inputs {, }]]
}
foreach repeater [concat $select_buffers $repeaters] {
  lassign $repeater inst_name from to
  set inst [$block findInst $inst_name]
  lassign [iterm_xy [$inst findITerm A]] x y
  puts $out [format "%-16s %-20s %-9s %8.3f %8.3f  %s <- %s" repeater $inst_name BUFx2 [expr {$x / $dbu}] \
    [expr {$y / $dbu}] $to $from]
}
close $out

# budget of every new net from the library, on the placement estimate, before routing
set new_nets [lsearch -all -inline -regexp [dict keys $touched] {^eco_(full|select|term|any|none|read_next_6)}]
lappend new_nets {*}[lmap entry $select_buffers {lindex $entry 2}]
estimate_parasitics -placement
set out [open $::env(B2_BUDGET) a]
net_table $out placement [lsort $new_nets]
net_table $out placement $grown_nets
close $out

# wires of the touched nets, then the incremental global route on the lowest layers that take them
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# the changed nets take the lowest layers that route them: B2_TOP_LAYER is the lowest top layer that
# reaches INFO's port pins, which stand on M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(B2_TOP_LAYER)
set ::b2_layer_nets [dict keys $touched]
source $::env(B2_NET_LAYERS)
global_route -end_incremental -congestion_report_file $::env(B2_CONGESTION)
set out [open $::env(B2_TOUCHED) w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out

# every cell where it was
set file [open $::env(B2_START)]
set changed 0
set count 0
while {[gets $file line] >= 0} {
  lassign $line name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]
      || [$inst getOrient] ne $orient} {
    incr changed
  }
  incr count
}
close $file
if {$changed > 0 || [llength [$block getInsts]] != $count} {
  b2_error "$changed of B1's $count cells changed, [llength [$block getInsts]] now"
}

# slews and timing at global route
estimate_parasitics -global_routing
set out [open $::env(B2_BUDGET) a]
net_table $out global [lsort $new_nets]
net_table $out global $grown_nets
close $out
timing_table global

write_db $::env(B2_GRT_ODB)
