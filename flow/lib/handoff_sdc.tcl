# ----------------------------------------------------------------------------
# handoff_sdc.tcl : plain constraints of a routed block, one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]

# The project's SDC hangs the port budgets on the recorded reference
# register through the sign-off command's procedures. Written back by the
# timer, the same constraints hold only numbers and standard commands.
set mode $::env(MODE)
set ::clock_tree_built 1
flow_open $out_dir/final.odb {slow}
set_propagated_clock [all_clocks]

file mkdir $out_dir/handoff
write_sdc -no_timestamp -digits 4 $out_dir/handoff/${level_top}_$mode.sdc
