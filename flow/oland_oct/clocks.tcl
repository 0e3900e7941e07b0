# The engine's own insertion delay at one of its clock pins, in ps: the mean
# arrival at its registers, which the engine's views stage writes beside each
# corner's timing model.
proc engine_insertion {lib pin} {
  set path [file rootname $lib]_insertion.txt
  if {![file exists $path]} {
    error "no engine insertion file $path beside $lib"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$pin (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
    error "$path gives no insertion for $pin"
  }
  return $value
}

# The engine timing model among one corner's Liberty files.
proc engine_library {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *oct_engine* [file tail $lib]]} {
      return $lib
    }
  }
  error "no engine timing model among the $corner Liberty files"
}

# Rising clock arrival at a pin at one corner, in ps, midway between the
# earliest and the latest, as the port budgets count it. The arrivals must be
# up to date, which a slack query brings about.
proc pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator rise $side]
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
      error "no clock reaches [get_full_name $pin] at $corner"
    }
    lappend times $found
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e12}]
}

# The sinks of one clock's tree, grouped by the net that they hang on: a
# register or latch clock pin belongs to the group of its net, and an engine
# clock pin makes a group of its own. Buffers and clock gates are walked
# through. Returns a list of {kind net sinks}, with kind spine or engine and
# the sinks as odb pins.
proc clock_groups {clock} {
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
      } elseif {[regexp {^(BUF|HB)} $cell]} {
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

# A group's name that stays put while buffers go in above it.
proc group_key {group} {
  set iterm [lindex $group 2 0]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean arrival at a group's registers at one corner: the clock pins' own, or
# for an engine its pin's plus the insertion delay of its tree.
proc group_latency {group corner insertion {bias 0.0}} {
  lassign $group kind net sinks
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [pin_arrival [sta_pin $iterm] $corner]}]
  }
  set latency [expr {$total / [llength $sinks]}]
  if {$kind eq "engine"} {
    set latency [expr {$latency + $insertion + $bias}]
  }
  return $latency
}

# Puts COUNT buffers of the Liberty cell MASTER in series ahead of the given
# load pins on NET, beside the driver or else amid the loads, and
# returns the input pin of the first. The new nets are clock nets, so that
# they are routed on the clock layers.
proc insert_delay {net loads master count name {beside driver}} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$beside eq "load"} {
    lassign [pin_centroid $loads] x y
  } else {
    if {$driver ne ""} {
      set box [[$driver getInst] getBBox]
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    }
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
  }
  set first [lindex $loads 0]
  for {set index 0} {$index < $count} {incr index} {
    set pins [lmap iterm $loads {sta_pin $iterm}]
    insert_buffer -buffer_cell $master -net [[$first getNet] getName] -load_pins $pins \
      -location [list [expr {$x + 0.6 * $index}] $y] -buffer_name ${name}_$index -net_name ${name}_net_$index
    [$first getNet] setSigType CLOCK
    set buffer ""
    foreach iterm [[$first getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set first [$buffer findITerm A]
    set loads [list $first]
  }
  return $first
}

# Mean place of some pins, in um.
proc pin_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Driver place in dbu and load pins of a net, a port counting as a driver.
proc net_reach {net} {
  set loads {}
  set from ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set from [$iterm getBBox]
    } else {
      lappend loads $iterm
    }
  }
  if {$from eq ""} {
    set from [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  }
  set far 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    set far [expr {max($far, abs([$box xMin] - [$from xMin]) + abs([$box yMin] - [$from yMin]))}]
  }
  return [list [list [$from xMin] [$from yMin]] $loads [ord::dbu_to_microns $far]]
}

# Splits every net of the clock trees whose farthest load lies more than
# REACH um from its driver, so that each buffer drives no more wire than meets
# the clock slew limit. The tree builder left nets along the spine that
# reached 135 um, which saw edges of up to 91 ps once routed, and repair_design
# then buffered some of them after the balance, which moved their registers
# by up to 45 ps at FF. A net is split at the median of
# its loads along its longer side, each half that reaches too far under a
# buffer amid its loads, and a net with one far load gets a buffer halfway. Every new net is split
# again as needed, and a buffer stays inside the core. Returns the number of
# buffers.
proc repeat_tree_nets {nets reach master name} {
  set block [ord::get_db_block]
  set area [$block getCoreArea]
  set core [lmap value [list [$area xMin] [$area yMin] [expr {[$area xMax] - 2000}] [expr {[$area yMax] - 300}]] {
    ord::dbu_to_microns $value}]
  set queue $nets
  set count 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [net_reach $net] from loads far
    if {$far <= $reach || [llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1} {
      set groups [list $loads]
    } else {
      set xs [lmap iterm $loads {[$iterm getBBox] xMin}]
      set ys [lmap iterm $loads {[$iterm getBBox] yMin}]
      set axis [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) >= ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) ? "yMin" : "xMin"}]
      set sorted [lsort -integer -command [list apply {{axis a b} {expr {[[$a getBBox] $axis] - [[$b getBBox] $axis]}}} $axis] $loads]
      set half [expr {[llength $sorted] / 2}]
      set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    foreach group $groups {
      set group_far 0
      foreach iterm $group {
        set box [$iterm getBBox]
        set group_far [expr {max($group_far, abs([$box xMin] - [lindex $from 0]) + abs([$box yMin] - [lindex $from 1]))}]
      }
      if {[llength $groups] > 1 && [ord::dbu_to_microns $group_far] <= $reach} {
        continue
      }
      if {[llength $group] == 1} {
        set box [[lindex $group 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [lindex $from 0]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [lindex $from 1]) / 2}]]
      } else {
        lassign [pin_centroid $group] x y
      }
      set x [expr {min(max($x, [lindex $core 0]), [lindex $core 2])}]
      set y [expr {min(max($y, [lindex $core 1]), [lindex $core 3])}]
      set label ${name}_$count
      insert_buffer -buffer_cell $master -net [$net getName] -load_pins [lmap iterm $group {sta_pin $iterm}] \
        -location [list $x $y] -buffer_name $label -net_name ${label}_net
      set new [[lindex $group 0] getNet]
      $new setSigType CLOCK
      lappend queue $new
      incr count
    }
    lappend queue $net
  }
  return $count
}

# Nets of the clock trees below the given ports, through buffers and clock
# gates, that reach no further than the engines' clock pins.
proc tree_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  set front [lmap port $ports {[$block findBTerm $port] getNet}]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend front [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Balances one clock's tree at one corner so that every group of sinks, and
# every engine's registers, see the edge together. Long delays are made of
# coarse_cell and the rest of delay_cell. The first round puts the delay common to every spine group, or every engine, in once
# at its root.
# The latest group then sets the target, and each later round delays every
# group that is still early, just above its leaf buffer where that drives the
# group alone and under a buffer of its own beside the sinks otherwise. Delay
# buffers beside the parent would drive the long wire to the leaf themselves.
# Each round measures again, since a buffer's delay depends on where it lands.
# The target stays put unless a group overshoots it by more than the
# tolerance, so that legalization cannot make it creep.
# An engine counts as engine_bias later than it is. Its own tree speeds up
# less than the top's from SS to FF, so engines balanced 5 ps early at SS
# came 13 to 20 ps late at FF, and the bias shares that out between the two
# corners. After global routing they stood 11 to 16 ps early at SS and 9 to
# 15 ps late at FF.
proc balance_clock {clock corner insertion settings} {
  dict with settings {}
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set target ""
  set placed {}
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set groups [clock_groups $clock]
    set latencies [lmap group $groups {group_latency $group $corner $insertion $engine_bias}]
    set early [tcl::mathfunc::min {*}$latencies]
    set late [tcl::mathfunc::max {*}$latencies]
    set latest [lindex $groups [lsearch -exact $latencies $late]]
    puts [format "balance %s round %d: %d groups from %.1f to %.1f ps at %s, latest %s on %s" \
      $clock $round [llength $groups] $early $late $corner [lindex $latest 0] [[lindex $latest 1] getName]]
    if {$round == $rounds || ($target ne "" && $target - $early <= $tolerance)} {
      break
    }

    # COMMON DELAY AT THE ROOTS
    if {$round == 0} {
      set common {spine "" engine ""}
      foreach group $groups latency $latencies {
        set kind [lindex $group 0]
        set deficit [expr {$late - $latency}]
        if {[dict get $common $kind] eq "" || $deficit < [dict get $common $kind]} {
          dict set common $kind $deficit
        }
      }
      set loads {spine {} engine {}}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[string match ${clock}_engine_root* [[$iterm getInst] getName]]} {
          dict lappend loads engine $iterm
        } else {
          dict lappend loads spine $iterm
        }
      }
      foreach kind {spine engine} {
        set count [expr {int(floor([dict get $common $kind] / $coarse_step))}]
        if {$count > 0} {
          insert_delay $port_net [dict get $loads $kind] $coarse_cell $count ${clock}_${kind}_root_delay
        }
      }
      detailed_placement
      continue
    }
    if {$target eq "" || $late - $target > $tolerance} {
      set target $late
    }

    # A buffer's delay as it came out in the last round, which sets how many
    # go in this time. Only a fraction of the deficit is taken in a round,
    # since a group that overshoots can't be made early again.
    set moves {}
    foreach group $groups latency $latencies {
      set key [group_key $group]
      if {[dict exists $placed $key]} {
        lassign [dict get $placed $key] before count
        lappend moves [expr {($latency - $before) / $count}]
      }
    }
    if {[llength $moves]} {
      set step [expr {max(10.0, min(40.0, [tcl::mathop::+ {*}$moves] / [llength $moves]))}]
    }
    set placed {}

    # DELAY AT EACH GROUP
    set index 0
    foreach group $groups latency $latencies {
      lassign $group kind net sinks
      set cell $coarse_cell
      set count [expr {int(floor($fraction * ($target - $latency) / $coarse_step))}]
      if {$count < 1} {
        set cell $delay_cell
        set count [expr {int(floor($fraction * ($target - $latency) / $step + 0.5))}]
      }
      if {$count < 1 || $target - $latency <= $tolerance} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set alone [expr {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]
        && [llength [$net getITerms]] == [llength $sinks] + 1}]
      set name ${clock}_group_delay_${round}_$index
      if {$cell eq $delay_cell} {
        dict set placed [group_key $group] [list $latency $count]
      }
      if {$alone} {
        set input [$driver findITerm A]
        insert_delay [$input getNet] [list $input] $cell $count $name load
      } else {
        set input [insert_delay $net $sinks $drive_cell 1 ${name}_drive load]
        if {$count > 1} {
          insert_delay [$input getNet] [list $input] $cell [expr {$count - 1}] $name load
        }
      }
      incr index
    }
    puts [format "balance %s round %d: %d groups delayed toward %.1f ps, %.1f ps a buffer" $clock $round $index $target $step]
    detailed_placement
  }
}

# Clock pins of the top's registers on port paths of one clock: those reached
# from a data input through logic, and those that reach an output through
# logic. Engines are left out, since their registers lie behind their own
# trees, and so are the scan inputs, which functional mode holds at 0.
proc port_registers {clock} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in.*)$} $name]
        || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          set type [[$other getMTerm] getSigType]
          if {[$other isOutputSignal] == $forward && $type ni {POWER GROUND} && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  set pins {}
  foreach name [dict keys $found] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] != 1} {
      error "no clock pin found for register $name"
    }
    if {$clock in [lmap item [get_property $clock_pin clocks] {get_full_name $item}]} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Spread of the port registers' clock arrivals and of the engines' registers
# (clock pin arrival plus the model's insertion) around the mean of the top's
# registers, at every corner. Returns the widest port register spread in ps.
proc report_clock_balance {clock label} {
  sta::worst_slack_cmd max
  set registers [port_registers $clock]
  set widest 0
  foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival $clock $corner]
    set times [lmap pin $registers {pin_arrival $pin $corner}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set insertion [engine_insertion [engine_library $corner] $clock]
    set engines {}
    for {set index 0} {$index < 6} {incr index} {
      lappend engines [format %.1f [expr {[pin_arrival [get_pins u_engine$index/$clock] $corner] + $insertion - $mean}]]
    }
    puts [format "clock %s %s %s: register mean %.1f ps, %d port registers %+.1f to %+.1f ps (spread %.1f), engine registers %s ps, engine insertion %.1f ps" \
      $label $clock $corner $mean [llength $times] [expr {$early - $mean}] [expr {$late - $mean}] [expr {$late - $early}] $engines $insertion]
    set widest [expr {max($widest, $late - $early)}]
  }
  return $widest
}

# Worst setup slack at each corner among path ends that are not latches. A
# lockup latch that borrows time reports a slack of exactly zero, which hides
# the worst flop path in the plain summary.
proc report_flop_setup {label} {
  foreach corner $::env(CORNERS) {
    set worst ""
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -sort_by_slack -scenes $corner] {
      if {![$path_end is_latch_check]} {
        set worst $path_end
        break
      }
    }
    if {$worst eq ""} {
      error "no flop path end among the worst 100 at $corner"
    }
    puts [format "timing %s %s %s: setup wns %.1f ps without latch borrowing, at %s" $label $::env(SIGNOFF_MODE) \
      $corner [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
  }
}
