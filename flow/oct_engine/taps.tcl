source flow/common/open.tcl

# TAPS AND END CAPS
# The kit's tap cell also serves as end cap, so every row segment cut by a
# macro keep-out starts and ends on a tap, short rows beside macros included.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(KEEPOUT) \
  -halo_width_y $::env(KEEPOUT)

write_db $::env(OUTPUT)
