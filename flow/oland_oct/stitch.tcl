source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/chains.tcl
source flow/common/timing.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/constraints.tcl

set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set latch_master [$db findMaster $::env(LOCKUP_LATCH)]
set end_master [$db findMaster $::env(END_FLOP)]
set buffer_master [$db findMaster $::env(PORT_BUFFER)]
set first_engine [$block findInst u_engine0]
set last_engine [$block findInst u_engine5]

# ENGINE CHAINS
# The engine's stitching stage lists its chains, one flop a line.
set file [open $::env(ENGINE_CHAINS)]
set engine_chains [split [string trim [read $file]] \n]
close $file

# SPINE FLOPS BY CLOCK
set plan $::env(SCAN_CHAINS)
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

# SCAN OUTPUT TIES
# Synthesis ties every scan output low on one net, which may tie other pins too.
# Each output gets its own net below, and the tie net is renamed if it carried
# a port's name.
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

# CHAINS
# A clock's spine flops are split into segments of equal length from south to
# north, and each segment is walked in bands of eight rows. Revision B keeps
# revision A's netlist, so with CHAIN_ORDER each segment takes the spine flops
# of that chain list in its order instead. Chain k enters at
# scan_in[k], runs through spine segment k and its lockup latch into engine 0,
# through the engines as the RTL wires them, and leaves engine 5 through one
# rising-edge flop to scan_out[k]. That flop is there because engine 5's own
# lockup latch opens half a period after the edge and could not meet the
# output budget on its own.
set band [expr {8 * $row_height}]
set top_row [expr {[$core yMax] - $row_height}]
set out [open $::env(CHAIN_LIST) w]
set chain 0
foreach {clock count} $plan {
  if {![dict exists $flops $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set by_y {}
  foreach inst [dict get $flops $clock] {
    set box [$inst getBBox]
    lappend by_y [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set by_y [lsort -integer -index 1 $by_y]
  set total [llength $by_y]

  set used {}
  for {set segment 0} {$segment < $count} {incr segment} {
    if {[info exists ::env(CHAIN_ORDER)]} {
      set order [listed_chain $::env(CHAIN_ORDER) $chain [dict get $flops $clock] scan_end_*]
      lappend used {*}[lmap inst $order {$inst getName}]
    } else {
      set first [expr {$segment * $total / $count}]
      set last [expr {($segment + 1) * $total / $count - 1}]
      set order [scan_order [lmap item [lrange $by_y $first $last] {lindex $item 0}] $band]
    }
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set engine_in [$first_engine findITerm "scan_in\[$chain\]"]
    set engine_out [$last_engine findITerm "scan_out\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL" || $engine_in eq "NULL" || $engine_out eq "NULL"} {
      error "chain $chain lacks a scan port or an engine scan pin"
    }

    # HEAD
    $engine_in disconnect
    set pin [[lindex [$in_bterm getBPins] 0] getBBox]
    set head [place_new_cell $buffer_master "scan_in_buffer_$chain" [$pin xMin] [$core yMin]]
    [$head findITerm A] connect [$in_bterm getNet]
    set previous [odb::dbNet_create $block "scan_head_$chain"]
    [$head findITerm Y] connect $previous

    # SPINE SEGMENT
    set index 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [pin_net $inst QN "scan_link_${chain}_$index"]
      puts $out "$chain $index [$inst getName]"
      incr index
    }

    # LOCKUP LATCH INTO ENGINE 0
    set engine_pin [$engine_in getBBox]
    set latch [place_new_cell $latch_master "scan_lockup_$chain" [$engine_pin xMin] [$core yMin]]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect [odb::dbNet_create $block "scan_engine_in_$chain"]
    $engine_in connect [[$latch findITerm Q] getNet]

    # ENGINE FLOPS
    # The engines' own chains are listed from their stitching stage, so that
    # the chain list covers every flop between the two ports.
    set engine_flops {}
    foreach line $engine_chains {
      if {[lindex $line 0] == $chain} {
        lappend engine_flops [lindex $line 2]
      }
    }
    if {[llength $engine_flops] == 0} {
      error "the engine chain list has no chain $chain"
    }
    for {set engine 0} {$engine < 6} {incr engine} {
      foreach name $engine_flops {
        puts $out "$chain $index u_engine$engine/$name"
        incr index
      }
    }

    # END FLOP AND PORT BUFFER
    set engine_pin [$engine_out getBBox]
    set end [place_new_cell $end_master "scan_end_$chain" [$engine_pin xMin] $top_row]
    [$end findITerm D] connect [$engine_out getNet]
    [$end findITerm CLK] connect $clock_net
    set tail [odb::dbNet_create $block "scan_tail_$chain"]
    [$end findITerm QN] connect $tail
    puts $out "$chain $index scan_end_$chain"
    set buffer [place_new_cell $buffer_master "scan_out_buffer_$chain" [$engine_pin xMin] $top_row]
    [$buffer findITerm A] connect $tail
    set port_net [$block findNet [$out_bterm getName]]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block [$out_bterm getName]]
    }
    $out_bterm connect $port_net
    [$buffer findITerm Y] connect $port_net

    puts "scan: chain $chain on $clock, [llength $order] spine flops, [expr {$index + 1}] in all"
    incr chain
  }
  if {[info exists ::env(CHAIN_ORDER)]} {
    check_listed_chains $clock [dict get $flops $clock] $used
  }
}
close $out

# CHAIN WIRES
# A segment can end 400 um from engine 0's pins, so the new nets are repaired
# before the cells are legalized.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_macros $::env(KEEPOUT)
check_engine_grid
check_supplies
check_sensor_tracks
check_constrained
check_unconstrained_outputs
report_placed_timing 3_stitch

write_db $::env(OUTPUT)
write_verilog $::env(SCAN_NETLIST)
