.. ===========================================================================
.. sram_read_cycle.rst : SRAM views by corner, read cycle and tree stage
.. ===========================================================================

SRAM views, read cycle and tree stage
=====================================

Until release 1.3 every path through an SRAM was timed on the kit's
typical-only view, derated by 10% (240 ps for a read). This record gives
the slow and fast SRAM views that the kit set-up now writes, the trials
that weighed the slice's read cycle against them (findings R10 and K4),
the cause and fix of the top's tree stage ending below its margin (K1),
and the cause of the compare points that sign-off's RTL check left to
random cycles (K3).

1  Runs
-------

The runs below decided something. Times are at SS in the functional mode.
K1a and K1b started from release run R5's placed top and ran the tree and
global-route stages at 4 threads. The B runs built the slice from an
empty build folder to its final stage at 8 threads (B7 at 12, which gave
the same stage figures as the release run at 10).

=======  ========  ==========================================================  ===================================
Run      Commit    What ran                                                    Decided
=======  ========  ==========================================================  ===================================
K1a      4265aef   R5's placed top, tree and global route as in R5             reproduces R5: tree +21.9 ps,
                                                                               first global route +5.6 ps,
                                                                               repaired +78.2 ps
K1b      (tree)    K1a with the stage's setup margin given to hold repair      tree +52.6 ps, first global route
                                                                               +26.2 ps, repaired +16.0 ps; kept
                                                                               (commit dd849f4)
B3       dd849f4   slice, release 1.3's RTL, slow and fast SRAM views, 10%     placed +30.9 ps against a 41 ps
                   SRAM derate                                                 margin, final +25.3 ps
B4       8b88685   B3 with the cells' 5% derate on the SRAMs                   placed +34.5 ps, final +24.3 ps,
                                                                               sign-off slack +24.21/+4.23 ps
X7       8b88685   top on B4's views, to its final stage                       tree +37.6 ps (margin 36), global
                                                                               route +22.0 ps, final +37.9 ps
B5       (tree)    B4 with the victim choice in the read cycle                 placed +71.0 ps, final +35.7 ps
B6       (tree)    B5 with the hit selecting the S3 enable and push count      tree stage stopped on its skew
                                                                               bound (86.3 ps, bank 0 clocked
                                                                               64 ps early); after commit
                                                                               9754b92 final +21.8 ps
B7       9bc1d10   the release's RTL and flow                                  placed +88.1 ps, final +44.3 ps;
                                                                               the same stage figures as R6 and R7
R7       353bc68   release run of release 2.0                                  ``release_2_0.rst``
=======  ========  ==========================================================  ===================================

B5 and B6 ran on commit 8b88685 with the RTL commits db5287f and b0b267a
applied, and B6 also with the change of commit 9754b92, so no commit
reproduces them exactly. K1b ran commit 4265aef's flow with the change of
commit dd849f4.

2  SRAM views
-------------

The kit set-up scales a slow and a fast view of each SRAM from the kit's
typical view (``flow/kit/sram_views.py``). The ratios are the medians of
every table entry of the clock-to-output arcs of the kit's flops
DFFHQNx1, DFFHQNx2, DFFHQNx3, DFFLQNx1, DFFLQNx2, SDFHx1 and SDFHx2 in the
LVT, RVT and SLVT libraries (21 cells, 42 delay tables, 2,058 entries),
because an SRAM read is a clocked output. The set-up writes them to
``sram_ratios.txt`` in its build folder.

======  ==========  ======  =========================  ===================
Corner  Quantity    Ratio   5th to 95th percentile     SRAM clock to output
======  ==========  ======  =========================  ===================
SS      delay       1.431   1.335 to 1.535             312.0 ps
SS      transition  1.505   1.385 to 1.621
FF      delay       0.740   0.692 to 0.792             161.4 ps
FF      transition  0.736   0.685 to 0.801
======  ==========  ======  =========================  ===================

The ratio of all the arcs of twelve common cells was 1.392 in delay,
lower because small loads dominate it; the flops were kept as the nearer
analogue. Setup, hold and minimum period scale by the delay ratio but
never fall below the typical figures, so at SS the setup of every SRAM
input goes from 50.0 to 71.5 ps and at FF stays at 50.0 ps. Power, pin
capacitance and limits are kept.

Sign-off reads the views through each SRAM's ``[[macro]]`` entry. In B4's
slack run its SS sessions loaded ``fakeram_256x64_slow.lib`` and its FF
sessions ``fakeram_256x64_fast.lib``, and its SS report gives the read
as::

    0.2586 ^ u_visited_set.g_bank[1].u_sram.u_ram/clk (fakeram_256x64)
    0.3276    0.5862 v u_visited_set.g_bank[1].u_sram.u_ram/rd_out[40] (fakeram_256x64)

That is 312.0 ps with the 5% derate of every cell, against the 325 ps
budget. The 10% derate of the slice's constraints and of the flat timing
was taken out (commit 8b88685), because the SRAMs now have a view at each
corner.

3  Read cycle
-------------

B3 and B4 show that release 1.3's RTL meets the slow views only by sizing
and missed the placement's 41 ps margin. Its worst path ran from an SRAM
output through the hash of both occupants, the valid-bit lookup of their
other buckets and the victim choice into ``held_choice`` (B4, final)::

    rd_out[40] (fakeram_256x64)           586.2
    AO222, 6 levels of XOR and XNOR       hash of the occupant
    AO22, INV x12, OR2x6 x15              valid-bit lookup
    10 levels of AO/OA                    victim choice
    held_address_choice/D                 slack +24.3

The kick engine now registers both occupants and their other-bucket
addresses after the hash, and chooses the victim in the next read cycle
from those registers (commit db5287f). The SRAM's read data then ends at
the held addresses after the hash, and the choice feeds the SRAM address
and enable pins from flops. Those input paths ran 22 levels deep before
(from the held addresses through the read enables and the write buffer's
drain), so the lookup's valid bits and forwarding now use the S3 hashes
alone, and the inputs kept +90.3 ps at placement in B5 against +71.7 ps
in B3. Commit b0b267a makes the S3 enable and push count for both
outcomes of the compare from registers. The options and their figures
are given in the *Foix-KHE Specification*, section 9.3.

B5 and B6 end 14 ps apart with one small change between them. The
placements differ, and in B6 the global route's hold repair spent setup
from +48.4 down to +20.4 ps, above the 5 ps margin of that stage.

4  Tree stage of the top
------------------------

In R5 the top's tree stage ended at +21.9 ps against its 36 ps margin. Its
worst path ran from ``ing_valid[0]`` to ``skid_data[118]`` of lane 0's
ingress skid::

    400.00  965.48 v input external delay
    hold16898..hold16900 (BUFx2, BUFx3)       63.8 ps before the input buffer
    input13966, AND2x4, INVx3, OR3x2, INVx4, rebuffer (x62), AO32
    hold19495..hold19498, hold21488 (BUFx2)   148.2 ps after the multiplexer
    g_ingress[0].u_ingress.u_skid.skid_data[118]$_DFFE_PP_/D   1423.55
    slack                                                         21.89

The tree stage's setup repair had reached +52.8 ps. Hold repair then
padded 1,706 ingress endpoints, whose ``ing_data`` inputs carry a 0 ps
minimum delay, and put the padding after the skid's multiplexer, on the
net that the ``ing_valid`` enable paths share with the data. It ran with
no setup margin, so it took setup to +0.8 ps, and the setup repair after
it cannot remove hold buffers (+21.9 ps). The placement's wire estimate
was not the cause: the tree stage read +50.3 ps before any repair. Hold
repair now keeps the stage's setup margin (commit dd849f4). In K1b it put
the padding where that margin allowed, the tree stage ended at +52.6 ps
with hold unchanged (+31.1 ps SS, +12.0 ps FF), and 7,667 hold buffers
went in over all stages against 7,830.

======================  =======  =======
Stage (setup, ps)       K1a      K1b
======================  =======  =======
tree, before repair     +50.3    +50.3
tree                    +21.9    +52.6
first global route      +5.6     +26.2
global route, repaired  +78.2    +16.0
======================  =======  =======

The global route no longer needs its setup repair, so it ends near its
13 ps margin rather than far above it. X7 repeated the change on a whole
build of the top: tree +37.6 ps against 36 ps.

5  Clock of the SRAMs
---------------------

B6's first build stopped at the tree stage on its skew bound: bank 0 was
clocked at 190.4 ps against a register mean of 254.1 ps. Its clock buffer
joined a net above the nearest tree buffer only, and that driver was an
upper branch of the tree. The buffer now tries the nets above the four
nearest leaf buffers (commit 9754b92), and the same placement gave bank 0
250.5 ps and a spread of 31.8 ps.

6  Equivalence
--------------

Sign-off's RTL check proves each register's next state within a budget of
conflicts and compares what remains over 64 random runs of 20,000 cycles.
In R5 it left 35 compare points of the slice (``u_pred_filter.s1_payload``
bits 64 to 79, the stored h1 and h2) and 12 of the top (``head_slice`` of
the ingress lanes) to those runs. Every one is a hash bit, the parity of
some 32 ID bits, which synthesis rebuilds in another order (XNOR pairs,
full adders as three-input XOR), so the two sides share no inner node.
The cones are combinational from registers, so no reachable-state
argument is involved. Run again at 1,000,000 conflicts, R5's remaining
problem proved 30 of the 35 in 7.5 minutes. No setting of the synthesis
made the cones provable. Each hash bit is now the parity of four kept
parities of the ID's quarters, which both sides share (commits 671f660 and
8fff9f9). On the synthesized netlists the top was then proved in full
(9,244 of 9,244 registers) and the slice left 19 points, all in the kick
engine's own copy of the hash, which commit 8fff9f9 replaced by the
shared module. In release run R7 the check proved every register of both levels on the
routed layouts (11,728 of the slice and 9,244 of the top) and left nothing
to random cycles.

7  Not run
----------

K1a and K1b stopped at the global route. The B runs were not signed off
except B4's slack check. The equivalence figures of section 6 before the
release come from sign-off's RTL check on the synthesized netlists,
written as unplaced layouts, not from routed ones.
