# ----------------------------------------------------------------------------
# place.tcl : design repair and legal placement of the globally placed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/scan.tcl
flow_clock_start

# This session starts from the database that flow/lib/global_place.tcl
# saved, not in the session of the global placement. In one session,
# optimize_mirroring broke ties between cells differently from run to run:
# revision B's top placed by runs 33 and 34 from the same place_global.odb
# (byte for byte) differed in the orientation of six cells (HPWL 458557.2
# and 458557.0 um), and every later stage reads that placement. Four new
# sessions from run 34's database, one of them with address randomization
# off, gave the same orientations, and the two that saved wrote the same
# place.odb; new sessions from run 34's place_global.odb of cfr_engine,
# cfr_engine_revb and cfr_top wrote their place.odb of run 34 byte for byte.
flow_open $out_dir/place_global.odb
flow_dont_use

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Synthesis gives each module one tie cell a level. Where a level's
# constants reach loads along the whole die (the top's engine numbers and
# the first spine stage, 140 pins over 968 um from one cell in run 19, 494
# pins over the slew limit), each load gets a tie cell of its own beside it.
# Parasitics are estimated after, since new cells leave them stale (EST-0104).
if {[info exists level_tie_per_load] && $level_tie_per_load} {
  foreach tie [list $kit_tie_low $kit_tie_high] {
    lassign $tie tie_cell tie_port
    repair_tie_fanout [lindex [get_lib_pins */$tie_cell/$tie_port] 0]
  }
}

estimate_parasitics -placement

# Ports under case analysis are skipped by buffer_ports
buffer_ports -inputs -outputs
foreach port $level_static_inputs {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_port_buffer
  }
}

# scan_en and test_mode are held at 0 by case analysis, which hides their
# nets from repair. Released for the repair, they get buffers like any
# other net. Their timing belongs to mode shift at 10 ns. Until test_mode
# was released here too, the top's test_mode net ran from one BUFx4 over
# 974 um to 102 clock gates' SE pins, at 4.3 ns of slew (run 25).
foreach port $level_static_inputs {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $level_static_inputs {
  set_case_analysis 0 [get_ports $port]
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

flow_fences_adopt
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_placement $out_dir/place.rpt
report_paths $out_dir/place_paths.rpt
flow_save place
report_picture $out_dir/place.png
