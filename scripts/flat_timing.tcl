# FLAT DESIGN
# Each level's final netlist, linked through the top, with each level's own
# extracted parasitics. Every engine copy takes the engine's SPEF under its
# instance path.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
foreach instance $::env(INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# CONSTRAINTS
# The top's constraints, read as sign-off reads them, cover both levels once
# the netlist is flat. The SRAMs have typical views only, so they take 10% in
# place of 5%, as in the engine's own constraints.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set srams [get_lib_cells -quiet {*/fakeram7_*}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# RESETS INTO THE ENGINES
# Each level bounds its resets to one core period from its own pins, the top up
# to each engine's pins and the engine from its pins to its synchronizers. So a
# reset path through both levels is bounded to two periods here.
if {$::env(MODE) eq "func"} {
  foreach instance $::env(INSTANCES) {
    foreach reset {rst_n ring_rst_n} {
      set_max_delay 2000 -ignore_clock_latency -from [get_ports $reset] -through [get_pins $instance/$reset]
    }
  }
}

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
