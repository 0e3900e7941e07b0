source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl

set_dont_use [split $::env(DONT_USE) ,]
read_sdc $::env(SDC_FILE)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros $::env(KEEPOUT)
check_supplies
check_constrained
report_placed_timing 3_dpl

write_db $::env(OUTPUT)
