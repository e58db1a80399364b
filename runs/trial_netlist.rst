.. ===========================================================================
.. trial_netlist.rst : placement of both levels on the trial netlist
.. ===========================================================================

Trial netlist placed at both levels
===================================

Both levels were built from a clean clone of commit 8b4ed2e with its own
build folder, through ``.ci/run`` (CI's 11 steps passed in 6 minutes) and
then ``make khe_top-place``, with 4 threads. The RTL is the one with the
balanced slot choice and 16-entry lane FIFOs.

Results
-------

The table gives the placed figures of each level at SS with placement
parasitics and ideal clocks.

=============================  ================  ================
Figure                         khe_slice         khe_top
=============================  ================  ================
Cells at synthesis             29,444            23,941 (own)
Registers                      11,728            9,244
Placed logic cells             32,668            38,372
Core (um)                      115.3 x 185.8     308.0 x 801.9
Utilization                    54.0%             76.2% with slices
SLVT share of cells            4.4%              11.3%
Setup WNS, func (ps)           +59.6             +78.0
Setup TNS, func (ps)           0                 0
Setup WNS, shift (ps)          +5,772.2          +186.9
Floorplan check                pass              pass
Equivalence with the RTL       proved            not run
=============================  ================  ================

The slice's worst path runs from the kick engine's held address through
the write-buffer forwarding into the address pins of bank 1. The top's
worst path is the 36-bit increment of counter 0's high part; its worst
``hclk`` endpoint is the crossing from the core's response register into
``ahb_hrdata`` at +186.9 ps against the 1000 ps bound.

Sign-off's function checks passed at both levels on this commit: design,
bench (12 runs), coverage (100% of lines and branches) and mutants (slice
27 of 30 and 20 of 20 in control logic; top 30 of 30 and 18 of 20). The
bench printed 4.000 edges per cycle with no ingress stall over 2,877
cycles, and an idle latency of 17 cycles.

Not checked
-----------

Hold, the fast corner, clock trees, routing and the static IR drop were not
run on this commit. The slice's views that the top was placed on come from
its placed database without a clock tree. The surviving mutants (three in
the slice's visited set, two in the top's control logic) have no better
test yet.
