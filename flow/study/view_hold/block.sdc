set_units -time ps -capacitance fF
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers only outside the view session, as in the partition constraints
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]
set_input_delay -clock clk -max 300 [all_inputs -no_clocks]
set_input_delay -clock clk -min 0 [all_inputs -no_clocks]
set_output_delay -clock clk -max 300 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
