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

![Routed top (left, 312.3 x 806.4 um die) and one routed slice (right, 119.7 x 190.1 um die, enlarged), from release run R5](doc/images/khe_routed.png)

## Release 1.3

Release 1.3 is commit b44abc5. Its release run R5 built both levels from a
clean checkout with an empty build folder, ran `make signoff` once end to
end (84 min), then `signoff run --release` at each level and `make
handoff` ([runs/release_1_3.rst](runs/release_1_3.rst)). Every figure below
comes from R5 unless it names another run. Against release 1.2 (commit
1cf4573, release run R4) the global router keeps 90% of each layer's
tracks, the layer tables' resistance is fitted per um of drawn wire, the
global-route stage repairs again after its reroute, and the project's
checks now hold every stage margin to its recorded shifts, check the top's
supply feed points and test the kit set-up's cell rules
([runs/global_route_gap.rst](runs/global_route_gap.rst)).

- **Both levels are signed off.** The whole sign-off runs of `make
  signoff` gave SIGNOFF PASS at the slice (28 checks passed) and at the top
  (29), and so did the release runs, which allow nothing open (slice 29,
  top 30).
- `make signoff` ran every step and failed one, `measure`, on requirement
  6's share of nets at both levels. The top's global-route gap is now
  0.7 ps (28.7 ps in R4), and every stage margin step passes.

The RTL was frozen at commit 620bcab. The one change since, the counters'
carry flags, is listed with its reason in the specification's freeze
section.

## Targets and results

Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% derates and 30 ps
and 8 ps of uncertainty. Figures on paths through the SRAMs are estimates,
because the kit's SRAM views have typical timing only (sign-off derates
them by 10%). The slice's worst setup path is an SRAM read, and at the
325 ps that the specification budgets for an SRAM read at SS it would miss
by about 58 ps (estimated on R5). Measured figures come from the project's scripts in the
same run ([runs/rc_and_slack_shift.rst](runs/rc_and_slack_shift.rst),
[runs/stage_margins.rst](runs/stage_margins.rst)).

| Target | Specification | Measured in R5 | Source |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, setup slack >= 0 | +27.2 ps (estimate, SRAM read path) | sign-off |
| Core clock, top | 1.0 GHz at SS, setup slack >= 0 | +78.9 ps (`ing_valid[1]` to its skid register) | sign-off |
| Hold, slice and top | slack >= 0 at every corner | slice +5.1 ps, top +9.1 ps (FF) | sign-off |
| Sustained throughput | 4.0 edges per cycle | 4.000, no ingress stall | bench `+test=workload` |
| Idle latency | at most 20 cycles | 17 cycles | bench `+test=idle_latency` |
| Slice utilization | 53% at the floorplan | 52.7% at the floorplan, 57.1% final | `make measure-area` |
| Slice aspect | near 1:1.6 | 1:1.61 (115.3 x 185.8 um core) | floorplan |
| Top channels | at most 12 um | 8.1 um between slices, 10.9 um at most | floorplan check |
| SLVT share | at most 25% of cells per level | slice 3.0%, top 14.7% | `make measure-area` |
| Static IR drop | 3% per rail, 1.5% to each level | slice 0.38%, top 1.10% (worst rail) with the slices' 35.2 mW each | sign-off |
| Cells, slice | 24,000 estimated | 29,438 at synthesis | sign-off |
| Cells, top's own | 14,000 estimated | 23,976 at synthesis | sign-off |
| SRAMs | 48 | 48 (8 slices of 6) | |
| Requirement 6, layer RC | 90% of nets over 20 um within 10% | slice 56.8%, top 41.3% (not met; best top figure 48.6% in R4) | `make measure-rc` |
| Requirement 6, global route | WNS within 25 ps of sign-off | slice 5.6 ps, top 0.7 ps (met) | `make measure-rc` |
| Requirement 7, stage margins | each next stage starts at or above zero, each margin covers its measured shift | every step passes at both levels, and every margin covers the shifts of R5 and of the runs recorded for it (met); the top's tree stage ended at +21.9 ps against its 36 ps margin | `make stage-margins` |
| Flat timing | both levels timed together agree with each level's own timing | passed in R5 (`measure-flat`): setup and hold at least 0 ps at slow and fast, boundary paths within 10 ps of the top's own timing | `make measure-flat` |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off |
| Mutants | sign-off's bars | slice 30/30, 20/20; top 30/30, 19/20 (104 killed by the counters' unit bench) | sign-off, [runs/bench_mutants.rst](runs/bench_mutants.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference and
cycle models; the RTL of both levels, frozen but for the counters' carry
flags; the self-checking testbench (12 runs) and the counters' unit bench;
constraints for every level and mode; the generated kit set-up, whose
digest now follows the content of its inputs only; layer RC tables fitted
to release 1.1's extraction; stage margins derived from measured shifts,
with every step passing at both levels (requirement 7); floorplan, power
grid, scan, clock trees, routing, the ECO stage on OpenRCX parasitics, and
GDS of both levels at 1.0 GHz; the slice's abstract with its reserved M6
tracks open to the top's router (about 862 of 990 usable); the hand-off
views (`make handoff`), with their difference to sign-off explained in the
integration notes (section 4); the scan shift, capture and four-state
reset simulations of the routed netlists; the equivalence proofs of the
routed top against the RTL and of the synthesized top against release
1.1's; the sign-off of both levels; the global-route WNS against sign-off at
both levels; flat timing of both levels; the check of the top's supply
feed points against its routed grid; tests of the project's own checks on
good and bad inputs (`make tests`, in CI, with no listed miss,
[tests/README.rst](tests/README.rst)).

Open, each with its row in [signoff/pending](signoff/pending):

| Item | Best figure | Cause |
|---|---|---|
| Requirement 6, share of nets within 10% | slice 56.8%, top 41.3% in R5 (top 48.6% in R4) | each net's capacitance follows its coupling to its neighbours, which no value per layer carries, and the detailed router lifts long M3 runs of the global routes to M5 and M7 by a rule of its own; four attempts recorded in runs/global_route_gap.rst and the layer RC record |

Also open: the slice's SRAM read path against the 325 ps SRAM read budget
(about 58 ps short, estimated on R5); the top's spine width; SRAM outputs that
capture unknown values in scan (372 registers a slice, traced on R4 by
`make measure-xcapture`), which test patterns must mask; the cause of R2's
kit rewrite, whose trigger was not found, although the defect that turned
it into a rebuild of both levels was mended
([runs/release_1_2.rst](runs/release_1_2.rst), section 6); the top's tree
stage, which ended at +21.9 ps against its 36 ps margin in R5 (the step
passes, as the first global route lost 16.3 ps).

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
| `make signoff` | both levels to GDS with their whole sign-off runs, slice first, then the scan, reset and counters simulations, the top's equivalence proof, the flat-timing, area, IR and RC measurements and the stage margin record |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back, with a manifest |
| `make stage-margins`, `make rc-fit` | the stage margin record, and the layer RC tables fitted again to the levels' sign-off extraction |
| `make khe_top-feed-points`, `make khe_top-feed-points-write` | the top's supply feed points checked against, or written from, its routed grid |
| `make measure-paths` | the worst global-route setup paths side by side at global route, extracted route and sign-off |
| `make khe_slice-final`, `make khe_top-final` | a level through placement, clock tree, routing, the ECO stage and its final views |
| `make khe_slice-scan-sim`, `make khe_top-scan-sim`, `make khe_top-reset-sim` | the netlist simulations |
| `make khe_counters-sim`, `make khe_top-equiv` | the counters' unit bench, and the equivalence proof of the routed top |
| `make khe_top-equiv-synth EQUIV_GOLDEN_NETLIST=...` | the equivalence proof of the synthesized top against an earlier netlist |
| `make tests` | the project's own checks on good and bad inputs |
| `make measure` | the project's own measurements of both levels |
| `make measure-xcapture` | the slice's registers that capture unknown SRAM data in scan |
| `make readme-picture` | the picture above |

CI runs `.ci/run`, which installs what it uses and calls `make ci`. The
build folder `build/` is not committed.
