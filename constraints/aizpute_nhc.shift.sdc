set_units -time ps -capacitance fF
set ports {0 1 2 3 4 5 6 7}

# clocks, all at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach port $ports {
  create_clock -name p${port}_rx_fclk -period 10000 [get_ports p${port}_rx_fclk]
}

# A partition seen through a timing view with the transmit arcs, which run
# from core_clk to tx_fclk and from tx_fclk to the bus.
proc transmit_arcs {name} {
  set cell [get_cells -quiet $name]
  if {![llength $cell] || [get_property $cell is_hierarchical]} {
    return 0
  }
  set from [get_pins -quiet $name/core_clk]
  set to [get_pins -quiet $name/tx_fclk]
  if {![llength $from] || ![llength $to]} {
    return 0
  }
  return [llength [get_timing_edges -from $from -to $to]]
}

# test_mode selects core_clk through each partition's divider bypass, so the
# forwarded clocks follow core_clk undivided. Through the partition's timing
# view with the transmit arcs the clock is created on its tx_fclk pin
# (pN_part_tx_fclk), and the top's forwarded clock from it; flat, or through a
# view without those arcs, on the top's pin with core_clk as its source.
foreach port $ports {
  if {[transmit_arcs u_port${port}]} {
    create_generated_clock -name p${port}_part_tx_fclk -source [get_ports core_clk] -divide_by 1 [get_pins u_port${port}/tx_fclk]
    create_generated_clock -name p${port}_tx_fclk -source [get_pins u_port${port}/tx_fclk] -divide_by 1 [get_ports p${port}_tx_fclk]
  } else {
    create_generated_clock -name p${port}_tx_fclk -source [get_ports core_clk] -divide_by 1 [get_ports p${port}_tx_fclk]
  }
}

# the shift mode holds scan and test on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the bank macro has a typical view only, so its derate is doubled
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# drivers and loads
# A block's timing view is written without drivers, which would otherwise be
# counted into every arc from an input.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk p*_rx_fclk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# scan chains, 40% of the period outside the block: chains 4N to 4N+3 are
# partition N's core_clk, tx_clk, rx_fclk and ring_clk chains, and 32 and 33
# are the top's own chains.
proc scan_input_delays {chain clock} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
}
proc scan_output_delays {chain clock} {
  set outside [at_mean_arrival $clock]
  set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
proc scan_chain_delays {chain clock} {
  scan_input_delays $chain $clock
  scan_output_delays $chain $clock
}
# The tx_clk chain shifts on core_clk through the divider bypass, later than
# the top's core_clk registers, so its input is timed from pN_tx_fclk, which
# leaves the same bypass. Its output stays on core_clk, as in the functional
# mode.
foreach port $ports {
  scan_chain_delays [expr {4 * $port}] core_clk
  scan_input_delays [expr {4 * $port + 1}] p${port}_tx_fclk
  scan_output_delays [expr {4 * $port + 1}] core_clk
  scan_chain_delays [expr {4 * $port + 2}] p${port}_rx_fclk
  scan_chain_delays [expr {4 * $port + 3}] ring_clk
}
scan_chain_delays 32 core_clk
scan_chain_delays 33 ring_clk

# the functional ports keep 40% of the period outside the block as well
set ingest_inputs [get_ports {ingest_data[*] ingest_valid}]
set_input_delay {*}$core -max 4000 $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max 4000 [get_ports ingest_ready]
set_output_delay {*}$core -min 0 [get_ports ingest_ready]

foreach port $ports {
  set rx_inputs [get_ports p${port}_rx_data[*]]
  set_input_delay {*}[at_mean_arrival p${port}_rx_fclk] -max 4000 $rx_inputs
  set_input_delay {*}[at_mean_arrival p${port}_rx_fclk] -min 0 $rx_inputs
}

# The controller samples the transmit bus on the falling edge of tx_fclk,
# since data and clock leave the block together on the rising edge.
foreach port $ports {
  set tx_outputs [get_ports p${port}_tx_data[*]]
  set_output_delay -clock p${port}_tx_fclk -clock_fall -max 4000 $tx_outputs
  set_output_delay -clock p${port}_tx_fclk -clock_fall -min 0 $tx_outputs
}

set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Asynchronous reset pins feed two-flop synchronizers at the top and in every
# partition. Each has an input delay only so that the timer starts its paths,
# and the bound below replaces the check against the clock.
set reset_inputs [get_ports {core_rst_n ring_rst_n p*_rx_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach port $ports {
  set_input_delay -clock p${port}_rx_fclk 0 [get_ports p${port}_rx_rst_n]
}
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# the synchronizers absorb any arrival time, so there is no hold requirement
set_false_path -hold -from $reset_inputs

# the clocks stay asynchronous, and node 8's handshake is bounded as in the functional mode
foreach {launch capture} {ring_clk core_clk core_clk ring_clk} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # the receiving synchronizer or held register absorbs any arrival time
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
