proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  global clock_port_of_net
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  set net_name [$net getName]
  if {[info exists clock_port_of_net($net_name)]} {
    return $clock_port_of_net($net_name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set port [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$port eq "" && $driver != "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [$inst findITerm CLK]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set port [clock_port $input]
        }
      }
    }
  }
  set clock_port_of_net($net_name) $port
  return $port
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc register_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return NULL
}
