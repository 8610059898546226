source flow/common/open.tcl
source flow/common/scan.tcl
package require json

read_verilog $out/1_synth.v
link_design $design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# scan flops
set synthesis [json::json2dict [read [open $out/1_synth.json]]]
scan_swap [dict get $synthesis nonscan_flop_names] scan_en $out/reports/scan_swap.txt

# partitions by instance name, banks by their generate index
set partitions [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_port(\d+)$} $name -> index]} {
    dict set partitions $index $inst
  } elseif {[regexp {^gen_bank\\?\[(\d+)\\?\]\.} $name -> index]} {
    dict set banks $index $inst
  } else {
    error "floorplan: macro $name is neither a partition nor a bank"
  }
}
set partition_count [dict size $partitions]
set bank_count [dict size $banks]
foreach {kind found} [list partition $partitions bank $banks] {
  for {set index 0} {$index < [dict size $found]} {incr index} {
    if {![dict exists $found $index]} {
      error "floorplan: $kind $index is missing"
    }
  }
}

# All lengths are in database units. Partitions sit on a grid of 0.432 um
# (eight sites, nine M5 tracks) and 2.16 um (eight rows, 45 M4 tracks), as
# their own outlines do, so that their pins and rows match the top's tracks.
proc dbu {name} {
  return [expr {round($::env($name) * $::units)}]
}
proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}
set grid_x 432
set grid_y 2160
set site_width 54

set partition_master [[dict get $partitions 0] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set bank_height [[[dict get $banks 0] getMaster] getHeight]

# strip, south to north
set margin_x [dbu FLOORPLAN_MARGIN_X_UM]
set margin_y [dbu FLOORPLAN_MARGIN_Y_UM]
set end [snap_up [dbu FLOORPLAN_END_UM] $grid_x]
set pitch [snap_up [expr {$partition_width + [dbu FLOORPLAN_CHANNEL_UM]}] $grid_x]
set die_width [expr {2 * $end + ($partition_count - 1) * $pitch + $partition_width}]

set halo [dbu FLOORPLAN_BANK_HALO_UM]
set partition_bottom [snap_up [dbu FLOORPLAN_EDGE_UM] $grid_y]
set partition_top [expr {$partition_bottom + $partition_height}]
set bank_bottom [snap_up [expr {$partition_top + [dbu FLOORPLAN_CROSSBAR_UM] + $halo}] $grid_y]
set bank_top [expr {$bank_bottom + $bank_height}]
set die_height [snap_up [expr {$bank_top + $halo + [dbu FLOORPLAN_NORTH_UM]}] $grid_y]

set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -site $::env(KIT_SITE) \
  -die_area [list 0 0 [expr {double($die_width) / $units}] [expr {double($die_height) / $units}]] \
  -core_area [lmap value $core {expr {double($value) / $units}}]
source $::env(KIT_TRACKS_TCL)

# Bank pairs are spread evenly over the partitions' slices, pair p holding
# banks 2p and 2p+1, as the crossbar's lane order assumes. The west bank is
# mirrored so that both pin edges face the pair's channel. A placed origin
# must lie on the site grid, and a mirrored macro's origin is its east edge.
set pair_count [expr {($bank_count + 1) / 2}]
set slice_west [expr {$end - ($pitch - $partition_width) / 2}]
set pair_channel [dbu FLOORPLAN_PAIR_CHANNEL_UM]
dict for {index inst} $banks {
  set centre [expr {$slice_west + (($index / 2) + 0.5) * $partition_count * $pitch / $pair_count}]
  if {$index % 2 == 0} {
    set edge [expr {int(floor(($centre - $pair_channel / 2 - $margin_x) / $site_width)) * $site_width + $margin_x}]
    $inst setOrient MY
  } else {
    set edge [expr {int(ceil(($centre + $pair_channel / 2 - $margin_x) / $site_width)) * $site_width + $margin_x}]
    $inst setOrient R0
  }
  $inst setOrigin $edge $bank_bottom
  $inst setPlacementStatus FIRM
}

# Rows stay 2 um clear of the banks, whose pins are on M4 at the channel edge.
cut_rows -halo_width_x $::env(FLOORPLAN_BANK_HALO_UM) -halo_width_y $::env(FLOORPLAN_BANK_HALO_UM)

# partitions west to east, each under its controller and its bank pair
dict for {index inst} $partitions {
  $inst setOrient R0
  $inst setOrigin [expr {$end + $index * $pitch}] $partition_bottom
  $inst setPlacementStatus FIRM
}

# The channels between partitions carry the ring hops and the top's straps.
# Their rows are removed, since top cells would otherwise gather there on the
# way from the partitions' north pins to the crossbar band.
proc cut_rows_across {x1 y1 x2 y2} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $x) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $width
    }
    set east_start [expr {$x + (($x2 - $x + $width - 1) / $width) * $width}]
    set east_sites [expr {($row_end - $east_start) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $width
    }
  }
}
for {set index 1} {$index < $partition_count} {incr index} {
  set west [expr {$end + ($index - 1) * $pitch + $partition_width}]
  cut_rows_across $west $partition_bottom [expr {$end + $index * $pitch}] $partition_top
}

# A partition's lower and upper edges lie on row boundaries, where the top's
# followpin rail runs along the centre line and overlaps the partition's
# obstruction by half its width (8 routing shorts at the lower edges in
# top-signoff-1, and 8 at the upper edges once the rows under the partitions
# were gone, top-signoff-2). The rows on both sides of each partition are
# removed, so that no rail is drawn along its edges. Lifting the partitions
# off the rail instead left the top's M5 straps ending beside the pin stubs,
# 94 spacing violations that the detailed route could not clear
# (top-route-7).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {index inst} $partitions {
  set box [$inst getBBox]
  cut_rows_across [$box xMin] [expr {[$box yMin] - $row_height}] [$box xMax] [$box yMin]
  cut_rows_across [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $row_height}]
}

# Register regions. The registers of the read path and of the ingest are
# held to the places that the data flow gives them, found by what they are
# wired to: the E1 registers drive a bank's address and enables and the E3
# registers take its read word, both in a strip of the pair's channel along
# the bank's pins, together with the logic that feeds them and the
# registers that only that logic reads. The E4 registers drive a
# partition's return pins, from a strip of the crossbar band above them,
# and the ingest and launch registers sit at the centre of the north edge.
# The return lanes and the request wires between them are placed freely.
# The placer keeps every other cell out of these areas, so they are kept to
# narrow strips.
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc flops_driving {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [list $inst]
    }
    if {[is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          return [flops_driving $pin]
        }
      }
    }
  }
  return {}
}
proc flops_fed_by {net depth} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 1} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$pin getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
proc fanin_cone {insts} {
  set cone [dict create]
  set boundary [dict create]
  set pending $insts
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[[$source getMaster] isBlock] || [dict exists $cone $source]} continue
        if {[is_flop $source]} {
          dict set boundary $source 1
        } elseif {![string match TIE* [[$source getMaster] getName]]} {
          dict set cone $source 1
          lappend pending $source
        }
      }
    }
  }
  set members [concat $insts [dict keys $cone]]
  foreach flop [dict keys $boundary] {
    set local 1
    foreach iterm [$flop getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $members [$load getInst]] < 0} {
          set local 0
        }
      }
    }
    if {$local} {
      lappend members $flop
    }
  }
  return $members
}
proc register_region {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [lsort -unique $insts] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "floorplan: no registers found for $name"
  }
  dict set ::region_counts $name $count
}
set region_counts [dict create]

set strip [dbu FLOORPLAN_REGISTER_STRIP_UM]
set north_centre [list [expr {$die_width / 2 - [dbu FLOORPLAN_INGEST_SPAN_UM] / 2}] [expr {$die_height - $margin_y - $strip}] \
  [expr {$die_width / 2 + [dbu FLOORPLAN_INGEST_SPAN_UM] / 2}] [expr {$die_height - $margin_y}]]
set ingest {}
foreach bterm [$block getBTerms] {
  if {[string match ingest_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend ingest {*}[flops_fed_by [$bterm getNet] 2]
  }
}
dict for {index inst} $banks {
  foreach iterm [$inst getITerms] {
    if {[string match wd_in* [[$iterm getMTerm] getName]]} {
      lappend ingest {*}[flops_driving $iterm]
    }
  }
}
register_region ingest $north_centre $ingest

# Each bank slice is mapped as a module of its own, so its cells keep the
# slice's instance path: the channel's E1 registers, the owner select of the
# far requests, E2 and E3, and the flags.
proc insts_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set pins [list [expr {[$box xMax] + $halo}] [expr {[$box xMax] + $halo + $strip}]]
  } else {
    set pins [list [expr {[$box xMin] - $halo - $strip}] [expr {[$box xMin] - $halo}]]
  }
  set members [insts_named "^gen_bank\\\\?\\\[$index\\\\?\\\]\\.u_slice\\."]
  register_region bank_$index [list [lindex $pins 0] $bank_bottom [lindex $pins 1] $bank_top] $members
}

# Far requests are registered in the port's request relay, at the north end
# of the gap between the two middle pairs, level with the banks' address
# pins, and far words in its return relay at the centre of the crossbar
# band. Each of their hauls is then at most about half the strip.
set middle_west [[dict get $banks [expr {2 * ($pair_count / 2) - 1}]] getBBox]
set middle_east [[dict get $banks [expr {2 * ($pair_count / 2)}]] getBBox]
set gap_centre [expr {([$middle_west xMax] + [$middle_east xMin]) / 2}]
# With more pairs the gap narrows (about 12.7 um at 20 banks), and the
# request relays' region grows down the gap to keep its area.
set relay_width [expr {min([dbu FLOORPLAN_REQUEST_RELAY_UM], [$middle_east xMin] - [$middle_west xMax] - 2 * $halo)}]
set relay_height [snap_up [expr {[dbu FLOORPLAN_REQUEST_RELAY_UM] * [dbu FLOORPLAN_REQUEST_RELAY_HEIGHT_UM] / $relay_width}] $row_height]
register_region request_relays [list [expr {$gap_centre - $relay_width / 2}] [expr {$bank_top - $relay_height}] \
  [expr {$gap_centre + $relay_width / 2}] $bank_top] [insts_named {^gen_relay\\?\[\d+\\?\]\.u_request_relay\.}]

# The return relays keep clear of the port slices below them and of the
# clock trunk along the middle of the band.
set relay_span [expr {[dbu FLOORPLAN_RETURN_RELAY_UM] / 2}]
set relay_top [expr {$bank_bottom - $halo}]
register_region return_relays [list [expr {$gap_centre - $relay_span}] [expr {$relay_top - [dbu FLOORPLAN_RETURN_RELAY_HEIGHT_UM]}] \
  [expr {$gap_centre + $relay_span}] $relay_top] [insts_named {^gen_return\\?\[\d+\\?\]\.u_return_relay\.}]

# Each pair's stages of the return lanes go in a strip down the middle of
# the pair's channel. Placed freely, the stages of the end pairs gathered at
# their neighbours' (pairs 6 and 7 at x = 820 um in the placement of
# top-cts-7), since a lane has more stage-to-stage nets than bank inputs,
# and bank 15's words and flags then crossed 300 um before the first stage.
# The strip is kept narrow, since the repeaters of the hops over the macro
# row can only be legalized in the channel on either side of it.
set lane_strip [dbu FLOORPLAN_LANE_STRIP_UM]
set lane_stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^gen_pair\\?\[(\d+)\\?\]\.gen_lane\\?\[} [$inst getName] -> pair]} {
    dict lappend lane_stages $pair $inst
  }
}
for {set pair 0} {$pair < $bank_count / 2} {incr pair} {
  set west [[dict get $banks [expr {2 * $pair}]] getBBox]
  set east [[dict get $banks [expr {2 * $pair + 1}]] getBBox]
  set centre [expr {([$west xMax] + [$east xMin]) / 2}]
  set box [list [expr {$centre - $lane_strip / 2}] $bank_bottom [expr {$centre + $lane_strip / 2}] $bank_top]
  register_region lane_$pair $box [dict get $lane_stages $pair]
}

dict for {index inst} $partitions {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match rd_data* [[$iterm getMTerm] getName]]} {
      lappend pins [[$iterm getBBox] xMin]
    }
  }
  set pins [lsort -integer $pins]
  set registers [insts_named "^gen_port_slice\\\\?\\\[$index\\\\?\\\]\\.u_slice\\."]
  register_region port_slice_$index [list [lindex $pins 0] $partition_top [lindex $pins end] [expr {$partition_top + $strip}]] $registers
}

# The descriptor bus is launched by one register copy for each half of the
# strip. The partitions are grouped by the register that drives their
# unit_lba[0] pin, and each copy, found as the registers that drive its
# partitions' unit_* pins (the ports' valid bits with them), goes to the
# middle of those pins, in the upper part of the crossbar band beside the
# return relays' rows, so that its longest haul is about a quarter of the
# strip.
set descriptor_groups [dict create]
dict for {index inst} $partitions {
  set launch [flops_driving [$inst findITerm {unit_lba[0]}]]
  if {[llength $launch] != 1} {
    error "floorplan: unit_lba\[0\] of [$inst getName] is not driven by one register"
  }
  dict lappend descriptor_groups [[lindex $launch 0] getName] $inst
}
set copy 0
dict for {launch members} $descriptor_groups {
  set pins {}
  set registers {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[string match unit_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal]} {
        lappend pins [[$iterm getBBox] xMin]
        lappend registers {*}[flops_driving $iterm]
      }
    }
  }
  set pins [lsort -integer $pins]
  set centre [expr {([lindex $pins 0] + [lindex $pins end]) / 2}]
  set span [expr {[dbu FLOORPLAN_DESCRIPTOR_UM] / 2}]
  register_region descriptor_$copy [list [expr {$centre - $span}] [expr {$relay_top - [dbu FLOORPLAN_DESCRIPTOR_HEIGHT_UM]}] \
    [expr {$centre + $span}] $relay_top] $registers
  incr copy
}

# The allocator's registers, with the registers that feed the descriptor
# copies (the drives' LBA registers, the sequence count and the issue
# registers, found through the copies' input logic), go to the strip's
# centre in the crossbar band between the port slices and the return
# relays' rows. Placed freely they gathered at x = 340 um beside the ring
# registers, and the east copy's input, about 510 um from the LBA
# multiplexer, missed setup by 168.9 ps on the extracted routing
# (top-route-27).
proc fanin_flops {insts depth} {
  set found [dict create]
  set pending {}
  foreach inst $insts {
    lappend pending [list $inst 0]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry inst level
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[[$source getMaster] isBlock] || [dict exists $seen $source]} continue
        dict set seen $source 1
        if {[is_flop $source]} {
          dict set found $source 1
        } elseif {$level + 1 < $depth} {
          lappend pending [list $source [expr {$level + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}
set descriptor_flops {}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match descriptor_* [$group getName]]} {
    lappend descriptor_flops $inst
  }
}
set allocator [concat [insts_named {^u_allocator\.}] [fanin_flops $descriptor_flops $::env(FLOORPLAN_ALLOCATOR_DEPTH)]]
set span [expr {[dbu FLOORPLAN_ALLOCATOR_UM] / 2}]
register_region allocator [list [expr {$die_width / 2 - $span}] [expr {$partition_top + $strip}] \
  [expr {$die_width / 2 + $span}] [expr {$relay_top - [dbu FLOORPLAN_RETURN_RELAY_HEIGHT_UM]}]] $allocator

# Pin layout. A port that is wired straight to a partition pin on an outer
# edge is placed level with that pin: every south pin, and the west pins of
# the first partition and the east pins of the last. The ring reset is the
# exception, since it reaches all partitions and its bound of 1 ns leaves no
# room for a path from one end of the strip to the other.
proc place_port {bterm layer x y} {
  set size [expr {$layer eq "M5" ? {0.024 0.2} : {0.2 0.024}}]
  place_pin -pin_name [$bterm getName] -layer $layer -pin_size $size -force_to_die_boundary \
    -location [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
  dict set ::placed [$bterm getName] 1
}
set placed [dict create]
set south_order {}
foreach {index edge} [list 0 west [expr {$partition_count - 1}] east] {
  lappend facing [dict get $partitions $index] $edge
}
dict for {index inst} $partitions {
  lappend facing $inst south
}
foreach {inst edge} $facing {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
    set pin [$iterm getBBox]
    set outer [dict get [dict create south [expr {[$pin yMin] == [$box yMin]}] \
      west [expr {[$pin xMin] == [$box xMin]}] east [expr {[$pin xMax] == [$box xMax]}]] $edge]
    if {!$outer} continue
    set geometry [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    set layer [[lindex $geometry 0] getTechLayer]
    set net [$iterm getNet]
    if {$edge eq "south"} {
      lappend south_order [list [$pin xMin] [[$iterm getMTerm] getName] $inst]
    }
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "ring_rst_n"} continue
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      switch $edge {
        south {place_port $bterm [$layer getName] $x 0}
        west {place_port $bterm [$layer getName] 0 $y}
        east {place_port $bterm [$layer getName] $die_width $y}
      }
    }
  }
}

# The partition's south pins must follow the controller's order, which the
# pin order file gives from west to east.
proc expand_pins {names} {
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  return $pins
}
set expected {}
set order [open $::env(FLOORPLAN_PIN_ORDER)]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set names [lassign $line edge layer from to]
  if {$edge eq "south"} {
    lappend expected {*}[expand_pins $names]
  }
}
close $order
dict for {index inst} $partitions {
  set found {}
  foreach pin [lsort -integer -index 0 $south_order] {
    if {[lindex $pin 2] eq $inst} {
      lappend found [lindex $pin 1]
    }
  }
  if {$found ne $expected} {
    error "floorplan: the south pins of [$inst getName] are not in the controller's order"
  }
}

# The rest go by band: ingest, clock and resets centred on the north edge,
# the ring's entry beside node 8 at the west end of the north band, and the
# scan ports in the crossbar band, entering west and leaving east.
proc place_row {names edge layer from to} {
  set remaining {}
  foreach name $names {
    if {![dict exists $::placed $name]} {
      lappend remaining $name
    }
  }
  set names $remaining
  set step [expr {double($to - $from) / [llength $names]}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: $name is not a port of $::design"
    }
    set position [expr {round($along)}]
    switch $edge {
      north {place_port $bterm $layer $position $::die_height}
      west {place_port $bterm $layer 0 $position}
      east {place_port $bterm $layer $::die_width $position}
    }
    set along [expr {$along + $step}]
  }
}
proc ports_like {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set centre [expr {$die_width / 2}]
set span [expr {[dbu FLOORPLAN_INGEST_SPAN_UM] / 2}]
set gap 2000
set ingest_west [lrange [ports_like {ingest_data*}] 0 127]
set ingest_east [lrange [ports_like {ingest_data*}] 128 end]
place_row [list core_clk] north M5 [expr {$centre - 100}] [expr {$centre + 100}]
place_row [list {*}$ingest_west ingest_valid ring_rst_n core_rst_n] north M5 [expr {$centre - $span}] [expr {$centre - $gap}]
place_row [list ingest_ready {*}$ingest_east] north M5 [expr {$centre + $gap}] [expr {$centre + $span}]

set north_band [list [expr {$bank_top + $halo}] [expr {$die_height - $margin_y}]]
set crossbar_band [list $partition_top [expr {$bank_bottom - $halo}]]
place_row [list ring_clk {*}[ports_like {ring_in_*}]] west M4 {*}$north_band
place_row [list scan_en test_mode {*}[ports_like {scan_in*}]] west M4 {*}$crossbar_band
place_row [ports_like {scan_out*}] east M4 {*}$crossbar_band

foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

source flow/$::env(FLOW_LEVEL)/tapcell.tcl

write_db $out/2_floorplan.odb

set file [open $out/reports/2_floorplan.txt w]
puts $file "die: [expr {double($die_width) / $units}] x [expr {double($die_height) / $units}] um"
puts $file "partition: [expr {double($partition_width) / $units}] x [expr {double($partition_height) / $units}] um, pitch [expr {double($pitch) / $units}] um, channel [expr {double($pitch - $partition_width) / $units}] um"
puts $file "bands: edge 0 to [expr {double($partition_bottom) / $units}], partitions to [expr {double($partition_top) / $units}], crossbar to [expr {double($bank_bottom - $halo) / $units}], banks [expr {double($bank_bottom) / $units}] to [expr {double($bank_top) / $units}], north [expr {double($bank_top + $halo) / $units}] to [expr {double($die_height) / $units}] um"
puts $file "banks: $bank_count in $pair_count pairs"
puts $file "register regions: $region_counts"
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [concat [dict values $banks] [dict values $partitions]]] {
  set box [$inst getBBox]
  puts $file [format "%-40s %-4s %9.3f %8.3f %9.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
close $file
