# Scan chains ordered by clock leaf
#
# The chains are stitched by location before the tree exists. Once the leaves
# are known, each chain keeps its flops and its ends near the scan ports, but
# runs through the flops of one leaf net before it moves to the next. A link
# between two flops of one leaf sees almost no skew, so it needs no hold
# buffer, where a link across leaves needs one for each few ps of skew.
#
# At each chain's end, the scan_out port's own repeaters are followed back
# from the port while each feeds nothing else, and only the first of those
# moves to the new last flop. A repeater that the placement repair gave
# functional loads too stays, because those loads would then read another
# flop.

set block [ord::get_db_block]

# Follow each chain from its scan_in port to its scan_out port. The
# repairs may have put buffers, or pairs of inverters, between a flop and the
# next scan input, so the search passes through repeaters.
proc next_link {net seen port} {
  set queue [list [list $net ""]]
  set visited [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net first
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getName]]} {
        return [list flop $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port && $first ne ""} {
        return [list end $first]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$first eq "" ? $iterm : $first}]]
        }
      }
    }
  }
  return [list none {}]
}

proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set seen [dict create]
  while {1} {
    lassign [next_link $net $seen "scan_out\[$index\]"] kind found
    if {$kind eq "flop"} {
      dict set seen [$found getName] 1
      lappend chain $found
      set net [[$found findITerm QN] getNet]
    } elseif {$kind eq "end"} {
      return [list $chain $found]
    } else {
      utl::error FLW 80 "Scan chain $index breaks after [llength $chain] flops"
    }
  }
}

# The input pin where the scan_out port's own path begins: from the port,
# back through repeaters while the net in front of each feeds that repeater
# alone. A repeater whose input net also feeds logic is the first of the
# path and stays on that net.
proc scan_out_entry {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set entry "NULL"
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set entry [[$driver getInst] findITerm A]
    set input_net [$entry getNet]
    set loads 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1 || [llength [$input_net getBTerms]]} {
      break
    }
    set net $input_net
  }
  if {$entry eq "NULL"} {
    utl::error FLW 83 "scan_out\[$index\] is not driven through a repeater"
  }
  return $entry
}

# Remove repeaters left without loads by the new links
proc remove_dangling {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# Keep the chain's order, but gather the flops of each leaf where that leaf
# first appears on average
proc order_by_leaf {chain} {
  set positions [dict create]
  set position 0
  foreach inst $chain {
    dict lappend positions [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set groups {}
  dict for {leaf members} $positions {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend groups [list [expr {double($total) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $groups] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }

  # Never end on a synchronizer's first stage
  set end [expr {[llength $order] - 1}]
  for {set i $end} {$i > 0 && [string match *first_stage* [[lindex $order $end] getName]]} {incr i -1} {
    if {![string match *first_stage* [[lindex $order $i] getName]]} {
      set swap [lindex $order $i]
      lset order $i [lindex $order $end]
      lset order $end $swap
    }
  }
  return [list $order [dict size $positions]]
}

# Count the links between flops of different leaves
proc leaf_changes {chain} {
  set changes 0
  set previous ""
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Stitch again in the new order
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  lassign [trace_chain $block $index] chain out_iterm
  set before [leaf_changes $chain]
  lassign [order_by_leaf $chain] order leaves

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_QN"]
      [$inst findITerm QN] connect $previous
    }
  }
  set entry [scan_out_entry $block $index]
  $entry disconnect
  $entry connect $previous
  puts [format "Scan chain %d: %d flops on %d leaves, leaf changes %d before and %d after" \
    $index [llength $order] $leaves $before [leaf_changes $order]]
  incr index
}
puts "Scan chains: [remove_dangling $block] repeaters left without loads removed"
