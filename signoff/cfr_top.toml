# ----------------------------------------------------------------------------
# cfr_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/cfr_top.limits.toml"
design  = "designs/cfr_top.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cfr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfr_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The platform's model of fakeram_256x64 ORs writes, and fakeram7_64x28 has
# none, so both use the project's models. Their views are typical only.
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["tb/models/fakeram7_64x28.sv"]

# The engine partition, hardened at its own level
[[macro]]
name = "cfr_engine"
lef  = "build/flow/cfr_engine/cfr_engine.lef"
gds  = "build/flow/cfr_engine/cfr_engine.gds"
lib  = { slow = "build/flow/cfr_engine/cfr_engine_slow.lib", typical = "build/flow/cfr_engine/cfr_engine_typical.lib", fast = "build/flow/cfr_engine/cfr_engine_fast.lib" }

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/flow/cfr_top/synth.v"
odb   = "build/flow/cfr_top/final.odb"
gds   = "build/flow/cfr_top/final.gds"

# ============================================================================
# Port budgets beside the specification's
# ============================================================================

# In function the scan inputs keep the stream and AHB input budgets
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.330]

# In shift every port is timed at 2 ns against its own clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.host_write_toggle_reg", "u_host.host_read_toggle_reg"]
reason = "request toggles, taken into clk_dsp through cfr_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dsp_control.dsp_write_toggle_reg", "u_dsp_control.dsp_read_toggle_reg", "u_dsp_control.dsp_in_reset_reg"]
reason = "acknowledge toggles and the stretched DSP reset state, taken into hclk through cfr_sync"

# host_in_reset is set by the host reset itself, so it crosses as a reset
[[crossing]]
scheme = "reset"
from   = ["u_host.host_in_reset_reg"]
reason = "the host reset state, taken into clk_dsp through cfr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_host.host_address[*]_reg", "u_host.host_write_data[*]_reg"]
reason = "held while a request is pending and taken when its synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_dsp_control.dsp_error_reg", "u_dsp_control.dsp_read_data[*]_reg"]
reason = "held while an acknowledge is pending and taken when its synchronized toggle changes"

# The AHB master releases hresetn on hclk, so the address-phase registers
# take it raw and capture a transfer in the first cycle after the release.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_host.access_valid_reg", "u_host.ahb_hreadyout_reg", "u_host.ahb_hresp_reg", "u_host.ahb_hrdata[*]_reg"]
modes  = ["func"]
reason = "released synchronously to hclk by the AHB master, and bounded in the SDC"

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n", "hresetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through cfr_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_dsp_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester holds both resets directly"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops are swapped and stitched by placement, after synthesis"

# ============================================================================
# Power
# ============================================================================

# Bump pads of 16 um stand on columns at x = 25 + 25k um, in rows at y = 34
# and 84 um, alternating VDD and VSS, so each rail has a pad every 50 um.
# Each pad feeds its rail's M9 strap under it (VDD at x - 4, VSS at x + 4)
# at three points along the pad.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9",  21.0, 28.0], ["M9",  21.0, 34.0], ["M9",  21.0, 40.0],
  ["M9",  46.0, 78.0], ["M9",  46.0, 84.0], ["M9",  46.0, 90.0],
  ["M9",  71.0, 28.0], ["M9",  71.0, 34.0], ["M9",  71.0, 40.0],
  ["M9",  96.0, 78.0], ["M9",  96.0, 84.0], ["M9",  96.0, 90.0],
  ["M9", 121.0, 28.0], ["M9", 121.0, 34.0], ["M9", 121.0, 40.0],
  ["M9", 146.0, 78.0], ["M9", 146.0, 84.0], ["M9", 146.0, 90.0],
  ["M9", 171.0, 28.0], ["M9", 171.0, 34.0], ["M9", 171.0, 40.0],
  ["M9", 196.0, 78.0], ["M9", 196.0, 84.0], ["M9", 196.0, 90.0],
  ["M9", 221.0, 28.0], ["M9", 221.0, 34.0], ["M9", 221.0, 40.0],
  ["M9", 246.0, 78.0], ["M9", 246.0, 84.0], ["M9", 246.0, 90.0],
  ["M9", 271.0, 28.0], ["M9", 271.0, 34.0], ["M9", 271.0, 40.0],
  ["M9", 296.0, 78.0], ["M9", 296.0, 84.0], ["M9", 296.0, 90.0],
  ["M9", 321.0, 28.0], ["M9", 321.0, 34.0], ["M9", 321.0, 40.0],
  ["M9", 346.0, 78.0], ["M9", 346.0, 84.0], ["M9", 346.0, 90.0],
  ["M9", 371.0, 28.0], ["M9", 371.0, 34.0], ["M9", 371.0, 40.0],
  ["M9", 396.0, 78.0], ["M9", 396.0, 84.0], ["M9", 396.0, 90.0],
  ["M9", 421.0, 28.0], ["M9", 421.0, 34.0], ["M9", 421.0, 40.0],
  ["M9", 446.0, 78.0], ["M9", 446.0, 84.0], ["M9", 446.0, 90.0],
  ["M9", 471.0, 28.0], ["M9", 471.0, 34.0], ["M9", 471.0, 40.0],
  ["M9", 496.0, 78.0], ["M9", 496.0, 84.0], ["M9", 496.0, 90.0],
  ["M9", 521.0, 28.0], ["M9", 521.0, 34.0], ["M9", 521.0, 40.0],
  ["M9", 546.0, 78.0], ["M9", 546.0, 84.0], ["M9", 546.0, 90.0],
  ["M9", 571.0, 28.0], ["M9", 571.0, 34.0], ["M9", 571.0, 40.0],
  ["M9", 596.0, 78.0], ["M9", 596.0, 84.0], ["M9", 596.0, 90.0],
  ["M9", 621.0, 28.0], ["M9", 621.0, 34.0], ["M9", 621.0, 40.0],
  ["M9", 646.0, 78.0], ["M9", 646.0, 84.0], ["M9", 646.0, 90.0],
  ["M9", 671.0, 28.0], ["M9", 671.0, 34.0], ["M9", 671.0, 40.0],
  ["M9", 696.0, 78.0], ["M9", 696.0, 84.0], ["M9", 696.0, 90.0],
  ["M9", 721.0, 28.0], ["M9", 721.0, 34.0], ["M9", 721.0, 40.0],
  ["M9", 746.0, 78.0], ["M9", 746.0, 84.0], ["M9", 746.0, 90.0],
  ["M9", 771.0, 28.0], ["M9", 771.0, 34.0], ["M9", 771.0, 40.0],
  ["M9", 796.0, 78.0], ["M9", 796.0, 84.0], ["M9", 796.0, 90.0]
]
sources.VSS = [
  ["M9",  29.0, 78.0], ["M9",  29.0, 84.0], ["M9",  29.0, 90.0],
  ["M9",  54.0, 28.0], ["M9",  54.0, 34.0], ["M9",  54.0, 40.0],
  ["M9",  79.0, 78.0], ["M9",  79.0, 84.0], ["M9",  79.0, 90.0],
  ["M9", 104.0, 28.0], ["M9", 104.0, 34.0], ["M9", 104.0, 40.0],
  ["M9", 129.0, 78.0], ["M9", 129.0, 84.0], ["M9", 129.0, 90.0],
  ["M9", 154.0, 28.0], ["M9", 154.0, 34.0], ["M9", 154.0, 40.0],
  ["M9", 179.0, 78.0], ["M9", 179.0, 84.0], ["M9", 179.0, 90.0],
  ["M9", 204.0, 28.0], ["M9", 204.0, 34.0], ["M9", 204.0, 40.0],
  ["M9", 229.0, 78.0], ["M9", 229.0, 84.0], ["M9", 229.0, 90.0],
  ["M9", 254.0, 28.0], ["M9", 254.0, 34.0], ["M9", 254.0, 40.0],
  ["M9", 279.0, 78.0], ["M9", 279.0, 84.0], ["M9", 279.0, 90.0],
  ["M9", 304.0, 28.0], ["M9", 304.0, 34.0], ["M9", 304.0, 40.0],
  ["M9", 329.0, 78.0], ["M9", 329.0, 84.0], ["M9", 329.0, 90.0],
  ["M9", 354.0, 28.0], ["M9", 354.0, 34.0], ["M9", 354.0, 40.0],
  ["M9", 379.0, 78.0], ["M9", 379.0, 84.0], ["M9", 379.0, 90.0],
  ["M9", 404.0, 28.0], ["M9", 404.0, 34.0], ["M9", 404.0, 40.0],
  ["M9", 429.0, 78.0], ["M9", 429.0, 84.0], ["M9", 429.0, 90.0],
  ["M9", 454.0, 28.0], ["M9", 454.0, 34.0], ["M9", 454.0, 40.0],
  ["M9", 479.0, 78.0], ["M9", 479.0, 84.0], ["M9", 479.0, 90.0],
  ["M9", 504.0, 28.0], ["M9", 504.0, 34.0], ["M9", 504.0, 40.0],
  ["M9", 529.0, 78.0], ["M9", 529.0, 84.0], ["M9", 529.0, 90.0],
  ["M9", 554.0, 28.0], ["M9", 554.0, 34.0], ["M9", 554.0, 40.0],
  ["M9", 579.0, 78.0], ["M9", 579.0, 84.0], ["M9", 579.0, 90.0],
  ["M9", 604.0, 28.0], ["M9", 604.0, 34.0], ["M9", 604.0, 40.0],
  ["M9", 629.0, 78.0], ["M9", 629.0, 84.0], ["M9", 629.0, 90.0],
  ["M9", 654.0, 28.0], ["M9", 654.0, 34.0], ["M9", 654.0, 40.0],
  ["M9", 679.0, 78.0], ["M9", 679.0, 84.0], ["M9", 679.0, 90.0],
  ["M9", 704.0, 28.0], ["M9", 704.0, 34.0], ["M9", 704.0, 40.0],
  ["M9", 729.0, 78.0], ["M9", 729.0, 84.0], ["M9", 729.0, 90.0],
  ["M9", 754.0, 28.0], ["M9", 754.0, 34.0], ["M9", 754.0, 40.0],
  ["M9", 779.0, 78.0], ["M9", 779.0, 84.0], ["M9", 779.0, 90.0],
  ["M9", 804.0, 28.0], ["M9", 804.0, 34.0], ["M9", 804.0, 40.0]
]
