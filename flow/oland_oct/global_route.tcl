source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl
source flow/oland_oct/clocks.tcl
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals take M2 to M7 and clocks M4 to M7. The sensor bus obstructions take
# every third M7 track out of the capacity, and a share of every layer is
# held back for the detailed router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
set congestion $::env(REPORTS)/5_1_grt_congestion.rpt
file delete $congestion
pin_access
global_route -congestion_report_file $congestion -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
report_corner_timing 5_1_grt_routed
repair_design
repair_timing -setup -repair_tns 100

# HOLD
# Hold repair may use the kit's slow hold buffers, which the don't-use list
# bars from every other repair, so that fewer cells crowd the busy parts of
# the spine.
unset_dont_use [get_lib_cells */$::env(HOLD_BUFFERS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
check_sensor_tracks
check_constrained
check_unconstrained_outputs
estimate_parasitics -global_routing
report_corner_timing 5_1_grt
report_flop_setup 5_1_grt
report_clock_balance clk 5_1_grt
report_clock_balance ring_clk 5_1_grt

write_db $::env(OUTPUT)
