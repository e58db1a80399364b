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

![Routed top (left, 313.2 x 806.4 um die) and one routed slice (right, 120.5 x 190.1 um die, enlarged), from release run R10](doc/images/khe_routed.png)

## Release 2.2

Release 2.2 is commit f17c431. Its release run R10 built both levels from
a clean checkout with an empty build folder, ran `make signoff` once end
to end (71 min), then `make readme-picture` and `make handoff`, then
`signoff run --release` at each level
([runs/release_2_2.rst](runs/release_2_2.rst)). Every figure below comes
from R10 unless it names another run. Against release 2.1 (commit
b330eac, release run R9):

- the top's clock tree is built for balance alone, and before the tree
  each slice's clock pin leads by the difference between its view's
  longest and shortest clock tree paths, so the placement no longer reads
  paths into the slices as better than the tree makes them; the loss from
  placement to the built tree fell from 80.4 ps to 40.3 ps, and the tree
  holds the top's and the slices' registers within 21.5 ps
  ([runs/clock_tree_slices.rst](runs/clock_tree_slices.rst));
- every stage's repair is held to its margins, and the global-route
  stage's design repair to the nets that break a limit, so the top's cell
  area fell from 7,955 to 6,294 um2, and requirement 6's global-route gap
  (24.8 ps) is measured on a stage that was repaired only to its margin
  ([runs/global_route_gap.rst](runs/global_route_gap.rst), section 9);
- a level's GDS is merged again only when its layout changes, so `make
  readme-picture` and `make handoff` can run between `make signoff` and
  the release runs;
- the bench tests each SRAM wrapper's test path in scan mode and 48-bit
  windows and timestamps, which catch the two mutants that survived
  release 2.1 ([runs/bench_mutants.rst](runs/bench_mutants.rst)).

- **Both levels are signed off.** The whole sign-off runs of `make
  signoff` gave SIGNOFF PASS at the slice (28 checks passed) and at the
  top (29), and so did the release runs, each on its first call, which
  allow nothing open (slice 29 checks passed, top 30, with `levels` and
  `record` passed at the top).
- `make signoff` ran every step and failed one: `measure`, on
  requirement 6's share of nets at both levels, listed below. Its other
  measurements passed, the global-route gap among them (slice 10.6 ps,
  top 24.8 ps), and `stage-margins` passed every step at both levels.

The RTL was frozen at commit 620bcab and is unchanged in this release.
The changes since the freeze, the counters' carry flags, the read cycle
of the kick engine, the hashes' kept parities and the SRAM test paths,
are listed with their reasons in the specification's freeze section.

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

| Target | Specification | Measured in R10 | Source |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, setup slack >= 0 | +53.1 ps (the kick engine's table to the victim data register); SRAM read paths +78.1 ps at worst, the predicate SRAM into its window compare (estimate; R9 +60.0 ps) | sign-off, `make measure-read-paths` |
| Core clock, top | 1.0 GHz at SS, setup slack >= 0 | +55.0 ps (`ing_valid[2]` to its skid register) | sign-off |
| Hold, slice and top | slack >= 0 at every corner | slice +8.1 ps, top +7.5 ps (FF) | sign-off |
| Sustained throughput | 4.0 edges per cycle | 4.000, no ingress stall | bench `+test=workload` |
| Idle latency | at most 20 cycles | 17 cycles | bench `+test=idle_latency` |
| Slice utilization | 53% at the floorplan | 53.1% at the floorplan, 58.1% final | `make measure-area` |
| Slice aspect | near 1:1.6 | 1:1.60 (116.2 x 185.8 um core) | floorplan |
| Slice die area | at most 23,000 um2 | 22,910 um2 (120.528 x 190.080 um) | sign-off |
| Top die area | at most 253,000 um2 | 252,564 um2 (313.2 x 806.4 um) | sign-off |
| Top channels | at most 12 um | 10.944 um at most, 6.048 um at least | `make check-floorplan` in `make signoff` |
| Scan capture | no register captures unknown SRAM data | 0 registers a slice with `scan_mode` = 1 and `scan_en` = 0 held (369 without the constants, and 369 in R7) | `make measure-xcapture` in `make signoff` |
| SLVT share | at most 25% of cells per level | slice 2.8%, top 10.1% | `make measure-area` |
| Static IR drop | 3% per rail, 1.5% to each level | slice 0.35% (sign-off), top 1.07%; both levels together 1.57% on VDD and 1.41% on VSS with the slices' 35.09 mW each | sign-off, `make measure-ir` |
| Cells, slice | 24,000 estimated | 30,936 at synthesis | sign-off |
| Cells, top's own | 14,000 estimated | 23,987 at synthesis | sign-off |
| SRAMs | 48 | 48 (8 slices of 6) | |
| Requirement 6, layer RC | 90% of nets over 20 um within 10% | slice 59.1%, top 37.3% (not met; best top figure 48.6% in R4) | `make measure-rc` |
| Requirement 6, global route | WNS within 25 ps of sign-off | slice 10.6 ps, top 24.8 ps, with every stage's repair held to its margins (met; 49.4 ps at the top against the first global route; R9 11.1 ps with a repair that sized 12,654 cells) | `make measure-rc` |
| Requirement 7, stage margins | each next stage starts at or above zero, each margin covers its measured shift | every step passes at both levels; the top lost 40.3 ps from placement to the built tree (margin 72 ps; R9 80.4 ps) and 39.7 ps from the repaired tree to the first global route (margin 43 ps, raised from 36 for trial N5's 42.4 ps) | `make stage-margins` |
| Flat timing | both levels timed together agree with each level's own timing | passed: setup +35.6 ps at SS (a scan output of the top, timed from the flat session's reference clock pin), hold +7.4 ps at FF, boundary paths within 10 ps of the top's own timing | `make measure-flat` |
| Coverage | 90% of lines and branches | lines and branches 100% at both levels (slice 586 and 267, top 974 and 428), where the `predicates` run's SRAM test-path test reaches the scan-mode arms of the SRAM wrappers' selects (R9: branches 99.3% and 99.5%) | sign-off, [runs/bench_mutants.rst](runs/bench_mutants.rst) |
| Mutants | sign-off's bars | slice 30/30, 20/20; top 30/30, 19/20 (104 killed by the counters' unit bench), as in bench runs V2-slice and V2-top (R9: slice 29/30, top 29/30) | sign-off, [runs/bench_mutants.rst](runs/bench_mutants.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference and
cycle models; the RTL of both levels, frozen but for the changes listed
in the specification's freeze section; the self-checking testbench (12
runs, the `predicates` run with the 48-bit window and SRAM test-path
tests) and the counters' unit bench; constraints for every
level and mode; the generated kit set-up, with slow and fast SRAM views
scaled from the kit's typical view; layer RC tables fitted to release
1.2's extraction; stage margins derived from measured shifts, with every
step passing at both levels (requirement 7, finding M1); every stage's
repair held to its margins (finding M3); floorplan, power grid, scan, the
clock trees, the top's built for balance against the slices' own trees,
routing, the ECO stage on
OpenRCX parasitics, and GDS of both levels at 1.0 GHz; the slice's read
cycle at the slow SRAM view (review finding R10); the SRAM test paths,
with no register of a slice capturing unknown SRAM data in capture
(finding L4, integration notes section 5.3); the slice's abstract with its
reserved M6 tracks open to the top's router; the hand-off views (`make
handoff`), with their difference to sign-off explained in the integration
notes (section 4); the scan shift, capture and four-state reset
simulations of the routed netlists; the sign-off of both levels; the
GDS merge, which runs only on a changed layout (finding M2); the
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
| Requirement 6, share of nets within 10% | slice 59.1%, top 37.3% (top 48.6% in R4) | each net's capacitance follows its coupling to its neighbours, which no value per layer carries, and the detailed router lifts long M3 runs of the global routes to M5 and M7 by a rule of its own; four attempts recorded in runs/global_route_gap.rst and the layer RC record; no new attempt in release 2.2 |

Also open and listed here, without a pending row:

- Mutant 104 of the top (the shadow load of a core counter register)
  survives the design's bench and is caught only by the counters' unit
  bench, so the top gives 19 of 20 control mutants, within the bars
  ([runs/bench_mutants.rst](runs/bench_mutants.rst)).
- What test patterns still cannot reach around the SRAMs: the logic that
  drives their address, enable and write pins, the frontier FIFO's write
  data, and the arrays (integration notes, section 5.3).
- The top's global-route gap (24.8 ps) meets the 25 ps limit by 0.2 ps.
  With the repairs held, the gap is the estimate's own error less what
  the repair gains to its margin; the estimate stays pessimistic on the
  worst paths' global routes, which run longer than the drawn wires, and
  trial G7, with the estimates on the extraction rules, widened the gap
  ([runs/global_route_gap.rst](runs/global_route_gap.rst), section 9). A
  run whose worst paths sit higher above the margin can miss 25 ps.
- The top's spine width and repair area (review finding K2); the spine's
  drawn track use per layer (`make measure-spine`) and the M6 tracks left
  to the top over each slice (`make measure-slice-tracks`) are recorded
  from R10 as its input. The cause of R2's kit rewrite, whose trigger was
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
| `make measure-tree` | the top's built clock tree by sink group, and the loss of its worst paths from placement to the built tree split into launch clock, data path and capture clock |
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

CI runs `.ci/run`, which installs what it uses and calls `make ci`. A run of
`.ci/run` on a clean clone of commit 2385517, with an empty HOME, passed
16 of 16 steps in 1,196 s; the commits after it change documents only. The
build folder `build/` is not committed.
