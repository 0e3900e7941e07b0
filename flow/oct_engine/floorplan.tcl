source flow/common/open.tcl

# OUTLINE
# Revision B keeps the revision A origin and loses the east strip, so every
# coordinate west of the strip is the same in both.
set core_width $::env(CORE_WIDTH)
if {$::env(REVISION) eq "B"} {
  set core_width [expr {$core_width - $::env(EAST_STRIP)}]
}
set core_height $::env(CORE_HEIGHT)
set margin $::env(DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS AND LAYERS
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# SYNTHESIS BUFFERS
remove_buffers

report_design_area
write_db $::env(OUTPUT)
