proc scan_net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing from the netlist"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# remove ties and buffers that were left driving nothing
proc scan_remove_idle_cells {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# a clock gate's test enable that synthesis tied low
proc scan_enable_is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Swap every flop but the synchronizers' for its scan twin, and wire the scan
# enable to the new flops and to the clock gates' test enable. The kit's twin
# has other pins than the plain flop, so the instance is rebuilt under its name.
proc scan_swap {nonscan_names enable_port report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_net_of_port $block $enable_port]
  set keep [dict create]
  foreach name $nonscan_names {
    dict set keep $name 1
  }

  set swapped 0
  set gates 0
  set kept {}
  set refused {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $keep $name]} {
      dict set keep $name 0
    }
    if {[string match ICG* $master]} {
      set test [$inst findITerm SE]
      if {[scan_enable_is_tied $test]} {
        $test disconnect
        $test connect $enable
        incr gates
      }
      continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend refused "$name $master"
      }
      continue
    }
    if {[dict exists $keep $name]} {
      lappend kept $name
      continue
    }
    if {$edge ne "H"} {
      lappend refused "$name $master"
      continue
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $instance_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  set idle [scan_remove_idle_cells $block]

  set file [open $report w]
  puts $file "scan flops: $swapped"
  puts $file "left out (synchronizers): [llength $kept]"
  foreach name [lsort $kept] {
    puts $file "  $name"
  }
  puts $file "clock gates given the scan enable: $gates"
  puts $file "idle ties and buffers removed: $idle"
  close $file
  if {[llength $refused]} {
    error "scan: flops without a scan twin: [join $refused {, }]"
  }
  set missing [dict keys [dict filter $keep value 1]]
  if {[llength $missing]} {
    error "scan: synchronizer flops named by synthesis are missing: [join $missing {, }]"
  }
  return $swapped
}

# the one clock that reaches a flop's clock pin in the loaded mode
proc scan_clock_of {inst} {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  return [get_property [lindex $clocks 0] name]
}

# Stitch one chain per clock, in columns from west to east, up one column and
# down the next. SDFH has only QN, so every flop inverts what it shifts; a
# chain of odd length gets an inverter ahead of its scan output, so that the
# output repeats the input. chains: list of {clock scan_in scan_out}.
proc scan_stitch {chains column_um inverter report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set column [expr {round($column_um * $units)}]

  set members [dict create]
  foreach chain $chains {
    dict set members [lindex $chain 0] {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_of $inst]
    if {![dict exists $members $clock]} {
      error "scan: [$inst getName] is on $clock, which has no chain"
    }
    lassign [$inst getLocation] x y
    set index [expr {$x / $column}]
    set rank [expr {$index % 2 ? -$y : $y}]
    dict lappend members $clock [list $index $rank $x [$inst getName] $inst]
  }

  set file [open $report w]
  puts $file "# chain number, functional clock, scan_in, scan_out, length, inverter ahead of scan_out"
  puts $file "# position from scan_in, flop, 1 where its QN holds the complement of the bit shifted in"
  set number 0
  foreach chain $chains {
    lassign $chain clock in_port out_port
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
      [lsort -index 3 [dict get $members $clock]]]]]
    if {![llength $flops]} {
      error "scan: no scan flops on $clock"
    }

    set previous [scan_net_of_port $block $in_port]
    foreach flop $flops {
      set inst [lindex $flop 4]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }

    set out_bterm [$block findBTerm $out_port]
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
      $out_bterm disconnect
    }
    set length [llength $flops]
    set inverter_name -
    if {$length % 2} {
      set last [lindex $flops end 4]
      set inverter_name scan_out_inverter_$number
      set gate [odb::dbInst_create $block [$db findMaster $inverter] $inverter_name]
      $gate setLocation {*}[$last getLocation]
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $previous
      set previous [odb::dbNet_create $block scan_out_net_$number]
      [$gate findITerm Y] connect $previous
    }
    $out_bterm connect $previous

    puts $file "chain $number $clock $in_port $out_port $length $inverter_name"
    set position 0
    foreach flop $flops {
      puts $file "$position [string map {\\ ""} [lindex $flop 3]] [expr {($position + 1) % 2}]"
      incr position
    }
    incr number
  }
  close $file
  scan_remove_idle_cells $block
}
