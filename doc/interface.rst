.. ===========================================================================
.. interface.rst : ports, records, registers and ordering rules
.. ===========================================================================

==================
Foix-KHE Interface
==================

1  Block
========

Foix-KHE expands a graph query frontier by one hop at a time. Edge records
arrive on four ingress lanes. Each destination ID is hashed to one of
``NUM_SLICES`` slices, filtered by a timestamp window for its edge type and
looked up in that slice's visited set. Every ID that carries the active
tag, passes the filter and has not been seen in the current query leaves
once, as a vertex record, on one of two egress lanes. Software controls the
block through a 32-bit AHB-Lite slave.

The block is built as two levels. ``khe_top`` contains the ingress lanes,
dispatch, spine, egress merge, register file and ``NUM_SLICES`` copies of
``khe_slice``. This document specifies what is seen at the ports and
registers of both levels.

The sizes of the block are listed below. ``NUM_SLICES`` is a parameter of
``khe_top``, and the first three sizes can be read back in the CONFIG
register.

===============  =======  ========================================================
Parameter        Value    Meaning
===============  =======  ========================================================
``NUM_SLICES``   6 to 8   number of slices (default 8)
``LANE_DEPTH``   16       entries of each lane FIFO in a slice
``MERGE_DEPTH``  4        entries of each slice's buffer in the egress merge
``WB_DEPTH``     4        entries of each slice's write buffer
``STASH_DEPTH``  8        entries of each slice's stash
===============  =======  ========================================================

The block has two clock domains and a reset for each, listed below.

===========  ======  ============================================================
Signal       Domain  Description
===========  ======  ============================================================
``clk``      core    1.0 GHz, runs the datapath and every slice
``hclk``     fabric  500 MHz, asynchronous to ``clk``, runs the AHB-Lite slave
``rst_n``    core    active low, may be asserted and released at any phase
``hresetn``  fabric  active low, driven from ``hclk`` like the other bus inputs
===========  ======  ============================================================


2  Top-level ports
==================

2.1  Port list
--------------

The ports of ``khe_top`` are listed below. Every output is driven from a
flop, and no combinational path runs from an input port to an output port.

=====================  ===  ===========  ======  ===========================================
Port                   Dir  Width        Domain  Description
=====================  ===  ===========  ======  ===========================================
``clk``                in   1                    core clock
``hclk``               in   1                    fabric clock
``rst_n``              in   1                    core reset, active low
``hresetn``            in   1                    fabric reset, active low
``ing_valid``          in   4            clk     one bit per ingress lane
``ing_ready``          out  4            clk     one bit per ingress lane
``ing_data``           in   512          clk     lane k at bits [128k+127:128k], edge record
``egr_valid``          out  2            clk     one bit per egress lane
``egr_ready``          in   2            clk     one bit per egress lane
``egr_data``           out  144          clk     lane k at bits [72k+71:72k], vertex record
``ahb_hsel``           in   1            hclk    slave select
``ahb_haddr``          in   12           hclk    byte address in the 4 KiB window
``ahb_htrans``         in   2            hclk    transfer type
``ahb_hwrite``         in   1            hclk    1 for a write
``ahb_hsize``          in   3            hclk    transfer size
``ahb_hburst``         in   3            hclk    burst type (not decoded)
``ahb_hprot``          in   4            hclk    protection (not decoded)
``ahb_hwdata``         in   32           hclk    write data
``ahb_hready``         in   1            hclk    previous transfer complete
``ahb_hreadyout``      out  1            hclk    this slave's transfer complete
``ahb_hresp``          out  1            hclk    0 OKAY, 1 ERROR
``ahb_hrdata``         out  32           hclk    read data
``ahb_irq``            out  1            hclk    overflow interrupt, level
``scan_en``            in   1                    scan shift enable, 0 in functional mode
``scan_mode``          in   1                    test mode, 0 in functional mode
``scan_in``            in   2N+1                 scan chain inputs, N = ``NUM_SLICES``
``scan_out``           out  2N+1                 scan chain outputs
=====================  ===  ===========  ======  ===========================================

2.2  Records
------------

An edge record is 128 bits wide. Its fields are given below.

=========  =========  ==================================================
Bits       Field      Description
=========  =========  ==================================================
[63:0]     ID         destination vertex ID
[71:64]    type       edge type, selects the predicate entry
[119:72]   timestamp  unsigned, compared with the entry's window
[127:120]  tag        query tag, compared with the active tag
=========  =========  ==================================================

A vertex record is 72 bits wide. Its fields are given below.

=======  =====  ================================================
Bits     Field  Description
=======  =====  ================================================
[63:0]   ID     new vertex ID
[71:64]  tag    active tag at the time the record leaves
=======  =====  ================================================

2.3  Ingress and egress lanes
-----------------------------

Both kinds of lane follow the valid/ready rule. A record moves on every
rising edge of ``clk`` at which valid and ready of its lane are both high.
A record is taken only at such an edge, so the sender may lower
``ing_valid`` or change ``ing_data`` before its record has moved.
``ing_ready`` does not depend on ``ing_valid`` in the same cycle, and
``egr_valid`` does not depend on ``egr_ready``. Once ``egr_valid`` is high it
stays high, with ``egr_data`` of that lane unchanged, until the record has
moved. The one exception is a core reset (section 7.4).

``ing_ready`` of a lane is high exactly while a query runs, shown by
``STATUS.RUNNING``, and the lane's ingress register has room. ``RUNNING`` is
0 from a core reset until the first query start completes, and during every
query start.

Every record that moves at ingress is counted as accepted. An edge whose tag
differs from the active tag is then dropped and counted as tag-dropped. An
edge whose predicate entry is disabled, or whose timestamp lies outside the
entry's window, is dropped and counted as filtered. The remaining edges are
looked up in the visited set, as described in section 4.

Vertex records of all slices share the two egress lanes. Their order,
within a lane and between lanes, is free.

2.4  Performance
----------------

The performance figures below hold at ``NUM_SLICES`` = 8. Latency is counted
from the clock edge at which an edge record moves at ingress to the edge at
which its vertex record moves at egress.

==================================  ================================================
Figure                              Value
==================================  ================================================
latency, idle engine, egress ready  at most 20 ``clk`` cycles
sustained throughput                4.0 edges per cycle with no ingress stall
==================================  ================================================

The path of a vertex holds 17 register stages, whose budget is derived in
*Foix-KHE Specification*, section 9.6.

The sustained figure is measured with an edge offered on all four lanes in
every cycle, destination IDs uniform, half of them new, egress always
ready, from an empty visited set until it is 70% full (5,734 IDs). At
``NUM_SLICES`` = 6, measured the same way, at least 3.5 edges per cycle are
taken, up to 4,301 IDs.


3  Hashes
=========

3.1  Definition
---------------

Three hashes are taken of the 64-bit ID. Each is a GF(2) matrix product, in
which bit i of a hash is the XOR of the bits of (ID AND row i).

======  =====  ========  ==============================================
Hash    Width  Rows      Use
======  =====  ========  ==============================================
s       12     0 to 11   slice index = (s × ``NUM_SLICES``) >> 12
h1      8      12 to 19  address of table A (banks 0 and 1)
h2      8      20 to 27  address of table B (banks 2 and 3)
======  =====  ========  ==============================================

The 28 rows are linearly independent over GF(2), so the three hashes are
jointly uniform for uniform IDs. They are held in the package
``khe_hash_pkg``, which is generated by ``model/gen_hash_pkg.py`` from a
fixed seed.

3.2  Rows
---------

The rows are listed below. Row 0 gives bit 0 of s, row 12 bit 0 of h1 and
row 20 bit 0 of h2.

=====  =========  ======================
Row    Bit        Mask
=====  =========  ======================
0      s[0]       ``0x893c9018be175432``
1      s[1]       ``0x5394b27faa8a3245``
2      s[2]       ``0xf2d549e3d88f6b71``
3      s[3]       ``0x55e087c3ae799251``
4      s[4]       ``0x9325bffd060a8bf7``
5      s[5]       ``0x1d145a380ef9c962``
6      s[6]       ``0xd5098fc38fb90e3c``
7      s[7]       ``0x6376e9531638fd02``
8      s[8]       ``0xe14e1012f4138a27``
9      s[9]       ``0xf81d09b6aafe0aa1``
10     s[10]      ``0xbc9ddb2b71cf0c03``
11     s[11]      ``0x3b7632e2f92485cb``
12     h1[0]      ``0xf23b275e4c2a58a7``
13     h1[1]      ``0x6d8600181b6e4fda``
14     h1[2]      ``0x4de6c3c7be308652``
15     h1[3]      ``0x7527b2b905da7b72``
16     h1[4]      ``0x9a5c0b257653f8c8``
17     h1[5]      ``0xcb2db2a0a0bd6d48``
18     h1[6]      ``0x6d04f828fd3abf73``
19     h1[7]      ``0xfae36d2e9a822e16``
20     h2[0]      ``0x085dcc2e71cf8672``
21     h2[1]      ``0xafab1691fb64af66``
22     h2[2]      ``0x5fec4b3fa832d410``
23     h2[3]      ``0xc53d1332457cd99c``
24     h2[4]      ``0x8191706e04157e09``
25     h2[5]      ``0x09ac59b15de69159``
26     h2[6]      ``0x3a005f443a09c234``
27     h2[7]      ``0xb1a4a0fd5be28ee3``
=====  =========  ======================

3.3  Examples
-------------

The values below were computed from the rows above and can serve as a
first check of a model.

======================  =====  ========  ========  ========  ====  ====
ID                      s      slice/6   slice/7   slice/8   h1    h2
======================  =====  ========  ========  ========  ====  ====
``0x0000000000000001``  0xf1e  5         6         7         0x41  0xb0
``0x0123456789abcdef``  0x66c  2         2         3         0xe3  0x94
``0x8000000000000000``  0x755  2         3         3         0xb1  0x9a
``0xffffffffffffffff``  0x86b  3         3         4         0x9b  0x33
======================  =====  ========  ========  ========  ====  ====


4  Query operation
==================

4.1  Emission rule
------------------

Exactly one query is active at a time, identified by the active tag. Each
slice keeps a visited set of 1,024 IDs in a cuckoo table, with an
eight-entry stash, and the set persists over every hop of the query. An
edge that passes the tag check and its predicate is looked up in the
visited set of its slice. A hit is dropped and counted as a duplicate. A
miss is inserted and its ID leaves as a vertex record, counted as new.

Every ID that passes the tag check and the predicate in a query is emitted
exactly once in that query, unless the visited set of its slice has
overflowed. A visited set overflows when an insert needs four kicks, the
last victim cannot be placed and the stash is full. That last victim is
dropped, its ID is captured in ``OVERFLOW_ID`` of the slice, and the slice's
bit in ``OVERFLOW`` is set. Once a slice's overflow bit is set, any ID
routed to that slice may be emitted again in the same query. Before that,
none may.

A testbench that sees only the top ports can apply the rule at the end of
a query, where an ID that left more than once must belong to a slice whose
``OVERFLOW`` bit reads 1. The order can be checked exactly against the
overflow event bit of the slice (section 8.3), which is raised before any
repeat of that slice's IDs can reach egress.

The visited set is cleared by a query start, so every query emits its IDs
afresh.

4.2  Software sequence
----------------------

Software runs the block in this order:

1. After a reset, poll ``STATUS`` until the access ends with OKAY and
   ``INIT_DONE`` reads 1.
2. Load the predicate entries. For each edge type in use, write the window
   to ``PRED_LOW_LO``, ``PRED_LOW_HI``, ``PRED_HIGH_LO`` and ``PRED_HIGH_HI``,
   then write ``PRED_WRITE`` with the type and the enable bit. Entries not
   written stay disabled, so their edges are filtered.
3. Write ``CTRL`` with ``START`` = 1 and the query tag in ``TAG``.
4. Poll ``STATUS`` until ``BUSY`` reads 0. ``ACTIVE_TAG`` then holds the new
   tag and ``RUNNING`` reads 1.
5. Send the edges of the query, hop after hop, with that tag.
6. For the next query, go to step 3 with a new tag. Predicates may be
   reloaded before step 3.

4.3  Query start
----------------

A write of ``CTRL`` with ``START`` = 1 sets ``BUSY`` before the write's
response returns, and does not wait for the engine to drain. While ``BUSY``
is 1, ``ing_ready`` is low on every lane and the engine drains. Every edge
already accepted is processed under the old tag, and every vertex it
produces leaves with the old tag. The drain ends once all ingress
registers, the dispatch register, the spine stages, slice queues, slice
pipelines, kick engines, write buffers, frontier FIFOs, merge buffers and
egress registers are empty. The visited sets, stashes, ``OVERFLOW`` and
``OVERFLOW_ID`` are then cleared. Sixteen cycles later the tag from the write becomes the active tag, ``BUSY`` falls and
``RUNNING`` rises in the same cycle. ``BUSY`` and ``RUNNING`` are never 1
together.

The drain needs egress to take the remaining vertices, so it does not end
while ``egr_ready`` is held low with vertices waiting. Register accesses are
answered normally during the drain.


5  Register interface
=====================

5.1  Transfers
--------------

The slave decodes a 4 KiB window, ``ahb_haddr[11:0]``. A transfer is taken
in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high (NONSEQ or SEQ). Burst types are not decoded, so each beat of a
burst is handled as a single transfer, and ``ahb_hprot`` is ignored.

Only aligned word transfers are supported. The response of each kind of
transfer is listed below. Read data is valid in the last cycle of the data
phase.

=========================================  ==========================================================
Transfer                                   Response
=========================================  ==========================================================
IDLE or BUSY, or ``ahb_hsel`` low          OKAY, no wait state, no effect
fabric register (0x000 to 0x01C)           OKAY after 1 wait state
core register (0x100 and up)               OKAY or ERROR after 5 to 6 wait states, or up to 8 when
                                           its address phase falls in the last cycle of another
                                           core register access or in the cycle after it
core register while the core is in reset   ERROR after 1 wait state
not taken (section 5.6)                    ERROR, no wait state
=========================================  ==========================================================

Core registers are reached through the clock-domain crossing. The number of
wait states depends on the phase of ``clk`` against ``hclk``, and a
synchronizer that resolves late can add one more, so software must not rely
on it. An ERROR takes the usual two cycles, the first with ``ahb_hreadyout``
low and ``ahb_hresp`` high, the second with both high.

A write to a read-only register has no effect and ends with OKAY. A read of
a write-only register returns 0. Reserved bits read as 0 and are ignored on
a write.

5.2  Register map
-----------------

The registers are listed below. Reset values apply after the reset of the
register's own domain.

==========  ==================  ======  ==========  ==========================
Address     Name                Access  Reset       Domain
==========  ==================  ======  ==========  ==========================
0x000       ID                  RO      0x4B484501  fabric
0x004       CONFIG              RO      see 5.3     fabric
0x008       IRQ_ENABLE          RW      0x00000000  fabric
0x00C       IRQ_STATUS          RO      see 5.3     fabric
0x010       PRED_LOW_LO         RW      0x00000000  fabric
0x014       PRED_LOW_HI         RW      0x00000000  fabric
0x018       PRED_HIGH_LO        RW      0x00000000  fabric
0x01C       PRED_HIGH_HI        RW      0x00000000  fabric
0x100       CTRL                WO                  core
0x104       STATUS              RO      0x00000000  core
0x108       PRED_WRITE          WO                  core
0x10C       OVERFLOW            RO      0x00000000  core
0x110 + 8s  OVERFLOW_ID_LO(s)   RO      0x00000000  core, s < ``NUM_SLICES``
0x114 + 8s  OVERFLOW_ID_HI(s)   RO      0x00000000  core, s < ``NUM_SLICES``
0x200 + 8k  COUNT_LO(k)         RO      0x00000000  core, k = 0 to 8
0x204 + 8k  COUNT_HI(k)         RO      0x00000000  core, k = 0 to 8
==========  ==================  ======  ==========  ==========================

5.3  Fabric registers
---------------------

The fields of the fabric registers are given below.

============  =======  ==============================================================
Register      Bits     Field
============  =======  ==============================================================
ID            [31:0]   constant 0x4B484501
CONFIG        [3:0]    ``NUM_SLICES``
CONFIG        [15:8]   ``LANE_DEPTH``
CONFIG        [23:16]  ``MERGE_DEPTH`` (CONFIG reads 0x00041008 at eight slices)
IRQ_ENABLE    [0]      overflow interrupt enable
IRQ_STATUS    [0]      any slice's overflow bit is set, synchronized to ``hclk``
IRQ_STATUS    [1]      core is in reset, synchronized to ``hclk``
PRED_LOW_LO   [31:0]   window low bound, timestamp bits [31:0]
PRED_LOW_HI   [15:0]   window low bound, timestamp bits [47:32]
PRED_HIGH_LO  [31:0]   window high bound, timestamp bits [31:0]
PRED_HIGH_HI  [15:0]   window high bound, timestamp bits [47:32]
============  =======  ==============================================================

Both bits of IRQ_STATUS come from the core through synchronizers that have
no reset, so a fabric reset does not clear them. After the core reset both
read 0 once its end has reached the fabric side.

``ahb_irq`` is a registered copy of ``IRQ_ENABLE[0]`` AND ``IRQ_STATUS[0]``. It
stays high until the overflow bits are cleared by the next query start or a
core reset, or until the enable is cleared. At the rated clock frequencies,
``IRQ_STATUS[0]`` and ``ahb_irq`` are 0 by the time ``BUSY`` falls after a
query start. A fabric reset clears ``ahb_irq`` with the enable.

5.4  Core registers
-------------------

The fields of the core registers are given below.

==============  =======  ===============================================================
Register        Bits     Field
==============  =======  ===============================================================
CTRL            [7:0]    ``TAG``, tag of the query that ``START`` begins
CTRL            [8]      ``START``, 1 begins a query start (section 4.3)
CTRL            [9]      ``CLEAR_COUNTERS``, 1 clears every counter
STATUS          [0]      ``INIT_DONE``, every slice has initialized its predicate table
STATUS          [1]      ``RUNNING``, a query runs and edges are taken
STATUS          [2]      ``BUSY``, a query start is in progress
STATUS          [3]      ``OVERFLOW_ANY``, OR of the ``OVERFLOW`` bits
STATUS          [15:8]   ``ACTIVE_TAG``, tag of the active query (0 after reset)
PRED_WRITE      [7:0]    ``TYPE``, predicate entry to write in every slice
PRED_WRITE      [8]      ``ENABLE``, enable bit of the entry
OVERFLOW        [N-1:0]  sticky overflow bit of slice s in bit s, N = ``NUM_SLICES``
OVERFLOW_ID_LO  [31:0]   ID bits [31:0] of the slice's last dropped victim
OVERFLOW_ID_HI  [31:0]   ID bits [63:32] of the slice's last dropped victim
COUNT_LO        [31:0]   counter bits [31:0]
COUNT_HI        [15:0]   counter bits [47:32], as copied by the last COUNT_LO read
==============  =======  ===============================================================

A write of ``CTRL`` with both ``START`` and ``CLEAR_COUNTERS`` set does
both. The counters are cleared when the write is taken, so events of the
edges that the start drains are counted after the clear. A write with
neither bit set has no effect, and ``TAG`` is used only with ``START``. A
write with ``START`` set that ends with ERROR (section 5.6) is refused
whole, so its ``CLEAR_COUNTERS`` bit has no effect either. A write of
``CTRL`` with only ``CLEAR_COUNTERS`` set is taken before ``INIT_DONE`` and
while ``BUSY`` is 1.

A write of ``PRED_WRITE`` writes entry ``TYPE`` of every slice with the window
held in the four ``PRED_*`` registers at the time of the write and with
``ENABLE``. An edge passes its entry when the entry is enabled and low ≤
timestamp ≤ high, compared unsigned.

5.5  Counters
-------------

Nine 48-bit counters in the core domain count the events listed below. Each
slice reports its events in every cycle, and the counters add them up, so
events of several slices in one cycle are all counted. The counters wrap at
2\ :sup:`48` and are cleared by a core reset and by ``CLEAR_COUNTERS``.

===  ====================  =========================================================
k    Counter               Event
===  ====================  =========================================================
0    accepted              a record moved at ingress
1    tag_dropped           an accepted edge had a tag other than the active tag
2    filtered              an edge failed its predicate
3    duplicate             an edge's ID was already in the visited set
4    new                   an edge's ID was inserted and sent to egress
5    kicks                 one eviction step of the kick engine
6    stash_inserts         a victim was placed in the stash
7    overflows             a victim was dropped
8    ingress_stall_cycles  a cycle with ``RUNNING`` = 1 and some lane with
                           ``ing_valid`` high and ``ing_ready`` low
===  ====================  =========================================================

A read of ``COUNT_LO(k)`` returns bits [31:0] and copies bits [47:32] of the
same value to a shadow register of counter k, which ``COUNT_HI(k)`` returns.
Reading LO then HI therefore gives one consistent 48-bit value. The shadow
is 0 after a core reset and changes only on a ``COUNT_LO`` read, so
``CLEAR_COUNTERS`` leaves it unchanged. Once the engine has drained, and
provided the counters were last cleared while it was idle, accepted =
tag_dropped + filtered + duplicate + new.

5.6  Error responses
--------------------

The transfers listed below are not taken. Each ends with ERROR without a
wait state and has no effect.

==============================================  ==============================================
Condition                                       Note
==============================================  ==============================================
``ahb_hsize`` other than word (2)               any address
``ahb_haddr[1:0]`` other than 0                 any address
address 0x020 to 0x0FC                          unmapped
address 0x110 + 8 × ``NUM_SLICES`` to 0x1FC     ``OVERFLOW_ID`` of a slice that does not exist,
                                                from 0x150 at eight slices
address 0x248 to 0xFFC                          ``COUNT`` with k > 8 and above
==============================================  ==============================================

The core register accesses listed below are taken and answered with ERROR.
Apart from the first case, which section 7.5 describes, they have no
effect.

============================================  ===================================
Access                                        Condition
============================================  ===================================
any core register                             the core is in reset, as seen by
                                              the fabric side (section 7.2)
write of ``PRED_WRITE``                       ``STATUS.INIT_DONE`` is 0
write of ``CTRL`` with ``START`` = 1          ``STATUS.INIT_DONE`` is 0
write of ``CTRL`` with ``START`` = 1          ``STATUS.BUSY`` is 1
============================================  ===================================


6  Requests that meet
=====================

The cases below are those in which two requests can reach one address or
resource in the same or nearby cycles. Each row gives the outcome, or states
that the order is free.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
edges of several lanes for one slice            The slice takes one edge a cycle from its four lane queues in
                                                turn, beginning after the lane it took last, so the lanes share
                                                it equally. With all four lanes offering edges for one slice in
                                                every cycle and nothing holding the slice back (no kick, full
                                                write buffer, predicate write or full frontier FIFO), each lane
                                                moves one edge in every four cycles and waits at most three
                                                cycles between its transfers once the slice's lane queues have
                                                filled.
one ID on several lanes in one cycle            One emission. Which lane's edge is inserted and which are
                                                counted as duplicates is free. If only some of the edges pass
                                                their predicates, the ID is emitted once if any passes.
one ID on one lane in consecutive cycles        One emission. The later edge sees the earlier insert.
two edges to one bucket in consecutive cycles   The second edge sees the first edge's insert through
                                                forwarding. The same ID is a duplicate. A different ID takes
                                                another slot.
kick against a lookup and a queued write        The kick engine takes the bank first, then lookups, then
                                                queued writes. A lookup held by a kick chain is replayed after
                                                the chain and sees every move the chain made.
two queued writes to one slot                   The later write replaces the earlier one, so the slot ends
                                                with the later ID.
predicate load during traffic                   Order free against edges in flight. Each edge uses either the
                                                old or the new entry, never a mix. Edges accepted after the
                                                write's response use the new entry.
query start with edges in flight                The engine drains first under the old tag, with ``BUSY`` = 1
                                                and ``ing_ready`` low (section 4.3).
``START`` while ``BUSY``                        ERROR, and the write is ignored. The query start in progress
                                                continues unchanged.
``CLEAR_COUNTERS`` during traffic               Whether events in the cycles around the clear are counted is
                                                free.
core register access while the core is reset    ERROR (section 7.2).
access in the first cycles after a reset        As listed in section 7.5.
stash full at the end of a kick chain           The last victim is dropped, never the new ID. The slice's
                                                overflow bit is set and ``OVERFLOW_ID`` holds the dropped ID.
                                                After that any ID of the slice may be emitted again in the
                                                query. Before that none may.
overflows in several slices in one cycle        Every slice's bit is set and the overflow counter adds all
                                                of them.
several overflows in one slice                  ``OVERFLOW_ID`` holds the latest dropped ID.
vertices of several slices                      The order at egress is free, within and between lanes.
==============================================  ==============================================================


7  Resets
=========

7.1  Minimum lengths
--------------------

Each reset clears its own domain only. The minimum lengths below must be met
with both clocks running. Their derivation is given in *Foix-KHE
Specification*, section 6.3.

===========  ==================================================  ================================================
Reset        Minimum length                                      Clears
===========  ==================================================  ================================================
``rst_n``    16 ``clk`` cycles and at least 3 ``hclk`` cycles    core domain and every slice
``hresetn``  8 ``hclk`` cycles and at least 8 ``clk`` cycles     AHB slave, fabric registers, fabric side of the
                                                                 crossing
===========  ==================================================  ================================================

``rst_n`` is synchronized inside the block on both edges, so it can be
asserted and released at any phase of either clock. ``hresetn`` is used as a
synchronous reset of the fabric registers. It must be asserted and released
from the ``hclk`` domain, as the bus does, and meets the AHB input delay of
900 ps. The two resets may be given alone or together, in any order.

7.2  Core reset alone
---------------------

A core reset clears the datapath, every slice, the core registers and the
counters. Edges and vertices in flight are lost. ``STATUS`` returns to
0x00000000, so ``RUNNING`` is 0 and ``ing_ready`` stays low until
``INIT_DONE`` is 1 and a query start has completed. After the reset is
released each slice writes all 256 predicate entries as disabled.
``INIT_DONE`` reads 1 at most 270 ``clk`` cycles after ``rst_n`` rises.
Predicates must be loaded again.

The fabric side keeps running. Fabric registers keep their values and fabric
register accesses are answered normally. The fabric side sees the core
reset at most five ``hclk`` cycles after ``rst_n`` falls. From then on, core
register accesses end with ERROR and ``IRQ_STATUS[1]`` reads 1, until at
most five ``hclk`` cycles after ``rst_n`` rises.

7.3  Fabric reset alone
-----------------------

A fabric reset clears the fabric registers, ``ahb_irq`` and the fabric side
of the crossing at the first ``hclk`` edge at which ``hresetn`` is low. The
slave takes no transfer while ``hresetn`` is low, and its outputs are then
``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and ``ahb_hrdata`` = 0. A transfer whose
address phase is sampled while ``hresetn`` is low ends with OKAY, reads 0
and has no effect. A transfer whose address phase falls in the first cycle
after ``hresetn`` rises is taken and answered normally.

The core keeps running. A query in progress goes on, and the counters,
``STATUS``, ``IRQ_STATUS`` and the predicate tables keep their values.

7.4  Ports at a core reset
--------------------------

``ing_ready`` and ``egr_valid`` change only on rising edges of ``clk``, also
at a reset. After ``rst_n`` falls they fall at the third or fourth rising
edge of ``clk`` (the reset synchronizer adds one edge of uncertainty), and
the logic behind the ports enters reset one edge later. An edge record that
moves at ingress at or before the edge at which ``ing_ready`` falls is lost
with the rest of the core's state. A vertex record that moves at egress at
or before the edge at which ``egr_valid`` falls is a valid vertex. No record
moves while the logic behind a port is in reset. This is the only case in
which ``egr_valid`` falls without a handshake.

After ``rst_n`` rises, ``ing_ready`` stays low until the conditions of
section 2.3 hold, and ``egr_valid`` stays low until a vertex is ready.

7.5  Register accesses across a reset
-------------------------------------

Core register accesses cross between the clock domains through a four-phase
request and acknowledge handshake. A reset of either side returns the
handshake to idle on both sides, and no access is repeated. The outcomes
are listed below.

===================================================  ==============================================
Case                                                 Outcome
===================================================  ==============================================
core reset during a core register access             OKAY if the core completed it before the
                                                     fabric side saw the reset, otherwise ERROR.
                                                     An access that ends with ERROR here may have
                                                     reached the core, but the reset clears
                                                     whatever it changed. It is never carried out
                                                     after the reset.
fabric reset during a core register access           If the core has already taken the access, it
                                                     is carried out intact and its response is
                                                     lost. If not, it is never carried out.
core register access just after ``rst_n`` rises      In the first five ``hclk`` cycles, OKAY or
                                                     ERROR, free, while the end of the reset
                                                     reaches the fabric side. Later accesses are
                                                     answered normally.
any transfer just after ``hresetn`` rises            From the first cycle, taken and answered
                                                     normally.
===================================================  ==============================================


8  Slice ports
==============

8.1  Port list
--------------

The ports of ``khe_slice`` are listed below. Every output is driven from a
flop, and every input is registered inside the slice before it is used.
All ports are in the ``clk`` domain.

====================  ===  =====  ===============================================================
Port                  Dir  Width  Description
====================  ===  =====  ===============================================================
``clk``               in   1      core clock
``rst_n``             in   1      synchronous reset, active low, registered once inside
``in_valid``          in   4      one bit per lane, an edge for this slice
``in_data``           in   480    lane k at [120k+119:120k], ID [63:0], type [71:64],
                                  timestamp [119:72]
``in_credit``         out  4      one-cycle pulse for each pop of that lane's FIFO
``out_valid``         out  1      a new vertex ID on ``out_data``
``out_data``          out  64     new vertex ID
``out_credit``        in   1      one-cycle pulse, one entry of the merge buffer is free again
``cfg_clear``         in   1      one-cycle pulse, clears the visited set for a new query
``cfg_pred_valid``    in   1      one-cycle pulse, writes a predicate entry
``cfg_pred_addr``     in   8      edge type of the entry
``cfg_pred_data``     in   97     low [47:0], high [95:48], enable [96]
``stat_event``        out  6      event bits of the cycle (section 8.3)
``stat_idle``         out  1      slice empty and all merge credits back
``stat_init_done``    out  1      predicate table initialized
``stat_overflow``     out  1      sticky overflow bit
``stat_overflow_id``  out  64     ID of the last dropped victim
``scan_en``           in   1      scan shift enable, also the test enable of the clock gates
``scan_mode``         in   1      test mode
``scan_in``           in   2      scan chain inputs
``scan_out``          out  2      scan chain outputs
====================  ===  =====  ===============================================================

8.2  Slice rules
----------------

The slice relies on the top for the rules below. The top keeps each of them.

* At most ``LANE_DEPTH`` edges of a lane are outstanding. An edge counts from
  the cycle its ``in_valid`` bit is high until the matching ``in_credit``
  pulse. The slice has no ready signal, and an edge beyond this limit is
  lost.
* ``cfg_clear`` is given only while ``stat_idle`` is 1.
* ``cfg_pred_valid`` is never given while ``stat_init_done`` is 0.

The slice keeps the rules below.

* ``out_valid`` is high only while the slice holds an out credit. It holds
  ``MERGE_DEPTH`` credits after reset, spends one with each ``out_valid``
  cycle and gets one back with each ``out_credit`` pulse.
* ``stat_idle`` is 1 when the lane FIFOs, stages S0 to S4, the kick engine,
  the write buffer, the push queue, the frontier FIFO and its head buffer
  and the output register are empty and all ``MERGE_DEPTH`` credits are back. It is
  computed in the same cycle as ``in_credit``, so both reach the top with the
  same delay.
* ``stat_init_done`` is 0 after reset, while the slice writes all 256
  predicate entries as disabled, and 1 from then on.
* ``stat_overflow`` and ``stat_overflow_id`` are cleared by ``cfg_clear`` and
  by reset.
* During reset ``in_credit``, ``out_valid``, ``stat_event`` and ``stat_idle``
  are 0.

A predicate write takes the predicate SRAM for one cycle and holds back the
edge behind it for that cycle.

8.3  Event bits
---------------

The event bits are listed below. Each is a one-cycle pulse per event.

===  ==========  ===========================================================
Bit  Event       Meaning
===  ==========  ===========================================================
0    filtered    an edge failed its predicate
1    duplicate   an edge's ID was found in the visited set
2    new         an ID was inserted and pushed to the frontier FIFO
3    kick        one eviction step
4    stash       a victim was placed in the stash
5    overflow    a victim was dropped with the stash full
===  ==========  ===========================================================


9  Test ports
=============

The scan chains at the top are listed below, with N = ``NUM_SLICES``. No
chain mixes clock domains. In functional mode ``scan_mode`` and ``scan_en``
must be 0.

===========  ======  ====================================================
Chain        Domain  Contents
===========  ======  ====================================================
c < 2N       clk     chain c mod 2 of slice c div 2, then a segment of
                     top flops
2N           hclk    the top's ``hclk`` flops
===========  ======  ====================================================

In the RTL the top connects ``scan_in[c]`` to the slice chain and the slice
chain to ``scan_out[c]`` for c < 2N, and ties ``scan_out[2N]`` to 0. Every
slice ties its own ``scan_out`` to 0. The flops are stitched into chains in
the netlist, so scan shift can be simulated only on the netlist.

In test modes ``scan_mode`` = 1. Shift runs both clocks at 100 MHz with
``scan_en`` = 1. Each capture pulse clocks one domain only, with ``scan_en``
= 0. With ``scan_mode`` = 1 the core reset synchronizer passes ``rst_n``
straight through, and ``hresetn`` reaches the fabric registers directly as in
functional mode.
