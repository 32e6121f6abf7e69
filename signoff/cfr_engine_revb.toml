# ----------------------------------------------------------------------------
# cfr_engine_revb.toml : sign-off configuration of the engine, revision B
# ----------------------------------------------------------------------------

include = "signoff/cfr_engine_revb.limits.toml"
design  = "designs/cfr_engine.json"

# The register that the port budgets hang on, recorded by the tree stage
[vars]
port_reference = "build/flow/cfr_engine_revb/port_reference.tcl"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cfr_engine.func.sdc"]
vars = { PORT_REFERENCE = "$port_reference" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfr_engine.shift.sdc"]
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

# ============================================================================
# Built files
# ============================================================================

# Revision B lays out revision A's synthesized netlist, so equivalence is
# proved against that netlist
[files]
synth = "build/flow/cfr_engine/synth.v"
odb   = "build/flow/cfr_engine_revb/final.odb"
gds   = "build/flow/cfr_engine_revb/final.gds"

# ============================================================================
# Revision A
# ============================================================================

# Beside the proof, the netlist is held to revision A's synthesized one,
# from which only sizes and buffers may differ. The flops and the scan
# outputs are left out, because scan is inserted at layout.
[frozen]
start  = "build/flow/cfr_engine/synth.v"
keep   = ["ports", "logic"]
except = ["*_reg", "scan_out*"]
reason = "every flop is swapped to its scan twin and the chains are stitched to the scan outputs after synthesis"

# ============================================================================
# Port budgets
# ============================================================================

# The engine's share of the spine's cycle, as derived in its SDC. Shift
# delays of 2 ns lie within these bounds too.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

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

# The engine is tested in place, so its activity comes from the top's
# workload run. It is fed over all its M6 supply pins.
[power]
workload = "test=workload"

# ============================================================================
# Hand-off views
# ============================================================================

# The committed views are the ones that make handoff-engine-revb wrote in
# the run named in views/README.rst, and must equal those that each run
# rebuilds
[[rebuilt]]
committed = "views/cfr_engine_revb/cfr_engine.lef"
built     = "build/flow/cfr_engine_revb/handoff/cfr_engine.lef"

[[rebuilt]]
committed = "views/cfr_engine_revb/cfr_engine_*.lib"
built     = "build/flow/cfr_engine_revb/handoff/cfr_engine_*.lib"
