# ----------------------------------------------------------------------------
# handoff.tcl : abstract, timing model and parasitics of a routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

set corner $::env(CORNER)
set handoff_dir $out_dir/handoff
file mkdir $handoff_dir

# One corner a session: with several loaded, every model would get the slow
# clock-to-output. The SDC's drivers are left out while it is read, because
# the model would carry their delay in its arcs, the clock driver's in
# every one.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_port_undriven 1
set ::clock_tree_built 1

# The flow's sessions time hardened blocks at slow and fast only, so the
# typical view of a block comes apart
if {[info exists ::env(BLOCK_TYPICAL)]} {
  rename flow_blocks flow_blocks_timed
  proc flow_blocks {} {
    return [lmap block [flow_blocks_timed] {
      lreplace $block 2 2 [dict merge [lindex $block 2] [list typical $::env(BLOCK_TYPICAL)]]
    }]
  }
}
flow_open $out_dir/final.odb [list $corner]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $handoff_dir/${level_top}_$corner.spef
read_spef $handoff_dir/${level_top}_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -scene $corner -library_name ${level_top}_$corner -cell_name $level_top \
  $handoff_dir/${level_top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level_top.lef
  write_verilog $handoff_dir/$level_top.v
}
