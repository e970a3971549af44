source [file join [file dirname [info script]] clock_domains.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins on the register tree
# each pin is joined to its clock gate again through a leaf buffer placed beside it, just outside the
# 1.5 um halo; the gate is sized up and takes its clock one level up the register tree, so that gate
# and leaf buffer stand in for the leaf level (hung where the tree builder left it, the SRAM clock
# came 145 ps after the registers at SS)
set leaf_cell BUFx12f_ASAP7_75t_L
set gate_cell ICGx3_ASAP7_75t_L
set leaf_offset 2.0
# levels of the register tree above the leaf level at which the gates take their clock (SRAM_GATE_LEVELS_UP, default 1)
set ::sram_gate_levels_up [expr {[info exists ::env(SRAM_GATE_LEVELS_UP)] ? $::env(SRAM_GATE_LEVELS_UP) : 1}]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set gated_net [$block findNet $net_name]
  $gated_net setSigType CLOCK

  set macro_box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu} {
    set x [expr {double([$macro_box xMax]) / $dbu + $leaf_offset}]
  } else {
    set x [expr {double([$macro_box xMin]) / $dbu - $leaf_offset}]
  }
  set leaf [odb::dbInst_create $block [$db findMaster $leaf_cell] "sram_clock_leaf_$index"]
  set leaf_net [odb::dbNet_create $block "sram_clock_$index"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $gated_net
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $leaf setPlacementStatus PLACED

  set gate [[net_driver $gated_net] getInst]
  $gate swapMaster [$db findMaster $gate_cell]
  set gate_clock [$gate findITerm CLK]
  for {set level 0} {$level < $::sram_gate_levels_up} {incr level} {
    set tree_buffer [[net_driver [$gate_clock getNet]] getInst]
    if {![string match BUF* [[$tree_buffer getMaster] getName]]} {
      break
    }
    set trunk [[$tree_buffer findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $trunk
  }
  incr index
}
puts "post cts: $index SRAM clock pins behind $gate_cell gates and $leaf_cell leaf buffers, gates $::sram_gate_levels_up level(s) up the tree"

# clocks left without a tree
# the tree builder can leave a clock of ten registers or fewer on its port's net; such a net gets a
# buffer of its own, so that every clock has a built tree
foreach port {clk_core clk_csr} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[is_register [$iterm getInst]] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_root \
        -net_name ${port}_root
      puts "post cts: $port had no tree and got a root buffer"
      break
    }
  }
}
global_connect

# port buffers
# timing repair may take out the buffer behind a port, while every switching port must keep one; with
# KEEP_PORT_BUFFERS the buffers at the signal ports are held from here on, and a port left without one
# gets a new one
proc port_buffer {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      return [[lindex $iterms 0] getInst]
    }
    return ""
  }
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] && [llength $iterms] == 1 && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  set held 0
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] == 0} {
      continue
    }
    set driven_by_tie 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driven_by_tie 1
      }
    }
    if {$driven_by_tie} {
      continue
    }
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
      set name "port_buffer_[llength $added]"
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name -net_name ${name}_net
      set buffer [port_buffer $bterm]
      if {$buffer eq ""} {
        error "post cts: no buffer at port [$bterm getName] after insert_buffer"
      }
      lappend added [$bterm getName]
    } else {
      incr held
    }
    $buffer setDoNotTouch 1
  }
  puts "post cts: $held port buffers held, [llength $added] added ([join $added {, }])"
}

# scan chains by clock leaf (SCAN_RESTITCH=1): flow/scan_restitch.tcl
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}

# timing with the tree
# the constraints are read again, so that the port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
# cells sized down off the critical paths (RECOVER_AREA=1): the slack beyond RECOVER_AREA_SETUP_MARGIN ps
# is given for area and power before the repair, which then restores setup and builds hold
if {[info exists ::env(RECOVER_AREA)] && $::env(RECOVER_AREA)} {
  repair_timing -recover_power 100 -setup_margin $::env(RECOVER_AREA_SETUP_MARGIN)
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
check_placement -verbose

# trunk rule
# nets of the tree that drive further tree buffers are routed at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver != "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
      break
    }
  }
}
puts "post cts: $trunks clock trunks on the double rule"

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
