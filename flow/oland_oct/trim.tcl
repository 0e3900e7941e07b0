source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/parasitics.tcl
source flow/oland_oct/clocks.tcl
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl
set units [$block getDbUnitsPerMicron]

# CLOCK TRIM ON THE REPAIRED TOP
# The repaired top is timed on its extracted wires, and each item that the
# clock report's balance check counts (an engine's registers, the sinks on one
# clock net, a port register) is brought toward the register mean at both
# corners by three kinds of edit:
#  - the lockup latches of each clock, which open on the falling edge, move
#    to a branch of inverters from a buffer of the clock's tree, whose number
#    of inverter pairs sets their arrival (LOCKUP LATCH BRANCHES below);
#  - a chain output flop that stands more than TRIM_MOVE_LIMIT off moves beside
#    the nearest group of its clock that is within TRIM_TARGET_WINDOW at both
#    corners and hangs on that group's net, and its data nets get repeaters.
#    The flops stand at the north edge, far from any leaf, and their feeds
#    are wire and large buffers, which are relatively slower at FF than the
#    register mean's delay buffers: no number of delay buffers brought them
#    within 20 ps at both corners;
#  - an engine or a group that is still more than TRIM_WINDOW off takes the
#    whole number of delay buffers, added ahead of its driver or taken from
#    its own chain, that leaves it nearest the mean at the worse corner.
# TRIM_ROUTE=0 stops after the edits, with the balance that the estimated
# wires of the changed nets give, and writes no database: the edits are then
# judged before any routing. Otherwise hold and slew are repaired in both
# modes with a setup margin, cells are sized for setup, and the top is routed
# again as in the repair stage.
#
# The full route moves unchanged clock wires too, by up to 13 ps at an item,
# so the stage runs twice in a row (TRIM_PREFIX names each run's cells). A run
# that finds no item over BALANCE_LIMIT on its extracted input, or that makes
# no edit, keeps its input's wires and markers and routes nothing.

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
set before [net_state $block]
set cells_before [cell_state $block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental

# Nets whose pins changed take estimated parasitics, and the others keep
# their extracted ones: a resized cell keeps its nets' wires. So does a net in
# ::trim_keep, whose new load stands where its old one stood: a buffer put
# beside an engine pin or a group's driver, or the load of a bypassed delay
# buffer, which stands in its chain's stack: its old wire runs where its new
# one will.
proc pin_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
  }
  return $state
}
set pins_before [pin_state $block]
set ::trim_keep [dict create]
proc refresh {block before} {
  set skip [dict create]
  set now [pin_state $block]
  dict for {name pins} $now {
    if {(![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins)
        && ![dict exists $::trim_keep $name]} {
      dict set skip $name 1
    }
  }
  read_changed_parasitics $::env(REPORTS)/$::env(LABEL)_before.spef $::env(REPORTS)/$::env(LABEL)_kept.spef \
    $skip read_corner_spef
  sta::worst_slack_cmd max
  puts "trim: [dict size $skip] changed nets take estimated parasitics, $::spef_estimated estimated"
}

# Cells added, resized or moved since cells_before are legalized with every
# other cell locked in its place.
proc legalize_changed {block cells_before} {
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

# ARRIVALS
# A clock edge's arrival at a pin at one corner, in ps, midway between the
# earliest and the latest, for the rising or the falling edge.
proc edge_arrival {pin corner edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
        set time [$path arrival]
        if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} {
          set found $time
        }
      }
    }
    $paths finish
    if {$found eq ""} {
      error "no $edge clock edge reaches [get_full_name $pin] at $corner"
    }
    lappend times $found
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e12}]
}

proc is_latch {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

# The time at which a sink sees the edge that counts: an engine's registers
# by its pin and its mean insertion, a lockup latch by the falling edge that
# opens it less half a period, any other register by its rising edge.
proc sink_time {iterm clock corner} {
  set inst [$iterm getInst]
  set pin [sta_pin $iterm]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[edge_arrival $pin $corner rise] + [engine_insertion [engine_library $corner] $clock]}]
  }
  if {[is_latch $inst]} {
    return [expr {[edge_arrival $pin $corner fall] - [get_property [get_clocks $clock] period] / 2.0}]
  }
  return [edge_arrival $pin $corner rise]
}

# The sinks of one clock's tree grouped by net, as clock_groups gives them,
# walking through the inverters of the latch branches as well: clock_groups
# stops at an inverter, which no stage before the trim puts on the tree.
proc trim_groups {clock} {
  set block [ord::get_db_block]
  set groups {}
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock]} {
        lappend groups [list engine $net [list $iterm]]
      } elseif {[string match ICG* $cell]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$master findMTerm CLK] ne "NULL"} {
        lappend sinks $iterm
      } else {
        error "[$inst getName] ($cell) lies on the $clock tree"
      }
    }
    if {[llength $sinks]} {
      lappend groups [list spine $net $sinks]
    }
  }
  return $groups
}

# The items of the balance check of one clock: each engine, the sinks on each
# clock net, and each port register. Returns {key sinks} pairs.
proc balance_items {clock} {
  set ports [lmap pin [port_registers $clock] {get_full_name $pin}]
  set items {}
  foreach group [trim_groups $clock] {
    lassign $group kind net sinks
    if {$kind eq "engine"} {
      lappend items [list "engine [[[lindex $sinks 0] getInst] getName]" $sinks]
      continue
    }
    lappend items [list "group [$net getName]" $sinks]
    foreach iterm $sinks {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$name in $ports} {
        lappend items [list "port $name" [list $iterm]]
      }
    }
  }
  return $items
}

# Offsets of some sinks from the register mean, as a dict by corner.
proc item_offsets {sinks clock} {
  set offsets [dict create]
  foreach corner $::env(CORNERS) {
    set times [lmap iterm $sinks {sink_time $iterm $clock $corner}]
    dict set offsets $corner [expr {[mean $times] - [mean_clock_arrival $clock $corner]}]
  }
  return $offsets
}
proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap {corner off} $offsets {expr {abs($off)}}]]
}
proc offset_text {offsets} {
  return [join [lmap {corner off} $offsets {format "%+.1f" $off}] /]
}

# Every item more than TRIM_WINDOW off, and the count over BALANCE_LIMIT.
proc report_trim {label} {
  set over 0
  set worst 0.0
  foreach clock {clk ring_clk} {
    foreach item [balance_items $clock] {
      lassign $item key sinks
      set offsets [item_offsets $sinks $clock]
      set off [worst_offset $offsets]
      set worst [expr {max($worst, $off)}]
      if {$off > $::env(BALANCE_LIMIT)} {
        incr over
      }
      if {$off > $::env(TRIM_WINDOW)} {
        puts [format "trim %s: %s %s %s ps (%d sinks)" $label $clock $key [offset_text $offsets] [llength $sinks]]
      }
    }
  }
  puts [format "trim %s: %d items over %s ps from the register mean at %s, worst %.1f ps" \
    $label $over $::env(BALANCE_LIMIT) [join $::env(CORNERS) /] $worst]
  return $over
}

# EDITS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance_um {a b} {
  return [ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Buffers left driving nothing are removed, with their nets, until none is
# left. Returns the number removed.
proc remove_orphans {block} {
  set removed 0
  while {1} {
    set orphans {}
    foreach inst [$block getInsts] {
      if {![is_buffer $inst]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq ""} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0)} {
        lappend orphans [list $inst $net]
      }
    }
    if {[llength $orphans] == 0} {
      return $removed
    }
    foreach orphan $orphans {
      lassign $orphan inst net
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# Repeaters of REPEATER every TRIM_REPEATER_STEP um on the straight line from
# a net's driver to each load that lies further away, the load's side first.
proc repeat_loads {block net name} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set from [pin_place $driver]
  set count 0
  foreach load [loads_of $net] {
    set to [pin_place $load]
    set repeaters [expr {int([distance_um $from $to] / $::env(TRIM_REPEATER_STEP))}]
    set pin $load
    for {set index 1} {$index <= $repeaters} {incr index} {
      set share [expr {double($index) / ($repeaters + 1)}]
      set x [ord::dbu_to_microns [expr {round([lindex $to 0] + ([lindex $from 0] - [lindex $to 0]) * $share)}]]
      set y [ord::dbu_to_microns [expr {round([lindex $to 1] + ([lindex $from 1] - [lindex $to 1]) * $share)}]]
      insert_buffer -buffer_cell $::env(REPEATER) -net [[$pin getNet] getName] -load_pins [list [sta_pin $pin]] \
        -location [list $x $y] -buffer_name ${name}_repeater_$index -net_name ${name}_repeated_$index
      set pin [[driver_of [$pin getNet]] getInst]
      set pin [$pin findITerm A]
      incr count
    }
  }
  return $count
}

# A run with nothing over the limit, or with no edit to make, writes its input
# unchanged.
proc keep_input {block reason} {
  puts "trim: $reason; the input's wires and markers are kept"
  file copy -force $::env(INPUT_MARKERS) $::env(REPORTS)/$::env(LABEL)_markers.txt
  write_db $::env(OUTPUT)
  exit 0
}
if {[report_trim $::env(LABEL)_start] == 0} {
  keep_input $block "no item over $::env(BALANCE_LIMIT) ps"
}
set prefix $::env(TRIM_PREFIX)

# CHAIN OUTPUT FLOPS
# A chain's output flop more than TRIM_MOVE_LIMIT off moves beside the nearest
# group of its clock, of TRIM_TARGET_SINKS flops or more, that is within
# TRIM_TARGET_WINDOW at both corners, and hangs on its net.
set relocated 0
foreach clock {clk ring_clk} {
  set targets {}
  foreach group [trim_groups $clock] {
    lassign $group kind net sinks
    if {$kind ne "spine" || [llength $sinks] < $::env(TRIM_TARGET_SINKS)
        || [llength [lsearch -all -inline -not [lmap iterm $sinks {is_latch [$iterm getInst]}] 0]] > 0} {
      continue
    }
    set offsets [item_offsets $sinks $clock]
    if {[worst_offset $offsets] <= $::env(TRIM_TARGET_WINDOW)} {
      set x 0
      set y 0
      foreach iterm $sinks {
        lassign [place_of [$iterm getInst]] px py
        incr x $px
        incr y $py
      }
      lappend targets [list $net [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]] $offsets]
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^scan_end_\d+$} [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock ni [lmap item [get_property [sta_pin $clock_pin] clocks] {get_full_name $item}]} {
      continue
    }
    set now [item_offsets [list $clock_pin] $clock]
    if {[worst_offset $now] <= $::env(TRIM_MOVE_LIMIT)} {
      puts [format "trim: %s stays at %s ps" [$inst getName] [offset_text $now]]
      continue
    }
    set here [place_of $inst]
    set best ""
    foreach target $targets {
      set distance [distance_um [lindex $target 1] $here]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$target]
      }
    }
    if {$best eq ""} {
      puts "trim: no $clock group within $::env(TRIM_TARGET_WINDOW) ps for [$inst getName]"
      continue
    }
    lassign $best distance net place offsets
    $inst setLocation [lindex $place 0] [lindex $place 1]
    $inst setPlacementStatus PLACED
    dict unset cells_before [$inst getName]
    $clock_pin disconnect
    $clock_pin connect $net
    set repeaters 0
    foreach pin {D QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr repeaters [repeat_loads $block [$iterm getNet] ${prefix}_[$inst getName]_[string tolower $pin]]
      }
    }
    incr relocated
    puts [format "trim: %s from %s ps moves %.0f um to %s (%s ps), with %d repeaters on its data nets" \
      [$inst getName] [offset_text $now] $distance [$net getName] [offset_text $offsets] $repeaters]
  }
}
if {[catch {remove_orphans $block} removed]} {
  puts $::errorInfo
  error $removed
}
puts "trim: $relocated chain output flops moved, $removed buffers left without loads removed"

# LOCKUP LATCH BRANCHES
# A lockup latch opens on the falling edge, and every tree buffer passes the
# falling edge 1.6 to 4 ps slower than the rising one at SS, so that the
# latches at the end of the tree read up to 84 ps late by their opening edge.
# No net of the tree near them passes a falling edge within 20 ps of the mean
# at both corners. Each clock's latches therefore hang on a branch of their
# own, made of inverters, which pass as many rising as falling transitions:
#  - the branch starts at the output of a buffer of the clock's tree;
#  - a stack of pairs of TRIM_BRANCH_DELAY beside that buffer gives most of
#    the delay;
#  - TRIM_BRANCH_REPEATER inverters, no more than TRIM_BRANCH_STEP um apart and
#    an even number of them, carry the edge to the latches, the last one amid
#    them.
# A pair passes the edge about 1.85 times slower at SS than at FF, and the
# register mean only 1.73 times, because part of the tree's delay lies in its
# wires, which are the same at both corners. Seen by the placement estimate on
# revision A's top: a branch from the clock's root, where the falling edge is
# within 1 ps of the rising one, came no nearer than 21 ps at the worse corner
# for any number of pairs. The branch therefore starts at the buffer whose
# falling edge, with the pairs and repeaters needed from there, is predicted
# nearest the mean at both corners: its own mix of wire, buffers and their
# slower falling edge makes up the difference.
# The stack's last inverter, which drives the first repeater, takes the
# weakest size of TRIM_BRANCH_SIZES that keeps its edges within TRIM_SLEW ps.
# A run that finds a branch already in place, on its extracted wires, and its
# latches more than TRIM_WINDOW off, changes only its number of pairs, to the
# whole number that leaves the latches nearest the register mean at the worse
# corner by the mean delay of the stack's pairs, and then tries the sizes that
# keep the edges on that inverter again as a finer step.
proc is_branch {inst} {
  return [string match *_latch_branch_* [$inst getName]]
}
proc new_branch_cell {master name x y input output} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set area [$block getCoreArea]
  set x [expr {min(max([ord::microns_to_dbu $x], [$area xMin]), [$area xMax] - 2000)}]
  set y [expr {min(max([ord::microns_to_dbu $y], [$area yMin]), [$area yMax] - 300)}]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The branch's stack, from the tap: the inverters of the branch named as delay
# cells, in order.
proc branch_stack {tap} {
  set stack {}
  set net $tap
  while {1} {
    set next ""
    foreach iterm [loads_of $net] {
      if {[is_branch [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || ![string match *_latch_branch_delay_* [$next getName]]} {
      return $stack
    }
    lappend stack $next
    set net [[$next findITerm Y] getNet]
  }
}

# The output pins of every buffer of a clock's tree outside the latch
# branches, walked from the port through buffers only: a branch behind a clock
# gate would stop with it.
proc tree_outputs {clock} {
  set outputs {}
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![is_branch $inst]} {
        set output [$inst findITerm Y]
        lappend outputs $output
        lappend nets [$output getNet]
      }
    }
  }
  return $outputs
}

# Repeaters from a place to the latches, the first beside the stack and the
# last amid the latches: an even number, at least two, no more than
# TRIM_BRANCH_STEP um apart.
proc branch_reach {from to} {
  set distance [distance_um $from $to]
  set reach [expr {int(ceil($distance / $::env(TRIM_BRANCH_STEP))) + 1}]
  return [list [expr {max(2, $reach + $reach % 2)}] $distance]
}

# Builds the branch of one clock for the given latches, from the tree buffer
# whose falling edge, with the pairs and repeaters that the branch needs from
# there, is predicted to leave the latches nearest the register mean at the
# worse corner. The prediction takes TRIM_BRANCH_PAIR_PS for each pair,
# TRIM_BRANCH_STAGE_PS for each repeater and TRIM_BRANCH_UM_PS for each um
# from the tap to the latches, one figure for each corner, read on routed and
# extracted branches: the placement estimate reads a routed pair about 30%
# short and a repeater's 50 um of wire almost free, where it costs about
# 12 ps at both corners. Returns the tap net.
proc build_branch {clock latches name} {
  set block [ord::get_db_block]
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  lassign [pin_centroid $latches] lx ly
  set to [list [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly]]
  set means [lmap corner $::env(CORNERS) {mean_clock_arrival $clock $corner}]
  set best ""
  foreach output [tree_outputs $clock] {
    lassign [branch_reach [place_of [$output getInst]] $to] reach distance
    set base {}
    foreach corner $::env(CORNERS) mean $means pair $::env(TRIM_BRANCH_PAIR_PS) stage $::env(TRIM_BRANCH_STAGE_PS) \
        wire $::env(TRIM_BRANCH_UM_PS) {
      lappend base [expr {[edge_arrival [sta_pin $output] $corner fall] - $half + $reach * $stage + $distance * $wire
        - $mean}] $pair
    }
    for {set pairs 2} {$pairs <= $::env(TRIM_BRANCH_MAX_PAIRS)} {incr pairs} {
      set off [tcl::mathfunc::max {*}[lmap {value pair} $base {expr {abs($value + $pairs * $pair)}}]]
      set cells [expr {2 * $pairs + $reach}]
      if {$best eq "" || $off < [lindex $best 0] - 0.5 || ($off < [lindex $best 0] + 0.5 && $cells < [lindex $best 1])} {
        set best [list $off $cells $output $pairs $reach $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no buffer on the $clock tree"
  }
  lassign $best off cells tap pairs reach distance
  lassign [lmap value [place_of [$tap getInst]] {ord::dbu_to_microns $value}] tx ty
  # The stack stands beside the tap's driver, so the tap's net keeps its wires.
  dict set ::trim_keep [[$tap getNet] getName] 1
  foreach latch $latches {
    $latch disconnect
  }
  set net [$tap getNet]
  for {set index 0} {$index < 2 * $pairs} {incr index} {
    set output [new_clock_net ${name}_delay_net_$index]
    new_branch_cell $::env(TRIM_BRANCH_DELAY) ${name}_delay_$index [expr {$tx + 0.3 * $index}] $ty $net $output
    set net $output
  }
  for {set index 1} {$index <= $reach} {incr index} {
    set share [expr {double($index - 1) / ($reach - 1)}]
    set output [new_clock_net ${name}_reach_net_$index]
    new_branch_cell $::env(TRIM_BRANCH_REPEATER) ${name}_reach_$index [expr {$tx + ($lx - $tx) * $share}] \
      [expr {$ty + ($ly - $ty) * $share}] $net $output
    set net $output
  }
  foreach latch $latches {
    $latch connect $net
  }
  puts [format "trim: %s branch of %d latches from %s, %d delay pairs and %d repeaters over %.0f um, predicted %.1f ps off" \
    $clock [llength $latches] [[$tap getInst] getName] $pairs $reach $distance $off]
  return [$tap getNet]
}

# Adds COUNT pairs at the head of a branch's stack, or removes -COUNT pairs.
proc change_pairs {tap count name} {
  set stack [branch_stack $tap]
  if {$count > 0} {
    set head [lindex $stack 0]
    lassign [lmap value [place_of $head] {ord::dbu_to_microns $value}] x y
    set input [$head findITerm A]
    set net $tap
    for {set index 0} {$index < 2 * $count} {incr index} {
      set output [new_clock_net ${name}_delay_net_$index]
      new_branch_cell $::env(TRIM_BRANCH_DELAY) ${name}_delay_$index [expr {$x - 0.3 * ($index + 1)}] $y $net $output
      set net $output
    }
    $input disconnect
    $input connect $net
    return $count
  }
  set removed 0
  while {$removed < -$count && [llength $stack] >= 4} {
    lassign $stack a b
    set stack [lrange $stack 2 end]
    set next [lindex $stack 0]
    [$next findITerm A] disconnect
    foreach cell [list $a $b] {
      set output [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
    [$next findITerm A] connect $tap
    incr removed
  }
  return -$removed
}

# Mean delay of a pair of the stack at each corner, falling edge to falling
# edge.
proc pair_delays {tap} {
  set stack [branch_stack $tap]
  set delays [dict create]
  set pairs [expr {[llength $stack] / 2}]
  foreach corner $::env(CORNERS) {
    set from [edge_arrival [sta_pin [[lindex $stack 0] findITerm A]] $corner fall]
    set to [edge_arrival [sta_pin [[lindex $stack [expr {2 * $pairs - 1}]] findITerm Y]] $corner fall]
    dict set delays $corner [expr {($to - $from) / $pairs}]
  }
  return $delays
}

set branches 0
set branch_taps [dict create]
set built [dict create]
foreach clock {clk ring_clk} {
  set latches {}
  set tap ""
  foreach group [trim_groups $clock] {
    lassign $group kind net sinks
    foreach sink $sinks {
      if {[is_latch [$sink getInst]]} {
        lappend latches $sink
      }
    }
  }
  if {[llength $latches] == 0} {
    continue
  }
  # A branch already built is found from its latches' driver.
  set driver [driver_of [[lindex $latches 0] getNet]]
  if {$driver ne "" && [is_branch [$driver getInst]]} {
    set net [[lindex $latches 0] getNet]
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_branch [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set tap $net
    set now [item_offsets $latches $clock]
    if {[worst_offset $now] <= $::env(TRIM_WINDOW)} {
      puts [format "trim: %s latch branch stays, latches at %s ps" $clock [offset_text $now]]
      continue
    }
    dict set branch_taps $clock [list $tap $latches]
  } else {
    set tap [build_branch $clock $latches ${clock}_${prefix}_latch_branch]
    dict set built $clock [list $tap $latches]
    incr branches
  }
}
puts "trim: $branches latch branches built, [dict size $branch_taps] to set, [remove_orphans $block] buffers left without loads removed"

# Sizes the stack's last inverter, which drives the first repeater: with
# HOW weakest, the weakest size of TRIM_BRANCH_SIZES that keeps the edge at its
# pins within TRIM_SLEW ps; with HOW nearest, the one of those sizes that
# leaves the latches nearest the mean.
proc size_branch_end {clock tap latches how} {
  set last [lindex [branch_stack $tap] end]
  set best ""
  set best_off 0.0
  foreach master $::env(TRIM_BRANCH_SIZES) {
    replace_cell [$last getName] $master
    sta::worst_slack_cmd max
    set slew 0.0
    foreach iterm [list [$last findITerm A] {*}[loads_of [[$last findITerm Y] getNet]]] {
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max] * 1.0)}]
    }
    if {$slew > $::env(TRIM_SLEW)} {
      continue
    }
    set off [worst_offset [item_offsets $latches $clock]]
    if {$best eq "" || ($how eq "nearest" && $off < $best_off - 0.5)} {
      set best $master
      set best_off $off
    }
  }
  if {$best eq ""} {
    set best [lindex $::env(TRIM_BRANCH_SIZES) end]
  }
  replace_cell [$last getName] $best
  sta::worst_slack_cmd max
  set parts {}
  foreach corner $::env(CORNERS) {
    set start [edge_arrival [sta_pin [[lindex [branch_stack $tap] 0] findITerm A]] $corner fall]
    set middle [edge_arrival [sta_pin [$last findITerm Y]] $corner fall]
    set end [edge_arrival [sta_pin [lindex $latches 0]] $corner fall]
    lappend parts [format "%.1f + %.1f" [expr {$middle - $start}] [expr {$end - $middle}]]
  }
  puts [format "trim: %s latch branch's last delay cell %s is %s (%s), stack + repeaters %s ps, latches at %s ps" \
    $clock [$last getName] $best $how [join $parts " / "] [offset_text [item_offsets $latches $clock]]]
}

# A new branch is timed on estimated wires, which read it short, so it takes
# only the size that keeps its edges; a branch on extracted wires takes its
# number of pairs and the nearest size.
if {[dict size $built]} {
  legalize_changed $block $cells_before
  refresh $block $before
  dict for {clock entry} $built {
    size_branch_end $clock {*}$entry weakest
  }
}
if {[dict size $branch_taps]} {
  dict for {clock entry} $branch_taps {
    lassign $entry tap latches
    size_branch_end $clock $tap $latches weakest
    set offsets [item_offsets $latches $clock]
    set delays [pair_delays $tap]
    set best 0
    set best_off [worst_offset $offsets]
    for {set step -$::env(TRIM_BRANCH_RANGE)} {$step <= $::env(TRIM_BRANCH_RANGE)} {incr step} {
      set off [tcl::mathfunc::max {*}[lmap {corner value} $offsets {expr {abs($value + $step * [dict get $delays $corner])}}]]
      if {$off < $best_off} {
        set best $step
        set best_off $off
      }
    }
    set done [change_pairs $tap $best ${clock}_${prefix}_more_latch_branch]
    puts [format "trim: %s latches at %s ps, pairs of %s ps, %+d pairs, expected %.1f ps off" $clock \
      [offset_text $offsets] [offset_text $delays] $done $best_off]
  }
  legalize_changed $block $cells_before
  refresh $block $before
  dict for {clock entry} $branch_taps {
    lassign $entry tap latches
    size_branch_end $clock $tap $latches nearest
  }
}
set moved [expr {[dict size $built] + [dict size $branch_taps]}]

legalize_changed $block $cells_before
refresh $block $before
report_trim $::env(LABEL)_moved

# ENGINES AND GROUPS
# Each engine or group still more than TRIM_WINDOW off takes the whole number
# of delay buffers, from -2 to +2, that leaves it nearest the mean at the
# worse corner: added ahead of its driver (an engine's right at its pin), or
# bypassed in the chain that feeds it alone. A latch group was settled above,
# and a port register alone is left to its group.
set delays [dict create]
foreach corner $::env(CORNERS) {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(DELAY_BUFFER) || ![string match *_group_delay_* [$inst getName]]} {
      continue
    }
    set next [loads_of [[$inst findITerm Y] getNet]]
    if {[llength $next] != 1 || [[[[lindex $next 0] getInst] getMaster] getName] ne $::env(DELAY_BUFFER)} {
      continue
    }
    set total [expr {$total + [edge_arrival [sta_pin [$inst findITerm Y]] $corner rise]
      - [edge_arrival [sta_pin [$inst findITerm A]] $corner rise]}]
    incr count
  }
  dict set delays $corner [expr {$total / $count}]
}
puts "trim: delay buffer [offset_text $delays] ps"
set all_edits [expr {$moved + $relocated}]
for {set round 1} {$round <= $::env(TRIM_ROUNDS)} {incr round} {
  set edits 0
  # Every item's count is chosen on the same timing before any edit. Buffers
  # then go in before any is bypassed: insert_buffer stops with EST-0104 once
  # a connection has changed under estimated parasitics.
  set plan {}
  foreach clock {clk ring_clk} {
    foreach item [balance_items $clock] {
      lassign $item key sinks
      lassign $key kind
      if {$kind eq "port" || [llength [lsearch -all -inline -not [lmap iterm $sinks {is_latch [$iterm getInst]}] 0]] > 0} {
        continue
      }
      set offsets [item_offsets $sinks $clock]
      set now [worst_offset $offsets]
      if {$now <= $::env(TRIM_WINDOW)} {
        continue
      }
      set best 0
      set best_off $now
      for {set step -2} {$step <= 2} {incr step} {
        set off [tcl::mathfunc::max {*}[lmap {corner value} $offsets {expr {abs($value + $step * [dict get $delays $corner])}}]]
        if {$off < $best_off - 2.0} {
          set best $step
          set best_off $off
        }
      }
      if {$best == 0} {
        puts [format "trim: %s %s stays at %s ps" $clock $key [offset_text $offsets]]
        continue
      }
      # The pin ahead of which buffers go: an engine's clock pin, or the
      # input of the group's driver.
      set first [lindex $sinks 0]
      if {$kind eq "engine"} {
        set entry $first
      } else {
        set driver [driver_of [$first getNet]]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
          puts "trim: $clock $key has no buffer to adjust"
          continue
        }
        set entry [[$driver getInst] findITerm A]
      }
      lappend plan [list $clock $key $entry $best $best_off $offsets]
    }
  }
  foreach sign {1 -1} {
    foreach step $plan {
      lassign $step clock key entry best best_off offsets
      if {$best * $sign < 0} {
        continue
      }
      if {$best > 0} {
        dict set ::trim_keep [[$entry getNet] getName] 1
        insert_delay [$entry getNet] [list $entry] $::env(DELAY_BUFFER) $best ${clock}_${prefix}_${round}_$edits load
      } else {
        set bypassed 0
        for {set index 0} {$index < -$best} {incr index} {
          set feeder [driver_of [$entry getNet]]
          if {$feeder eq "" || [[[$feeder getInst] getMaster] getName] ne $::env(DELAY_BUFFER)
              || [llength [loads_of [$entry getNet]]] != 1} {
            break
          }
          set upstream [[[$feeder getInst] findITerm A] getNet]
          dict set ::trim_keep [$upstream getName] 1
          $entry disconnect
          $entry connect $upstream
          incr bypassed
        }
        if {$bypassed == 0} {
          puts "trim: $clock $key has no delay buffer of its own to bypass"
          continue
        }
        set best -$bypassed
      }
      incr edits
      puts [format "trim: round %d, %s %s at %s ps takes %+d buffers, expected %.1f ps off" $round $clock $key \
        [offset_text $offsets] $best $best_off]
    }
  }
  remove_orphans $block
  legalize_changed $block $cells_before
  refresh $block $before

  # SIZES
  # An item still more than TRIM_WINDOW off then tries each larger cell of
  # TRIM_SIZES, listed from the weakest, on its driver and on the buffer ahead
  # of that, when that buffer drives the driver alone, and keeps the one that
  # brings it nearest the mean at the worse corner, timed at once on the same
  # wires. A size that leaves the edge at its input or at the driven pins
  # above TRIM_SLEW ps is not taken. No driver is made smaller: in the first
  # trial, drivers shrunk from BUFx12 to BUFx2 on a 50 ps edge by the estimate
  # saw 68 to 77 ps once routed.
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
      foreach cell $cells {
        set original [[$cell getMaster] getName]
        set best $original
        set best_off [worst_offset [item_offsets $sinks $clock]]
        set place [lsearch -exact $::env(TRIM_SIZES) $original]
        if {$place < 0} {
          continue
        }
        foreach master [lrange $::env(TRIM_SIZES) [expr {$place + 1}] end] {
          replace_cell [$cell getName] $master
          sta::worst_slack_cmd max
          set slew [expr {[get_property [sta_pin [$cell findITerm A]] slew_max] * 1.0}]
          foreach iterm [loads_of [[$cell findITerm Y] getNet]] {
            set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max] * 1.0)}]
          }
          set off [worst_offset [item_offsets $sinks $clock]]
          if {$slew <= $::env(TRIM_SLEW) && $off < $best_off - 1.0} {
            set best $master
            set best_off $off
          }
        }
        replace_cell [$cell getName] $best
        sta::worst_slack_cmd max
        if {$best ne $original} {
          incr edits
          puts [format "trim: round %d, %s %s: %s from %s to %s, %.1f ps off" $round $clock $key [$cell getName] $original $best $best_off]
        }
      }
    }
  }
  legalize_changed $block $cells_before
  refresh $block $before
  set over [report_trim $::env(LABEL)_round_$round]
  incr all_edits $edits
  if {$edits == 0} {
    break
  }
}

if {!$::env(TRIM_ROUTE)} {
  report_corner_timing $::env(LABEL)_estimated
  report_flop_setup $::env(LABEL)_estimated
  puts "trim: TRIM_ROUTE is 0, no database written"
  exit 0
}
if {$all_edits == 0} {
  keep_input $block "no edit brings an item nearer the mean"
}

# HOLD, SLEW AND SETUP
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  refresh $block $before
  repair_design
  refresh $block $before
  unset_dont_use [get_lib_cells */$::env(HOLD_BUFFERS)]
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN) -verbose
}
set ::env(SIGNOFF_MODE) func
refresh $block $before
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_size_down -verbose
legalize_changed $block $cells_before
check_placement -verbose
refresh $block $before
report_corner_timing $::env(LABEL)_placed
report_flop_setup $::env(LABEL)_placed
report_trim $::env(LABEL)_placed

# ROUTING
# As in the repair stage: the changed nets get new guides, and the whole top
# is routed again on its guides, since the detailed router reads no wire from
# the database.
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "trim: $rerouted nets with new guides"
global_route -end_incremental
global_connect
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
extract_corners $::env(LABEL)_after read_corner_spef
report_corner_timing $::env(LABEL)
report_flop_setup $::env(LABEL)
report_trim $::env(LABEL)
