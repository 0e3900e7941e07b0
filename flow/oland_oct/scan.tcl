source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

# SCAN FLOPS
replace_scan_flops [split $::env(SYNCHRONIZERS) ,] $::env(SCAN_ENABLE)
global_connect
check_supplies -floorplanning

report_design_area
write_db $::env(OUTPUT)
