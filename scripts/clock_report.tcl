source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_db $::env(DATABASE)
define_corners $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $::env(CORNER) $lib
}
read_spef $::env(SPEF)
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set limit $::env(SLEW_LIMIT_PS)
set out [open $::env(OUTPUT) w]

# Pins of the tree below a clock port: the port net's loads, then through every
# buffer, inverter and clock gate (by its clock pin) to the sinks. Each entry is
# the pin's name and its kind: tree for a tree cell's pin, sink for a clock pin.
proc tree_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            set output $other
          }
        }
        lappend pins [list $name tree] [list "[$inst getName]/[[$output getMTerm] getName]" tree]
        lappend nets [$output getNet]
      } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
        lappend pins [list $name tree] [list "[$inst getName]/GCLK" tree]
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [list $name sink]
      }
    }
  }
  return $pins
}

# SLEW AT EVERY TREE PIN
set over 0
set unmeasured 0
set measured 0
foreach port {clk ring_clk} {
  set worst 0
  set worst_pin ""
  set port_slew [get_property [get_ports $port] slew_max]
  foreach entry [concat [list [list $port port]] [tree_pins $port]] {
    lassign $entry name kind
    if {$kind eq "port"} {
      set slew $port_slew
    } else {
      set slew [get_property [get_pins $name] slew_max]
    }
    if {![string is double -strict $slew] || abs($slew) == Inf} {
      incr unmeasured
      puts $out "unmeasured $port $kind $name"
      continue
    }
    incr measured
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
      puts $out [format "over %s %s %s %.1f" $port $kind $name $slew]
    }
  }
  puts $out [format "worst %s %.1f %s" $port $worst $worst_pin]
}
puts $out "count measured $measured"
puts $out "count unmeasured $unmeasured"
puts $out "count over $over"

# INSERTION AND SKEW
# The latency of a flop is that of its rising clock edge, and of a lockup latch
# that of the falling edge that opens it.
foreach port {clk ring_clk} {
  set latencies {}
  set missing 0
  foreach entry [tree_pins $port] {
    lassign $entry name kind
    if {$kind ne "sink"} {
      continue
    }
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    set cell [[$inst getMaster] getName]
    set edge [expr {[string match DLL* $cell] ? "fall" : "rise"}]
    set arrival [get_property [get_pins $name] arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) == Inf} {
      incr missing
      continue
    }
    if {$edge eq "fall"} {
      set arrival [expr {$arrival - [get_property [get_clocks $port] period] / 2.0}]
    }
    lappend latencies $arrival
  }
  if {[llength $latencies] == 0} {
    puts $out "latency $port none, $missing sinks without a clock arrival"
    continue
  }
  set sorted [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [format "latency %s sinks %d min %.1f mean %.1f max %.1f skew %.1f missing %d" $port \
    [llength $latencies] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $missing]
}

# BALANCE
# Each engine's registers (its clock pin's arrival plus the mean insertion that
# its views stage wrote), each group of the top's registers on one clock net,
# and each of the top's port registers, against the mean arrival at the top's
# registers. A lockup latch counts by its opening edge, as above.
if {$::env(BALANCE_LIMIT_PS) ne ""} {
  set balance_limit $::env(BALANCE_LIMIT_PS)
  set insertion [dict create]
  set file [open $::env(BALANCE_INSERTION)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "unreadable line in $::env(BALANCE_INSERTION): $line"
    }
    dict set insertion {*}$line
  }
  close $file

  proc sink_arrival {name port} {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    set cell [[$inst getMaster] getName]
    set edge [expr {[string match DLL* $cell] ? "fall" : "rise"}]
    set late [get_property [get_pins $name] arrival_max_$edge]
    set early [get_property [get_pins $name] arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) == Inf} {
      error "no clock arrival at $name"
    }
    set arrival [expr {($late + $early) / 2.0}]
    if {$edge eq "fall"} {
      set arrival [expr {$arrival - [get_property [get_clocks $port] period] / 2.0}]
    }
    return $arrival
  }

  # Registers that a data input reaches, or that reach an output, through
  # combinational cells only. Clocks, resets and the scan controls are not
  # data, and functional mode holds the scan inputs at 0.
  proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
      if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in.*)$} [$bterm getName]]
          || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
        continue
      }
      set forward [expr {[$bterm getIoType] eq "INPUT"}]
      set nets [list [$bterm getNet]]
      set seen [dict create]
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
            dict set found [$inst getName]/CLK 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] == $forward && [[$other getMTerm] getSigType] ni {POWER GROUND}
                && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
    return [dict keys $found]
  }
  set ports [port_registers]

  set checked 0
  foreach port {clk ring_clk} {
    set reference [mean_clock_arrival $port]
    set groups [dict create]
    foreach entry [tree_pins $port] {
      lassign $entry name kind
      if {$kind ne "sink"} {
        continue
      }
      set inst [[ord::get_db_block] findInst [file dirname $name]]
      if {[[$inst getMaster] isBlock]} {
        if {![dict exists $insertion $port]} {
          error "$::env(BALANCE_INSERTION) gives no insertion for $port"
        }
        set arrival [expr {[get_property [get_pins $name] arrival_max_rise] / 2.0
          + [get_property [get_pins $name] arrival_min_rise] / 2.0 + [dict get $insertion $port]}]
        dict lappend groups "engine [file dirname $name]" $arrival
        continue
      }
      set net [[[$inst findITerm [file tail $name]] getNet] getName]
      set arrival [sink_arrival $name $port]
      dict lappend groups "group $net" $arrival
      if {"$name" in $ports} {
        dict lappend groups "port $name" $arrival
      }
    }
    dict for {key arrivals} $groups {
      set off [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $reference}]
      incr checked
      if {abs($off) > $balance_limit} {
        puts $out [format "unbalanced %s %s %+.1f %d" $port [join $key :] $off [llength $arrivals]]
      }
    }
    set engine_offs {}
    dict for {key arrivals} $groups {
      if {[lindex $key 0] eq "engine"} {
        lappend engine_offs [format "%s %+.1f" [lindex $key 1] [expr {[lindex $arrivals 0] - $reference}]]
      }
    }
    puts $out [format "balance %s reference %.1f engines %s" $port $reference [join $engine_offs ", "]]
  }
  puts $out "balance checked $checked"
}
close $out
