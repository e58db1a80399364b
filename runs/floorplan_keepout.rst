.. ===========================================================================
.. floorplan_keepout.rst : row-end cells at the slices' keep-out
.. ===========================================================================

Row-end cells at the slices' keep-out
=====================================

The floorplan check, run by hand on release run R7's routed top, reported
2,884 row-end cells (``PHY_EDGE_ROW_*_Left``, the kit's TAPCELL used as an
end cap) inside the 2.16 um keep-out of the west slices. On R5's routed
top it had reported none. DRC and sign-off's placement check passed on R7.

1  Cause
--------

The layout is as the floorplan scripts intend, and the check was wrong.
The tap step cuts every row that crosses a slice column at the slices'
keep-out (``MACRO_ROWS_HALO_X`` of 2.16 um), and drops the pieces in the
6.48 um side channels because they are shorter than ``ROW_MIN_WIDTH``.
Each of the 2,884 rows beside the slices is left with one piece in the
spine, from 128.736 to 184.464 um, with an end cap at each end. The rows
and boxes of R7's top are listed below in database units (1 nm).

========================  ====================  ====================
Object                    x from                x to
========================  ====================  ====================
west slices (MY)          6,480                 126,576
west keep-out             126,576               128,736
left end caps (2,884)     128,736               128,844
right end caps (2,884)    184,356               184,464
east keep-out             184,464               186,624
east slices (R0)          186,624               306,720
========================  ====================  ====================

Every end cap abuts the keep-out and none enters it. The check worked in
floating-point microns. For a west slice it added 6.48 um, the slice width
of 120.096 um and the halo of 2.16 um, and got 128.73600000000002 um,
which lies past the end cap's edge at 128.736 um, so each left end cap
counted as an overlap. R5's slice was 119.664 um wide, and its sum
(128.304 um) came out exact, so R5 showed nothing. The right end caps
sum to 184.464 um on both sides and were never reported.

2  Fix
------

The check now compares the keep-out and the channels in whole database
units. It also fails on a negative channel, which is a slice over the die
edge or over its neighbour. On a routed level, utilization is judged on
that level's floorplan DEF (``--floorplan-def``), because the clock tree
and repair add cells after the floorplan (R7's slice went from 53.0% to
57.2%). ``make check-floorplan`` runs the check on both levels' routed DEFs
after the top's final stage in ``make signoff``, and writes
``build/floorplan_check/khe_slice.rpt`` and ``khe_top.rpt``. The floorplan
scripts are unchanged. A new case in ``tests/cases/floorplan`` holds
row-end caps that abut a slice's keep-out at a position whose
floating-point sum overshoots (29.720000000000002 um), which the old check
rejected, and another holds a cap one site inside the keep-out, which the
check must reject.

The check's results before and after the fix are given below. L3a reran
the top's floorplan and placement from R7's synthesized netlist and slice
abstract, with the scripts of release 2.0 and 2 threads.

==========================  ==================  ==================
Layout                      Before the fix      After the fix
==========================  ==================  ==================
R7 routed slice             utilization 57.2%   pass, 0 in
                            fails, 0 in         keep-out, 53.0% at
                            keep-out            the floorplan
R7 routed top               2,884 in keep-out   pass, 0
L3a placed top              2,884 in keep-out   pass, 0
==========================  ==================  ==================

The report of R7's routed top now reads::

   PASS halo: 8 macros with a 2.16 x 2.16 um keep-out, 0 cells inside
   PASS channels: widest channel between slices or to the die edge 10.944 um,
   limit 12.0 um, narrowest 6.480 um (widest of each kind in um: west edge
   6.480, east edge 6.480, south edge 10.944, north edge 10.944, between
   slices 8.064)

L3a cut its rows exactly as R7 did ("The initial 2970 rows ... were cut
with 8 shapes for a total of 2970 rows", 5,940 end caps, 3,460 taps), and
its end caps stand at the same four x positions. Its placed timing was
+97.8 ps setup WNS in ``func`` at SS.

3  Not checked
--------------

L3a stopped after placement, and ``make signoff`` was not run with the new
step. ``make check-floorplan`` ran on R7's databases through overrides of
the results folders (``khe_slice_RESULTS``, ``khe_top_RESULTS``), and was
seen to fail on a bad routed DEF. CI still runs the check on the placed
slice only.
