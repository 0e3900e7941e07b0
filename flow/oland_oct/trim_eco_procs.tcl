# Procedures of the clock trim ECO (flow/oland_oct/trim_eco.tcl), in a file of
# their own so that the project's script tests can run them on a small case
# (tests/cases/scripts/clock_edges).

# Evaluates, at the global level, every complete top-level command of a
# script that is a proc, without running the script, and checks that each of
# the names is then defined. Returns the script's text.
proc take_trim_procs {script names} {
  set file [open $script]
  set text [read $file]
  close $file
  set command ""
  set procs 0
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^proc\s} $command]} {
        uplevel #0 $command
        incr procs
      }
      set command ""
    }
  }
  foreach name $names {
    if {[info procs ::$name] eq ""} {
      error "$script defines no proc $name"
    }
  }
  puts "trim eco: $procs procedures taken from $script"
  return $text
}

# The edge at a cell's input and at the pins that it drives, in ps.
proc cell_slew {cell} {
  set slew [expr {[get_property [sta_pin [$cell findITerm A]] slew_max] * 1.0}]
  foreach iterm [loads_of [[$cell findITerm Y] getNet]] {
    set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max] * 1.0)}]
  }
  return $slew
}

# Of the nets, those whose worst edge at a load over the corners is over
# limit ps, each as a pair of the net and that edge.
proc nets_over_edge {nets limit} {
  set over {}
  foreach net $nets {
    set worst 0.0
    foreach iterm [loads_of $net] {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max] * 1.0)}]
    }
    if {$worst > $limit} {
      lappend over [list $net $worst]
    }
  }
  return $over
}

# A clock net whose edge (worst, in ps) is over limit: its driver takes the
# smallest size after its own in the ordered list sizes that brings the edge
# at the driver's input and at every load within limit, on the net's present
# wire. A net without a buffer driver, a driver whose size is not in the list,
# or one that no larger size brings within the limit is reported and left as
# it is. Returns 1 when the driver was sized, else 0.
proc size_edge_driver {net worst sizes limit} {
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    puts [format "trim eco: clock net %s (edge %.1f ps) has no buffer driver to size" [$net getName] $worst]
    return 0
  }
  set cell [$driver getInst]
  set original [[$cell getMaster] getName]
  set place [lsearch -exact $sizes $original]
  if {$place < 0} {
    puts "trim eco: clock net [$net getName]: [$cell getName] is $original, not among the edge sizes"
    return 0
  }
  set chosen ""
  foreach master [lrange $sizes [expr {$place + 1}] end] {
    replace_cell [$cell getName] $master
    sta::worst_slack_cmd max
    set edge [cell_slew $cell]
    puts [format "trim eco: clock net %s: %s as %s gives an edge of %.1f ps" [$net getName] [$cell getName] $master $edge]
    if {$edge <= $limit} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [$cell getName] $original
    sta::worst_slack_cmd max
    puts [format "trim eco: clock net %s: no size of %s brings its edge of %.1f ps within %s ps; left as it is" \
      [$net getName] [$cell getName] $worst $limit]
    return 0
  }
  puts [format "trim eco: clock net %s: %s from %s to %s, edge %.1f ps to %.1f ps" [$net getName] [$cell getName] \
    $original $chosen $worst [cell_slew $cell]]
  return 1
}
