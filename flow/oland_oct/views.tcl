source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/clocks.tcl

set corner $::env(CORNERS)
set views $::env(VIEWS)

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/oland_oct_$corner.spef
read_spef $views/oland_oct_$corner.spef

# TIMING AT THIS CORNER
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl
report_corner_timing 6_final_$corner
report_flop_setup 6_final_$corner
if {$::env(SIGNOFF_MODE) eq "func"} {
  report_clock_balance clk 6_final_$corner
  report_clock_balance ring_clk 6_final_$corner
}
if {$corner eq "slow"} {
  write_sdc $views/oland_oct.sdc
}

# TIMING MODEL
# The chip derates the model by its own OCV, so the model carries raw delays,
# and the engines keep only what their models hold. No port keeps a driver,
# because write_timing_model adds the driving cell's delay to the arcs, which
# would make hold at the chip look easier than it is.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_drive 0 [all_inputs]
write_timing_model -library_name oland_oct_$corner $views/oland_oct_$corner.lib

# ABSTRACT
# The obstructions follow the shapes, not whole layers, so that the reserved
# M7 tracks stay open to the chip's sensor bus.
if {$corner eq "slow"} {
  write_abstract_lef $views/oland_oct.lef
}
