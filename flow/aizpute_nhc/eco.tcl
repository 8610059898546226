source flow/common/open.tcl
source flow/common/report.tcl
open_checkpoint $::env(ECO_IN).odb
set block [ord::get_db_block]
set name $::env(ECO_NAME)

# A net named like an instance breaks the parasitics file's names (the
# trunk buffers and their nets), so such a net takes a suffix, as the final
# stage would give it.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Cells that stand are locked around legalization, so that only the new
# buffers and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The routed database keeps its global route guides, which the incremental
# route of the new and rewired nets starts from.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
remove_fillers
global_route -start_incremental

# parasitics of the routed layout, extracted once by the first session
set spef $out/6_3_eco.routed.spef
if {$::env(ECO_FIRST)} {
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef $spef
}
source $::env(KIT_RC_TCL)

# A net that an earlier session rewired has no wire until the stage's route,
# and its entry in the routed parasitics is stale, so it takes a placement
# estimate. Left alone it would be timed with no wire at all, which reads
# hold and setup on exactly the edited paths too well.
proc routed_parasitics {spef} {
  estimate_parasitics -placement
  read_spef $spef
  set estimated 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr estimated
  }
  est::set_parasitics_src detailed_routing
  return $estimated
}
puts "eco $name: [routed_parasitics $spef] nets without a wire estimated as placed"

# latest internal clock latency of each clock pin of a timing view
proc view_clock_latency {lib} {
  set latency [dict create]
  set pin ""
  set tree 0
  set channel [open $lib]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin_name]} {
      set pin $pin_name
      set tree 0
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set tree [expr {$type eq "max_clock_tree_path"}]
    } elseif {$tree && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)\s*"\s*\)} $line -> value]} {
      if {![dict exists $latency $pin] || $value > [dict get $latency $pin]} {
        dict set latency $pin $value
      }
    }
  }
  close $channel
  return $latency
}

# setup and hold uncertainty of every clock, as the constraints set them
proc sdc_clock_uncertainty {sdc} {
  set uncertainty [dict create]
  foreach clock [all_clocks] {
    dict set uncertainty [get_name $clock] {setup 0.0 hold 0.0}
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set matches [regexp -all -inline -line {^\s*set_clock_uncertainty -(setup|hold) (\S+) \[(.*)\]\s*$} $text]
  if {[llength $matches] / 4 != [regexp -all -line {^\s*set_clock_uncertainty} $text]} {
    error "eco: a set_clock_uncertainty in $sdc is not of the form -setup|-hold VALUE \[CLOCKS\]"
  }
  foreach {line kind value target} $matches {
    foreach clock [eval $target] {
      dict set uncertainty [get_name $clock] $kind $value
    }
  }
  return $uncertainty
}

# The session's mode as sign-off reads it, against the built trees. The
# constraints come after the parasitics, because the port budgets take the
# register nearest the mean clock arrival as they are read.
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The partitions' timing views are written in the functional mode, so in the
# shift mode their input pins carry the functional hold requirement (128 ps
# on the rx bus at FF, against 15 ps in flat timing). Those pins are left to
# flat timing, since hold buffers there would cost the rx bus its functional
# window.
if {$::env(ECO_MODE) eq "shift"} {
  set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name == nhc_port" *] -filter "direction == input"]
}

proc session_report {file} {
  sta::redirect_file_begin $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "hold endpoints under 0: [sta::endpoint_violation_count min]"
  puts "setup endpoints under 0: [sta::endpoint_violation_count max]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 3 -format end
  sta::redirect_file_end
}
session_report $out/reports/6_3_eco.$name.before.txt

switch $::env(ECO_KIND) {
  hold {
    # At FF the macros' write inputs lost 27 ps of hold between this
    # session and the full route that ends the stage (bank 5's wd_in, +5.0
    # to -22.2 ps, top-eco-4 and top-signoff-6), so their clock pins carry
    # a larger hold uncertainty in the fast sessions only.
    if {$corner eq "fast" && [info exists ::env(ECO_MACRO_HOLD_UNCERTAINTY_PS)]} {
      set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "is_clock"]
      set_clock_uncertainty -hold $::env(ECO_MACRO_HOLD_UNCERTAINTY_PS) $macro_clocks
      puts "eco $name: hold uncertainty $::env(ECO_MACRO_HOLD_UNCERTAINTY_PS) ps at [llength $macro_clocks] macro clock pins"
    }
    # A partition's view folds its clock latency and input path into each
    # input's hold arc with no derate, so the top's late 5% on that latency
    # and early 5% on that path never reach it, and the view read the ring
    # hops' hold as met where flat timing missed it by up to 8.2 ps at FF
    # (clean-5, runs/view_hold.rst). The fast sessions raise the hold
    # uncertainty at each partition clock pin by ECO_PARTITION_HOLD_SHARE of
    # the view's latest latency there, which bounds both terms while the
    # path inside is shorter than the latency. An uncertainty on a pin
    # replaces its clock's own, so the pin also takes the clock's setup
    # uncertainty again.
    if {$corner eq "fast" && [info exists ::env(ECO_PARTITION_HOLD_SHARE)] && $::env(ECO_PARTITION_HOLD_SHARE) ne ""} {
      set view [lsearch -inline -glob [macro_libs $corner] *nhc_port_*.lib]
      set latency [view_clock_latency $view]
      if {[dict size $latency] == 0} {
        error "eco $name: no max_clock_tree_path in $view"
      }
      set uncertainty [sdc_clock_uncertainty $::env(ECO_SDC)]
      dict for {clock_pin late} $latency {
        set pins 0
        foreach cell [get_cells -filter "ref_name == nhc_port" *] {
          set pin [get_pins [get_full_name $cell]/$clock_pin]
          set setup 0.0
          set hold 0.0
          foreach clock [get_property $pin clocks] {
            set values [dict get $uncertainty [get_name $clock]]
            set setup [expr {max($setup, [dict get $values setup])}]
            set hold [expr {max($hold, [dict get $values hold])}]
          }
          set_clock_uncertainty -setup $setup $pin
          set_clock_uncertainty -hold [expr {$hold + $::env(ECO_PARTITION_HOLD_SHARE) * $late}] $pin
          incr pins
        }
        puts "eco $name: hold uncertainty at $pins partition $clock_pin pins raised by [format %.1f [expr {$::env(ECO_PARTITION_HOLD_SHARE) * $late}]] ps (latency [format %.1f $late] ps)"
      }
    }
    # The route that ends the stage took 9 ps of FF hold from a scan hop
    # between clock branches after its session had met it at 5 ps, and its
    # cells were then at the slowest flavour (clean-5). Shift paths have
    # hundreds of picoseconds of setup to spare, so the fast shift sessions
    # repair to ECO_SHIFT_HOLD_MARGIN_PS.
    set hold_margin $::env(ECO_HOLD_MARGIN_PS)
    if {$corner eq "fast" && $::env(ECO_MODE) eq "shift" && [info exists ::env(ECO_SHIFT_HOLD_MARGIN_PS)]} {
      set hold_margin $::env(ECO_SHIFT_HOLD_MARGIN_PS)
    }
    puts "eco $name: hold margin $hold_margin ps"
    # A fast session's setup check takes the data path's cell delays at
    # ECO_FAST_SETUP_DERATE (late only, so that hold keeps the FF delays),
    # which the hold repair holds above ECO_FAST_SETUP_MARGIN_PS; the
    # constraints' late derate comes back for the session's report.
    if {$corner eq "fast" && [info exists ::env(ECO_FAST_SETUP_DERATE)] && $::env(ECO_FAST_SETUP_DERATE) ne ""} {
      set_timing_derate -late -data -cell_delay $::env(ECO_FAST_SETUP_DERATE)
      puts "eco $name: setup timed with late data cell delays at $::env(ECO_FAST_SETUP_DERATE), worst [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
      repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(ECO_FAST_SETUP_MARGIN_PS) -verbose
      puts "eco $name: scaled setup after the repair, worst [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
      set channel [open $::env(ECO_SDC)]
      set text [read $channel]
      close $channel
      if {![regexp -line {^set_timing_derate -late (\S+) -cell_delay\s*$} $text -> late]} {
        error "eco $name: no late cell derate for every cell in $::env(ECO_SDC)"
      }
      set_timing_derate -late -data -cell_delay $late
    } else {
      repair_timing -hold -hold_margin $hold_margin -verbose
    }
  }
  slew {
    # A register's clock pin that the tree builder left at the end of a long
    # wire gets a buffer of its own at the pin: u_ring_node's ack_sync stage
    # sat 178 um from its ring_clk buffer, with 149.9 ps at TT against the
    # specification's 60 ps (top-signoff-7). The three such pins are
    # synchronizer and reset registers. The slew is read at the session's
    # corner, SS, above ECO_CLOCK_PIN_SLEW_PS.
    # The buffer is made and wired in the database, as the tree stage makes
    # its clock cells, and legalized with the session's other new cells:
    # insert_buffer stopped the session with SIGFPE in the legalizer, which
    # a session on the routed database has not set up.
    set stub_master [[ord::get_db] findMaster $::env(ECO_CLOCK_PIN_BUFFER)]
    set stubs 0
    foreach cell [all_registers -edge_triggered] {
      if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} continue
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $::env(ECO_CLOCK_PIN_SLEW_PS)} continue
        set iterm [sta::sta_to_db_pin $pin]
        set clock_net [$iterm getNet]
        set box [$iterm getBBox]
        set stub_name clock_pin_stub_$stubs
        while {[$block findInst $stub_name] ne "NULL" || [$block findNet ${stub_name}_net] ne "NULL"} {
          append stub_name _
        }
        set stub [odb::dbInst_create $block $stub_master $stub_name]
        $stub setLocation [expr {([$box xMin] + [$box xMax] - [$stub_master getWidth]) / 2}] \
          [expr {([$box yMin] + [$box yMax] - [$stub_master getHeight]) / 2}]
        $stub setPlacementStatus PLACED
        set stub_net [odb::dbNet_create $block ${stub_name}_net]
        $stub_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $stub_net
        [$stub findITerm A] connect $clock_net
        [$stub findITerm Y] connect $stub_net
        puts "eco $name: clock pin [get_full_name $pin] at [format %.1f $slew] ps gets $stub_name ($::env(ECO_CLOCK_PIN_BUFFER))"
        incr stubs
      }
    }
    puts "eco $name: $stubs clock pins buffered"
    # The resizer leaves nets under case analysis alone, so the test ports'
    # nets kept their slew (_31990_/SE, a clock gate's test enable, 439.4 ps
    # at SS in top-signoff-7). Their case analysis is lifted for the repair
    # and set again from the mode's constraints.
    set channel [open $::env(ECO_SDC)]
    set text [read $channel]
    close $channel
    set cases [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports (\S+)\]} $text]
    foreach {line value port} $cases {
      unset_case_analysis [get_ports $port]
    }
    # The repair builds each net's buffer tree from its global route. On the
    # routed top of top-final-26 it stopped with RSZ-0074 at a three-pin net
    # whose reloaded route guides reach one of its two loads (top-eco-3).
    # The session then repeats the repair with every net timed and buffered
    # on placement estimates, and reads the routed parasitics back for its
    # report: there the pins over the limit went from 149 to 39 with setup
    # and hold unchanged.
    if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -verbose} message]} {
      puts "eco $name: repair_design stopped ($message); repeated on placement estimates"
      est::set_parasitics_src placement
      estimate_parasitics -placement
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -verbose
      puts "eco $name: [routed_parasitics $spef] nets without a wire estimated as placed"
    }
    foreach {line value port} $cases {
      set_case_analysis $value [get_ports $port]
    }
  }
  setup {
    # Sizing and threshold swaps only. A repair that buffers builds its
    # trees from the reloaded route guides and stopped with RSZ-0074, and on
    # Steiner trees its incremental route stopped with GRT-0703 (top-eco-3).
    # Should the repair stop all the same, the moves made up to there stand
    # and the session's report shows what they gave.
    if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_gate_cloning \
                  -repair_tns 100 -max_passes $::env(ECO_SETUP_PASSES) -verbose} message]} {
      puts "eco $name: repair_timing -setup stopped ($message)"
    }
  }
  default {
    error "eco $name: unknown session kind $::env(ECO_KIND)"
  }
}

foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $before $inst_name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $inst_name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $before $inst_name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $inst_name] 2]
  }
}
check_placement -verbose

# Wires of every net on a new, moved or resized cell are taken up. The
# incremental global route has already taken up those that the repair
# rewired, so this finds few or none.
set added 0
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $before $inst_name]} {
    lassign [dict get $before $inst_name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# With ECO_REROUTE set to all, the last session takes up every signal wire,
# and the stage's route routes the whole top again along the new guides.
if {$::env(ECO_LAST) && $::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {net_name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco $name: $added cells added, $changed changed, $destroyed wires taken up"
global_route -end_incremental -congestion_report_file $out/reports/6_3_eco.$name.congestion.rpt

# the session's result on the same parasitics, with the rewired nets
# estimated from their new guides
session_report $out/reports/6_3_eco.$name.after.txt
set file [open $out/reports/6_3_eco.$name.metrics.txt w]
puts $file "cells_added $added"
puts $file "cells_changed $changed"
puts $file "wires_taken_up $destroyed"
puts $file "setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $file "hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts $file "hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]]"
close $file

global_connect
write_db $out/$::env(ECO_OUT).odb
