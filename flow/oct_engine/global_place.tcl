source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/timing.tcl

# CONSTRAINTS
set_dont_use [split $::env(DONT_USE) ,]
read_sdc $::env(SDC_FILE)
check_constrained

# GLOBAL PLACEMENT
set cells_before [llength [$block getInsts]]
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# PORT BUFFERS AND ELECTRICAL REPAIR
# Case analysis hides the scan enable and test mode nets from buffer_ports and
# repair_design, so both are released for the repair and held again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# CHECKS
check_macros $::env(KEEPOUT)
check_supplies -floorplanning
check_constrained
report_placed_timing 3_gpl

write_db $::env(OUTPUT)
