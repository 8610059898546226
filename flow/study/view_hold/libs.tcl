suppress_message STA 1212
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach name {SEQ_RVT_FF_nldm_220123.lib INVBUF_RVT_FF_nldm_220122.lib.gz SIMPLE_RVT_FF_nldm_211120.lib.gz} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_$name
}
