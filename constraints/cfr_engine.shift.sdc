# ----------------------------------------------------------------------------
# cfr_engine.shift.sdc : scan shift mode of the engine partition
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk_dsp -period 10000 [get_ports clk_dsp]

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

# scan_en is high while shifting, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# test_mode is high in test, so every clock gate is open and all chains shift.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Engine ports (clk_dsp)
# ============================================================================

# Every port takes the scan budget of 2 ns while shifting
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set dsp_outside [port_reference clk_dsp]

set_input_delay  {*}$dsp_outside -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$dsp_outside -min    0 [all_inputs -no_clocks]
set_output_delay {*}$dsp_outside -max 2000 [all_outputs]
set_output_delay {*}$dsp_outside -min    0 [all_outputs]
