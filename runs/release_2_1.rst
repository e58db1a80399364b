.. ===========================================================================
.. release_2_1.rst : release runs R8 and R9 of release 2.1
.. ===========================================================================

Release 2.1
===========

Release 2.1 is commit b330eac, and R9 is its release run. It cloned the
commit into a folder of its own, linked ``build/`` to an empty folder, ran
``make signoff NUM_CORES=10`` once end to end, then ``signoff run
signoff/NAME.toml --release -j 10`` at each level and ``make handoff``, as
R7 did for release 2.0. Both levels reached GDS and sign-off, and both
are signed off. The top's first release run failed, because the slice's
GDS had been merged again after the slice's sign-off runs, as section 1
describes; the slice was judged again on that GDS and the top's release
run repeated.

Release 2.1 changes the following against release 2.0 (commit 353bc68):

- Each SRAM wrapper replaces the read data in scan mode, by the write data
  in the four banks and the predicate SRAM and by zero in the frontier
  FIFO (commit f815fa9, finding L4). ``make measure-xcapture`` holds the
  capture mode's constants, runs in ``make signoff`` and fails on any
  register that can capture unknown SRAM data (commits f8d36ce, 6538548).
- The slice's core is one 0.432 um step wider for the test paths, and the
  top's side channels are 0.432 um narrower, so the top's die is unchanged
  (commit 0f82120, finding L5).
- The top's global router keeps the full capacity of M6 and M7 (commit
  378f49d, finding L1).
- The floorplan check compares in database units and runs on both routed
  levels in ``make signoff`` (commits ac9ebb7, f4e697c, finding L3).
- Both levels' stage margins were derived again (commits dade7f2,
  9e33c79, b330eac, finding L2).
- The routed stage calls the detailed router again while violations
  remain (commit 1048bdb).

1  Runs
-------

R8 ran the same steps on commit 9e33c79. Its ``make signoff`` signed the
slice off (SIGNOFF PASS, 28 checks) and failed at the top's final stage
after 28 minutes. The detailed router had ended with one short on M3 after
20 rounds, and the final stage's extraction stopped on it::

    violation type: Short
        srcs: net:net1751 net:net25373
        bbox = (166.9680, 44.7250) - (166.9860, 44.7650) on Layer M3
    [WARNING DRT-9910] 1 violations are left after 20 rounds; this call does not close the route.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The router reports that a further call goes on from its wires, and the
flow had made only one. The routed stage now reads the DRC report and
calls the router up to three more times while a violation is listed, and
stops there if one is left (commit 1048bdb). Run on R8's build (trial
E3), the stage's first further call closed the route, and the top reached its
final stage at +51.3 ps setup (SS) and +8.0 ps hold (FF). R8 also showed
the slice losing 13.3 ps of hold from the repaired tree to the first
global route, against the 12 ps margin derived from D5, so that margin
was derived again from R8 (14 ps, commit b330eac). R8 was then stopped,
and R9 ran from commit b330eac.

In R9 the release runs followed ``make signoff``, but ``make
readme-picture``, run in the release clone just after the slice's
release run had ended and as the top's began, made both levels' final
stages merge their GDS again, which wrote each anew with new time stamps
from the same layout. The top's release run
then failed two checks::

    FAIL  levels       0 of 1 items passed, 0 s
            fail khe_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       20 of 21 items passed, 0 s
            fail power_mw: 37.326, recorded as 318.54 (within 6.37)

Without a slice run on that GDS the top counted no slice power, hence the
second failure. ``make handoff`` merged both levels' GDS once more. The
slice's sign-off run of ``make signoff`` was then repeated on the present
GDS, with its figures recorded, and the top's release run after it. A
level's final target merges its GDS on every call, so sign-off must come
after every other step that calls it; this is listed as open.

Besides R8 and R9, trial D5 (the slice of commit f815fa9, taken to
sign-off) and trials E1 and E2 (the top on D5's views, without and with
the global router's full M6 and M7 capacity) set the margins and are
listed in *Runs*. E1 and E2's stage figures, from their final stages, are
given below beside R7's and R9's top.

======================================  ========  ========  ========  ========
Top stage figure (ps)                   R7        E1        E2        R9
======================================  ========  ========  ========  ========
tree, repaired, setup at SS             +40.9     +50.1     +50.1     +62.2
global route, first, setup at SS        +13.3     +20.4     +33.0     +33.9
global route, repaired, setup at SS     +33.6     +24.8     +76.0     +52.7
final, setup at SS                      +62.0     +56.6     +87.8     +64.2
sign-off, setup at SS                   +64.3     +58.9     +82.5     +63.8
global route, repaired, hold at FF      +10.6     +9.9      +9.3      +9.2
final, hold at FF                       +7.6      +8.3      +4.7      +8.9
======================================  ========  ========  ========  ========

2  Verdicts
-----------

The steps of R9 are listed below with their verdicts and times. Its
``make signoff`` was started by the release script, whose shell was then
ended so that the release runs could follow from a second script; the
steps ran in the same order and on the same build. A run of ``.ci/run``
on a clean clone of commit b330eac, with an empty HOME, ran beside R9
(16 passed, 0 failed, 1,421 s); one on commit 9e33c79 ran beside
R8 (16 passed, 0 failed, 1,575 s).

=================================  ====================================================  ==========
Step                               Verdict                                               Time (min)
=================================  ====================================================  ==========
``make signoff`` as a whole        failed, on ``measure`` and ``stage-margins``          78
khe_slice to GDS and sign-off      SIGNOFF PASS, 28 checks passed                        in the above
khe_top to GDS                     route closed in its first call, no further call       in the above
floorplan check, both levels       FLOORPLAN PASS; top channels 6.048 to 10.944 um       in the above
top feed points                    PASS, VDD 1,120 and VSS 1,140 points                  in the above
khe_top sign-off                   SIGNOFF PASS, 29 checks passed                        in the above
scan simulations, both levels      SCAN PASS (2 slice chains, 17 top chains)             in the above
reset simulation of the top        RESET PASS                                            in the above
counters' unit bench               COUNTERS PASS, 22,024 checks                          in the above
equivalence of the routed top      EQUIVALENT, registers unpaired                        in the above
``measure``                        failed on the layer RC share at both levels; flat     in the above
                                   timing, area, SLVT, IR, unknown capture (0
                                   registers) and the global-route gap at both levels
                                   (slice 15.0 ps, top 11.1 ps) passed
``stage-margins``                  failed on the top's ``PLACE_SETUP_MARGIN`` (72 ps,    in the above
                                   80.4 ps lost); every other step passed at both
                                   levels
khe_slice release run              SIGNOFF PASS, 29 checks passed                        15.3
khe_top release run, first         SIGNOFF FAIL: 28 checks passed, ``levels`` and        50.5
                                   ``record`` failed (the slice's GDS had changed)
khe_slice sign-off, again          SIGNOFF PASS, 28 checks passed                        17.1
khe_top release run, again         SIGNOFF PASS, 30 checks passed                        47.5
``make handoff``                   passed, views read back within 1 ps                   2.3
=================================  ====================================================  ==========

3  Figures
----------

The figures below come from the sign-off runs of R9's ``make signoff``,
which judged the same layouts as its release runs, beside those of R7.
The read path is the worst setup path from an SRAM's read data, from
``make measure-read-paths``.

==============================  ==============  ==============  ==============  ==============
Figure                          khe_slice, R9   khe_slice, R7   khe_top, R9     khe_top, R7
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +43.81 ps       +46.99 ps       +63.77 ps       +64.31 ps
hold slack, FF                  +8.42 ps        +5.33 ps        +8.91 ps        +7.60 ps
worst SRAM read path, SS        +60.0 ps        +47.5 ps        n/a             n/a
registers capturing unknown     0               369             n/a             n/a
SRAM data in capture
static IR drop, worst rail      0.34%           0.26%           1.08%           1.08%
power at TT                     35.15 mW        34.97 mW        318.5 mW        317.9 mW
cells at synthesis              30,936          30,228          23,928          23,906
cell area                       7,631 um2       7,322 um2       7,955 um2       7,940 um2
die area                        22,910 um2      22,828 um2      252,564 um2     252,564 um2
wire length                     346,140 um      333,647 um      1,401,320 um    1,419,831 um
global route against sign-off   15.0 ps         12.8 ps         11.1 ps         30.7 ps
share of nets within 10%        59.9%           59.8%           42.2%           42.4%
narrowest and widest channel    n/a             n/a             6.048, 10.944   6.480, 10.944
                                                                um              um
==============================  ==============  ==============  ==============  ==============

The slice's worst setup path is a port path, ``in_valid[2]`` to its clock
gate, at +43.81 ps. Its worst SRAM read path runs from the predicate
SRAM's read data through the window compare to ``out_valid``, at +60.0 ps;
synthesis merged each select into the first gate of the read logic (an
AO21 on that path), and in trial D5 the same path was the slice's worst at
+36.5 ps. The slice's cells grew by 708 at synthesis and its placed cell
area by 309 um2 against R7: the selects take 60 um2 at the floorplan,
and the rest is hold padding from the tree's hold
margin, raised from 7 to 14 ps (D5, with 7 ps, had 7,349 um2). The slice's
hold at FF rose to +8.42 ps.

The top's repaired global route ended at +52.7 ps and sign-off at
+63.8 ps, 11.1 ps apart. The first global route read +33.9 ps, above the
stage's 13 ps margin; the stage's repair then sized 12,654 cells together
for slack and area (3,689 up, 3,183 down and 5,782 to another threshold
voltage), so part of the met gap comes from that repair rather than from
the estimate (*Global-route gap and layer model*, section 8). The top's
placement lost 80.4 ps to the built tree, past its 72 ps margin: the worst
path after the tree runs from the gated predicate registers of
``u_config_mid`` to slice 0's ``cfg_pred_data``, and the tree reaches
slice 0's clock pin 298 ps before those registers. The tree's repair
ended at +62.2 ps. The margin must rise to 81 ps, which needs a rebuild of
the top, so the item is listed as open.

4  Not checked
--------------

The hand-off views were compared with the flow's database only. The SRAM
views are scaled estimates, not characterised memories. Requirement 6's
share stays open at both levels, with no new attempt in this release. The
spine's track use was measured on R7's routed top, not on R9's.
