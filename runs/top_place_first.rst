.. ===========================================================================
.. top_place_first.rst : first placements of the top
.. ===========================================================================

First placements of the top
===========================

The top was synthesized at SS with the slices as hardened blocks (23,937
cells, 9,212 registers) and placed at 1000 ps on views of the placed slice,
with 4 threads (``make khe_top-place``).

Cause
-----

Four problems came up in turn.

* With a 30 um spine, a trial global route on M2 to M7 overflowed heavily.
  At 45 um it still overflowed.
* Unit regions holding only the registers of each unit acted as fences, so
  the logic between the registers was pushed outside them, and setup WNS
  fell to -2,090 ps.
* The flow's port buffers were placed about 330 um from their pins.
* The ``scan_out`` ports of the northern slices' chains were timed at 1 GHz
  with a 400 ps output delay to the south edge, at -504 ps.

Fix
---

The spine was widened to 60 um. Each gate now joins the unit of the
registers it feeds, the regions cover only the spine and are removed after
global placement. Port buffers are inserted after the regions are removed.
Each slice's scan pins sit on the die edge behind its slice.

The table gives the runs on the working tree just before commit 2c9e238,
with the slice views of that time.

=============================  ==========  ==========
Figure                         First run   Last run
=============================  ==========  ==========
Spine width (um)               30          60
Setup WNS at SS, clk (ps)      -504        +75.0
Setup TNS at SS, clk (ps)      -54,000     0
Setup WNS at SS, hclk (ps)     n/a         +484.2
Global-route overflow          heavy       9,006
Placed cells                   36,272      37,503
=============================  ==========  ==========

The worst clk path is the 36-bit increment of one counter's high part. The
overflow of the last run (0.5% of the die over capacity, worst 130%) comes
largely from the slice's LEF abstract, whose merged obstruction stripes
between the reserved M6 tracks also block those tracks. A trial with one
narrow obstruction per slice track raised the global-route capacity on M6
from 690,000 to 1,538,000 and is the next change.

Not checked
-----------

Hold, the fast corner, the clock tree and detailed routing were not run.
The slice views are from its placed database, without a clock tree.
