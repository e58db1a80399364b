.. ===========================================================================
.. clock_tree_slices.rst : the top's tree against the slices' own trees
.. ===========================================================================

Top clock tree and the slices
=============================

The top's clock tree drives the top's registers and the clock pins of the
eight slices. Each slice's timing view folds the slice's own tree into the
arcs of its pins and states its insertion delay as a clock tree path: at
SS and a 20 ps edge the max path is 240.4 ps and the min path 196.0 ps
(191.1 ps at an ideal edge). A balanced tree therefore reaches a slice pin
about that much before the top's registers. Requirement 7 asks each stage
margin to cover the loss to the next stage. The loss of the top's
placement to its built tree was 39.7 ps, 71.9 ps (C3) and 80.4 ps (R9)
with one floorplan, above the 72 ps margin in R9.

1  The tree of R9
-----------------

R9's tree was balanced. The registers' late arrivals at SS lay between
581.7 and 589.4 ps (cts_skew.rpt), and the slice pins between 327.8 and
333.8 ps, which with 240.4 ps of the slice's own tree puts the slices'
registers at 568.2 to 574.2 ps, 11 to 17 ps before the registers' mean of
585.2 ps. The spread over all of them was 21.2 ps, within the tree's 40 ps
bound. The clock gates of the configuration stages sat in the registers'
branches, 41.8 ps of ICG before two levels of buffers.

The worst path on the built tree, before its repair, ran from the gated
predicate registers of ``u_config_mid`` to slice 0's ``cfg_pred_data``.
Its terms on the placement (ideal clocks) and on the built tree are listed
below, from the two stage reports.

=============================  =========  ==========  ============================
Term                           Placement  Built tree  Change
=============================  =========  ==========  ============================
launch clock at the register   0          587.7       later by 587.7
clock to output                105.6      116.1       slower by 10.6 (clock slew)
data path                      527.1      527.1       none
slice pin clock (capture)      -191.1     289.7       later by 480.8
pessimism removal              0          18.8        credit
setup arc of the view          35.9       32.4        smaller by 3.5
slack                          +110.3     +15.1       loss 95.2
=============================  =========  ==========  ============================

Before the tree the timer leads an ideal slice pin by the view's min clock
tree path alone (the capture line above), which is the slice's earliest
register. The tree builder balances the pin on the max path instead, and
at SS the late launch and the early capture each take their derate over
some 300 ps of tree that they do not share. The path therefore lost 95 ps,
and every path into a slice read about that much too well before the
tree. They were not the placement's worst paths (its worst was +95.5 ps
after repair), so the placement's repair left them alone, and they set
the loss to the tree.

2  Fix
------

Two changes were made (commits 27d8f59 to 8c1f163).

* Before the tree, each slice pin gets the difference between the view's
  max path at 20 ps and its min path at an ideal edge as a further lead
  (49.3 ps on R9's view, ``BLOCK_CLOCK_LEAD`` from
  ``scripts/block_clock_lead.py``), in the constraints' section on the
  slice pins before the tree. The lead is taken off before the tree is
  built and is not set once the tree is built.
* The tree is built for balance alone. Timing-driven, the tree builder
  spent skew on the paths into and out of the slices (N1 below). The skew
  bound, the skew report and the new group report count each slice at its
  pin plus the view's insertion delay.

The tree stage writes ``cts_tree_groups.rpt`` (late arrivals at SS by unit,
by clock gate and by slice pin, before repair) and ``cts_built_paths.txt``
(the 20 worst paths), and ``make measure-tree`` times those paths again on
the placement and splits their loss into launch, data and capture.

3  Trials
---------

The trials ran on one build folder at 10 threads, the top's tree stage
alone, from the placement of the first.

====  =====================================================  ====================================================
Run   Change                                                 Result
====  =====================================================  ====================================================
N1    lead of 49.3 ps before the tree, tree as in R9         placement -221.0 ps before its repair, +95.4 after;
      (commit 27d8f59)                                       tree stage failed its bound: slice pins 305.0 to
                                                             342.9 ps, spread 47.3 ps with the slices' trees
N2    slices taken off the clock net for the build and       failed: the registers' tree alone has a mean of
      hung on the built tree (not kept)                      354.8 ps, so a slice pin needs 114 ps, which only
                                                             the two slices next to the clock port reach;
                                                             spread 479.6 ps
N3    tree as in N1, then each slice pin hung again on       failed: a pin hung on an upper net lengthens that
      the tree net and buffer that brings it nearest the     net's wire and slows its whole subtree, spread
      mean (not kept)                                        166.7 ps
N4    tree built for balance alone                           passed: slice pins 361.6 to 368.1 ps, slices'
                                                             registers 602.0 to 608.5 ps, top registers to
                                                             623.5 ps, spread 21.5 ps; built +55.1 ps
N5    commit 8c1f163 from the same build folder, make        slice SIGNOFF PASS (28 checks); the top reached
      signoff                                                GDS (stage figures below), and its sign-off was
                                                             cut off by the machine's shutdown before it
                                                             ended, with its build folder
====  =====================================================  ====================================================

The tree builder reported no skew on purpose while the lead stood on the
slice pins (CTS-0922, CTS-0940), and N1 took it off before the tree was
built. N1's tree was the same with and without the lead: the spread came
from the timing-driven build.

4  Results
----------

The figures of R9, of the trial build N5 (commit 8c1f163) and of release
run R10 (commit f17c431) are listed below, from their stage reports and
tree reports. R10 built the same placement and tree as N5, and its tree
stage repaired to the new 43 ps margin.

=====================================  ==============  ==============  ==============
Figure                                 R9              N5              R10
=====================================  ==============  ==============  ==============
placement setup WNS after repair       +95.5           +95.4           +95.4
built tree setup WNS                   +15.1           +55.1           +55.1
loss, placement to built tree          80.4            40.3            40.3
worst built path                       config to       counters,       counters,
                                       slice 0         carry to high   carry to high
top registers, late arrival            581.7 to 589.4  610.0 to 623.5  610.0 to 623.5
slice registers (pin + 240.4 ps)       568.2 to 574.2  602.0 to 608.5  602.0 to 608.5
spread with the slices                 21.2            21.5            21.5
tree stage after repair                +62.2           +37.6           +45.3
first global route                     +33.9           -4.8            +5.6
loss, repaired tree to global route    28.3            42.4            39.7
=====================================  ==============  ==============  ==============

On the built tree of N5 and R10 the worst paths lie inside the top. Their
loss is the launch clock's late derate over the tree less the capture's
early one (about 630 ps later against 590 ps), with no change of data
path, so their 24 to 52 ps loss follows from the tree's depth, which the
slices' own 240 ps of tree set, and not from its balance (``make
measure-tree`` on R10: largest loss 74.2 ps on a scan output path, mean
40.5 ps over the 20 worst paths). No path into a slice's configuration
pins is among them.

The loss from the repaired tree to the first global route (42.4 ps in
N5) exceeded the top's 36 ps clock-tree setup margin, so that margin was
raised to 43 ps (commit 7109857); in R10 the step lost 39.7 ps, and
``make stage-margins`` passed every step at both levels.

5  Not checked
--------------

N1 to N4 were not taken past the tree stage, and N5's top sign-off run
did not end. No tree was built with another seed, so how far the 21.5 ps
spread moves between runs is not known.
