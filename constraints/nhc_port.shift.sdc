set_units -time ps -capacitance fF

# clocks, all at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_fclk -period 10000 [get_ports rx_fclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# test_mode selects core_clk through the divider bypass, so the tx flops and
# the forwarded clock run on core_clk and tx_clk does not exist in this mode
create_generated_clock -name tx_fclk -source [get_ports core_clk] -divide_by 1 [get_ports tx_fclk]

# Until the tree is built, tx_fclk stands for its planned branch from the tx
# register leaf: 95 ps matched to the registers' clock-to-Q (70 ps) plus 25 ps,
# then the 30 ps pin stub, so 125 ps after the ideal core_clk. An ideal forwarded
# clock would reach its pin with the register clocks, and every tx bit would
# lag it by its whole path. The built tree replaces this estimate.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 125 [get_clocks tx_fclk]
}

# shift mode holds scan and test on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# A block's timing view is written without drivers, which would otherwise be
# counted into every arc from an input.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_fclk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains in the order core, tx, rx, ring, each port with 6 ns outside like the ring ports
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_fclk]
set ring [at_mean_arrival ring_clk]
foreach chain {0 1 2 3} outside [list $core $core $rx $ring] {
  set_input_delay {*}$outside -max 6000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 6000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# crossbar and allocator ports with their functional budgets
set north_inputs [get_ports {rd_data_valid rd_data[*] unit_valid unit_bank[*] unit_lba[*] unit_seq[*]}]
set north_outputs [get_ports {rd_req_valid rd_req_bank[*] rd_req_word[*] unit_enable bank_free_valid bank_free_bank[*]}]
set_input_delay {*}$core -max 700 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 700 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# The receive bus as the top constrains it in this mode, from the mean
# rx_fclk arrival at the registers. Timed from the pin's edge with the
# functional 500 ps, the capture registers got no hold repair, and flat
# timing of both levels missed shift hold there by 18.9 ps at FF (clean-5).
set rx_inputs [get_ports {rx_data[*]}]
set_input_delay {*}$rx -max 4000 $rx_inputs
set_input_delay {*}$rx -min 0 $rx_inputs

# transmit bits within 100 ps of the forwarded clock at the pins
set tx_outputs [get_ports {tx_data[*]}]
set_output_delay -clock tx_fclk -max -100 $tx_outputs
set_output_delay -clock tx_fclk -min 100 $tx_outputs
# same-edge check of the forwarded bus against its clock
set_multicycle_path 0 -setup -to $tx_outputs
set_multicycle_path -1 -hold -to $tx_outputs

# ring ports, split between the two partitions of a hop
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 6000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# port_id is a strap that the top ties to a constant, read in both the core
# and the ring domain. It is bounded like an asynchronous input rather than
# timed against one of the two clocks.
set_input_delay -clock core_clk 0 [get_ports {port_id[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {port_id[*]}]
# a constant has no hold requirement
set_false_path -hold -from [get_ports {port_id[*]}]

# asynchronous reset pins, constrained from their own clocks and bounded into their synchronizers
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock rx_fclk 0 [get_ports rx_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_inputs [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# the synchronizers absorb any arrival time, so there is no hold requirement
set_false_path -hold -from $reset_inputs

# The clocks stay asynchronous to each other, and crossings are bounded as in
# the functional mode. The tx flops are on core_clk here.
foreach {launch capture} {
  rx_fclk core_clk
  core_clk rx_fclk
  ring_clk core_clk
  core_clk ring_clk
} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # the receiving synchronizer or qualified register absorbs any arrival time
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
