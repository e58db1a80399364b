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

![Placed top (left, 308 x 802 um core) and one placed slice (right, 115 x 186 um core, enlarged)](doc/images/khe_placed.png)

**Status: trial netlist placed at both levels; not signed off.** No level
has been routed through the committed flow or has a full sign-off run.

## Targets and results

The figures below come from commit 8b4ed2e (run P4 and P5 in
[runs/](runs/README.rst), and the sign-off function checks on that commit).
Placement figures use ideal clocks and placement parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, slice | 1.0 GHz, setup WNS >= 0 | +59.6 ps placed | run P4 |
| Core clock at SS, top | 1.0 GHz, setup WNS >= 0 | +78.0 ps placed | run P5 |
| Hold at SS and FF | 8 ps uncertainty, met | not run | |
| Sustained throughput | 4.0 edges per cycle | 4.000, no ingress stall | bench `+test=workload` |
| Idle latency | at most 20 cycles | 17 cycles | bench `+test=idle_latency` |
| Slice utilization | 53% | 54.0% placed | run P4 |
| Slice aspect | near 1:1.6 | 1:1.61 (115.3 x 185.8 um) | run P4 |
| Top channels | at most 12 um | 8.1 um between slices, 10.9 um at most | run P5 |
| SLVT share | at most 25% per level | slice 4.4%, top 11.3% | runs P4, P5 |
| Cells, slice | 24,000 estimated | 29,444 at synthesis | run P4 |
| Cells, top's own | 14,000 estimated | 23,941 at synthesis | run P5 |
| SRAMs | 48 | 48 (8 slices of 6) | |
| Static IR drop | 3% per rail (1.5% slice, 1.5% top) | not run | |
| Coverage | 90% lines and branches | 100% at both levels | sign-off function checks |
| Mutants | 26 of 30, 14 of 20 in control | slice 27/30, 20/20; top 30/30, 18/20 | sign-off function checks |
| Equivalence, placed slice | proved | proved | CI |

## What is closed and what is open

Closed: the specification, interface and review table; the reference and
cycle models; the full RTL of both levels; the self-checking testbench
(12 runs); constraints for every level and mode; the generated kit set-up;
the floorplan, power grid, scan and placement of both levels at 1.0 GHz.

Open, listed with reasons in [signoff/pending](signoff/pending): clock
trees, routing, GDS and the full sign-off runs; hold and the fast corner;
static IR drop; the fitted layer RC and stage margins of requirements 6
and 7; the scan shift simulation, four-state reset simulation and flat
timing scripts; five surviving mutants; the top's 60 um spine, which is
wider than planned until the slice abstract frees its reserved M6 tracks.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, Python 3 and the sign-off command
`signoff`, which judges every level (`signoff help`). The synthesis,
layout, simulation and equivalence tools and the steps each one runs are
listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the slice through placement, its equivalence check, the top's synthesis, early sign-off of both levels, the floorplan and SLVT checks |
| `make khe_slice-place`, `make khe_top-place` | synthesis, floorplan and placement of a level, with its checks |
| `make khe_slice-abstract` | the slice's LEF abstract and timing views for the top |
| `make readme-picture` | the picture above |

CI runs `.ci/run`, which installs what it uses and calls `make ci`. The
build folder `build/` is not committed.
