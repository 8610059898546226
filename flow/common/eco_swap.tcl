# Threshold swaps on the routed database: the last setup, hold and slew
# misses, repaired by cells of another threshold voltage only. The kit's
# cells of one function and drive share one layout in every threshold
# flavour (the same outline and pins), so a swap changes no wire, and the
# parasitics extracted once from the routed layout stay exact for the
# swapped design; nothing is placed or routed again.
#
# The session loads the slow and fast corners together, as sign-off reads
# them, with the parasitics extracted from the routed database, and the
# mode's constraints read after them (the port budgets take the registers'
# mean clock arrival as they are read). A swap stands only if the worst
# slack through the swapped cell on the other side (hold for a faster cell,
# setup for a slower one) stays above its margin or does not get worse.
# Cells of the clock networks are never swapped, so the trees and the port
# budgets keep their arrivals.
#
# Environment: SWAP_IN and SWAP_OUT (checkpoints in FLOW_OUT), SWAP_NAME,
# SWAP_MODE and SWAP_SDC, SWAP_SPEF (parasitics of the routed layout, which
# a session with SWAP_FIRST set extracts and writes, and nothing else), SWAP_ROUNDS,
# SWAP_SETUP_TARGET_PS and SWAP_HOLD_TARGET_PS (the slack that a path is
# repaired to), SWAP_SETUP_MARGIN_PS and SWAP_HOLD_MARGIN_PS (the guards). Slew is judged against the
# libraries' own limits, as sign-off reads it.

set ::env(FLOW_CORNERS) "slow fast"
source flow/common/open.tcl
open_checkpoint $::env(SWAP_IN).odb
set block [ord::get_db_block]
set mode $::env(SWAP_MODE)
set session $::env(SWAP_NAME)
set tag "swap $session"

# A net named like an instance breaks the parasitics file's names (the
# trunk buffers and their nets), so such a net takes a suffix, as the final
# stage would give it.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# The parasitics of the routed layout are extracted once, by a session of
# their own that writes no database: the extraction rewrites the wires it
# reads (the first version of this stage wrote its database after it, and
# its wires came out at 3,265,914 length units against 7,592,689 before,
# with the router's patches gone and 70 shapes missing from the GDS,
# top-signoff-12), as the final stage, which writes its views before it
# extracts, also finds.
if {$::env(SWAP_FIRST)} {
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef $::env(SWAP_SPEF)
  puts "$tag: parasitics written to $::env(SWAP_SPEF); no database is written"
  exit
}
foreach c {slow fast} {
  read_spef -corner $c $::env(SWAP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
set_propagated_clock [all_clocks]

# The partitions' timing views are written in the functional mode, so in the
# shift mode their input pins carry the functional hold requirement; those
# pins are left to flat timing there, as in the ECO stage, since slower cells
# on the receive bus would cost its functional window.
if {$mode eq "shift"} {
  set partition_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == nhc_port" *] -filter "direction == input"]
  if {[llength $partition_inputs]} {
    set_false_path -hold -to $partition_inputs
  }
}

# in the session's time units, as slack properties and path searches take them
proc ps_ui {ps} {
  return [sta::time_sta_ui [expr {$ps * 1e-12}]]
}
set setup_margin [ps_ui $::env(SWAP_SETUP_MARGIN_PS)]
set hold_margin [ps_ui $::env(SWAP_HOLD_MARGIN_PS)]
set setup_target [ps_ui $::env(SWAP_SETUP_TARGET_PS)]
set hold_target [ps_ui $::env(SWAP_HOLD_TARGET_PS)]
set rounds $::env(SWAP_ROUNDS)

# the threshold flavours from the slowest to the fastest
set flavours {R L SL}

proc flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# the lib cell of the next flavour in a direction (+1 faster, -1 slower), or ""
proc neighbour {master step} {
  set parts [flavour $master]
  if {![llength $parts]} { return "" }
  lassign $parts base vt
  set index [expr {[lsearch $::flavours $vt] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set name $base[lindex $::flavours $index]
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} { return "" }
  # the swap keeps the outline and the pins: the kit's flavours of a cell
  # differ only in their threshold implant layers
  set other [[ord::get_db] findMaster $name]
  set this [[ord::get_db] findMaster $master]
  if {$other eq "NULL" || $this eq "NULL"} { return "" }
  if {[$other getWidth] != [$this getWidth] || [$other getHeight] != [$this getHeight]
      || [llength [$other getMTerms]] != [llength [$this getMTerms]]} {
    error "$::tag: $master and $name differ in outline or pins"
  }
  return $name
}

# instances in a clock network are left alone
proc on_clock_network {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

proc outputs {inst} {
  return [get_pins -quiet -of_objects $inst -filter "direction == output"]
}

# worst slack through an instance's outputs, on one side, over both corners
proc inst_slack {inst side} {
  set worst [ps_ui 1e6]
  foreach pin [outputs $inst] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc swap {inst name} {
  replace_cell $inst [lindex [get_lib_cells */$name] 0]
}

set swaps {}
set refused 0
proc try_swap {inst step guard_side margin} {
  set from [get_property $inst ref_name]
  set to [neighbour $from $step]
  if {$to eq ""} { return 0 }
  set before [inst_slack $inst $guard_side]
  swap $inst $to
  set after [inst_slack $inst $guard_side]
  if {$after < $margin && $after < $before} {
    swap $inst $from
    incr ::refused
    return 0
  }
  lappend ::swaps [list [get_full_name $inst] $from $to]
  return 1
}

# cells on a path's data arrival, the largest stage delay first; the
# launching register, whose output starts the path, comes last
proc path_cells {path_end} {
  set stages {}
  set start {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set inst [get_cells -of_objects $pin]
      if {$previous eq ""} {
        set start [list $inst]
      } else {
        lappend stages [list [expr {$arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  return [concat [lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}] $start]
}

proc violators {side corner target} {
  return [find_timing_paths -path_delay $side -corner $corner -slack_max $target \
    -group_path_count 100000 -endpoint_path_count 1]
}

# pins over their slew limit at either corner, as {pin slack}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits -digits 6
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-\S+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend found [list $pin $slack]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "$::tag: unread slew line: $line"
    }
  }
  return $found
}

proc report_state {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [slew_violators]
  puts [format "$::tag %s: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints, %d pins over their slew limit" \
    $label [expr {$setup * 1e12}] [sta::endpoint_violation_count max] [expr {$hold * 1e12}] \
    [sta::endpoint_violation_count min] [llength [lsort -unique [lmap v $slews {lindex $v 0}]]]]
}

# the driver of a pin's net (the pin itself for an output)
proc driver_of {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { return "" }
  if {[get_property $pin direction] eq "output"} { return $pin }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return "" }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $other
  }
  return ""
}

report_state before
set tried [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set count [llength $swaps]

  # setup: the largest stage of each failing path that can go faster
  # A swap edits the netlist, which leaves the path ends found before it
  # stale, so each path's cells are taken by name first.
  set paths [lmap path_end [violators max slow $setup_target] {lmap inst [path_cells $path_end] {get_full_name $inst}}]
  foreach names $paths {
    foreach inst [lmap name $names {get_cells $name}] {
      set name [get_full_name $inst]
      set key "$name [get_property $inst ref_name]"
      if {[dict exists $tried up $key] || [on_clock_network $inst]} continue
      dict set tried up $key 1
      if {[try_swap $inst 1 min $hold_margin]} break
    }
  }

  # hold: the largest stage of each failing path that can go slower
  set paths [lmap path_end [violators min fast $hold_target] {lmap inst [path_cells $path_end] {get_full_name $inst}}]
  foreach names $paths {
    foreach inst [lmap name $names {get_cells $name}] {
      set name [get_full_name $inst]
      set key "$name [get_property $inst ref_name]"
      if {[dict exists $tried down $key] || [on_clock_network $inst]} continue
      dict set tried down $key 1
      if {[try_swap $inst -1 max $setup_margin]} break
    }
  }

  # slew: the driver of each pin over its limit, faster
  foreach violator [slew_violators] {
    set driver [driver_of [lindex $violator 0]]
    if {$driver eq "" || [$driver is_top_level_port]} continue
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    set key "$name [get_property $inst ref_name]"
    if {[dict exists $tried slew $key] || [on_clock_network $inst]} continue
    dict set tried slew $key 1
    try_swap $inst 1 min $hold_margin
  }

  report_state "round $round, [expr {[llength $swaps] - $count}] swaps"
  if {[llength $swaps] == $count} break
}

puts "$tag: [llength $swaps] cells swapped, $refused swaps taken back; targets [format %.3f $setup_target] and [format %.3f $hold_target], margins [format %.3f $setup_margin] and [format %.3f $hold_margin] in the session's units, where 1 ps is [ps_ui 1]"

# what is left, for the records
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -format end
foreach violator [slew_violators] {
  set driver [driver_of [lindex $violator 0]]
  if {$driver eq ""} {
    puts "$tag: slew left at [lindex $violator 0], no driver"
  } elseif {[$driver is_top_level_port]} {
    puts "$tag: slew left at [lindex $violator 0], driven by the port [get_full_name $driver]"
  } else {
    set inst [get_cells -of_objects $driver]
    set net [get_nets -of_objects $driver]
    puts [format "$tag: slew left at %s (slack %s), driven by %s (%s), %d pins on its net" [lindex $violator 0] \
      [lindex $violator 1] [get_full_name $driver] [get_property $inst ref_name] \
      [llength [get_pins -of_objects $net]]]
  }
}
set channel [open $out/reports/6_4_swap.$session.tsv w]
puts $channel "instance\tfrom\tto"
foreach swap $swaps {
  puts $channel [join $swap \t]
}
close $channel
write_db $out/$::env(SWAP_OUT).odb
