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

# FIGURES
report_parasitic_annotation -report_unannotated > $::env(ANNOTATION)
set out [open $::env(OUTPUT) w]
puts $out [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $out [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $out

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(PATHS)
