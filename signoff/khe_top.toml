# ===========================================================================
# khe_top.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/khe_top.limits.toml"
design  = "designs/khe_top.json"

# Layout stage that the run reads; -D stage=3_place judges the placed design
[vars]
stage = "6_final"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/khe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/khe_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/khe_top_capture.sdc"]

# ---------------------------------------------------------------------------
# Port budget of the fabric reset
# ---------------------------------------------------------------------------

# hresetn is released on an hclk edge and resets the fabric registers
# synchronously, so it carries the bus inputs' budget
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 0.900]

# ---------------------------------------------------------------------------
# Hardened slice and memories
# ---------------------------------------------------------------------------

[[macro]]
name = "khe_slice"
lef  = "build/khe_slice/abstract/khe_slice.lef"
gds  = "build/khe_slice/orfs/results/asap7/khe_slice/base/6_final.gds"
lib  = { slow = "build/khe_slice/abstract/khe_slice_slow.lib", typical = "build/khe_slice/abstract/khe_slice_typ.lib", fast = "build/khe_slice/abstract/khe_slice_fast.lib" }
report = "build/khe_slice/signoff/report.json"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "the slave answers every transfer alike, whatever its burst type or protection, so it reads neither"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are both transfers and IDLE and BUSY both get a zero-wait OKAY, so htrans[1] alone decides; synthesis drops bit 0"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement, from each slice's scan output through a segment of the top's flops"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# Core reset in test modes passes the synchronizer bypass
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in scan mode the core reset synchronizer passes its reset pin straight through, so the tester drives the reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset enters a two-flop synchronizer that synchronizes both edges; hresetn is released on an hclk edge and is timed as a synchronous input"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fabric.request*", "u_cdc_core.acknowledge*"]
reason = "four-phase request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.core_reset_n*", "u_core_regs.overflow_any*"]
reason = "core reset state and the overflow summary are levels, read in the fabric domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fabric.payload*", "u_cdc_core.response_*"]
reason = "payload and response are loaded before the request or acknowledge rises and held stable while it is up; the receiver loads them only after the synchronized edge"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Activity of the sustained workload, between the figures that the bench
# prints at its start and end
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Supplies are fed only where the chip's straps cross the top's M7 straps,
# every 40 um along each strap. The points come from the routed top's grid
# by scripts/feed_points.py and must be written again when the outline or
# the strap grid changes.
sources.VDD = [
  ["M7", 10.320, 20.0], ["M7", 10.320, 60.0], ["M7", 10.320, 100.0], ["M7", 10.320, 140.0], ["M7", 10.320, 180.0], ["M7", 10.320, 220.0], ["M7", 10.320, 260.0], ["M7", 10.320, 300.0], ["M7", 10.320, 340.0], ["M7", 10.320, 380.0], ["M7", 10.320, 420.0], ["M7", 10.320, 460.0], ["M7", 10.320, 500.0], ["M7", 10.320, 540.0], ["M7", 10.320, 580.0], ["M7", 10.320, 620.0], ["M7", 10.320, 660.0], ["M7", 10.320, 700.0], ["M7", 10.320, 740.0], ["M7", 10.320, 780.0],
  ["M7", 21.200, 20.0], ["M7", 21.200, 60.0], ["M7", 21.200, 100.0], ["M7", 21.200, 140.0], ["M7", 21.200, 180.0], ["M7", 21.200, 220.0], ["M7", 21.200, 260.0], ["M7", 21.200, 300.0], ["M7", 21.200, 340.0], ["M7", 21.200, 380.0], ["M7", 21.200, 420.0], ["M7", 21.200, 460.0], ["M7", 21.200, 500.0], ["M7", 21.200, 540.0], ["M7", 21.200, 580.0], ["M7", 21.200, 620.0], ["M7", 21.200, 660.0], ["M7", 21.200, 700.0], ["M7", 21.200, 740.0], ["M7", 21.200, 780.0],
  ["M7", 32.080, 20.0], ["M7", 32.080, 60.0], ["M7", 32.080, 100.0], ["M7", 32.080, 140.0], ["M7", 32.080, 180.0], ["M7", 32.080, 220.0], ["M7", 32.080, 260.0], ["M7", 32.080, 300.0], ["M7", 32.080, 340.0], ["M7", 32.080, 380.0], ["M7", 32.080, 420.0], ["M7", 32.080, 460.0], ["M7", 32.080, 500.0], ["M7", 32.080, 540.0], ["M7", 32.080, 580.0], ["M7", 32.080, 620.0], ["M7", 32.080, 660.0], ["M7", 32.080, 700.0], ["M7", 32.080, 740.0], ["M7", 32.080, 780.0],
  ["M7", 42.960, 20.0], ["M7", 42.960, 60.0], ["M7", 42.960, 100.0], ["M7", 42.960, 140.0], ["M7", 42.960, 180.0], ["M7", 42.960, 220.0], ["M7", 42.960, 260.0], ["M7", 42.960, 300.0], ["M7", 42.960, 340.0], ["M7", 42.960, 380.0], ["M7", 42.960, 420.0], ["M7", 42.960, 460.0], ["M7", 42.960, 500.0], ["M7", 42.960, 540.0], ["M7", 42.960, 580.0], ["M7", 42.960, 620.0], ["M7", 42.960, 660.0], ["M7", 42.960, 700.0], ["M7", 42.960, 740.0], ["M7", 42.960, 780.0],
  ["M7", 53.840, 20.0], ["M7", 53.840, 60.0], ["M7", 53.840, 100.0], ["M7", 53.840, 140.0], ["M7", 53.840, 180.0], ["M7", 53.840, 220.0], ["M7", 53.840, 260.0], ["M7", 53.840, 300.0], ["M7", 53.840, 340.0], ["M7", 53.840, 380.0], ["M7", 53.840, 420.0], ["M7", 53.840, 460.0], ["M7", 53.840, 500.0], ["M7", 53.840, 540.0], ["M7", 53.840, 580.0], ["M7", 53.840, 620.0], ["M7", 53.840, 660.0], ["M7", 53.840, 700.0], ["M7", 53.840, 740.0], ["M7", 53.840, 780.0],
  ["M7", 64.720, 20.0], ["M7", 64.720, 60.0], ["M7", 64.720, 100.0], ["M7", 64.720, 140.0], ["M7", 64.720, 180.0], ["M7", 64.720, 220.0], ["M7", 64.720, 260.0], ["M7", 64.720, 300.0], ["M7", 64.720, 340.0], ["M7", 64.720, 380.0], ["M7", 64.720, 420.0], ["M7", 64.720, 460.0], ["M7", 64.720, 500.0], ["M7", 64.720, 540.0], ["M7", 64.720, 580.0], ["M7", 64.720, 620.0], ["M7", 64.720, 660.0], ["M7", 64.720, 700.0], ["M7", 64.720, 740.0], ["M7", 64.720, 780.0],
  ["M7", 75.600, 20.0], ["M7", 75.600, 60.0], ["M7", 75.600, 100.0], ["M7", 75.600, 140.0], ["M7", 75.600, 180.0], ["M7", 75.600, 220.0], ["M7", 75.600, 260.0], ["M7", 75.600, 300.0], ["M7", 75.600, 340.0], ["M7", 75.600, 380.0], ["M7", 75.600, 420.0], ["M7", 75.600, 460.0], ["M7", 75.600, 500.0], ["M7", 75.600, 540.0], ["M7", 75.600, 580.0], ["M7", 75.600, 620.0], ["M7", 75.600, 660.0], ["M7", 75.600, 700.0], ["M7", 75.600, 740.0], ["M7", 75.600, 780.0],
  ["M7", 86.480, 20.0], ["M7", 86.480, 60.0], ["M7", 86.480, 100.0], ["M7", 86.480, 140.0], ["M7", 86.480, 180.0], ["M7", 86.480, 220.0], ["M7", 86.480, 260.0], ["M7", 86.480, 300.0], ["M7", 86.480, 340.0], ["M7", 86.480, 380.0], ["M7", 86.480, 420.0], ["M7", 86.480, 460.0], ["M7", 86.480, 500.0], ["M7", 86.480, 540.0], ["M7", 86.480, 580.0], ["M7", 86.480, 620.0], ["M7", 86.480, 660.0], ["M7", 86.480, 700.0], ["M7", 86.480, 740.0], ["M7", 86.480, 780.0],
  ["M7", 97.360, 20.0], ["M7", 97.360, 60.0], ["M7", 97.360, 100.0], ["M7", 97.360, 140.0], ["M7", 97.360, 180.0], ["M7", 97.360, 220.0], ["M7", 97.360, 260.0], ["M7", 97.360, 300.0], ["M7", 97.360, 340.0], ["M7", 97.360, 380.0], ["M7", 97.360, 420.0], ["M7", 97.360, 460.0], ["M7", 97.360, 500.0], ["M7", 97.360, 540.0], ["M7", 97.360, 580.0], ["M7", 97.360, 620.0], ["M7", 97.360, 660.0], ["M7", 97.360, 700.0], ["M7", 97.360, 740.0], ["M7", 97.360, 780.0],
  ["M7", 108.240, 20.0], ["M7", 108.240, 60.0], ["M7", 108.240, 100.0], ["M7", 108.240, 140.0], ["M7", 108.240, 180.0], ["M7", 108.240, 220.0], ["M7", 108.240, 260.0], ["M7", 108.240, 300.0], ["M7", 108.240, 340.0], ["M7", 108.240, 380.0], ["M7", 108.240, 420.0], ["M7", 108.240, 460.0], ["M7", 108.240, 500.0], ["M7", 108.240, 540.0], ["M7", 108.240, 580.0], ["M7", 108.240, 620.0], ["M7", 108.240, 660.0], ["M7", 108.240, 700.0], ["M7", 108.240, 740.0], ["M7", 108.240, 780.0],
  ["M7", 119.120, 20.0], ["M7", 119.120, 60.0], ["M7", 119.120, 100.0], ["M7", 119.120, 140.0], ["M7", 119.120, 180.0], ["M7", 119.120, 220.0], ["M7", 119.120, 260.0], ["M7", 119.120, 300.0], ["M7", 119.120, 340.0], ["M7", 119.120, 380.0], ["M7", 119.120, 420.0], ["M7", 119.120, 460.0], ["M7", 119.120, 500.0], ["M7", 119.120, 540.0], ["M7", 119.120, 580.0], ["M7", 119.120, 620.0], ["M7", 119.120, 660.0], ["M7", 119.120, 700.0], ["M7", 119.120, 740.0], ["M7", 119.120, 780.0],
  ["M7", 130.000, 20.0], ["M7", 130.000, 60.0], ["M7", 130.000, 100.0], ["M7", 130.000, 140.0], ["M7", 130.000, 180.0], ["M7", 130.000, 220.0], ["M7", 130.000, 260.0], ["M7", 130.000, 300.0], ["M7", 130.000, 340.0], ["M7", 130.000, 380.0], ["M7", 130.000, 420.0], ["M7", 130.000, 460.0], ["M7", 130.000, 500.0], ["M7", 130.000, 540.0], ["M7", 130.000, 580.0], ["M7", 130.000, 620.0], ["M7", 130.000, 660.0], ["M7", 130.000, 700.0], ["M7", 130.000, 740.0], ["M7", 130.000, 780.0],
  ["M7", 140.880, 20.0], ["M7", 140.880, 60.0], ["M7", 140.880, 100.0], ["M7", 140.880, 140.0], ["M7", 140.880, 180.0], ["M7", 140.880, 220.0], ["M7", 140.880, 260.0], ["M7", 140.880, 300.0], ["M7", 140.880, 340.0], ["M7", 140.880, 380.0], ["M7", 140.880, 420.0], ["M7", 140.880, 460.0], ["M7", 140.880, 500.0], ["M7", 140.880, 540.0], ["M7", 140.880, 580.0], ["M7", 140.880, 620.0], ["M7", 140.880, 660.0], ["M7", 140.880, 700.0], ["M7", 140.880, 740.0], ["M7", 140.880, 780.0],
  ["M7", 151.760, 20.0], ["M7", 151.760, 60.0], ["M7", 151.760, 100.0], ["M7", 151.760, 140.0], ["M7", 151.760, 180.0], ["M7", 151.760, 220.0], ["M7", 151.760, 260.0], ["M7", 151.760, 300.0], ["M7", 151.760, 340.0], ["M7", 151.760, 380.0], ["M7", 151.760, 420.0], ["M7", 151.760, 460.0], ["M7", 151.760, 500.0], ["M7", 151.760, 540.0], ["M7", 151.760, 580.0], ["M7", 151.760, 620.0], ["M7", 151.760, 660.0], ["M7", 151.760, 700.0], ["M7", 151.760, 740.0], ["M7", 151.760, 780.0],
  ["M7", 162.640, 20.0], ["M7", 162.640, 60.0], ["M7", 162.640, 100.0], ["M7", 162.640, 140.0], ["M7", 162.640, 180.0], ["M7", 162.640, 220.0], ["M7", 162.640, 260.0], ["M7", 162.640, 300.0], ["M7", 162.640, 340.0], ["M7", 162.640, 380.0], ["M7", 162.640, 420.0], ["M7", 162.640, 460.0], ["M7", 162.640, 500.0], ["M7", 162.640, 540.0], ["M7", 162.640, 580.0], ["M7", 162.640, 620.0], ["M7", 162.640, 660.0], ["M7", 162.640, 700.0], ["M7", 162.640, 740.0], ["M7", 162.640, 780.0],
  ["M7", 173.520, 20.0], ["M7", 173.520, 60.0], ["M7", 173.520, 100.0], ["M7", 173.520, 140.0], ["M7", 173.520, 180.0], ["M7", 173.520, 220.0], ["M7", 173.520, 260.0], ["M7", 173.520, 300.0], ["M7", 173.520, 340.0], ["M7", 173.520, 380.0], ["M7", 173.520, 420.0], ["M7", 173.520, 460.0], ["M7", 173.520, 500.0], ["M7", 173.520, 540.0], ["M7", 173.520, 580.0], ["M7", 173.520, 620.0], ["M7", 173.520, 660.0], ["M7", 173.520, 700.0], ["M7", 173.520, 740.0], ["M7", 173.520, 780.0],
  ["M7", 184.400, 20.0], ["M7", 184.400, 60.0], ["M7", 184.400, 100.0], ["M7", 184.400, 140.0], ["M7", 184.400, 180.0], ["M7", 184.400, 220.0], ["M7", 184.400, 260.0], ["M7", 184.400, 300.0], ["M7", 184.400, 340.0], ["M7", 184.400, 380.0], ["M7", 184.400, 420.0], ["M7", 184.400, 460.0], ["M7", 184.400, 500.0], ["M7", 184.400, 540.0], ["M7", 184.400, 580.0], ["M7", 184.400, 620.0], ["M7", 184.400, 660.0], ["M7", 184.400, 700.0], ["M7", 184.400, 740.0], ["M7", 184.400, 780.0],
  ["M7", 195.280, 20.0], ["M7", 195.280, 60.0], ["M7", 195.280, 100.0], ["M7", 195.280, 140.0], ["M7", 195.280, 180.0], ["M7", 195.280, 220.0], ["M7", 195.280, 260.0], ["M7", 195.280, 300.0], ["M7", 195.280, 340.0], ["M7", 195.280, 380.0], ["M7", 195.280, 420.0], ["M7", 195.280, 460.0], ["M7", 195.280, 500.0], ["M7", 195.280, 540.0], ["M7", 195.280, 580.0], ["M7", 195.280, 620.0], ["M7", 195.280, 660.0], ["M7", 195.280, 700.0], ["M7", 195.280, 740.0], ["M7", 195.280, 780.0],
  ["M7", 206.160, 20.0], ["M7", 206.160, 60.0], ["M7", 206.160, 100.0], ["M7", 206.160, 140.0], ["M7", 206.160, 180.0], ["M7", 206.160, 220.0], ["M7", 206.160, 260.0], ["M7", 206.160, 300.0], ["M7", 206.160, 340.0], ["M7", 206.160, 380.0], ["M7", 206.160, 420.0], ["M7", 206.160, 460.0], ["M7", 206.160, 500.0], ["M7", 206.160, 540.0], ["M7", 206.160, 580.0], ["M7", 206.160, 620.0], ["M7", 206.160, 660.0], ["M7", 206.160, 700.0], ["M7", 206.160, 740.0], ["M7", 206.160, 780.0],
  ["M7", 217.040, 20.0], ["M7", 217.040, 60.0], ["M7", 217.040, 100.0], ["M7", 217.040, 140.0], ["M7", 217.040, 180.0], ["M7", 217.040, 220.0], ["M7", 217.040, 260.0], ["M7", 217.040, 300.0], ["M7", 217.040, 340.0], ["M7", 217.040, 380.0], ["M7", 217.040, 420.0], ["M7", 217.040, 460.0], ["M7", 217.040, 500.0], ["M7", 217.040, 540.0], ["M7", 217.040, 580.0], ["M7", 217.040, 620.0], ["M7", 217.040, 660.0], ["M7", 217.040, 700.0], ["M7", 217.040, 740.0], ["M7", 217.040, 780.0],
  ["M7", 227.920, 20.0], ["M7", 227.920, 60.0], ["M7", 227.920, 100.0], ["M7", 227.920, 140.0], ["M7", 227.920, 180.0], ["M7", 227.920, 220.0], ["M7", 227.920, 260.0], ["M7", 227.920, 300.0], ["M7", 227.920, 340.0], ["M7", 227.920, 380.0], ["M7", 227.920, 420.0], ["M7", 227.920, 460.0], ["M7", 227.920, 500.0], ["M7", 227.920, 540.0], ["M7", 227.920, 580.0], ["M7", 227.920, 620.0], ["M7", 227.920, 660.0], ["M7", 227.920, 700.0], ["M7", 227.920, 740.0], ["M7", 227.920, 780.0],
  ["M7", 238.800, 20.0], ["M7", 238.800, 60.0], ["M7", 238.800, 100.0], ["M7", 238.800, 140.0], ["M7", 238.800, 180.0], ["M7", 238.800, 220.0], ["M7", 238.800, 260.0], ["M7", 238.800, 300.0], ["M7", 238.800, 340.0], ["M7", 238.800, 380.0], ["M7", 238.800, 420.0], ["M7", 238.800, 460.0], ["M7", 238.800, 500.0], ["M7", 238.800, 540.0], ["M7", 238.800, 580.0], ["M7", 238.800, 620.0], ["M7", 238.800, 660.0], ["M7", 238.800, 700.0], ["M7", 238.800, 740.0], ["M7", 238.800, 780.0],
  ["M7", 249.680, 20.0], ["M7", 249.680, 60.0], ["M7", 249.680, 100.0], ["M7", 249.680, 140.0], ["M7", 249.680, 180.0], ["M7", 249.680, 220.0], ["M7", 249.680, 260.0], ["M7", 249.680, 300.0], ["M7", 249.680, 340.0], ["M7", 249.680, 380.0], ["M7", 249.680, 420.0], ["M7", 249.680, 460.0], ["M7", 249.680, 500.0], ["M7", 249.680, 540.0], ["M7", 249.680, 580.0], ["M7", 249.680, 620.0], ["M7", 249.680, 660.0], ["M7", 249.680, 700.0], ["M7", 249.680, 740.0], ["M7", 249.680, 780.0],
  ["M7", 260.560, 20.0], ["M7", 260.560, 60.0], ["M7", 260.560, 100.0], ["M7", 260.560, 140.0], ["M7", 260.560, 180.0], ["M7", 260.560, 220.0], ["M7", 260.560, 260.0], ["M7", 260.560, 300.0], ["M7", 260.560, 340.0], ["M7", 260.560, 380.0], ["M7", 260.560, 420.0], ["M7", 260.560, 460.0], ["M7", 260.560, 500.0], ["M7", 260.560, 540.0], ["M7", 260.560, 580.0], ["M7", 260.560, 620.0], ["M7", 260.560, 660.0], ["M7", 260.560, 700.0], ["M7", 260.560, 740.0], ["M7", 260.560, 780.0],
  ["M7", 271.440, 20.0], ["M7", 271.440, 60.0], ["M7", 271.440, 100.0], ["M7", 271.440, 140.0], ["M7", 271.440, 180.0], ["M7", 271.440, 220.0], ["M7", 271.440, 260.0], ["M7", 271.440, 300.0], ["M7", 271.440, 340.0], ["M7", 271.440, 380.0], ["M7", 271.440, 420.0], ["M7", 271.440, 460.0], ["M7", 271.440, 500.0], ["M7", 271.440, 540.0], ["M7", 271.440, 580.0], ["M7", 271.440, 620.0], ["M7", 271.440, 660.0], ["M7", 271.440, 700.0], ["M7", 271.440, 740.0], ["M7", 271.440, 780.0],
  ["M7", 282.320, 20.0], ["M7", 282.320, 60.0], ["M7", 282.320, 100.0], ["M7", 282.320, 140.0], ["M7", 282.320, 180.0], ["M7", 282.320, 220.0], ["M7", 282.320, 260.0], ["M7", 282.320, 300.0], ["M7", 282.320, 340.0], ["M7", 282.320, 380.0], ["M7", 282.320, 420.0], ["M7", 282.320, 460.0], ["M7", 282.320, 500.0], ["M7", 282.320, 540.0], ["M7", 282.320, 580.0], ["M7", 282.320, 620.0], ["M7", 282.320, 660.0], ["M7", 282.320, 700.0], ["M7", 282.320, 740.0], ["M7", 282.320, 780.0],
  ["M7", 293.200, 20.0], ["M7", 293.200, 60.0], ["M7", 293.200, 100.0], ["M7", 293.200, 140.0], ["M7", 293.200, 180.0], ["M7", 293.200, 220.0], ["M7", 293.200, 260.0], ["M7", 293.200, 300.0], ["M7", 293.200, 340.0], ["M7", 293.200, 380.0], ["M7", 293.200, 420.0], ["M7", 293.200, 460.0], ["M7", 293.200, 500.0], ["M7", 293.200, 540.0], ["M7", 293.200, 580.0], ["M7", 293.200, 620.0], ["M7", 293.200, 660.0], ["M7", 293.200, 700.0], ["M7", 293.200, 740.0], ["M7", 293.200, 780.0],
  ["M7", 304.080, 20.0], ["M7", 304.080, 60.0], ["M7", 304.080, 100.0], ["M7", 304.080, 140.0], ["M7", 304.080, 180.0], ["M7", 304.080, 220.0], ["M7", 304.080, 260.0], ["M7", 304.080, 300.0], ["M7", 304.080, 340.0], ["M7", 304.080, 380.0], ["M7", 304.080, 420.0], ["M7", 304.080, 460.0], ["M7", 304.080, 500.0], ["M7", 304.080, 540.0], ["M7", 304.080, 580.0], ["M7", 304.080, 620.0], ["M7", 304.080, 660.0], ["M7", 304.080, 700.0], ["M7", 304.080, 740.0], ["M7", 304.080, 780.0],
]
sources.VSS = [
  ["M7", 3.216, 20.0], ["M7", 3.216, 60.0], ["M7", 3.216, 100.0], ["M7", 3.216, 140.0], ["M7", 3.216, 180.0], ["M7", 3.216, 220.0], ["M7", 3.216, 260.0], ["M7", 3.216, 300.0], ["M7", 3.216, 340.0], ["M7", 3.216, 380.0], ["M7", 3.216, 420.0], ["M7", 3.216, 460.0], ["M7", 3.216, 500.0], ["M7", 3.216, 540.0], ["M7", 3.216, 580.0], ["M7", 3.216, 620.0], ["M7", 3.216, 660.0], ["M7", 3.216, 700.0], ["M7", 3.216, 740.0], ["M7", 3.216, 780.0],
  ["M7", 4.880, 20.0], ["M7", 4.880, 60.0], ["M7", 4.880, 100.0], ["M7", 4.880, 140.0], ["M7", 4.880, 180.0], ["M7", 4.880, 220.0], ["M7", 4.880, 260.0], ["M7", 4.880, 300.0], ["M7", 4.880, 340.0], ["M7", 4.880, 380.0], ["M7", 4.880, 420.0], ["M7", 4.880, 460.0], ["M7", 4.880, 500.0], ["M7", 4.880, 540.0], ["M7", 4.880, 580.0], ["M7", 4.880, 620.0], ["M7", 4.880, 660.0], ["M7", 4.880, 700.0], ["M7", 4.880, 740.0], ["M7", 4.880, 780.0],
  ["M7", 15.760, 20.0], ["M7", 15.760, 60.0], ["M7", 15.760, 100.0], ["M7", 15.760, 140.0], ["M7", 15.760, 180.0], ["M7", 15.760, 220.0], ["M7", 15.760, 260.0], ["M7", 15.760, 300.0], ["M7", 15.760, 340.0], ["M7", 15.760, 380.0], ["M7", 15.760, 420.0], ["M7", 15.760, 460.0], ["M7", 15.760, 500.0], ["M7", 15.760, 540.0], ["M7", 15.760, 580.0], ["M7", 15.760, 620.0], ["M7", 15.760, 660.0], ["M7", 15.760, 700.0], ["M7", 15.760, 740.0], ["M7", 15.760, 780.0],
  ["M7", 26.640, 20.0], ["M7", 26.640, 60.0], ["M7", 26.640, 100.0], ["M7", 26.640, 140.0], ["M7", 26.640, 180.0], ["M7", 26.640, 220.0], ["M7", 26.640, 260.0], ["M7", 26.640, 300.0], ["M7", 26.640, 340.0], ["M7", 26.640, 380.0], ["M7", 26.640, 420.0], ["M7", 26.640, 460.0], ["M7", 26.640, 500.0], ["M7", 26.640, 540.0], ["M7", 26.640, 580.0], ["M7", 26.640, 620.0], ["M7", 26.640, 660.0], ["M7", 26.640, 700.0], ["M7", 26.640, 740.0], ["M7", 26.640, 780.0],
  ["M7", 37.520, 20.0], ["M7", 37.520, 60.0], ["M7", 37.520, 100.0], ["M7", 37.520, 140.0], ["M7", 37.520, 180.0], ["M7", 37.520, 220.0], ["M7", 37.520, 260.0], ["M7", 37.520, 300.0], ["M7", 37.520, 340.0], ["M7", 37.520, 380.0], ["M7", 37.520, 420.0], ["M7", 37.520, 460.0], ["M7", 37.520, 500.0], ["M7", 37.520, 540.0], ["M7", 37.520, 580.0], ["M7", 37.520, 620.0], ["M7", 37.520, 660.0], ["M7", 37.520, 700.0], ["M7", 37.520, 740.0], ["M7", 37.520, 780.0],
  ["M7", 48.400, 20.0], ["M7", 48.400, 60.0], ["M7", 48.400, 100.0], ["M7", 48.400, 140.0], ["M7", 48.400, 180.0], ["M7", 48.400, 220.0], ["M7", 48.400, 260.0], ["M7", 48.400, 300.0], ["M7", 48.400, 340.0], ["M7", 48.400, 380.0], ["M7", 48.400, 420.0], ["M7", 48.400, 460.0], ["M7", 48.400, 500.0], ["M7", 48.400, 540.0], ["M7", 48.400, 580.0], ["M7", 48.400, 620.0], ["M7", 48.400, 660.0], ["M7", 48.400, 700.0], ["M7", 48.400, 740.0], ["M7", 48.400, 780.0],
  ["M7", 59.280, 20.0], ["M7", 59.280, 60.0], ["M7", 59.280, 100.0], ["M7", 59.280, 140.0], ["M7", 59.280, 180.0], ["M7", 59.280, 220.0], ["M7", 59.280, 260.0], ["M7", 59.280, 300.0], ["M7", 59.280, 340.0], ["M7", 59.280, 380.0], ["M7", 59.280, 420.0], ["M7", 59.280, 460.0], ["M7", 59.280, 500.0], ["M7", 59.280, 540.0], ["M7", 59.280, 580.0], ["M7", 59.280, 620.0], ["M7", 59.280, 660.0], ["M7", 59.280, 700.0], ["M7", 59.280, 740.0], ["M7", 59.280, 780.0],
  ["M7", 70.160, 20.0], ["M7", 70.160, 60.0], ["M7", 70.160, 100.0], ["M7", 70.160, 140.0], ["M7", 70.160, 180.0], ["M7", 70.160, 220.0], ["M7", 70.160, 260.0], ["M7", 70.160, 300.0], ["M7", 70.160, 340.0], ["M7", 70.160, 380.0], ["M7", 70.160, 420.0], ["M7", 70.160, 460.0], ["M7", 70.160, 500.0], ["M7", 70.160, 540.0], ["M7", 70.160, 580.0], ["M7", 70.160, 620.0], ["M7", 70.160, 660.0], ["M7", 70.160, 700.0], ["M7", 70.160, 740.0], ["M7", 70.160, 780.0],
  ["M7", 81.040, 20.0], ["M7", 81.040, 60.0], ["M7", 81.040, 100.0], ["M7", 81.040, 140.0], ["M7", 81.040, 180.0], ["M7", 81.040, 220.0], ["M7", 81.040, 260.0], ["M7", 81.040, 300.0], ["M7", 81.040, 340.0], ["M7", 81.040, 380.0], ["M7", 81.040, 420.0], ["M7", 81.040, 460.0], ["M7", 81.040, 500.0], ["M7", 81.040, 540.0], ["M7", 81.040, 580.0], ["M7", 81.040, 620.0], ["M7", 81.040, 660.0], ["M7", 81.040, 700.0], ["M7", 81.040, 740.0], ["M7", 81.040, 780.0],
  ["M7", 91.920, 20.0], ["M7", 91.920, 60.0], ["M7", 91.920, 100.0], ["M7", 91.920, 140.0], ["M7", 91.920, 180.0], ["M7", 91.920, 220.0], ["M7", 91.920, 260.0], ["M7", 91.920, 300.0], ["M7", 91.920, 340.0], ["M7", 91.920, 380.0], ["M7", 91.920, 420.0], ["M7", 91.920, 460.0], ["M7", 91.920, 500.0], ["M7", 91.920, 540.0], ["M7", 91.920, 580.0], ["M7", 91.920, 620.0], ["M7", 91.920, 660.0], ["M7", 91.920, 700.0], ["M7", 91.920, 740.0], ["M7", 91.920, 780.0],
  ["M7", 102.800, 20.0], ["M7", 102.800, 60.0], ["M7", 102.800, 100.0], ["M7", 102.800, 140.0], ["M7", 102.800, 180.0], ["M7", 102.800, 220.0], ["M7", 102.800, 260.0], ["M7", 102.800, 300.0], ["M7", 102.800, 340.0], ["M7", 102.800, 380.0], ["M7", 102.800, 420.0], ["M7", 102.800, 460.0], ["M7", 102.800, 500.0], ["M7", 102.800, 540.0], ["M7", 102.800, 580.0], ["M7", 102.800, 620.0], ["M7", 102.800, 660.0], ["M7", 102.800, 700.0], ["M7", 102.800, 740.0], ["M7", 102.800, 780.0],
  ["M7", 113.680, 20.0], ["M7", 113.680, 60.0], ["M7", 113.680, 100.0], ["M7", 113.680, 140.0], ["M7", 113.680, 180.0], ["M7", 113.680, 220.0], ["M7", 113.680, 260.0], ["M7", 113.680, 300.0], ["M7", 113.680, 340.0], ["M7", 113.680, 380.0], ["M7", 113.680, 420.0], ["M7", 113.680, 460.0], ["M7", 113.680, 500.0], ["M7", 113.680, 540.0], ["M7", 113.680, 580.0], ["M7", 113.680, 620.0], ["M7", 113.680, 660.0], ["M7", 113.680, 700.0], ["M7", 113.680, 740.0], ["M7", 113.680, 780.0],
  ["M7", 124.560, 20.0], ["M7", 124.560, 60.0], ["M7", 124.560, 100.0], ["M7", 124.560, 140.0], ["M7", 124.560, 180.0], ["M7", 124.560, 220.0], ["M7", 124.560, 260.0], ["M7", 124.560, 300.0], ["M7", 124.560, 340.0], ["M7", 124.560, 380.0], ["M7", 124.560, 420.0], ["M7", 124.560, 460.0], ["M7", 124.560, 500.0], ["M7", 124.560, 540.0], ["M7", 124.560, 580.0], ["M7", 124.560, 620.0], ["M7", 124.560, 660.0], ["M7", 124.560, 700.0], ["M7", 124.560, 740.0], ["M7", 124.560, 780.0],
  ["M7", 135.440, 20.0], ["M7", 135.440, 60.0], ["M7", 135.440, 100.0], ["M7", 135.440, 140.0], ["M7", 135.440, 180.0], ["M7", 135.440, 220.0], ["M7", 135.440, 260.0], ["M7", 135.440, 300.0], ["M7", 135.440, 340.0], ["M7", 135.440, 380.0], ["M7", 135.440, 420.0], ["M7", 135.440, 460.0], ["M7", 135.440, 500.0], ["M7", 135.440, 540.0], ["M7", 135.440, 580.0], ["M7", 135.440, 620.0], ["M7", 135.440, 660.0], ["M7", 135.440, 700.0], ["M7", 135.440, 740.0], ["M7", 135.440, 780.0],
  ["M7", 146.320, 20.0], ["M7", 146.320, 60.0], ["M7", 146.320, 100.0], ["M7", 146.320, 140.0], ["M7", 146.320, 180.0], ["M7", 146.320, 220.0], ["M7", 146.320, 260.0], ["M7", 146.320, 300.0], ["M7", 146.320, 340.0], ["M7", 146.320, 380.0], ["M7", 146.320, 420.0], ["M7", 146.320, 460.0], ["M7", 146.320, 500.0], ["M7", 146.320, 540.0], ["M7", 146.320, 580.0], ["M7", 146.320, 620.0], ["M7", 146.320, 660.0], ["M7", 146.320, 700.0], ["M7", 146.320, 740.0], ["M7", 146.320, 780.0],
  ["M7", 157.200, 20.0], ["M7", 157.200, 60.0], ["M7", 157.200, 100.0], ["M7", 157.200, 140.0], ["M7", 157.200, 180.0], ["M7", 157.200, 220.0], ["M7", 157.200, 260.0], ["M7", 157.200, 300.0], ["M7", 157.200, 340.0], ["M7", 157.200, 380.0], ["M7", 157.200, 420.0], ["M7", 157.200, 460.0], ["M7", 157.200, 500.0], ["M7", 157.200, 540.0], ["M7", 157.200, 580.0], ["M7", 157.200, 620.0], ["M7", 157.200, 660.0], ["M7", 157.200, 700.0], ["M7", 157.200, 740.0], ["M7", 157.200, 780.0],
  ["M7", 168.080, 20.0], ["M7", 168.080, 60.0], ["M7", 168.080, 100.0], ["M7", 168.080, 140.0], ["M7", 168.080, 180.0], ["M7", 168.080, 220.0], ["M7", 168.080, 260.0], ["M7", 168.080, 300.0], ["M7", 168.080, 340.0], ["M7", 168.080, 380.0], ["M7", 168.080, 420.0], ["M7", 168.080, 460.0], ["M7", 168.080, 500.0], ["M7", 168.080, 540.0], ["M7", 168.080, 580.0], ["M7", 168.080, 620.0], ["M7", 168.080, 660.0], ["M7", 168.080, 700.0], ["M7", 168.080, 740.0], ["M7", 168.080, 780.0],
  ["M7", 178.960, 20.0], ["M7", 178.960, 60.0], ["M7", 178.960, 100.0], ["M7", 178.960, 140.0], ["M7", 178.960, 180.0], ["M7", 178.960, 220.0], ["M7", 178.960, 260.0], ["M7", 178.960, 300.0], ["M7", 178.960, 340.0], ["M7", 178.960, 380.0], ["M7", 178.960, 420.0], ["M7", 178.960, 460.0], ["M7", 178.960, 500.0], ["M7", 178.960, 540.0], ["M7", 178.960, 580.0], ["M7", 178.960, 620.0], ["M7", 178.960, 660.0], ["M7", 178.960, 700.0], ["M7", 178.960, 740.0], ["M7", 178.960, 780.0],
  ["M7", 189.840, 20.0], ["M7", 189.840, 60.0], ["M7", 189.840, 100.0], ["M7", 189.840, 140.0], ["M7", 189.840, 180.0], ["M7", 189.840, 220.0], ["M7", 189.840, 260.0], ["M7", 189.840, 300.0], ["M7", 189.840, 340.0], ["M7", 189.840, 380.0], ["M7", 189.840, 420.0], ["M7", 189.840, 460.0], ["M7", 189.840, 500.0], ["M7", 189.840, 540.0], ["M7", 189.840, 580.0], ["M7", 189.840, 620.0], ["M7", 189.840, 660.0], ["M7", 189.840, 700.0], ["M7", 189.840, 740.0], ["M7", 189.840, 780.0],
  ["M7", 200.720, 20.0], ["M7", 200.720, 60.0], ["M7", 200.720, 100.0], ["M7", 200.720, 140.0], ["M7", 200.720, 180.0], ["M7", 200.720, 220.0], ["M7", 200.720, 260.0], ["M7", 200.720, 300.0], ["M7", 200.720, 340.0], ["M7", 200.720, 380.0], ["M7", 200.720, 420.0], ["M7", 200.720, 460.0], ["M7", 200.720, 500.0], ["M7", 200.720, 540.0], ["M7", 200.720, 580.0], ["M7", 200.720, 620.0], ["M7", 200.720, 660.0], ["M7", 200.720, 700.0], ["M7", 200.720, 740.0], ["M7", 200.720, 780.0],
  ["M7", 211.600, 20.0], ["M7", 211.600, 60.0], ["M7", 211.600, 100.0], ["M7", 211.600, 140.0], ["M7", 211.600, 180.0], ["M7", 211.600, 220.0], ["M7", 211.600, 260.0], ["M7", 211.600, 300.0], ["M7", 211.600, 340.0], ["M7", 211.600, 380.0], ["M7", 211.600, 420.0], ["M7", 211.600, 460.0], ["M7", 211.600, 500.0], ["M7", 211.600, 540.0], ["M7", 211.600, 580.0], ["M7", 211.600, 620.0], ["M7", 211.600, 660.0], ["M7", 211.600, 700.0], ["M7", 211.600, 740.0], ["M7", 211.600, 780.0],
  ["M7", 222.480, 20.0], ["M7", 222.480, 60.0], ["M7", 222.480, 100.0], ["M7", 222.480, 140.0], ["M7", 222.480, 180.0], ["M7", 222.480, 220.0], ["M7", 222.480, 260.0], ["M7", 222.480, 300.0], ["M7", 222.480, 340.0], ["M7", 222.480, 380.0], ["M7", 222.480, 420.0], ["M7", 222.480, 460.0], ["M7", 222.480, 500.0], ["M7", 222.480, 540.0], ["M7", 222.480, 580.0], ["M7", 222.480, 620.0], ["M7", 222.480, 660.0], ["M7", 222.480, 700.0], ["M7", 222.480, 740.0], ["M7", 222.480, 780.0],
  ["M7", 233.360, 20.0], ["M7", 233.360, 60.0], ["M7", 233.360, 100.0], ["M7", 233.360, 140.0], ["M7", 233.360, 180.0], ["M7", 233.360, 220.0], ["M7", 233.360, 260.0], ["M7", 233.360, 300.0], ["M7", 233.360, 340.0], ["M7", 233.360, 380.0], ["M7", 233.360, 420.0], ["M7", 233.360, 460.0], ["M7", 233.360, 500.0], ["M7", 233.360, 540.0], ["M7", 233.360, 580.0], ["M7", 233.360, 620.0], ["M7", 233.360, 660.0], ["M7", 233.360, 700.0], ["M7", 233.360, 740.0], ["M7", 233.360, 780.0],
  ["M7", 244.240, 20.0], ["M7", 244.240, 60.0], ["M7", 244.240, 100.0], ["M7", 244.240, 140.0], ["M7", 244.240, 180.0], ["M7", 244.240, 220.0], ["M7", 244.240, 260.0], ["M7", 244.240, 300.0], ["M7", 244.240, 340.0], ["M7", 244.240, 380.0], ["M7", 244.240, 420.0], ["M7", 244.240, 460.0], ["M7", 244.240, 500.0], ["M7", 244.240, 540.0], ["M7", 244.240, 580.0], ["M7", 244.240, 620.0], ["M7", 244.240, 660.0], ["M7", 244.240, 700.0], ["M7", 244.240, 740.0], ["M7", 244.240, 780.0],
  ["M7", 255.120, 20.0], ["M7", 255.120, 60.0], ["M7", 255.120, 100.0], ["M7", 255.120, 140.0], ["M7", 255.120, 180.0], ["M7", 255.120, 220.0], ["M7", 255.120, 260.0], ["M7", 255.120, 300.0], ["M7", 255.120, 340.0], ["M7", 255.120, 380.0], ["M7", 255.120, 420.0], ["M7", 255.120, 460.0], ["M7", 255.120, 500.0], ["M7", 255.120, 540.0], ["M7", 255.120, 580.0], ["M7", 255.120, 620.0], ["M7", 255.120, 660.0], ["M7", 255.120, 700.0], ["M7", 255.120, 740.0], ["M7", 255.120, 780.0],
  ["M7", 266.000, 20.0], ["M7", 266.000, 60.0], ["M7", 266.000, 100.0], ["M7", 266.000, 140.0], ["M7", 266.000, 180.0], ["M7", 266.000, 220.0], ["M7", 266.000, 260.0], ["M7", 266.000, 300.0], ["M7", 266.000, 340.0], ["M7", 266.000, 380.0], ["M7", 266.000, 420.0], ["M7", 266.000, 460.0], ["M7", 266.000, 500.0], ["M7", 266.000, 540.0], ["M7", 266.000, 580.0], ["M7", 266.000, 620.0], ["M7", 266.000, 660.0], ["M7", 266.000, 700.0], ["M7", 266.000, 740.0], ["M7", 266.000, 780.0],
  ["M7", 276.880, 20.0], ["M7", 276.880, 60.0], ["M7", 276.880, 100.0], ["M7", 276.880, 140.0], ["M7", 276.880, 180.0], ["M7", 276.880, 220.0], ["M7", 276.880, 260.0], ["M7", 276.880, 300.0], ["M7", 276.880, 340.0], ["M7", 276.880, 380.0], ["M7", 276.880, 420.0], ["M7", 276.880, 460.0], ["M7", 276.880, 500.0], ["M7", 276.880, 540.0], ["M7", 276.880, 580.0], ["M7", 276.880, 620.0], ["M7", 276.880, 660.0], ["M7", 276.880, 700.0], ["M7", 276.880, 740.0], ["M7", 276.880, 780.0],
  ["M7", 287.760, 20.0], ["M7", 287.760, 60.0], ["M7", 287.760, 100.0], ["M7", 287.760, 140.0], ["M7", 287.760, 180.0], ["M7", 287.760, 220.0], ["M7", 287.760, 260.0], ["M7", 287.760, 300.0], ["M7", 287.760, 340.0], ["M7", 287.760, 380.0], ["M7", 287.760, 420.0], ["M7", 287.760, 460.0], ["M7", 287.760, 500.0], ["M7", 287.760, 540.0], ["M7", 287.760, 580.0], ["M7", 287.760, 620.0], ["M7", 287.760, 660.0], ["M7", 287.760, 700.0], ["M7", 287.760, 740.0], ["M7", 287.760, 780.0],
  ["M7", 298.640, 20.0], ["M7", 298.640, 60.0], ["M7", 298.640, 100.0], ["M7", 298.640, 140.0], ["M7", 298.640, 180.0], ["M7", 298.640, 220.0], ["M7", 298.640, 260.0], ["M7", 298.640, 300.0], ["M7", 298.640, 340.0], ["M7", 298.640, 380.0], ["M7", 298.640, 420.0], ["M7", 298.640, 460.0], ["M7", 298.640, 500.0], ["M7", 298.640, 540.0], ["M7", 298.640, 580.0], ["M7", 298.640, 620.0], ["M7", 298.640, 660.0], ["M7", 298.640, 700.0], ["M7", 298.640, 740.0], ["M7", 298.640, 780.0],
  ["M7", 309.520, 20.0], ["M7", 309.520, 60.0], ["M7", 309.520, 100.0], ["M7", 309.520, 140.0], ["M7", 309.520, 180.0], ["M7", 309.520, 220.0], ["M7", 309.520, 260.0], ["M7", 309.520, 300.0], ["M7", 309.520, 340.0], ["M7", 309.520, 380.0], ["M7", 309.520, 420.0], ["M7", 309.520, 460.0], ["M7", 309.520, 500.0], ["M7", 309.520, 540.0], ["M7", 309.520, 580.0], ["M7", 309.520, 620.0], ["M7", 309.520, 660.0], ["M7", 309.520, 700.0], ["M7", 309.520, 740.0], ["M7", 309.520, 780.0],
]
# ---------------------------------------------------------------------------
# Products of the flow
# ---------------------------------------------------------------------------

[files]
synth = "build/khe_top/synth/khe_top.v"
def   = "build/khe_top/orfs/results/asap7/khe_top/base/$stage.def"
gds   = "build/khe_top/orfs/results/asap7/khe_top/base/6_final.gds"
