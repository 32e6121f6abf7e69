# ----------------------------------------------------------------------------
# cfr_top.shift.sdc : scan shift mode of the top level
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_dsp -period 10000 [get_ports clk_dsp]
create_clock -name hclk    -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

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

# test_mode is high in test, so the reset synchronizers are bypassed and every
# clock gate is open for all chains to shift.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Ports on clk_dsp
# ============================================================================

# Chains 0 to 46 shift on clk_dsp and chain 47 on hclk
set dsp_scan_in   {}
set dsp_scan_out  {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend dsp_scan_in  "scan_in\[$chain\]"
    lappend dsp_scan_out "scan_out\[$chain\]"
}

# Every port takes the scan budget of 2 ns while shifting
source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set dsp_outside  [port_reference clk_dsp]
set dsp_inputs   [get_ports [concat s_axis_* $dsp_scan_in]]
set dsp_outputs  [get_ports [concat m_axis_* peak_* $dsp_scan_out]]

set_input_delay  {*}$dsp_outside -max 2000 $dsp_inputs
set_input_delay  {*}$dsp_outside -min    0 $dsp_inputs
set_output_delay {*}$dsp_outside -max 2000 $dsp_outputs
set_output_delay {*}$dsp_outside -min    0 $dsp_outputs

# ============================================================================
# Ports on hclk
# ============================================================================

set host_outside [port_reference hclk]
set host_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[47]}]
set host_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[47]}]

set_input_delay  {*}$host_outside -max 2000 $host_inputs
set_input_delay  {*}$host_outside -min    0 $host_inputs
set_output_delay {*}$host_outside -max 2000 $host_outputs
set_output_delay {*}$host_outside -min    0 $host_outputs

# ============================================================================
# Resets
# ============================================================================

# The tester holds both resets inactive while shifting. With the synchronizers
# bypassed they reach the reset pins directly, and keep a bound of one shift
# period as asynchronous inputs.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_dsp_n hresetn}]
set_false_path -hold -from [get_ports {rst_dsp_n hresetn}]

# ============================================================================
# Crossings between hclk and clk_dsp
# ============================================================================

# The shift clocks stay asynchronous, and no chain crosses between them. The
# functional crossings keep a bound of one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk]    -to [get_clocks clk_dsp]
set_false_path -hold                      -from [get_clocks hclk]    -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold                      -from [get_clocks clk_dsp] -to [get_clocks hclk]
