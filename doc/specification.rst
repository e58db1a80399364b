.. ===========================================================================
.. specification.rst : design, floorplan, clocking and budgets
.. ===========================================================================

======================
Foix-KHE Specification
======================

1  Design
=========

Foix-KHE is the k-hop neighbourhood expansion engine of a graph query
accelerator, built in ASAP7 for a 1.0 GHz core clock. The accelerator has
four engines, one for each HBM stack, and each engine expands a query
frontier one hop at a time. Edge records arrive from the adjacency fetch
unit on four ingress lanes. The top hashes each destination ID to one of
``NUM_SLICES`` identical slices. Each slice filters the edge by a timestamp
window for its edge type, looks the ID up in a cuckoo visited set and queues
every ID that it has not seen in the current query as a new vertex. The top
merges the new vertices of all slices onto two egress lanes, and holds a
32-bit AHB-Lite slave for control, predicate loads and counters.

Exactly one query is active at a time. Software starts a query by writing
its 8-bit tag with a start command, which clears the visited sets. Edges
with another tag are dropped at ingress and counted. The visited set
persists over every hop of a query, so a vertex is emitted at most once per
query unless the visited set of its slice overflows.

The design is built as two levels. The slice (``khe_slice``) is hardened once
and placed ``NUM_SLICES`` times. The top (``khe_top``) holds the ingress
lanes, dispatch, spine, egress merge, AHB slave and register file, and the
slices. One flow, with a configuration for each level, builds both. Ports,
records, registers and ordering rules are specified in *Foix-KHE Interface*.

The main figures of the design at eight slices are listed below.

===============================  ==============================================
Item                             Value
===============================  ==============================================
core clock ``clk``               1.0 GHz at SS, 0.63 V, 100 C
fabric clock ``hclk``            500 MHz, asynchronous to ``clk``
ingress                          4 lanes of 128 bits, valid/ready
egress                           2 lanes of 72 bits, valid/ready
sustained throughput             4.0 edges per cycle, to 70% fill
idle latency                     at most 20 cycles, budget 15
visited set                      1,024 IDs per slice, 8,192 in all
SRAMs                            6 per slice, 48 in all
===============================  ==============================================


2  Top units
============

The units of the top are listed below in the order of the data flow.

=====================  ==================================================================
Unit                   Function
=====================  ==================================================================
ingress (4)            skid register at the port, tag check, 12-bit slice hash s and
                       slice index (s × ``NUM_SLICES``) >> 12
dispatch               one credit counter for each lane and slice, starting at
                       ``LANE_DEPTH``, a lane head leaving when its slice holds a credit
                       for that lane, up to four edges to one slice a cycle
spine                  two register stages, at the south end and at mid-height, that
                       broadcast the four lanes (4 × 120 bits and a 4-bit valid mask per
                       slice) and the configuration to every slice, and return each
                       slice's vertices, credits and status
egress merge           a ``MERGE_DEPTH`` buffer for each slice with credits back to the
                       slice, and two round-robin arbiters that fill the two egress lanes,
                       each ending in a skid register at the port
AHB slave              ``hclk`` domain, fabric registers and the fabric side of the
                       crossing
crossing               four-phase request and acknowledge through two-flop synchronizers,
                       data held stable while the request is up
control and counters   ``clk`` domain, query start and drain, core registers, nine
                       48-bit counters summed from the slices' event bits
=====================  ==================================================================

The lanes are broadcast to every slice, and every slice has a queue for each
lane, so no lane waits behind another while credits last. A crossbar that
delivers one edge per slice per cycle would block at the head of each lane,
and a 4 × 8 input-queued switch of that kind saturates near 0.77 edges per
lane per cycle, short of the 1.0 required.

The slice index is taken as the upper bits of s × ``NUM_SLICES``, which
spreads uniform IDs evenly for any slice count from 6 to 8. A modulo of a
3-bit hash would give two of six slices twice the load.


3  Slice
========

3.1  Units
----------

Each slice takes up to four edges a cycle into its queues and processes one
edge a cycle. Its units are listed below.

==================  ====================  =================================================
Unit                Memory                Function
==================  ====================  =================================================
input queue         flops, 4 × 12 × 120   one FIFO per lane, served round-robin, one pop a
                                          cycle, a credit back to the lane per pop
predicate filter    1 SRAM 256 × 128      entry per edge type with low and high timestamp
                                          and an enable bit
hash unit           none                  h1 and h2, 8 bits each, by fixed XOR matrices
visited set         4 SRAMs 256 × 64      table A is banks 0 and 1 at address h1, table B
                                          is banks 2 and 3 at address h2
valid bits          flops, 4 × 256        one per slot, cleared in one cycle at query start
stash               flops, 8 × 64         IDs that four kicks could not place
write buffer        flops, 4 entries      bank, address and ID of queued SRAM writes
kick engine         flops                 eviction chain and its kick register
frontier FIFO       1 SRAM 256 × 64       new vertex IDs, with a flop head buffer
==================  ====================  =================================================

A slot is one word of one bank, and a bucket is the same address in both
banks of a table, so each ID has four candidate slots. The valid bits alone
say which slots hold IDs of the current query. SRAM words are never
cleared.

3.2  Pipeline
-------------

The stages of the slice pipeline are listed below. S4 is the critical stage.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
S0     queue read, round-robin over the lane FIFOs
S1     predicate SRAM read at the edge type, h1 and h2 computed
S2     predicate compare, a failing edge is dropped and counted
S3     reads of the banks whose candidate slot is valid, valid bits, stash and kick
       register compared
S4     compare of the four slots, with data taken from the write buffer or from the
       previous cycle's insert where those hold the slot, then hit or insert
=====  ===========================================================================

A hit in S4 is a duplicate and is dropped. A miss with a free slot inserts.
The free slot is chosen starting from a bank pointer that rotates with each
insert, so that writes spread over the four banks. The insert sets the valid
bit, queues the SRAM write and pushes the ID to the frontier FIFO. A miss
with all four slots valid writes the new ID over a victim and starts the
kick engine. The new ID is pushed to the frontier FIFO in both cases.

The SRAM model gives read data in the cycle after the read only, so every
stage that may hold an edge for longer keeps its read data in flops.

3.3  SRAM scheduling
--------------------

All six SRAMs are single-port. Each bank of the visited set serves, in each
cycle, the kick engine first, then the lookup of S3, then a queued write. A
queued write goes to its bank in the first cycle that nothing else uses it.
A write to a slot that already has a queued write replaces that entry, so
the buffer never holds two writes to one slot. S3 stalls while the write
buffer is full. Because S3 reads only the banks whose candidate slot is
valid, a lookup in a sparse set leaves banks free for the write buffer to
drain.

The predicate SRAM serves its initialization after reset, then predicate
writes, then the reads of S1. A predicate write takes one cycle and holds
S1 back for that cycle.

The frontier FIFO's SRAM serves the writes of new vertices ahead of the
reads that refill its head buffer, so S4 never waits for the output. With
the FIFO empty, a vertex passes the SRAM and reaches the output in the cycle
it is pushed. S4 stalls only when all 256 words are in use.

3.4  Kick engine
----------------

A kick moves one ID to its other bucket. It costs the slice two cycles, one
to read the slots of the displaced ID's other bucket, with data taken from
the write buffer where that holds the slot, and one to write. The displaced
ID is held in the kick register while it is out of the table, and S4
compares the kick register like any slot, so a lookup never misses an ID
that is between two places.

When S4 starts a chain, the edge in S3 is held in S3 in that same cycle, and
its valid-bit, stash and SRAM reads are repeated after the chain ends. No
lookup completes in S4 during a chain. The replay is needed because the
chain moves IDs into and out of the slots that the held edge has already
read, and a lookup on those reads could insert an ID that the chain has just
placed, or place two IDs in one slot.

After four kicks the last victim goes to the stash. A stash entry stays
there until the next query start. If the stash is full, that last victim is
dropped. The new ID stays stored, the dropped ID is captured in the
overflow ID register, and the slice's sticky overflow bit is set. From then
on any ID of the slice may be emitted again in the query, and before then
none may.

3.5  Predicate initialization
-----------------------------

SRAM contents are undefined at power-up, and an undefined predicate entry
could pass or drop edges at random. After every core reset each slice writes
all 256 predicate entries with the enable bit cleared, which takes 256
cycles, and then reports that its initialization is done. The top keeps
``ing_ready`` low and refuses predicate writes and query starts until every
slice has done so.


4  Query start
==============

A start command sets ``BUSY`` before its AHB write completes, then drains
the engine. The write does not wait for the drain, because the drain waits
for egress, and an AHB write held until then would hold the whole fabric
bus for as long as the downstream stalls. Software polls ``BUSY`` instead.
A second start while ``BUSY`` is 1 is answered with ERROR and ignored.

While ``BUSY`` is 1 the top holds ``ing_ready`` low. The drain ends in the
first cycle in which all of the following hold:

* every ingress register is empty,
* every dispatch credit has returned,
* every slice reports idle,
* every merge buffer and egress register is empty.

The top then sends a clear pulse to every slice, which empties the valid
bits, stashes, kick state, overflow bits and overflow IDs in one cycle.
Sixteen cycles after the pulse, which covers its way through the spine and
the return of the cleared status, the new tag is loaded, ``BUSY`` falls and
``RUNNING`` rises. Every term of the drain condition is registered once in
its own unit, so that all of them describe the same cycle.

A slice reports idle when its lane FIFOs, stages, kick engine, write buffer,
frontier FIFO and output register are empty and all its merge credits are
back. The idle flag is computed from the state of the cycle in which the
queue reads load the credit outputs, so it reaches the top together with the
credits. An edge still on the spine's broadcast stages holds a dispatch
credit, so the credit condition covers the cycles in which a slice reports
idle before that edge has reached it.


5  Clocks
=========

The clocks and modes of the block are listed below.

=========  ==========================  ==========================================
Mode       ``clk``, ``hclk``           Test inputs
=========  ==========================  ==========================================
func       1.0 GHz, 500 MHz            ``scan_mode`` = 0, ``scan_en`` = 0
shift      100 MHz, 100 MHz            ``scan_mode`` = 1, ``scan_en`` = 1
capture    100 MHz, one domain pulsed  ``scan_mode`` = 1, ``scan_en`` = 0
=========  ==========================  ==========================================

``clk`` runs every slice and the top's datapath. ``hclk`` runs only the AHB
slave, the fabric registers and the fabric side of the crossing. The two
clocks are asynchronous. Every signal between them passes a two-flop
synchronizer (``khe_sync``), and each multi-bit payload is held stable while
its request is up. The crossing paths are constrained with ``set_max_delay``
of 1.0 ns and ``set_false_path -hold``, which keeps every payload bit well
ahead of its request through the two synchronizer stages.

Clock gates are the kit's integrated clock gate cells, used only through
the wrapper ``khe_clock_gate``. They gate wide registers that load only with
a valid edge or event. These are the slice input registers, the lane FIFO
entries, the stash and write buffer entries and the overflow ID. The test
enable of every gate is driven by ``scan_en``, so every gated flop shifts in
test.


6  Resets
=========

6.1  Structure
--------------

Each reset enters a synchronizer of two flops in its own domain
(``khe_reset_sync``) that synchronizes both its assertion and its release.
All other registers use synchronous reset, because the kit's scan flops have
no asynchronous reset. In ``scan_mode`` the synchronizer's output follows its
input, so that the tester controls each reset directly.

The synchronized core reset (stage A) clears the port flops of ``ing_ready``
and ``egr_valid``. A second register stage (B) resets the rest of the core
logic one cycle later, and the port flops are held in reset while A or B is
asserted. Port outputs therefore change only on ``clk`` edges, and each port
is closed before the logic behind it enters reset. Each slice receives B
through one register stage in the top and registers it once more inside.
The fabric domain uses its synchronized reset alone for every register, so
the AHB slave and the registers behind it enter and leave reset on the same
edge.

Gating the port outputs with the reset asynchronously was rejected. The
output would change between clock edges, it would form a combinational path
from ``rst_n`` to output ports, and the kit has no scan flop with the
asynchronous reset that such a synchronizer would need.

6.2  Each reset alone
---------------------

A core reset alone clears the datapath, the slices and the core registers.
The fabric side keeps running and answers every core register access with
ERROR until the end of the reset has reached it. The core's reset state
reaches ``hclk`` through a synchronizer. An access in flight when the core
enters reset ends with ERROR and is never repeated. The core acts only on a
rising edge of its synchronized request, and its record of the last request
resets to high, so a request that is already up at release is ignored until
it has dropped.

A fabric reset alone clears the slave and the fabric registers, while the
core keeps running. The crossing's payload registers (address, write data,
write flag and the staged predicate window) have no reset, and are loaded
only while the request and the synchronized acknowledge are both low. An
access that the core has already taken therefore completes intact, and one
it has not taken never happens. After the reset the fabric side starts a new
request only when its synchronized acknowledge is low.

The outcomes seen at the ports and registers are given in *Foix-KHE
Interface*, section 7.

6.3  Minimum lengths
--------------------

The minimum length of each reset covers the deepest register chain it must
pass in its own domain and the synchronizer through which the other domain
learns of it, with both clocks running. The stages that set the core reset's
length are listed below.

=========================================================  ===========
Step after ``rst_n`` falls                                 ``clk`` edges
=========================================================  ===========
synchronizer, with one edge of metastability                3
stage B                                                    1
slice reset register in the top                            1
slice reset register inside the slice                      1
first edge that clears the slice logic                     1
total, deepest core register                               7
=========================================================  ===========

The fabric side learns of a core reset through a two-flop synchronizer in
``hclk``, which takes the reset state reliably if it lasts two ``hclk``
periods, or four ``clk`` cycles. That runs in parallel with the chain above,
so the core reset needs 7 cycles. The minimum is set at 16 ``clk`` cycles,
over twice that, so that it still holds if register stages are added to the
reset distribution during implementation.

The fabric reset's chain is the synchronizer with one edge of
metastability (3) and the first clearing edge (1), 4 ``hclk`` edges in
all. The core needs no part of it, because the handshake returns to
idle after the reset through its acknowledge rule. The minimum is set at 8
``hclk`` cycles for the same reason as above.


7  Test
=======

Scan is full. Every flop except the two of each reset synchronizer is a
scan flop, and no chain mixes clock domains. The slice has two chains, both
in ``clk``. The top has 2N + 1 chains at N slices. Chain c < 2N starts with a
segment of the top's ``clk`` flops and continues through chain c mod 2 of
slice c div 2. Chain 2N holds the top's ``hclk`` flops.

Shift runs both clocks at 100 MHz. Each capture pulse clocks one domain
only, so paths between ``clk`` and ``hclk`` are never captured in test, and
their hold exception stays safe in the test modes.

Synthesis and repair never choose a scan flop or a clock gate by
themselves. The kit's don't-use list, which keeps its SDF and ICG cells, is
extended with DFFHQx4, which has no scan twin. Scan flops come only from the
scan step, which swaps every DFFHQN cell for its scan version, and clock
gates only from the wrapper's instance. SRAMs, clock gates and synchronizers
are used only through the wrappers ``khe_sram_256x64``, ``khe_sram_256x128``,
``khe_clock_gate``, ``khe_sync`` and ``khe_reset_sync``.


8  Floorplan
============

8.1  Slice
----------

The slice is a portrait rectangle near 1:1.6 with its pins on the west edge,
which faces the spine. The six SRAMs stand in three columns at the east
edge, with their pins facing west. Banks 0 and 1 form the column nearest
the logic, banks 2 and 3 the next, and the predicate SRAM and frontier FIFO
the outer column, 126 um tall. Each column leaves a gap beside it for the
escape of the SRAM pins. The queue, filter and hash logic lie near the pins,
and the S4 compare and the kick logic next to the inner column, where banks
0 to 3 are closest.

The SRAMs block M1 to M4. M5 runs north to south and can only run along a
column, so M6 is the one layer on which signals cross a column. The
signals that cross are listed below.

===============================  =======  ===========================
Source                           Signals  Crosses
===============================  =======  ===========================
banks 2 and 3                    2 × 139  inner column
predicate SRAM                   205      inner and middle columns
frontier FIFO                    139      inner and middle columns
total over the inner column      622
===============================  =======  ===========================

A 256 × 64 SRAM has 139 signal pins. The predicate SRAM uses 97 of its 128
data bits, so 205 of its pins carry signals and the others are tied or left
open beside it. The 173 um slice height holds 2,703 M6 tracks at the 64 nm
pitch. Every third track is kept free of slice wiring for the top's buses,
which leaves 1,802 before the supply straps, so the crossing signals take
about 35% of the tracks that the slice may use.

The slice has 742 signal pins. They lie on the west edge on M4 and M6. The
edge holds 3,604 M4 tracks at the 48 nm pitch, so the pins fit on M4 alone
with room to spare, and M6 pins take the reserved-track rule into account.
The slice routes and supplies on M1 to M6, and its supply pins are its M6
straps.

8.2  Top
--------

The top holds the slices in two columns of four beside a central spine,
which is 30 um wide at first. The west column holds mirrored (MY) copies,
so that every slice's pins face the spine. Channels between slices are 8 um
at first, and no channel between slices or to the die edge is wider than
12 um. Ingress and egress pins lie on the south edge near the spine, with
their registers, dispatch and merge at the spine's south end. The AHB pins
lie on the north edge, with the slave, the register file and the
synchronizers at the spine's north end.

The lane buses run north in the spine on M5 and M7, and over the slices on
M7, with a register stage at the south end and another at mid-height. The
reserved M6 tracks let the top reach a slice's pins from buses that run
over it. The top routes on M1 to M7.

8.3  Power grid
---------------

The slice's grid ends on M6 straps, which are its supply pins. The top's
grid ends on M7 straps, which cross the slices' M6 straps and connect to
them at every crossing. The top's supplies are fed only where the chip's
straps above M7 cross the top's M7 straps, at a 40 um pitch, and the top's
static drop is computed with sources at those points only, not along the
whole strap.


9  Budgets
==========

9.1  Slice outline
------------------

The slice outline follows from its cell and SRAM area at 53% utilization,
counted as cell and macro area over core area. The first estimate is given
below.

================================================  ==============
Item                                              Area (um2)
================================================  ==============
about 8,900 scan flops (SDFHx1, 0.36 um2 each)    3,240
other logic                                       1,760
5 SRAMs 256 × 64 (16.72 × 42.0 um each)           3,511
1 SRAM 256 × 128 (16.72 × 84.0 um)                1,404
total                                             9,916
core area at 53%                                  18,710
================================================  ==============

The flops are mostly the lane FIFOs (4 × 12 × 120 = 5,760), the valid bits
(1,024), the stash (520) and the write buffer (300), with the pipeline and
control registers. At 1:1.6 the core is 108 × 173 um. The three SRAM
columns are 50 um wide, which leaves 58 um of the width for the logic and
the escape gaps. The outer column of 126 um fits the height with room for its
escape gap. The outline is set again from the first synthesis and the queue
depth that the cycle model gives.

The top's first outline follows from the slice. The height is 4 × 173 um of
slices, 3 × 8 um between them and 2 × 12 um at the north and south edges,
740 um in all. The width is 2 × 108 um of slices and the 30 um spine, with
7 um to each of the east and west edges, 260 um in all.

9.2  Queue depth
----------------

The queue depth is set by a cycle model of the slice's scheduling as
designed (``model/cycle_model.py``). It models four lane FIFOs, lookups that
read only valid slots, the bank priority, the write buffer, the two-cycle
kick with its replay and a credit round trip of six cycles. The depth is the
smallest that gives no ingress stall in 200 seeded runs of the sustained
workload, and the RTL follows the model.

The workload offers an edge on all four lanes every cycle, with uniform
destinations and half of them new, from an empty visited set until it is
70% full (5,734 of 8,192 IDs, about 2,870 cycles). Each slice then sees 0.5
edges and 0.25 inserts a cycle. The slice hash spreads the IDs of one query
to within 5% of the mean on average and 11% at worst, so the busiest slice
fills to about 74%, and the runs include that spread.

Two slot choices were modelled. The rotating choice is the one of section
3.2. The balanced choice takes the free slot from the bucket with more free
slots, table A on a tie, and in a chain evicts the occupant whose other
bucket has a free slot, so that its read cycle uses both banks of the
target table. The results at eight slices, seeds 1 to 200, are listed
below. Kicks per insert are counted over inserts into slices that are at
least 60% full.

=========  ===========  ============  ===============  =============  ============
Choice     Depth with   Stalled runs  Edges a cycle    Kicks per      Runs with
           no stall     at depth 12   at 12, mean and  insert         overflow
                                      worst
=========  ===========  ============  ===============  =============  ============
rotating   23           67 of 200     3.9889, 3.8762   0.541          182 of 200
balanced   15           12 of 200     3.9994, 3.9763   0.341          0 of 200
=========  ===========  ============  ===============  =============  ============

A single 16-entry queue per slice, written by all four lanes, stalled in
every run with the rotating choice and in 141 of 200 with the balanced one.
At six slices, with 3.5 edges offered a cycle, the smallest depths are 32
(rotating) and 25 (balanced), because each slice then carries 0.58 edges a
cycle.

With the rotating choice the stash overflows in most queries at 70% fill,
so IDs would be emitted again in most queries, and the queue needs 23
entries a lane (11,040 flops a slice). The balanced choice removes the
overflow and needs 15 (7,200 flops). It changes the slot choice and the
kick engine, so it goes through the design review before the RTL follows
it. Until then the RTL keeps the first size of 12 entries, at which the
model stalled the ingress in 67 of 200 runs.

9.3  S4 timing
--------------

S4 starts at the SRAM's clock-to-output and ends at the insert registers.
The kit's SRAM model is typical-only and gives 218 ps, or 240 ps with the
sign-off derate. The kit's cells are 1.48 times slower at SS than at TT, so
the design budgets 325 ps for the SRAM read. This figure is an estimate and
rests on the typical-only SRAM model. The stage is budgeted below.

======================================  ==========
Item                                    ps
======================================  ==========
clock period                            1,000
setup uncertainty                       −30
SRAM clock to output (estimate)         −325
capture flop setup (SDFHx1, SS)         −25
OCV of 5% on the remaining logic        −30
compare, choice and forwarding          590
======================================  ==========

The 590 ps hold the compare of four 64-bit slots, the stash and the kick
register, the forwarding from the write buffer and from the previous
insert, and the slot choice. Banks 0 to 3 stand in the two columns nearest
the S4 logic to keep their output wires short.

9.4  Ports
----------

Every port of both levels is registered on the block's side. The port
budgets of the top are listed below. They apply in ``func`` against ``clk``
or ``hclk`` at the block's pins, with a BUFx4 (RVT) driver and a 10 fF load.
In the test modes every port gets 40% of the 10 ns period.

=========  ========  ==================  ==========================================
Interface  Clock     External delay      Left inside the block
=========  ========  ==================  ==========================================
ingress    ``clk``   400 ps in and out   570 ps less setup to the skid register
egress     ``clk``   450 ps in and out   520 ps for clock to output and the wire
AHB in     ``hclk``  900 ps              1,070 ps to the first register
AHB out    ``hclk``  1,000 ps            970 ps from the output register
=========  ========  ==================  ==========================================

The figures left inside are the period less the external delay and the
30 ps uncertainty. The port registers lie at the spine's ends, next to
their pins.

The slice's constraints give 650 ps of outside delay to every input and
output. That leaves 320 ps inside the slice, enough for a pin register next
to the west edge. The top keeps the 650 ps for the clock to output of its
spine register (about 70 ps for an LVT flop at SS), the buffered wire to the
slice pin and the clock skew between the top's tree and the slice's
insertion delay. The mid-height spine stage keeps every bus within about
370 um of its register.

9.5  Static IR drop
-------------------

The static drop limit is 3% on each rail, and the two levels share it,
because a slice's drop adds to the top's at its pins. The slice is given
1.5%, measured from its M6 pins, and the top 1.5%, measured from the chip's
strap crossings of section 8.3 to the slice pins and the top's own cells.
At 0.63 V, 1.5% is 9.5 mV. Each SRAM is counted at 1.5 mW, so the SRAMs of
one slice draw 9 mW (14 mA) and those of eight slices 72 mW. The logic is
counted at the activity of the sustained workload.

9.6  Latency
------------

A new vertex must reach egress within 20 cycles of its edge entering, with
no contention. The first budget of 15 cycles is listed below.

=================================  ======
Step                               Cycles
=================================  ======
ingress register                   1
tag check and slice hash           1
dispatch                           1
spine broadcast                    2
slice input and queue              1
S1 to S4                           4
slice output                       1
spine return                       2
merge                              1
egress register                    1
total                              15
=================================  ======

9.7  Block size
---------------

The size estimate is 24,000 cells and 6 SRAMs for each slice and 14,000
cells for the top's own logic, or 206,000 cells and 48 SRAMs at eight
slices. The lane FIFOs make the slice larger than that estimate. The slice
count is therefore chosen from the first synthesis as the value of
``NUM_SLICES`` from 6 to 8 at which the top's own cells plus ``NUM_SLICES``
times the slice's cells come nearest 206,000. At six slices the engine
holds 6,144 IDs and the required throughput is 3.5 edges per cycle.

The figures of the first synthesis are listed below.

=================================  ==================
Item                               Value
=================================  ==================
slice cells                        not yet measured
top cells of its own               not yet measured
``NUM_SLICES`` chosen              not yet measured
total cells and SRAMs              not yet measured
=================================  ==================

9.8  Other targets
------------------

Setup and hold are met at SS (0.63 V, 100 C) and at FF, with 5% OCV, a
setup uncertainty of 30 ps and a hold uncertainty of 8 ps, in every mode.
LVT cells are unrestricted, and SLVT cells are at most 25% of the cells at
each level.
