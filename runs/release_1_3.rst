.. ===========================================================================
.. release_1_3.rst : release run R5 of release 1.3
.. ===========================================================================

Release 1.3
===========

Release 1.3 is commit b44abc5, and R5 is its release run. It cloned the
commit into a folder of its own, linked ``build/`` to an empty folder, ran
``make signoff NUM_CORES=10`` once end to end, then ``signoff run
signoff/NAME.toml --release -j 10`` at each level and ``make handoff``, as
R4 did for release 1.2. Both levels reached GDS and sign-off, and both are
signed off. R5's stage figures equal those of trial X6
(``global_route_gap.rst``).

Release 1.3 changes the following against release 1.2 (commit 1cf4573):

- The layer tables' resistance is fitted per um of drawn wire, and both
  tables are fitted to B2, release 1.2 rebuilt (commit 17fc528, finding J1).
- The global router keeps 90% of each layer's tracks, and the global-route
  stage repairs again after the reroute that closes its session (commit
  643fc11, finding J1).
- The stage margin steps hold each margin to the shifts recorded for it
  (commit 29182c7, finding J4), ``make signoff`` checks the top's feed
  points before its sign-off (commit e684efe, finding J3), and the kit
  set-up's cell rules have bad inputs (commit fd1ddeb, finding J5).

1  Verdicts
-----------

The steps of R5 are listed below with their verdicts and times. A trial of
``.ci/run`` on a clean clone of the same commit ran beside the first 27
minutes of ``make signoff`` (16 passed, 0 failed, 1,648 s).

=================================  ====================================================  ==========
Step                               Verdict                                               Time (min)
=================================  ====================================================  ==========
``make signoff`` as a whole        failed, on ``measure`` alone                          84
khe_slice to GDS and sign-off      SIGNOFF PASS, 28 checks passed                        in the above
top feed points                    PASS, VDD 1,120 and VSS 1,140 points                  in the above
khe_top to GDS and sign-off        SIGNOFF PASS, 29 checks passed                        in the above
scan simulations, both levels      SCAN PASS (2 slice chains, 17 top chains)             in the above
reset simulation of the top        RESET PASS                                            in the above
counters' unit bench               COUNTERS PASS, 22,024 checks                          in the above
equivalence of the routed top      EQUIVALENT, registers unpaired                        in the above
``measure``                        failed on the layer RC share alone; flat timing,      in the above
                                   area, IR and the global-route gap passed
``stage-margins``                  passed, every step at both levels                     in the above
khe_slice release run              SIGNOFF PASS, 29 checks passed                        14.3
khe_top release run                SIGNOFF PASS, 30 checks passed                        45.2
``make handoff``                   passed, views read back within 1 ps                   1.7
=================================  ====================================================  ==========

2  Figures
----------

The figures below come from the release runs of sign-off, beside those of
R4.

==============================  ==============  ==============  ==============  ==============
Figure                          khe_slice, R5   khe_slice, R4   khe_top, R5     khe_top, R4
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +27.16 ps       +18.40 ps       +78.86 ps       +35.51 ps
hold slack, FF                  +5.14 ps        +3.23 ps        +9.07 ps        +8.25 ps
static IR drop, worst rail      0.38%           0.36%           1.10%           1.11%
power at TT                     35.17 mW        35.20 mW        320.2 mW        319.4 mW
cells at synthesis              29,438          29,438          23,976          24,008
cell area                       7,254 um2       7,254 um2       8,028 um2       7,483 um2
wire length                     345,217 um      345,309 um      1,448,651 um    1,435,020 um
global route against sign-off   5.6 ps          4.5 ps          0.7 ps          28.7 ps
share of nets within 10%        56.8%           56.1%           41.3%           48.6%
==============================  ==============  ==============  ==============  ==============

The slice's worst setup path is an SRAM read and its slack is an estimate.
The top's cell area grew by 545 um2, from the repair rounds and hold
buffers at global route. Its share of nets within 10% fell from 48.6% to
41.3%, on routes that the tables' fit on B2 has not seen, and a fit on X6
itself gave 42.1%; the gap to sign-off fell from 28.7 to 0.7 ps.

3  Not checked
--------------

The hand-off views were compared with the flow's database only. The top's
tree stage ended below its setup margin (+21.9 against 36 ps); its step
passes. Requirement 6's share stays open at both levels.
