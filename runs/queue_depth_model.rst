.. ===========================================================================
.. queue_depth_model.rst : cycle model run that set the lane queue depth
.. ===========================================================================

Lane queue depth and slot choice from the cycle model
=====================================================

The slice cycle model (``model/cycle_model.py``) was run on the sustained
workload of the specification (four lanes offered every cycle, uniform IDs,
half of them new, from an empty set to 70% fill) at eight slices, 200 seeded
runs a depth, with 4 worker processes. The first policy modelled was the
rotating slot choice of the plan: the free slot is searched from a bank
pointer that rotates with each insert, and the kick chain alternates
between the two slots of the target bucket.

Cause
-----

With the rotating choice the lane queues needed 23 entries before no run
stalled the ingress, and the stash overflowed in 182 of the 200 runs at 70%
fill, so most queries would have been allowed to emit duplicates again. The
kick chains were long because the rotating choice fills one bucket of a
pair while the other still has room.

Fix
---

The balanced choice takes the free slot from the bucket with more free
slots (table A on a tie) and, in a kick chain, evicts the occupant whose
other bucket has room. Both slots of the target bucket are already read in
the kick's read cycle, so a kick still costs two cycles.

The table gives the two policies at eight slices (seeds 1 to 200).

==================  ==============  ============================  ==================  ==============
Policy, queue       Stalled runs    Edges per cycle, mean/worst   Kicks per insert    Overflow runs
==================  ==============  ============================  ==================  ==============
rotating, 4 x 12    67              3.9889 / 3.8762               0.132               181
rotating, 4 x 23    0               4.0000 / 4.0000               0.132               182
balanced, 4 x 12    12              3.9994 / 3.9763               0.069               0
balanced, 4 x 15    0               4.0000 / 4.0000               0.069               0
==================  ==============  ============================  ==================  ==============

Seeds 201 to 400 need 16 entries with the balanced choice, and a credit
round trip of 8 cycles in place of 6 still needs 15 on seeds 1 to 200. The
lane queue depth is set to 16. The plan's single 16-entry queue stalled in
156 of 200 runs with the balanced choice, close to the 169 of 200 that the
plan's review reported.

Not checked
-----------

The model leaves out predicate and tag filtering, bursts and skewed IDs,
and the ingress skid and hash stages. Six slices were modelled at 3.5 and
4.0 edges per cycle (25 and 38 entries with the balanced choice) but are
not built.

Credit round trip and kick chain as in the RTL
----------------------------------------------

Two differences between the model and the RTL were measured in the RTL and
then removed from the model. The testbench's ``workload``, ``backpressure``
and ``overflow`` tests (seed 1) were run on the RTL in the simulator with a
trace module beside the bench that logged each credit and kick event per
slice and lane. The trace module is not part of the repository.

The credit round trip is 8 cycles in the RTL and was 6 in the model. A
lane head that dispatch takes in cycle D is in the dispatch register in
D+1, in the south and mid broadcast stages in D+2 and D+3, and in the slice
input register in D+4 (``khe_dispatch.sv``, ``khe_top.sv``,
``khe_slice.sv``). The lane FIFO passes a push into an empty FIFO straight
to its head (``khe_lane_fifo.sv``, ``head_valid``), so the edge can be
popped in D+4. A pop in cycle P drives the credit output of the queue in
that cycle, which is registered in the slice in P+1, passes the two return
stages in P+2 and P+3, and updates the dispatch counter at the end of P+3,
so dispatch can spend it in P+4. The trace shows every leg on every edge.

.. code-block:: text

   TAKE     -> DMASK    {1: 11428}
   DMASK    -> SOUTH    {1: 11428}
   SOUTH    -> MID      {1: 11428}
   MID      -> PUSH     {1: 11428}
   TAKE     -> POP      min 4
   POP      -> INCREDIT {1: 11428}
   INCREDIT -> RETMID   {1: 11428}
   RETMID   -> RETURN   {1: 11428}

In the backpressure test 2,027 dispatches took a credit that had just
returned to an empty counter, and each of them came exactly 4 cycles after
the pop that returned it.

The kick chain of the RTL evicts four IDs before the stash, and the model's
chain evicted five. The new ID evicts the occupant of the rotating bank in
S4. The kick engine then reads the victim's other bucket and, in each of its
first three write cycles, evicts again when both slots are valid. In the
fourth write cycle ``last_kick`` is set, and a full bucket sends the ID that
the engine holds to the stash (``khe_kick_engine.sv``, ``evict`` and
``to_stash``). The model evicted in its fourth step as well and stashed the
ID that it displaced there. Both chains take eight cycles, and both count
four kicks, since the kick counter counts the first eviction and every
later one. The trace of the overflow test gives these chain endings.

.. code-block:: text

   chain endings (end, evictions, bucket reads): count
     ('KDROP', 4, 4): 12
     ('KPLACE', 2, 2): 768
     ('KSTASH', 4, 4): 88

In the model the credit legs are now 4 cycles each (``--round-trip`` is 8
by default), and the last step of a chain reads its bucket, evicts nothing
and sends the ID that it holds to the stash. Its write cycle then uses no
bank. The table of the model now also gives the total kicks and stash
inserts of the runs. The runs were made with these commands.

.. code-block:: text

   python3 model/cycle_model.py --cases 8:4.0 --policy balanced --depths 12 15 16 \
       --runs 200 --processes 4
   python3 model/cycle_model.py --cases 8:4.0 --policy balanced --depths 15 16 \
       --runs 200 --first-seed 201 --processes 4

The old model's figures come from the model as it was before this change,
run on the same seeds and depths. The table gives both at eight slices with
the balanced choice. Kicks and stash inserts are totals over the 200 runs.

============  =========  ==========  ============================  ======  =============  ==============
Model         Seeds      Queue       Stalled runs, edges per       Kicks   Stash inserts  Overflow runs
                                     cycle mean/worst
============  =========  ==========  ============================  ======  =============  ==============
old           1-200      4 x 12      12, 3.9994 / 3.9763           79,519  1,601          0
old           1-200      4 x 15      0, 4.0000 / 4.0000            79,509  1,600          0
old           1-200      4 x 16      0, 4.0000 / 4.0000            79,509  1,600          0
new           1-200      4 x 12      13, 3.9993 / 3.9675           79,473  1,611          1
new           1-200      4 x 15      0, 4.0000 / 4.0000            79,470  1,610          1
new           1-200      4 x 16      0, 4.0000 / 4.0000            79,470  1,610          1
old           201-400    4 x 16      0, 4.0000 / 4.0000            79,808  1,674          1
new           201-400    4 x 15      1, 4.0000 / 3.9958            79,636  1,614          2
new           201-400    4 x 16      0, 4.0000 / 4.0000            79,636  1,614          2
============  =========  ==========  ============================  ======  =============  ==============

The RTL's lane depth (``LANE_DEPTH`` in ``khe_config_pkg.sv``) is 16, so the
run at 16 is also the run at the RTL's depth. The smallest depth without an
ingress stall is still 15 on seeds 1 to 200 and 16 on seeds 201 to 400, and
the largest credit need is 15 and 16. The longer round trip alone changes
none of the figures at 16. The shorter chain moves a few kicks and stash
inserts, and one run on seeds 1 to 200 now fills its stash and overflows.
The stash peak is 3.17 on average and 8 at worst (3.22 and 7 before). The
conclusion about the RTL's depth stands. Sixteen entries a lane give no
ingress stall in either set of 200 runs, with no entry to spare on seeds
201 to 400.

The testbench's workload on the RTL agrees with the model. On seeds 1 to 16
it gave 4.000 edges per cycle and no ingress stall cycle in any run, with
349 to 474 kicks (404 on average) and 2 to 16 stash inserts (7.9 on
average) a run, against 397 kicks and 8.05 stash inserts a run in the
model.

Two smaller differences were found and left in the model. The merge buffer
loop of the RTL is also 4 cycles each way (a vertex is granted at the
earliest 4 cycles after the slice sends it, and the credit is usable 4
cycles after the grant), where the model has 3 and 3. The S3 stage of the
RTL advances in the last write cycle of a chain (``s3_advance`` waits on
``kick_idle || kick_done``), where the model holds it one cycle longer. A
copy of the model with the merge loop at 4 and 4 gave the same figures at
16 entries on seeds 1 to 200. A copy with both differences removed gave no
stalled run at 16 entries (largest credit need 15, 79,656 kicks, 1,598
stash inserts, no overflow), 519 S3 stall cycles for kicks a run instead
of 723, and 2 stalled runs of 200 at 12 entries instead of 13. The model as
kept is therefore slightly pessimistic in these two respects.

Not checked: the model's S0 to S3 timing against the RTL, and the cycle in
which the RTL writes an eviction (the next read cycle, where the model
writes in the write cycle) and a placement (through the insert register
and the write buffer). Six slices and the rotating choice were rerun (6:3.5
needs 25 entries, 6:4.0 needs 38, and the rotating choice needs 24 on seeds
1 to 200) but change nothing that is built.
