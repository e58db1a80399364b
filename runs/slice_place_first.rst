.. ===========================================================================
.. slice_place_first.rst : first placements of the slice
.. ===========================================================================

First placements of the slice
=============================

The slice was synthesized at SS with LVT, RVT and SLVT cells (24,757 cells,
9,590 registers, 9,300 um2 of which 4,916 um2 are SRAM) and placed at
1000 ps with 4 threads (``make khe_slice-place``). Timing is at SS with
ideal clocks and placement parasitics.

Cause
-----

An early RTL failed by 164 ps on the path from the predicate SRAM through
the 48-bit window compare to the slice's output register. Placement repair
closed it. A later check of the placed netlist then found 4,755 cells of
the platform's barred sizes (``*xp*``): two repair steps, the stock
floorplan repair and the project's placement repair, ran without the
don't-use list.

Fix
---

Both steps now read the generated don't-use list, and the placed-design
check fails on any barred cell. The table gives the run with that fix, on the working tree just before
commit 2c9e238.

=============================  ==========  ==========
Figure                         Before      After
                               repair      repair
=============================  ==========  ==========
Setup WNS at SS (ps)           -3.7        +69.0
Setup TNS at SS (ps)           -3.7        0
Utilization                    52.8%       54.2%
SLVT share of cells            n/a         1.5%
=============================  ==========  ==========

The worst path after repair runs from ``insert_valid`` to the kick
engine's ``alt_address[4]`` through the bucket hash. Sign-off's early run on
the placed DEF passed lock, sdc, constrained, exceptions and the tap rule
in all three modes.

Not checked
-----------

Hold, the fast corner and clock-tree effects were not looked at, and the
SRAM timing is the typical-only view.
