source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl

set_dont_use [split $::env(DONT_USE) ,]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set units [$block getDbUnitsPerMicron]

# ENGINEERING CHANGE ON THE ROUTED DATABASE
# The routed engine is timed on its extracted wires, then changed in four
# ways, each for a miss that sign-off reported on a routed engine:
#  - the clock gate in front of the work tree is upsized, because its output
#    edge was over the clock slew limit at SS;
#  - each lockup latch of a clk chain moves to a net of the stack cache's clock
#    tree within 40 um whose falling edge comes from 20 ps before to 10 ps
#    after the port registers' mean arrival, because on the register tree's leaf it was clocked 65 ps
#    after them, which broke the port skew limit and took the time that
#    scan_out needs in func mode, and a leaf 29 ps late still left scan_out
#    10.8 ps short;
#  - nets over the slew or capacitance limit on their extracted wires are
#    buffered, before and after the hold repair;
#  - hold is repaired, because a few input paths missed hold at FF and TT once
#    extracted.
# The changed nets get new guides, and the engine is then routed again.

# The SDC is read again once the wires are extracted: its port budgets count
# from the register nearest the mean clock arrival, which it finds when it is
# read, as sign-off does.
extract_corners 5_3_eco_before read_spef_each_corner
read_sdc $::env(SDC_FILE)
report_corner_timing 5_3_eco_before

set before [net_state $block]
set cells_before [cell_state $block]

# The guides of the database stand, and only the changed nets get new ones. A
# full global route here gives every net new guides, and the detailed router
# then routes the whole engine again.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental

# CLOCK GATE DRIVE
set resized 0
foreach {name master} $::env(ECO_CLOCK_GATES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO_CLOCK_GATES names $name, which is not in the database"
  }
  replace_cell $name $master
  incr resized
}
puts "eco: $resized clock gates upsized"

# LOCKUP LATCH CLOCKS
# The reference is the mean SS arrival at the port registers: those reached
# from an input port, or reaching an output port, through combinational cells
# only. Sign-off's port skew is measured against that mean.
proc escaped {name} {
  return [string map {[ \[ ] \]} $name]
}
proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
proc port_registers {block clock_port} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen [dict create]
    for {set level 0} {$level < 20 && [llength $front]} {incr level} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$forward != [$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[is_register $inst]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
              if {[$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  set arrivals {}
  foreach name [dict keys $found] {
    if {[string match scan_lockup_* $name]} {
      continue
    }
    set pin [get_pins "[escaped $name]/CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne $clock_port} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no port register of $clock_port has a clock arrival"
  }
  return $arrivals
}

# Every clock net of the tree, leaf or trunk, with the mean SS arrival of the
# falling edge at its sinks, less half a period, and its driver's place. A
# lockup latch opens on the falling edge, and sign-off takes that edge for its
# port skew and for the latch's path to scan_out. On this tree the falling edge
# came 40 to 80 ps after the rising edge at the leaves near the west edge,
# where the chains end, so no leaf there had its falling edge early enough for
# scan_out, and a latch may hang on a trunk net instead. Only nets that a
# buffer of the tree drives count: in engine B of the same run a latch hung
# 59 um away on a clock gate's output made that gate's tree 50 ps later and
# broke hold into it. Nets that drive a macro or a clock gate, and the clock
# port's net, are left out too. Revision B takes revision A's netlist, and
# sign-off's frozen check follows a latch's clock through the tree's buffers to
# the gate that drives it, so the latches of both revisions hang below one
# named clock root: in the run at ef4c1f7 engine A put three on the register
# tree and engine B on the stack cache's tree, and revision B's frozen check
# failed on those three.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $::env(CTS_BUFFER)} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc clock_nets {block half} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set arrivals {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
        incr others
        continue
      }
      if {!($pin eq "CLK" && ([string match *DFF* $master] || [string match SDF* $master] || [string match DLL* $master]))
          && !($pin eq "A" && [string match BUF* $master])} {
        incr others
        continue
      }
      lappend arrivals [expr {[get_property [get_pins "[escaped [$inst getName]]/$pin"] arrival_max_fall] - $half}]
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $::env(CTS_BUFFER) || $others
        || [llength $arrivals] == 0 || [llength [$net getBTerms]]
        || [clock_root $net] ne $::env(ECO_LATCH_ROOT)} {
      continue
    }
    set box [$driver getBBox]
    lappend nets [list $net [mean $arrivals] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $nets
}

set reference [mean [port_registers $block clk]]
puts [format "eco: port registers of clk arrive at %.1f ps on average at SS" $reference]
set half [expr {[get_property [get_clocks clk] period] / 2.0}]
set nets [clock_nets $block $half]
set early $::env(ECO_LATCH_EARLY)
set late $::env(ECO_LATCH_LATE)
set reach [expr {$::env(ECO_LATCH_REACH) * $units}]
set moved 0
set per_net [dict create]
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set pin [get_pins "[$inst getName]/CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} {
    continue
  }
  set now [expr {[get_property $pin arrival_max_fall] - $half}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach candidate $nets {
    lassign $candidate net arrival lx ly
    if {$arrival < $reference - $early || $arrival > $reference + $late} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance > $reach} {
      continue
    }
    if {[dict exists $per_net [$net getName]] && [dict get $per_net [$net getName]] >= $::env(ECO_LATCHES_PER_NET)} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock net from $early ps before to $late ps after $reference ps within $::env(ECO_LATCH_REACH) um of [$inst getName]"
  }
  lassign $best net arrival
  $clock disconnect
  $clock connect $net
  dict incr per_net [$net getName]
  incr moved
  puts [format "eco: %s from %.1f ps to the clock net %s at %.1f ps, %.1f um away" [$inst getName] $now \
    [$net getName] $arrival [expr {double($best_distance) / $units}]]
}
puts "eco: $moved lockup latches moved"

# The repairs time unchanged nets on their extracted wires, and changed ones on
# global-route estimates.
estimate_parasitics -global_routing
read_spef_each_corner $::env(REPORTS)/5_3_eco_before.spef

# SLEW AND CAPACITANCE
# Placement buffered long nets on estimated wires, and a few come out over the
# limits once routed: in engine A of the run at 4cb35bf a scan register's QN
# drove eleven loads over 70 um (25 fF) at a 325 ps slew, against 320. The
# margin leaves room for the new wires: the stage routes every net again, and
# in engine A of the run at ef4c1f7 a net that no repair touched went from
# 16.7 to 19.9 fF of wire, and from 291 to 332 ps, a rise of 14%.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# HOLD
# Paths from the ports are repaired first, with a wide margin. A margin that
# wide between registers would bring some three thousand scan links into the
# change, so that exception lasts for the first repair alone. The upsized gate
# brings the work tree a few picoseconds earlier, which takes that much hold
# from scan links into the register tree, so every path is then repaired with
# a narrow margin.
set_false_path -hold -from [all_registers]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
unset_path_exceptions -hold -from [all_registers]
repair_timing -hold -hold_margin $::env(REGISTER_HOLD_MARGIN) -verbose

# Hold buffers add load to the nets that they split, so slew and capacitance
# are repaired once more after them.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Cells that were not added or resized are locked, so that only the changed
# cells move into legal sites.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "eco: $changed cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# The detailed router loads no wire from the database, and routed against the
# old wires it left over 300,000 violations. So every signal wire is removed,
# and the whole engine is routed again on its guides, which are new only for
# the changed nets.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations $::env(REPORTS)/5_3_eco_drc.rpt
detailed_route -output_drc $violations -verbose 1
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route check: $count violations left by the detailed router"
if {$count} {
  error "$count routing violations, see $violations"
}
check_supplies
write_db $::env(OUTPUT)

# TIMING AFTER THE CHANGE
extract_corners 5_3_eco_after read_spef_each_corner
read_sdc $::env(SDC_FILE)
report_corner_timing 5_3_eco
