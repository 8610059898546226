source flow/common/open.tcl
source flow/common/report.tcl
open_checkpoint 4_place.odb
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
  -clock $::env(PLACE_CLOCK_MIN_LAYER)-$::env(PLACE_MAX_LAYER)

# The kit estimates clock wires at 51 ohm/um, while the trees run on M5 with
# about 19, so the trees would be built for a slower wire than they get.
set_wire_rc -clock -layer M5

# trees of core_clk, tx_clk below the divider bypass, rx_fclk and ring_clk
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

# The divider is moved to its own early branch at the core_clk pin, so that
# tx_clk starts one tree insertion earlier than a core_clk leaf.
set divider_clock [[$block findInst {u_tx_clock.divider$_SDFF_PP0_}] findITerm CLK]
$divider_clock disconnect
$divider_clock connect [[$block findBTerm core_clk] getNet]

# In shift mode test_mode selects core_clk at the bypass mux's A1 pin. The
# tree builder balances that pin as a sink and hung it behind a chain of
# delay buffers, about 290 ps at SS, which put the tx flops that far behind
# the core_clk registers in shift mode and failed hold on every path into
# them (port-signoff-2). The pin joins the divider's early branch at the
# core_clk pin, so that tx_clk reaches its tree at about the same time in
# both modes, and the buffers that fed only that pin are removed.
set bypass_pin [[$block findInst u_tx_clock.u_bypass.u_mux] findITerm A1]
set net [$bypass_pin getNet]
$bypass_pin disconnect
$bypass_pin connect [[$block findBTerm core_clk] getNet]
set removed 0
while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[[$driver getMaster] getType] ne "CORE" || ![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  set net $input
}
puts "bypass: A1 on the core_clk pin's net, $removed buffers removed ahead of it"

# clocks propagated from here on, and port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# OpenSTA passes no rising edge through a clock gate whose enable is held at
# 1, which would leave tx_fclk without latency. The forwarding gate is always
# open, so its enable is released.
set_case_analysis rising [get_pins u_tx_clock.u_forward.u_cell/ENA]
estimate_parasitics -placement

# slack against the tree before repair
sta::redirect_file_begin $out/reports/5_cts.before_repair.txt
report_checks -path_delay min_max -group_path_count 3 -format end
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_latency -clock [all_clocks]
sta::redirect_file_end

# Worst lag and lead margins of the tx bits against tx_fclk at the pins, in ps.
proc tx_window {} {
  set lag_margin 1e9
  set lead_margin 1e9
  foreach port [get_ports {tx_data[*]}] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[string is double -strict $setup] && abs($setup) < 1e6} {
      set lag_margin [expr {min($lag_margin, $setup)}]
    }
    if {[string is double -strict $hold] && abs($hold) < 1e6} {
      set lead_margin [expr {min($lead_margin, $hold)}]
    }
  }
  return [list $lag_margin $lead_margin]
}

# the branch buffer next to the forwarding gate, or NULL
proc branch_buffer {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [string match tx_fclk_branch_* [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# The tx_fclk branch after the forwarding gate is lengthened or shortened by
# one buffer at a time until the margins on both sides of the window are
# about equal, which matches it to the pin registers' clock-to-Q and output
# path. The buffers are kept from timing repair, and one is taken out by hand
# because remove_buffers strips every buffer when a name matches nothing.
proc match_forwarded_branch {block} {
  set gate [$block findInst u_tx_clock.u_forward.u_cell]
  for {set round 0} {$round < 20} {incr round} {
    lassign [tx_window] lag lead
    puts "tx window: lag margin [format %.1f $lag] ps, lead margin [format %.1f $lead] ps"
    set nearest [branch_buffer $gate]
    if {$lead - $lag > 2 * $::env(CTS_BRANCH_STEP_PS)} {
      set branch [[$gate findITerm GCLK] getNet]
      insert_buffer -buffer_cell $::env(CTS_BRANCH_BUFFER) -net [get_nets [$branch getName]] \
        -buffer_name tx_fclk_branch_
      [branch_buffer $gate] setDoNotTouch 1
    } elseif {$lag - $lead > 2 * $::env(CTS_BRANCH_STEP_PS) && $nearest ne "NULL"} {
      set input [[$nearest findITerm A] getNet]
      set output [[$nearest findITerm Y] getNet]
      [$gate findITerm GCLK] disconnect
      [$gate findITerm GCLK] connect $output
      $nearest setDoNotTouch 0
      odb::dbInst_destroy $nearest
      odb::dbNet_destroy $input
    } else {
      break
    }
    estimate_parasitics -placement
  }
}
match_forwarded_branch $block

# setup, then hold with a margin for the partition's place in flat timing
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -verbose
detailed_placement
estimate_parasitics -placement
match_forwarded_branch $block

# setup and hold again after legalization and the last branch change
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -verbose
detailed_placement
check_placement -verbose

global_connect
write_db $out/5_cts.odb
report_stage 5_cts

# tx window per bit
set file [open $out/reports/5_cts.tx_window.txt w]
puts $file "bit\tlag_margin_ps\tlead_margin_ps"
foreach port [get_ports {tx_data[*]}] {
  puts $file "[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $file
