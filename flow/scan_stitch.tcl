source [file join [file dirname [info script]] clock_domains.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc new_buffer {name location input_net {master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# scan registers by clock, with their places after global placement
set chains_of_clock {clk_core 7 clk_csr 1}
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains_of_clock $clock]} {
      error "scan stitch: [$inst getName] is clocked by '$clock'"
    }
    lassign [location $inst] x y
    dict lappend registers $clock [list $x $y [$inst getName]]
  }
}

# order by place
# the registers of a clock are cut into vertical stripes of equal count, one a chain; each chain
# runs north through the west half of its stripe and back south through the east half, in rows
# of 5 um that alternate in direction, so that it starts and ends near the scan pins on the south edge
proc serpentine {points direction} {
  set row_pitch 5000
  set keyed {}
  foreach point $points {
    lassign $point x y
    set row [expr {$y / $row_pitch}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list [expr {$direction * $row}] $along $point]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains {}
set chain 0
foreach clock {clk_core clk_csr} {
  set points [lsort -integer -index 0 [dict get $registers $clock]]
  set stripes [dict get $chains_of_clock $clock]
  set total [llength $points]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $points [expr {$stripe * $total / $stripes}] [expr {($stripe + 1) * $total / $stripes - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $members $half end] -1]]
    dict set chains $chain [list $clock [lmap point $order {lindex $point 2}]]
    incr chain
  }
}

# stitch
# SDFH gives the complement of SI on QN, so every stage of a chain inverts
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain clock length, then the registers from scan_in to scan_out; each register inverts"
dict for {chain entry} $chains {
  lassign $entry clock names
  puts $chain_file "chain $chain $clock [llength $names]"

  set scan_in [port_net "scan_in\[$chain\]"]
  set previous [new_buffer "scan_in_buffer_$chain" [location [$block findBTerm "scan_in\[$chain\]"]] $scan_in]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      $output connect $previous
    }
    puts $chain_file $name
  }

  # the RTL ties scan_out low: drop the tie and what buffers it, then drive the port from the chain
  set scan_out [port_net "scan_out\[$chain\]"]
  set driver [net_driver $scan_out]
  while {$driver != "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set upstream [expr {$input == "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    set driver NULL
    if {$upstream != "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
      set driver [net_driver $upstream]
    }
  }
  set bterm [lindex [$scan_out getBTerms] 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$chain"]
  lassign [location $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
}
close $chain_file

# scan enable tree
# the SE pins are cut by place into groups of at most 24, each behind a buffer at its centre, and
# the buffers again into groups of at most 8, until 8 or fewer are left for a root buffer at the
# port; the levels above the leaves drive long wires, so they take BUFx12f and fewer loads, which
# holds their transitions under the 100 ps of revision B0
proc split_by_place {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

# loads of a buffer at each level, from the leaves up, the last figure holding for every level above
# (SCAN_EN_FANOUTS, default 24 8), and of the root at the pin (SCAN_EN_ROOT_FANOUT, default 8); the upper
# levels' wires reach across the die, so a tighter transition limit takes fewer loads there
set fanouts [expr {[info exists ::env(SCAN_EN_FANOUTS)] ? $::env(SCAN_EN_FANOUTS) : {24 8}}]
set root_fanout [expr {[info exists ::env(SCAN_EN_ROOT_FANOUT)] ? $::env(SCAN_EN_ROOT_FANOUT) : 8}]
set scan_enable [port_net scan_en]
set sinks {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    lappend sinks [list {*}[location $inst] $pin]
  }
}
set level 0
while {[llength $sinks] > $root_fanout} {
  set limit [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
  set next {}
  set index 0
  foreach group [split_by_place $sinks $limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set name "scan_en_buffer_${level}_$index"
    set net [new_buffer $name [list $x $y] $scan_enable [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    set buffer [$block findInst $name]
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan stitch: scan enable level $level, $index buffers"
  set sinks $next
  incr level
}
set root [new_buffer scan_en_buffer_root [location [$block findBTerm scan_en]] $scan_enable BUFx12f_ASAP7_75t_L]
foreach sink $sinks {
  [lindex $sink 2] connect $root
}
global_connect

# scan buffers kept
# scan_en is constant in the functional constraints, so the repairs would strip or chain its
# buffers at will; its tree is kept as built, and so are the buffers at the scan ports
$scan_enable setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  } elseif {[regexp {^scan_(in|out)_buffer_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

dict for {chain entry} $chains {
  puts "scan stitch: chain $chain on [lindex $entry 0], [llength [lindex $entry 1]] registers"
}

# spare groups (SPARE_GRID="columns rows"): flow/spare_cells.tcl
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}
