source flow/common/corners.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
source flow/oland_oct/constraints.tcl
set_wire_rc -clock -layer M5

# ENTRY
# Detailed routing starts only from a clean global route whose setup is within
# the margin at both corners, because a route that misses by more is redone.
if {![grt::have_routes]} {
  error "the database holds no global route"
}
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
  if {$setup < -$::env(SETUP_ENTRY_MARGIN)} {
    error [format "setup wns %.1f ps at %s is beyond the %s ps entry margin" $setup $corner $::env(SETUP_ENTRY_MARGIN)]
  }
}

# DETAILED ROUTE
# In a trial on this floorplan the router stood at 16 markers on M3 from its
# 25th iteration on, and its 41st iteration ran for over 25 minutes. So it stops
# after ROUTE_ITERATIONS, and what is left goes to the layout and to sign-off.
set violations $::env(REPORTS)/5_2_route_drc.rpt
file delete $violations
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $violations -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
write_db $::env(OUTPUT)

# MARKERS
# The count is written for make signoff, which fails on any marker.
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set file [open $::env(REPORTS)/5_2_route_markers.txt w]
puts $file "markers $count"
close $file
puts "route check: $count violations left by the detailed router"
