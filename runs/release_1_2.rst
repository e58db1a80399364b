.. ===========================================================================
.. release_1_2.rst : release run R4 of release 1.2
.. ===========================================================================

Release 1.2
===========

Release 1.2 is commit 1cf4573, and R4 is its release run. It cloned the
commit into a folder of its own, linked ``build/`` to an empty folder, ran
``make signoff NUM_CORES=10`` once end to end, then ``signoff run
signoff/NAME.toml --release -j 10`` at each level and ``make handoff``, as
R3 did for release 1.1. Both levels reached GDS and sign-off, and both are
signed off.

Release 1.2 changes the following against release 1.1 (commit dc06562):

- The counters' carry flags are a packed vector taken from a named low sum
  (commit ce86325, finding H1), so sign-off's RTL check reads them as
  synthesis does.
- Both levels' layer RC tables are fitted to release 1.1's sign-off
  extraction, taken from its rebuild B1 (commits 7c1e7b1 and 6e053da,
  finding H3).
- The slice repairs setup again after hold, and the top repairs hold last
  (commits 36a189f and 8fb2b56, finding H2), and the stage margins are
  derived again from trial X3 (commit 6625b42).
- The kit set-up's digest follows the content of its inputs only
  (commit e4c191c, finding H6).
- ``make tests`` runs the project's own checks on good and bad inputs in
  CI, and the weaknesses that the bad inputs found were mended (commits
  9c01a53 and a613852, finding H5).

1  Verdicts
-----------

The steps of R4 are listed below with their verdicts and times. A trial of
``.ci/run`` on a clean clone of the same commit ran beside the first 25
minutes of ``make signoff`` (16 passed, 0 failed).

=================================  ====================================================  ==========
Step                               Verdict                                               Time (min)
=================================  ====================================================  ==========
``make signoff`` as a whole        failed, on ``measure`` alone                          78.8
khe_slice to GDS and sign-off      SIGNOFF PASS, 28 checks passed                        in the above
khe_top to GDS and sign-off        SIGNOFF PASS, 29 checks passed                        in the above
scan simulations, both levels      SCAN PASS (2 slice chains, 17 top chains)             in the above
reset simulation of the top        RESET PASS                                            in the above
counters' unit bench               COUNTERS PASS, 22,024 checks                          in the above
equivalence of the routed top      EQUIVALENT, registers unpaired                        in the above
``measure``                        failed on flat timing and on the layer RC step        in the above
``stage-margins``                  passed, every step at both levels                     in the above
khe_slice release run              SIGNOFF PASS, 29 checks passed                        16.6
khe_top release run                SIGNOFF PASS, 30 checks passed                        55.3
``make handoff``                   passed, views read back within 1 ps                   1.9
=================================  ====================================================  ==========

The last lines of the two sign-off runs in R4's ``make signoff`` read:

.. code-block:: text

   SIGNOFF PASS khe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS khe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs ended as below:

.. code-block:: text

   SIGNOFF PASS khe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS khe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``measure`` failed twice. Its layer RC step failed on requirement 6, as
section 4 describes. Its flat-timing step failed before timing anything,
because the check test of the top's view session had defined a macro
under the name with which ``make measure-flat`` starts that session, and
the test cases are read into the same make as the build. The case's
macro was renamed and ``make tests`` now fails first on such a clash
(commit f1f8692, seen failing on the old name). ``make measure-flat`` was
then run on R4's layouts from that commit, which changes nothing else that
the measurement reads, and passed: +18.0 ps setup at SS and +3.2 ps hold at
FF, every path across the boundary within 3.2 ps of the top's own timing
and none over 10 ps.

2  Figures
----------

The figures of the README's table, from the sign-off runs of ``make
signoff``, are listed below beside R3's. Timing is in ps, setup at SS and
hold at FF.

==============================  ==============  ==============  ==============  ==============
Figure                          khe_slice, R4   khe_slice, R3   khe_top, R4     khe_top, R3
==============================  ==============  ==============  ==============  ==============
setup WNS (func, SS)            +18.40          +17.51          +35.51          +38.10
hold WNS (func, FF)             +3.23           +4.89           +8.25           +5.48
setup WNS in shift mode (SS)    +5,708          +5,703          +92.7           +65.3
static IR drop, VDD and VSS     0.36%, 0.24%    0.41%, 0.20%    1.11%, 1.08%    1.10%, 1.07%
power at TT                     35.20 mW        35.01 mW        319.4 mW        317.3 mW
cells at synthesis              29,438          29,438          24,008          23,909
cell area                       7,254 um2       7,227 um2       7,483 um2       7,416 um2
wire length                     345,309 um      347,292 um      1,435,020 um    1,451,249 um
coverage (lines, branches)      100%, 100%      100%, 100%      100%, 100%      100%, 100%
mutants (all, control)          100%, 100%      100%, 100%      100%, 95%       100%, 95%
==============================  ==============  ==============  ==============  ==============

The slice's worst setup path is an SRAM read and its slack is an estimate.
The top's worst setup path is ``ing_valid[2]`` into its skid register. The
top was synthesized from the new RTL against the slice's new views and
gave 99 cells more. The slice's SLVT share rose from 1.5% to 2.9% of its
cells with the 5 ps global-route setup margin.

3  Stage margins
----------------

The slice's hold repair after the tree had put a 45 ps hold buffer on
``cfg_pred_valid`` ahead of its branch to the configuration clock gate,
whose enable is timed against the gate's early clock, and left setup at
+0.5 ps against the stage's 27 ps margin in R3 (finding H2). The hold
buffer lies on the trunk of the net, which also feeds an AND gate ahead of
a register. The slice now repairs setup again after hold, as the top does.
In X3 and R4 the tree stage ends at +53.4 and +53.5 ps setup, against the
27 ps margin, and at +7.0 ps hold.

In X3 the top's setup repair after hold sized 3,693 drivers up at global
route and took hold from its 2 ps margin to +0.1 ps, so the extracted
route started at −0.8 ps and that step failed. The top now repairs hold
once more, last (``REPAIR_HOLD_AFTER_SETUP``). In R4 the stage ends at
+9.7 ps hold, and the extracted route starts at +8.3 ps. That last repair
took setup at global route to +6.8 ps, below the stage's 13 ps margin,
and the extracted route started at +34.8 ps. The stage margin record
shows this in its Reached column.

The margins were derived again from X3's shifts, each as the worst of the
runs that its settings file names: the slice's global-route margins rose to
5 ps setup and 6 ps hold and its port hold margin became 4 ps (worst of R3
and X3), and its routing gate is 0 ps. The top's margins all covered X3's
shifts and stay. In R4 every step passes at both levels, and every margin
covers the shift measured in R4 (*Stage margins*).

4  Layer RC
-----------

Both tables were fitted to the SS extraction of B1's sign-off runs (the
layouts of R3) and measured on X3's and R4's layouts, which the fit had
not seen. The figures below are the share of nets over 20 um whose
estimated capacitance lies within 10% of sign-off's extraction.

=======================================  =========  =========
Table and layout                         khe_slice  khe_top
=======================================  =========  =========
old table, on R3                         56.6%      41.5%
platform's values, on B1 (fit data)      32.3%      44.5%
new table, on B1 (fit data)              56.9%      49.2%
new table, on X3                         55.3%      49.2%
new table, on R4                         56.1%      48.6%
platform's values, on R4                 31.2%      42.9%
=======================================  =========  =========

The new top table gains 7 points on a layout that it was not fitted to and
beats the platform's values there, which the old table no longer did. The
share stays far from 90% at both levels for the cause recorded before:
each net's capacitance follows the share that couples to its neighbours,
which no value per layer carries.

The global-route WNS against sign-off is 4.5 ps at the slice and 28.7 ps
at the top in R4 (19.0 ps in R3), so requirement 6's second part is now
missed at the top. Its worst path at global route is ``ing_valid[2]`` into
its skid register, estimated at +6.8 ps and extracted at +34.8 ps. The
estimate of that fan-out tree reads 28 ps low, and the hold repair that
now comes last at global route took setup under the margin. In B1 and X3
the internal paths from the ingress skid to ``head_slice`` and from the
egress skid's ready register to its data read 85 to 126 ps below their
sign-off slack at global route. Until X3 they were not the worst at
sign-off, so the gap did not show. The row ``grt_wns_khe_top`` stays open.

The layer RC record now always carries its fit section, from the fit's
figures committed in ``flow/layer_rc_fit.json``, so ``make signoff`` writes
the whole record again and changes it only where figures change.

5  RTL check of the top
-----------------------

The top was not signed off in release 1.1 because sign-off's RTL check
reported 296 registers of ``u_counters`` as differing. The counters wrote
their carry flags as a one-bit unpacked array through a concatenation
with the low part, and the check's reader numbered the array's elements
8 − k where synthesis numbered them k (finding H1). Commit ce86325 writes
the carry as a packed vector taken from a named low sum. A search of the
RTL of both levels for one-bit unpacked arrays and for unpacked elements on
the left of a concatenation found no other case.

Before the release run the change was checked as follows:

==============================================  ================================================
Check                                           Result
==============================================  ================================================
counters' unit bench                            PASS, 22,024 checks in 7,245 cycles
sign-off's lock, design, bench, coverage and    pass; mutants 30 of 30 and 19 of 20, survivor
mutants at the top (``--only``)                 104 as before
new synthesized top against release 1.1's       EQUIVALENT, register by register, 8 slices
(``make khe_top-equiv-synth``, B1's netlist)    compared at their pins; NOT-EQUIVALENT on a copy
                                                with one XOR2 made an XNOR2
sign-off's RTL check on the new top, placed     PASS, 7 of 7 items; 12 of 32,701 compare points
(``--only rtl -D stage=3_place``)               rest on 20,000 random cycles
==============================================  ================================================

The draw of mutants changed in one place: mutant 13 of the ``all`` draw is
now ``low[counter] <= low_sum[counter][LOW_BITS-1:0]`` stuck at 1, where
release 1.1 drew a constant bit of the high part's increment as mutant 14.
Both were caught. The row ``khe_top:rtl:registers`` was removed from the
open items, and the RTL check passed in both of R4's sign-off runs of the
top.

6  Hand-off and the kit set-up
------------------------------

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlist, SPEF
and the SDC of each mode for both levels into ``build/handoff/``, with the
kit's generated set-up, the layer RC tables, the stage margin record and a
manifest naming commit 1cf4573. It rebuilt nothing (1.9 minutes, the DEFs
of 04:43 kept). Its timing check of the top's port paths passed, the views
giving the flow database's slack to the hundredth of a ps:

.. code-block:: text

   ing       in   setup slow    1044     37.22     37.22     35.97     35.51   +0.00    +1.25   +1.71
   egr       out  setup slow     146    258.67    258.67    266.49    274.20   +0.00    -7.82  -15.53
   egr       out  hold  fast     146     57.18     57.18     56.82     66.03   +0.00    +0.36   -8.85
   ahb       in   setup slow     122    665.52    665.52    665.52    671.88   +0.00    +0.00   -6.36
   ahb       out  setup slow      35    754.34    754.34    754.34    767.24   +0.00    +0.00  -12.90
   Hand-off views against the database, at most 1.0 ps: pass

The columns are the interface, direction, check, corner and endpoints,
then the slack from the hand-off views, the flow's database with the same
constraints, the flow's own constraints and sign-off, and the differences.
Against sign-off the views give up to 15.5 ps less slack on the outputs
and 6.4 ps less setup slack on the bus inputs in R4 (37.6 and 27.8 ps in
R3).

The views were set beside sign-off term by term on B1's layout (finding
H4, *Foix-KHE Integration Notes*, section 4). Read by OpenSTA as sign-off
reads them, the hand-off SDC gives sign-off's slack within 0.1 ps at SS and
1.6 ps at FF. The differences in the layout tool are definitions. It
credits an output's reference pin with the clock path that it shares with
the launching register and takes the reference's early arrival, where
OpenSTA takes the late arrival without credit (37.7 ps on ``clk`` outputs
at SS, 21.1 ps at FF). It times two inputs of one gate on one net as
switching together (6.4 ps on the worst bus input path). The hand-off
check's sign-off column keeps each endpoint's worst path only, and at the
worst bus input's endpoint that is another path, which accounts for
21.4 ps of the 27.8 ps reported on R3. That column is information; the
check itself compares the views with the flow's database, within 1 ps.

In R2 the hand-off target wrote the kit's set-up again and rebuilt both
levels (finding H6). The make rules and the digest were read and tried in a
clone of R2's commit with dry runs (``make -n``, ``make --debug=b``) and
set-ups into a scratch folder:

- The defect: every full run of the set-up touched ``kit.mk``, even when
  no output changed, and both levels' synthesis and floorplan depend on
  it. Any trigger therefore rebuilt both levels from synthesis, with the
  same result, as in R2, whose rebuilt DEFs equalled the signed-off ones.
- Triggers that change the digest with no input changed: the digest held
  each input's path as well as its content, so the platform reached
  through a symbolic link or through ``..`` gave another digest, and so
  did the same scripts in another checkout. Two checkouts that share a
  build folder rebuild each other.
- Ruled out: an equal digest rewritten (never), the environment
  (``NUM_CORES``, the Python, the locale, ``MAKEFLAGS``, ``env -i``), time
  stamp resolution and clock steps, other writers into ``build/kit``
  (none), and changed inputs (R2's manifest names only the three records).
- Not established: which trigger fired in R2. Its build folder no longer
  exists, and on this machine the flow is reached by one path only.

The digest now covers each input's name and content, ``kit.mk`` is dated
again only when an output changed, the digest file takes ``kit.mk``'s date,
and the levels' settings read the kit of the build folder in use (commits
e4c191c and c50a10a). The same digest came from three checkouts and from
the platform reached through a symbolic link. In R4 the digest and the
date of ``kit.mk`` were logged after every step and never changed, and
``make handoff`` rebuilt nothing.

7  Runs B1, X3 and X4
---------------------

B1 is release 1.1 (commit dc06562) built again from a clean build folder on
a new machine at 10 threads. Its sign-off figures equal R3's (slice
+17.51 ps, +4.89 ps, 29,438 cells, 35.01 mW; top +38.10 ps, +5.48 ps,
23,909 cells, 317.3 mW) and its slice DEF was the same when built twice.
Its layouts and extraction fed the layer RC fit, its synthesized top the
netlist proof of H1, and its hand-off views the comparison of H4.

X3 was a trial build at 10 threads with the new layer tables and the
slice's second setup repair, taken to the final stage, with sign-off's
slack check alone at each level (slice +15.20 ps and +2.59 ps, top
+73.19 ps and +9.78 ps). It measured the shifts from which the margins
were derived, and it showed the top's hold at global route ending at
+0.1 ps. X4 had the derived margins and the top's last hold repair and was
taken to the final stage without sign-off. R4 reproduced X4's layouts:
both levels' DEFs are the same by SHA-256.

8  Not run or unchecked
-----------------------

DRC ran on sign-off's sample of windows. The kit has no antenna rules and
no LVS deck, so antennas were not checked and LVS traced metal to the
cells' pins. The SRAMs' timing is typical only, so every figure on a path
through an SRAM is an estimate. The X-capture trace (``make
measure-xcapture``), run on R4's slice after ``make signoff``, gave the same
372 registers as on R3. The check tests cover the kit
set-up's rules on don't-use patterns, barred buffers and scan twins with no
bad input. X3's stage logs were overwritten by X4, so its overflow is not
recorded.
