# Arucast-CFR top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 17000                        # the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5                    # the top's share of 3% per rail; each engine holds 0.5%

[routing]
top_layer = "M7"                     # the top routes on M7 over the engines
top_supply_layer = "M9"              # M8 and M9 carry power

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.941                    # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0                      # 500 MHz, asynchronous to clk_dsp
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "peak_*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_cycle"  # FIGURE samples_per_cycle, from the full-rate workload
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles" # FIGURE latency_cycles, from every run
max = 1200

[[goal]]
figure = "latency_spread_cycles"    # the latency is constant across runs
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "die_area_um2"             # the outline at RTL freeze, 992.47 x 145 um, from the engines' 52% start utilization
max = 144000
