# ----------------------------------------------------------------------------
# clock.tcl : clock tree, port budgets on the tree and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl
source $flow_dir/lib/report.tcl
flow_clock_start

flow_open $out_dir/place.odb
flow_dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

source $flow_dir/$::env(LEVEL)/clock.tcl

# Port delays count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again on it. The register that they
# then hang on is recorded for every later session (port_reference.tcl).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
file delete $::env(PORT_REFERENCE)
set ::port_reference_record 1
flow_read_sdc
set ::port_reference_record 0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $flow_dir/$::env(LEVEL)/eco.tcl
flow_fences_adopt
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_placement $out_dir/clock.rpt
report_paths $out_dir/clock_paths.rpt
report_clock_skew -digits 1 > $out_dir/clock_skew.rpt
flow_save clock
report_picture $out_dir/clock.png
