# the flat design, or the top with its partitions by their views
if {[info exists ::env(FLAT_SETUP)]} {
  source $::env(FLAT_SETUP)
} else {
  source flow/signoff/flat.tcl
}

# Records of the session, one tab-separated file each. Every file ends with a
# line "end", so a reader can tell a complete record from a broken session.
proc record {name header rows} {
  puts "flat: [clock format [clock seconds] -format %T] $name, [llength $rows] rows"
  set file [open $::out/$name.tsv w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  puts $file end
  close $file
}

proc level_of {name} {
  if {[regexp {^(u_port\d+)/} $name -> level]} {
    return $level
  }
  return top
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds / 1e-12}]]
}

proc user_ps {value} {
  return [format %.2f [expr {$value * [sta::unit_scale time] / 1e-12}]]
}

# {clock {early late}}: arrivals of each clock's rising edge at a rising pin
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  set arrivals {}
  dict for {clock times} $found {
    if {[dict exists $times min] && [dict exists $times max]} {
      dict set arrivals $clock [list [dict get $times min] [dict get $times max]]
    }
  }
  return $arrivals
}

# slack
sta::find_timing 1
set rows {}
foreach side {max min} check {setup hold} {
  lappend rows [list ${check}_wns_ps [user_ps [worst_slack -$side]]]
  lappend rows [list ${check}_tns_ps [user_ps [total_negative_slack -$side]]]
  lappend rows [list ${check}_violations [sta::endpoint_violation_count $side]]
}
lappend rows [list endpoints [sta::endpoint_count]]
lappend rows [list top_netlist $::env(FLAT_TOP_NETLIST)]
lappend rows [list partition_netlist $::env(FLAT_PORT_NETLIST)]
lappend rows [list top_spef $::env(FLAT_TOP_SPEF)]
lappend rows [list partition_spef $::env(FLAT_PORT_SPEF)]
lappend rows [list parasitics $parasitics]
lappend rows [list sdc $::env(FLAT_SDC)]
lappend rows [list released_enables [llength $released]]

# Unconstrained endpoints. A forwarded clock's own output port has no data
# to time, and the enables released above are constants of the mode, so both
# are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set released_names [lmap pin $released {get_full_name $pin}]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
set unconstrained {}
foreach line [split $messages \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  if {$name in $clock_ports || $name in $released_names} continue
  lappend unconstrained [list $name]
}
lappend rows [list unconstrained_endpoints [llength $unconstrained]]
record summary {name value} $rows
record unconstrained {endpoint} $unconstrained

# Clock arrivals at bank clock pins, register clock pins and forwarded clock
# ports. The timer counts the banks among the registers, so they are taken
# out of that list. A register in the fanin of a generated clock (the tx
# divider) is a source of a tree rather than a sink, and is kept apart.
set generators {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach pin [get_fanin -to $source -startpoints_only -flat] {
      dict set generators [get_full_name $pin] 1
    }
  }
}
set rows {}
set banks [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set bank_pins {}
foreach pin [get_pins -quiet -of_objects $banks -filter "name == clk"] {
  set name [get_full_name $pin]
  lappend bank_pins $name
  dict for {clock times} [clock_arrivals $pin] {
    lappend rows [list $clock bank [level_of $name] $name [ps [lindex $times 0]] [ps [lindex $times 1]]]
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $bank_pins} continue
  set kind [expr {[dict exists $generators $name] ? "divider" : "register"}]
  dict for {clock times} [clock_arrivals $pin] {
    lappend rows [list $clock $kind [level_of $name] $name [ps [lindex $times 0]] [ps [lindex $times 1]]]
  }
}
foreach port [get_ports p*_tx_fclk] {
  set name [get_full_name $port]
  regexp {^(p\d+)_} $name -> prefix
  set arrivals [clock_arrivals [sta::get_port_pin $port]]
  if {[dict exists $arrivals ${prefix}_tx_fclk]} {
    set times [dict get $arrivals ${prefix}_tx_fclk]
    lappend rows [list ${prefix}_tx_fclk forwarded top $name [ps [lindex $times 0]] [ps [lindex $times 1]]]
  }
}
record clock_pins {clock kind level pin early_ps late_ps} $rows

# slack at the forwarded buses' pins
set rows {}
foreach port [get_ports {p*_rx_data[*] p*_tx_data[*]}] {
  set name [get_full_name $port]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  lappend rows [list $name [user_ps $setup] [user_ps $hold]]
}
record port_slack {port setup_slack_ps hold_slack_ps} $rows

# worst paths of the whole design
set rows {}
foreach side {max min} check {setup hold} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend rows [list $check [user_ps [get_property $end slack]] \
      [level_of $start] [level_of $finish] $start $finish]
  }
}
record worst {check slack_ps from to startpoint endpoint} $rows

# every endpoint that misses hold, by its worst path
set rows {}
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $end slack]
  if {$slack >= 0} continue
  lappend rows [list [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [user_ps $slack]]
}
record hold_misses {startpoint endpoint slack_ps} $rows

# Hold of the rx capture paths, the worst path into each endpoint that an
# rx_data pin reaches. Other startpoints in the endpoint's fanin are counted,
# so that an endpoint that other paths reach too is judged with the rest.
set rows {}
set rx_data [get_ports -quiet {p*_rx_data[*]}]
if {[llength $rx_data]} {
  foreach end [find_timing_paths -from $rx_data -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set finish [get_property $end endpoint]
    set others 0
    foreach start [get_fanin -to $finish -startpoints_only -flat] {
      if {![regexp {^p\d+_rx_data\[\d+\]$} [get_full_name $start]]} {
        incr others
      }
    }
    lappend rows [list [get_full_name [get_property $end startpoint]] [get_full_name $finish] \
      [user_ps [get_property $end slack]] $others]
  }
}
record rx_hold {startpoint endpoint slack_ps other_startpoints} $rows

# Worst paths across a partition boundary, searched through the partitions'
# inputs and through their outputs apart, so that the paths of one direction
# cannot crowd out those of the other.
set rows {}
foreach direction {input output} {
  set boundary [get_pins -filter "direction == $direction" u_port*/*]
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      lappend rows [list $check [user_ps [get_property $end slack]] \
        [level_of $start] [level_of $finish] $start $finish]
    }
  }
}
record crossings {check slack_ps from to startpoint endpoint} $rows

# slew at every pin of the clock trees, for the constraints' clock-path limits
set rows {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  lappend rows [list [join $clocks ,] [get_full_name $pin] [user_ps [get_property $pin slew_max]]]
}
record clock_slew {clocks pin slew_ps} $rows
puts "flat: records of $mode at $corner in $out"
