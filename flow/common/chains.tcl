# The port whose clock reaches a clock pin through buffers and clock gates, or
# an empty string where the pin meets any other driver.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Orders flops for one chain: bands of BAND database units from south to north,
# west to east in even bands and east to west in odd ones.
proc scan_order {flops band} {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    lappend placed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set ordered {}
  foreach item [lsort -integer -index 2 [lsort -integer -index 1 $placed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

# Net of an instance pin, created under NAME where the pin has none.
proc pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A cell of MASTER placed at X Y in database units, to be legalized later.
proc place_new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitches every scan flop into the chains that PLAN gives, a list of clock port
# and chain count ({clk 7 ring_clk 1} makes chains 0 to 6 on clk and chain 7 on
# ring_clk). A clock's flops are split into equal strips from west to east, one a
# chain, and each strip is walked from south to north. Chain k starts at a buffer
# on scan_in[k] and ends in a lockup latch on the chain's clock, then a buffer on
# scan_out[k]. The latch is transparent while the clock is low, so the next
# segment sees the bit half a period after the edge and its hold does not rest on
# the skew between the two. The chains are written to CHAINS, one flop a line.
proc stitch_scan_chains {plan latch_name buffer_name chains} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch_master [$db findMaster $latch_name]
  set buffer_master [$db findMaster $buffer_name]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {8 * $row_height}]

  # FLOPS BY CLOCK
  set flops {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $plan $clock]} {
      lappend faults "[$inst getName] is clocked from '$clock', which has no chain"
      continue
    }
    dict lappend flops $clock $inst
  }
  foreach fault [lrange $faults 0 19] {
    puts "scan: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] scan flops have no chain"
  }

  # PORT NETS
  # The synthesized netlist ties every scan output low on one net, which may also
  # tie other pins. Each output gets a net of its own, and the tie net is renamed
  # if it carried a port's name.
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    $bterm disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } elseif {[$net getName] eq [$bterm getName]} {
      $net rename scan_tie_low
    }
  }

  set out [open $chains w]
  set chain 0
  foreach {clock count} $plan {
    if {![dict exists $flops $clock]} {
      error "no scan flop is clocked from $clock"
    }
    set members [dict get $flops $clock]
    set by_x {}
    foreach inst $members {
      set box [$inst getBBox]
      lappend by_x [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set total [llength $by_x]
    set clock_net [[$block findBTerm $clock] getNet]

    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $total / $count}]
      set last [expr {($strip + 1) * $total / $count - 1}]
      set order [scan_order [lmap item [lrange $by_x $first $last] {lindex $item 0}] $band]

      # HEAD
      set in_bterm [$block findBTerm "scan_in\[$chain\]"]
      set out_bterm [$block findBTerm "scan_out\[$chain\]"]
      if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        error "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
      }
      set pin [[lindex [$in_bterm getBPins] 0] getBBox]
      set head [place_new_cell $buffer_master "scan_in_buffer_$chain" [$pin xMin] [$core yMin]]
      [$head findITerm A] connect [$in_bterm getNet]
      set previous [odb::dbNet_create $block "scan_head_$chain"]
      [$head findITerm Y] connect $previous

      # FLOPS
      set index 0
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [pin_net $inst QN "scan_link_${chain}_$index"]
        puts $out "$chain $index [$inst getName]"
        incr index
      }

      # LOCKUP LATCH AND PORT BUFFER
      set pin [[lindex [$out_bterm getBPins] 0] getBBox]
      set top [expr {[$core yMax] - $row_height}]
      set latch [place_new_cell $latch_master "scan_lockup_$chain" [$pin xMin] $top]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock_net
      set tail [odb::dbNet_create $block "scan_tail_$chain"]
      [$latch findITerm Q] connect $tail
      set buffer [place_new_cell $buffer_master "scan_out_buffer_$chain" [$pin xMin] $top]
      [$buffer findITerm A] connect $tail
      set port_net [$block findNet [$out_bterm getName]]
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block [$out_bterm getName]]
      }
      $out_bterm connect $port_net
      [$buffer findITerm Y] connect $port_net

      puts "scan: chain $chain on $clock, [llength $order] flops"
      incr chain
    }
  }
  close $out
  return $chain
}
