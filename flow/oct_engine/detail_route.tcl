source flow/common/corners.tcl
source flow/common/checks.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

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
set violations $::env(REPORTS)/5_2_route_drc.rpt
detailed_route -output_drc $violations -verbose 1
write_db $::env(OUTPUT)

# CHECKS
set count 0
if {[file exists $violations]} {
  set file [open $violations]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
# The engineering change stage removes every signal wire and routes the whole
# engine again, and it must end with none. This route serves that stage's
# extraction, so it may leave up to ROUTE_MARKER_LIMIT markers, each reported.
puts "route check: $count violations left by the detailed router"
if {$count > $::env(ROUTE_MARKER_LIMIT)} {
  error "$count routing violations, over the limit of $::env(ROUTE_MARKER_LIMIT), see $violations"
}
