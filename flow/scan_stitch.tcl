# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops of each clock domain
set domains [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 60 "Cannot trace the clock of [$inst getName] to core_clk or fabric_clk"
  }
  dict lappend domains $port $inst
}

# Cut a domain into chains of equal length, each in a horizontal band that
# runs east on its lower half and back west on its upper half, so that both
# ends lie near the scan ports on the west edge
proc order_chains {flops count} {
  set by_y [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  set total [llength $by_y]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $by_y $first $last]
    set half [expr {[llength $band] / 2}]
    set east [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -decreasing -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [lrange $band $half end]]
    set order [concat $east $west]

    # Never end on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    for {set i $end} {$i > 0 && [string match *first_stage* [[lindex $order $end] getName]]} {incr i -1} {
      if {![string match *first_stage* [[lindex $order $i] getName]]} {
        set swap [lindex $order $i]
        lset order $i [lindex $order $end]
        lset order $end $swap
      }
    }
    lappend chains $order
  }
  return $chains
}

# Net on an output pin, made if the pin is unconnected
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Link one chain from its scan_in port to its scan_out port
proc stitch {block db chain index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    set scan_data [$inst findITerm SI]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $block $inst QN]
  }

  # Replace the tie cell on the port by a buffer from the last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

# Chains 0 to 6 on core_clk, chain 7 on fabric_clk
set index 0
foreach {domain count} {core_clk 7 fabric_clk 1} {
  set flops [dict get $domains $domain]
  if {[llength $flops] < $count} {
    utl::error FLW 61 "$domain has [llength $flops] scan flops for $count chains"
  }
  foreach chain [order_chains $flops $count] {
    stitch $block $db $chain $index
    puts "Scan chain $index on $domain: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
  }
}
global_connect
