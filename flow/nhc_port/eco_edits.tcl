# The bypass pin of the tx clock mux sat on the core_clk pin's net, whose
# wire out to the mux left the divider's clock pin at 70.2 ps of slew at TT
# against 60 (port-signoff-3). It gets a buffer of its own at the pin.
set port_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set units [$block getDbUnitsPerMicron]
set x [expr {double([$pin_box xCenter]) / $units}]
set y [expr {double([$pin_box yCenter]) / $units}]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [get_pins u_tx_clock.u_bypass.u_mux/A1] \
  -location [list $x $y] -buffer_name bypass_branch -net_name bypass_branch_net
lappend ::eco_nets [$port_net getName]

# tx bits that lead the forwarded clock by more than the window allows
# (-3.0 ps at SS after routing, port-signoff-3) get a buffer ahead of their
# output buffer, where their lag side has room for it. The resizer leaves
# output pins to the window, so this is done by hand.
foreach port [get_ports {tx_data[*]}] {
  set lead [get_property $port slack_min]
  set lag [get_property $port slack_max]
  if {$lead >= $::env(ECO_TX_LEAD_PS) || $lag < $::env(ECO_TX_LAG_ROOM_PS)} {
    continue
  }
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [[$iterm getInst] getName]
    }
  }
  puts "tx lead: [get_full_name $port] lead [format %.1f $lead] ps, lag [format %.1f $lag] ps, buffer ahead of $output_buffer"
  insert_buffer -buffer_cell $::env(ECO_DELAY_BUFFER) -load_pins [get_pins $output_buffer/A] \
    -buffer_name tx_lead -net_name tx_lead_net
}
