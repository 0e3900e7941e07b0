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
close $out
