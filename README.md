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

![Routed top (left, 313.2 x 806.4 um die) and one routed slice (right, 120.5 x 190.1 um die, enlarged), from release run R9](doc/images/khe_routed.png)

## Release 2.1

Release 2.1 is commit b330eac. Its release run R9 built both levels from a
clean checkout with an empty build folder, ran `make signoff` once end to
end (78 min), then `signoff run --release` at each level and `make
handoff` ([runs/release_2_1.rst](runs/release_2_1.rst)). Every figure below
comes from R9 unless it names another run. Against release 2.0 (commit
353bc68, release run R7) every SRAM wrapper gives known read data in scan
mode, so no register of a slice captures an unknown value in capture
([runs/sram_test_path.rst](runs/sram_test_path.rst)); the slice's core is
one 0.432 um step wider for it and the top's side channels one step
narrower, so the top keeps its die; the top's global router keeps the full
capacity of M6 and M7
([runs/global_route_gap.rst](runs/global_route_gap.rst), section 8); the
floorplan check runs on both routed levels in `make signoff`; and the
routed stage calls the detailed router again while violations remain,
after the first release run, R8, failed at the top's extraction on a short
that the router had left.

- **Both levels are signed off.** The whole sign-off runs of `make
  signoff` gave SIGNOFF PASS at the slice (28 checks passed) and at the top
  (29), and so did the release runs, which allow nothing open (slice 29,
  top 30). The top's first release run failed `levels` and `record`,
  because the slice's GDS had been merged again after the slice's sign-off
  runs (listed below); the slice's sign-off was repeated on that GDS
  (SIGNOFF PASS, 28 checks) and the top's release run repeated, which gave the top's
  SIGNOFF PASS.
- `make signoff` ran every step and failed two. `measure` failed on
  requirement 6's share of nets at both levels, listed below. The
  global-route gap is now met at both levels (slice 15.0 ps, top 11.1 ps).
  `stage-margins` failed on the top's placement setup margin (72 ps
  against an 80.4 ps loss to the built tree), listed below; every other
  step passed at both levels.

The RTL was frozen at commit 620bcab. The changes since, the counters'
carry flags, the read cycle of the kick engine, the hashes' kept parities
and the SRAM test paths, are listed with their reasons in the
specification's freeze section.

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

| Target | Specification | Measured in R9 | Source |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, setup slack >= 0 | +43.8 ps (`in_valid[2]` to its clock gate); SRAM read paths +60.0 ps at worst, the predicate SRAM into its window compare (estimate; R7 +47.5 ps, bank 1) | sign-off, `make measure-read-paths` |
| Core clock, top | 1.0 GHz at SS, setup slack >= 0 | +63.8 ps (`ing_valid[2]` to its skid register) | sign-off |
| Hold, slice and top | slack >= 0 at every corner | slice +8.4 ps, top +8.9 ps (FF) | sign-off |
| Sustained throughput | 4.0 edges per cycle | 4.000, no ingress stall | bench `+test=workload` |
| Idle latency | at most 20 cycles | 17 cycles | bench `+test=idle_latency` |
| Slice utilization | 53% at the floorplan | 53.1% at the floorplan, 58.4% final | `make measure-area` |
| Slice aspect | near 1:1.6 | 1:1.60 (116.2 x 185.8 um core) | floorplan |
| Slice die area | at most 23,000 um2 | 22,910 um2 (120.528 x 190.080 um) | sign-off |
| Top die area | at most 253,000 um2 | 252,564 um2 (313.2 x 806.4 um) | sign-off |
| Top channels | at most 12 um | 10.944 um at most, 6.048 um at least | `make check-floorplan` in `make signoff` |
| Scan capture | no register captures unknown SRAM data | 0 registers a slice with `scan_mode` = 1 and `scan_en` = 0 held (369 without the constants, and 369 in R7) | `make measure-xcapture` in `make signoff` |
| SLVT share | at most 25% of cells per level | slice 1.7%, top 15.7% | `make measure-area` |
| Static IR drop | 3% per rail, 1.5% to each level | slice 0.34% (sign-off), top 1.08%; both levels together 1.56% on VDD and 1.41% on VSS with the slices' 35.15 mW each | sign-off, `make measure-ir` |
| Cells, slice | 24,000 estimated | 30,936 at synthesis | sign-off |
| Cells, top's own | 14,000 estimated | 23,928 at synthesis | sign-off |
| SRAMs | 48 | 48 (8 slices of 6) | |
| Requirement 6, layer RC | 90% of nets over 20 um within 10% | slice 59.9%, top 42.2% (not met; best top figure 48.6% in R4) | `make measure-rc` |
| Requirement 6, global route | WNS within 25 ps of sign-off | slice 15.0 ps, top 11.1 ps (met; 30.7 ps at the top in R7) | `make measure-rc` |
| Requirement 7, stage margins | each next stage starts at or above zero, each margin covers its measured shift | every step passes at the slice, and at the top every step but the placement's setup margin (72 ps against an 80.4 ps loss, listed below); the top's global-route hold margin now covers its loss (5 ps against 0.3 ps here and 4.6 ps in E2) | `make stage-margins` |
| Flat timing | both levels timed together agree with each level's own timing | passed: setup +45.1 ps at SS, hold +8.5 ps at FF, boundary paths within 10 ps of the top's own timing | `make measure-flat` |
| Coverage | 90% of lines and branches | lines and branches 100% at both levels in bench runs V2-slice and V2-top, where the `predicates` run's SRAM test-path test reaches the scan-mode arms of the SRAM wrappers' selects (R9: branches 99.3% and 99.5%) | sign-off, [runs/bench_mutants.rst](runs/bench_mutants.rst) |
| Mutants | sign-off's bars | slice 30/30, 20/20; top 30/30, 19/20 (104 killed by the counters' unit bench), in bench runs V2-slice and V2-top (R9: slice 29/30, top 29/30) | sign-off, [runs/bench_mutants.rst](runs/bench_mutants.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference and
cycle models; the RTL of both levels, frozen but for the changes listed
in the specification's freeze section; the self-checking testbench (12
runs, the `predicates` run with the 48-bit window and SRAM test-path
tests) and the counters' unit bench; constraints for every
level and mode; the generated kit set-up, with slow and fast SRAM views
scaled from the kit's typical view; layer RC tables fitted to release
1.2's extraction; stage margins derived from measured shifts, with every
step passing but the top's placement setup margin (requirement 7);
floorplan, power grid, scan, clock trees, routing, the ECO stage on
OpenRCX parasitics, and GDS of both levels at 1.0 GHz; the slice's read
cycle at the slow SRAM view (review finding R10); the SRAM test paths,
with no register of a slice capturing unknown SRAM data in capture
(finding L4, integration notes section 5.3); the slice's abstract with its
reserved M6 tracks open to the top's router; the hand-off views (`make
handoff`), with their difference to sign-off explained in the integration
notes (section 4); the scan shift, capture and four-state reset
simulations of the routed netlists; the sign-off of both levels; the
global-route WNS against sign-off at both levels (finding L1); flat timing
of both levels; the check of the top's supply feed points against its
routed grid; the floorplan check of both routed levels in `make signoff`
(finding L3, [runs/floorplan_keepout.rst](runs/floorplan_keepout.rst));
tests of the project's own checks on good and bad inputs (`make tests`, in
CI, with no listed miss, [tests/README.rst](tests/README.rst)).

Equivalence: sign-off's RTL check proved every register's next state,
every output and every SRAM input of both levels against the synthesized
netlists (11,728 registers of the slice and 9,244 of the top) and left
nothing to its random runs, and its second check proved the routed
netlists equal to the synthesized ones. `make khe_slice-equiv` proves the
placed slice and `make khe_top-equiv` the routed top equal to their RTL,
the top with each slice held as one cell of its timing view; neither
judges glitches or the crossings between `clk` and `hclk`, which sign-off's
crossing check covers (integration notes, section 5.4).

Open, each with its row in [signoff/pending](signoff/pending):

| Item | Best figure | Cause |
|---|---|---|
| Requirement 6, share of nets within 10% | slice 59.9%, top 42.2% (top 48.6% in R4) | each net's capacitance follows its coupling to its neighbours, which no value per layer carries, and the detailed router lifts long M3 runs of the global routes to M5 and M7 by a rule of its own; four attempts recorded in runs/global_route_gap.rst and the layer RC record; no new attempt in release 2.1 |
| Requirement 7, the top's placement setup margin | 72 ps against a loss of 80.4 ps (+95.5 ps placed to +15.1 ps at the built tree); the tree stage itself starts at +15.1 ps and its repair ends at +62.2 ps | the worst path after the tree runs from the gated predicate registers of the mid-height configuration stage to slice 0, whose clock pin the tree reaches 298 ps before those registers; the margin must rise to 81 ps, which needs a rebuild of the top |

Also open and listed here, without a pending row:

- Mutant 104 of the top (the shadow load of a core counter register)
  survives the design's bench and is caught only by the counters' unit
  bench, so the top gives 19 of 20 control mutants, within the bars.
- A level's final target merges its GDS again on every call, with new
  time stamps, and `make readme-picture` and `make handoff` call it. In R9
  the picture was made after the slice's sign-off runs, so the top's first
  release run found no slice run on the slice's GDS and failed; the slice
  was judged again and the top's release run repeated
  ([runs/release_2_1.rst](runs/release_2_1.rst), section 1). Until the
  merge runs only on a changed layout, sign-off must come last.
- What test patterns still cannot reach around the SRAMs: the logic that
  drives their address, enable and write pins, the frontier FIFO's write
  data, and the arrays (integration notes, section 5.3).
- The top's global-route gap is met partly through the stage's repair,
  which sized 12,654 cells together for slack and area (3,689 up, 3,183
  down, 5,782 to another threshold voltage) although the first global
  route already met the stage's 13 ps margin at +33.9 ps; the stage ended
  at +52.7 ps, with the top's cell area 15 um2 above R7's. The estimate
  stays pessimistic on clock leaf nets and short nets ([runs/global_route_gap.rst](runs/global_route_gap.rst),
  section 8), so a run whose worst paths are of that kind can miss 25 ps
  again.
- The top's spine width and repair area (review finding K2), with the
  spine's drawn track use per layer now recorded as its input
  (`make measure-spine`); the cause of R2's kit rewrite, whose trigger was
  not found, although the defect that turned it into a rebuild of both
  levels was mended ([runs/release_1_2.rst](runs/release_1_2.rst), section 6).
  The SRAM views are scaled from the kit's typical view, so every figure on
  a path through an SRAM stays an estimate until the memory is
  characterised at SS and FF.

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
| `make measure-spine`, `make measure-slice-tracks` | the routed top's drawn track use per layer across the spine, against the free tracks and the global router's capacity, and the M6 tracks over each slice that its abstract leaves free and that the top's wires take |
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
