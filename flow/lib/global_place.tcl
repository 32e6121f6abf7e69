# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement and scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/scan.tcl
flow_clock_start

flow_open $out_dir/floorplan.odb
flow_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Where fences hold the units, the placer's own buffering is not kept, since
# its new buffers would belong to no fence
set keep_resize 1.0
if {[info exists level_loose_cells]} {
  flow_fences_hold $level_loose_cells
  set keep_resize 0.0
}
global_placement -timing_driven -density $level_density -pad_left $level_padding -pad_right $level_padding \
  -keep_resize_below_overflow $keep_resize
flow_fences_release

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set synchronizers [scan_module_flops $::env(NETLIST) $level_top $level_synchronizers]
scan_stitch $level_chains $level_chain_limit $synchronizers $out_dir/scan_chains.rpt
flow_save place_global
