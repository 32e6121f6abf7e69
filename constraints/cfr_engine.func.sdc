# ----------------------------------------------------------------------------
# cfr_engine.func.sdc : functional mode of the engine partition
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk_dsp -period 941 [get_ports clk_dsp]

set_clock_uncertainty -setup 28 [get_clocks clk_dsp]
set_clock_uncertainty -hold   8 [get_clocks clk_dsp]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ============================================================================
# Test controls
# ============================================================================

# scan_en is low in function, so every scan flop takes its functional input.
# The flow releases it while it repairs nets and hold.
set_case_analysis 0 [get_ports scan_en]

# test_mode is low in function, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]

# Timing views are written with ::clock_port_undriven set, because
# write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::clock_port_undriven] || !$::clock_port_undriven} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk_dsp]
}

set_load 10 [all_outputs]

# ============================================================================
# Engine ports (clk_dsp)
# ============================================================================

# Every input comes from a spine register under the engine, and every output
# passes the return chain's OR into the next spine register. The top keeps
# 350 ps of the cycle ahead of an input pin for that register's clock to output
# and the wire up to the pin, and 400 ps behind an output pin for the wire, the
# OR, the next register's setup and the uncertainty. Both count from the mean
# clock arrival, and both ends see the same 5% derates.
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set dsp_outside [port_reference clk_dsp]

set_input_delay  {*}$dsp_outside -max 350 [all_inputs -no_clocks]
set_input_delay  {*}$dsp_outside -min   0 [all_inputs -no_clocks]
set_output_delay {*}$dsp_outside -max 400 [all_outputs]
set_output_delay {*}$dsp_outside -min   0 [all_outputs]
