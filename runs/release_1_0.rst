.. ===========================================================================
.. release_1_0.rst : release runs R1 and R2 of release 1.0
.. ===========================================================================

Release 1.0
===========

Release 1.0 is commit 94bc12f, and R2 is its release run. Each release run
cloned its commit into a folder of its own, linked ``build/`` to an empty
folder, and ran ``make signoff NUM_CORES=10`` once end to end. It then ran
``signoff run signoff/NAME.toml --release -j 10`` at each level and, in
R2, ``make handoff``. Both levels reached GDS and sign-off in both runs.
The slice is signed off. The top is not, because sign-off's RTL check
stays open on a fault of the check itself.

The first release run, R1 on commit bb3f312, missed requirement 7 at the
top's tree and showed three faults of the project's own scripts. They were
fixed in the commits up to 94bc12f, and R2 repeated the whole run (section
4).

1  Verdicts
-----------

The steps of R2 are listed below with their verdicts and times.

=================================  ====================================================  ==========
Step                               Verdict                                               Time (min)
=================================  ====================================================  ==========
``make signoff`` as a whole        failed, on ``measure`` and ``stage-margins``          62.3
khe_slice to GDS and sign-off      SIGNOFF PASS, 28 checks passed                        in the above
khe_top to GDS and sign-off        SIGNOFF OPEN, 28 checks passed, ``rtl`` open          in the above
scan simulations, both levels      SCAN PASS (2 slice chains, 17 top chains)             in the above
reset simulation of the top        RESET PASS                                            in the above
counters' unit bench               COUNTERS PASS, 22,024 checks                          in the above
equivalence of the routed top      EQUIVALENT, registers unpaired                        in the above
``measure``                        failed on the layer RC share alone                    in the above
``stage-margins``                  failed on the top's port hold margin alone            in the above
khe_slice release run              SIGNOFF PASS, 29 checks passed                        14.1
khe_top release run                SIGNOFF FAIL, 29 checks passed, ``rtl`` failed        49.6
``make handoff``                   passed, views read back within 1 ps                   8.3
=================================  ====================================================  ==========

The last lines of the two sign-off runs in R2's ``make signoff`` read:

.. code-block:: text

   SIGNOFF PASS khe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN khe_top (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

The release runs ended as below:

.. code-block:: text

   SIGNOFF PASS khe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL khe_top (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults

The open item is the row ``khe_top:rtl:registers`` of the open items. The
check reads the unpacked array ``u_counters.carry`` as a vector whose bit k
is element 8 − k and pairs it with the netlist's element k, so it reports
296 carry and high-part registers of the counters as differing. The
equivalence proof of the routed top against the RTL, with registers
unpaired, stands in for it. A release run allows nothing open, so the
top's release run fails on that item alone. The record check is not
applicable in the runs of ``make signoff``, which write their figures to
``runs/signoff.csv``, and the release runs then compared their figures
with that record.

2  Figures
----------

The figures of the README's table, from the sign-off runs of ``make
signoff``, are listed below for both release runs. Timing is in ps, setup
at SS and hold at FF.

==============================  ===============  ===============  ===============
Figure                          khe_slice        khe_top, R2      khe_top, R1
==============================  ===============  ===============  ===============
setup WNS (func, SS)            +24.24           +49.83           +52.18
hold WNS (func, FF)             +4.17            +8.78            +8.41
setup WNS in shift mode (SS)    +5,701           +71.4            +91.4
clock latency at SS             229 ps           619 ps           621 ps
static IR drop, VDD and VSS     0.34%, 0.22%     1.10%, 1.07%     1.10%, 1.07%
power at TT                     34.99 mW         317.8 mW         317.5 mW
cells at synthesis              29,438           23,927           23,927
cell area                       7,231 um2        7,245 um2        7,266 um2
utilization (final)             57.0%            76.7%            76.7%
wire length                     345,914 um       1,401,973 um     1,402,826 um
router violations, DRC          0, 0             0, 0             0, 0
coverage (lines, branches)      100%, 100%       100%, 100%       100%, 100%
mutants (all, control)          100%, 100%       100%, 95%        100%, 95%
==============================  ===============  ===============  ===============

The slice's layout is the same in both runs and equals that of run C4
(the same DEF and netlist). The top's layout of R1 differs from that of
the earlier build C8, whose netlist had been synthesized against the
slice's timing views from before the views were written from OpenRCX
parasitics, because the build followed only the slice's LEF.

3  Project measurements
-----------------------

The project's measurements of R2 are listed below. ``measure`` failed on
the layer RC share and ``stage-margins`` on the top's port hold margin,
and both stand in the open items with the single boundary paths. The other
measurements passed: flat timing (+24.0 ps
setup at SS, +4.2 ps hold at FF, every boundary class within 1.7 ps of the
top's own timing), utilization (slice 52.7% at the floorplan), SLVT share
(slice 3.1%, top 14.7%) and the summed IR drop (at most 10.09 mV on VDD and
9.04 mV on VSS at a slice, against 18.9 mV).

=======================================  ===========================================================
Item                                     Figure in R2
=======================================  ===========================================================
layer RC, nets over 20 um within 10%     slice 53.9%, top 38.6%, against 90% (the platform's
                                         stock values give the top 42.8%)
global-route WNS against sign-off        slice 8.2 ps, top 13.7 ps, against 25 ps (met)
the top's stages, setup                  placement +95.9, tree +42.9 built and +57.0 repaired,
                                         global route +25.2 first and +36.1 repaired, extracted
                                         +49.5, sign-off +49.8
the top's stages, hold                   tree +11.9, global route +1.5 first and +10.3
                                         repaired, extracted +8.8, sign-off +8.8
the top's port hold margin               0 ps against a shift of -2.3 ps, 0.8 ps beyond other
                                         paths (1 ps needed); input hold ends at +9.9 ps
single boundary paths                    24 differ from flat timing by 10.1 to 14.8 ps
=======================================  ===========================================================

The layer RC figures and the stage margin record were written again from
R2's layouts with the runs named (``make measure-rc`` and ``make
stage-margins`` with ``MEASURE_RUN`` and ``MARGIN_RUN_<level>``), which
gives the same figures as ``make signoff``.

4  What R1 found
----------------

R1's ``make signoff`` failed its ``measure`` and ``stage-margins`` steps.
The top's release run failed on the RTL check alone, as expected:

.. code-block:: text

   SIGNOFF PASS khe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL khe_top (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults

Its findings and their fixes are listed below.

=====================================  ===============================================  ==========================
Finding in R1                          Cause                                            Fix
=====================================  ===============================================  ==========================
The top's first global route started   The hold repair after the tree inserted 3,263    commits af8621c (setup
at -1.2 ps hold after +6.5 ps at the   buffers with a 4 ps margin and took setup from   repaired again after
tree (requirement 7), and setup after  +42.9 ps to +1.1 ps, below its 36 ps margin.     hold, at the top) and
the tree's repair was +1.1 ps against  The hold shift had been -11.9 ps in C8.          94bc12f (hold margin
a 36 ps margin                                                                          12 ps)
``measure-rc`` gave the slice 32.1%    It took the platform's stock layer values        commit c93b3b3
                                       unless a level's table was named on the
                                       command line
The flat-timing comparison failed,     A port budget counts from the register clock     commit ed9f784
the top's own hold on ``scan_in``      pin nearest the mean arrival of the registers
paths into the slices reading          in the session. Flat timing counts the slices'
25.3 ps above flat timing's            registers too, which are clocked earlier, so
                                       its port paths launched 26.6 ps earlier at SS.
A top synthesized against old slice    The top's synthesis and layout followed only     commits f7c9503 and
views was kept by the build            the slice's LEF, not its timing views            d716da9
=====================================  ===============================================  ==========================

Two trial builds of the top chose the fix (runs X1 and X2 in *Runs*). With
the 12 ps hold margin alone (X1), the first global route started at
+2.6 ps hold but -3.4 ps setup, because the added hold buffers took setup
at the tree to +0.7 ps. With a setup repair after the hold repair as well
(X2), the tree ended at +57.0 ps setup and +11.9 ps hold, and the first
global route started at +25.2 ps and +1.5 ps. R2's top repeats X2's stage
figures exactly.

R1's figures are listed beside R2's in section 2. With each level's own
layer table, R1 measured 53.9% of the slice's and 40.8% of the top's long
nets within 10%. The platform's stock values gave the top 42.6%.

5  Hand-off
-----------

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlist, SPEF
and the SDC of each mode for both levels into ``build/handoff/``, with the
kit's generated set-up, the layer RC tables, the stage margin record and a
manifest naming commit 94bc12f. The manifest marks the checkout as changed
in three paths, the records that ``make signoff`` writes
(``runs/signoff.csv``, ``runs/rc_and_slack_shift.rst`` and
``runs/stage_margins.rst``). Its timing check of the top's port paths
passed, the hand-off views giving the flow database's slack to the
hundredth of a ps:

.. code-block:: text

   ing       in   setup slow    1044     50.60     50.60     50.06     49.83   +0.00    +0.54   +0.77
   egr       out  setup slow     146    229.98    229.98    242.30    264.84   +0.00   -12.32  -34.86
   ahb       in   setup slow     122    664.07    664.07    664.22    692.21   +0.00    -0.15  -28.14
   Hand-off views against the database, at most 1.0 ps: pass

The columns are the interface, direction, check, corner and endpoints,
then the slack from the hand-off views, the flow's database with the same
constraints, the flow's own constraints and sign-off, and the differences.
The comparison with sign-off is given in *Foix-KHE Integration Notes*,
section 4.

The target wrote the kit's set-up again at its start, because the digest
of the set-up's inputs no longer matched the one written at the start of
the run, and so rebuilt both levels from synthesis. No input of the
set-up had changed, and the cause was not found. The rebuilt DEFs equal, by SHA-256, those that sign-off judged
in ``make signoff``, and the hand-off views were written from them. The
GDS files differ from the ones sign-off read, as a GDS streamed again
from the same layout does through its time stamps, and were not compared
by geometry.

6  Not run or unchecked
-----------------------

DRC ran on sign-off's sample of windows (48 of 240 at the slice, 519 of
2,592 at the top). The kit has no antenna rules and no LVS deck, so
antennas were not checked and LVS traced metal to the cells' pins. The
SRAMs' timing is typical only, so every figure on a path through an SRAM
is an estimate. The registers that capture unknown SRAM data in scan were
not traced again on the release netlists. R1's hand-off target was
stopped when R2 started, so only R2's views were checked.
