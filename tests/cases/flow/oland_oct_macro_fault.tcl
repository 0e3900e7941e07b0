# Deliberately bad engine placement for the flow's checks. FAULT moves engine 1
# onto engine 0 (overlap), past the east edge of the core (outside) or 10 nm off
# the track grid (offgrid). CHECK names the check that must stop on it:
# macros, placement or grid.
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/oland_oct/checks.tcl

set engine [$block findInst u_engine1]
lassign [$engine getLocation] x y
switch $::env(FAULT) {
  overlap {
    set y [expr {[lindex [[$block findInst u_engine0] getLocation] 1] + 10000}]
  }
  outside {
    set x [expr {$x + 50000}]
  }
  offgrid {
    set x [expr {$x + 10}]
  }
}
$engine setPlacementStatus PLACED
$engine setLocation $x $y
$engine setPlacementStatus FIRM

if {$::env(CHECK) eq "placement"} {
  check_placement -verbose
} elseif {$::env(CHECK) eq "grid"} {
  check_engine_grid
} else {
  check_macros $::env(KEEPOUT)
}
