# Rows are cut over the full channel width beside each slice, so only the
# spine keeps rows and no cell can stand in a channel or an end margin.
set slice_halo_x 5.0
set slice_halo_y 1.0

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $slice_halo_x \
  -halo_width_y $slice_halo_y
