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
# a first stage takes its data straight from a register of the other clock, and a second stage
# straight from a first stage; neither joins a chain, so none can end on a first stage
set synchronizers {}
foreach pass {first second} {
  dict for {name clock} $registers {
    set source [source_register [[$block findInst $name] findITerm D]]
    if {$source == "NULL" || [dict exists $synchronizers $name]} {
      continue
    }
    set source_name [$source getName]
    if {$pass eq "first" && [dict get $registers $source_name] ne $clock} {
      dict set synchronizers $name first
    } elseif {$pass eq "second" && [dict exists $synchronizers $source_name]
              && [dict get $synchronizers $source_name] eq "first"} {
      dict set synchronizers $name second
    }
  }
}
dict for {name stage} $synchronizers {
  puts "scan swap: synchronizer $stage stage $name ([dict get $registers $name]) stays out of the chains"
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
