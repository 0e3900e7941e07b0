source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/parasitics.tcl
source flow/oland_oct/clocks.tcl
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl
set units [$block getDbUnitsPerMicron]

# ENGINEERING CHANGE ON THE ROUTED DATABASE
# The routed top is timed on its extracted wires and changed by the steps in
# ECO_STEPS, each for a miss that the routed layout showed:
#  - clock: the spine's register groups, the engines and the roots get plain
#    delay buffers, because the trees were balanced on estimated wires and
#    routed they drift by up to 60 ps. Each chain's output flop, and any port
#    register far off the others, moves to a clock net at the port
#    registers' arrival;
#  - repair: slew and hold are repaired in both modes on the extracted wires,
#    keeping a setup margin, cells are sized for setup, and loads of paths
#    still under the margin that a detoured buffer run feeds get a direct
#    chain.
# The clock step runs in a stage of its own, so that the repairs see the wires
# routed after it. The changed nets get new guides, and the top is then
# routed again.

# PARASITICS AND CONSTRAINTS
# The constraints are read again whenever the parasitics change, because the
# port budgets count from the register nearest the mean clock arrival, which
# is chosen when they are read. The parasitics are then read once more, since
# the output loads that the constraints set are timed wrongly until they are.
# A name with CORNER in it stands for one file per corner.
proc read_corner_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $spef]
  }
  source flow/oland_oct/constraints.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $spef]
  }
}
extract_corners $::env(LABEL)_before read_corner_spef
report_corner_timing $::env(LABEL)_before
report_clock_balance clk $::env(LABEL)_before
report_clock_balance ring_clk $::env(LABEL)_before

set before [net_state $block]
set cells_before [cell_state $block]

# Only the changed nets get new guides. A full global route here would give
# every net new guides. The layers are set first, because the new clock nets
# took signal layers from a session that set them only before the detailed
# route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental

# PARASITICS OF A CHANGED DATABASE
# The new and changed nets take estimates from their places, and all others
# keep their extracted wires (flow/oland_oct/parasitics.tcl).
proc changed_nets {block before} {
  set changed [dict create]
  set now [net_state $block]
  dict for {name pins} $now {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  return $changed
}
proc parasitics {block before} {
  set skip [changed_nets $block $before]
  read_changed_parasitics $::env(REPORTS)/$::env(LABEL)_before.spef $::env(REPORTS)/$::env(LABEL)_kept.spef \
    $skip read_corner_spef
  puts "eco: [dict size $skip] changed nets take estimated parasitics, $::spef_skipped of them left out of the extracted file, $::spef_estimated estimated"
}

# Legalizes the cells that were added or resized since cells_before, with every
# other cell locked in its place.
proc legalize_new {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# DELAY OF ONE BUFFER
# The mean delay at each corner of the tree's own delay buffers that drive
# the next buffer of their chain and nothing else, from the extracted wires.
# A chain's last buffer, which drives a leaf and its wire, is left out, since
# a new buffer adds only the delay of one more link.
proc buffer_delays {master} {
  set block [ord::get_db_block]
  set delays [dict create]
  foreach corner $::env(CORNERS) {
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![string match *_group_delay_* [$inst getName]]} {
        continue
      }
      set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? "" : [$iterm getInst]}}] ""]
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne $master
          || ![string match *_group_delay_* [[lindex $loads 0] getName]]} {
        continue
      }
      set name [$inst getName]
      set total [expr {$total + [pin_arrival [get_pins $name/Y] $corner] - [pin_arrival [get_pins $name/A] $corner]}]
      incr count
    }
    if {$count == 0} {
      error "no delay buffer $master in the tree to measure"
    }
    dict set delays $corner [expr {$total / $count}]
  }
  return $delays
}

# The number of buffers, up to a limit, that leaves the smallest error at the
# worse corner, for a deficit that is given at each corner.
proc buffer_count {deficits delays limit} {
  set best 0
  set best_error ""
  for {set count 0} {$count <= $limit} {incr count} {
    set error 0.0
    foreach corner $::env(CORNERS) {
      set error [expr {max($error, abs([dict get $deficits $corner] - $count * [dict get $delays $corner]))}]
    }
    if {$best_error eq "" || $error < $best_error - 0.01} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Buffer counts for register groups, each given as {input arrivals registers},
# where a group without an input keeps its arrival. Every target pair on a
# 1 ps grid, up to ECO_GROUP_REACH later than the register mean at each of
# the two corners, gives each group the count nearest it at the worse corner,
# and the pair whose worst group lies nearest the resulting mean wins. Returns
# each group's count and wanted delay at each corner, and the worst offset.
proc group_targets {groups delays limit} {
  set corners $::env(CORNERS)
  if {[llength $corners] != 2} {
    error "group targets need exactly two corners"
  }
  lassign $corners first second
  set total 0.0
  foreach corner $corners {
    dict set sum $corner 0.0
  }
  foreach group $groups {
    lassign $group input arrivals registers
    set total [expr {$total + $registers}]
    foreach corner $corners {
      dict set sum $corner [expr {[dict get $sum $corner] + $registers * [dict get $arrivals $corner]}]
    }
  }
  foreach corner $corners {
    dict set mean $corner [expr {[dict get $sum $corner] / $total}]
  }
  set step_first [dict get $delays $first]
  set step_second [dict get $delays $second]
  set best_worst ""
  for {set target_first 0} {$target_first <= $::env(ECO_GROUP_REACH)} {incr target_first} {
    for {set target_second 0} {$target_second <= $::env(ECO_GROUP_REACH)} {incr target_second} {
      set counts {}
      set shift_first 0.0
      set shift_second 0.0
      foreach group $groups {
        lassign $group input arrivals registers
        set off_first [expr {[dict get $arrivals $first] - [dict get $mean $first]}]
        set off_second [expr {[dict get $arrivals $second] - [dict get $mean $second]}]
        set count 0
        if {$input ne ""} {
          set count_error ""
          set ideal_first [expr {($target_first - $off_first) / $step_first}]
          set ideal_second [expr {($target_second - $off_second) / $step_second}]
          foreach candidate [list [expr {floor($ideal_first)}] [expr {ceil($ideal_first)}] \
              [expr {floor($ideal_second)}] [expr {ceil($ideal_second)}]] {
            set candidate [expr {min($limit, max(0, int($candidate)))}]
            set error [expr {max(abs($off_first + $candidate * $step_first - $target_first),
                                 abs($off_second + $candidate * $step_second - $target_second))}]
            if {$count_error eq "" || $error < $count_error} {
              set count $candidate
              set count_error $error
            }
          }
        }
        lappend counts $count
        set shift_first [expr {$shift_first + $registers * $count * $step_first / $total}]
        set shift_second [expr {$shift_second + $registers * $count * $step_second / $total}]
      }
      set worst 0.0
      foreach group $groups count $counts {
        set arrivals [lindex $group 1]
        set worst [expr {max($worst,
          abs([dict get $arrivals $first] - [dict get $mean $first] + $count * $step_first - $shift_first),
          abs([dict get $arrivals $second] - [dict get $mean $second] + $count * $step_second - $shift_second))}]
      }
      if {$best_worst eq "" || $worst < $best_worst - 0.01} {
        set best_worst $worst
        set best [list $target_first $target_second $counts]
      }
    }
  }
  lassign $best target_first target_second counts
  set result {}
  foreach group $groups count $counts {
    set arrivals [lindex $group 1]
    set deficits [dict create $first [expr {$target_first - [dict get $arrivals $first] + [dict get $mean $first]}] \
      $second [expr {$target_second - [dict get $arrivals $second] + [dict get $mean $second]}]]
    lappend result [list $count $deficits]
  }
  puts [format "eco: group target %d ps at %s and %d ps at %s after the register mean" $target_first $first $target_second $second]
  return [list $result $best_worst]
}

# The mean delay at each corner of the tree buffers that repeat a clock net
# over its reach, from the input of one to the input of the next.
proc reach_delays {master} {
  set block [ord::get_db_block]
  set delays [dict create]
  foreach corner $::env(CORNERS) {
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![string match *_reach_* [$inst getName]]} {
        continue
      }
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match *_reach_* [$load getName]]} {
          set total [expr {$total + [pin_arrival [get_pins [$load getName]/A] $corner] - [pin_arrival [get_pins [$inst getName]/A] $corner]}]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "no tree buffer $master that drives another to measure"
    }
    dict set delays $corner [expr {$total / $count}]
  }
  return $delays
}

# The engines' worst offset from the register mean at either corner, in ps.
proc engine_error {clock} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set insertion [engine_insertion [engine_library $corner] $clock]
    set mean [mean_clock_arrival $clock $corner]
    for {set index 0} {$index < 6} {incr index} {
      set worst [expr {max($worst, abs([pin_arrival [get_pins u_engine$index/$clock] $corner] + $insertion - $mean))}]
    }
  }
  return $worst
}

# The nets of one clock's spine tree that a buffer drives, each with the places
# of its driver and sinks and the mean arrival at its sinks at every corner.
# The engine taps' tree is never one: the chain output flop of ring_clk chain
# 7 once hung on engine 5's tap, which then saw a 203 ps edge and lost its
# balance.
proc clock_nets {clock} {
  set block [ord::get_db_block]
  set taps [dict create]
  set front [list [[[$block findInst ${clock}_engine_root] findITerm Y] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $taps [$net getName]]} {
      continue
    }
    dict set taps [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend front [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $taps [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    set engine 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set engine 1
      } elseif {![string match scan_end_* [[$iterm getInst] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$engine || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [llength $sinks] == 0} {
      continue
    }
    set clocks [get_property [sta_pin [lindex $sinks 0]] clocks]
    if {$clock ni [lmap item $clocks {get_full_name $item}]} {
      continue
    }
    set arrivals [dict create]
    foreach corner $::env(CORNERS) {
      dict set arrivals $corner [mean [lmap iterm $sinks {pin_arrival [sta_pin $iterm] $corner}]]
    }
    set points {}
    foreach box [concat [list [$driver getBBox]] [lmap iterm $sinks {$iterm getBBox}]] {
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend nets [list $net $points $arrivals]
  }
  return $nets
}

# Manhattan distance from a place to the nearest of a net's pins.
proc reach_distance {points x y} {
  return [tcl::mathfunc::min {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
}
# The buffers of a chain, from the one that drives the load pin upstream.
# insert_buffer adds a number to each name, so the chain is found by its
# connections.
proc chain_buffers {load count} {
  set buffers {}
  set pin $load
  for {set index 0} {$index < $count} {incr index} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the delay chain ahead of [[$load getInst] getName] ends after $index buffers"
    }
    lappend buffers $driver
    set pin [$driver findITerm A]
  }
  return $buffers
}

# Repeaters every ECO_REPEATER_STEP along each signal net whose load still
# breaks the slew limit once repair_design has run. repair_design passed the
# nets from the scan_in pins to the chains' first flops, up to 300 um long and
# with edges of up to 831 ps at SS, as within the limit.
proc repeat_slow_nets {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set done [dict create]
  set count 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [$iterm isOutputSignal]} {
      continue
    }
    set from [$driver getBBox]
    set to [$iterm getBBox]
    set distance [ord::dbu_to_microns [expr {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])}]]
    set repeaters [expr {int($distance / $::env(ECO_REPEATER_STEP))}]
    set load $iterm
    for {set index 1} {$index <= $repeaters} {incr index} {
      set share [expr {double($index) / ($repeaters + 1)}]
      set x [ord::dbu_to_microns [expr {round([$to xMin] + ([$from xMin] - [$to xMin]) * $share)}]]
      set y [ord::dbu_to_microns [expr {round([$to yMin] + ([$from yMin] - [$to yMin]) * $share)}]]
      insert_buffer -buffer_cell $::env(REPEATER) -net [[$load getNet] getName] -load_pins [list [sta_pin $load]] \
        -location [list $x $y] -buffer_name [$net getName]_repeater_$index -net_name [$net getName]_repeated_$index
      foreach other [[$load getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set load [[$other getInst] findITerm A]
        }
      }
      incr count
    }
    puts [format "eco: %s gets %d repeaters over %.1f um to %s" [$net getName] $repeaters $distance $pin]
  }
  puts "eco: $count slew repeaters"
}

# Drivers whose own output still breaks the slew limit once repair_design and
# the repeaters have run. repair_design left three BUFx2 that feed engines 4
# and 5 over 125 um (place1212 to place1214 in revision B) at up to 344 ps at
# SS, and the repeaters serve load pins only. A buffer here takes the next
# cell of UPSIZE_BUFFERS; any other driver is named and left. Returns the
# number of drivers upsized; their nets then need their parasitics again.
proc upsize_slow_drivers {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set ladder $::env(UPSIZE_BUFFERS)
  set count 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $ladder $master]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      puts "eco: $pin ($master) breaks the slew limit and has no stronger cell here"
      continue
    }
    set stronger [lindex $ladder [expr {$step + 1}]]
    replace_cell [get_cells -of_objects [get_pins $pin]] [lindex [get_lib_cells */$stronger] 0]
    puts "eco: $pin from $master to $stronger"
    incr count
  }
  puts "eco: $count drivers upsized"
  return $count
}

if {"clock" in $::env(ECO_STEPS)} {
  # DELAY BUFFERS
  # Counts are set at the corner where they err most, with the delay that a
  # buffer adds inside the tree's own chains. A new chain's buffers stand
  # closer together and are faster, so each chain is timed again once placed
  # and lengthened to its deficit.
  set chains {}
  sta::worst_slack_cmd max
  set delays [buffer_delays $::env(DELAY_BUFFER)]
  puts "eco: delay buffer [join [lmap {corner delay} $delays {format "%s %.1f ps" $corner $delay}] {, }]"

  # SPINE GROUPS
  # Each group of the spine's registers on a leaf net of its own gets buffers
  # ahead of its leaf buffer toward one target arrival at each corner, chosen
  # so that the worst group lies nearest the new register mean at either
  # corner. The tree stage balanced the groups on estimated wires, and routed
  # they spread from -26.6 to +34.2 ps around the register mean at SS. A
  # buffer adds 18 ps at SS but 10 ps at FF, while the groups' offsets scale
  # differently, so a target of the latest group at both corners left groups
  # up to 25 ps apart at one of them.
  foreach tree_clock {clk ring_clk} {
    set groups {}
    foreach group [clock_groups $tree_clock] {
      lassign $group kind net sinks
      set all [llength $sinks]
      set sinks {}
      foreach iterm [lindex $group 2] {
        if {![string match scan_end_* [[$iterm getInst] getName]]} {
          lappend sinks $iterm
        }
      }
      if {$kind ne "spine" || [llength $sinks] == 0} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
          || [llength [$net getITerms]] != $all + 1} {
        puts "eco: $tree_clock group on [$net getName] shares its net and keeps its arrival"
        set input ""
      } else {
        set input [$driver findITerm A]
      }
      set arrivals [dict create]
      foreach corner $::env(CORNERS) {
        dict set arrivals $corner [mean [lmap iterm $sinks {pin_arrival [sta_pin $iterm] $corner}]]
      }
      lappend groups [list $input $arrivals [llength $sinks]]
    }
    lassign [group_targets $groups $delays $::env(ECO_MAX_BUFFERS)] targets worst
    set delayed 0
    set index 0
    foreach group $groups target $targets {
      lassign $group input arrivals
      lassign $target count deficits
      if {$count > 0} {
        set name ${tree_clock}_eco_group_$index
        insert_delay [$input getNet] [list $input] $::env(DELAY_BUFFER) $count $name load
        lappend chains [list $name $count $deficits $input]
        incr delayed
      }
      incr index
    }
    puts [format "eco: %s: %d of %d spine groups delayed, the worst expected %.1f ps off the new register mean" \
      $tree_clock $delayed [llength $groups] $worst]
  }

  # The engines are set against the register mean with the groups' new
  # buffers placed and timed.
  legalize_new $block $cells_before
  parasitics $block $before
  sta::worst_slack_cmd max

  # ENGINES AGAINST THE REGISTER MEAN
  # Each engine takes the whole number of buffers, positive on its own tap or
  # negative on the spine's root, that leaves it nearest the register mean at
  # the worse corner. Balancing engines to the latest engine first left them
  # 15 to 24 ps early at SS and 5 to 15 ps late at FF, because a buffer step is
  # 18 ps at SS and 10 ps at FF. The count that all engines share goes on the
  # spine's root or the engines' root.
  foreach clock {clk ring_clk} {
    set offsets [dict create]
    foreach corner $::env(CORNERS) {
      set insertion [engine_insertion [engine_library $corner] $clock]
      set mean [mean_clock_arrival $clock $corner]
      for {set index 0} {$index < 6} {incr index} {
        dict set offsets $index $corner [expr {[pin_arrival [get_pins u_engine$index/$clock] $corner] + $insertion - $mean}]
      }
    }
    set steps [dict create]
    for {set index 0} {$index < 6} {incr index} {
      set best ""
      set best_error ""
      for {set step -$::env(ECO_MAX_BUFFERS)} {$step <= $::env(ECO_MAX_BUFFERS)} {incr step} {
        set error 0.0
        foreach corner $::env(CORNERS) {
          set error [expr {max($error, abs([dict get $offsets $index $corner] + $step * [dict get $delays $corner]))}]
        }
        if {$best_error eq "" || $error < $best_error - 0.01} {
          set best $step
          set best_error $error
        }
      }
      dict set steps $index $best
      puts [format "eco: %s engine %d at %s off the register mean takes %+d buffers, %.1f ps off at the worse corner" $clock $index \
        [join [lmap corner $::env(CORNERS) {format "%.1f" [dict get $offsets $index $corner]}] /] $best $best_error]
    }
    set shared [tcl::mathfunc::min {*}[dict values $steps]]
    if {$shared > 0} {
      set root_count $shared
      set root_name ${clock}_eco_engine_root
    } else {
      set root_count [expr {-$shared}]
      set root_name ${clock}_eco_spine_root
    }

    for {set index 0} {$index < 6} {incr index} {
      set count [expr {[dict get $steps $index] - $shared}]
      set pin [[$block findInst u_engine$index] findITerm $clock]
      if {$count > 0} {
        insert_delay [$pin getNet] [list $pin] $::env(DELAY_BUFFER) $count ${clock}_eco_engine${index} load
      }
      set deficits [dict create]
      foreach corner $::env(CORNERS) {
        dict set deficits $corner [expr {$count * [dict get $delays $corner]}]
      }
      lappend chains [list ${clock}_eco_engine${index} $count $deficits $pin]
    }

    set port_net [[$block findBTerm $clock] getNet]
    set spine {}
    set engine_root {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match ${clock}_engine_root* [[$iterm getInst] getName]]} {
        lappend engine_root $iterm
      } else {
        lappend spine $iterm
      }
    }
    set loads [expr {$shared > 0 ? $engine_root : $spine}]
    if {$root_count > 0} {
      insert_delay $port_net $loads $::env(DELAY_BUFFER) $root_count $root_name
    }
    set deficits [dict create]
    foreach corner $::env(CORNERS) {
      dict set deficits $corner [expr {$root_count * [dict get $delays $corner]}]
    }
    lappend chains [list $root_name $root_count $deficits [lindex $loads 0]]
    puts [format "eco: %s %s gets %d buffers" $clock $root_name $root_count]
  }

  # CHAIN OUTPUT FLOPS AND STRAY PORT REGISTERS
  # Each chain leaves the top through a flop that stitching placed beside its
  # scan_out pin, at the north end, where the spine's tree has no leaf, and
  # sign-off counts it among the port registers, as it does a port register
  # whose leaf net ends a long wire. Each chain flop more than ECO_LEAF_WINDOW,
  # and each other port register more than ECO_STRAY_LIMIT, off the port
  # registers' mean at either corner moves to the clock net within
  # ECO_LEAF_DISTANCE that is within ECO_LEAF_WINDOW of it, or else hangs on a
  # chain of delay buffers from the net within ECO_FEED_DISTANCE that such a
  # chain brings nearest the mean at the worse corner, counting a tree buffer
  # for the tap and one for each CTS_REACH of distance, and ECO_FEED_CELL_COST
  # ps for each buffer, so that a near leaf is preferred to an early net deep
  # in the tree. A register stays where no chain would bring it 2 ps nearer. Ring_clk's chain flop
  # and its ring node's out_valid register saw the edge up to 29 ps after the
  # mean at FF while within 9 ps at SS, which no number of delay buffers on
  # the other registers mends.
  sta::worst_slack_cmd max
  set reach [expr {$::env(ECO_LEAF_DISTANCE) * $units}]
  set feed_reach [expr {$::env(ECO_FEED_DISTANCE) * $units}]
  set hop [reach_delays $::env(CTS_BUFFER)]
  puts "eco: tree buffer over its reach [join [lmap {corner delay} $hop {format "%s %.1f ps" $corner $delay}] {, }]"
  set feed_index 0
  foreach chain_clock {clk ring_clk} {
    set registers [port_registers $chain_clock]
    set reference [dict create]
    foreach corner $::env(CORNERS) {
      dict set reference $corner [mean [lmap pin $registers {pin_arrival $pin $corner}]]
    }
    set movers {}
    foreach inst [$block getInsts] {
      if {[string match scan_end_* [$inst getName]]
          && $chain_clock in [lmap item [get_property [sta_pin [$inst findITerm CLK]] clocks] {get_full_name $item}]} {
        lappend movers [$inst findITerm CLK]
      }
    }
    foreach pin $registers {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[string match scan_end_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set off [tcl::mathfunc::max {*}[lmap corner $::env(CORNERS) {
        expr {abs([pin_arrival $pin $corner] - [dict get $reference $corner])}}]]
      if {$off > $::env(ECO_STRAY_LIMIT)} {
        lappend movers $iterm
      }
    }
    set nets [clock_nets $chain_clock]
    set feeds [dict create]
    foreach clock_pin $movers {
      set inst [$clock_pin getInst]
      set chain_flop [string match scan_end_* [$inst getName]]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      set best_error 0
      set feed ""
      set feed_score 0.0
      set feed_error 0.0
      foreach candidate $nets {
        lassign $candidate net points arrivals
        if {$net eq [$clock_pin getNet]} {
          continue
        }
        set distance [reach_distance $points $x $y]
        if {$distance > $feed_reach} {
          continue
        }
        set error 0.0
        set deficits [dict create]
        set hops [expr {1 + int($distance / ($::env(CTS_REACH) * $units))}]
        foreach corner $::env(CORNERS) {
          set off [expr {[dict get $arrivals $corner] - [dict get $reference $corner]}]
          set error [expr {max($error, abs($off))}]
          dict set deficits $corner [expr {-$off - $hops * [dict get $hop $corner]}]
        }
        if {$distance <= $reach && ($best eq "" || $error < $best_error)} {
          set best $net
          set best_error $error
        }
        set count [buffer_count $deficits $delays $::env(ECO_MAX_CHAIN)]
        set chain_error [tcl::mathfunc::max {*}[lmap corner $::env(CORNERS) {
          expr {abs([dict get $deficits $corner] - $count * [dict get $delays $corner])}}]]
        set score [expr {$chain_error + $::env(ECO_FEED_CELL_COST) * ($count + $hops)}]
        if {$feed eq "" || $score < $feed_score} {
          set feed $candidate
          set feed_score $score
          set feed_error $chain_error
        }
      }
      set now [join [lmap corner $::env(CORNERS) {format "%.1f" [expr {[pin_arrival [sta_pin $clock_pin] $corner] - [dict get $reference $corner]}]}] /]
      set now_error [tcl::mathfunc::max {*}[lmap corner $::env(CORNERS) {
        expr {abs([pin_arrival [sta_pin $clock_pin] $corner] - [dict get $reference $corner])}}]]
      if {$now_error <= $::env(ECO_LEAF_WINDOW)} {
        puts [format "eco: %s stays, %s ps off the port registers" [$inst getName] $now]
      } elseif {$best ne "" && $best_error <= $::env(ECO_LEAF_WINDOW)} {
        $clock_pin disconnect
        $clock_pin connect $best
        puts [format "eco: %s from %s ps off the port registers to %s, %.1f ps off" [$inst getName] $now [$best getName] $best_error]
      } elseif {$feed ne "" && $feed_error < $now_error - 2.0} {
        set name [[lindex $feed 0] getName]
        if {![dict exists $feeds $name]} {
          dict set feeds $name [list $feed {}]
        }
        dict set feeds $name [list $feed [concat [lindex [dict get $feeds $name] 1] [list $clock_pin]]]
        puts [format "eco: %s from %s ps off the port registers waits for a delay chain from %s, expected %.1f ps off" \
          [$inst getName] $now $name $feed_error]
      } elseif {$chain_flop && $feed eq ""} {
        error "no $chain_clock net within $::env(ECO_FEED_DISTANCE) um of [$inst getName] for a delay chain"
      } else {
        puts [format "eco: %s stays, %s ps off the port registers, with no better net near" [$inst getName] $now]
      }
    }

    # The waiting registers of each feed take a buffer of their own at the
    # feed net's pin nearest them, and repeaters from there as the tree's own
    # nets do, so that the feed net's other sinks keep their arrival. The
    # chain is then sized on the registers' arrival with the repeaters.
    dict for {name entry} $feeds {
      lassign $entry source waiting
      lassign $source net points arrivals
      lassign [pin_centroid $waiting] x y
      set x [expr {round($x * $units)}]
      set y [expr {round($y * $units)}]
      set nearest [lindex [lsort -integer -index 0 [lmap point $points {
        list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point}]] 0]
      foreach clock_pin $waiting {
        $clock_pin disconnect
        $clock_pin connect $net
      }
      insert_buffer -buffer_cell $::env(CTS_BUFFER) -net [$net getName] -load_pins [lmap pin $waiting {sta_pin $pin}] \
        -location [list [ord::dbu_to_microns [lindex $nearest 1]] [ord::dbu_to_microns [lindex $nearest 2]]] \
        -buffer_name ${chain_clock}_eco_chain_tap_$feed_index -net_name ${chain_clock}_eco_chain_tap_net_$feed_index
      set tap [[lindex $waiting 0] getNet]
      $tap setSigType CLOCK
      set repeats [repeat_tree_nets [list $tap] $::env(CTS_REACH) $::env(CTS_BUFFER) ${chain_clock}_eco_chain_reach_$feed_index]
      sta::worst_slack_cmd max
      set groups [dict create]
      foreach clock_pin $waiting {
        dict lappend groups [[$clock_pin getNet] getName] $clock_pin
      }
      set index 0
      dict for {group pins} $groups {
        set deficits [dict create]
        foreach corner $::env(CORNERS) {
          dict set deficits $corner [expr {[dict get $reference $corner] - [mean [lmap pin $pins {pin_arrival [sta_pin $pin] $corner}]]}]
        }
        set count [buffer_count $deficits $delays $::env(ECO_MAX_CHAIN)]
        set label ${chain_clock}_eco_chain_end_${feed_index}_$index
        if {$count > 0} {
          insert_delay [[lindex $pins 0] getNet] $pins $::env(DELAY_BUFFER) $count $label load
        }
        lappend chains [list $label $count $deficits [lindex $pins 0] $pins $chain_clock]
        puts [format "eco: %d %s registers hang on %d buffers from %s after %d repeaters, for %s" [llength $pins] \
          $chain_clock $count [$net getName] $repeats [join [lmap {corner deficit} $deficits {format "%s %.1f ps" $corner $deficit}] {, }]]
        incr index
      }
      incr feed_index
    }
  }

  # CHAIN LENGTHS
  # Each new chain is placed and timed at both corners on estimated wires,
  # which serve for its short nets, and gets the buffers that its deficit
  # still lacks ahead of its first one. This repeats until no chain takes
  # another buffer, because new buffers stand closer together and are faster
  # than the tree's own. A chain that feeds moved port registers is measured
  # by their own offset from the port registers' mean instead, since their
  # repeaters were sized on unplaced wires: chain flops sized that way ended
  # 74 ps early at SS.
  set converged 0
  for {set round 1} {$round <= $::env(ECO_CHAIN_ROUNDS)} {incr round} {
    legalize_new $block $cells_before
    parasitics $block $before
    sta::worst_slack_cmd max
    set port_means [dict create]
    foreach clock {clk ring_clk} {
      set registers [port_registers $clock]
      foreach corner $::env(CORNERS) {
        dict set port_means $clock $corner [mean [lmap pin $registers {pin_arrival $pin $corner}]]
      }
    }
    set added 0
    set worst 0.0
    set next {}
    foreach chain $chains {
      lassign $chain name count deficits load ends chain_clock
      if {$count == 0 && $ends eq ""} {
        lappend next $chain
        continue
      }
      set remaining [dict create]
      set each [dict create]
      if {$count > 0} {
        set buffers [chain_buffers $load $count]
        set first [[lindex $buffers end] getName]
        set final [[lindex $buffers 0] getName]
        set input [[lindex $buffers end] findITerm A]
        foreach corner $::env(CORNERS) {
          set delay [expr {[pin_arrival [get_pins $final/Y] $corner] - [pin_arrival [get_pins $first/A] $corner]}]
          dict set remaining $corner [expr {[dict get $deficits $corner] - $delay}]
          dict set each $corner [expr {$delay / $count}]
        }
      } else {
        set input $load
        set each $delays
      }
      if {$ends ne ""} {
        foreach corner $::env(CORNERS) {
          dict set remaining $corner [expr {[dict get $port_means $chain_clock $corner]
            - [mean [lmap pin $ends {pin_arrival [sta_pin $pin] $corner}]]}]
        }
      }
      foreach corner $::env(CORNERS) {
        set worst [expr {max($worst, abs([dict get $remaining $corner]))}]
      }
      set extra [buffer_count $remaining $each $::env(ECO_MAX_BUFFERS)]
      if {$extra > 0} {
        set loads [expr {$count > 0 ? [list $input] : $ends}]
        insert_delay [$input getNet] $loads $::env(DELAY_BUFFER) $extra ${name}_extra_$round load
        incr added $extra
        if {$count == 0} {
          set load [lindex $ends 0]
        }
      }
      lappend next [list $name [expr {$count + $extra}] $deficits $load $ends $chain_clock]
      puts [format "eco: round %d, %s has %d buffers of %s, and gets %d more for %s" $round $name $count \
        [join [lmap {corner delay} $each {format "%s %.1f ps" $corner $delay}] {, }] $extra \
        [join [lmap {corner delay} $remaining {format "%s %.1f ps" $corner $delay}] {, }]]
    }
    set chains $next
    if {$added == 0} {
      set converged 1
      puts [format "eco: clock chains converged in round %d, each within %.1f ps of its deficit at both corners" $round $worst]
      break
    }
  }
  if {!$converged} {
    legalize_new $block $cells_before
    puts "eco: clock chains still took buffers in round $::env(ECO_CHAIN_ROUNDS), the last round"
  }

  # TRIM
  # A buffer step is 18 ps at SS and 10 ps at FF, and the engines sit about
  # 26 ps later against the register mean at FF than at SS. The first buffer
  # of each clock's root chain and of each engine's own chain may therefore
  # take another size, 17 to 26 ps at SS, where that brings the engines nearer
  # the register mean at the worse corner.
  foreach clock {clk ring_clk} {
    foreach chain $chains {
      lassign $chain name count deficits load
      if {$count == 0 || ![regexp "^${clock}_eco_(spine_root|engine_root|engine\\d)\$" $name]} {
        continue
      }
      set first [lindex [chain_buffers $load $count] end]
      set original [[$first getMaster] getName]
      set best $original
      set best_error [engine_error $clock]
      set start_error $best_error
      foreach master $::env(TRIM_BUFFERS) {
        if {$master eq $original} {
          continue
        }
        replace_cell [$first getName] $master
        set error [engine_error $clock]
        if {$error < $best_error - 0.5} {
          set best $master
          set best_error $error
        }
      }
      replace_cell [$first getName] $best
      puts [format "eco: trim %s: first buffer %s, engines within %.1f ps of the register mean, %.1f ps with %s" \
        $name $best $best_error $start_error $original]
    }
  }
  parasitics $block $before
  report_clock_balance clk $::env(LABEL)_clocks
  report_clock_balance ring_clk $::env(LABEL)_clocks
}

# RE-DRIVEN BUFFER RUNS
# Places in um of a pin's instance, and the Manhattan distance between two.
proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
proc place_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The buffer runs of one path: each run of two or more buffers in series,
# given as its buffers' names and the name of the pin that the last one drives,
# from the path's start to its end.
proc path_buffer_runs {end} {
  set hops {}
  set driver ""
  foreach pin [lreverse [[$end path] pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set driver ""
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {$driver ne ""} {
      lappend hops [list $driver $iterm]
      set driver ""
    }
  }
  set runs {}
  set run {}
  foreach hop $hops {
    lassign $hop driver load
    set inst [$driver getInst]
    if {[regexp {^BUFx} [[$inst getMaster] getName]] && [[$driver getNet] getSigType] ne "CLOCK"} {
      lappend run [$inst getName]
      if {![regexp {^BUFx} [[[$load getInst] getMaster] getName]] && [llength $run] >= 2} {
        lappend runs [list $run "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    } else {
      set run {}
    }
  }
  return $runs
}

# Setup paths still under the margin after sizing may pass through a run of
# buffers that the placement's repair built for a whole fan-out tree and that
# wanders away from the path's end. In revision B the core reset reached the
# enable of merger packer 4's clock gate through six buffers over 362 um of
# rows, against 189 um in a straight line, and sizing left that path at
# -0.4 ps by estimate and -1.1 ps at SS once routed. Each such run, whose rows
# from its first buffer through the others to its load are more than
# ECO_DETOUR_RATIO times the straight line from its first buffer to the load,
# gives that load a chain of its own from the first buffer's output, with a
# REPEATER every ECO_REPEATER_STEP um on the straight line. The new cells are
# made in the database and legalized with the others; a repeater and the net
# that it drives take different names, since a netlist can't give a cell and
# a wire the same one. A buffer of the run
# left with no load goes. Paths are taken worst first, each load once.
# Returns the number of loads re-driven.
proc redrive_detours {block margin} {
  set used [dict create]
  set count 0
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set candidates {}
  foreach end $ends {
    if {[$end is_latch_check]} {
      continue
    }
    foreach run [path_buffer_runs $end] {
      lappend candidates [list [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] {*}$run]
    }
  }
  foreach candidate $candidates {
    lassign $candidate slack endpoint buffers load_name
    if {[dict exists $used $load_name]} {
      continue
    }
    set insts [lmap name $buffers {$block findInst $name}]
    set load [sta::sta_to_db_pin [get_pins $load_name]]
    if {"NULL" in $insts || [[[lindex $insts end] findITerm Y] getNet] ne [$load getNet]} {
      continue
    }
    set places [lmap inst $insts {iterm_place [$inst findITerm A]}]
    set target [iterm_place $load]
    set rows 0.0
    foreach from $places to [list {*}[lrange $places 1 end] $target] {
      set rows [expr {$rows + [place_distance $from $to]}]
    }
    set line [place_distance [lindex $places 0] $target]
    if {$rows <= $::env(ECO_DETOUR_RATIO) * $line} {
      continue
    }
    dict set used $load_name 1
    set tap [[lindex $insts 0] findITerm Y]
    set tap_net [$tap getNet]
    set old_net [$load getNet]
    set repeaters [expr {int($line / $::env(ECO_REPEATER_STEP))}]
    set from [lindex $places 0]
    set feed $tap_net
    set master [[ord::get_db] findMaster $::env(REPEATER)]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
      set share [expr {double($index) / ($repeaters + 1)}]
      set x [expr {[lindex $target 0] + ([lindex $from 0] - [lindex $target 0]) * $share}]
      set y [expr {[lindex $target 1] + ([lindex $from 1] - [lindex $target 1]) * $share}]
      set name [$tap_net getName]_redriven_${count}_$index
      set repeater [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $net
      $repeater setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
      $repeater setPlacementStatus PLACED
      set feed $net
    }
    $load disconnect
    $load connect $feed
    # A buffer of the run that now drives nothing goes, and so does its net.
    set removed 0
    foreach inst [lreverse [lrange $insts 1 end]] {
      set out_net [[$inst findITerm Y] getNet]
      if {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0} {
        break
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
    }
    puts [format "eco: %s (%.1f ps at %s) re-driven from %s over %.1f um, against %.1f um through %d buffers; %d repeaters, %d buffers removed" \
      $load_name $slack $endpoint [[lindex $insts 0] getName] $line $rows [llength $insts] $repeaters $removed]
    incr count
  }
  puts "eco: $count loads re-driven"
  return $count
}

# REPAIRS
# Slew and then hold are repaired in each mode, so that hold buffers do not go
# in ahead of a new slew buffer. Clock pins get no repeaters here, since the
# trees are split to their reach when they are built: in top run 3, seven
# repeaters at a 40 um reach put the merger's output registers 80 ps after
# the register mean and broke setup by 54 ps at SS. Hold takes a wider margin
# here than before the route, because flat timing read hold 4 to 6 ps worse
# than the top did on the engines' views. Shift mode has its own slew repair,
# because functional mode holds the scan inputs at 0, and the first flop of
# each chain, up to 100 um from its scan_in pin, saw edges of up to 841 ps at
# SS. Hold repair keeps a setup margin, and setup is then repaired by sizing
# alone. In top run 3 hold buffers on the m_occ_tready paths left 0.0 ps of
# setup on estimated wires and -17.7 ps once routed. Setup repair with
# buffering stopped inside the incremental global route with GRT-0703 on a
# net that it had buffered.
if {"repair" in $::env(ECO_STEPS)} {
  # SLEW AND HOLD
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    parasitics $block $before
    repair_design
    repeat_slow_nets $block
    parasitics $block $before
    if {[upsize_slow_drivers $block] > 0} {
      parasitics $block $before
    }
    unset_dont_use [get_lib_cells */$::env(HOLD_BUFFERS)]
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN) -verbose
  }
  set ::env(SIGNOFF_MODE) func

  # SETUP BY SIZING
  parasitics $block $before
  report_flop_setup $::env(LABEL)_hold
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_size_down -verbose
  report_flop_setup $::env(LABEL)_sized

  # RE-DRIVEN BUFFER RUNS
  if {[redrive_detours $block $::env(REPAIR_SETUP_MARGIN)] > 0} {
    parasitics $block $before
    report_flop_setup $::env(LABEL)_redriven
  }
}

# PLACEMENT OF THE NEW AND RESIZED CELLS
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco: $changed cells added or resized"
legalize_new $block $cells_before
check_placement -verbose

# ROUTING
set after [net_state $block]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets with new guides"
global_route -end_incremental
global_connect
parasitics $block $before
report_corner_timing $::env(LABEL)_placed
report_clock_balance clk $::env(LABEL)_placed
report_clock_balance ring_clk $::env(LABEL)_placed
# The detailed router loads no wire from the database, so every signal wire is
# removed and the whole top is routed again on its guides, which are new only
# for the changed nets. Markers that it leaves fail make signoff, as after the
# first route. A step that changed nothing keeps the routed wires and the
# markers of its input.
if {$rerouted == 0} {
  file copy -force $::env(INPUT_MARKERS) $::env(REPORTS)/$::env(LABEL)_markers.txt
  write_db $::env(OUTPUT)
  exit 0
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations $::env(REPORTS)/$::env(LABEL)_drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set file [open $::env(REPORTS)/$::env(LABEL)_markers.txt w]
puts $file "markers $count"
close $file
puts "route check: $count violations left by the detailed router"
check_supplies
write_db $::env(OUTPUT)

# TIMING AFTER THE CHANGE
extract_corners $::env(LABEL)_after read_corner_spef
report_corner_timing $::env(LABEL)
report_clock_balance clk $::env(LABEL)
report_clock_balance ring_clk $::env(LABEL)
