# ----------------------------------------------------------------------------
# views.tcl : abstract and timing model of a placed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# One corner a session: with several loaded, every model would get the slow
# clock-to-output. The clock port is left undriven, because the model would
# otherwise carry the clock driver's delay in every arc.
set corner $::env(CORNER)
set ::clock_port_undriven 1
flow_open $out_dir/place.odb [list $corner]
estimate_parasitics -placement

write_timing_model -scene $corner -library_name ${level_top}_$corner -cell_name $level_top \
  $out_dir/${level_top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level_top.lef
}
