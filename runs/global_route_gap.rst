.. ===========================================================================
.. global_route_gap.rst : the top's global-route gap and the layer model
.. ===========================================================================

Global-route gap and layer model
================================

Release 1.2 missed requirement 6 at the top: its repaired global route
ended at +6.8 ps setup and sign-off at +35.5 ps, 28.7 ps apart against a
limit of 25 ps (release run R4), and that stage ended below its 13 ps
setup margin. This record traces the ten worst global-route paths of that
layout through the stages, names the terms that carry the difference, and
gives the fixes and the trials that decided them (findings J1 and J2).

1  Runs
-------

The runs below decided something. Times are at SS in the functional mode.
Trials on one stage started from a saved clock-tree or placed database of
the run named and went no further than the detailed route.

=======  ========  ==========================================================  ===================================
Run      Commit    What ran                                                    Decided
=======  ========  ==========================================================  ===================================
B2       bce1699   release 1.2 rebuilt into a build folder, both levels to     same sign-off slack as R4 to the
                   GDS, sign-off's slack check at each level                   fs: slice +18.40/+3.23 ps, top
                                                                               +35.51/+8.25 ps; the base of the
                                                                               path study and of the new fit
G1       (tree)    B2's top tree, global route with the hold repair left out   setup after the last repair is
                   after the second setup repair (``-hold_missed_only``)       lost to the reroute, not to hold
G2       (tree)    B2's top tree, global-route capacity cut to 60% on M3 and   not kept: 12,118 gcell edges over
                   45% on M2 to steer the global routes onto M5 and M7         capacity, setup -81.7 ps
G3       (tree)    B2's top tree, detailed route without timing                the detailed router lifts M3 runs
                                                                               without timing too
X5       17fc528   new layer tables (resistance per um of drawn wire), both    X5a top on the old slice views:
                   levels to the final stage                                   global route +29.8 ps, final
                                                                               +45.9 ps; X5b after the slice:
                                                                               +5.6 and +22.3 ps
G4       (tree)    X5b's top tree, global route repaired once more after its   +14.3 ps at global route, +25.3 ps
                   reroute                                                     extracted
G5       (tree)    X5b's top tree, G4 with 10% and with no layer adjustment    10%: first route +27.2 ps (-70.9
                   for the global router                                       at 25%), repaired +48.5 ps,
                                                                               extracted +59.0 ps
X6       643fc11   both fixes, both levels to the final stage, sign-off's      top +78.86/+9.07 ps, slice
                   slack check at each level                                   +27.16/+5.14 ps; gap 0.7 and
                                                                               5.6 ps
G6       (tree)    X6's placed top, last hold repair without padding           not kept: tree +34.5 ps, global
                                                                               route +21.0, extracted +32.0 ps
R5       b44abc5   release run of release 1.3                                  ``release_1_3.rst``
=======  ========  ==========================================================  ===================================

2  The ten worst paths of B2
----------------------------

``make measure-paths`` times the ten worst setup paths of the repaired
global route, and the named internal paths, in three sessions: on the
global-route estimate, on the extracted route before the ECO and on
sign-off's SS extraction. Each session loads the slow corner alone, so the
global-route figures lie a few ps from the stage report, which loads both
corners (+6.8 ps there, -6.8 ps here on the first path). On B2 the ECO made
no change, and the extracted route equals sign-off on every path.

==  =====================================================================  ======  =======  ========
#   Path                                                                   Global  Routed   Sign-off
==  =====================================================================  ======  =======  ========
1   ``ing_valid[2]`` to ``g_ingress[2].u_ingress.u_skid.skid_data[19]``    -6.8    +43.9    +43.9
2   ``ing_valid[2]`` to ``skid_data[98]``                                  -5.9    +41.9    +41.9
3   ``ing_valid[2]`` to ``skid_data[108]``                                 -5.4    +39.5    +39.5
4   ``ing_valid[2]`` to ``skid_data[68]``                                  -4.6    +43.8    +43.8
5   ``ing_valid[2]`` to ``skid_data[0]``                                   -4.2    +42.8    +42.8
6   to 10, ``ing_valid[2]`` to five more ``skid_data`` bits                -4.0    +43.7    +43.7
                                                                           to      to       to
                                                                           -2.7    +44.6    +44.6
11  ingress skid ``out_data[0]`` to ``g_ingress[1].u_ingress.head_slice``  +58.6   +239.9   +239.9
12  egress ``g_buffer[6].count[0]`` to lane 0's skid ``out_data[56]``      +52.8   +119.3   +119.3
13  ``u_broadcast_mid.out_valid[29]`` to slice 7's ``in_valid[1]``         +70.2   +208.5   +208.5
14  core reset to ``g_slice[7].u_overflow_id_mid.q[56]``                   +138.6  +254.7   +254.7
==  =====================================================================  ======  =======  ========

No cell changed size between the stages on these paths, and no buffer was
added or removed, so the difference lies in the wires and in the clock.
The terms of path 1 and path 11 are given below, global route against
sign-off.

=========================  ==========================  =========================  ========================
Term                       Path 1, global route        Path 1, sign-off           Path 11 (the net of the
                                                                                  slew buffer after the
                                                                                  skid register)
=========================  ==========================  =========================  ========================
input buffer to NAND2x2,   163 um in the guides (M6    C 19.0 fF, R 2.18 kohm,    203 um in the guides
52 um apart                100, M7 54), C 20.3 fF,     wire 23 ps                 (M7 97, M3 51, M6 31),
                           R 2.85 kohm, wire 30 ps                                C 31.6 fF, R 3.54 kohm,
                                                                                  wire 56 ps; sign-off
                                                                                  C 4.6 fF, R 1.16 kohm,
                                                                                  wire 3.5 ps
NAND2x2 output, four       180 um in the guides,       C 22.4 fF, R 2.53 kohm,    driving buffer 113.5 ps
loads within 40 um         C 27.6 fF, R 3.42 kohm,     wire 26 ps, cell 71 ps     against 50.8 ps, next
                           wire 42 ps, cell 82 ps                                 slew 305 ps against 37
launch less capture clock  83.4 ps                     72.7 ps                    84.1 ps against 84.4 ps
=========================  ==========================  =========================  ========================

The term that carries the difference is the global routes' detours. Nets
whose pins lie a few tens of um apart in the spine ran two to seven times
that length in the guides, out over the slices on M6 and M7 and back,
while the detailed router drew them close to straight. The platform takes
25% of every layer's tracks from the global router, and 4,662 gcell edges
of the top stood over that capacity; the detailed router found the tracks
free. The clock adds about 10 ps on port paths, because the estimate puts
the tree's latency about 50 ps higher than the extraction (661 against
602 ps at most in B2), and a port's launch follows the reference register
while the capture follows the endpoint's own branch.

Ruled out: the layer table's capacitance (on path 1 the estimate's
capacitance lies within 7% of the extraction on both nets, although the
guides are longer, so the difference is in the detours' resistance and in
the slew they give), cell sizes and buffers (unchanged), the ECO (no edits
in B2), and the slew or load limits (the same cells meet them at every
stage).

3  Layers in the global and detailed routes
-------------------------------------------

The global router chooses each net's layers with their resistance in
view. The table fitted per um of global route had given M3 half the
resistance of its drawn wire and M6 70% more, because the detailed router
lifts long vertical runs from the guides' M3 to M5 and M7. That drew
critical nets onto the wrong layers. The lengths of the nets over 20 um,
summed by layer, are given below for the top.

=====  ==================  ==================  ==================  ==================
Layer  B2 global (mm)      B2 drawn (mm)       X6 global (mm)      X6 drawn (mm)
=====  ==================  ==================  ==================  ==================
M2     75.6                52.9                66.1                47.8
M3     545.6               224.7               521.9               363.0
M4     125.2               96.1                117.4               96.5
M5     350.0               575.2               357.9               466.2
M6     86.3                97.1                92.0                93.3
M7     237.9               276.7               259.3               255.3
=====  ==================  ==================  ==================  ==================

G3 routed B2's tree again without timing in the detailed router and still
found M3 at 2.5 times the drawn length in the guides, so the detailed
router lifts these runs by a rule of its own, not by slack. Single nets
show it whole: ``net33440`` runs 117 um on M3 in the guides and 105 um on
M7 and 12 um on M5 when drawn.

4  Fixes
--------

The layer table's resistance is now fitted per um of drawn wire, with one
value per cut (commit 17fc528). Both levels give the same values within
7%, close to the platform's, and the global router again weighs each layer
by its own resistance. The global router now keeps 90% of each layer's
tracks (``GRT_LAYER_ADJUSTMENT``, commit 643fc11), so that it sees the
capacity that the detailed router uses. Closing the repair's incremental
session reroutes nets round the congestion left, and in B2 that took the
repaired paths from +50.1 ps to +6.8 ps (G1 shows that this loss comes
with the reroute: with no hold padding after the second setup repair the
stage ended at -14.2 ps). The stage now repairs again on the new routes
while either margin is missed, at most twice (``GRT_REPAIR_ROUNDS``).

=============================  ===========  ===========  ===========
Top, setup (ps)                B2           X5b          X6
=============================  ===========  ===========  ===========
first global route             +53.4        -70.9        +5.6
repaired global route          +6.8         +5.6         +78.2
extracted route                +34.8        +23.0        +75.8
sign-off                       +35.51       n/a          +78.86
gap to sign-off                28.7         n/a          0.7
=============================  ===========  ===========  ===========

The slice's gap is 5.6 ps in X6 (global route +21.6 ps, sign-off
+27.16 ps), against 4.5 ps in R4.

5  Hold at the top's global route
---------------------------------

The hold misses that the global-route repair mends are of two kinds, both
on ``clk``. The ingress data inputs (``ing_data``) have a minimum delay of
0 ps from the reference register, and the tree clocks the ingress skid
registers up to 50 ps after that register at FF (X5a: 338.8 ps at
``u_egress_merge.g_lane[1].u_skid.skid_data[18]``, 388.0 ps at
``g_ingress[2].u_ingress.u_skid.skid_data[55]``). With 8 ps of uncertainty
and 8 ps of hold time each bit needs about 65 ps, and the repair puts
three hold buffers after the skid's input mux, which ``ing_valid`` also
selects, so they lie on the worst setup paths. The other kind is the scan
shift paths between the return stages' registers (``SI`` pins of
``g_slice[*].u_return_south``), whose launch and capture sit on different
leaves. In B2 the last hold repair found no miss (``No hold violations
found``) and only padded 227 endpoints that met hold narrowly; the stage's
loss of setup came with the reroute that follows (section 4). In X6 the
stage ends at +78.2 ps setup and +9.5 ps hold, against margins of 13 and
2 ps, after one round.

G6 left the padding out of the last hold repair at every stage. The top's
tree then ended at +34.5 ps instead of +21.9 ps, but the global route at
+21.0 ps and the extracted route at +32.0 ps, far below X6, so the padding
stays. In X6 the top's tree stage ends at +21.9 ps against its 36 ps
margin (Reached: no in the stage margin record); the step passes, since
the first global route loses 16.3 ps.

6  Share of nets within 10%
---------------------------

Three attempts before this one changed the layer values (platform values,
the table fitted on F4, the tables fitted on B1). This one changed what
the global router and the estimate see of the routes. The share of nets
over 20 um whose estimated capacitance lies within 10% of sign-off's is
given below.

==================================================  =========  =========  ===========================
Model and layout                                    khe_slice  khe_top    Note
==================================================  =========  =========  ===========================
tables fitted on B1, on R4 (release 1.2)            56.1%      48.6%      best top figure
estimate from the extraction rules, on B2           n/a        41.0%      the estimator takes the
                                                                          rules file in place of the
                                                                          layer values; not kept
tables fitted on B2, 10% adjustment, on X6          56.8%      41.3%      kept for the gap; X6 is
                                                                          unseen by the fit
tables fitted again on X6, on X6 (fit data)         56.5%      42.1%      not kept, no gain
==================================================  =========  =========  ===========================

The share did not reach 90% at either level. The spread follows each
net's coupling to its neighbours, as before, and the detailed router
still lifts M3 runs to M5 and M7 by its own rule (section 3), which no
estimate on the guides' layers follows net by net. On X6's layouts the
estimate reads 8% high at the median on the top with the tables of B2,
and a fit on X6 itself does not do better than 42%.

7  Not checked
--------------

Hold was compared at FF only, and the test modes were not traced. The
trials on one stage ran with the slice's views of their own run, and G4
and G5 with X5b's slice views while the slice was being rebuilt; their
figures are not sign-off figures.

8  Release 2.0: the global router's capacity (finding L1)
---------------------------------------------------------

Release run R7 missed requirement 6 at the top again. Its repaired global
route ended at +33.6 ps and sign-off at +64.31 ps, 30.7 ps apart. The runs
below started from R7's clock-tree database (``4_cts.odb``) in a build
folder of their own, at 4 threads, with R7's slice views. L1a to L1c ran
the global-route stage alone. L1d and L1e went on to the final stage, and
each was timed by sign-off's timing check alone (``--only timing``).

=======  ========  ==========================================================  ===================================
Run      Commit    What ran                                                    Decided
=======  ========  ==========================================================  ===================================
L1a      87ef609   R7's settings, and again with a probe before and after      same database as R7 (+33.6 ps), and
                   the reroute that closes the repair's incremental session    the reroute takes 17.7 ps (8.3)
L1b      (tree)    every layer at 0% adjustment                                +34.8 ps, no loss in the reroute
L1c      (tree)    R7's settings, estimates on gcell centres                   +32.8 ps, not kept
L1d      378f49d   M6 and M7 at 0%, M2 to M5 at 10%, to the final stage,       gap 18.8 ps, kept
                   then sign-off's timing check
L1e      (tree)    every layer at 0%, to the final stage, then sign-off's      gap 17.5 ps, but sign-off +52.3 ps
                   timing check                                                and detailed route 12.5 min, not
                                                                               kept
=======  ========  ==========================================================  ===================================

8.1  Paths of R7
~~~~~~~~~~~~~~~~

``make measure-paths`` on R7 gave the paths below (slow corner alone in
each session, ps). The stage's worst paths run from the dispatch credit
counters to the ingress skids' ``out_data``, and sign-off's worst path
from ``ing_valid[1]`` to its skid.

==  ==================================================================================  ======  ======  ========
#   Path                                                                                Global  Routed  Sign-off
==  ==================================================================================  ======  ======  ========
1   ``u_dispatch.credit[1][4][1]`` to ``g_ingress[1].u_ingress.u_skid.out_data[82]``    +34.4   +99.8   +99.8
2   ``u_dispatch.credit[1][4][1]`` to ``out_data[67]``                                  +35.1   +94.7   +94.7
3   ``u_egress_merge.g_buffer[1].count[0]`` to lane 1's skid ``out_data[55]``           +35.4   +97.2   +97.2
4   ``u_dispatch.credit[1][4][1]`` to ``out_data[85]``                                  +35.9   +93.7   +93.7
5   ``ing_valid[1]`` to ``g_ingress[1].u_ingress.u_skid.skid_data[65]``                 +38.3   +64.5   +64.5
6   to 10, ``ing_valid[1]`` to five more ``skid_data`` bits                             +39.3   +62.0   +62.0
                                                                                        to      to      to
                                                                                        +40.4   +65.4   +65.4
==  ==================================================================================  ======  ======  ========

On path 1 the estimate puts 65.4 ps more delay than sign-off. The launch
clock arrives 51.7 ps later (612.1 against 560.4 ps) and the capture clock
39.4 ps later, which leaves 12.3 ps to the clock. The clock tree's leaf
nets run 1.52 times their drawn length in the global routes (18.3 mm
against 12.2 mm over 361 nets). The other 53.0 ps lie in nine short data
nets, each 2 to 9 ps, whose global routes run 1.1 to 1.5 times the drawn
length and carry up to twice the extracted capacitance (``_13283_`` has
31 um and 4.87 fF in the guides against 20 um and 2.50 fF drawn). On
path 5 the estimate puts 26.2 ps more, of which 7.7 ps lie in the clock,
4.4 ps at the input buffer and 14 ps in three nets.

Long detours are rare in R7. Over the 26,267 nets longer than 20 um drawn,
the median global route is 1.05 times the drawn length, and 13 nets exceed
twice that length. Over 5,472 endpoints, sign-off's slack lies a median
19.0 ps above the global route's, and over the 300 worst endpoints
23.2 ps.

8.2  Tracks in the spine
~~~~~~~~~~~~~~~~~~~~~~~~

``make measure-spine`` (``scripts/region_tracks.py``) counts the tracks
that the drawn signal wires use in the spine (x 126.576 to 186.624 um,
y 10.944 to 795.456 um), against the tracks that the supply straps leave
free. M3, M5 and M7 are counted on east-west cut lines 0.57 um apart, and
M2, M4 and M6 on north-south ones. The global router's capacity is
the free tracks of each gcell edge times one less the adjustment, rounded
down to whole tracks, which reproduces the derated totals of its log
(M5 16.1%, M6 22.6% and M7 13.3% taken at a 10% setting). The table gives
R7's routed top, with the capacity under R7's settings and under L1d's.

=====  ==========  ======  ======  ==========  ===========  =========  ========  ========  =====  ==========
Layer  Direction   Tracks  Free    Router, R7  Router, L1d  Used mean  Used p90  Used max  Use %  Drawn (mm)
=====  ==========  ======  ======  ==========  ===========  =========  ========  ========  =====  ==========
M2     horizontal  20,339  17,624  14,872      14,872       1,126      1,318     1,514     6.4    67.1
M3     vertical    1,668   1,668   1,457       1,457        522        831       1,375     31.3   409.4
M4     horizontal  16,344  16,344  13,592      13,592       1,793      2,269     2,736     11.0   107.7
M5     vertical    1,251   1,176   990         990          628        901       1,014     53.4   492.9
M6     horizontal  12,258  10,757  9,380       10,757       1,404      1,608     1,875     13.1   84.2
M7     vertical    938     740     636         740          295        460       626       39.8   231.2
=====  ==========  ======  ======  ==========  ===========  =========  ========  ========  =====  ==========

The spine holds nearly all of the top's wiring below M6 (M5: 492.9 of
498.7 mm drawn). At its busiest cut the drawn route uses more M5 tracks
than the global router may plan (1,014 against 990) and 98% of the M7
tracks that it may plan. Over slice 1 the global router could plan 656 of
the 990 reserved M6 tracks, because each gcell edge there holds about
three and the 10% adjustment rounds three down to two. R7 drew only 9 um
of M6 and 156 um of M7 over that slice, so the rounding there shaped the
global routes and not the drawn ones.

8.3  The reroute after the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair on the global routes ends its incremental session with a
reroute of the nets that the edits left over the adjusted capacity. In
L1a the repair had reached +51.3 ps before it, with paths 1, 2 and 4 at
+53.0 to +54.5 ps. The session left an overflow of 5,163 tracks, and the
reroute took the stage to +33.6 ps:

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 5163. Rerouting them with the nets around the congestion, in up to 50 passes.
   [INFO GRT-9010] 175 gcell edges exceed the adjusted capacity by 175 tracks; all have free tracks.
   [INFO FLW-0931] Global routes, round 1: setup WNS 33.6 ps, hold WNS 10.6 ps.

Three nets of the ten paths grew: ``net37841`` from 89.5 to 159.6 um
(M6 6.8 to 49.6 um, M7 41.0 to 62.7 um), ``net30720`` from 105.5 to
137.9 um and ``net13814`` from 79.2 to 91.2 um. The detailed router
followed these guides (``net37841`` is drawn 144 um long, 100 um on M7),
so sign-off pays them as well, and they lower both figures rather than
part them. With every layer at 0% (L1b) the session left an overflow of 492
and the reroute changed the stage from +34.6 to +34.8 ps. With M6 and M7
alone at 0% (L1d) it left 4,846 and took 70.2 to 53.7 ps, through
``net30789`` (110.0 to 155.0 um) and ``net13814`` (84.9 to 104.3 um).

8.4  Fix and figures
~~~~~~~~~~~~~~~~~~~~

The top keeps M2 to M5 at 10% and gives M6 and M7 their full capacity
(``GRT_LAYER_ADJUSTMENTS``, commit 378f49d). M2 to M5 keep their
adjustment because with every layer at 0% (L1e) the detailed router began
from 9,900 violations instead of 5,010, needed 35 iterations instead of
11, and took 12.5 min instead of 2 min, although it ended clean. L1e also
ended 20 ps lower at sign-off than L1d, on the same ``ing_valid[1]``
paths. The gap is given below, with the global route's figure from the
stage report, as ``make measure-rc`` takes it, and the slack at SS in the
functional mode.

=================================  ============  ============  ============
Top, setup (ps)                    R7            L1d           L1e
=================================  ============  ============  ============
first global route                 +13.3         +9.7          +2.0
repaired global route              +33.6         +53.7         +34.8
detailed route, extracted          +62.9         +73.8         +53.3
final                              +62.0         +71.0         +53.8
sign-off                           +64.31        +72.50        +52.3
gap to sign-off                    30.7          18.8          17.5
hold at FF, sign-off               +7.60         +7.12         +7.2
edges over adjusted capacity       175           41            0
top's cells after the stage (um2)  7,940         8,007         7,967
=================================  ============  ============  ============

In L1d the worst paths of both the stage and sign-off run from
``ing_valid[1]`` to its skid (at sign-off ``skid_data[22]``, +72.5 ps). The
paths of ``make measure-paths`` put them 23.4 ps apart (+46.9 ps against
+70.3 ps in sessions with the slow corner alone), and the median shift over
the endpoints is 14.6 ps, 12.5 ps over the 300 worst (R7: 19.0 and
23.2 ps). The endpoints of R7's credit paths stand at +170 to +177 ps at
both stages of L1d.

Both trials meet the gap, and neither by the layer change alone. In L1e,
where the reroute took nothing, the worst paths at both stages are the
``ing_valid`` paths. In L1d the reroute still took 16.5 ps, and the
second setup repair of the stage, which in R7 found nothing to do,
resized 2,265 cells (1,285 up) from +34.8 to +70.2 ps, so the top's cells
after the stage grew by 67 um2 (0.8%). The margins and the repair are
those of R7. The estimate's own error, clock and short nets together, is
about 23 ps on the ``ing_valid`` paths and was about 65 ps on R7's credit
paths, so a run whose repair leaves such paths the worst would miss the
25 ps again.

8.5  Not checked
~~~~~~~~~~~~~~~~

L1d and L1e ran sign-off's timing check alone, not a whole sign-off, and
their DRC count is the detailed router's (0). No trial was repeated with another seed, so the spread of the
stage's repair is not known. The spine's track use was counted on R7's
routed top, for the spine's width. The estimate's clock and short-net
error (section 8.1) belongs to the layer model of finding J2 and was not
changed here.

9  Release 2.2: the stage's repair held (finding M3)
----------------------------------------------------

In R9 the first global route of the top read +33.9 ps against the stage's
13 ps setup margin, yet the stage ended at +52.7 ps, 11.1 ps below
sign-off's +63.8 ps, after its repair had resized 12,654 cells. The
stage's log gives two causes. The design repair, which the stage ran on
every call, buffered 17,259 nets that broke no limit and took setup from
+33.9 to -307.2 ps (444 failing ends); the timing repair then sized cells
over the whole design, not only on the failing paths, to recover it. So
the repair acted on paths above its margin because the design repair
first pushed them below it.

9.1  Fix
~~~~~~~~

Every stage's setup repair now runs only if its setup margin is missed,
and then changes only cells of the failing paths; hold repair runs only
if its hold margin is missed, and pads only the ends that miss it
(commits f66740e, 5e56137). The global-route stage runs its design repair
only where a slew, capacitance or fanout limit fails. In trial N5 two
nets broke a slew limit (scan flops' outputs), and the design repair
then inserted 17,944 buffers in 16,873 nets and took setup to -111.5 ps
(489 failing ends), so the stage now holds every net but the failing
ones while the design repair runs (commit 3a74d30). On the slice's global
routes with its slew limit lowered to 183 ps, which 33 nets then broke,
the held repair buffered those 33 nets, and 159 without the hold.

9.2  Figures
~~~~~~~~~~~~

Release run R10 ran with every repair held. Trial G7 reran the top's
global-route stage and the stages after it on a copy of R10's build, at 4
threads, with the global-route stage's estimates on the extraction rules
that sign-off's extraction uses (``set_extraction_rules_file``) instead
of the layer tables: one attempt at the estimate's own error of section
8.1. Its sign-off figure is that of sign-off's slack check alone on its
final layout.

=================================  ============  ============  ============
Top, setup at SS (ps)              R9            R10           G7
=================================  ============  ============  ============
first global route                 +33.9         +5.6          +7.8
design repair                      17,259 nets   2 nets        3 nets
timing repair                      12,654 cells  8 cells       none
repaired global route              +52.7         +30.2         +23.9
detailed route, extracted          n/a           +55.4         +69.5
final                              +64.2         +55.4         +69.5
sign-off                           +63.8         +55.0         +70.3
gap to sign-off                    11.1          24.8          46.4
gap without the stage's repair     29.9          49.4          62.5
top's cells after the stage (um2)  8,229         6,568         6,563
=================================  ============  ============  ============

The cells after the stage are ``scripts/area_report.py`` on each run's
``5_1_grt.def`` (trial N5: 8,040 um2). R10's gap of 24.8 ps meets the
25 ps limit by 0.2 ps. It is now the estimate's own error less what the
stage's repair gained to its margin: the repair took the stage from +5.6
to +30.2 ps, 8 cells resized for one failing end and 42 hold buffers, and
the detailed route then gained another 25.2 ps. G7's estimates gave the
clock tree 89 ps less latency than the layer tables (615 against 704 ps
at SS), close to the routed 643 ps, but the first route's setup moved by
2.2 ps only, and the gap grew, since the stage then needed no setup
repair at all, and sign-off's slack check read +70.3 ps on its final
layout (hold +7.8 ps at FF). The estimate's error on the worst paths lies
in the global routes' lengths, which per-length values of either kind do
not change; G7 is not kept.
