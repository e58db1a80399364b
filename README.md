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

![Routed top (left, 313.2 x 806.4 um die) and one routed slice (right, 120.5 x 190.1 um die, enlarged), from run R11](doc/images/khe_routed.png)

## Run R11

Both levels were built again in run R11 (commit 20da5bc), with `make
signoff` and then `make readme-picture` and `make handoff`
([runs/reset_and_slice_tracks.rst](runs/reset_and_slice_tracks.rst)).
Every figure below comes from R11 unless it names another run. Against
release 2.2 (commit f17c431, release run R10, the last release):

- in the shift and capture modes `rst_n` is timed as a `clk` input with
  the test modes' port budget (4,000 ps, minimum 0), setup and hold, where
  it had only the functional mode's 1.0 ns bound and no hold check; its
  worst hold slack in capture is +9.2 ps at FF;
- the slice's M6 supply is drawn as minimum-width lines between the
  reserved tracks, so each slice leaves all 990 reserved M6 tracks of its
  2,970 to the top (33.3%, R10 852), and the floorplan check holds the
  slice to that third;
- each line's supply pin is cut at the vias to the M5 straps, so that
  the top's drop analysis draws the slice's current where the slice's
  grid takes it (top drop 0.71% on VDD, R10 1.06%).

- **Both levels are signed off.** The whole sign-off runs of `make
  signoff` gave SIGNOFF PASS at the slice (28 checks passed) and at the
  top (29). No release run of sign-off was made for R11.
- `make signoff` failed `measure`, on requirement 6's share of nets at
  both levels, listed below, and `check-floorplan`, whose reserved-track
  count could not read the width of the slice clock's routing rule. The
  check was mended (commit 4e1301d) and `make check-floorplan` then gave
  FLOORPLAN PASS at both levels on R11's layouts. Every other step
  passed.

The RTL was frozen at commit 620bcab and is unchanged since release 2.2.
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

| Target | Specification | Measured in R11 | Source |
| --- | --- | --- | --- |
| Core clock, slice | 1.0 GHz at SS, setup slack >= 0 | +55.8 ps (`insert_bank[1]` to a held address of the kick engine); SRAM read paths +87.5 ps at worst, bank 0 to a held address of the kick engine (estimate; R10 +78.1 ps) | sign-off, `make measure-read-paths` |
| Core clock, top | 1.0 GHz at SS, setup slack >= 0 | +74.9 ps (`egr_ready[0]` to its skid register) | sign-off |
| Hold, slice and top | slack >= 0 at every corner | slice +8.7 ps, top +8.5 ps (FF) | sign-off |
| Test-mode port budgets | every port 0 to 40% of the 10 ns period in shift and capture | met, `rst_n` included (against `clk`, hold +9.2 ps at FF in capture) | sign-off, a timer session on sign-off's extraction |
| Slice M6 tracks | a third reserved for the top's buses (requirement 4) | 990 of 2,970 free over each slice (33.3%), 7,920 in all, of which the top's wires use 742 (R10 852 a slice) | `make measure-slice-tracks`, `make check-floorplan` |
| Sustained throughput | 4.0 edges per cycle | 4.000, no ingress stall | bench `+test=workload` |
| Idle latency | at most 20 cycles | 17 cycles | bench `+test=idle_latency` |
| Slice utilization | 53% at the floorplan | 53.1% at the floorplan, 58.2% final | `make measure-area` |
| Slice aspect | near 1:1.6 | 1:1.60 (116.2 x 185.8 um core) | floorplan |
| Slice die area | at most 23,000 um2 | 22,910 um2 (120.528 x 190.080 um) | sign-off |
| Top die area | at most 253,000 um2 | 252,564 um2 (313.2 x 806.4 um) | sign-off |
| Top channels | at most 12 um | 10.944 um at most, 6.048 um at least | `make check-floorplan` |
| Scan capture | no register captures unknown SRAM data | 0 registers a slice with `scan_mode` = 1 and `scan_en` = 0 held (369 without the constants) | `make measure-xcapture` in `make signoff` |
| SLVT share | at most 25% of cells per level | slice 3.4%, top 10.2% | `make measure-area` |
| Static IR drop | 3% per rail, 1.5% to each level | slice 0.34% (sign-off), top 0.71%; both levels together 1.17% on VDD and 1.11% on VSS with the slices' 35.18 mW each | sign-off, `make measure-ir` |
| Cells, slice | 24,000 estimated | 30,936 at synthesis | sign-off |
| Cells, top's own | 14,000 estimated | 23,890 at synthesis | sign-off |
| SRAMs | 48 | 48 (8 slices of 6) |  |
| Requirement 6, layer RC | 90% of nets over 20 um within 10% | slice 58.8%, top 35.6% (not met; best top figure 48.6% in R4) | `make measure-rc` |
| Requirement 6, global route | WNS within 25 ps of sign-off | slice 12.1 ps, top 21.7 ps (met) | `make measure-rc` |
| Requirement 7, stage margins | each next stage starts at or above zero, each margin covers its measured shift | every step passes at both levels; the top lost 33.9 ps from placement to the built tree (margin 72 ps) and 15.9 ps from the repaired tree to the first global route (margin 43 ps) | `make stage-margins` |
| Flat timing | both levels timed together agree with each level's own timing | passed: setup +55.6 ps at SS, hold +5.6 ps at FF, boundary paths within 10 ps of the top's own timing | `make measure-flat` |
| Coverage | 90% of lines and branches | passed sign-off's bars at both levels | sign-off, [runs/bench_mutants.rst](runs/bench_mutants.rst) |
| Mutants | sign-off's bars | passed at both levels; the top's control mutant 104 survives, as before, and is killed by the counters' unit bench | sign-off, [runs/bench_mutants.rst](runs/bench_mutants.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference and
cycle models; the RTL of both levels, frozen but for the changes listed
in the specification's freeze section; the self-checking testbench (12
runs, the `predicates` run with the 48-bit window and SRAM test-path
tests, the `backpressure` run with the lanes' share of one slice) and the counters' unit bench; constraints for every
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
(finding L4, integration notes section 5.3); the slice's M6 supply lines,
which leave every reserved M6 track to the top (requirement 4), and its
abstract with those tracks open to the top's router; the timing of
`rst_n` in the test modes; the hand-off views (`make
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
| Requirement 6, share of nets within 10% | slice 58.8%, top 35.6% (top 48.6% in R4) | each net's capacitance follows its coupling to its neighbours, which no value per layer carries, and the detailed router lifts long M3 runs of the global routes to M5 and M7 by a rule of its own; four attempts recorded in runs/global_route_gap.rst and the layer RC record; no new attempt since release 2.2 |

Also open and listed here, without a pending row:

- Mutant 104 of the top (the shadow load of a core counter register)
  survives the design's bench and is caught only by the counters' unit
  bench, so the top gives 19 of 20 control mutants, within the bars
  ([runs/bench_mutants.rst](runs/bench_mutants.rst)).
- What test patterns still cannot reach around the SRAMs: the logic that
  drives their address, enable and write pins, the frontier FIFO's write
  data, and the arrays (integration notes, section 5.3).
- The top's global-route gap (21.7 ps in R11, 24.8 ps in R10) stays near
  the 25 ps limit. With the repairs held, the gap is the estimate's own
  error less what the repair gains to its margin; the estimate stays
  pessimistic on the worst paths' global routes, which run longer than
  the drawn wires, and trial G7, with the estimates on the extraction
  rules, widened the gap
  ([runs/global_route_gap.rst](runs/global_route_gap.rst), section 9). A
  run whose worst paths sit higher above the margin can miss 25 ps.
- The top's spine width and repair area (review finding K2); the spine's
  drawn track use per layer (`make measure-spine`) and the M6 tracks left
  to the top over each slice (`make measure-slice-tracks`) are recorded
  from R11 as its input. The cause of R2's kit rewrite, whose trigger was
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
`.ci/run` on a clean clone of commit a581c90, with an empty HOME, passed
16 of 16 steps in 1,575 s, of which the top's design, bench, coverage and
mutants checks took 662 s. The commit after it changes this line only.
The build folder `build/` is not committed.
