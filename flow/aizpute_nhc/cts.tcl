source flow/common/open.tcl
source flow/common/report.tcl
open_checkpoint 4_place.odb
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
  -clock $::env(PLACE_CLOCK_MIN_LAYER)-$::env(PLACE_MAX_LAYER)

# The kit estimates clock wires at 51 ohm/um, while the trees run on M5 with
# about 19, so the trees would be built for a slower wire than they get.
# Signal wire is estimated as in the placement.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer $::env(PLACE_SIGNAL_RC_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# partition insertion

# text of the brace group that opens at or after index start
proc liberty_group {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
        }
      }
    }
  }
  error "liberty: unbalanced group at $start"
}

# Insertion of a hardened block from its clock pin to its registers, in ps,
# from the late clock tree path arc of its timing view. The early arc is not
# used, because in the partition it is the tx divider's own branch at the
# clock pin, a few ps long. A view without these arcs stops the stage rather
# than leave the local trees matched to a guess.
proc block_insertion {cell pin} {
  foreach file $::env(DESIGN_MACRO_LIBS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text cell_at]} continue
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?(\d+)\s*(ps|ns)"?} $text -> count unit]} {
      set scale [expr {$count * ($unit eq "ns" ? 1000.0 : 1.0)}]
    }
    set cell_text [liberty_group $text [lindex $cell_at 1]]
    if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $cell_text pin_at]} {
      error "liberty: $cell has no pin $pin in $file"
    }
    set pin_text [liberty_group $cell_text [lindex $pin_at 1]]
    set found [dict create]
    set at 0
    while {[regexp -indices -start $at {timing\s*\(\s*\)} $pin_text arc_at]} {
      set arc [liberty_group $pin_text [lindex $arc_at 1]]
      set at [expr {[lindex $arc_at 1] + [string length $arc]}]
      if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $arc -> side]} continue
      if {![regexp {cell_rise\s*\([^)]*\)\s*\{[^\}]*values\s*\(([^)]*)\)} $arc -> values]} continue
      set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
      dict set found $side [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers] * $scale}]
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
      error "liberty: $cell/$pin in $file has no min and max clock tree path arcs to give its insertion"
    }
    return [dict get $found max]
  }
  error "liberty: no view of $cell among $::env(DESIGN_MACRO_LIBS)"
}

# floorplan by query

set partitions {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^u_port(\d+)$} [$inst getName]]} {
    lappend partitions $inst
  } else {
    lappend banks $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
set partition_insertion [block_insertion [[[lindex $partitions 0] getMaster] getName] core_clk]
puts "partition insertion from its view: [format %.1f $partition_insertion] ps"

set partition_top 0
foreach inst $partitions {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set bank_bottom [[[lindex $banks 0] getBBox] yMin]
set bank_top 0
foreach inst $banks {
  set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
  set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
}
set die [$block getDieArea]
set trunk_y [expr {($partition_top + $bank_bottom) / 2}]
set north_y [expr {($bank_top + [$die yMax]) / 2}]

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a clock cell driven by net input, centred on x y, and the net that it drives, of the same name
proc clock_cell {name master x y input} {
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters at most the trunk spacing apart along a straight wire, the last
# one short of the far end. Returns the net at the far end and the number of
# repeaters.
proc repeat_wire {name master input x1 y1 x2 y2} {
  set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
  set count [expr {int(ceil($length / ($::env(CTS_TRUNK_SPACING_UM) * $::units))) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set input [clock_cell ${name}_repeater_$step $master \
      [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}] $input]
  }
  return [list $input $count]
}

# clock gates beside their registers

# Placement leaves some gates beside the logic of their enable, up to 450 um
# from their registers. Each gate is moved to the middle of its registers,
# and its enable and scan enable nets are buffered again for the longer
# wire. The resizer leaves constant nets alone, so the case analysis of the
# test ports is lifted meanwhile.
proc move_to_loads {inst} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    move_to_loads $inst
  }
}
detailed_placement
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# core_clk trunk

# The trunk is a binary tree of inverters along the crossbar band, each node
# midway between the two halves of the taps below it, so every tap sees the
# same stages and wire. Each node has an inverter of its own for each side,
# so that no driver carries more than one run of wide wire. Each slice ends
# in two taps, one for the partition's clock pin alone and one for the
# slice's own branches, because the SRAM buffer's feed at the top of the
# pair channel and the gates hung on the tap added about 6 ps to a shared
# tap (top-cts-16). Each tap is a buffer or an inverter, whichever leaves
# its branch uninverted.
proc branch_point {taps} {
  if {[llength $taps] == 1} {
    return [lindex $taps 0 1]
  }
  set half [expr {[llength $taps] / 2}]
  return [expr {([lindex $taps [expr {$half - 1}] 1] + [lindex $taps $half 1]) / 2}]
}
proc build_trunk {name input inversions taps} {
  set x [branch_point $taps]
  if {[llength $taps] == 1} {
    set index [lindex $taps 0 0]
    set master [expr {$inversions % 2 ? $::env(CTS_TRUNK_INVERTER) : $::env(CTS_TRUNK_BUFFER)}]
    dict set ::tap_inputs $index [list $input $inversions $x]
    dict set ::tap_nets $index [clock_cell core_clk_tap_$index $master $x $::trunk_y $input]
    dict set ::slice_nets $index [clock_cell core_clk_slice_tap_$index $master $x $::trunk_y $input]
    return
  }
  set half [expr {[llength $taps] / 2}]
  foreach side {west east} part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
    set output [clock_cell ${name}_to_$side $::env(CTS_TRUNK_INVERTER) $x $::trunk_y $input]
    lassign [repeat_wire ${name}_$side $::env(CTS_TRUNK_INVERTER) $output $x $::trunk_y [branch_point $part] $::trunk_y] \
      net count
    build_trunk ${name}_$side $net [expr {$inversions + 1 + $count}] $part
  }
}

set clock_port [$block findBTerm core_clk]
set core_net [$clock_port getNet]
set core_sinks [$core_net getITerms]
lassign [pin_centre [lindex [$clock_port getBPins] 0]] pin_x pin_y

set taps {}
set index 0
foreach inst $partitions {
  lappend taps [list $index [lindex [pin_centre [$inst findITerm core_clk]] 0]]
  incr index
}
# The root under the pin is an inverter as well, which is faster than a
# buffer on the same load.
set root [clock_cell core_clk_root $::env(CTS_TRUNK_INVERTER) $pin_x $north_y $core_net]
set tap_nets [dict create]
set slice_nets [dict create]
set tap_inputs [dict create]
set centre_x [branch_point $taps]
lassign [repeat_wire core_clk_trunk $::env(CTS_TRUNK_INVERTER) $root $pin_x $north_y $centre_x $trunk_y] \
  drop vertical
incr vertical
build_trunk core_clk_trunk $drop $vertical $taps

# The north band's branch leaves the trunk at the last node nearest the
# pin, beside that slice's taps, and runs back up between the middle bank
# pairs to a tap of its own. Leaving at the first node, it reached its tap
# 107 ps before the slice taps at SS, which the branch balance made up with
# delay buffers; the trunk is wire and takes about as long at FF as at SS,
# while the buffers take less than half, so at FF the north band's write
# data reached the banks about 170 ps before their clock (top-signoff-6).
set local_nets [dict create]
set early_nets [dict create]
dict for {index net} $slice_nets {
  lassign [lindex $taps $index] index x
  dict set local_nets core_clk_slice_$index [clock_cell core_clk_slice_$index $::env(CTS_ROOT_BUFFER) $x $trunk_y $net]
  dict set early_nets core_clk_slice_$index $net
}
set north_source ""
dict for {index entry} $tap_inputs {
  if {$north_source eq "" || abs([lindex $entry 2] - $pin_x) < abs([lindex $north_source 2] - $pin_x)} {
    set north_source $entry
  }
}
lassign $north_source source_net source_inversions source_x
set net [clock_cell core_clk_trunk_to_north $::env(CTS_TRUNK_INVERTER) $source_x $trunk_y $source_net]
lassign [repeat_wire core_clk_north $::env(CTS_TRUNK_INVERTER) $net $source_x $trunk_y $pin_x $north_y] net repeaters
set master [expr {($source_inversions + 1 + $repeaters) % 2 ? $::env(CTS_TRUNK_INVERTER) : $::env(CTS_TRUNK_BUFFER)}]
set net [clock_cell core_clk_north_tap $master $pin_x $north_y $net]
dict set local_nets core_clk_north [clock_cell core_clk_north $::env(CTS_ROOT_BUFFER) $pin_x $north_y $net]
dict set early_nets core_clk_north $net

# trunk wire

# Every net from the pin to a tap's input is wide wire of its own rule on
# the layers that CTS_TRUNK_LAYERS names, M6 along the band and M7 for the
# drops, at the width tables' first wide entry and the spacing that the
# layers' spacing tables ask of wide wire. The other layers keep their
# default width and spacing for the pin access. The north branch is held to
# the same rule, and every branch ends in a tap so that no delay buffer
# lands on a net of the rule.
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_(root|trunk.*|tap_\d+|slice_tap_\d+|north_repeater_\d+|north_tap)$} [$inst getName]]} {
    lappend trunk_cells $inst
  }
}
set trunk_nets [lsort -unique [lmap inst $trunk_cells {[$inst findITerm A] getNet}]]

# A net named like its driver would read as that cell's pin in the SPEF
# below, so each takes the suffix that the final stage gives such nets.
foreach net $trunk_nets {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
set widths {}
set spacings {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {[lsearch -exact $::env(CTS_TRUNK_LAYERS) $name] >= 0} {
    lappend widths $name $::env(CTS_TRUNK_WIDTH_UM)
    lappend spacings $name $::env(CTS_TRUNK_WIRE_SPACING_UM)
  } else {
    lappend widths $name [expr {double([$layer getWidth]) / $units}]
    lappend spacings $name [expr {double([$layer getSpacing]) / $units}]
  }
}
create_ndr -name core_clk_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr core_clk_trunk -net [$net getName]
}
puts "trunk rule on [llength $trunk_nets] nets: width $widths, spacing $spacings"

# trunk parasitics

# The placement estimate takes every clock wire at M5's RC, whatever the
# net's rule, so after each estimate the trunk's nets get a SPEF of their
# own. Loads within 10 um of each other (the two drivers of a node) share an
# L from the driver, along the band on the first layer and across it on the
# second, in four RC sections a leg, and each has a stub of its own from the
# L's end. Resistance and capacitance per um are CTS_TRUNK_RES_OHM_UM and
# CTS_TRUNK_CAP_FF_UM, the figures that the extraction gives the routed
# trunk: its rules hold the minimum width only, and they take the rule's
# 160 nm wires at about the minimum width's resistance and capacitance, so a
# model of the drawn width (2.37 ohm/um and 0.24 fF/um) put the taps some
# 100 ps early against the extracted layout and balanced the branches to it.
proc trunk_rc {} {
  set rc {}
  foreach name $::env(CTS_TRUNK_LAYERS) {
    lappend rc $::env(CTS_TRUNK_RES_OHM_UM) $::env(CTS_TRUNK_CAP_FF_UM)
  }
  return $rc
}
proc terminal_name {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]:[[$object getMTerm] getName]"
}
proc terminal_centre {object} {
  if {[string match *dbBTerm* $object]} {
    return [pin_centre [lindex [$object getBPins] 0]]
  }
  return [pin_centre $object]
}
proc trunk_spef {file} {
  lassign [trunk_rc] horizontal_r horizontal_c vertical_r vertical_c
  set channel [open $file w]
  puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$::design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"cts.tcl\"\n*VERSION \"\""
  puts $channel "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $channel "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach net $::trunk_nets {
    set name [$net getName]
    set driver [expr {[llength [$net getBTerms]] ? [lindex [$net getBTerms] 0] : [$net getFirstOutput]}]
    lassign [terminal_centre $driver] x0 y0
    set caps [dict create]
    set resistors {}
    set node 0
    set loads {}
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads $iterm
      lassign [terminal_centre $iterm] x1 y1
      set found -1
      foreach index [lsearch -all $groups *] {
        lassign [lindex $groups $index 0] gx gy
        if {abs($gx - $x1) + abs($gy - $y1) <= 10 * $::units} {
          set found $index
        }
      }
      if {$found < 0} {
        lappend groups [list [list $x1 $y1] [list $iterm]]
      } else {
        lset groups $found 1 [concat [lindex $groups $found 1] [list $iterm]]
      }
    }
    foreach group $groups {
      lassign $group point members
      lassign $point x1 y1
      set previous [terminal_name $driver]
      foreach length [list [expr {abs($x1 - $x0)}] [expr {abs($y1 - $y0)}]] r [list $horizontal_r $vertical_r] c [list $horizontal_c $vertical_c] {
        set um [expr {double($length) / $::units}]
        if {$um <= 0} continue
        for {set section 0} {$section < 4} {incr section} {
          set here "$name:[incr node]"
          lappend resistors $previous $here [expr {$r * $um / 4}]
          dict set caps $here [expr {$c * $um / 4}]
          set previous $here
        }
      }
      set split $previous
      foreach iterm $members {
        lassign [terminal_centre $iterm] x2 y2
        set um [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $::units}]
        if {$um > 0} {
          set here "$name:[incr node]"
          lappend resistors $split $here [expr {$horizontal_r * $um}]
          dict set caps $here [expr {$horizontal_c * $um}]
          lappend resistors $here [terminal_name $iterm] 0.001
        } else {
          lappend resistors $split [terminal_name $iterm] 0.001
        }
      }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $caps]]
    puts $channel "*D_NET $name [format %.4f $total]\n*CONN"
    if {[string match *dbBTerm* $driver]} {
      puts $channel "*P [$driver getName] I"
    } else {
      puts $channel "*I [terminal_name $driver] O"
    }
    foreach iterm $loads {
      puts $channel "*I [terminal_name $iterm] I"
    }
    puts $channel "*CAP"
    set index 0
    dict for {here cap} $caps {
      puts $channel "[incr index] $here [format %.5f $cap]"
    }
    puts $channel "*RES"
    set index 0
    foreach {from to ohm} $resistors {
      puts $channel "[incr index] $from $to [format %.5f $ohm]"
    }
    puts $channel "*END\n"
  }
  close $channel
  read_spef $file
}
proc estimate {} {
  estimate_parasitics -placement
  trunk_spef $::out/5_cts.trunk.spef
}

# sinks to the branch of their band and slice

# Clock gates and SRAM clock pins are left off the trees, and hung on them
# afterwards where their own delays put their registers at the right time.
set gate_pins {}
set bank_pins {}
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[lsearch -exact $partitions $inst] >= 0} {
    $iterm connect [dict get $tap_nets [lsearch -exact $partitions $inst]]
    continue
  }
  lassign [pin_centre $iterm] x y
  set nearest 0
  foreach tap $taps {
    if {abs($x - [lindex $tap 1]) < abs($x - [lindex $taps $nearest 1])} {
      set nearest [lindex $tap 0]
    }
  }
  set branch [expr {$y > $bank_top ? "core_clk_north" : "core_clk_slice_$nearest"}]
  if {[[$inst getMaster] isBlock]} {
    lappend bank_pins [list $iterm $branch]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins [list $iterm $branch]
  } else {
    $iterm connect [dict get $local_nets $branch]
  }
}

# ingest port registers

# The registers that take the ingest inputs or drive its outputs are held
# to the specification's port skew at every corner. On the north band's
# tree, which the tree builder balances at SS only, they spread by 64.2 ps
# at TT and 83.3 ps at FF (top-signoff-5): its leaves hang on wires of
# unequal length, and wire delay changes less across the corners than cell
# delay. They get a tree of their own, in which every register has the
# same number of buffers from the root. A tree whose leaves were spaced
# equally along the registers' span left u_ingest.pin_valid_q alone on the
# westmost leaf, 65.8 ps ahead of the mean at TT and 80.7 ps at FF, and
# ready_forced_q and ready_hold_q on slice 3's tree (top-signoff-6): a
# leaf's load counts for more than its wire. So each node splits its
# registers in two halves of equal count, west and east, and sits at their
# centre, and every register of the group is taken from whichever branch
# it was on. The branch balance below then matches its root to the others.
proc port_registers {ports} {
  set found [dict create]
  set cells [concat [get_fanout -from [get_ports -filter "direction == input" $ports] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" $ports] -flat -startpoints_only -only_cells]]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_flop $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
# Node of the tree: a buffer at the centre of its registers' clock pins,
# which drives two nodes of half the registers each, split at the median x,
# or, at the last level, the registers themselves.
proc split_node {name input sinks level levels} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  set net [clock_cell $name $::env(CTS_ROOT_BUFFER) $x $y $input]
  if {$level == $levels || [llength $sinks] < 2} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::port_leaves [list $net [llength $sinks]]
    return $net
  }
  set sorted [lsort -integer -index 1 $sinks]
  set half [expr {[llength $sorted] / 2}]
  split_node ${name}_0 $net [lrange $sorted 0 [expr {$half - 1}]] [expr {$level + 1}] $levels
  split_node ${name}_1 $net [lrange $sorted $half end] [expr {$level + 1}] $levels
  return $net
}
set branch_nets [dict values $local_nets]
set port_sinks {}
foreach inst [port_registers {ingest_*}] {
  set iterm [$inst findITerm CLK]
  if {[lsearch -exact $branch_nets [$iterm getNet]] >= 0} {
    lappend port_sinks [list $iterm {*}[pin_centre $iterm]]
  } else {
    puts "cts: ingest port register [$inst getName] is not on a branch's local net, left where it is"
  }
}
if {![llength $port_sinks]} {
  error "cts: no ingest port register on a branch"
}
set levels [expr {max(0, int(ceil(log(double([llength $port_sinks]) / $::env(CTS_PORT_LEAF_SINKS)) / log(2))))}]
set port_leaves {}
set port_root [split_node core_clk_ingest [dict get $early_nets core_clk_north] $port_sinks 0 $levels]
dict set local_nets core_clk_ingest $port_root
set hand_trees [list core_clk_ingest]
set leaf_loads [lmap leaf $port_leaves {lindex $leaf 1}]
puts [format "ingest port registers: %d on a tree of %d levels, %d leaves of %d to %d registers" [llength $port_sinks] $levels \
  [llength $port_leaves] [tcl::mathfunc::min {*}$leaf_loads] [tcl::mathfunc::max {*}$leaf_loads]]

# ring_clk spine

# ring_clk drops from its west pin to the crossbar band and runs east, with a
# buffer above each partition's west pin. The top's ring registers at the
# west end get a local tree from the first buffer. At 10 ns nothing on it is
# balanced. pN_rx_fclk runs from its south pin straight to its partition
# across the 2 um edge band, and the tx_fclk outputs come from the
# partitions, so neither has a tree at the top.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_sinks [$ring_net getITerms]
set ring_y [lindex [pin_centre [lindex [$ring_port getBPins] 0]] 1]
set ring_y [expr {min(max($ring_y, $bank_top), [$die yMax])}]
set ring_west_x [lindex [pin_centre [[lindex $partitions 0] findITerm ring_clk]] 0]
set net [clock_cell ring_clk_root $::env(CTS_TRUNK_BUFFER) $ring_west_x $ring_y $ring_net]
set previous_x $ring_west_x
set previous_y $ring_y
set ring_taps [dict create]
set index 0
foreach inst $partitions {
  set x [lindex [pin_centre [$inst findITerm ring_clk]] 0]
  set net [lindex [repeat_wire ring_clk_spine_$index $::env(CTS_TRUNK_BUFFER) $net $previous_x $previous_y $x $trunk_y] 0]
  set net [clock_cell ring_clk_tap_$index $::env(CTS_TRUNK_BUFFER) $x $trunk_y $net]
  dict set ring_taps $inst $net
  set previous_x $x
  set previous_y $trunk_y
  incr index
}
set ring_local [clock_cell ring_clk_local $::env(CTS_ROOT_BUFFER) $ring_west_x $trunk_y \
  [dict get $ring_taps [lindex $partitions 0]]]
foreach iterm $ring_sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[dict exists $ring_taps $inst]} {
    $iterm connect [dict get $ring_taps $inst]
  } else {
    $iterm connect $ring_local
  }
}

# local trees

# With a list of nets the tree builder leaves the trunk alone, and builds a
# tree behind a clock gate only if the gate's output is listed too.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend found $gated {*}[gated_nets $gated]
      }
    }
  }
  return $found
}
set tree_nets [concat [dict values [dict remove $local_nets {*}$hand_trees]] [list $ring_local] [gated_nets $ring_local]]
foreach entry $gate_pins {
  set gated [[[[lindex $entry 0] getInst] findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets $gated {*}[gated_nets $gated]
  }
}

# The tree builder splits its list at spaces, so the names go without Tcl's
# quoting of escaped brackets.
detailed_placement
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -repair_clock_nets -apply_ndr none

detailed_placement
set_propagated_clock [all_clocks]
estimate

# measurement

proc sta_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
}
proc latency {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# trunk segments

# Latency of the source's rising edge at a trunk pin, which is a falling
# edge behind an odd number of inverters.
proc inversions {iterm} {
  set count 0
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
  return $count
}
proc edge_latency {iterm} {
  set side [expr {[inversions $iterm] % 2 ? "arrival_max_fall" : "arrival_max_rise"}]
  return [get_property [sta_pin $iterm] $side]
}
proc is_node {inst} {
  return [regexp {^core_clk_trunk(_west|_east)*_to_(west|east|north)$} [$inst getName]]
}
# The segment into a node or tap: the node above it (or the pin), the wire
# length and the cells on the way, the node above included.
proc segment {inst} {
  set length 0
  set cells 0
  set iterm [$inst findITerm A]
  while 1 {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lassign [terminal_centre [lindex [$net getBTerms] 0]] x0 y0
      lassign [pin_centre $iterm] x1 y1
      return [list pin [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}] $cells]
    }
    set driver [$net getFirstOutput]
    lassign [pin_centre $driver] x0 y0
    lassign [pin_centre $iterm] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr cells
    set above [$driver getInst]
    if {[is_node $above]} {
      return [list [$above getName] $length $cells]
    }
    set iterm [$above findITerm A]
  }
}
proc trunk_report {file} {
  sta::worst_slack_cmd max
  puts $file [format "%-30s %-30s %9s %6s %9s %9s" "core_clk trunk, late" from wire_um cells delay_ps at_ps]
  set taps {}
  set worst_slew 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::trunk_cells] {
    foreach pin {A Y} {
      set worst_slew [expr {max($worst_slew, [get_property [sta_pin [$inst findITerm $pin]] slew_max])}]
    }
    set is_tap [regexp {_tap(_\d+)?$} [$inst getName]]
    if {!$is_tap && ![is_node $inst]} continue
    lassign [segment $inst] from length cells
    set start [expr {$from eq "pin" ? 0.0 : [edge_latency [[$::block findInst $from] findITerm A]]}]
    if {$is_tap} {
      set end [edge_latency [$inst findITerm Y]]
      incr cells
    } else {
      set end [edge_latency [$inst findITerm A]]
    }
    if {[regexp {^core_clk_tap_} [$inst getName]]} {
      lappend taps $end
    } elseif {[regexp {^core_clk_slice_tap_} [$inst getName]]} {
      lappend slice_taps $end
    }
    puts $file [format "%-30s %-30s %9.1f %6d %9.1f %9.1f" [$inst getName] $from [expr {double($length) / $::units}] $cells \
      [expr {$end - $start}] $end]
  }
  set low [tcl::mathfunc::min {*}$taps]
  set high [tcl::mathfunc::max {*}$taps]
  puts $file [format "partition taps, pin to tap output: %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
  if {[info exists slice_taps]} {
    puts $file [format "slice taps, pin to tap output: %.1f to %.1f ps" [tcl::mathfunc::min {*}$slice_taps] [tcl::mathfunc::max {*}$slice_taps]]
  }
  puts $file [format "worst slew on the trunk's pins: %.1f ps" $worst_slew]
  foreach inst $::partitions {
    lappend pins [latency [$inst findITerm core_clk]]
  }
  puts $file [format "partition clock pins: %.1f to %.1f ps" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
  puts $file ""
}

# clock pins of the registers below a net, through buffers, and through
# clock gates unless gates is 0; SRAM clock pins are left out
proc clock_sinks {net {gates 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {!$gates} continue
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      lappend found $iterm
      continue
    }
    if {$output ne "NULL"} {
      lappend found {*}[clock_sinks $output $gates]
    }
  }
  return $found
}
proc mean_latency {iterms} {
  sta::worst_slack_cmd max
  return [mean [lmap iterm $iterms {latency $iterm}]]
}

# Delay buffers ahead of a pin, at its place; they are legalized later.
proc delay_ahead {iterm count name} {
  lassign [pin_centre $iterm] x y
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [list [sta_pin $iterm]] \
      -location [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]] \
      -buffer_name ${name}_delay -net_name ${name}_delay_net
  }
}

# nets of a tree below a net, but not behind gates
proc tree_nets_below {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_nets_below $output]
      }
    }
  }
  return $found
}

# clock gates and SRAM clock pins

# mean latency of a branch's registers, ungated only or all, less a lead
proc branch_target {branch gates lead} {
  return [expr {[mean_latency [clock_sinks [dict get $::local_nets $branch] $gates]] - $lead}]
}

# Each gate is first hung on its branch's local root, which gives the delay
# from the hanging point to its registers. It then joins the net of the
# local tree within reach whose driver is nearest in time to the target less
# that delay. The choice is made again with the delays and targets measured
# anew, since the wire to a far net adds to the delay and the new loads slow
# the tree. A gate that is still early by more than half a delay buffer gets
# delay buffers of its own.
proc hang {entries} {
  set reach [expr {$::env(CTS_HANG_REACH_UM) * $::units}]
  foreach entry $entries {
    lassign $entry iterm branch
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [dict get $::local_nets $branch]
    }
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate
    sta::worst_slack_cmd max
    set choices {}
    foreach entry $entries {
      lassign $entry iterm branch target measured
      set target [{*}$target]
      set delay [expr {[mean_latency [{*}$measured]] - [latency [[$iterm getNet] getFirstOutput]]}]
      lassign [pin_centre $iterm] x y
      set best ""
      set best_error 1e9
      foreach net [tree_nets_below [dict get $::local_nets $branch]] {
        set driver [$net getFirstOutput]
        lassign [pin_centre $driver] driver_x driver_y
        if {hypot($driver_x - $x, $driver_y - $y) > $reach} continue
        set error [expr {abs([latency $driver] + $delay - $target)}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      if {$best eq ""} {
        error "cts: no net of $branch within reach of [$iterm getName]"
      }
      lappend choices $iterm $best
    }
    foreach {iterm net} $choices {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  estimate
  set added 0
  foreach entry $entries {
    lassign $entry iterm branch target measured
    set early [expr {[{*}$target] - [mean_latency [{*}$measured]]}]
    set count [expr {int(floor($early / $::env(CTS_DELAY_STEP_PS) + 0.5))}]
    if {$count > 0} {
      delay_ahead $iterm $count [[$iterm getInst] getName]
      incr added $count
    }
  }
  detailed_placement
  estimate
  return $added
}

# Gates go where their registers meet the mean of the branch's ungated
# ones. A gate whose registers are late even from the local root moves to
# the branch's tap and is balanced below as a branch of its own.
set entries {}
foreach entry $gate_pins {
  lassign $entry iterm branch
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  lappend entries [list $iterm $branch [list branch_target $branch 0 0] [list clock_sinks $gated]]
}
set delays [hang $entries]
set early_gates {}
foreach entry $entries {
  lassign $entry iterm branch target measured
  if {[mean_latency [{*}$measured]] - [{*}$target] > $::env(CTS_DELAY_STEP_PS) / 2.0} {
    $iterm disconnect
    $iterm connect [dict get $early_nets $branch]
    lappend early_gates $iterm
  }
}
puts "clock gates moved to their tap: [llength $early_gates] of [llength $entries]"

# Each bank pair's SRAM clock pins have a buffer of their own between them,
# at the top of the pair's channel, fed from the slice's tap. It is balanced
# below to lead the registers by CTS_SRAM_LEAD_PS, which covers the
# fakeram's 50 ps input hold without hold buffers on the bank inputs.
set pairs [dict create]
foreach entry $bank_pins {
  lassign $entry iterm branch
  dict lappend pairs $branch $iterm
}
set sram_roots {}
dict for {branch pins} $pairs {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name [string map {core_clk_slice core_clk_sram} $branch]
  set net [clock_cell $name $::env(CTS_SRAM_BUFFER) [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] \
    [dict get $early_nets $branch]]
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend sram_roots [$block findInst $name]
}
detailed_placement
estimate

# branch balance

# Every branch is brought to one insertion: a partition's registers at its
# pin's latency plus its own insertion, the top's registers at their mean
# latency, and the SRAM clock pins at their mean plus the lead. A branch is
# a slice's or the north band's local tree, a partition pin, a bank pair's
# SRAM buffer or a gate hung on a tap. Delay buffers go ahead of the input of
# each branch that arrives early, and are legalized before the next
# measurement. The target is set once, from the latest branch, so that a
# branch that overshoots by part of a buffer does not raise the others. The
# first round assumes a buffer slower than it is, and later rounds take the
# delay that the added buffers gave.
proc branch_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach inst $::partitions {
    dict set arrivals [$inst findITerm core_clk] [expr {[latency [$inst findITerm core_clk]] + $::partition_insertion}]
  }
  dict for {branch net} $::local_nets {
    dict set arrivals [[[$net getFirstOutput] getInst] findITerm A] [mean_latency [clock_sinks $net]]
  }
  foreach inst $::sram_roots {
    set pins [lsearch -all -inline -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
    dict set arrivals [$inst findITerm A] [expr {[mean_latency $pins] + $::env(CTS_SRAM_LEAD_PS)}]
  }
  foreach iterm $::early_gates {
    dict set arrivals $iterm [mean_latency [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]]
  }
  return $arrivals
}

set step $::env(CTS_DELAY_STEP_PS)
set arrivals [branch_arrivals]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 0} {$round < 6} {incr round} {
  puts "balance round $round: target [format %.1f $target] ps, [format %.1f $step] ps a buffer"
  set added [dict create]
  dict for {iterm arrival} $arrivals {
    set count [expr {int(floor(($target - $arrival) / $step + 0.5))}]
    set name [[$iterm getInst] getName]
    puts [format "  %-32s %7.1f ps, %d delay buffers" $name $arrival $count]
    if {$count > 0} {
      delay_ahead $iterm $count $name
      dict set added $iterm $count
    }
  }
  if {![dict size $added]} break
  detailed_placement
  estimate
  set previous $arrivals
  set arrivals [branch_arrivals]
  set gained 0.0
  set count 0
  dict for {iterm number} $added {
    set gained [expr {$gained + [dict get $arrivals $iterm] - [dict get $previous $iterm]}]
    incr count $number
  }
  set step [expr {max($gained / $count, 1.0)}]
  incr delays $count
}
puts "delay buffers: $delays"

# clocks propagated from here on, and port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer $::env(PLACE_SIGNAL_RC_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
estimate

# core_clk latency at the top's registers, the SRAMs and the partitions, and
# the worst hold slack at the SRAM inputs
proc clock_report {file} {
  sta::worst_slack_cmd max
  set groups [dict create]
  set leads {}
  dict for {branch net} $::early_nets {
    set registers [lmap iterm [clock_sinks $net] {latency $iterm}]
    dict lappend groups "top registers" {*}$registers
    puts $file [format "%-24s %6d registers, mean %7.1f ps, %7.1f to %7.1f ps" $branch [llength $registers] \
      [mean $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    foreach entry $::bank_pins {
      lassign $entry iterm bank_branch
      if {$bank_branch eq $branch} {
        lappend leads [expr {[mean $registers] - [latency $iterm]}]
        dict lappend groups "SRAM clock pins" [latency $iterm]
      }
    }
  }
  foreach inst $::partitions {
    dict lappend groups "partition clock pins" [latency [$inst findITerm core_clk]]
    dict lappend groups "partition registers" [expr {[latency [$inst findITerm core_clk]] + $::partition_insertion}]
  }
  puts $file ""
  puts $file [format "%-24s %6s %8s %8s %8s %8s" "core_clk, late, rising" count minimum mean maximum spread]
  dict for {kind values} $groups {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $file [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $kind [llength $values] $low [mean $values] $high [expr {$high - $low}]]
  }
  set all [concat [dict get $groups "top registers"] [dict get $groups "partition registers"]]
  puts $file [format "skew across the hierarchy, top and partition registers: %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts $file [format "SRAM lead on its branch's registers: %.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

  set worst 1e9
  foreach inst $::banks {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
      set slack [get_property [sta_pin $iterm] slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  puts $file [format "worst hold slack at the SRAM inputs: %.1f ps" $worst]
}

set file [open $out/reports/5_cts.clock_before_repair.txt w]
trunk_report $file
clock_report $file
close $file
sta::redirect_file_begin $out/reports/5_cts.before_repair.txt
report_clock_latency -include_internal_latency -clocks {core_clk ring_clk}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end

# The trees are balanced by hand, so timing repair here and after routing
# must not resize or remove their cells.
proc hold_clock_cells {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isDoNotTouch]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    $inst setDoNotTouch 1
    if {$output ne "NULL"} {
      hold_clock_cells $output
    }
  }
}
foreach port {core_clk ring_clk} {
  hold_clock_cells [[$block findBTerm $port] getNet]
}

# setup within a bounded effort, then hold with a margin
set cells_before [llength [$block getInsts]]
repair_timing -setup -max_passes $::env(CTS_SETUP_PASSES) -repair_tns $::env(CTS_SETUP_TNS_PERCENT) -verbose
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -verbose
set cells_hold [llength [$block getInsts]]

detailed_placement
check_placement -verbose

global_connect
write_db $out/5_cts.odb
# The stage report takes the parasitics as they stand, with the trunk's own.
estimate
report_stage 5_cts extracted

set file [open $out/reports/5_cts.clock.txt w]
trunk_report $file
clock_report $file
puts $file "cells added by setup repair: [expr {$cells_setup - $cells_before}]"
puts $file "cells added by hold repair: [expr {$cells_hold - $cells_setup}]"
puts $file "delay buffers in the branches: $delays"
close $file
sta::redirect_file_begin $out/reports/5_cts.clock_latency.txt
report_clock_latency -include_internal_latency -clocks {core_clk ring_clk}
sta::redirect_file_end
