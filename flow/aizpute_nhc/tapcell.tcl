# The banks' rows were cut with their halos already. The partitions take no
# halo, so that the edge band under them keeps its rows for the pin buffers.
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE_UM) \
  -tapcell_master $::env(KIT_TAP_CELL) \
  -endcap_master $::env(KIT_TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0
