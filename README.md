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

![Routed top (left, 312.3 x 806.4 um die) and one routed slice (right, 119.7 x 190.1 um die, enlarged), from release run R3](doc/images/khe_routed.png)

## Release 1.1

Release 1.1 is commit dc06562. Its release run R3 built both levels from a
clean checkout with an empty build folder, ran `make signoff` once end to
end, then `signoff run --release` at each level and `make handoff`
([runs/release_1_1.rst](runs/release_1_1.rst)). Every figure below comes
from R3 unless it names another run. Against release 1.0 (commit 94bc12f,
release run R2, [runs/release_1_0.rst](runs/release_1_0.rst)) it changes
the flow only, not the RTL: the slice's input port buffers stand next to their pins,
so that the slice's timing view and flat timing agree on every path into
the slices, and the top's port hold margin is derived from R2.

- **khe_slice is signed off.** Its whole sign-off run in `make signoff`
  gave SIGNOFF PASS, and so did its release run.
- **khe_top is not signed off.** Its whole sign-off run gave SIGNOFF OPEN,
  with 28 checks passed and the RTL check open on a fault of the check
  itself (the `tool:` row in [signoff/pending](signoff/pending)). The
  check pairs the counters' carry registers with the wrong array elements.
  The project's equivalence proof of the routed top against the RTL
  (`make khe_top-equiv`, EQUIVALENT in R3) stands in for it. The release
  run, which allows nothing open, read SIGNOFF FAIL on that item alone
  (29 checks passed).
- `make signoff` ran every step and failed one of them, `measure`, on
  requirement 6's share of nets alone. Stage margins (requirement 7) and
  flat timing passed at both levels.

The RTL is frozen at commit 620bcab.

## Targets and results

Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% derates and 30 ps
and 8 ps of uncertainty. Figures on paths through the SRAMs are estimates,
because the kit's SRAM views have typical timing only (sign-off derates
them by 10%). The slice's worst setup path is an SRAM read, and at the
325 ps that the specification budgets for an SRAM read at SS it would miss
by about 68 ps. Measured figures come from the project's scripts in the
same run ([runs/rc_and_slack_shift.rst](runs/rc_and_slack_shift.rst),
[runs/stage_margins.rst](runs/stage_margins.rst)).

| Target | Specification | Measured in R3 | Source |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, setup slack >= 0 | +17.5 ps (estimate, SRAM read path) | sign-off |
| Core clock, top | 1.0 GHz at SS, setup slack >= 0 | +38.1 ps (`ing_valid[1]` to its skid register) | sign-off |
| Hold, slice and top | slack >= 0 at every corner | slice +4.9 ps, top +5.5 ps (FF) | sign-off |
| Sustained throughput | 4.0 edges per cycle | 4.000, no ingress stall | bench `+test=workload` |
| Idle latency | at most 20 cycles | 17 cycles | bench `+test=idle_latency` |
| Slice utilization | 53% at the floorplan | 52.7% at the floorplan, 57.0% final | `make measure-area` |
| Slice aspect | near 1:1.6 | 1:1.61 (115.3 x 185.8 um core) | floorplan |
| Top channels | at most 12 um | 8.1 um between slices, 10.9 um at most | floorplan check |
| SLVT share | at most 25% of cells per level | slice 1.5%, top 11.1% | `make measure-area` |
| Static IR drop | 3% per rail, 1.5% to each level | slice VDD 0.41%, VSS 0.20%; top VDD 1.10%, VSS 1.07% with the slices' 35.0 mW each | sign-off |
| Cells, slice | 24,000 estimated | 29,438 at synthesis | sign-off |
| Cells, top's own | 14,000 estimated | 23,909 at synthesis | sign-off |
| SRAMs | 48 | 48 (8 slices of 6) | |
| Requirement 6, layer RC | 90% of nets over 20 um within 10% | slice 56.6%, top 41.5% (not met) | `make measure-rc` |
| Requirement 6, global route | WNS within 25 ps of sign-off | slice 2.6 ps, top 19.0 ps (met) | `make measure-rc` |
| Requirement 7, stage margins | each next stage starts at or above zero, each margin covers its measured shift | every step passes at both levels (met) | `make stage-margins` |
| Flat timing | both levels timed together agree with each level's own timing | +16.5 ps setup, +4.9 ps hold; every path across the boundary within 4.3 ps of the top's own timing (met) | `make measure-flat` |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off |
| Mutants | sign-off's bars | slice 30/30, 20/20; top 30/30, 19/20 (104 killed by the counters' unit bench) | sign-off, [runs/bench_mutants.rst](runs/bench_mutants.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference and
cycle models; the RTL of both levels, frozen; the self-checking testbench
(12 runs) and the counters' unit bench; constraints for every level and
mode; the generated kit set-up; layer RC tables fitted to each level's
extraction; stage margins derived from measured shifts, with every step
passing at both levels (requirement 7); floorplan, power grid, scan, clock
trees, routing, the ECO stage on OpenRCX parasitics, and GDS of both levels
at 1.0 GHz; the slice's abstract with its reserved M6 tracks open to the
top's router (about 862 of 990 usable); the hand-off views (`make
handoff`); the scan shift, capture and four-state reset simulations of the
routed netlists; the equivalence proof of the routed top; the slice's
sign-off; the global-route WNS against sign-off at both levels; flat timing
of both levels (+16.5 ps setup, +4.9 ps hold), with every path across the
boundary within 4.3 ps of the top's own timing.

Open, each with its row in [signoff/pending](signoff/pending):

| Item | Best figure | Cause |
|---|---|---|
| The top's RTL check | 296 counter registers reported as differing | a fault of the check, which pairs `u_counters.carry[k]` with element 8 - k; the equivalence proof stands in |
| Requirement 6, share of nets within 10% | slice 56.6%, top 41.5% in R3 (57.6% and 42.0% on the fit's own data) | each net's capacitance follows its coupling to its neighbours, which no value per layer carries (three fitted models tried); the top's table, fitted on run F4, did worse on R2's layout than the platform's stock values (38.6% against 42.8%) |

Also open: the 325 ps SRAM read budget; SRAM outputs that capture unknown
values in scan (372 registers a slice, traced on R3 by `make
measure-xcapture`), which test patterns must mask; the hand-off views
give up to 38 ps less slack than sign-off on the top's outputs and 28 ps
less setup slack on its bus inputs (integration notes, section 4), cause
not found; in R2, `make handoff` wrote the kit's set-up again and rebuilt
both levels, which R3 did not repeat (cause not found); the slice's hold repair
after the tree left setup at +0.5 ps, below that stage's 27 ps margin, and
only the positive shift to the first global route (+7.5 ps) kept
requirement 7 met there, since the slice repairs setup once at that stage
([runs/release_1_1.rst](runs/release_1_1.rst), section 3).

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
| `make measure-xcapture` | the slice's registers that capture unknown SRAM data in scan |
| `make readme-picture` | the picture above |

CI runs `.ci/run`, which installs what it uses and calls `make ci`. The
build folder `build/` is not committed.
