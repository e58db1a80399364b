.. ===========================================================================
.. first_full_pass.rst : both levels routed and signed off once
.. ===========================================================================

First full pass of both levels
==============================

Both levels were taken from the trial netlist to GDS with the committed
flow (``make khe_slice-final``, then ``make khe_top-final`` on the routed
slice's views), at 8 threads, and each was judged by a whole sign-off run
with 4 jobs. Timing is at SS (0.63 V, 100 C) for setup and at FF for hold,
with 5% derates, 30 ps of setup and 8 ps of hold uncertainty, at 1000 ps for
``clk`` and 2000 ps for ``hclk``.

1  Slice
--------

The slice routed clean at the first attempt. Its tree holds the arrivals of
all 11,734 clock pins, the six SRAMs included, within 27 ps, and it met
both margins on the extracted routed layout, so the ECO stage had nothing to
do. The sign-off run on the layout of commit de1f72b (F1) gave SIGNOFF PASS,
with every one of its 27 applicable checks passed. After the RTL freeze the
slice was rebuilt, with the same netlist and layout, and signed off again
(F5, SIGNOFF PASS, the same figures). Excerpts of F5 are in
``signoff/khe_slice.txt``.

The stage summary of the flow is given below, setup at SS and hold at FF.

==============================  ==========  ==========  ==========
Stage                           Setup WNS   Hold WNS    Skew, SS
                                (ps)        (ps)        (ps)
==============================  ==========  ==========  ==========
placement                       +59.6       n/a         ideal
clock tree, after repair        +31.5       +9.4        199
global route, after repair      +16.5       +10.0       205
routed, extracted               +16.0       +9.9        206
final (flow)                    +23.4       +5.6        193
sign-off                        +27.95      +5.24       n/a
==============================  ==========  ==========  ==========

The skew column is the timer's setup skew, which includes the SRAMs'
clock-to-output paths. The spread of clock arrivals at the registers and
SRAMs, with no variation applied, is 27 ps.

The figures of the sign-off run are listed below.

====================================  ==================================
Figure                                khe_slice
====================================  ==================================
Verdict                               SIGNOFF PASS, 27 checks passed
Setup slack, SS                       +27.95 ps, from bank 2's read data
                                      to the kick engine's address choice
Hold slack, FF                        +5.24 ps, in the lane FIFO's scan
                                      path
Router violations, LVS, antenna       0, clean, no antenna rules in the kit
DRC                                   258 rules, 0 judged violations
Static IR drop                        VDD 0.34%, VSS 0.22% (at most 1.5%)
Power, workload at TT                 34.9 mW
Die, core and cell area               22,746, 21,426 and 7,370 um2
Port register skew                    13.9 ps at SS (at most 50 ps)
Clock slew at the registers           33.3 ps at TT (at most 60 ps)
Reserved M6 tracks open in the LEF    989 over 190.08 um
SLVT share of cells                   0.76%
====================================  ==================================

2  Top
------

2.1  Routing
~~~~~~~~~~~~

The first routed top kept 128 router violations after five rounds, and its
extraction stopped on 24 shorts. The violations lay at the slices' pin
sides (x = 126.1 um, the west column): M6 wires to the slice pins met the
ends of the top's M5 and M6 supply straps, which stopped 0.14 um from each
slice.

.. code-block:: text

   Violations left: 58 Metal Spacing on M6, 29 Short on M6, 27 Lef58EolKeepOut on M6, ...
     5 at ( 126.14 500.35 ) - ( 126.29 500.81 ): pins or wires hemmed in by obstructions or supply wires

The slice grid now holds the top's M5 and M6 straps 2.16 um off the
slices' sides (commit de1f72b), and the next top routed with no violation.

2.2  Timing
~~~~~~~~~~~

The top's tree balances its registers against the slices' own insertion
delay, which their timing views carry (about 260 ps at SS), so the top's
registers are clocked at about 565 ps and the slice pins at about 300 ps.
Unbounded, the tree builder spent 288 ps of skew on the data paths; it is
now held to 30 ps, and the arrivals of each clock spread over 21.7 ps
(``clk``) and 1.3 ps (``hclk``).

After global routing the worst paths ran from the mid-height broadcast
stage to the pins of the farthest slices, some 380 um of buffered wire.

.. code-block:: text

   Startpoint: u_broadcast_mid.out_data[4]$_DFF_P_
   Endpoint: g_slice[0].u_slice (rising edge-triggered flip-flop clocked by clk)
   ...
                                -42.97   slack (VIOLATED)

The new ECO stage repairs such paths on the extracted routed layout and
routes the changed nets again. On this top it rerouted 14,082 nets.

==============================  ==========  ==========
Stage                           Setup WNS   Hold WNS
                                (ps)        (ps)
==============================  ==========  ==========
clock tree, after repair        +0.2        +10.0
global route, after repair      -24.1       +9.3
routed, extracted               -43.0       +9.5
after the ECO                   +52.8       +11.2
final (flow)                    +41.5       +9.9
==============================  ==========  ==========

2.3  Sign-off
~~~~~~~~~~~~~

The flow's second routed top, built after the scan segments were moved
behind the slices (commit 99d931d), met both margins on global routes
(+29.1 ps at SS, +10.9 ps at FF), so the ECO stage had nothing to do, and
it routed with no violation. Its final stage gave +40.6 ps of setup and
+9.4 ps of hold. The whole sign-off run on the layout of commit 79c22ff
passed 27 checks and failed two, listed below with what followed. Excerpts
are in ``signoff/khe_top.txt``.

=======  ==========================================  =========================================
Check    Finding                                     Outcome
=======  ==========================================  =========================================
rtl      296 registers of ``u_counters`` (carries    the equivalence checker proves the routed
         and high parts of the split counters)       top equal to the RTL with registers
         with next states unlike the RTL's, on the   unpaired; ``u_counters`` is listed under
         pending list                                ``retimed`` and the check passes alone
levels   the slice's own run had judged a GDS        the slice was signed off again on its
         written before the last rebuild, and the    present GDS and RTL, and the check then
         RTL has changed since (assertion guards)    passes alone
=======  ==========================================  =========================================

The two checks were then run alone on the same layout (run F6): ``rtl``
with ``u_counters`` listed under ``retimed`` (commit ccdf629) passed its one
item, and ``levels`` passed once the slice's run F5 had judged its present
GDS and RTL. No whole run of the top on that configuration was made, so the
top is not signed off.

The figures of the whole run are listed below.

====================================  ==================================
Figure                                khe_top
====================================  ==================================
Setup slack, SS                       +47.1 ps, from ``ing_valid[0]`` to
                                      lane 0's skid register
Hold slack, FF                        +9.2 ps, a return stage's scan path
                                      into the dispatch register
Router violations, LVS, antenna       0, clean, no antenna rules in the kit
DRC                                   258 rules on 519 of 2,592 windows,
                                      0 judged violations
Static IR drop                        VDD 0.96%, VSS 0.86% (at most 1.5%)
Power of the top's own cells          37.5 mW, workload at TT
Die and core area                     251,870 and 247,000 um2
Port register skew                    18.3 ps at SS on ``clk`` (at most
                                      50 ps), 1.9 ps on ``hclk``
Clock slew at the registers           33.6 ps at TT (at most 60 ps)
Cells at synthesis                    23,980 (the top's own)
SLVT share of cells                   17.9%
====================================  ==================================

3  Project checks
-----------------

The project's own checks ran on the routed netlists and layouts of both
levels: the top of commit 79c22ff and the slice of commit de1f72b.

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
Scan shift, slice                      2 chains of 5,864 flops, no mismatch or unknown
Scan shift, top with slices            16 ``clk`` chains of 6,424 to 6,425 flops and
                                       one ``hclk`` chain of 269, no mismatch or
                                       unknown
Shift and capture on one clock alone   the other domain's chains unchanged, in all
                                       four steps (finding R7)
Reset from unknown state               no unknown control output on RTL, on the
                                       synthesized top and on the routed top
Equivalence, routed top against RTL    proved, registers unpaired, slices as boxes
Flat timing, SS setup                  +26.6 ps, against +40.6 ps of the top alone
Flat timing, FF hold                   +5.3 ps, against +9.4 ps of the top alone
Utilization, slice                     52.7% at the floorplan (target 53%),
                                       57.7% final
SLVT share of logic cells              slice 1.00%, top 15.76% (0.76% and
                                       17.9% counting fill and tap cells)
Static IR drop, both levels added      at most 1.43% (VDD, at slice 4) and
                                       1.20% (VSS, at slice 0), against 3%
                                       of 0.63 V
=====================================  ===============================================

Flat timing reads both levels' routed netlists and each slice's parasitics
under its instance, one corner a session. On the paths into the slices it
finds the slices' registers clocked about 70 to 80 ps before the top's at SS
(mean arrivals of 503 to 516 ps in the slices against 584 ps in the top),
and its setup slack lies 14 ps below the top's own, at a path inside a
slice. The worst paths across the boundary keep 129.3 ps of setup slack
into the slices and 141.0 ps out of them at SS, and 45.2 ps and 33.1 ps of
hold at FF. 1,015 drivers had no parasitics in that session, under 0.5% of
them, which the script allows.

The layer RC against extraction and the slack shifts between stages of
requirements 6 and 7 are in the record *Layer RC and slack shifts*. At the slice, 31.5%
of the nets over 20 um have an estimate within 10% of the extraction
(requirement: 90%); the estimate is high by 16% at the median. The global
route's setup slack lies 11.5 ps below sign-off's (limit 25 ps). The slack
fell by 40.8 ps from placement to the tree and by 26.3 ps from the tree to
global routing, with no stage margin set.

4  Not checked
--------------

The fitted layer RC and the stage margins are not set yet, so requirements 6
and 7 are measured but not met. The netlist simulations have no delays. The
top's share of the IR sum at each slice is the worst drop of the top's cells
within 12 um of it, since the top's solver gives a slice one voltage. Flat
timing left 1,015 drivers without parasitics. The DRC deck ran on the sample
of windows that sign-off draws (48 of 240 at the slice, 519 of 2,592 at the
top). The skew of about 70 ps between the slices' registers and the top's on
the paths across the boundary is not yet balanced.
