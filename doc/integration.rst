.. ===========================================================================
.. integration.rst : notes for placing the block in the chip
.. ===========================================================================

==========================
Foix-KHE Integration Notes
==========================

1  Block
========

Foix-KHE is delivered as one hard block, ``khe_top``, which contains eight
copies of the hardened slice ``khe_slice``. The block takes edge records from
the adjacency fetch unit of one HBM stack, sends new vertices back to the
accelerator, and is controlled over AHB-Lite. It is built in ASAP7, routes
on M1 to M7 and leaves M8 and M9 to the chip. The ports, records, registers
and ordering rules are specified in *Foix-KHE Interface*, and the design,
floorplan and budgets in *Foix-KHE Specification*.

Every measured figure names the run that gave it, as listed in *Runs*. R11
built both levels of commit 20da5bc, with the slice's minimum-width M6
supply lines and ``rst_n`` timed in the test modes, ran both sign-offs,
the project's own simulations and measurements and the hand-off, and is
recorded in *Test-mode reset timing and the slice's M6 tracks*. No release
run of sign-off was made for it. Figures from earlier layouts name their
run. R2 to R5, R7, R9 and R10 are the release runs of releases 1.0 to 1.3,
2.0, 2.1 and 2.2 (R10 on commit f17c431, recorded in *Release 2.2*), and
B1 is release 1.1 built again.


2  Placement and connection
===========================

2.1  Outline
------------

The block is a portrait rectangle with the long side running north to
south. Its outline, from the routed DEF of run R11, is listed below.

=============================  ================================================
Item                           Value
=============================  ================================================
die                            313.200 × 806.400 um (252,564 um2)
core rows                      308.880 × 801.900 um, 2.16 um inside the die
slices                         two columns of four, 120.528 × 190.080 um each,
                               the west column mirrored (MY)
spine                          60.048 um wide, between the two columns
channels                       8.064 um between slices, 6.048 um at the east
                               and west edges, 10.944 um at the south and
                               north edges
routing layers                 M1 to M7
obstruction in the LEF         M1 to M7 over the whole die
layers left to the chip        M8 and M9
=============================  ================================================

The derivation of the outline from the slice's cell area is given in
*Foix-KHE Specification*, section 9.1 (Outlines).

2.2  Pins
---------

The signal pins are listed below by interface, from the routed DEF of run
R11. Spans are pin centres, x from the west edge and y from the south edge.
The die's centre line is at x = 156.600 um.

=================  =============================  ====  =====  ==========  ================
Interface          Ports                          Pins  Edge   Layers      Span (um)
=================  =============================  ====  =====  ==========  ================
ingress            ``ing_valid``, ``ing_ready``,  520   south  296 on M5,  x 130.1 to 181.1
                   ``ing_data``                                224 on M7
egress             ``egr_valid``, ``egr_ready``,  148   south  86 on M5,   x 143.2 to 168.3
                   ``egr_data``                                62 on M7
core controls      ``clk``, ``rst_n``,            4     south  3 on M5,    x 125.2 to 156.2
                   ``scan_en``, ``scan_mode``                  1 on M7
AHB-Lite           ``ahb_*``, 59 inputs and       94    north  43 on M5,   x 126.7 to 186.6
                   35 outputs                                  51 on M7
fabric controls    ``hclk``, ``hresetn``          2     north  1 on M5,    x 142.2 to 155.0
                                                               1 on M7
fabric scan chain  ``scan_in[16]``,               2     north  1 on M5,    x 131.9 to 178.3
                   ``scan_out[16]``                            1 on M7
core scan chains   ``scan_in[c]``,                16    west   12 on M4,   y 20.9 to 727.7
                   ``scan_out[c]``, c < 8                      4 on M6
core scan chains   ``scan_in[c]``,                16    east   12 on M4,   y 20.9 to 746.2
                   ``scan_out[c]``, 8 ≤ c < 16                 4 on M6
=================  =============================  ====  =====  ==========  ================

The pin placement script holds the south pins within 60 um of the centre
line and the north pins within 30 um of it. In R11 ``clk`` is at x = 155.2 um
on the south edge, on M7, and ``hclk`` at x = 155.0 um on the north edge, on
M5. The pins are placed by the layout tool within those ranges, so their
exact positions can move between builds. The two pins of each core scan
chain lie on the edge behind the slice that the chain passes, within that
slice's height. Slices 0 to 3 form the west column and slices 4 to 7 the
east column, each numbered from south to north.

Every port is registered inside the block, and no combinational path runs
from an input to an output. ``ahb_irq`` is an active-high level in the
``hclk`` domain.

2.3  Supplies
-------------

The block has one supply pair, ``VDD`` and ``VSS``. Its grid ends on M7
straps, which are its supply pins. The straps of the top's grid, from its
grid script and the routed DEF of run R11, are listed below.

=====  ==========  ========  ===============  ====================================
Layer  Direction   Width     Pitch of a net   Extent
=====  ==========  ========  ===============  ====================================
M1     horizontal  0.018 um  0.54 um          cell rails of the top's rows
M2     horizontal  0.018 um  0.54 um          over the M1 rails
M5     vertical    0.120 um  4.32 um          spine and channels, ending 2.16 um
                                              from the slices' sides
M6     horizontal  0.288 um  5.376 um         spine and channels, ending 2.16 um
                                              from the slices' sides
M7     vertical    0.544 um  5.504 um         whole height, over the slices and
                                              the spine, 56 VDD and 57 VSS straps
=====  ==========  ========  ===============  ====================================

VDD and VSS straps alternate on each layer, so a VDD strap lies half a pitch
from its VSS neighbours (2.752 um on M7). The grid script asks for a pitch of
5.4 um on M7, which snaps to the M7 track grid as 5.504 um. At twice that
pitch the top's drop, with the slices' own current drawn through it,
was 1.63% on VDD, above the top's 1.5% (run C3). The top's M7
straps cross every M6 supply line of each slice and connect to it there.

The chip must connect its straps above M7 to every M7 strap of the block at
least every 40 um along the strap. The top's static drop was computed with
supplies fed at exactly those points and nowhere else. The points lie at
y = 20, 60, and so on to 780 um on every M7 strap, 1,120 points on ``VDD``
and 1,140 on ``VSS``, and are written from the routed grid by
``scripts/feed_points.py``. A chip grid that connects less often, or misses
straps, makes the block's drop figures invalid.

2.4  Static IR drop
-------------------

The static drop limit is 3% on each rail, shared between the levels as
*Foix-KHE Specification*, section 9.5 (Static IR drop) derives. The slice
takes 1.5%, measured from its M6 pins, and the top 1.5%, measured from the
feed points to the slice pins and its own cells. The drop in the chip's grid
above M7 comes on top of these and is the chip's to budget. Sign-off
computes the drop at the typical corner with the workload's power and gives
it as a share of the typical supply of 0.70 V. The measured drops are
listed below.

================  =====  ======================  ======================  ====================
Level             Share  ``VDD``                 ``VSS``                 Source
================  =====  ======================  ======================  ====================
slice             1.5%   2.39 mV (0.34%)         1.64 mV (0.23%)         R11
top               1.5%   4.95 mV (0.71%)         5.33 mV (0.76%)         R11
================  =====  ======================  ======================  ====================

Run R11 counted each slice at the 35.18 mW of the slice's own sign-off in
the same run, so the top's grid carried 314 mW at TT, of which the top's
own cells draw 33 mW. The worst drops of the two levels add to at most
1.05% on ``VDD`` (0.34% and 0.71%) and 1.00% on ``VSS``, within the 3% of
each rail. ``make measure-ir``, which adds the slice's drop to the top's at
each slice and counts it against 0.63 V, gives at most 7.34 mV (1.17%) on
``VDD`` and 6.97 mV (1.11%) on ``VSS`` in R11.

2.5  Routing over the block
---------------------------

The top's LEF obstructs M1 to M7 over the whole die, so the chip routes
over the block on M8 and M9 only, and feeds the M7 straps from straps on
those layers. Inside the block one M6 track in three over each slice is
kept free of slice wiring for the top's buses. The chip sees only the top's
obstruction and needs no rule of its own for those tracks. A design that
places the slice by itself must route only its own buses on them.


3  Clocks, budgets and resets
=============================

3.1  Clocks
-----------

The clocks are listed below. The insertion delay is the mean arrival of the
clock at the top's own registers, from the sign-off report of run R11.

========  ==========  ===========  =====================================
Clock     Functional  Test modes   Insertion delay at SS, TT and FF
========  ==========  ===========  =====================================
``clk``   1.0 GHz     100 MHz      522 ps, 405 ps, 337 ps
``hclk``  500 MHz     100 MHz      128 ps, 93 ps, 73 ps
========  ==========  ===========  =====================================

``clk`` runs the datapath, every slice, ingress and egress. ``hclk`` runs
only the AHB-Lite slave, the fabric registers and the fabric side of the
register handshake. The two clocks are asynchronous. Every signal between
them passes a two-flop synchronizer inside the block, so the chip needs no
phase relation between them. The figures given in cycles of the crossing,
the wait states of *Foix-KHE Interface*, section 5.1, and the five ``hclk``
cycles of its sections 7.2 and 7.5, hold at the rated frequencies, as does
the interrupt's rule in its section 5.3. The Liberty views carry each clock's
insertion delay as its clock tree path, and the chip balances its own clocks
to the block's clock pins with that delay.

3.2  Port budgets
-----------------

The external delays of the block's constraints are listed below. They apply
at SS and FF with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty, a
BUFx4 (RVT) driver on every input and a 10 fF load on every output. Each
delay is counted from the register clock pin nearest the clock's mean
arrival at the top's own registers (section 3.1), not from the clock pin.
The slices' registers are not counted in that mean. On the paths across
the slice boundary they are clocked 7 to 27 ps before the top's at SS
(flat timing of run R11), so a chip that times the block flat, with every
register counted, starts the port budgets up to 15 ps earlier at SS and
4 ps earlier at FF (run R11).
Every minimum delay is 0.

=========================  =====================  ========  ===========  ============
Interface                  Ports                  Clock     Input delay  Output delay
=========================  =====================  ========  ===========  ============
ingress                    ``ing_valid``,         ``clk``   400 ps       400 ps
                           ``ing_data`` in,
                           ``ing_ready`` out
egress                     ``egr_ready`` in,      ``clk``   450 ps       450 ps
                           ``egr_valid``,
                           ``egr_data`` out
AHB-Lite, interrupt        ``ahb_*``              ``hclk``  900 ps       1,000 ps
fabric reset               ``hresetn``            ``hclk``  900 ps
core scan chains 0 to 15   ``scan_in[c]``,        ``clk``   4,000 ps     4,000 ps
                           ``scan_out[c]``
fabric scan chain 16       ``scan_in[16]``,       ``hclk``  4,000 ps     4,000 ps
                           ``scan_out[16]``
scan controls              ``scan_en``,           both      4,000 ps
                           ``scan_mode``
core reset, test modes     ``rst_n``              ``clk``   4,000 ps
=========================  =====================  ========  ===========  ============

The budgets of the lanes and the bus apply in the functional mode. In the
shift and capture modes every port gets 40% of the 10 ns period (4,000 ps)
against its own clock, and in the functional mode ``scan_en`` and
``scan_mode`` are held at 0. In the functional mode ``rst_n`` is
asynchronous and has no budget against either clock. Its path to the reset
synchronizer is held to 1.0 ns, with no hold check. In the test modes the
synchronizer's bypass passes ``rst_n`` to the core reset register and to
the synchronous reset of the port registers, so there it is a ``clk``
input with the budget in the table, setup and hold both timed. The worst
setup path of the top in run R11 is an egress input, ``egr_ready[0]`` to
a skid register of its lane, with +74.9 ps at SS. The worst hold slack is
+8.5 ps at FF.

3.3  Resets
-----------

The block has one reset for each clock domain, both active low. Their
rules are listed below. What each reset does alone is specified in
*Foix-KHE Interface*, section 7 (Resets), and the minimum lengths are
derived in *Foix-KHE Specification*, section 6.3 (Minimum lengths).

===========  ======================  ==============================  =============================
Reset        Minimum length          Timing                          Alone
===========  ======================  ==============================  =============================
``rst_n``    *Foix-KHE Interface*,   asynchronous, synchronized      clears the datapath, every
             section 7.1             inside on both edges, so it     slice, the core registers and
                                     may change at any phase of      the counters, and loses what
                                     either clock                    is in flight. The AHB-Lite
                                                                     slave keeps answering.
``hresetn``  *Foix-KHE Interface*,   synchronous, asserted and       clears the AHB-Lite slave,
             section 7.1             released from the ``hclk``      the fabric registers and
                                     domain with the bus inputs'     ``ahb_irq``. The query keeps
                                     900 ps input delay              running.
===========  ======================  ==============================  =============================

Both clocks must run during either reset. At power-up both resets are held
until both clocks are stable and then for at least their minimum lengths.
The two resets may be given alone or together, in any order. After a core
reset each slice initializes its predicate table, in the time that *Foix-KHE
Interface*, section 7.2, gives, and software then follows the sequence of
*Foix-KHE Interface*, section 4.2 (Software sequence).


4  Hand-off views
=================

``make handoff`` writes the views of each level into
``build/handoff/<level>/``, one folder for ``khe_slice`` and one for
``khe_top``. The files of a level's folder are listed below.

=========================  ================  =============================================
File                       View              Contents
=========================  ================  =============================================
``<level>.gds``            GDS               full layout with the kit's cells merged in,
                                             and the SRAMs as empty cells
``<level>.lef``            LEF               outline, signal pins, supply pins and
                                             obstruction. The slice's M6 obstruction
                                             leaves the reserved tracks open.
``<level>_<corner>.lib``   Liberty           functional mode at each corner, ``slow``
                                             (SS, 0.63 V, 100 C), ``typ`` (TT, 0.70 V,
                                             25 C) and ``fast`` (FF, 0.77 V, 0 C), with
                                             each clock's insertion delay
``<level>.v``              netlist           routed Verilog with the scan chains
                                             stitched
``<level>.spef``           SPEF              parasitics of the routed layout. ASAP7 has
                                             one set of extraction rules, so one file
                                             serves every corner.
``<level>_<mode>.sdc``     SDC               constraints of each mode, ``func``,
                                             ``shift`` and ``capture``, written
                                             standalone with every shared file and
                                             helper resolved into plain commands
``kit/``                   generated set-up  library lists, don't-use list, clock and
                                             hold buffer lists, scan map and Vt rule, as
                                             generated from the installed kit
``layer_rc.tcl``           layer RC          layer resistance and capacitance used before
                                             extraction
``stage_margins.mk``       margin table      setup and hold margin of each stage, with
                                             the slack shifts measured on this block
``MANIFEST``               manifest          every file with its SHA-256 sum, the commit
                                             and the sign-off run that it comes from
=========================  ================  =============================================

The top's netlist instantiates the slice by name, so flat timing of the
block reads both netlists and the slice's SPEF once for each slice
instance. The layer RC table and the margin table are those that the flow
used for the level, and the measurements behind them are recorded in
*Layer RC and slack shifts*.

The target reads its views back by timing the top's port paths from the
hand-off netlist, SPEF, functional SDC and the slice's hand-off Liberty in
the layout tool, and fails if they differ from the flow's database with the
same constraints by more than 1 ps. In run B1, release 1.1 rebuilt with the
layout of release run R3, they agreed exactly. They agreed exactly in
release runs R4, R5, R7, R9 and R10 and in run R11 too. In R11 the views
gave up to 30.34 ps less slack than sign-off on the outputs and 0.36 ps
less setup slack on the bus inputs. On the lane inputs they gave up to
2.37 ps less setup slack than sign-off (R10: 30.01 ps, 0.36 ps and
7.85 ps less, R9: 13.28 ps, 6.27 ps and 0.05 ps less, R7: 29.55 ps and
6.31 ps less, 0.58 ps more). The analysis below was made on B1.

The worst slack of each interface is listed below, in ps, from three
sessions on the same netlist and parasitics: the hand-off views in the
layout tool, the hand-off SDC in OpenSTA as sign-off runs it (one corner a
session, on sign-off's layout and extraction), and sign-off itself, all
from run B1.

=========  =========  ===========  ========  ============  ========
Interface  Direction  Check        Views     Hand-off SDC  Sign-off
                                             in OpenSTA
=========  =========  ===========  ========  ============  ========
ingress    in         setup, SS    +37.6     +38.0         +38.1
ingress    in         hold, FF     +17.7     +18.8         +17.2
ingress    out        setup, SS    +161.4    +199.1        +198.9
ingress    out        hold, FF     +63.0     +84.1         +85.7
egress     in         setup, SS    +74.5     +82.3         +82.4
egress     in         hold, FF     +17.3     +17.4         +15.7
egress     out        setup, SS    +221.5    +259.1        +259.0
egress     out        hold, FF     +45.0     +66.1         +67.8
AHB-Lite   in         setup, SS    +668.9    +675.3        +675.3
AHB-Lite   in         hold, FF     +13.3     +13.3         +12.6
AHB-Lite   out        setup, SS    +742.7    +749.0        +749.0
AHB-Lite   out        hold, FF     +62.9     +65.4         +66.2
=========  =========  ===========  ========  ============  ========

The views are correct. Read by OpenSTA, the hand-off SDC gives sign-off's
slack within 0.1 ps at SS and 1.6 ps at FF. Both differences come from the
reference pin. The hand-off SDC is written once, at SS, and names
``g_ingress[0].u_ingress.head_slice[2]`` as the ``clk`` register nearest
the mean arrival. Sign-off chooses again in each corner's session, and its
register at SS (``u_counters.high[0][20]``) is clocked 0.1 ps earlier and
its register at FF (``g_ingress[1].u_ingress.u_skid.skid_data[16]``)
1.6 ps earlier.

The rest of the difference lies in the two timers, which read two things of
the same constraints differently:

- Output delay against a reference pin. The layout tool takes the reference
  register's clock as a capture clock, early for setup and late for hold,
  and credits the part of its clock path that the launching register
  shares. OpenSTA takes the arrival on the data path's own side, late for
  setup and early for hold, with no credit. The views therefore lose the
  5% OCV spread of the reference clock path below the last buffer that it
  shares with the launching register. On ``clk`` outputs that is 37.7 ps
  at SS and 21.1 ps at FF, and on ``hclk`` outputs 6.3 ps and 2.5 ps.
- Inputs of one gate on one net. The layout tool times such inputs as
  switching together, and OpenSTA one at a time. On the worst AHB-Lite
  input path the cell ``_38339_`` (AO32x1) has its A1 and B1 inputs on
  one net and takes 60.9 ps in the layout tool and 54.9 ps in OpenSTA. On
  the worst egress input path the cell ``_36566_`` (AO33x2) takes 88.7 ps
  and 81.2 ps.

The worst egress output path, from
``u_egress_merge.g_lane[1].u_skid.out_valid`` to ``egr_valid[1]``, is set
side by side below, term by term, for setup at SS (times in ps).

=============================  ================================================  ================================================
Term                           Views                                             Sign-off
=============================  ================================================  ================================================
reference register             ``g_ingress[0].u_ingress.head_slice[2]``          ``u_counters.high[0][20]``
reference arrival used         526.5 (early)                                     603.5 (late)
credit for shared clock path   +39.5                                             0
clock source latency           0                                                 0
launch clock latency (late)    602.6                                             602.5
output delay                   450                                               450
uncertainty                    30                                                30
load, output slew              10 fF, 82.6                                       10 fF, 82.6
data arrival                   864.5                                             864.4
slack                          +221.5                                            +259.0
=============================  ================================================  ================================================

The worst AHB-Lite input path, from ``ahb_haddr[11]`` to
``u_ahb_slave.state[0]``, is set side by side below in the same way.

=============================  ================================================  ================================================
Term                           Views                                             Sign-off
=============================  ================================================  ================================================
reference register             ``u_cdc_fabric.u_acknowledge_sync.sync_stage1``   ``u_cdc_fabric.u_acknowledge_sync.sync_stage1``
reference arrival used         125.6 (late)                                      125.6 (late)
clock source latency           0                                                 0
capture clock latency (early)  107.6                                             107.6
input delay                    900                                               900
driver, input slew             BUFx4 (RVT), 15.3                                 BUFx4 (RVT), 15.3
``_38339_`` (AO32x1)           60.9                                              54.9
data arrival                   1,384.9                                           1,378.5
setup time                     23.7                                              23.8
slack                          +668.9                                            +675.3
=============================  ================================================  ================================================

Both sessions apply 5% derates, early and late, to cells and nets, time SS
(0.63 V, 100 C) with the kit's NLDM Liberty and the slice's slow view, and
read the same parasitics. The hand-off SPEF is the flow's final
extraction, and sign-off's own extraction of the layout differs from it
only in its date line. Sign-off's copies of the kit's sequential Liberty
differ only in the ``when`` conditions of the ICG cells, which neither path
passes.

In B1 the timing check of ``make handoff`` printed +696.7 ps as sign-off's
figure for AHB-Lite input setup. Its sign-off column keeps, for each endpoint,
only that endpoint's worst path. At ``u_ahb_slave.state[0]`` this is the
crossing from ``u_cdc_core.response_error`` (+366 ps), so the path from
``ahb_haddr[11]`` is not seen there, and the figure belongs to the path
from ``ahb_hsel`` to ``u_ahb_slave.write_q``. The same path as in the views
has +675.3 ps at sign-off.

A chip that times the block from these views in the layout tool reads the
outputs, and the inputs through gates with joint inputs, with less slack
than sign-off, and input hold at FF with up to 1.6 ps more, from the
reference pin. Timed in OpenSTA, the same views give sign-off's figures
within 1.6 ps.


5  Test
=======

5.1  Modes
----------

The test modes are listed below.

========  =============  ===========  ==========================================
Mode      ``scan_mode``  ``scan_en``  Clocks
========  =============  ===========  ==========================================
func      0              0            ``clk`` 1.0 GHz, ``hclk`` 500 MHz
shift     1              1            both at 100 MHz
capture   1              0            100 MHz, one domain pulsed at a time
========  =============  ===========  ==========================================

Each capture pulse must clock one domain only, because paths between
``clk`` and ``hclk`` are not timed for capture. In both test modes the core
reset synchronizer passes ``rst_n`` straight through and ``hresetn`` reaches
the fabric registers directly, so the tester drives both resets. The test
enable of every clock gate is driven by ``scan_en``.

5.2  Scan chains
----------------

Scan is full. Every flop of both levels is a scan flop except the two flops
of the core reset synchronizer, and no chain mixes clock domains. The 17
chains of the top, traced from each scan output back to its scan input in
the routed netlists of run R11 and shifted through them in simulation, are
listed below.

============  ========  ======================  ==================================  ======  ==========
Chains        Domain    Pins                    Path from input to output           Flops   Output
============  ========  ======================  ==================================  ======  ==========
0, 12         ``clk``   ``scan_in[c]`` and      chain c mod 2 of slice c div 2      6,423   inverted
                        ``scan_out[c]``, on     (chain 0 of 5,863 flops), then a
                        the west edge for       segment of 560 of the top's
                        c < 8 and the east      ``clk`` flops
                        edge for the others
3             ``clk``   the same                the same, slice chain 1 of 5,864    6,424   as shifted
                                                flops and a segment of 560
other even    ``clk``   the same                the same, slice chain 0 and a       6,424   as shifted
                                                segment of 561
other odd     ``clk``   the same                the same, slice chain 1 and a       6,425   inverted
                                                segment of 561
16            ``hclk``  ``scan_in[16]`` and     the top's ``hclk`` flops            269     inverted
                        ``scan_out[16]``, on
                        the north edge
============  ========  ======================  ==================================  ======  ==========

The chains hold 103,058 scan flops, 11,727 in each slice and 9,242 in the
top, so a full load takes 6,425 shift cycles, or 64.25 us at 100 MHz. The
kit's scan flops have an inverted output only. Each of the slice's chains
also passes an even number of inverters (traced on R3), so a chain delivers
its data inverted when its number of flops is odd.

5.3  Unknown values in capture
------------------------------

No test pattern can know the SRAMs' contents, so in scan mode each SRAM
wrapper replaces the read data (*Foix-KHE Specification*, section 7.4).
The four visited-set banks (``u_visited_set.g_bank[b].u_sram``) and the
predicate SRAM (``u_pred_filter.u_sram``) return their write data, and
the frontier FIFO (``u_frontier_fifo.u_sram``) returns zero. No register
of the slice can therefore capture an unknown value in capture, and test
patterns need no mask for the SRAMs.

``make measure-xcapture`` shows this on the routed slice. It traces every
read bit of the six SRAMs through the netlist to the first register, with
the capture mode's constants (``scan_mode`` = 1, ``scan_en`` = 0) carried
through every cell by its Liberty function. An input pin passes an unknown
value on only where the constants leave the cell's output, or the
register's next state, free to follow that pin, so a scan flop's ``SI`` is
blocked while ``scan_en`` is 0. The target fails on any register reached.
The counts are listed below.

==================================  ==========  ==================  ============
Netlist                             Registers   Without constants   Pins blocked
==================================  ==========  ==================  ============
release run R7 (no test path)       369         369                 0
run R11 (test paths)                0           369                 484
==================================  ==========  ==================  ============

Test patterns cannot reach the following, which must be covered by other
means (memory test, or functional patterns on the tester):

* the SRAM arrays, their read-data pins and the functional leg of each
  select;
* the logic that drives the address, enable and write pins of all six
  SRAMs, and the frontier FIFO's write-data pins;
* faults in the frontier FIFO's head register and output multiplexer that
  need a one on read data.

In the banks and the predicate SRAM a bit of read data equals the write
data bit at the same position in test, so a fault that needs the two to
differ cannot be tested either.


5.4  Equivalence
----------------

Three equivalence checks run on each release, with the scan enable held
inactive and the scan outputs left out. The table below gives what each
proved in run R11 and what it left to simulation. ``make signoff`` runs
the top's own proof, and the slice's (``make khe_slice-equiv``) runs in CI
on the placed slice, so R11 did not run it.

=========================  ===========================================  ===========================================
Check                      Proved                                       Left to simulation
=========================  ===========================================  ===========================================
sign-off, RTL against the  every output, clock, reset and SRAM input,   nothing (11,728 registers of the slice and
synthesized netlist        and the next state of every register         9,244 of the top proved)
sign-off, synthesized      the same items, for the netlist of the       nothing
against the routed         routed layout
netlist
``make khe_slice-equiv``,  the placed slice, and the routed top with    nothing; the top's proof holds each slice
``make khe_top-equiv``     each slice a cell of its timing view,        as one cell, and neither judges glitches
                           equal to their RTL                           or crossings between ``clk`` and ``hclk``,
                                                                        which the crossing checks cover
=========================  ===========================================  ===========================================

Sign-off's RTL check proves each register's next state within a budget
and compares what remains with the RTL over 64 random runs of 20,000
cycles. In release run R5 it left 35 compare points of the slice and 12 of
the top to those runs, every one a hash bit built as the parity of some 32
ID bits, which synthesis rebuilds in another order. Each hash bit is now
the parity of four kept parities of the ID's quarters, which both netlists
share, and the check proves them.


6  What the views leave out
===========================

The kit and the checks leave the items below unmeasured or estimated.

================  ===========================================================
Item              Limit
================  ===========================================================
SRAM timing       The kit characterises its SRAMs at typical only. The slow
                  and fast views are scaled from that view by the kit's
                  flop ratios between corners (312 ps and 161 ps of clock
                  to output, against 218 ps), so every figure on a path
                  through an SRAM is an estimate.
SRAM layout       The kit has no layout for the SRAMs. The GDS places each
                  SRAM as a reference to an empty cell, which the chip must
                  fill, and DRC and LVS take the SRAMs as their LEF pins.
LVS               ASAP7 has no LVS deck. Sign-off traced the GDS's metal and
                  vias to the cells' pins and extracted no device (R11).
                  At the top the slices were traced to their pins only.
DRC               The deck ran on the sample of windows that sign-off draws,
                  52 of 260 at the slice and 519 of 2,592 at the top (R11).
                  Markers in rules that stock blocks break too are not
                  judged (27,744 in 10 rules and 230,106 in 16 rules).
antennas          The kit has no antenna rules, so antennas are not checked.
parasitics        One set of extraction rules serves the slow and the fast
                  corner.
power             Activity comes from a simulation without cell delays, so
                  glitch power is left out. The SRAMs count only at their
                  typical Liberty power, so power and drop are estimates.
================  ===========================================================

The slice's worst setup path at sign-off runs inside the visited set, from
``u_visited_set.insert_bank[1]`` through the hash to the kick engine's
held other-bucket address ``u_visited_set.u_kick_engine.held_address[0][7]``,
with +55.81 ps at SS (R11). In R10 it ran from the kick engine's
``u_visited_set.u_kick_engine.kick_table`` to
``u_visited_set.res_victim_data[1][15]``, with +53.05 ps, and in R9 it
was a port path, from ``in_valid[2]`` to the clock gate of its lane's
input register, with +43.81 ps. The slice's worst SRAM read path, an
estimate, runs from visited-set bank 0's read data through the hash to the
kick engine's held other-bucket address, with +87.5 ps at SS (``make
measure-read-paths`` on R11's routed slice and sign-off extraction). The
predicate SRAM's read through the window compare, the worst read path of
R10 (+78.1 ps) and R9 (+60.0 ps), has +93.6 ps. In R7, without the
test-path selects, the worst read path ran from visited-set bank 1
through the hash to the kick engine's held other-bucket address, with
+47.5 ps. Sign-off times every read at 327.6 ps, the slow view's 312.0 ps
with the 5% derate. *Foix-KHE Specification*, section 9.3 (S4 timing)
budgets 325 ps for an SRAM read at SS, and at that figure the paths would
have 2.6 ps more.

Flat timing of both levels together (``make measure-flat`` in R11) gave
+55.6 ps of setup at SS and +5.6 ps of hold at FF. The setup path is the
slice's own worst path above, in every slice. The hold path is an ingress
input, from ``ing_data[422]`` to
``g_ingress[3].u_ingress.u_skid.skid_data[38]``. Flat timing counts that
input's delay from a register inside slice 0, the one nearest the mean
arrival of every register, which is clocked 4.0 ps before the reference
register of the top's own timing with the slices' views (section 3.2).
Sign-off gives the same path +9.8 ps. In R10 both worst paths lay in the
top, with +35.6 ps from ``g_ingress[1].u_ingress.head_data[21]`` to
``scan_out[4]`` and +7.4 ps on a scan path, and in R9 both lay inside the
slices.

Timed with the slices' Liberty views, the top's slack on every path across
the slice boundary lies within 4.2 ps of flat timing's, once the port
paths are counted from the same reference register (R11). The slice's
input port buffers stand next to their pins, so each loaded input pin of
the view other than ``clk`` carries 0.7 to 1.7 fF. In R2, where the
buffers stood near their loads, the predicate data pins carried up to
17.7 fF of wire inside the slice, and 24 paths into them differed from flat
timing by 10.1 to 14.8 ps.

Both levels are signed off. In R11 the whole sign-off runs of ``make
signoff`` read SIGNOFF PASS at the slice (28 checks passed) and at the top
(29 checks passed). The release runs of R10 read SIGNOFF PASS too, at the
slice with 29 checks passed and at the top with 30, each on its first
call, as *Release 2.2* gives. R11 had no release runs. ``make signoff``
in R11 ended with two steps failed. ``make measure`` failed because 58.8%
of the slice's nets over 20 um and 35.6% of the top's have an estimated
capacitance within 10% of sign-off's extraction, against the 90% required
of the layer RC. ``make check-floorplan`` failed at the slice because the
reserved-track check could not read the width of the clock's non-default
rule on M6. Run again on R11's layouts after commit 4e1301d, which reads
that width, the check passed at both levels.
