# Hold misses left after the ECO route, repaired by a slower threshold flavour
# of a data path cell, which keeps every wire. The fast corner is loaded
# alone: with both corners the partition's tx clocks take the slow corner's
# latency up to the divider (route_corners.tcl), which shows tx misses that
# neither corner has and would refuse every swap on those paths. Paths from
# an input port are repaired to a target of their own: sign-off takes the
# port's delay from the mean clock arrival at the registers that the port
# reaches, and its hold at scan_in[1] read 8.7 ps less than this session
# (-0.045 against +8.63 ps at FF in shift, port-signoff-21). Setup
# through a swapped cell must keep SWAP_SETUP_MARGIN_PS at FF, which covers
# the slower cell's delay at SS.

set ::env(FLOW_CORNER) fast
source flow/common/open.tcl
open_checkpoint $::env(SWAP_IN).odb
set block [ord::get_db_block]
set tag "hold swap $::env(SWAP_NAME)"

# parasitics of the routed layout, once, in a session that writes no database
if {$::env(SWAP_FIRST)} {
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef $::env(SWAP_SPEF)
  puts "$tag: parasitics written to $::env(SWAP_SPEF); no database is written"
  exit
}

set ::clock_tree_built 1
read_constraints $::env(SWAP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_TIMING_TCL)
read_spef $::env(SWAP_SPEF)

proc ps_ui {ps} {
  return [sta::time_sta_ui [expr {$ps * 1e-12}]]
}
set hold_target [ps_ui $::env(SWAP_HOLD_TARGET_PS)]
set input_target [ps_ui $::env(SWAP_INPUT_HOLD_TARGET_PS)]
set setup_margin [ps_ui $::env(SWAP_SETUP_MARGIN_PS)]

proc slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set name [dict get {SL L L R R ""} $vt]
  if {$name eq ""} {
    return ""
  }
  set name $base$name
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc setup_through {inst} {
  set worst [ps_ui 1e6]
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts [format "$tag before: hold %.2f ps at %d endpoints" [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::endpoint_violation_count min]]

set swaps {}
for {set round 1} {$round <= $::env(SWAP_ROUNDS)} {incr round} {
  set count [llength $swaps]
  set paths [find_timing_paths -path_delay min -slack_max [expr {max($hold_target, $input_target)}] \
    -group_path_count 1000 -endpoint_path_count 1]
  set names {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set target [expr {[$start is_top_level_port] ? $input_target : $hold_target}]
    if {[get_property $path slack] > $target} continue
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port] && ![sta::is_clock $pin]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    if {[llength $cells]} {
      lappend names [lindex $cells end]
    }
  }

  # the last data cell of each failing path; a register is left alone
  foreach name [lsort -unique $names] {
    set inst [get_cells $name]
    set from [get_property $inst ref_name]
    set to [slower $from]
    if {$to eq "" || [[[$block findInst $name] getMaster] isSequential]} continue
    replace_cell $inst [lindex [get_lib_cells */$to] 0]
    if {[setup_through $inst] < $setup_margin} {
      replace_cell $inst [lindex [get_lib_cells */$from] 0]
      puts "$tag: $name back to $from, setup through it under the margin"
      continue
    }
    lappend swaps [list $name $from $to]
  }
  puts [format "$tag round $round, %d swaps: hold %.2f ps at %d endpoints" [expr {[llength $swaps] - $count}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
  if {[llength $swaps] == $count} break
}

report_checks -path_delay min -group_path_count 10 -format end
set channel [open $out/reports/6_4_swap.$::env(SWAP_NAME).tsv w]
puts $channel "instance\tfrom\tto"
foreach swap $swaps {
  puts $channel [join $swap \t]
}
close $channel
write_db $out/$::env(SWAP_OUT).odb
