# ----------------------------------------------------------------------------
# finish.tcl : fill cells and the final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl
source $flow_dir/lib/report.tcl
flow_clock_start

read_db $out_dir/eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $level_fill_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

flow_save final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
report_picture $out_dir/final.png

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The kit's layouts of the flavours in use. The memories have none, so
# they stay empty cells, which sign-off reads as black boxes.
set cell_gds {}
foreach flavour {L SL R} {
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set lefs [concat [list $kit_tech_lef] $kit_cell_lefs]
foreach macro $kit_macros {
  lappend lefs [kit_macro_lef $macro]
}
foreach block [flow_blocks] {
  lappend lefs [lindex $block 1]
}
set block_gds {}
if {[info exists ::env(BLOCK_GDS)]} {
  set block_gds $::env(BLOCK_GDS)
}

puts [exec $::env(PYTHON_EXE) $flow_dir/lib/stream.py \
  --def $out_dir/final.def --top $level_top \
  --technology $kit_dir/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$cell_gds --block-gds {*}$block_gds \
  --allow-empty [join $kit_macros |] --out $out_dir/final.gds 2>@1]
