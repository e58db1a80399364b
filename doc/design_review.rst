.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

======================
Foix-KHE Design Review
======================

1  Scope
========

The implementation plan of Foix-KHE was reviewed before design work, against
the requirements and the plan alone. Each finding was shown with a concrete
failing case, worked through the plan step by step, and the plan was fixed
before the RTL was written. A second review of the fixed plan found the
cases C1 to C6. Any later change to the architecture is reviewed the same
way.

A finding is rated high when it loses, repeats or corrupts vertices, hangs
the block or misses a requirement, and medium when it breaks a rule of the
flow or of test, or leaves a budget overstated. Bench runs are named by the
plusarg of the top-level testbench (``+test=NAME``). The results of the runs
are kept with the run records.


2  First review
===============

The findings of the first review are listed below.

====  ======================================  ======  ====================================  ================================
Case  Failing case                            Rating  Fix                                   Covering test or run
====  ======================================  ======  ====================================  ================================
R1    A query start with edges in flight      high    The start drains the engine under     ``+test=query_start``
      switches tag and valid bits at once.            the old tag, then loads the tag and
      Old vertices leave with the new tag,            clears the visited sets.
      and a kicked ID re-enters the cleared
      set, so the new query never emits it.
R2    A kick chain reads a slot whose insert  high    Chain reads take data from the write  ``+test=workload`` and
      is still in the write buffer and gets           buffer, a write to a queued slot      ``+test=overflow`` against the
      a stale word of an earlier query. Two           replaces the queued entry, and the    reference model, and the write
      queued writes to one slot land in               kick engine has first use of every    buffer's assertion that no slot
      either order. About one ID per query            bank.                                 is queued twice, in every run
      is lost or invented at 70% fill.
R3    A slice index taken as a 3-bit hash     high    Slice index (s × ``NUM_SLICES``) >>   spread of the slice index at
      modulo six gives two slices twice the           12 from a 12-bit hash whose rows are  six, seven and eight slices
      load. They overflow at about half the           independent of h1 and h2.             (``model/hash_spread.py``), and
      engine's capacity, and throughput                                                     ``+test=workload`` at the chosen
      falls to about 2.7 edges per cycle.                                                   ``NUM_SLICES``
R4    One 16-entry queue per slice cannot     high    Four lane FIFOs per slice, depth set  cycle model of the slice
      absorb kick stalls near 70% fill. In            by a cycle model to give no ingress   (``model/cycle_model.py``), 200
      169 of 200 modelled runs the ingress            stall in 200 seeded runs, and         seeded runs, and
      stalled (mean 3.986, worst 3.896 edges          lookups that read only banks with a   ``+test=workload`` with its
      per cycle).                                     valid candidate slot.                 edges per cycle and stall count
R5    Six SRAMs do not fit two columns.       high    Three columns (banks 0 and 1, banks   floorplan check of the placed
      Their heights add to 294 um, so one             2 and 3, predicate and frontier)      slice (macro positions,
      column needs at least 168 um against a          with pins facing the logic, and the   orientation, utilization) and a
      158 um core.                                    core re-derived as 108 × 173 um.      placement with no illegal macro
R6    ``ing_ready`` and ``egr_valid`` stay    medium  Port flops gated by the core reset.   ``+test=core_reset``
      high for one edge after ``rst_n``               The asynchronous gating was later
      asserts in traffic. That edge                   replaced by the two-stage reset of
      completes a transfer and clears the             C3.
      skid register, losing up to four
      records.
R7    Capture clocks both domains with the    medium  Each capture pulse clocks one domain  sign-off timing of the
      crossing's hold exception, so an                only, as the scan plan and the        ``capture`` mode, and scan
      ``hclk`` flop into a ``clk``                    capture constraints state.            capture simulation of each
      synchronizer races across two clock                                                   domain on the netlist
      trees.
R8    With the stash full, the plan named     medium  The last victim is dropped and        ``+test=overflow``, whose
      the new ID as the one that may repeat.          captured in ``OVERFLOW_ID``. After a  scoreboard applies the repeat
      The new ID is stored and the last               slice's overflow bit is set any ID    rule by slice
      victim is dropped.                              of that slice may repeat, and before
                                                      that none may.
R9    The kit's don't-use list holds its      medium  The list keeps them and adds          generated don't-use list, and
      scan flops and clock gates, which the           DFFHQx4. Scan flops come only from    the check that every flop of the
      generated set-up may not free, and the          the scan swap and clock gates only    placed design is a scan flop
      design needs both.                              from the wrapper's instance.
R10   The SRAM's typical 218 ps read with a   medium  The design budgets 325 ps, marked as  placed slice timing at SS, with
      10% derate understates SS by about 80           an estimate, and banks 0 to 3 stand   the S4 paths read against the
      ps (TT-to-SS ratio 1.48), so the                in the two columns nearest the S4     325 ps budget
      margin of S4 is overstated.                     logic.
====  ======================================  ======  ====================================  ================================


3  Second review
================

The cases of the second review are listed below. C3 replaces the
asynchronous gating of R6, and C1 and C5 change the query start of R1.

====  ======================================  ======  ====================================  ================================
Case  Failing case                            Rating  Fix                                   Covering test or run
====  ======================================  ======  ====================================  ================================
C1    A start write whose response waits for  high    The start write completes once the    ``+test=query_start``, which
      the drain keeps ``ahb_hreadyout`` low           core has set ``BUSY``, and software   writes the start with egress
      while egress is held off, so the                polls ``BUSY``. A start while         held and polls ``BUSY``
      fabric bus hangs and not even                   ``BUSY`` is 1 ends with ERROR and is
      ``STATUS`` can be read.                         ignored.
C2    An edge in S3 has read its slots when   high    The edge in S3 is held when a chain   ``+test=duplicates`` (one bucket
      a kick chain starts. The chain moves            starts and its reads are repeated     pair filled from four lanes in
      IDs into and out of those slots, so             after the chain. No lookup completes  one cycle), ``+test=overflow``
      the edge can be inserted over a placed          in S4 during a chain.                 and ``+test=workload``
      ID or miss an ID that the chain has
      just placed, and one ID is lost or
      emitted twice.
C3    Gating ``ing_ready`` and ``egr_valid``  medium  A two-flop synchronizer for both      ``+test=core_reset``, whose
      with the asynchronously asserted reset          edges of ``rst_n``. Stage A clears    monitor fails any port change
      makes them change between clock edges,          the port flops, stage B the rest of   between ``clk`` edges and any
      forms a path from ``rst_n`` to output           the core one cycle later, and the     transfer inside the reset
      ports, and needs an asynchronous-reset          ports are held while A or B is
      flop that the kit has no scan version           asserted.
      of.
C4    A fabric reset during a core register   medium  The payload registers have no reset   ``+test=fabric_reset``, which
      access clears the request and its               and load only while request and       meets each ``hclk`` cycle of a
      payload while the core still samples            synchronized acknowledge are both     predicate write with the reset
      them. The core can act on a cleared             low. After a reset the fabric side    and requires each write to land
      address and data, or take the same              starts a request only when the        whole or not at all
      access twice.                                   acknowledge is low.
C5    The drain end read only the idle flags  high    The drain end also requires every     ``+test=query_start``, with a
      of the slices. An edge dispatched just          dispatch credit back and every        start right behind traffic
      before ``BUSY`` is still on the spine           ingress register empty. A slice
      when its slice reports idle, so the             computes its idle flag with its
      clear overtakes it and the edge is              credits, so both reach the top
      processed in the new query.                     together.
C6    The predicate SRAM holds random words   medium  After each core reset every slice     ``+test=predicates`` (one type
      at power-up. An edge of a type that             writes all 256 entries disabled.      loaded after reset),
      software has not loaded reads a random          ``ing_ready`` stays low, and a        ``+test=core_reset`` (a
      entry and is passed or dropped at               predicate write or a start ends with  predicate write in the first
      random.                                         ERROR, until ``STATUS.INIT_DONE`` is  cycle after the reset)
                                                      1.
====  ======================================  ======  ====================================  ================================
