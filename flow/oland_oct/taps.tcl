source flow/common/open.tcl

# TAPS AND END CAPS
# Rows are cut back by the engines' keep-out before the taps go in, so a row
# beside an engine ends on a cap.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(KEEPOUT) \
  -halo_width_y $::env(KEEPOUT)

write_db $::env(OUTPUT)
