# Foix-KHE

Foix-KHE is the k-hop neighbourhood expansion engine of a graph-database
query accelerator, in ASAP7 at 1.0 GHz. Edge records arrive on four 128-bit
ingress lanes. The top hashes each destination ID to one of eight hardened
slices, and each slice filters the edge by a timestamp window for its type,
looks the ID up in a cuckoo visited set of 1,024 IDs, and queues every ID
not yet seen in the query as a new vertex. The top merges new vertices onto
two 72-bit egress lanes and holds a 32-bit AHB-Lite slave for control,
predicate loads and counters. The design is specified in
[doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed top (left, 313.2 x 806.4 um die) and one routed slice (right, 120.1 x 190.1 um die, enlarged), from release run R7](doc/images/khe_routed.png)

## Release 2.0

Release 2.0 is commit 353bc68. Its release run R7 built both levels from a
clean checkout with an empty build folder, ran `make signoff` once end to
end (75 min), then `signoff run --release` at each level and `make
handoff` ([runs/release_2_0.rst](runs/release_2_0.rst)). Every figure below
comes from R7 unless it names another run. Against release 1.3 (commit
b44abc5, release run R5) the SRAMs are timed by slow and fast views at
every stage and in sign-off, the slice's kick engine chooses its victim in
the cycle after the read data, hold repair keeps each stage's setup margin,
and the ID hashes are built so that sign-off's RTL check proves them
([runs/sram_read_cycle.rst](runs/sram_read_cycle.rst)).

- **Both levels are signed off.** The whole sign-off runs of `make
  signoff` gave SIGNOFF PASS at the slice (28 checks passed) and at the top
  (29), and so did the release runs, which allow nothing open
  (slice 29, top 30).
- `make signoff` ran every step and failed two. `measure` failed on
  requirement 6, the share of nets at both levels and the top's
  global-route gap (30.7 ps against 25 ps). `stage-margins` failed on the
  top's global-route hold margin (2 ps against a 3.0 ps loss). Both are
  listed below as open.

The RTL was frozen at commit 620bcab. The changes since, the counters'
carry flags, the read cycle of the kick engine and the hashes' kept
parities, are listed with their reasons in the specification's freeze
section.

## Targets and results

Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% derates and 30 ps
and 8 ps of uncertainty. The kit characterises its SRAMs at typical only.
The kit set-up scales a slow and a fast view from that view by the ratios
of the kit's own flops' clock-to-output delays between corners (1.431 at
SS and 0.740 at FF), so an SRAM read takes 312 ps at SS, or 327.6 ps with
its derate, against the 325 ps that the specification budgets. The views
remain scaled estimates of a memory characterised at typical only, and
figures on paths through the SRAMs are estimates. Measured figures come
from the project's scripts in the same run
([runs/rc_and_slack_shift.rst](runs/rc_and_slack_shift.rst),
[runs/stage_margins.rst](runs/stage_margins.rst)).

| Target | Specification | Measured in R7 | Source |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, setup slack >= 0 | +47.0 ps (`in_valid[1]` to its clock gate); SRAM read paths +47.5 ps at worst (estimate) | sign-off |
| Core clock, top | 1.0 GHz at SS, setup slack >= 0 | +64.3 ps (`ing_valid[1]` to its skid register) | sign-off |
| Hold, slice and top | slack >= 0 at every corner | slice +5.3 ps, top +7.6 ps (FF) | sign-off |
| Sustained throughput | 4.0 edges per cycle | 4.000, no ingress stall | bench `+test=workload` |
| Idle latency | at most 20 cycles | 17 cycles | bench `+test=idle_latency` |
| Slice utilization | 53% at the floorplan | 53.0% at the floorplan, 57.2% final | `make measure-area` |
| Slice aspect | near 1:1.6 | 1:1.60 (115.8 x 185.8 um core) | floorplan |
| Top channels | at most 12 um | 10.944 um at most, 6.480 um at least (floorplan check on the routed top) | `make check-floorplan` |
| SLVT share | at most 25% of cells per level | slice 2.4%, top 14.4% | `make measure-area` |
| Static IR drop | 3% per rail, 1.5% to each level | slice 0.26% (sign-off), top 1.08%; both levels together 1.48% on VDD and 1.42% on VSS with the slices' 34.97 mW each (`make measure-ir`) | sign-off |
| Cells, slice | 24,000 estimated | 30,228 at synthesis | sign-off |
| Cells, top's own | 14,000 estimated | 23,906 at synthesis | sign-off |
| SRAMs | 48 | 48 (8 slices of 6) | |
| Requirement 6, layer RC | 90% of nets over 20 um within 10% | slice 59.8%, top 42.4% (not met; best top figure 48.6% in R4) | `make measure-rc` |
| Requirement 6, global route | WNS within 25 ps of sign-off | slice 12.8 ps (met), top 30.7 ps (not met, listed below) | `make measure-rc` |
| Requirement 7, stage margins | each next stage starts at or above zero, each margin covers its measured shift | every step passes at the slice; at the top every step but the global route's hold margin (2 ps against a 3.0 ps loss, listed below); the top's tree stage ended at +40.9 ps against its 36 ps margin (+21.9 ps in R5) | `make stage-margins` |
| Flat timing | both levels timed together agree with each level's own timing | passed (`measure-flat`): setup +46.9 ps at SS, hold +5.3 ps at FF, boundary paths within 10 ps of the top's own timing | `make measure-flat` |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off |
| Mutants | sign-off's bars | slice 30/30, 20/20; top 30/30, 19/20 (104 killed by the counters' unit bench) | sign-off, [runs/bench_mutants.rst](runs/bench_mutants.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference and
cycle models; the RTL of both levels, frozen but for the changes listed
in the specification's freeze section; the self-checking testbench (12
runs, now locked) and the counters' unit bench; constraints for every
level and mode; the generated kit set-up, with slow and fast SRAM views
scaled from the kit's typical view; layer RC tables fitted to release
1.2's extraction; stage margins derived from measured shifts, with every
step passing but the top's global-route hold margin (requirement 7); the
top's tree stage at its setup margin (finding K1); floorplan, power grid, scan,
clock trees, routing, the ECO stage on OpenRCX parasitics, and GDS of both
levels at 1.0 GHz; the slice's read cycle at the slow SRAM view (review
finding R10); the slice's abstract with its reserved M6 tracks open to the
top's router; the hand-off views (`make handoff`), with their difference
to sign-off explained in the integration notes (section 4); the scan
shift, capture and four-state reset simulations of the routed netlists;
the sign-off of both levels; the global-route WNS against sign-off at the
slice; flat timing of both levels; the check of the top's supply feed
points against its routed grid; the floorplan check of both routed levels,
which had counted R7's 2,884 row-end cells abutting the slices' keep-out
as inside it through a rounding error of its own
([runs/floorplan_keepout.rst](runs/floorplan_keepout.rst)); tests of the project's own checks on good
and bad inputs (`make tests`, in CI, with no listed miss,
[tests/README.rst](tests/README.rst)).

Equivalence: sign-off's RTL check proved every register's next state,
every output and every SRAM input of both levels against the synthesized
netlists (11,728 registers of the slice and 9,244 of the top) and left
nothing to its random runs, and its second check proved the routed
netlists equal to the synthesized ones. In R5 the RTL check had left 35
compare points of the slice and 12 of the top, all hash bits, to 20,000
random cycles. `make khe_slice-equiv` proves the placed slice and `make
khe_top-equiv` the routed top equal to their RTL, the top with each slice
held as one cell of its timing view; neither judges glitches or the
crossings between `clk` and `hclk`, which sign-off's crossing check covers
(integration notes, section 5.4).

Open, each with its row in [signoff/pending](signoff/pending):

| Item | Best figure | Cause |
|---|---|---|
| Requirement 6, share of nets within 10% | slice 59.8%, top 42.4% (top 48.6% in R4) | each net's capacitance follows its coupling to its neighbours, which no value per layer carries, and the detailed router lifts long M3 runs of the global routes to M5 and M7 by a rule of its own; four attempts recorded in runs/global_route_gap.rst and the layer RC record; no new attempt in release 2.0 |
| Requirement 6, global route against sign-off at the top | 30.7 ps apart (+33.6 against +64.3 ps), limit 25 ps | hold repair now keeps the stage's setup margin, so the global-route stage no longer repairs setup far past its margin, and the estimate's pessimism on the spine's detoured routes (finding J1) shows in full; `make measure-paths` was not run on R7 |
| Requirement 7, the top's global-route hold margin | 2 ps against a loss of 3.0 ps (+10.6 to +7.6 ps); the next stage starts at +7.6 ps | the margin must rise to 3 ps; that change needs a rebuild of the top and is left to the next release |
| Unknown SRAM read data in capture | 369 registers a slice on R7 with `scan_mode` = 1 and `scan_en` = 0 held, against 0 (369 without the constants; 372 before the read-cycle change) | the SRAM wrappers pass the SRAM's read data in scan mode, and `scan_mode` drives no cell of the slice; `make measure-xcapture` fails on it |

Also open: the top's spine width and repair area (review finding K2);
the cause of R2's kit rewrite,
whose trigger was not found, although the defect that turned it into a
rebuild of both levels was mended
([runs/release_1_2.rst](runs/release_1_2.rst), section 6). The SRAM views
are scaled from the kit's typical view, so every figure on a path through
an SRAM stays an estimate until the memory is characterised at SS and FF.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 and the sign-off
command `signoff`, which judges every level (`signoff help`). Only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, the check tests, design, bench, coverage and mutants at both levels, the counters' unit bench, the slice to its final views with its equivalence check and scan simulation, the top's synthesis and reset simulation, early sign-off of both levels, the floorplan and SLVT checks |
| `make signoff` | both levels to GDS with their whole sign-off runs, slice first, the floorplan check of both routed levels, then the scan, reset and counters simulations, the top's equivalence proof, the flat-timing, area, IR, RC and unknown-capture measurements and the stage margin record |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back, with a manifest |
| `make stage-margins`, `make rc-fit` | the stage margin record, and the layer RC tables fitted again to the levels' sign-off extraction |
| `make khe_top-feed-points`, `make khe_top-feed-points-write` | the top's supply feed points checked against, or written from, its routed grid |
| `make measure-paths` | the worst global-route setup paths side by side at global route, extracted route and sign-off |
| `make measure-spine` | the routed top's drawn track use per layer across the spine, against the free tracks and the global router's capacity |
| `make measure-read-paths` | the worst setup path from each SRAM of the routed slice on sign-off's SS extraction |
| `make khe_slice-final`, `make khe_top-final` | a level through placement, clock tree, routing, the ECO stage and its final views |
| `make khe_slice-scan-sim`, `make khe_top-scan-sim`, `make khe_top-reset-sim` | the netlist simulations |
| `make khe_counters-sim`, `make khe_top-equiv` | the counters' unit bench, and the equivalence proof of the routed top |
| `make khe_top-equiv-synth EQUIV_GOLDEN_NETLIST=...` | the equivalence proof of the synthesized top against an earlier netlist |
| `make tests` | the project's own checks on good and bad inputs |
| `make measure` | the project's own measurements of both levels |
| `make check-floorplan` | the floorplan targets, keep-outs and channels checked on both routed levels, with reports in `build/floorplan_check/` |
| `make measure-xcapture` | the slice's registers that capture unknown SRAM data in capture, with the mode's constants held; fails on any |
| `make readme-picture` | the picture above |

CI runs `.ci/run`, which installs what it uses and calls `make ci`. The
build folder `build/` is not committed.
