source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/constraints.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros $::env(KEEPOUT)
check_engine_grid
check_supplies
check_sensor_tracks
check_constrained
check_unconstrained_outputs
report_placed_timing 3_dpl

write_db $::env(OUTPUT)
