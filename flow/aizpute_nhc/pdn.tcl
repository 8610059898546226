source flow/common/open.tcl
open_checkpoint 2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's grid ends on M7, whose straps are its supply pins. M5 and M6 stop
# at the partitions, which hold their own grid up to M6, and pass over the
# banks, which are closed only up to M4. The top's share of the drop is 2%.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH_UM) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH_UM) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH_UM) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH_UM) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH_UM) -spacing 0.096 \
  -pitch $::env(PDN_M7_PITCH_UM) -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via array between M6 and M7 breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# banks: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo [lrepeat 4 $::env(FLOORPLAN_BANK_HALO_UM)]
add_pdn_connect -grid banks -layers {M4 M5}

# partitions: their M6 straps meet the top's M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells nhc_port -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $out/3_pdn.odb
