source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/constraints.tcl
check_constrained
check_unconstrained_outputs

# GLOBAL PLACEMENT
# A site of padding on each side of a cell keeps pin access open in the spine.
# The spine's logic is placed without fences. Fenced, the placer packed each
# group against the edge of its fence, and the cells that talk to it against
# the outside, and in the first routed top 160 of the detailed router's 173
# markers lay in that band north of the south group. Unfenced, the spine's
# cells spread at 15 to 29% along its south and middle stretches, and placed
# setup at SS came out 166 ps, against 127 ps fenced.
set cells_before [llength [$block getInsts]]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# PORT BUFFERS AND ELECTRICAL REPAIR
# Case analysis hides the scan enable and test mode nets from buffer_ports and
# repair_design, so both are released for the repair and held again after it.
estimate_parasitics -placement
set test_control [get_ports {scan_en test_mode}]
unset_case_analysis $test_control
buffer_ports
repair_design
set_case_analysis [expr {$::env(SIGNOFF_MODE) eq "shift"}] $test_control
global_connect
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# CHECKS
check_macros $::env(KEEPOUT)
check_engine_grid
check_supplies -floorplanning
check_constrained
check_unconstrained_outputs
report_placed_timing 3_gpl

write_db $::env(OUTPUT)
