source flow/common/open.tcl
source flow/common/report.tcl
open_checkpoint $::env(ECO_IN).odb
set block [ord::get_db_block]

# the route stage's timing setup in this session's mode, on extracted
# parasitics
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_TIMING_TCL)]} {
  source $::env(FLOW_TIMING_TCL)
}
foreach port $::env(ROUTE_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
}
if {[llength $corners] > 1 && [info exists ::env(ROUTE_CORNERS_TCL)]} {
  source $::env(ROUTE_CORNERS_TCL)
}
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $out/6_3_eco.$::env(ECO_NAME).spef
if {[llength $corners] > 1} {
  foreach c $corners {
    read_spef -corner $c $out/6_3_eco.$::env(ECO_NAME).spef
  }
} else {
  read_spef $out/6_3_eco.$::env(ECO_NAME).spef
}
sta::redirect_file_begin $out/reports/6_3_eco.$::env(ECO_NAME).before.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end

# Cells that stand are locked around legalization, so that only the new
# buffers and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The session's own global route gives the incremental route its starting
# point; the nets keep their wires.
remove_fillers
global_route -congestion_report_file $out/reports/6_3_eco.$::env(ECO_NAME).congestion_start.rpt
global_route -start_incremental

# the level's own edits, which list in ::eco_nets the nets they rewire
set ::eco_nets [list]
if {$::env(ECO_FIRST) && [info exists ::env(ECO_EDITS_TCL)]} {
  source $::env(ECO_EDITS_TCL)
}
# A setup session runs the level's setup edits in place of hold repair.
if {$::env(ECO_KIND) eq "setup"} {
  source $::env(ECO_SETUP_TCL)
} elseif {$::env(ECO_KIND) eq "slew"} {
  # A repair on the reloaded guides can stop at a net whose guide reaches
  # fewer loads than it has (RSZ-0074, as at the top), so it is then
  # repeated on placement estimates.
  if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -verbose} message]} {
    puts "eco: slew repair on the routed parasitics stopped ($message), repeated on placement estimates"
    est::set_parasitics_src placement
    estimate_parasitics -placement
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -verbose
  }

  # repair_design left a net of 94 loads at 350.8 ps on the extracted wire at
  # its far loads, which placement estimates put at 124.5 ps (the layout of
  # port-signoff-20). A net with a load over the target
  # on the extracted wire gets a buffer for each group of its loads, in order
  # of x, placed at the group's centre.
  set target [expr {$::env(ECO_SLEW_LIMIT_PS) * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}]
  set units [$block getDbUnitsPerMicron]
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [$iterm getName]] slew_max_rise]
      set fall [get_property [get_pins [$iterm getName]] slew_max_fall]
      if {$fall > $slew} {set slew $fall}
      if {$slew > $worst} {set worst $slew}
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName] $x $y]
    }
    if {$worst <= $target || [llength $loads] <= $::env(ECO_SLEW_GROUP)} continue
    set loads [lsort -real -index 1 $loads]
    set groups [expr {([llength $loads] + $::env(ECO_SLEW_GROUP) - 1) / $::env(ECO_SLEW_GROUP)}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    puts "eco: slew split of [$net getName], [llength $loads] loads, worst [format %.1f $worst] ps, $groups groups"
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lappend pins [get_pins [lindex $load 0]]
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set x [expr {$sum_x / [llength $group] / $units}]
      set y [expr {$sum_y / [llength $group] / $units}]
      insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pins -location [list $x $y] \
        -buffer_name slew_split -net_name slew_split_net
    }
    incr split_nets
  }
  puts "eco: slew split of $split_nets nets"
} elseif {$::env(ECO_HOLD_MARGIN_PS) ne ""} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# wires of every net on a new or resized cell are taken up for new guides
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A detailed route of the changed nets alone, beside the kept wires, did not
# converge (above 400,000 violations in its first iteration, port-eco-1 and
# port-eco-2), so with ECO_REROUTE set to all every signal net is routed
# again in detail along the session's new guides.
if {$::env(ECO_LAST) && $::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net_name $::eco_nets {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    dict set touched $net_name $net
  }
}
dict for {net_name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco $::env(ECO_NAME): [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/reports/6_3_eco.$::env(ECO_NAME).congestion.rpt

# The router takes every net that has route guides as one to route, also
# where its wires are kept, which is what drove the detailed route of the
# changed nets alone past 400,000 violations. Where only the changed nets are
# routed again, the nets that keep their wires lose their guides.
if {$::env(ECO_LAST) && $::env(ECO_REROUTE) ne "all"} {
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    }
  }
  puts "eco $::env(ECO_NAME): $kept nets keep their wires and lose their guides"
}

global_connect
write_db $out/$::env(ECO_OUT).odb
