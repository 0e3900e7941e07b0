source flow/common/corners.tcl
source flow/common/checks.tcl

set_dont_use [split $::env(DONT_USE) ,]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals take M2 to M6 and clocks M4 to M6, as the floorplan set them. A
# quarter of every layer's capacity is held back for the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
set congestion $::env(REPORTS)/5_1_grt_congestion.rpt
file delete $congestion
pin_access
global_route -congestion_report_file $congestion -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
report_corner_timing 5_1_grt_routed
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# CHECKS
# global_route stops on overflow it cannot resolve. The congestion report is
# written only where some remains, so its presence is a failure too.
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global routing left overflow, see $congestion"
}
global_connect
check_supplies
estimate_parasitics -global_routing
report_corner_timing 5_1_grt

write_db $::env(OUTPUT)
