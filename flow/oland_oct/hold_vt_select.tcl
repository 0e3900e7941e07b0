# HOLD BY THRESHOLD SWAPS: SELECTION ON THE FLAT DESIGN
# Run by sta on the flat design of scripts/flat_design.tcl: the top's netlist
# and parasitics of the routed top that the stage takes, and the engine's
# final netlist and parasitics under each copy, at one corner a session.
# The engines' views read clock-to-output delays above the flat netlist's at
# FF, so the change stages, which time the top on the views, can leave a
# top-level hold path under its margin that only flat timing shows.
#
# HOLD_VT_STEP=select, at FF: each top-level endpoint whose hold slack is
# under HOLD_VT_MARGIN ps takes, on its worst path, the RVT twin of every LVT
# combinational cell of the top that the path passes through, for up to
# HOLD_VT_ROUNDS rounds. A twin has the same size, pins and metal as its LVT
# cell, so the routed wires stay as they are. Endpoints inside an engine are
# left alone, since the engine is hardened.
# HOLD_VT_STEP=check, at SS: a swap is undone where the worst setup slack
# through the cell falls under HOLD_VT_SETUP_MARGIN ps.
# The swaps of earlier sessions, listed in SWAPS, are made first, and the
# list is written again at the end.
source [file join scripts flat_design.tcl]

set margin $::env(HOLD_VT_MARGIN)
set setup_margin $::env(HOLD_VT_SETUP_MARGIN)
set mode $::env(MODE)
set step $::env(HOLD_VT_STEP)

# SWAPS SO FAR
set swaps {}
if {[file exists $::env(SWAPS)]} {
  set file [open $::env(SWAPS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] != 3} {
      if {[string trim $line] ne ""} {
        error "hold vt: unreadable line in $::env(SWAPS): $line"
      }
      continue
    }
    lassign $line name from to
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */$to] 0]
    lappend swaps $line
  }
  close $file
}
puts "hold vt: $step $mode: [llength $swaps] swaps from earlier sessions"

proc worst {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

proc hold_ends {margin} {
  return [find_timing_paths -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
}

# A path's pins and ports by name: a port or a pin of a top-level cell has no
# hierarchy separator in its cell's name.
proc is_port {name} {
  return [expr {[llength [get_ports -quiet $name]] > 0}]
}
proc in_engine {name} {
  if {[is_port $name]} {
    return 0
  }
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  return [expr {[string first / $cell] >= 0}]
}
proc pin_or_port {name} {
  if {[is_port $name]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# The LVT combinational cell of the top that drives a pin of a path, and that
# has an RVT twin in a loaded combinational library, or an empty list.
proc swap_candidate {pin_name} {
  if {[is_port $pin_name] || [in_engine $pin_name]} {
    return {}
  }
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]] > 0} {
    return {}
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin]} {
    return {}
  }
  # Only the combinational groups' twins qualify, whatever else is loaded.
  set twins [get_lib_cells -quiet */$twin]
  if {[llength $twins] == 0
      || ![regexp {_(AO|INVBUF|OA|SIMPLE)_RVT_} [get_name [get_property [lindex $twins 0] library]]]} {
    return {}
  }
  return [list $name $master $twin]
}

# SELECTION AT FF
set before [dict create]
set new {}
set left {}
if {$step eq "select"} {
  for {set round 1} {$round <= $::env(HOLD_VT_ROUNDS)} {incr round} {
    set made 0
    set round_swaps {}
    # The paths are read into lists first: a path found is freed once the
    # search runs again, as it does for a pin's clocks or after a swap.
    set found {}
    foreach path [hold_ends $margin] {
      lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                       [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]]
    }
    foreach item $found {
      lassign $item end slack pins
      if {![dict exists $before $end]} {
        dict set before $end $slack
      }
      if {[in_engine $end]} {
        if {$end ni $left} {
          lappend left $end
        }
        continue
      }
      foreach pin $pins {
        set candidate [swap_candidate $pin]
        if {$candidate eq "" || [lindex $candidate 0] in [lmap swap [concat $swaps $new $round_swaps] {lindex $swap 0}]} {
          continue
        }
        lappend round_swaps $candidate
        puts [format "hold vt: select %s: round %d, %s %s -> %s on the path to %s (%.2f ps)" \
                $mode $round {*}$candidate $end $slack]
      }
    }
    foreach candidate $round_swaps {
      replace_cell [get_cells [lindex $candidate 0]] [lindex [get_lib_cells */[lindex $candidate 2]] 0]
      lappend new $candidate
      incr made
    }
    if {$made == 0} {
      break
    }
  }
}

# SETUP AT SS
# A swap that leaves a path through the cell under the setup margin is undone.
if {$step eq "check"} {
  set kept {}
  foreach swap $swaps {
    lassign $swap name master twin
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set setup [worst [find_timing_paths -path_delay max -through $outputs -group_path_count 1 -endpoint_path_count 1]]
    if {$setup ne "none" && $setup < $setup_margin} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      puts "hold vt: check $mode: $name stays $master, setup through it at SS would be $setup ps"
      continue
    }
    puts "hold vt: check $mode: $name keeps $twin, setup through it at SS $setup ps"
    lappend kept $swap
  }
  set swaps $kept
}

# RESULT
foreach end [dict keys $before] {
  set after [worst [find_timing_paths -path_delay min -to [pin_or_port $end] -group_path_count 1 -endpoint_path_count 1]]
  puts [format "hold vt: select %s: endpoint %s at FF: %.2f -> %s ps" $mode $end [dict get $before $end] $after]
}
foreach end $left {
  puts "hold vt: select $mode: endpoint $end lies inside an engine, left alone"
}
puts "hold vt: $step $mode: worst hold [worst [find_timing_paths -path_delay min -sort_by_slack]] ps,\
  worst setup [worst [find_timing_paths -path_delay max -sort_by_slack]] ps"
set swaps [concat $swaps $new]
set file [open $::env(SWAPS) w]
foreach swap $swaps {
  puts $file $swap
}
close $file
puts "hold vt: $step $mode: [llength $new] new swaps, [llength $swaps] in all"
