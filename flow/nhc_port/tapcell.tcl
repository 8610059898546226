tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE_UM) \
  -tapcell_master $::env(KIT_TAP_CELL) \
  -endcap_master $::env(KIT_TAP_CELL)
