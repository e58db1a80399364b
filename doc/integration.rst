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
accelerator, and is controlled over AHB-Lite. It is built in ASAP7 and
routed on M1 to M7. The chip may route over the block on M8 and above only.

The die of the present floorplan is 300.2 × 763.4 um, with the long side
running north to south. It is set again when the slice outline changes, and
the outline of the delivered LEF is the one that counts. The ports, records,
registers and ordering rules are specified in *Foix-KHE Interface*, and the
design, floorplan and budgets in *Foix-KHE Specification*.


2  Ports and clocks
===================

2.1  Port groups
----------------

The port groups and their edges are listed below. Each port is listed with
its width in *Foix-KHE Interface*, section 2.1.

===================  ====================================  ==========  ============
Group                Ports                                 Edge        Clock
===================  ====================================  ==========  ============
ingress              ``ing_valid``, ``ing_ready``,         south       ``clk``
                     ``ing_data``
egress               ``egr_valid``, ``egr_ready``,         south       ``clk``
                     ``egr_data``
core clock, reset    ``clk``, ``rst_n``                    south       asynchronous
                                                                       reset
test controls        ``scan_en``, ``scan_mode``            south
AHB-Lite             ``ahb_h*``                            north       ``hclk``
interrupt            ``ahb_irq``                           north       ``hclk``
fabric clock, reset  ``hclk``, ``hresetn``                 north       ``hclk``
core scan chains     ``scan_in[c]``, ``scan_out[c]``,      east, west  ``clk``
                     c < 16
fabric scan chain    ``scan_in[16]``, ``scan_out[16]``     north       ``hclk``
===================  ====================================  ==========  ============

The ingress, egress and core control pins lie within 60 um of the centre of
the south edge, and the AHB-Lite and fabric pins within 30 um of the centre
of the north edge. The two pins of each core scan chain lie on the east or
west edge beside the slice that ends the chain.

Every port is registered inside the block, and no combinational path runs
from an input to an output. ``ahb_irq`` is an active-high level in the
``hclk`` domain.

2.2  Clocks
-----------

The clocks are listed below. ``clk`` and ``hclk`` are asynchronous to each
other, and the block synchronizes every signal that crosses between them.

========  ============  ============  =========================================
Clock     Functional    Test          Use
========  ============  ============  =========================================
``clk``   1.0 GHz       100 MHz       datapath, every slice, ingress, egress
``hclk``  500 MHz       100 MHz       AHB-Lite slave and fabric registers
========  ============  ============  =========================================

The Liberty views carry the clock insertion delay of each clock inside the
block. The chip balances its own clocks to the block's clock pins with
that delay.

2.3  Port budgets
-----------------

The external delays in the block's constraints are listed below.
They are measured from the clock at the block's clock pin, at SS and FF
with 5% OCV, with a BUFx4 (RVT) driver and a 10 fF load on every port.

=====================  ========  ================  ================
Interface              Clock     Input delay       Output delay
=====================  ========  ================  ================
ingress                ``clk``   400 ps            400 ps
egress                 ``clk``   450 ps            450 ps
AHB-Lite, ``hresetn``  ``hclk``  900 ps            1,000 ps
test modes             both      40% of 10 ns      40% of 10 ns
=====================  ========  ================  ================

``hresetn`` is a synchronous input. The fabric registers take it directly as
their reset, so the chip must drive it from the ``hclk`` domain, as the bus
does for its other signals, and meet the 900 ps input delay on both of its
edges. ``rst_n`` is asynchronous and needs no timing relation to either
clock.


3  Physical integration
=======================

3.1  Supplies
-------------

The block has one supply pair, ``VDD`` and ``VSS``. Its grid ends on M7
straps. The chip's straps above M7 must cross the block's M7 straps and
connect to them with a pitch of at most 40 um between connection points.
The block's static drop is computed with its supplies fed only at those
crossings. Its limit of 3% on each rail is divided between the top (1.5%)
and the slices (1.5%). The drop in the chip's own grid above M7 comes on top
of that and is the chip's to budget. A chip grid that connects less often
than every 40 um makes the block's figure invalid.

Each SRAM is counted at 1.5 mW, or 72 mW for the 48 SRAMs. The logic is
counted at the activity of the sustained workload. Its power is not yet
measured.

3.2  Reserved routing
---------------------

Inside the block one M6 track in three over each slice is kept free of
slice wiring, and the top uses those tracks for its buses. A design that
places the slice elsewhere must route only its own buses on those tracks.
The chip sees only the obstruction of the top, which covers M1 to M7.


4  Hand-off views
=================

The views delivered for each level are listed below. The Makefile builds
them from a clean checkout.

=========  ===============================================================
View       Contents
=========  ===============================================================
GDS        full layout, the kit's cells merged in
LEF        abstract with pins, obstructions and supply straps
Liberty    timing view of the ``func`` mode, one per corner (SS at 0.63 V
           and 100 C, FF at 0.77 V)
netlist    Verilog of the routed design, with scan chains stitched
SPEF       extracted parasitics, one per corner
SDC        constraints of each mode (``func``, ``shift``, ``capture``)
=========  ===============================================================

The top's netlist instantiates the slice by name, so flat timing of the
block reads both netlists and the slice's SPEF once for each slice
instance.


5  Test
=======

The block is full scan and has 2N + 1 chains at N slices, 17 at eight
slices. No chain mixes clock domains. Chains 0 to 2N − 1 are in the ``clk``
domain, and each runs through a segment of the top and then one of the two
chains of a slice. Chain 2N holds the ``hclk`` flops. The order of the
chains is given in *Foix-KHE Interface*, section 9. Their lengths are not
yet measured.

In functional mode ``scan_mode`` and ``scan_en`` must be tied to 0. In test,
``scan_mode`` is 1, and the core reset synchronizer passes ``rst_n`` straight
through, so the tester drives ``rst_n`` and ``hresetn`` directly. Shift runs
both clocks at 100 MHz with ``scan_en`` at 1. Each capture pulse must clock
one domain only, because paths between the domains are not timed for
capture.


6  Resets
=========

Both resets are active low, and both clocks must run during a reset. The
minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``hclk`` cycles for
``hresetn``. ``rst_n`` is synchronized inside the block on both edges, so it
may be asserted and released at any phase of either clock. ``hresetn`` must
change only from the ``hclk`` domain (section 2.3). It is the reset of the
AHB-Lite bus, so the bus master shares it. The two resets may be given alone
or together, in any order.

At power-up both resets are held until both clocks are stable and then for
at least their minimum lengths. After ``rst_n`` is released each slice
initializes its predicate table, which takes about 260 ``clk`` cycles.

Either reset may also be given alone. A core reset alone ends the query in
progress and loses every edge and vertex in flight, while the AHB-Lite
slave keeps answering. A fabric reset alone leaves the query running, and
the slave takes a transfer in the first cycle after ``hresetn`` rises. The
outcomes at the ports and registers are given in *Foix-KHE Interface*,
section 7.


7  Software start sequence
==========================

After a reset, software polls ``STATUS`` until ``INIT_DONE`` reads 1, loads
the predicate entries of the edge types in use, and writes ``CTRL`` with
``START`` and the query tag. It then polls ``STATUS`` until ``BUSY`` reads 0,
and only then sends the edges of the query. Each further query repeats the
start with a new tag. The registers are specified in *Foix-KHE Interface*,
sections 4.2 and 5.
