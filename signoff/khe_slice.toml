# ===========================================================================
# khe_slice.toml : sign-off configuration of the slice
# ===========================================================================

include = "signoff/khe_slice.limits.toml"
design  = "designs/khe_slice.json"

# Layout stage that the run reads; -D stage=3_place judges the placed design
[vars]
stage = "6_final"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/khe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/khe_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/khe_slice_capture.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The top keeps 350 ps of each spine path, so the slice sees 650 ps outside
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# The kit characterises its SRAMs at typical only. The slow and fast views
# are scaled from it by the kit set-up, with the ratios of its own flops'
# clock-to-output arcs between corners.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib   = { slow = "build/kit/fakeram_256x64_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "build/kit/fakeram_256x64_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib   = { slow = "build/kit/fakeram_256x128_slow.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "build/kit/fakeram_256x128_fast.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Activity of the sustained workload, between the figures that the bench
# prints at its start and end
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ---------------------------------------------------------------------------
# Products of the flow
# ---------------------------------------------------------------------------

[files]
synth = "build/khe_slice/synth/khe_slice.v"
def   = "build/khe_slice/orfs/results/asap7/khe_slice/base/$stage.def"
gds   = "build/khe_slice/orfs/results/asap7/khe_slice/base/6_final.gds"
