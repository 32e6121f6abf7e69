# ----------------------------------------------------------------------------
# session.tcl : opening and saving an OpenROAD session
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# The thread count is the command line's (-threads, THREADS in the
# Makefile). Until this comment's commit the session set four here, so every
# stage of runs 20, 24, 25 and 26 ran with four threads whatever THREADS said.

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Hardened blocks that a level places, as {name lef {corner lib ...}}
proc flow_blocks {} {
  set blocks {}
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach {name lef slow fast} $::env(BLOCK_VIEWS) {
      lappend blocks [list $name $lef [list slow $slow fast $fast]]
    }
  }
  return $blocks
}

proc flow_read_lefs {} {
  global kit_tech_lef kit_cell_lefs kit_macros
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  foreach macro $kit_macros {
    read_lef [kit_macro_lef $macro]
  }
  foreach block [flow_blocks] {
    read_lef [lindex $block 1]
  }
}

# A session times the corners named, slow first. Views are written from a
# session with one corner, because several loaded give every view the slow
# clock-to-output.
proc flow_read_libs {{corners {slow fast}}} {
  global kit_macros kit_dir
  source $kit_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $kit_macros {
      read_liberty -corner $corner [kit_macro_lib $macro]
    }
    foreach block [flow_blocks] {
      read_liberty -corner $corner [dict get [lindex $block 2] $corner]
    }
  }
}

proc flow_set_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl

  # The platform's clock wire estimate is M2-like at 51 ohm/um. The tree
  # runs on M5 at 19, so clock nets take that layer's values.
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc flow_open {db {corners {slow fast}}} {
  flow_read_libs $corners
  read_db $db
  flow_read_sdc
  flow_set_rc
}

proc flow_read_sdc {} {
  read_sdc $::env(SDC)
}

# Cells that a stage added get their supply pins on the grid's nets
proc flow_save {stage} {
  global out_dir
  global_connect
  write_db $out_dir/$stage.odb
}

proc flow_dont_use {} {
  global kit_dont_use
  set_dont_use $kit_dont_use
}

# Stage times go into the stage's report
proc flow_clock_start {} {
  set ::flow_started [clock seconds]
}

proc flow_elapsed {} {
  return [expr {[clock seconds] - $::flow_started}]
}
