# ----------------------------------------------------------------------------
# synth.tcl : yosys synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

yosys -import

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set map_libs  [kit_cell_libs slow $kit_vt_main]
set flop_lib  [lindex $map_libs end]
set gate_lib  [lindex [kit_cell_libs slow $kit_vt_gate] end]

foreach lib [concat $map_libs [list $gate_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $kit_macros {
  read_liberty -overwrite -setattr liberty_cell -lib [kit_macro_lib $macro]
}

set dont_use {}
foreach pattern $kit_dont_use {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $level_top]
foreach module $level_black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$level_rtl
setattr -unset init
hierarchy -check -top $level_top

# Units under the level's top keep their own modules, so that the floorplan
# can find their cells by instance name. Everything below them is flattened.
setattr -mod -set keep_hierarchy 1 $level_top/t:* %M

# Synchronizers keep theirs too, so that scan stitching can find them
foreach pattern $level_synchronizers {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Register arrays become flops here, in the modules that hold them, one word
# at the array's own width and with no output register moved into a read
# port. Words widened by the memory passes would be named like delay[1] while
# holding other words of the RTL, and the sign-off comparison pairs by name.
yosys proc m:* %m
memory -nordff -nowiden m:* %m

# The stock full-adder map gives slow carry chains here. Adders take the
# Kogge-Stone carry unit instead, and multipliers the Booth encoder.
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level_top -flatten -booth -noabc -extra-map $lcu_map

chformal -remove
delete t:\$print

# A black box is instantiated bare, since the place and route netlist reader
# takes no parameters
foreach module $level_black_boxes {
  set names {}
  foreach line [split [tee -q -s result.string dump $level_top/t:$module] \n] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name $level_top/t:$module
  }
}

# Flops take the name of the register bit that they hold
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

set abc_libs {}
foreach lib $map_libs {
  lappend abc_libs -liberty $lib
}
set abc_constr $out_dir/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

# A level may name its own mapping script (cfr_top: abc_nf.script)
if {![info exists level_abc_script]} {
  set level_abc_script abc.script
}
abc -script $flow_dir/$level_abc_script -D $level_period_ps {*}$abc_libs {*}$dont_use -constr $abc_constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat $map_libs [list $gate_lib]] {
  lappend stat_libs -liberty $lib
}
foreach macro $kit_macros {
  lappend stat_libs -liberty [kit_macro_lib $macro]
}
tee -o $out_dir/synth_check.rpt check
tee -o $out_dir/synth_stat.rpt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
