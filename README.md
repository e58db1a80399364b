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

![Routed top (left, 312.3 x 806.4 um die) and one routed slice (right, 119.7 x 190.1 um die, enlarged)](doc/images/khe_routed.png)

**Status: closure runs.** The slice is signed off: its whole run S1 on the
layout of commit 209b860 gave SIGNOFF PASS. The top's whole run T1 on the
layout of the same commit gave SIGNOFF FAIL, on sign-off's record check alone (its power and wire length moved from the figures recorded for F4, because the slices' own power is now counted and the M7 grid is denser; the record was renewed after the run), with 28 checks passed. It is not signed off:
only SIGNOFF PASS counts, and the top's RTL check stays open on a fault of
the check itself (a `tool:` row in [signoff/pending](signoff/pending),
with the project's equivalence proof of the routed top standing in).
The RTL is frozen at commit 620bcab. Figures below come from commit
209b860's layouts (runs C4, S1, C8 and T1 in [runs/](runs/README.rst)).

## Targets and results

The slice's figures come from its sign-off run S1, the top's from T1, and
the measured ones from the project's scripts on the same layouts, recorded
in [runs/closure.rst](runs/closure.rst),
[runs/stage_margins.rst](runs/stage_margins.rst) and
[runs/rc_and_slack_shift.rst](runs/rc_and_slack_shift.rst). Setup is at SS
(0.63 V, 100 C) and hold at FF, with 5% derates and 30 ps and 8 ps of
uncertainty. Figures on paths through the SRAMs are estimates, because the
kit's SRAM views have typical timing only (sign-off derates them by 10%):
the slice's worst setup path is an SRAM read, and at the 325 ps that the
specification budgets for an SRAM read at SS it would miss by about 60 ps.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, setup slack >= 0 | +24.2 ps (estimate, SRAM read path) | S1 |
| Core clock, top | 1.0 GHz at SS, setup slack >= 0 | +31.4 ps | T1 |
| Hold, slice and top | slack >= 0 at every corner | slice +4.2 ps, top +8.3 ps (FF) | S1, T1 |
| Sustained throughput | 4.0 edges per cycle | 4.000, no ingress stall | bench `+test=workload` |
| Idle latency | at most 20 cycles | 17 cycles | bench `+test=idle_latency` |
| Slice utilization | 53% at the floorplan | 52.7% at the floorplan, 57.0% final | `make measure-area` |
| Slice aspect | near 1:1.6 | 1:1.61 (115.3 x 185.8 um core) | floorplan |
| Top channels | at most 12 um | 8.1 um between slices, 10.9 um at most | floorplan check |
| SLVT share | at most 25% of cells per level | slice 3.1%, top 14.9% | `make measure-area` |
| Static IR drop | 3% per rail, 1.5% to each level | slice VDD 0.34%, VSS 0.22%; top VDD 1.10%, VSS 1.07% with the slices' 35.0 mW each | S1, T1 |
| Cells, slice | 24,000 estimated | 29,438 at synthesis | S1 |
| Cells, top's own | 14,000 estimated | 23,912 at synthesis | T1 |
| SRAMs | 48 | 48 (8 slices of 6) | |
| Requirement 6, layer RC | 90% of nets over 20 um within 10% | slice 53.9%, top 38.9% (not met) | `make measure-rc` |
| Requirement 6, global route | WNS within 25 ps of sign-off | slice 8.2 ps, top 40.1 ps (not met: -8.7 ps on global routes, +31.4 ps at sign-off) | `make measure-rc` |
| Requirement 7, stage margins | each shift measured and covered | every margin derived from measured shifts; each next stage starts at or above zero at the slice; at the top the first global route started at -9.9 ps setup and -5.4 ps hold (not met) | `make stage-margins` |
| Coverage | 90% of lines and branches | 100% at both levels | sign-offs |
| Mutants | sign-off's bars | slice 30/30, 20/20; top 30/30, 19/20 (104 killed by the counters' unit bench) | [runs/bench_mutants.rst](runs/bench_mutants.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference and
cycle models (credit round trip and kick chain as in the RTL); the RTL of
both levels, frozen; the self-checking testbench (12 runs) and the
counters' unit bench; constraints for every level and mode; the generated
kit set-up; layer RC tables fitted to each level's extraction; stage
margins derived from measured shifts; floorplan, power grid, scan, clock
trees, routing, the ECO stage on OpenRCX parasitics, and GDS of both
levels at 1.0 GHz; the slice's abstract with its reserved M6 tracks open
to the top's router (about 862 of 990 usable); the hand-off target
(`make handoff`); the scan shift, capture and four-state reset
simulations of the routed netlists; the equivalence proof of the routed
top; the slice's sign-off.

Open, each with its row in [signoff/pending](signoff/pending): the top's
RTL check, which pairs the counters' registers wrongly (a fault of the
check); a whole run of the top that passes sign-off's record check;
requirement 6's share of nets within 10% (slice 53.9%, top 38.9% on the
final layouts, after three fitted models; the spread follows each net's
coupling to its neighbours, which no value per layer can carry) and the
top's global-route WNS (40.1 ps from sign-off's); requirement 7 at the
top's tree (the first global route started at -9.9 ps); the top's own
hold into the slices, 20.4 ps above flat timing's on scan-in paths (flat
timing itself meets +21.1 ps setup and +4.2 ps hold). Also open:
`make signoff` was not run end to end (each of its steps was run on its
own at commit 209b860 or later, as recorded); the top's setup on global routes swings by tens of ps
between runs, so the routing gate lets detailed routing start from -50 ps;
the 325 ps SRAM read budget; SRAM outputs that capture unknown values in
scan (372 registers a slice), which test patterns must mask; the release
run of the hand-off views.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 and the sign-off
command `signoff`, which judges every level (`signoff help`). Only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the counters' unit bench, the slice to its final views with its equivalence check and scan simulation, the top's synthesis and reset simulation, early sign-off of both levels, the floorplan and SLVT checks |
| `make signoff` | both levels to GDS with their whole sign-off runs, slice first, then the scan, reset and counters simulations, the top's equivalence proof, the flat-timing, area, IR and RC measurements and the stage margin record |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back, with a manifest |
| `make stage-margins`, `make rc-fit` | the stage margin record, and the layer RC tables fitted again to the levels' sign-off extraction |
| `make khe_slice-final`, `make khe_top-final` | a level through placement, clock tree, routing, the ECO stage and its final views |
| `make khe_slice-scan-sim`, `make khe_top-scan-sim`, `make khe_top-reset-sim` | the netlist simulations |
| `make khe_counters-sim`, `make khe_top-equiv` | the counters' unit bench, and the equivalence proof of the routed top |
| `make measure` | the project's own measurements of both levels |
| `make readme-picture` | the picture above |

CI runs `.ci/run`, which installs what it uses and calls `make ci`. The
build folder `build/` is not committed.
