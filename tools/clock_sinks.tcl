# Sink table of a routed clock tree: one row for each clock sink of a clock, with its late arrival at the
# loaded corner, its place, its depth below the clock port and the leaf cell that drives it.
# Used for the skew review of the run record; the corner is the one whose Liberty is loaded.
# env: SINKS_ODB (routed database), SINKS_LIBS, SINKS_SDC, SINKS_SPEF, SINKS_CLOCK (port), SINKS_OUT (csv)
read_db $::env(SINKS_ODB)
foreach lib $::env(SINKS_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SINKS_SDC)
read_spef $::env(SINKS_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm $::env(SINKS_CLOCK)] getNet]

# registers that start at an input port or end at an output port, from the data cones of the ports
set port_registers [dict create]
# scan and reset ports are left out: they reach every register
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan|rst)} [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan} [get_full_name $port]]} { lappend data_outputs $port }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $pin] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $pin] 1
}
puts "clock sinks: [dict size $port_registers] cells at ports"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set out [open $::env(SINKS_OUT) w]
puts $out "pin,master,class,arrival_ps,x_um,y_um,depth,leaf,leaf_fanout,leaf_x_um,leaf_y_um"
set rows 0
# walk the tree from the port: every input pin that is not a buffer's, inverter's or gate's clock input is a sink
set frontier [list [list $port_net 0]]
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net depth
  set frontier [lrange $frontier 1 end]
  set driver [driver_of $net]
  set leaf [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr fanout }
  }
  if {$driver ne "NULL"} {
    set lbox [[$driver getInst] getBBox]
    set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2.0 / $dbu}]
    set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2.0 / $dbu}]
  } else {
    set lx 0; set ly 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $mterm eq "A"} {
      lappend frontier [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      continue
    }
    if {[string match ICG* $master] && $mterm eq "CLK"} {
      set class gate
      lappend frontier [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
    } elseif {[[$inst getMaster] isBlock]} {
      set class sram
    } elseif {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
      set class port_register
    } elseif {[string match u_csr.* [$inst getName]]} {
      set class csr_register
    } else {
      set class register
    }
    set pin_name "[$inst getName]/$mterm"
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out [format "%s,%s,%s,%.1f,%.2f,%.2f,%d,%s,%d,%.2f,%.2f" $pin_name $master $class $arrival $x $y $depth $leaf $fanout $lx $ly]
    incr rows
  }
}
close $out
puts "clock sinks: $rows sinks of $::env(SINKS_CLOCK) written to $::env(SINKS_OUT)"
