# ----------------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl
source $flow_dir/lib/report.tcl
flow_clock_start

# Port delays count from the built tree's mean arrival
set ::clock_tree_built 1
flow_open $out_dir/clock.odb
flow_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set top_layer [lindex $level_route_layers 1]
set_routing_layers -signal $level_signal_bottom-$top_layer -clock $level_clock_bottom-$top_layer
foreach {layer adjustment} $level_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -congestion_report_file $out_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_placement $out_dir/route_global_before.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Each repair moves cells, so the nets that legalization touched are
# routed again before the next estimate. Global-route parasitics read the
# engine's pass-buffer select 30% below its routed slew (234 against
# 331 ps), so repair keeps that margin. scan_en and test_mode are
# released as in placement, so that their nets are repaired too.
foreach port $level_static_inputs {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 30
foreach port $level_static_inputs {
  set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental
flow_fences_adopt
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_design.rpt
estimate_parasitics -global_routing

source $flow_dir/$::env(LEVEL)/eco.tcl
global_route -start_incremental
flow_fences_adopt
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_placement $out_dir/route_global.rpt
report_paths $out_dir/route_global_paths.rpt
flow_save route_global

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so this normally finds
# nothing. It stays, so that a rule added to the LEF is repaired.
if {[check_antennas -report_file $out_dir/route_antennas_global.rpt] > 0} {
  repair_antennas -iterations $level_antenna_rounds -ratio_margin $level_antenna_margin
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------

# global_route stops with an error on overflow, so only the setup floor
# is left to judge here
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup_wns < $level_route_setup_floor} {
  error "route: setup WNS $setup_wns ps at global route is below $level_route_setup_floor ps, so detailed routing is not started"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router keeps to the layers that set_routing_layers gave above
set_propagated_clock [all_clocks]
detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set antenna_nets [check_antennas -report_file $out_dir/route_antennas.rpt]
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's patches
flow_save route

# The kit has one set of extraction rules. Each corner reads the SPEF on
# its own, since one read annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}

report_placement $out_dir/route.rpt
report_paths $out_dir/route_paths.rpt
set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $out_dir/route_drc.rpt]]
}
set handle [open $out_dir/route.rpt a]
report_line_to $handle "%-28s %10d" "router markers" $markers
report_line_to $handle "%-28s %10d" "antenna nets" $antenna_nets
close $handle
