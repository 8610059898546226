# Slew stage: the gaps beside the new buffers filled again, and the buffers'
# supply pins connected. SLEW_FILL_IN and SLEW_FILL_OUT are checkpoints in FLOW_OUT.
source flow/common/open.tcl
open_checkpoint $::env(SLEW_FILL_IN).odb
filler_placement $::env(KIT_FILL_CELLS)
check_placement -verbose
global_connect
write_db $out/$::env(SLEW_FILL_OUT).odb
