source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/clocks.tcl
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl

# SHIFT HOLD
# Functional timing leaves every scan input unselected, so the short links of
# the chains are first timed here, at 100 MHz with scan_en at 1.
set_wire_rc -clock -layer M5
if {$::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_corner_timing $::env(LABEL)_before_shift_hold
unset_dont_use [get_lib_cells */$::env(HOLD_BUFFERS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {$::env(PARASITICS) eq "global_routing"} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# CHECKS
global_connect
check_supplies
check_constrained
check_unconstrained_outputs
report_corner_timing $::env(LABEL)

write_db $::env(OUTPUT)
