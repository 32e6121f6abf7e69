# ----------------------------------------------------------------------------
# cfr_top.func.sdc : functional mode of the top level
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_dsp -period  941 [get_ports clk_dsp]
create_clock -name hclk    -period 2000 [get_ports hclk]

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

# scan_en is low in function, so every scan flop takes its functional input.
# The flow releases it while it repairs nets and hold.
set_case_analysis 0 [get_ports scan_en]

# test_mode is low in function, so the reset synchronizers are in use and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]

# Timing views are written with ::clock_port_undriven set, because
# write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::clock_port_undriven] || !$::clock_port_undriven} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports {clk_dsp hclk}]
}

set_load 10 [all_outputs]

# ============================================================================
# Stream and peak-count ports (clk_dsp)
# ============================================================================

source /opt/signoff/sdc.tcl
source constraints/port_reference.tcl
set dsp_outside [port_reference clk_dsp]

set_input_delay  {*}$dsp_outside -max 330 [get_ports s_axis_*]
set_input_delay  {*}$dsp_outside -min   0 [get_ports s_axis_*]
set_output_delay {*}$dsp_outside -max 380 [get_ports m_axis_*]
set_output_delay {*}$dsp_outside -min   0 [get_ports m_axis_*]
set_output_delay {*}$dsp_outside -max 420 [get_ports peak_*]
set_output_delay {*}$dsp_outside -min   0 [get_ports peak_*]

# ============================================================================
# AHB-Lite ports (hclk)
# ============================================================================

set host_outside  [port_reference hclk]
set host_inputs   [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set host_outputs  [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

set_input_delay  {*}$host_outside -max 1000 $host_inputs
set_input_delay  {*}$host_outside -min    0 $host_inputs
set_output_delay {*}$host_outside -max 1000 $host_outputs
set_output_delay {*}$host_outside -min    0 $host_outputs

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 46 shift on clk_dsp and chain 47 on hclk
set dsp_scan_in   {}
set dsp_scan_out  {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend dsp_scan_in  "scan_in\[$chain\]"
    lappend dsp_scan_out "scan_out\[$chain\]"
}
set dsp_scan_in   [get_ports $dsp_scan_in]
set dsp_scan_out  [get_ports $dsp_scan_out]
set host_scan_in  [get_ports {scan_in[47]}]
set host_scan_out [get_ports {scan_out[47]}]

set_input_delay {*}$dsp_outside  -max  330 $dsp_scan_in
set_input_delay {*}$dsp_outside  -min    0 $dsp_scan_in
set_input_delay {*}$host_outside -max 1000 $host_scan_in
set_input_delay {*}$host_outside -min    0 $host_scan_in

# In function the last flop of each chain still drives scan_out, and nothing
# outside samples it. A bound of one clk_dsp period from the flop's clock pin
# keeps these outputs timed without a port budget; the tree's latency of
# about 600 ps is left out because no register receives them.
set_max_delay -ignore_clock_latency 941 -to [concat $dsp_scan_out $host_scan_out]

# ============================================================================
# Resets
# ============================================================================

# With test_mode low, rst_dsp_n reaches only the asynchronous clears of the
# first stages of the two DSP reset synchronizers. Their second stages are
# plain registers that retime both edges, so no D input sees the raw reset.
# The bound of one clk_dsp period keeps its arrival at those clears within a
# cycle.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]

# hresetn is released on hclk by the AHB master and reaches the response
# registers directly. The bound leaves the master 1000 ps of the cycle, as on
# every other AHB input.
set_max_delay -ignore_clock_latency 1000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# ============================================================================
# Crossings between hclk and clk_dsp
# ============================================================================

# The clocks are asynchronous. Toggles cross through two-flop synchronizers, and
# the held words that they qualify are stable while a toggle is pending. Each
# crossing is bounded to one period of its capturing clock, so held data has
# settled before the synchronized toggle selects it.
set_max_delay -ignore_clock_latency  941 -from [get_clocks hclk]    -to [get_clocks clk_dsp]
set_false_path -hold                     -from [get_clocks hclk]    -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency 2000 -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold                     -from [get_clocks clk_dsp] -to [get_clocks hclk]
