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

# The flops of one chain in the order of an earlier layout's chain list (chain,
# position, instance a line), as instances of MEMBERS, the flops that this
# block clocks from the chain's clock. Lines whose instance lies inside an
# engine (a name with a '/') or is a chain's end flop (END) are left out, since
# the stitching adds those itself. Every listed flop must be a member.
proc listed_chain {path chain members {end ""}} {
  if {![file readable $path]} {
    error "the chain order $path cannot be read"
  }
  set names {}
  foreach inst $members {
    dict set names [$inst getName] $inst
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set order {}
  set position -1
  foreach line $lines {
    # Names keep their backslashes as the database gives them, so the line is
    # split as text, not as a Tcl list.
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> listed index name]} {
      error "the chain order $path has a line that is not 'chain position instance': $line"
    }
    if {$listed != $chain} {
      continue
    }
    if {$index != $position + 1} {
      error "the chain order $path skips from position $position to $index in chain $chain"
    }
    set position $index
    if {[string first / $name] >= 0 || ($end ne "" && [string match $end $name])} {
      continue
    }
    if {![dict exists $names $name]} {
      error "chain $chain of $path names $name, which is not a scan flop on this chain's clock"
    }
    lappend order [dict get $names $name]
  }
  if {[llength $order] == 0} {
    error "the chain order $path has no flop of this block in chain $chain"
  }
  return $order
}

# Fails unless the chains took every flop of MEMBERS exactly once.
proc check_listed_chains {clock members used} {
  if {[llength $used] != [llength [lsort -unique $used]]} {
    error "the chain order puts a flop on $clock into two places"
  }
  if {[llength $used] != [llength $members]} {
    error "the chain order takes [llength $used] of the [llength $members] scan flops on $clock"
  }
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
# With ORDER, an earlier layout's chain list, each chain takes that list's
# flops in that list's order instead, so that a new layout of the same netlist
# keeps its scan connections.
proc stitch_scan_chains {plan latch_name buffer_name chains {order_list ""}} {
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

    set used {}
    for {set strip 0} {$strip < $count} {incr strip} {
      if {$order_list ne ""} {
        set order [listed_chain $order_list $chain $members]
        lappend used {*}[lmap inst $order {$inst getName}]
      } else {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set order [scan_order [lmap item [lrange $by_x $first $last] {lindex $item 0}] $band]
      }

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
    if {$order_list ne ""} {
      check_listed_chains $clock $members $used
    }
  }
  close $out
  return $chain
}
