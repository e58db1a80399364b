.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

Runs
====

Every run that reached a stage of the flow or of sign-off and decided
something is listed below, with the commit it ran on. Timing is at SS
(0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, at
1000 ps for ``clk``. Placement runs use ideal clocks and placement
parasitics, so hold is not yet judged. n/a means the stage did not
produce the figure. Area is the placed cell area without macros and taps.

======  ========  =========  ==============  ========  =======  ====  ========  ===  ==========  ==========================
Run     Commit    Level      Stage reached   WNS (ps)  TNS      Hold  Overflow  DRC  Area (um2)  Record
======  ========  =========  ==============  ========  =======  ====  ========  ===  ==========  ==========================
P1      (tree)    khe_slice  placement       +69.0     0        n/a   n/a       n/a  n/a         ``slice_place_first.rst``
P2      (tree)    khe_top    placement       -504      -54,000  n/a   heavy     n/a  n/a         ``top_place_first.rst``
P3      (tree)    khe_top    placement       +75.0     0        n/a   9,006     n/a  n/a         ``top_place_first.rst``
P4      8b4ed2e   khe_slice  placement       +59.6     0        n/a   n/a       n/a  6,585       ``trial_netlist.rst``
P5      8b4ed2e   khe_top    placement       +78.0     0        n/a   n/a       n/a  5,942       ``trial_netlist.rst``
======  ========  =========  ==============  ========  =======  ====  ========  ===  ==========  ==========================

P1 to P3 ran on the working tree while the visited set was being written,
before commit 2c9e238, so no commit reproduces them exactly. The overflow of
P2 and P3 comes from a trial global route of the placed top on M2 to M7;
P4 and P5 were not routed. The cycle model run that set the lane queue
depth is recorded in ``queue_depth_model.rst``, and the mutants runs that
tested the testbench's directed checks in ``bench_mutants.rst``.
