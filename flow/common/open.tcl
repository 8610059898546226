set out $::env(FLOW_OUT)
set design $::env(DESIGN_NAME)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
# One corner a session, slow unless FLOW_CORNER names another. FLOW_CORNERS
# with more than one name loads each of them as a corner of its own, for a
# repair that sees every corner; a level's macros then take the views named
# by DESIGN_MACRO_LIBS_<CORNER>, or DESIGN_MACRO_LIBS where a corner has none.
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set corners [list $corner]
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 1} {
  set corners $::env(FLOW_CORNERS)
  set corner [lindex $corners 0]
}

if {[info exists ::env(DESIGN_MACRO_LEFS)]} {
  foreach lef $::env(DESIGN_MACRO_LEFS) {
    read_lef $lef
  }
}
proc macro_libs {corner} {
  set name DESIGN_MACRO_LIBS_[string toupper $corner]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[info exists ::env(DESIGN_MACRO_LIBS)]} {
    return $::env(DESIGN_MACRO_LIBS)
  }
  return {}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach c $corners {
    foreach lib [concat $::env(KIT_[string toupper $c]_LIBS) [macro_libs $c]] {
      read_liberty -corner $c $lib
    }
  }
} else {
  foreach lib [concat $::env(KIT_[string toupper $corner]_LIBS) [macro_libs $corner]] {
    read_liberty $lib
  }
}

proc open_checkpoint {name} {
  read_db $::out/$name
}

# the functional constraints with the kit's wire estimates
proc read_constraints {sdc} {
  read_sdc $sdc
  source $::env(KIT_RC_TCL)
  set_dont_use $::env(KIT_DONT_USE)
}
