source [file join [file dirname [info script]] clock_domains.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# clock domain of every register
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [$inst getName] [clock_port [$inst findITerm CLK]]
  }
}

# synchronizer stages
# the netlist is flat, so the instances of the two synchronizer modules are read from the RTL's
# instantiations; none of their registers joins a chain, so no chain can end on a first stage
set rtl [file join [file dirname [file dirname [file normalize [info script]]]] rtl]
set synchronizer_instances {}
foreach source [glob $rtl/*.sv] {
  set source_file [open $source]
  set text [read $source_file]
  close $source_file
  foreach {- module instance} [regexp -all -inline {\m(rtr_sync|rtr_reset_sync)\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend synchronizer_instances $instance
  }
}
puts "scan swap: synchronizer instances [lsort -unique $synchronizer_instances]"
set synchronizers {}
dict for {name clock} $registers {
  foreach instance $synchronizer_instances {
    if {[regexp "(^|\\.)${instance}\\." $name]} {
      dict set synchronizers $name $instance
      puts "scan swap: $name ($clock) stays out of the chains"
    }
  }
}

# swap
# DFFHQN and SDFH (DFFLQN and SDFL) store D alike and give its complement on QN, so the
# function holds; SE and SI stay open until the chains are stitched
set swapped {}
set kept {}
dict for {name clock} $registers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $synchronizers $name] || $clock eq ""
      || ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    dict incr kept $master
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master == "NULL"} {
    error "scan swap: no scan twin of $master"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  dict incr swapped "$clock [$scan_master getName]"
}
global_connect

dict for {key count} $swapped {
  puts "scan swap: $count $key"
}
dict for {master count} $kept {
  puts "scan swap: $count $master kept"
}
