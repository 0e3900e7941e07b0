# FLAT DESIGN AND CONSTRAINTS
source [file join [file dirname [info script]] flat_design.tcl]

# FIGURES
# A driver without parasitics counts only where it has loads. An unread SRAM
# output bit or a tie cell's unused output has no net in the SPEF, and a pin
# that can't be looked up counts as loaded.
report_parasitic_annotation -report_unannotated > $::env(ANNOTATION)
set loaded 0
set unloaded 0
set file [open $::env(ANNOTATION)]
foreach line [split [read $file] "\n"] {
  # Skip the indented load lines under a partially annotated driver, since the
  # driver itself counts. A top net missing from the top SPEF shows up this way
  # when the engine's side of the net is annotated.
  if {[string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set loads 0
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
      # Walk the net across the hierarchy, because get_pins -of_objects stops
      # at the engine boundary and would find no load on an engine output.
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        if {[[$iterator next] is_load]} {
          incr loads
        }
      }
      $iterator finish
    }
    if {$loads == 0} {
      incr unloaded
      continue
    }
  }
  incr loaded
}
close $file

# UNCLOCKED AND UNCONSTRAINED ENDPOINTS
# check_setup lists register clock pins without a clock and endpoints without
# a clocked check, and every line of its report must be read.
check_setup -verbose -no_clock -unconstrained_endpoints > $::env(CHECK_SETUP)
set untimed [dict create unclocked [dict create] unconstrained [dict create]]
set listed [dict create]
set kind ""
set file [open $::env(CHECK_SETUP)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set kind unclocked
    dict set listed $kind $count
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set kind unconstrained
    dict set listed $kind $count
  } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict set untimed $kind $name ""
  } elseif {$line ne ""} {
    error "flat timing: unread line in $::env(CHECK_SETUP): $line"
  }
}
close $file
dict for {kind count} $listed {
  if {[dict size [dict get $untimed $kind]] != $count} {
    error "flat timing: check_setup counts $count $kind pins and names [dict size [dict get $untimed $kind]]"
  }
}

# check_setup takes a register whose clock pin lies in the clock network as
# clocked, even where the clock reaches it on neither edge, as behind a clock
# gate whose test enable is held at 1. So every output and every pin with a
# setup check must also have a finite setup slack. A pin held constant is left
# out, as check_setup leaves it out, and so is a pin whose checks case analysis
# disables, which OpenSTA does not count as an endpoint. The ports that case
# analysis holds are listed for the report.
set checked 0
foreach pin [sta::endpoints] {
  set check [$pin is_top_level_port]
  foreach vertex [$pin vertices] {
    set iterator [$vertex in_edge_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] role] eq "setup"} {
        set check 1
      }
    }
    $iterator finish
  }
  if {!$check || [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  incr checked
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} {
    dict set untimed unconstrained [get_full_name $pin] ""
  } elseif {![string is double -strict $slack]} {
    error "flat timing: unread setup slack $slack at [get_full_name $pin]"
  }
}
set file [open $::env(UNTIMED) w]
foreach kind {unclocked unconstrained} {
  foreach name [lsort [dict keys [dict get $untimed $kind]]] {
    puts $file "$kind $name"
  }
}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    puts $file "case [get_full_name $port]=$value"
  }
}
close $file

set out [open $::env(OUTPUT) w]
puts $out "checked_endpoints $checked"
puts $out "unclocked_pins [dict size [dict get $untimed unclocked]]"
puts $out "unconstrained_endpoints [dict size [dict get $untimed unconstrained]]"
puts $out "unannotated_loaded $loaded"
puts $out "unannotated_unloaded $unloaded"
puts $out [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $out [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $out

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(PATHS)
