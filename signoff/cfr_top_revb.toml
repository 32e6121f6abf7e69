# ----------------------------------------------------------------------------
# cfr_top_revb.toml : sign-off configuration of the top level, revision B
# ----------------------------------------------------------------------------

# The bumps belong to the chip, so revision B is fed at revision A's points
include = ["signoff/cfr_top_revb.limits.toml", "signoff/cfr_top.power.toml"]
design  = "designs/cfr_top.json"

# Eight engines and the top come to about 420,000 cells, so every tool's
# time-out is stretched
patience = 4

[vars]
port_reference = "build/flow/cfr_top_revb/port_reference.tcl"
engine_views = "build/flow/cfr_engine_revb/handoff"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cfr_top.func.sdc"]
vars = { PORT_REFERENCE = "$port_reference" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfr_top.shift.sdc"]
vars = { PORT_REFERENCE = "$port_reference" }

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

# Revision B's engine, hardened and signed off at its own level. Its
# sign-off run is named, since revision A's engine has the same cell name.
[[macro]]
name   = "cfr_engine"
lef    = "$engine_views/cfr_engine.lef"
gds    = "$engine_views/cfr_engine.gds"
lib    = { slow = "$engine_views/cfr_engine_slow.lib", typical = "$engine_views/cfr_engine_typical.lib", fast = "$engine_views/cfr_engine_fast.lib" }
report = "build/signoff/cfr_engine_revb/report.json"

# ============================================================================
# Built files
# ============================================================================

# Revision B lays out revision A's synthesized netlist, so equivalence is
# proved against that netlist
[files]
synth = "build/flow/cfr_top/synth.v"
odb   = "build/flow/cfr_top_revb/final.odb"
gds   = "build/flow/cfr_top_revb/final.gds"

# ============================================================================
# Revision A
# ============================================================================

# Beside the proof, the netlist is held to revision A's synthesized one,
# from which only sizes and buffers may differ. The flops and the scan
# outputs are left out, because scan is inserted at layout.
[frozen]
start  = "build/flow/cfr_top/synth.v"
keep   = ["ports", "logic"]
except = ["*_reg", "scan_out*"]
reason = "every flop is swapped to its scan twin and the chains are stitched to the scan outputs after synthesis"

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
# Structure
# ============================================================================

# An AHB-Lite slave of single word transfers needs neither the burst kind
# nor the protection, and tells a transfer from idle by htrans[1] alone
# (interface specification, section 4)
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that a single-transfer slave does not use"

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

# The AHB master releases hresetn on hclk, so the response registers take
# it raw and capture a transfer in the first cycle after the release.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_host.data_phase_reg", "u_host.ahb_hreadyout_reg", "u_host.ahb_hresp_reg", "u_host.ahb_hrdata[*]_reg"]
modes  = ["func"]
reason = "released synchronously to hclk by the AHB master, and bounded in the SDC"

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n", "hresetn"]
modes  = ["func"]
reason = "asserted asynchronously at the first stage of cfr_reset_sync and released through it"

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

[power]
workload = "test=workload"

# ============================================================================
# Hand-off views
# ============================================================================

# The committed views are the ones that make handoff wrote in the run named
# in views/README.rst, and must equal those that each run rebuilds
[[rebuilt]]
committed = "views/cfr_top_revb/cfr_top.lef"
built     = "build/flow/cfr_top_revb/handoff/cfr_top.lef"

[[rebuilt]]
committed = "views/cfr_top_revb/cfr_top_*.lib"
built     = "build/flow/cfr_top_revb/handoff/cfr_top_*.lib"
