source flow/common/open.tcl
open_checkpoint 4_place.odb
set mode $::env(FLOW_CHECK_MODE)
set failures {}
set block [ord::get_db_block]

# constraint names that match nothing
sta::redirect_string_begin
read_constraints $::env(FLOW_CHECK_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} {
    lappend failures "sdc: $line"
  }
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, as in shift mode, and would leave its flops unclocked. Such a gate is
# open, so both of its enables are released for the checks below.
suppress_message STA 1521
set enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {[sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "name == SE"]] eq "1"} {
    lappend enables {*}[get_pins -of_objects $gate -filter "name == ENA || name == SE"]
  }
}
if {[llength $enables]} {
  set_case_analysis rising $enables
}
set released [lmap pin $enables {get_full_name $pin}]

# Unconstrained endpoints and the other setup checks. A forwarded clock's own
# output port has no data to time, and the enables released above are
# constants of the mode, so both are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
set heading ""
foreach line [split $messages \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $name in $clock_ports || $name in $released} continue
  lappend failures "check_setup: $heading $name"
}

# macros inside the core, on the rows' grid and apart
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro: $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
    lappend failures "macro: $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net of its kind, and every supply net reachable from its pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getBTerms]]} {
    lappend failures "supply: [$net getName] has no pin"
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply: [$net getName] $message"
  }
}

# legal cell placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

set file [open $out/reports/ci_place.$mode.txt w]
puts $file "mode $mode, [llength $macros] macros, $supply_pins supply pins"
foreach failure $failures {
  puts $file $failure
}
close $file
if {[llength $failures]} {
  puts [join [lrange $failures 0 40] \n]
  error "[llength $failures] problems, listed in $out/reports/ci_place.$mode.txt"
}
puts "ci-place $mode: clean"
