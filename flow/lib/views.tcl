# ----------------------------------------------------------------------------
# views.tcl : abstract and timing model of a placed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# One corner a session: with several loaded, every model would get the slow
# clock-to-output. The SDC's drivers are left out while it is read, because
# the model would carry their delay in its arcs, the clock driver's in every
# one.
set corner $::env(CORNER)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_port_undriven 1
flow_open $out_dir/place.odb [list $corner]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
estimate_parasitics -placement

write_timing_model -scene $corner -library_name ${level_top}_$corner -cell_name $level_top \
  $out_dir/${level_top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level_top.lef
}
