.. ===========================================================================
.. release_2_2.rst : release run R10 of release 2.2
.. ===========================================================================

Release 2.2
===========

Release 2.2 is commit f17c431, and R10 is its release run. It cloned the
commit into a folder of its own, linked ``build/`` to an empty folder, and
ran, one after the other, ``make signoff NUM_CORES=10``, ``make
readme-picture``, ``make handoff``, ``signoff run signoff/khe_slice.toml
--release -j 10``, ``signoff run signoff/khe_top.toml --release -j 10``
and ``make measure-spine measure-slice-tracks measure-read-paths``, from
one script, with each step's time logged. Both levels reached GDS and
sign-off, and both are signed off, in ``make signoff`` and in the release
runs, each on its first call.

Release 2.2 changes the following against release 2.1 (commit b330eac,
release run R9). The RTL is unchanged.

- Before the top's tree each slice pin leads by the slice view's max
  clock tree path at 20 ps less its min path at an ideal edge (49.4 ps on
  R10's view), taken off before the tree is built; the tree is built for
  balance alone; its skew bound and the new group report count each slice
  at its pin plus the view's insertion delay (commits 27d8f59 to 8c1f163,
  finding M1, *Top clock tree and the slices*). The top's clock-tree setup
  margin rose from 36 to 43 ps for trial N5's 42.4 ps loss (commit
  7109857).
- Every stage's setup and hold repair runs only where the stage's margin
  is missed, and then on the failing paths alone; the global-route stage's
  design repair runs only on the nets that break a limit, with every other
  net held (commits f66740e, 5e56137, 3a74d30, finding M3).
- A level's final target merges its GDS again only when the final DEF,
  the merged layouts or the kit's inputs change (commit 3418053, finding
  M2).
- The bench's ``predicates`` run tests each SRAM wrapper's test path in
  scan mode and predicate windows and edge timestamps over the full 48
  bits (commits 356b253 to 0e65fb4, finding M4,
  *Testbench against the surviving mutants*).
- Each FLW message number names one message, and ``make
  measure-slice-tracks`` counts the M6 tracks over each slice on the
  routed top (commits 0d637cc, 825879c to 65ae79a, finding M5).

1  Runs
-------

A first start of R10, on commit 7109857, was stopped by hand three
minutes in, before any sign-off run had ended, when the global-route
stage's design repair was held to the failing nets (commit 3a74d30); R10
was started again from an empty build folder on commit f17c431. Trial G7
ran the top's global-route stage again on a copy of R10's build, with the
estimates on the extraction rules (*Global-route gap and layer model*,
section 9); it changed nothing in the release.

The steps of R10 are listed below with their verdicts and times. A run
of ``.ci/run`` on a clean clone, with an empty HOME, is given in the
README with the commit it ran on.

=================================  ====================================================  ==========
Step                               Verdict                                               Time (min)
=================================  ====================================================  ==========
``make signoff`` as a whole        failed, on ``measure`` alone                          71
khe_slice to GDS and sign-off      SIGNOFF PASS, 28 checks passed                        in the above
khe_top to GDS                     route closed in its first call                        in the above
floorplan check, both levels       FLOORPLAN PASS; top channels 6.048 to 10.944 um       in the above
top feed points                    PASS, VDD 1,120 and VSS 1,140 points                  in the above
khe_top sign-off                   SIGNOFF PASS, 29 checks passed                        in the above
scan simulations, both levels      SCAN PASS (2 slice chains, 17 top chains)             in the above
reset simulation of the top        RESET PASS                                            in the above
counters' unit bench               COUNTERS PASS, 22,024 checks                          in the above
equivalence of the routed top      EQUIVALENT, registers unpaired                        in the above
``measure``                        failed on the layer RC share at both levels; flat     in the above
                                   timing, area, SLVT, IR, unknown capture (0
                                   registers), the tree report and the global-route
                                   gap at both levels (slice 10.6 ps, top 24.8 ps)
                                   passed
``stage-margins``                  every step passed at both levels                      in the above
``make readme-picture``            passed; both levels' final stages printed             1
                                   ``GDS kept``
``make handoff``                   passed; both levels' GDS kept, views read back        1
                                   within 0.00 ps of the database
khe_slice release run              SIGNOFF PASS, 29 checks passed, ``record`` passed     16
                                   (``levels`` not applicable)
khe_top release run                SIGNOFF PASS, 30 checks passed, ``levels`` and        42
                                   ``record`` passed
``make measure-spine``,            passed                                                1
``measure-slice-tracks``,
``measure-read-paths``
=================================  ====================================================  ==========

Both release runs passed on their first call. Lines from the top's release
run::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS khe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2  Stage figures
----------------

The top's stage figures of R10 are given below beside trial N5 (commit
8c1f163, the same tree on the stage repairs of release 2.1's global-route
stage) and R9. Setup is at SS and hold at FF; the tree's figures are those
of its stage report, before and after the stage's repair.

======================================  ========  ========  ========
Top stage figure (ps)                   R9        N5        R10
======================================  ========  ========  ========
placement, repaired, setup              +95.5     +95.4     +95.4
tree as built, setup                    +15.1     +55.1     +55.1
tree, repaired, setup                   +62.2     +37.6     +45.3
global route, first, setup              +33.9     -4.8      +5.6
global route, repaired, setup           +52.7     +19.7     +30.2
detailed route, extracted, setup        n/a       +43.2     +55.4
final, setup                            +64.2     +42.4     +55.4
sign-off, setup                         +63.8     n/a       +55.0
final, hold                             +8.9      +1.8      +7.4
sign-off, hold                          +8.9      n/a       +7.5
======================================  ========  ========  ========

N5's global-route stage ran the design repair on every net once 2 nets
broke a slew limit, which inserted 17,944 buffers in 16,873 nets and took
setup to -111.5 ps before the timing repair. In R10 the same 2 nets were
repaired alone (3 buffers), the timing repair resized 8 cells (7 up, 1
down) for one failing end, and the hold repair resized 66 cells and
inserted 42 hold buffers. R9's stage had resized 12,654 cells.

The stage margins of both levels, from ``make stage-margins`` in R10's
``make signoff`` (*Stage margins*), are listed below with the
shift that each covers in R10 and the worst shift that its record holds.

===========================  =======  =========  ==========  ==========  ================
Margin                       Level    Margin     R10 shift   Needed      Worst recorded
===========================  =======  =========  ==========  ==========  ================
``PLACE_SETUP_MARGIN``       slice    44         -39.7       40          D5 -44.0
``CTS_SETUP_MARGIN``         slice    27         -7.3        8           F5 -26.3
``GRT_SETUP_MARGIN``         slice    5          +8.6        0           X3 -4.4
``ECO_SETUP_MARGIN``         slice    0          +2.0        0           R7 +2.691
``CTS_HOLD_MARGIN``          slice    14         -13.2       14          R8 -13.3
``GRT_HOLD_MARGIN``          slice    6          -0.3        1           X3 -5.9
``ECO_HOLD_MARGIN``          slice    1          -0.1        1           R8 -0.077
``PORT_HOLD_MARGIN``         slice    4          +3.0        0           R3 -3.4
``PLACE_SETUP_MARGIN``       top      72         -40.3       41          C3 -71.9
``CTS_SETUP_MARGIN``         top      43         -39.7       40          N5 -42.4
``GRT_SETUP_MARGIN``         top      13         +25.2       0           C3 -12.7
``ECO_SETUP_MARGIN``         top      6          -0.4        1           E2 -5.325
``CTS_HOLD_MARGIN``          top      15         -11.8       12          E2 -14.4
``GRT_HOLD_MARGIN``          top      5          +0.9        0           E2 -4.6
``ECO_HOLD_MARGIN``          top      1          +0.1        0           X3 -0.018
``PORT_HOLD_MARGIN``         top      1          +6.4        0           X3 -0.6
===========================  =======  =========  ==========  ==========  ================

Every step passes at both levels. The port hold margin's shift is that of
the input paths beyond other paths.

3  The top's tree
-----------------

The built tree's late arrivals at SS, before the stage's repair, are given
below by sink group, from ``cts_tree_groups.rpt``; a slice counts at its
pin plus the view's insertion delay (240.4 ps). The tree's skew bound is
40 ps.

=======================================  =====  ===============  ===============
Sink group (clk)                         Count  Late (ps)        R9 (ps)
=======================================  =====  ===============  ===============
ingress ports and skids, 4 lanes         1,552  611.5 to 619.1   n/a
``u_broadcast_south``, ``_mid``          1,040  610.1 to 619.0   n/a
``u_dispatch``                           673    612.5 to 619.1   n/a
``u_config_mid``                         107    615.3 to 617.5   n/a
its clock gate, CLK and GCLK             1      518.4, 554.8     n/a
return and overflow stages, 8 slices     2,272  610.0 to 620.8   n/a
their 16 clock gates, GCLK               16     553.7 to 563.6   n/a
``u_egress_merge``                       2,407  611.7 to 623.5   n/a
counters, core registers, CDC, control   924    610.2 to 622.7   n/a
slice clock pins                         8      361.6 to 368.1   327.8 to 333.8
slices' registers (pin + 240.4)          8      602.0 to 608.5   568.2 to 574.2
the top's registers                      8,975  610.0 to 623.5   581.7 to 589.4
all of the clock's sinks                 8,983  602.0 to 623.5   568.2 to 589.4
=======================================  =====  ===============  ===============

The spread over the top's registers and the slices' registers is 21.5 ps,
within the tree's 40 ps bound; the slices' registers lie 1.5 to 8 ps
before the top's earliest register, where R9 put them 11 to 17 ps before
the top's mean. ``hclk``'s 269 registers lie at 141.7 to 143.1 ps. The
worst paths of the built tree lie inside the top (``make measure-tree``:
loss at most 74.2 ps on a scan output path, mean 40.5 ps over the 20
worst, almost all of it the launch clock's later arrival), and none runs
into a slice's configuration pins.

4  Figures
----------

The figures below come from the sign-off runs of R10's ``make signoff``,
which judged the same layouts as its release runs, beside those of R9.
The read path is the worst setup path from an SRAM's read data, from
``make measure-read-paths``.

==============================  ==============  ==============  ==============  ==============
Figure                          khe_slice, R10  khe_slice, R9   khe_top, R10    khe_top, R9
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +53.05 ps       +43.81 ps       +55.02 ps       +63.77 ps
hold slack, FF                  +8.09 ps        +8.42 ps        +7.46 ps        +8.91 ps
worst SRAM read path, SS        +78.1 ps        +60.0 ps        n/a             n/a
registers capturing unknown     0               0               n/a             n/a
SRAM data in capture
static IR drop, worst rail      0.35%           0.34%           1.07%           1.08%
power at TT                     35.09 mW        35.15 mW        313.8 mW        318.5 mW
cells at synthesis              30,936          30,936          23,987          23,928
cell area                       7,555 um2       7,631 um2       6,294 um2       7,955 um2
die area                        22,910 um2      22,910 um2      252,564 um2     252,564 um2
wire length                     344,630 um      346,140 um      1,382,910 um    1,401,320 um
global route against sign-off   10.6 ps         15.0 ps         24.8 ps         11.1 ps
the same without the stage's    10.6 ps         n/a             49.4 ps         29.9 ps
repair
share of nets within 10%        59.1%           59.9%           37.3%           42.2%
narrowest and widest channel    n/a             n/a             6.048, 10.944   6.048, 10.944
                                                                um              um
==============================  ==============  ==============  ==============  ==============

The gap without the stage's repair is the first global route's setup
against sign-off's. The top's cells after the global-route stage take
6,568 um2 in R10 against 8,229 um2 in R9 (``scripts/area_report.py`` on
each ``5_1_grt.def``; trial N5 8,040 um2), and its cell area at sign-off
fell by 1,661 um2 (20.9%) against R9, since no stage's repair sized or
buffered paths that met. The top's setup at sign-off fell from +63.8 to
+55.0 ps with it, and its global-route gap rose to 24.8 ps, 0.2 ps within
the 25 ps limit: the held repair now stops at the stage's margin, so the
gap is the estimate's own error plus what the detailed route gains.

The spine's drawn track use on R10's routed top (``make
measure-spine``), counted as in section 8.2 of *Global-route gap and layer
model*, and the M6 tracks over each slice (``make measure-slice-tracks``)
are the inputs to the spine's width (finding K2). Over the spine (x 126.576
to 186.624 um) they are listed below, with the global router's capacity
under the top's settings.

=====  ==========  ======  ======  ==========  =========  ========  ========  =====  ==========
Layer  Direction   Tracks  Free    Router      Used mean  Used p90  Used max  Use %  Drawn (mm)
=====  ==========  ======  ======  ==========  =========  ========  ========  =====  ==========
M2     horizontal  20,339  17,624  14,872      737        833       962       4.2    43.9
M3     vertical    1,668   1,668   1,457       484        800       1,355     29.0   379.5
M4     horizontal  16,344  16,344  13,592      1,650      1,870     2,176     10.1   98.7
M5     vertical    1,251   1,176   990         500        738       990       42.5   391.8
M6     horizontal  12,258  10,757  10,757      1,753      1,908     2,158     16.3   104.7
M7     vertical    938     740     740         425        614       646       57.5   333.7
=====  ==========  ======  ======  ==========  =========  ========  ========  =====  ==========

At its busiest cut the drawn route uses every M5 track that the global
router may plan (990) and 87% of the M7 tracks. Over each slice the abstract
leaves 852 of the 990 reserved M6 tracks free, the supply straps shutting
138, so 6,816 over the eight slices. The top's wires use 725 of them
(2 to 387 a slice, most over slices 4 and 0 at the south end), and 1,869
carry wires that only reach the slices' own pins. The specification's 851 was counted on R7's
LEF abstract; the count on the routed top finds one more free track a
slice.

5  Not checked
--------------

The hand-off views were compared with the flow's database only. The SRAM
views are scaled estimates, not characterised memories. Requirement 6's
share stays open at both levels, with no new attempt in this release.
The top's global-route gap was measured on this one run; no run was
repeated with another seed, so how far it spreads about 24.8 ps is not
known.
