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
set out [open $::env(OUTPUT) w]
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
