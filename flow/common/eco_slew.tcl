# Slew stage, first session: the nets with a pin over the slew target at
# either corner, on the parasitics extracted from the routed layout. The
# nets are written with their drivers; flow/py/slew_buffers.py then gives
# each a buffer (or one buffer for each group of its sinks), and the changed
# nets are routed beside every other wire held.
#
# Environment: SLEW_IN (checkpoint in FLOW_OUT), SLEW_SPEF (parasitics of its
# routed layout), SLEW_SDC, SLEW_TARGET_PS (the slew that a pin is judged
# against here, under the libraries' limit, since the new wires are not yet
# known), SLEW_NETS (the list to write).

set ::env(FLOW_CORNERS) "slow fast"
source flow/common/open.tcl
open_checkpoint $::env(SLEW_IN).odb
set block [ord::get_db_block]
foreach c {slow fast} {
  read_spef -corner $c $::env(SLEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

proc ps_ui {ps} {
  return [sta::time_sta_ui [expr {$ps * 1e-12}]]
}

# pins over their slew limit at either corner, as {pin slew}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits -digits 6
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-\S+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend found [list $pin $slew]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "slew: unread slew line: $line"
    }
  }
  return $found
}

set over_limit [lsort -unique [lmap v [slew_violators] {lindex $v 0}]]
set_max_transition [ps_ui $::env(SLEW_TARGET_PS)] [current_design]
set over_target [slew_violators]
puts "slew: [llength [lsort -unique [lmap v $over_target {lindex $v 0}]]] pins over $::env(SLEW_TARGET_PS) ps, [llength $over_limit] over the libraries' limit"

set nets [dict create]
set skipped 0
foreach entry $over_target {
  lassign $entry name slew
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    # a top-level port over the target has no cell to buffer in front of it
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      puts "slew: port $name over the target is left alone"
      incr skipped
      continue
    }
    error "slew: pin $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    error "slew: pin $name has no net"
  }
  set db_net [sta::sta_to_db_net $net]
  set net_name [$db_net getName]
  # A clock net keeps its tree unless a pin is over the libraries' limit
  # itself; then it takes a buffer like any other net, which delays its
  # sinks by that buffer.
  set clocked 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[sta::is_clock $driver]} { set clocked 1 }
  }
  if {($clocked || [$db_net getSigType] eq "CLOCK") && $name ni $over_limit} {
    if {![dict exists $nets $net_name]} {
      puts "slew: clock net $net_name ($name, under the libraries' limit) is left alone"
      incr skipped
    }
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name skip
    }
    continue
  }
  if {$clocked || [$db_net getSigType] eq "CLOCK"} {
    puts "slew: clock net $net_name ($name) is over the libraries' limit and is buffered"
    if {[dict exists $nets $net_name] && [dict get $nets $net_name] eq "skip"} {
      dict unset nets $net_name
    }
  }
  if {[dict exists $nets $net_name] && [dict get $nets $net_name] eq "skip"} continue
  dict lappend nets $net_name $name
}

set file [open $::env(SLEW_NETS) w]
set listed 0
dict for {net_name pins} $nets {
  if {$pins eq "skip"} continue
  puts $file "$net_name\t[llength $pins]"
  incr listed
}
close $file
puts "slew: $listed nets listed in $::env(SLEW_NETS), $skipped left alone"
