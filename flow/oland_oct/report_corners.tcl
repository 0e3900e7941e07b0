source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/clocks.tcl
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl

# TIMING IN ONE MODE AT SS AND FF
set_wire_rc -clock -layer M5
if {$::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
check_constrained
check_unconstrained_outputs
report_corner_timing $::env(LABEL)
report_flop_setup $::env(LABEL)
if {$::env(SIGNOFF_MODE) eq "func"} {
  report_clock_balance clk $::env(LABEL)
  report_clock_balance ring_clk $::env(LABEL)
}
