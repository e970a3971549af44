# scan chains stitched again by clock leaf, once the tree is built (SCAN_RESTITCH=1)
# the stitch after placement orders each chain by place, so that a chain crosses from one leaf of the
# clock tree to another many times, and each crossing can see the skew between the leaves on its
# direct QN to SI link; here every chain keeps its registers, but the registers of one leaf follow one
# another, in the order that they had, and the leaves follow the mean position of their registers in
# the old order. A link then crosses leaves only where the chain passes from one leaf to the next.
# The new order is written to scan_chains_cts.txt; scan_chains.txt keeps the order of the placement.
set block [ord::get_db_block]

proc register_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# the input pin on the last register's QN net through which the chain reaches its output buffer: the
# buffer's own input, or that of a buffer that the repairs put in front of it. Where such a buffer also
# drives logic, the output buffer's own input is returned, so that the logic keeps its register
proc chain_tail {net buffer_name} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] eq $buffer_name} {
      return $iterm
    }
    set next $inst
    while {[string match BUF* [[$next getMaster] getName]]} {
      set output [[$next findITerm Y] getNet]
      set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1} {
        foreach load $loads {
          if {[[$load getInst] getName] eq $buffer_name} {
            return $load
          }
        }
        break
      }
      set next [[lindex $loads 0] getInst]
      if {[$next getName] eq $buffer_name} {
        return $iterm
      }
    }
  }
  return ""
}

set chains {}
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $file line] >= 0} {
  set words [split [string trim $line]]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $words 0] eq "chain"} {
    lappend chains [list [lindex $words 1] [lindex $words 2] {}]
  } else {
    lset chains end 2 [concat [lindex $chains end 2] [list [lindex $words 0]]]
  }
}
close $file

set out [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $out "# chain clock length, then the registers from scan_in to scan_out, stitched again by clock leaf after the tree; each register inverts"
set crossings_before 0
set crossings_after 0
set removed_buffers 0
foreach chain $chains {
  lassign $chain index clock names
  set insts [lmap name $names {$block findInst $name}]
  if {"NULL" in $insts} {
    error "scan restitch: chain $index names a register that is not in the design"
  }
  # each link's SI sits on the QN net of the register before it, as the stitch left it, or behind
  # buffers or pairs of inverters that the repairs after placement put on a long or loaded net; one
  # that drives nothing once the old links are gone is removed
  set link_buffers {}
  for {set position 1} {$position < [llength $insts]} {incr position} {
    set net [[[lindex $insts $position] findITerm SI] getNet]
    set qn_net [[[lindex $insts [expr {$position - 1}]] findITerm QN] getNet]
    set inversions 0
    while {$net ne "NULL" && $net ne $qn_net} {
      set driver [net_driver $net]
      set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        error "scan restitch: chain $index link $position does not run from QN to SI through buffers and inverters alone"
      }
      incr inversions [string match INV* $master]
      lappend link_buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $inversions % 2} {
      error "scan restitch: chain $index link $position has an unconnected SI or inverts"
    }
  }
  set scan_in_net [[[lindex $insts 0] findITerm SI] getNet]
  set last_net [[[lindex $insts end] findITerm QN] getNet]
  set tail [chain_tail $last_net "scan_out_buffer_$index"]
  if {$tail eq ""} {
    error "scan restitch: chain $index does not end on scan_out_buffer_$index"
  }

  # leaves by the mean position of their registers, the registers of a leaf in their old order
  set members {}
  set position 0
  set previous_leaf ""
  foreach inst $insts {
    set leaf [register_leaf $inst]
    dict lappend members $leaf [list $position $inst]
    if {$position > 0 && $leaf ne $previous_leaf} {
      incr crossings_before
    }
    set previous_leaf $leaf
    incr position
  }
  set keyed {}
  dict for {leaf entries} $members {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double([llength $entries])}]
    lappend keyed [list $mean $leaf]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    foreach entry [dict get $members [lindex $item 1]] {
      lappend order [lindex $entry 1]
    }
  }
  incr crossings_after [expr {[dict size $members] - 1}]

  # rewire: scan_in's net to the first, each QN to the next SI, the last QN to the output buffer; the
  # scan port buffers and their nets are dont_touch, which is lifted for the change and set again
  set held {}
  foreach object [list [$tail getInst] $scan_in_net [$tail getNet]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous $scan_in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  foreach object $held {
    $object setDoNotTouch 1
  }
  foreach buffer $link_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed_buffers
  }

  puts $out "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $out [$inst getName]
  }
}
close $out
puts "scan restitch: [llength $chains] chains, links between clock leaves $crossings_before before and $crossings_after after, $removed_buffers buffers of old links removed"
