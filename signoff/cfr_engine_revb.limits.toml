# Arucast-CFR engine partition, revision B: the specification's limits.
# Revision B implements revision A's frozen netlist in the shorter outline;
# clock, budgets, Vt mix and latency stay as they are.
kind = "block"
kit = "asap7"
cells = 26000                        # the planned 26,000 cells of one engine

[limits]
ir_drop_pct = 0.5                    # the engine's share of 3% per rail; the top holds 2.5%

[routing]
top_layer = "M6"                     # engines route on M1 to M6
top_supply_layer = "M6"              # M7 and above belong to the top

[power.macro_mw]
fakeram_256x64 = 2.5
fakeram7_64x28 = 0.6

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.941                    # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"             # the engine loses the 10.15 um strip (7% of the 145 um die): at most 111.1 x 118.85 um
max = 13204
