source flow/common/corners.tcl
source flow/common/checks.tcl

set corner $::env(CORNERS)
set views $::env(VIEWS)

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/oct_engine_$corner.spef
read_spef $views/oct_engine_$corner.spef

# TIMING AT THIS CORNER
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_corner_timing 6_final_$corner
report_clock_skew -setup
report_clock_skew -hold
if {$corner eq "slow"} {
  write_sdc $views/oct_engine.sdc
}

# TIMING MODEL
# The top derates the model by 5% itself, so the model carries raw delays, and
# the SRAMs keep only the part of their 10% that the top does not apply. No
# port keeps a driver, because write_timing_model adds the driving cell's delay
# to the arcs, which would make hold at the top look easier than it is.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early [expr {0.90 / 0.95}] -cell_delay $srams
set_timing_derate -late [expr {1.10 / 1.05}] -cell_delay $srams
set_drive 0 [all_inputs]
write_timing_model -library_name oct_engine_$corner $views/oct_engine_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/oct_engine.lef
}
