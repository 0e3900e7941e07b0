source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/constraints.tcl

# TIMING IN ONE MODE
check_constrained
check_unconstrained_outputs
report_placed_timing [file rootname [file tail $::env(INPUT)]]
