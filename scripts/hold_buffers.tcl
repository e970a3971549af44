# Where a routed database's hold buffers end: each chain of hold buffers (instances named holdN) is
# followed down to the pins that it feeds, and each chain is counted once under the kind of pin that
# ends it (a scan input, a register's data input, a clock gate's enable, an SRAM pin, an output port).
# env: HOLD_ODB (database), HOLD_OUT (csv: chain head, buffers in it, end pin, kind)
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return sram_$pin }
  set name [$master getName]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    return [expr {$pin eq "SI" ? "scan_in" : ($pin eq "SE" ? "scan_enable" : "register_$pin")}]
  }
  if {[string match ICG* $name]} { return gate_$pin }
  return logic
}

set out [open $::env(HOLD_OUT) w]
puts $out "head,buffers,end,kind"
set chains 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} { continue }
  # a chain starts at a hold buffer whose input is not driven by another hold buffer
  set in_net [[$inst findITerm A] getNet]
  set head 1
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set head 0 }
  }
  if {!$head} { continue }
  incr chains
  set count 0
  set nets [list [[$inst findITerm Y] getNet]]
  set ends {}
  incr count
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set sink [$iterm getInst]
      if {[is_hold $sink]} {
        incr count
        lappend nets [[$sink findITerm Y] getNet]
      } else {
        lappend ends "[$sink getName]/[[$iterm getMTerm] getName] [pin_kind $iterm]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends "[$bterm getName] output_port"
    }
  }
  foreach end $ends {
    puts $out "[$inst getName],$count,[lindex $end 0],[lindex $end 1]"
  }
}
close $out
puts "hold buffers: $chains chains written to $::env(HOLD_OUT)"
