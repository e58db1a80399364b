.. ===========================================================================
.. closure.rst : closure runs of both levels
.. ===========================================================================

Closure of both levels
======================

The first full pass left the slice signed off and the top with one failed
whole run (F4). The closure runs changed four things in the flow: each
level's layer values before extraction are fitted to its own extraction
(*Layer RC and slack shifts*), every stage margin is derived from measured
slack shifts (*Stage margins*), the ECO and final stages extract their
parasitics with OpenRCX as sign-off does, and the slice's abstract opens
its reserved M6 tracks to the top's router. Runs C1 to C8 are listed in
*Runs*. Timing is setup at SS and hold at FF in the functional mode, in ps.

1  Slice
--------

Run C1 was the slice with the fitted layer values and the margins derived
from F5. Its global-route repair spent the slack that the tree margin had
kept (+52.0 to +16.0 ps): the repair sizes every cell for area where
slack is in hand, down to the margin. Its ECO stage still timed the
extracted layout on the global-route estimate and read the layout tool's
own extraction. Run C4 repeated it with the extraction of the final and
ECO stages done by OpenRCX on the written DEF. Its extracted timing then
equals sign-off's to the reported digit, which the run of sign-off's
timing alone on C1 had given.

======================  ======  ======  ===================
Figure                  F5      C1      C4 (S1 sign-off)
======================  ======  ======  ===================
placement, repaired     +59.6   +68.1   +68.1
tree, built             +18.8   +25.8   +25.8
global route, first     +5.2    +52.0   +52.0
global route, repaired  +16.5   +16.0   +16.0
extracted, in the ECO   +16.0   +19.7   +24.2
final setup             +23.4   +19.5   +24.2
sign-off setup          +27.95  +24.2   +24.2
final hold              +5.6    +4.7    +4.2
sign-off hold           +5.24   +4.17   +4.17
======================  ======  ======  ===================

The whole sign-off run S1 on the layout of C4 gave SIGNOFF PASS, with 29
checks passed and frozen, antenna, rebuilt, levels and faults not
applicable. Its closing lines read::

    figures: ... die_area_um2=22746 core_area_um2=21426 cell_area_um2=7230.9
      wire_length_um=3.4591e+05 power_mw=34.994 period_ns=1
      setup_slack_ns=0.024242 hold_slack_ns=0.004168 ...
    SIGNOFF PASS khe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The static drop is 0.34% on VDD and 0.22% on VSS, port skew 20.2 ps, and
DRC finds no violation.

2  Top
------

The top needed five runs. Run C2, with the fitted layer values and the
margins of F4 (tree margin 4 ps), lost 23.6 ps from the repaired tree to
the first global route; the global-route repair then inserted 4,833 hold
buffers after its setup repair had sped up paths, and stopped the layout
at -89.4 ps. With the tree margin derived from C2 (24 ps), run C3 routed
clean at +18.1 ps setup and +8.1 ps hold, and sign-off's timing alone gave
+23.4 and +7.6 ps. Sign-off's power and drop checks on C3, with the
slices' own power counted (279 of 318 mW; the slice's power at its own
run is 34.9 mW), found 1.63% drop on VDD and 1.60% on VSS against the
top's share of 1.5%. F4 had drawn no current at the slices, so its 0.96%
was the top's own cells alone.

The top's M7 straps were then set every 2.7 um instead of 5.4 um. The
first run with them and with the OpenRCX extraction (C5) lost 35.3 ps
from the repaired tree to the first global route and stopped at the
routing gate. Margins derived from C3 (tree 2 ps, global route 13 ps) gave
C6, which stopped at -17.0 ps on global routes. The tree margin was then
set to 36 ps, the worst shift of C2, C3 and C5; run C7 reached -8.7 ps on
global routes, which the gate read as -27.8 ps in its own session. With
the gate at -50 ps, run C8 routed with no violation and read +31.3 ps
setup and +8.3 ps hold on the extracted layout, so no ECO was needed.

======================  ======  ======  ======  ======  ======  ======
Figure                  F4      C2      C3      C5      C6      C8
======================  ======  ======  ======  ======  ======  ======
placement, repaired     +63.4   +85.4   +88.8   n/a     +103.2  +103.2
tree, built             +13.5   +15.1   +16.9   +43.0   +44.6   +44.6
tree, repaired          +21.4   +7.3    +12.1   +8.7    +13.7   +9.1
global route, first     +17.4   -16.3   +10.6   -26.6   -23.4   -9.9
global route, repaired  +29.1   -89.4   +31.9   -74.8   -17.0   -8.7
final setup             +40.6   n/a     +18.1   n/a     n/a     +31.3
final hold              +9.4    n/a     +8.1    n/a     n/a     +8.3
sign-off setup          +47.1   n/a     +23.4   n/a     n/a     +31.4
sign-off hold           +9.2    n/a     +7.6    n/a     n/a     +8.3
======================  ======  ======  ======  ======  ======  ======

The top's setup after the tree and global-route repairs swings by tens of
ps from run to run for small changes of its inputs. Runs of one input set
repeat exactly, at 4 and at 8 threads alike (C2 was repeated both ways).
The swing comes from the repair itself: where slack is in hand it sizes
cells down for area, which creates hold misses that the hold repair then
pads, at the cost of setup. The margins follow the worst shift measured,
and the gate lets the ECO on the extracted layout close what is left.

3  Not checked
--------------

The placement slack of run C5 is not listed, because the next run
overwrote its placement report before it was read.
C7 ran in a folder of its own with the configuration that was then
committed, and C8 repeats it in the build folder. The figures of C3 come
from its printed stage summary, since C5 overwrote its reports.
