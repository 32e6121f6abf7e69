# ----------------------------------------------------------------------------
# floorplan.tcl : netlist to floorplan with scan flops, taps and grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/scan.tcl
flow_clock_start

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

flow_read_lefs
flow_read_libs
read_verilog $::env(NETLIST)
link_design $level_top
flow_read_sdc
flow_set_rc
flow_dont_use

scan_swap

# ----------------------------------------------------------------------------
# Level floorplan
# ----------------------------------------------------------------------------

source $flow_dir/$::env(LEVEL)/floorplan.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_floorplan $out_dir/floorplan.rpt
flow_save floorplan
