set_units -time ps -capacitance fF
set ports {0 1 2 3 4 5 6 7}

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach port $ports {
  create_clock -name p${port}_rx_fclk -period 2000 [get_ports p${port}_rx_fclk]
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

# Each partition divides core_clk by two and forwards the result on its
# tx_fclk pin. Through the partition's timing view, which carries the path
# from core_clk to tx_fclk and the bus's arcs from tx_fclk, the forwarded
# clock is created on that pin (pN_part_tx_fclk), and the top's forwarded clock
# from it, so that the bus is timed against the clock that it leaves with.
# Where the partition is its netlist (flat timing), the divider itself is
# there, and the forwarded clock is created on the top's pin with core_clk as
# its source, as it is where the view lacks those arcs (a clock on the pin
# would then have no path from core_clk, on which the timer was seen to spin
# for an hour instead of seconds).
foreach port $ports {
  if {[transmit_arcs u_port${port}]} {
    create_generated_clock -name p${port}_part_tx_fclk -source [get_ports core_clk] -divide_by 2 [get_pins u_port${port}/tx_fclk]
    create_generated_clock -name p${port}_tx_fclk -source [get_pins u_port${port}/tx_fclk] -divide_by 1 [get_ports p${port}_tx_fclk]
  } else {
    create_generated_clock -name p${port}_tx_fclk -source [get_ports core_clk] -divide_by 2 [get_ports p${port}_tx_fclk]
  }
}

# the functional mode holds scan and test off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {p*_rx_fclk p*_tx_fclk}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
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

# core_clk: record stream on the north edge, registered beside the pins
set ingest_inputs [get_ports {ingest_data[*] ingest_valid}]
set_input_delay {*}$core -max 450 $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max 450 [get_ports ingest_ready]
set_output_delay {*}$core -min 0 [get_ports ingest_ready]

# pN_rx_fclk: each receive bus is source synchronous, timed from its own
# rx_fclk edge at the pin
foreach port $ports {
  set rx_inputs [get_ports p${port}_rx_data[*]]
  set_input_delay -clock p${port}_rx_fclk -max 1000 $rx_inputs
  set_input_delay -clock p${port}_rx_fclk -min 500 $rx_inputs
}

# pN_tx_fclk: every data bit changes within 100 ps of its forwarded clock at the pins
foreach port $ports {
  set tx_outputs [get_ports p${port}_tx_data[*]]
  set_output_delay -clock p${port}_tx_fclk -max -100 $tx_outputs
  set_output_delay -clock p${port}_tx_fclk -min 100 $tx_outputs
  # Data and clock leave the partition on the same tx_clk edge, so the check
  # is on that edge and not on the next one.
  set_multicycle_path 0 -setup -start -to $tx_outputs
  set_multicycle_path -1 -hold -start -to $tx_outputs
}

# ring_clk: node 8 at the west end takes the ring, and partition 7 hands it out at the east end
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports, 40% of the period of each chain's clock: chains 4N to 4N+3 are
# partition N's core_clk, tx_clk, rx_fclk and ring_clk chains, 32 and 33 the
# top's own core_clk and ring_clk chains.
# scan_en is 0 in this mode, so nothing that the chains carry is captured,
# and their paths across the strip are given the 10 ns of the shift period.
proc scan_input_delays {chain clock delay cycles} {
  set input [get_ports "scan_in\[$chain\]"]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $delay $input
  set_input_delay {*}$outside -min 0 $input
  if {$cycles > 1} {
    set hold [expr {$cycles - 1}]
    # Chain ports only shift, at 10 ns, as explained above. Launch and
    # capture are on one clock, and the hold check stays on its edge.
    set_multicycle_path $cycles -setup -from $input
    set_multicycle_path $hold -hold -from $input
  }
}
proc scan_output_delays {chain clock delay cycles} {
  set output [get_ports "scan_out\[$chain\]"]
  set outside [at_mean_arrival $clock]
  set_output_delay {*}$outside -max $delay $output
  set_output_delay {*}$outside -min 0 $output
  if {$cycles > 1} {
    set hold [expr {$cycles - 1}]
    # chain ports only shift, at 10 ns, as explained above
    set_multicycle_path $cycles -setup -to $output
    set_multicycle_path $hold -hold -to $output
  }
}
proc scan_chain_delays {chain clock delay cycles} {
  scan_input_delays $chain $clock $delay $cycles
  scan_output_delays $chain $clock $delay $cycles
}
# The tx_clk chain's input is timed from pN_tx_fclk, which is tx_clk at the
# top's boundary, as the partition times it from tx_clk, so it needs no
# multicycle. Counted from core_clk, its hold check met tx_clk one divider
# and one tree later than the top's core_clk registers (-108.9 ps at SS in
# flat timing). Its output stays on core_clk: the chain's last flop
# launches after core_clk's mean, but before the forwarded clock, whose
# branch is matched to the tx registers' clock-to-Q.
foreach port $ports {
  scan_chain_delays [expr {4 * $port}] core_clk 400 10
  scan_input_delays [expr {4 * $port + 1}] p${port}_tx_fclk 800 1
  scan_output_delays [expr {4 * $port + 1}] core_clk 400 10
  scan_chain_delays [expr {4 * $port + 2}] p${port}_rx_fclk 800 5
  scan_chain_delays [expr {4 * $port + 3}] ring_clk 4000 1
}
scan_chain_delays 32 core_clk 400 10
scan_chain_delays 33 ring_clk 4000 1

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

# Node 8 crosses between ring_clk and core_clk by a request and acknowledge
# handshake with held data. Its paths are bounded to one core_clk period.
foreach {launch capture} {ring_clk core_clk core_clk ring_clk} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # the receiving synchronizer or held register absorbs any arrival time
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
