# Transmit arcs of a timing view, sourced after write_timing_model by the
# flow's views stage (flow/common/views.tcl) and the hand-off views
# (flow/handoff/view.tcl). VIEW_LIB names the view just written, whose load
# index the arcs take; VIEW_ARCS the table to write; VIEW_ARCS_GROUPS the
# forwarded clocks; and the session defines tx_arcs_read_parasitics, which
# reads the level's parasitics again. flow/py/view_arcs.py adds the table to
# the view.
# Transmit arcs, which write_timing_model leaves out because tx_fclk is
# generated inside the partition. Each forwarded clock is measured from the
# core_clk pin to the root of its tree (the partition's divider bypass mux, or
# at the top the partition view's own root), and from that root to the
# forwarded clock and to every output that the tree launches, at each load of
# the view's table. Derates are taken off, since the level above applies its own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set file [open $::env(VIEW_LIB)]
regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} [read $file] -> loads
close $file
set loads [lmap load [split $loads ,] {string trim $load}]
set scale [sta::unit_scale time]

# latest arrival of one clock's edge at a pin, in the view's units, and the edge
proc edge_at {pin clock transition} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) (\S) } [$path tag] -> name edge]} continue
    if {$name ne $clock} continue
    set origin [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    set time [expr {([$path arrival] - $origin) / $::scale}]
    if {![llength $found] || $time > [lindex $found 0]} {
      set found [list $time $edge]
    }
  }
  $paths finish
  return $found
}

proc transition_of {found} {
  return [expr {[lindex $found 1] eq "v" ? "fall" : "rise"}]
}

# VIEW_ARCS_GROUPS: root name, root pin, clock at the root, forwarded port,
# and the outputs that the root's tree launches
set outputs {}
foreach {name root_pin root_clock forwarded launched} $::env(VIEW_ARCS_GROUPS) {
  lappend outputs {*}[get_ports $forwarded] {*}[get_ports $launched]
}
set rows {}
foreach load $loads {
  # a load set after the parasitics is timed only once they are read again
  set_load $load $outputs
  tx_arcs_read_parasitics
  sta::find_timing 1
  foreach {name root_pin root_clock forwarded launched} $::env(VIEW_ARCS_GROUPS) {
    set root [get_pins $root_pin]
    set clock_port [get_ports $forwarded]
    foreach transition {rise fall} {
      set found [edge_at $root $root_clock $transition]
      if {![llength $found]} {
        error "view: no $root_clock edge at $root_pin"
      }
      lappend rows [list $name $name core_clk $transition [transition_of $found] $load [lindex $found 0] \
        [get_property $root slew_max_$transition]]
      set found [edge_at [sta::get_port_pin $clock_port] $forwarded $transition]
      if {![llength $found]} {
        error "view: no $forwarded edge at its pin"
      }
      lappend rows [list $name $forwarded $name $transition [transition_of $found] $load [lindex $found 0] \
        [get_property $clock_port slew_max_$transition]]
      foreach port [get_ports $launched] {
        set found [edge_at [sta::get_port_pin $port] $root_clock $transition]
        if {![llength $found]} {
          # an output that no edge reaches is a constant or unclocked
          set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
          set kind [expr {$value in {0 1} ? "constant$value" : "none"}]
          lappend rows [list $name [get_full_name $port] $name $transition $kind $load {} {}]
          continue
        }
        lappend rows [list $name [get_full_name $port] $name $transition [transition_of $found] $load \
          [lindex $found 0] [get_property $port slew_max_$transition]]
      }
    }
  }
}

set file [open $::env(VIEW_ARCS) w]
puts $file [join {group pin from transition edge load_ff arrival_ps slew_ps} \t]
foreach row $rows {
  puts $file [join $row \t]
}
puts $file end
close $file
puts "view: [llength $rows] measured arcs in $::env(VIEW_ARCS)"
