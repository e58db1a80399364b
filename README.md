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

**Status: first full pass.** The slice is signed off (SIGNOFF PASS). The
top is not: its whole sign-off run passed 27 checks and missed two, which
single-check runs on the same layout then passed after the fixes of commits
ccdf629 and later, but no whole run of the top on the final configuration
has been made. The RTL is frozen at commit 620bcab.

## Targets and results

The slice's figures come from its sign-off runs F1 and F5 on the layout of
commit de1f72b (rebuilt unchanged on the RTL of commit 620bcab), the top's
from its sign-off run F4 on the layout of commit 79c22ff, and the measured
ones from `make measure` on the same layouts, all recorded in
[runs/first_full_pass.rst](runs/first_full_pass.rst),
[runs/rc_and_slack_shift.rst](runs/rc_and_slack_shift.rst) and
[runs/signoff.csv](runs/signoff.csv). Setup is at SS (0.63 V, 100 C) and
hold at FF, with 5% derates and 30 ps and 8 ps of uncertainty.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS, setup slack >= 0 | +27.95 ps | slice sign-off |
| Core clock, top | 1.0 GHz at SS, setup slack >= 0 | +47.1 ps | top sign-off |
| Hold, slice and top | slack >= 0 at every corner | slice +5.24 ps, top +9.2 ps (FF) | sign-offs |
| Sustained throughput | 4.0 edges per cycle | 4.000, no ingress stall | bench `+test=workload` |
| Idle latency | at most 20 cycles | 17 cycles | bench `+test=idle_latency` |
| Slice utilization | 53% at the floorplan | 52.7% at the floorplan, 57.7% final | `make measure-area` |
| Slice aspect | near 1:1.6 | 1:1.61 (115.3 x 185.8 um core) | floorplan |
| Top channels | at most 12 um | 8.1 um between slices, 10.9 um at most | floorplan check |
| SLVT share | at most 25% of cells per level | slice 1.0%, top 15.8% of logic cells (0.76% and 17.9% counting fill and taps) | final netlists and layouts |
| Static IR drop | 3% per rail, 1.5% to each level | slice VDD 0.34%, VSS 0.22%; top VDD 0.96%, VSS 0.86%; added at each slice at most 1.43% (VDD) and 1.20% (VSS) | sign-offs, `make measure-ir` |
| Cells, slice | 24,000 estimated | 29,438 at synthesis | slice sign-off |
| Cells, top's own | 14,000 estimated | 23,980 at synthesis | top sign-off |
| SRAMs | 48 | 48 (8 slices of 6) | |
| Requirement 6, layer RC | 90% of nets over 20 um within 10% | slice 31.5%, top 40.3% (not met) | [runs/rc_and_slack_shift.rst](runs/rc_and_slack_shift.rst) |
| Requirement 6, global route | WNS within 25 ps of sign-off | slice 11.5 ps, top 18.0 ps | same |
| Requirement 7, stage margins | each shift measured and covered | measured; margins not yet set | same |
| Coverage | 90% of lines and branches | 100% at both levels | sign-offs |
| Mutants | sign-off's bars | slice 30/30, 20/20; top 30/30, 19/20 | [runs/bench_mutants.rst](runs/bench_mutants.rst) |

## What is closed and what is open

Closed: the specification, interface and review table; the reference and
cycle models; the RTL of both levels, frozen; the self-checking testbench
(12 runs); constraints for every level and mode; the generated kit set-up;
floorplan, power grid, scan, clock trees, routing, the ECO stage and GDS of
both levels at 1.0 GHz; the slice's hand-off views (LEF with the reserved M6
tracks open, Liberty per corner, netlist, SPEF, SDC, GDS); the scan shift,
capture and four-state reset simulations of the routed netlists; the
slice's sign-off.

Open: a whole sign-off run of the top on the final configuration (its
last whole run missed the RTL check on the counters, since cleared by the
equivalence proof, and the levels check, since cleared by the slice's new
run); the fitted layer RC of requirement 6 (31.5% of the slice's long nets
within 10%, the top's 40.3%, against 90%) and the stage margins of
requirement 7 (the slack fell 40.8 and 49.9 ps from placement to the tree
with no margin set); a skew of about 70 ps between the slices'
registers and the top's on the paths across the boundary, found by flat
timing (+26.6 ps setup, +5.3 ps hold there, against +40.6 ps and +9.4 ps
for the top alone); one surviving mutant (the shadow load of
`COUNT_HI(3)`, reachable only after 2^32 duplicates); the top's 60 um
spine; SRAM outputs that capture unknown values in scan, which test
patterns must mask. Run records and their figures are in
[runs/](runs/README.rst); [signoff/pending](signoff/pending) is empty.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 and the sign-off
command `signoff`, which judges every level (`signoff help`). Only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the slice to its final views with its equivalence check and scan simulation, the top's synthesis and reset simulation, early sign-off of both levels, the floorplan and SLVT checks |
| `make signoff` | both levels to GDS with their whole sign-off runs, slice first, then the scan, reset, flat-timing, area, IR and RC scripts |
| `make khe_slice-final`, `make khe_top-final` | a level through placement, clock tree, routing, the ECO stage and its final views |
| `make khe_slice-scan-sim`, `make khe_top-scan-sim`, `make khe_top-reset-sim` | the netlist simulations |
| `make measure` | the project's own measurements of both levels |
| `make readme-picture` | the picture above |

CI runs `.ci/run`, which installs what it uses and calls `make ci`. The
build folder `build/` is not committed.
