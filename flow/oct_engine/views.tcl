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
# write_timing_model writes raw delays whatever the derates. The top derates
# the model's delay arcs itself, and the next session adds the engine's own
# derates to the model's setup and hold checks. No port keeps a driver,
# because write_timing_model adds the driving cell's delay to the arcs, which
# would make hold at the top look easier than it is.
set_drive 0 [all_inputs]
write_timing_model -library_name oct_engine_$corner $views/oct_engine_$corner.lib

# INSERTION
# The mean arrival at the engine's registers, as the port budgets count it, is
# what the top balances against. The model's clock tree paths give only the
# first and last register, and their midpoint lies 63 ps short of the mean on
# clk and 24 ps on ring_clk at SS.
set file [open $views/oct_engine_${corner}_insertion.txt w]
foreach clock {clk ring_clk} {
  puts $file [format "%s %.2f" $clock [mean_clock_arrival $clock]]
}
close $file

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/oct_engine.lef
}
