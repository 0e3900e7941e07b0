source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/parasitics.tcl
source flow/oland_oct/clocks.tcl
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl
set units [$block getDbUnitsPerMicron]

# CLOCK TRIM ECO ON THE TRIMMED TOP
# The last change stage of the clock trim, on the second trim run's routed
# and extracted top. Each engine or register group that the clock report's
# balance check counts, and that still stands more than TRIM_WINDOW ps from
# the register mean, takes another size of TRIM_SIZES on its driver, or on the
# buffer ahead of that when that buffer drives the driver alone, larger or
# smaller: the one that leaves it nearest the mean at the worse corner, by at
# least 1 ps, with the edge at the cell's input and at the pins that it drives
# within TRIM_SLEW ps. A resized cell keeps its pins and its nets' extracted
# wires, so each size is judged on the routed wires, which the trim's own size
# step could not do for a smaller driver: there, a driver's nets had changed
# and took estimated wires, which read the edge short.
# The steps are finer than the trim's whole delay buffers: on revision A's
# top, the second trim run left clk engine 0 at -21.8 ps at SS, where one more
# delay buffer would have left it further off at FF. Lockup latch groups and
# port registers are left as the trim set them.
# Before the sizes, an engine or a one-sink group whose driver drives it alone
# may drop that driver (DROPPED DRIVERS below).
# Before the sizes, a clock net with an edge over TRIM_ECO_EDGE ps takes a
# larger driver (CLOCK EDGES below).
# Hold, slew and setup are then repaired, and the top is routed again, by the
# trim's own sections HOLD, SLEW AND SETUP and ROUTING, which are taken from
# its script. A run that finds no item over BALANCE_LIMIT and no clock edge
# over TRIM_ECO_EDGE, or that makes no edit, keeps its input as it is; with TRIM_ROUTE=0 it stops after the sizes,
# with the balance of the resized cells on their extracted wires.

# The trim's procedures, evaluated from its script without running it: every
# complete top-level command of flow/oland_oct/trim.tcl that is a proc.
source flow/oland_oct/trim_eco_procs.tcl
set trim_script flow/oland_oct/trim.tcl
set trim_text [take_trim_procs $trim_script {read_corner_spef pin_state refresh legalize_changed edge_arrival balance_items
  item_offsets worst_offset offset_text report_trim driver_of loads_of place_of pin_place distance_um is_buffer is_latch
  remove_orphans keep_input}]

extract_corners $::env(LABEL)_before read_corner_spef
set before [net_state $block]
set cells_before [cell_state $block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental
set pins_before [pin_state $block]
set ::trim_keep [dict create]

# The nets that drive the sinks of the balance items, each with its worst
# edge at its loads over the corners, where that is over TRIM_ECO_EDGE ps.
proc edge_nets {} {
  set nets [dict create]
  foreach clock {clk ring_clk} {
    foreach item [balance_items $clock] {
      foreach iterm [lindex $item 1] {
        set net [$iterm getNet]
        dict set nets [$net getName] $net
      }
    }
  }
  return [nets_over_edge [dict values $nets] $::env(TRIM_ECO_EDGE)]
}

set edges_over [edge_nets]
foreach entry $edges_over {
  puts [format "trim eco: clock net %s has an edge of %.1f ps, over %s ps" [[lindex $entry 0] getName] \
    [lindex $entry 1] $::env(TRIM_ECO_EDGE)]
}
if {[report_trim $::env(LABEL)_start] == 0 && [llength $edges_over] == 0} {
  keep_input $block "no item over $::env(BALANCE_LIMIT) ps and no clock edge over $::env(TRIM_ECO_EDGE) ps"
}

# DROPPED DRIVERS
# An engine, or a group of one sink, more than TRIM_WINDOW off, whose driver
# is a buffer that drives it alone, stands within TRIM_ECO_REACH um of it and
# is fed by another buffer, drops that driver where its sink, hung on the
# driver's input net, is predicted within BALANCE_LIMIT at both corners and
# its mean offset over the corners nearer zero by more than 2 ps: the sizes
# that follow then move it by a few ps, with the ratio of a cell's delay at
# the corners. The prediction takes off the driver's delay, from its input to
# the sink, at each corner; the input net keeps its extracted wire, which
# ends beside the sink. On revision B's top the second trim run had given clk
# engine 4 a delay buffer that left it at -4.0/+19.2 ps, whose delay is
# 15.7/9.0 ps, and no size of that buffer or the one ahead of it brought the
# engine nearer by 1 ps.
set all_edits 0
set drops {}
foreach clock {clk ring_clk} {
  foreach item [balance_items $clock] {
    lassign $item key sinks
    lassign $key kind
    if {$kind eq "port" || [llength $sinks] != 1 || [is_latch [[lindex $sinks 0] getInst]]} {
      continue
    }
    set offsets [item_offsets $sinks $clock]
    set now [worst_offset $offsets]
    if {$now <= $::env(TRIM_WINDOW)} {
      continue
    }
    set sink [lindex $sinks 0]
    set driver [driver_of [$sink getNet]]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [loads_of [$sink getNet]]] != 1} {
      continue
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    set feeder [driver_of [$input getNet]]
    if {$feeder eq "" || ![is_buffer [$feeder getInst]]
        || [distance_um [place_of $cell] [pin_place $sink]] > $::env(TRIM_ECO_REACH)} {
      continue
    }
    set predicted [dict create]
    foreach corner $::env(CORNERS) {
      set delay [expr {[edge_arrival [sta_pin $sink] $corner rise] - [edge_arrival [sta_pin $input] $corner rise]}]
      dict set predicted $corner [expr {[dict get $offsets $corner] - $delay}]
    }
    set centre [expr {[mean [dict values $offsets]]}]
    set moved [expr {[mean [dict values $predicted]]}]
    if {[worst_offset $predicted] <= $::env(BALANCE_LIMIT) && abs($moved) < abs($centre) - 2.0} {
      lappend drops [list $clock $key $sink $cell $offsets $predicted]
    } else {
      puts [format "trim eco: %s %s at %s ps keeps its driver %s, predicted %s ps without it" $clock $key \
        [offset_text $offsets] [$cell getName] [offset_text $predicted]]
    }
  }
}
foreach drop $drops {
  lassign $drop clock key sink cell offsets predicted
  set upstream [[$cell findITerm A] getNet]
  dict set ::trim_keep [$upstream getName] 1
  $sink disconnect
  $sink connect $upstream
  incr all_edits
  puts [format "trim eco: %s %s at %s ps drops its driver %s (%s), predicted %s ps without it" $clock $key \
    [offset_text $offsets] [$cell getName] [[$cell getMaster] getName] [offset_text $predicted]]
}
if {[llength $drops]} {
  puts "trim eco: [remove_orphans $block] buffers left without loads removed"
  refresh $block $before
  report_trim $::env(LABEL)_dropped
}

# CLOCK EDGES
# The trim hangs chain output flops on a group's net, and judges the edges of
# the cells that it adds or sizes, not those at the other loads of a net that
# it lengthens: on revision A's top the trim moved scan_end_7 onto
# clk_reach_spine_4_net1660, whose farthest sink, 73 um south of its BUFx12,
# then read 63.3 ps at SS by the final extraction, against the clock slew
# limit of 60 ps. Each net of edge_nets takes, on its driver, the smallest
# larger size of TRIM_ECO_EDGE_SIZES that brings the edge at the driver's
# input and at every load within TRIM_ECO_EDGE, on the net's extracted wire.
# The edge there is mostly the wire's, so a larger driver takes off only a few
# ps; a net that no size brings within the limit is reported and left, and
# the clock report judges it after the route.
foreach entry $edges_over {
  lassign $entry net worst
  incr all_edits [size_edge_driver $net $worst $::env(TRIM_ECO_EDGE_SIZES) $::env(TRIM_ECO_EDGE)]
}
if {[llength $edges_over]} {
  legalize_changed $block $cells_before
  refresh $block $before
  report_trim $::env(LABEL)_edges
}

# SIZES, LARGER OR SMALLER
for {set round 1} {$round <= $::env(TRIM_ROUNDS)} {incr round} {
  set edits 0
  foreach clock {clk ring_clk} {
    foreach item [balance_items $clock] {
      lassign $item key sinks
      lassign $key kind
      if {$kind eq "port" || [llength [lsearch -all -inline -not [lmap iterm $sinks {is_latch [$iterm getInst]}] 0]] > 0} {
        continue
      }
      set offsets [item_offsets $sinks $clock]
      if {[worst_offset $offsets] <= $::env(TRIM_WINDOW)} {
        continue
      }
      set cells {}
      set driver [driver_of [[lindex $sinks 0] getNet]]
      if {$driver ne "" && [is_buffer [$driver getInst]]} {
        lappend cells [$driver getInst]
        set feeder [driver_of [[[$driver getInst] findITerm A] getNet]]
        if {$feeder ne "" && [is_buffer [$feeder getInst]] && [llength [loads_of [$feeder getNet]]] == 1} {
          lappend cells [$feeder getInst]
        }
      }
      if {[llength $cells] == 0} {
        puts "trim eco: $clock $key has no buffer driver to size"
        continue
      }
      foreach cell $cells {
        set original [[$cell getMaster] getName]
        if {[lsearch -exact $::env(TRIM_SIZES) $original] < 0} {
          puts "trim eco: $clock $key: [$cell getName] is $original, not among the sizes"
          continue
        }
        set best $original
        set start [item_offsets $sinks $clock]
        set best_off [worst_offset $start]
        foreach master $::env(TRIM_SIZES) {
          if {$master eq $original} {
            continue
          }
          replace_cell [$cell getName] $master
          sta::worst_slack_cmd max
          set off [worst_offset [item_offsets $sinks $clock]]
          if {[cell_slew $cell] <= $::env(TRIM_SLEW) && $off < $best_off - 1.0} {
            set best $master
            set best_off $off
          }
        }
        replace_cell [$cell getName] $best
        sta::worst_slack_cmd max
        if {$best ne $original} {
          incr edits
          puts [format "trim eco: round %d, %s %s at %s ps: %s from %s to %s, %s ps, edge %.1f ps" $round $clock $key \
            [offset_text $start] [$cell getName] $original $best [offset_text [item_offsets $sinks $clock]] [cell_slew $cell]]
        }
      }
    }
  }
  legalize_changed $block $cells_before
  refresh $block $before
  report_trim $::env(LABEL)_round_$round
  incr all_edits $edits
  if {$edits == 0} {
    break
  }
}
if {!$::env(TRIM_ROUTE)} {
  report_corner_timing $::env(LABEL)_estimated
  report_flop_setup $::env(LABEL)_estimated
  puts "trim eco: TRIM_ROUTE is 0, no database written"
  exit 0
}
if {$all_edits == 0} {
  keep_input $block "no size brings an item nearer the mean"
}

# HOLD, SLEW AND SETUP, and ROUTING: the trim's sections, from its heading
# HOLD, SLEW AND SETUP to the end of its script.
set start [string first "\n# HOLD, SLEW AND SETUP\n" $trim_text]
if {$start < 0 || [string first "\n# ROUTING\n" $trim_text] < $start} {
  error "$trim_script has no section HOLD, SLEW AND SETUP followed by ROUTING"
}
uplevel #0 [string range $trim_text $start end]
