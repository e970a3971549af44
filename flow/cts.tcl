source [file join [file dirname [info script]] clock_domains.tcl]

# clock wires at M5's resistance
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# the tree builder would put the SRAM clock pins on a macro tree of their own and clock them apart
# from the registers that feed them, so each pin is cut from its clock gate here; the gate is then
# balanced as a sink of the register tree, and post_cts.tcl joins the pin again through a leaf buffer
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
if {[llength $::sram_clock_pins] != 20} {
  error "cts: expected 20 SRAM clock pins behind clock gates"
}
