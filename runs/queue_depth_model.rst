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
