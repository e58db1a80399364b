.. ===========================================================================
.. bench_mutants.rst : mutants runs that tested the new directed checks
.. ===========================================================================

Testbench against the surviving mutants
=======================================

The mutants check of both levels was run with 4 jobs on the working tree,
first with the directed rounds as first written and then with the final
testbench. The bench and coverage checks of both levels were run on the
final testbench. All runs used the RTL as committed.

Cause
-----

Before these changes the mutants check left five survivors, listed below.
No run produced a case in which the change reaches the ports.

=====  =========  ========================  =============================================
No.    Level      Place                     Change
=====  =========  ========================  =============================================
10     khe_slice  khe_valid_table.sv:63     ``bucket_full[201]`` stuck at 1
19     khe_slice  khe_visited_set.sv:352    ``occupied[1]`` stuck at 1 in ``free_count_a``
25     khe_slice  khe_write_buffer.sv:128   evict address compare stuck at 0
102    khe_top    khe_skid_buffer.sv:27     ``!out_valid`` stuck at 0 in ``main_free``, lane 2
104    khe_top    khe_core_regs.sv:101      ``!command_write`` stuck at 0 in the load of
                                            shadow 3
=====  =========  ========================  =============================================

Mutant 10 makes a kick chain see a free bucket as full, so that it evicts
the occupant whose other bucket is full and the chain grows. Mutant 19
sends an insert to table B where the balanced choice takes table A, which
later costs a kick where none is needed. Mutant 25 keeps a queued write to
a slot that a kick has just written, so the queued ID lands later and the
moved ID is lost and leaves again. Mutant 102 lets the ingress skid
register of lane 2 hold one edge instead of two when its main entry has
emptied behind a stopped head, so that lane takes one edge fewer.

Fix
---

The bench gained a model of the bucket fill (``bucket_model``) and three
directed sequences, folded into existing runs. The victim choice round of
``+test=overflow`` builds, in every slice, buckets whose occupants differ
only in whether their other bucket has room, and requires exactly two
kicks per chain and no kick while building. The queued eviction round of
``+test=duplicates`` has a chain evict an ID whose write is still queued,
repeats every ID afterwards and requires two kicks per slice. The paced
lanes of ``+test=backpressure`` feed one slice per lane with a pause after
each transfer and egress held, and require every lane to take as many
edges as lane 0.

The first version of the queued eviction round reached its case in one of
its four phases only, because the pointer picked another victim in the
others. Its phases now place x and p3 in each pair of banks. The victim
choice round tested each bucket address in one table only. A third round
with padding 2 tests it in the other table.

Results
-------

The mutants caught in each run are listed below. The first row comes from
the earlier runs and was not repeated.

==================================  ===============  ===============  ==========
Testbench                           Slice, all and   Top, all and     Survivors
                                    control          control
==================================  ===============  ===============  ==========
as committed                        survivors 10,    survivors 102,   5
                                    19 and 25        104
directed rounds as first written    30/30, 20/20     30/30, 19/20     104
final                               30/30, 20/20     30/30, 19/20     104
==================================  ===============  ===============  ==========

Lines from the final runs are given below::

    PASS  mutants      2 of 2 items passed, 162 s                  (khe_slice)
    PASS  mutants      2 of 2 items passed, 559 s                  (khe_top)
            note: survivor 104 (control): rtl/khe_core_regs.sv:101: '!command_write'
            stuck at 0, in the logic of u_core_regs.g_shadow[3].u_shadow.load
    paced lane 2 took 288 edges with egress held, lane 0 took 289  (mutant 102)
    victim choice: kicks 513 stash 0 overflows 0 for 256 chains, expected 512 0 0
                                                                   (mutant 10)

A copy of the RTL under the build folder was broken on purpose to check
the new rounds, with the bench's limit of 20 errors raised so that every
phase ran. The full-bucket bits are the 256 of each table, 512 in all,
broken one at a time. The results are listed below.

=========================================  ===============  ======================  ===================
Break                                      Run              First version           Final
=========================================  ===============  ======================  ===================
write buffer evicts nothing (mutant 25)    ``duplicates``   lost IDs in phase 0     lost IDs in all
                                                                                    four phases
victim choice ignores the other buckets    ``duplicates``   passes                  kick count fails in
                                                                                    phases 0 and 1
each full-bucket bit stuck at 1 in turn    ``overflow``     256 of 512 fail         512 of 512 fail
=========================================  ===============  ======================  ===================

All 12 runs pass on the RTL, 16 of 16 bench items. The runs take 7.8 to
8.5 s together on the final testbench and 8.0 s with the rounds as first
written, within the spread from one check to the next. The longest is
``+test=overflow`` at 2.4 to 2.5 s. Coverage stays at 100% of lines and
branches at both levels (886 lines and 391 branches in the top, 523 and
236 in the slice).

Not checked
-----------

Mutant 104 is not equivalent, but no run within the budget can catch it.
Shadow 3 then never loads, so ``COUNT_HI(3)`` reads 0, while the design
returns bits [47:32] of the duplicate counter. Those bits stay 0 until
2\ :sup:`32` duplicates have been counted, and the counters can only be
cleared, never loaded. The ingress takes at most 4 edges a cycle, so that
needs at least 2\ :sup:`30` cycles, about 15 hours of simulation at the
bench's speed of under 20,000 cycles a second. The same holds for every
counter shadow, so the bench checks the shadows only at 0.

A preload was then tried on a copy of the testbench kept outside the
repository. Its directed run wrote the duplicate counter's high part, low
part and delayed low part to 2\ :sup:`32` - 2 by hierarchical name, sent
one ID four times on lane 0 and read both halves of the counter. It was
built in Verilator on the RTL and on a copy of the RTL with mutant 104
applied by hand. The lines below come from those two runs::

    counter carry: duplicate reads 100000001                        (RTL, BENCH PASS)
    ERROR at 551.843 ns, cycle 552: counter carry: duplicate reads 1, expected 100000001
    BENCH FAIL: 1 errors in +test=counter_carry +seed=1             (mutant 104)

The preload catches the mutant but cannot join the bench. Sign-off's
design check fails a bench that reaches inside the design, and the bench
already has the twelve runs that it allows. Neither the netlists of the
gatesim check nor the flattened design of the mutants check holds a
``u_counters`` scope, so a bench with the preload no longer builds for any
of their runs. A Verilator lint of the copy against the synthesized top
and against the mutants check's design stops at each of the three writes
with ``Can't find definition of 'u_counters' in dotted scope``, and the
committed bench passes both. Mutant 104 therefore stays a survivor, and
the top keeps 19 of 20 control mutants against a bar of 14.

The preload is kept instead in a unit testbench of the counters,
``tb/counters/khe_counters_tb.sv``, run by ``make khe_counters-sim``. It
drives the event inputs of ``khe_counters`` and the command port of
``khe_core_regs`` directly, because the ``COUNT_HI`` shadows lie in the
register file, and writes the low part, carry register and high part of
the totals by hierarchical name. Every counter is taken across bit 12,
where the counters split each total, across bit 32 and through the wrap
at 2\ :sup:`48`, with ``COUNT_LO`` and ``COUNT_HI`` read back to back during
traffic and checked against a reference total. A clear with a carry
pending and the shadows kept through a clear are checked as well. The run
takes under a second in the four-state simulator and passes on the RTL.
It builds and passes in Verilator too::

    COUNTERS PASS: 22024 checks in 7245 cycles, seed 1

It was also run on copies of the RTL in the build folder, each with one
change made by hand. Each run failed, with the first error listed below.

==========================================  ===================================================  ======
Change                                      First error                                          Checks
                                                                                                 failed
==========================================  ===================================================  ======
mutant 104, shadow 3 never loads            ``low part carry: duplicate reads 0000ace040f0,``    311
                                            ``expected 2468ace040f0``
carry to the high part dropped, counter 6   ``low part carry: stash_inserts reads``              323
                                            ``2468ace030f0, expected 2468ace040f0``
high part paired with the current low part  ``low part carry: accepted reads 2468ace03000,``     42
                                            ``expected 2468ace03ffc``
``COUNT_HI`` returns the live high bits     ``COUNT_LO carry: accepted reads 0001fffffffc,``     50
                                            ``expected 0000fffffffc``
==========================================  ===================================================  ======

Sign-off's mutants check runs only the top-level testbench, so it still
counts 104 as a survivor.

The paced lane check compares the lanes with one another. The
specification gives no capacity for the ingress registers, so a fault
shared by all four lanes would pass it.

The directed rounds assume that the rotating pointer is 0 after a query
start and steps once per insert, and that the alternating side starts at
the low bank and changes at each eviction. *Foix-KHE Specification*,
sections 3.2 and 3.4, does not state these starting values. If the
pointer's changes, the queued eviction round fails on its kick count. If
the side's changes, every round still passes on correct RTL but may no
longer test the other-bucket choice.

Mutant 4 of the top was proved equivalent in the first run and set aside
by rule in the final one, with the same draw.


Runs for the SRAM test paths and 48-bit windows
===============================================

Bench runs V1-slice and V1-top ran sign-off's bench, coverage and mutants
checks of each level with 4 jobs on 2026-12-25, one after the other, on
the RTL of release 2.1 with the two new tests as runs of their own. Bench
runs V2-slice and V2-top repeated them with the tests folded into the
``predicates`` run, as committed (commit 0e65fb4).

Cause
-----

Release run R9 left the two survivors listed below, besides mutant 104
of the top. Mutant 13 shows only in scan mode, which no run set. Mutant 8
raises the high bound of slice 5 alone, and only where bit 24 of that bound
is clear, and the probes of the earlier runs went to random slices, so
none probed such a bound in slice 5.

=====  =========  ===========================  ==========================================
No.    Level      Place                        Change
=====  =========  ===========================  ==========================================
13     khe_slice  khe_sram_256x128.sv:34       bit 70 of the write data stuck at 1 in the
                                               scan-mode arm of the read data select
8      khe_top    khe_sram_256x128.sv:20       bit 72 of slice 5's predicate write data
                                               stuck at 1 at the SRAM's pin
=====  =========  ===========================  ==========================================

The scan-mode arms of all three wrapper selects were also the only
branches that the runs did not reach.

Fix
---

Two tests were added to the testbench. ``timestamps`` loads 58 windows
of 48 bits, each in a type of its own: four whose bounds between them hold
both values of every bit, two whose bounds differ only in bits 47:32, one
for each bit whose bounds differ in that bit alone, and four random ones.
Each window is probed at both bounds, one step outside each, the middle
and each bound with one upper bit flipped, in every slice, and a disabled
entry with upper bits set is probed last. The scoreboard decides every
edge by the window model.

``sram_test_path`` runs the engine on ``clk`` with ``scan_mode`` = 1
and ``scan_en`` = 0. It has three rounds, each in every slice:

* The predicate SRAM's read data is its write data, so every edge, of
  whatever type, meets the entry last written. Nine entries are written in
  turn (the pattern windows above, an upper-bit window, a random one and a
  disabled one), each probed as above with edges of random types, then one
  functional type is probed again with scan mode off. Probes one step
  outside each bound show any difference between the read and write data
  in bits 96:0.
* Eight IDs per slice are stored and repeated in functional mode, which
  drops the repeats. Repeated once more in scan mode they must all leave
  again, because no write to their slots is pending and the banks return
  their write data in place of the stored IDs. Back in functional mode the
  repeats are dropped again.
* With egress held, 40 new IDs are sent to one slice at a time, which
  backs its frontier FIFO up into the SRAM. Every vertex read from the SRAM
  must leave as ID 0 with the query tag, every other vertex as sent, with
  at least one of each.

The design check allows twelve runs in the design file, and two more runs
would make fourteen::

    fail bench/runs: 14 runs (at most 12)

In V1 the two tests stood as an extra bench of the same testbench in both
sign-off configurations, which sign-off counts for coverage and mutants
but not in a release run. The ``predicates`` run therefore goes on with
both tests once its own checks have passed (commit 0e65fb4), and the
extra bench is gone. ``+test=timestamps`` and ``+test=sram_test_path``
still run each test alone.

Results
-------

The figures before and after are listed below. R9 is the release run of
release 2.1, V2 gives the committed bench, and R10, the release run of
release 2.2, gives it on its own layouts.

==========================  ======================  ======================  ======================
Figure                      R9                      V2                      R10
==========================  ======================  ======================  ======================
slice mutants, all          29/30, survivor 13      30/30                   30/30
slice mutants, control      20/20                   20/20                   20/20
top mutants, all            29/30, survivor 8       30/30                   30/30
top mutants, control        19/20, survivor 104     19/20, survivor 104     19/20, survivor 104
slice lines, branches       100%, 99.3%             100% (586), 100% (267)  100% (586), 100% (267)
top lines, branches         100%, 99.5%             100% (974), 100% (428)  100% (974), 100% (428)
sustained workload          4.000, no stall         4.000, no stall         4.000, no stall
idle latency                17 cycles               17 cycles               17 cycles
==========================  ======================  ======================  ======================

Mutant 104 is the counter shadow that only the counters' unit testbench
reaches, as described above, so the top stays at 19 of 20 control
mutants. Lines from the runs are given below::

    13,all,caught,test=predicates,"rtl/khe_sram_256x128.sv:34: ...              (V2-slice)
    8,all,caught,test=predicates,rtl/khe_sram_256x128.sv:20: ...                (V2-top)
    branches: 100 % (at least 90), 267 of 267 covered                         (V2-slice)
    branches: 100 % (at least 90), 428 of 428 covered                         (V2-top)
    [sram_test_path] slice 0: 35 of 40 vertices left as ID 0                  (V1)

In V2 the slice's checks took 128 s (bench), 130 s (coverage) and 290 s
(mutants), and the top's 170 s, 174 s and 690 s. Alone in Verilator,
``+test=timestamps`` takes 0.4 s and ``+test=sram_test_path`` 1.1 s (V1).

A copy of the RTL under the build folder was broken on purpose, one fault
at a time, and each new test, run alone (V1), failed on it with the first
error below.

=================================================  ====================  ===========================================
Break                                              Run                   First error
=================================================  ====================  ===========================================
bit 72 of the predicate write data stuck at 1, in  ``timestamps``        ``ID 0fb9973a9a5584f7 was never passed in``
every slice (as mutant 8)                                                ``this query``
bit 70 stuck at 1 in the predicate SRAM's          ``sram_test_path``    ``ID 289b7d822d0eb4dd was never passed in``
scan-mode arm (mutant 13)                                                ``this query``
predicate SRAM reads its array in scan mode        ``sram_test_path``    ``scan mode, predicate window 0: 40 IDs``
                                                                         ``still missing``
banks read their arrays in scan mode               ``sram_test_path``    ``bank round, repeats in scan mode: 64 IDs``
                                                                         ``still missing``
frontier FIFO gives 0x20 in scan mode              ``sram_test_path``    ``ID 0000000000000020 was never passed in``
                                                                         ``this query``
frontier FIFO reads its array in scan mode         ``sram_test_path``    ``slice 0 in scan mode: no vertex read from``
                                                                         ``the frontier SRAM left as ID 0``
=================================================  ====================  ===========================================

Every break stopped its run at 20 errors or more, but for the last, which
failed once in each of the eight slices. The same copy with no break
passes both runs.

Not checked
-----------

Mutant 104 of the top still survives the design's bench, so the top stays
at 19 of 20 control mutants against the 20 of 20 aimed at. The broken
copies were run against the tests alone (V1), not against the folded
``predicates`` run.

The bench sees only the ports. A bank's read data meets a lookup only in
S4's compare, and a bank's write data is the ID of a pending write, whose
own slot the write buffer forwards. A lookup can therefore never equal a
bank's write data, and the bank round shows only that scan mode replaces
the stored IDs, not that every bit of the write data reaches the read
data. Bits 127:97 of the predicate write data are tied to 0 and are not
varied. The address, enable and write pins of the SRAMs stay unobserved in
scan mode.

The rounds assume that, after a predicate write, the predicate SRAM's write
data holds that entry until the next write, which the specification does
not state. Gate-level runs and the other checks of sign-off were not run.


Runs for the lanes' share of one slice
======================================

Bench runs V3-slice and V3-top ran sign-off's design, bench, coverage and
mutants checks of each level on commit a44053d on 2026-12-26, side by
side, the top with 8 jobs and the slice with 6.

Cause
-----

The fault below is not caught by the bench of commit 9824b38. Its
``backpressure``, ``workload`` and ``random`` runs (seed 1) were run with
it in the four-state simulator and passed. It is not in sign-off's draw
of mutants.

=========================  =======================================================
Place                      Change
=========================  =======================================================
khe_input_queue.sv:73      ``else if (load)`` made ``else if (!(load))`` in the load
                           of ``last_lane``
=========================  =======================================================

The pointer of the lane served last then moves only while the queue
waits, so in a stream without stalls the search starts after the same
lane every cycle and the queues are served in a fixed priority. The
edges and vertices stay the same, so the scoreboard and counters see
nothing, and no run kept several lanes queuing edges for one slice for
long enough to starve one of them. *Foix-KHE Interface* stated no share
of one slice between lanes that the ports could show.

Fix
---

*Foix-KHE Interface*, section 6, now has a row for edges of several lanes
for one slice. The slice serves its lane queues in turn, and with all
four lanes offering edges for one slice in every cycle and nothing holding
the slice back, each lane moves one edge in every four cycles and waits at
most three cycles between its transfers.

The ``backpressure`` run ends with a round that checks the row at the
ports. It fills all four lanes with 160 edges each for one slice at a
time, with four IDs of that slice repeated so that no kick occurs and
egress always ready. After 80 cycles, which covers each lane's 16 queue
entries and its registers ahead of the slice, it counts each lane's
transfers and its longest wait over 400 cycles. Every lane must move 100
edges, give or take one, and wait at most three cycles. The round then
drains and checks the scoreboard and counters for that slice. The design
check allows twelve runs, and both designs have twelve, so the round
joins an existing run.

Results
-------

The lines below come from V3 and from the runs of the round with the
fault applied to a copy of the RTL under the build folder::

    slice 0, four lanes over 400 cycles: transfers 100 100 100 100, longest waits 3 3 3 3   (V3-top)
    slice 0, four lanes over 400 cycles: transfers 0 81 141 141, longest waits 400 0 92 252  (fault)
    ERROR at 20729.500 ns, cycle 20729: slice 0 lane 0 moved 0 edges in 400 cycles, expected 100 +-1

Every slice gives 100 transfers and waits of 3 on every lane in V3-top.
With the fault the ``backpressure`` run failed at its first slice in the
four-state simulator with seeds 1 and 2 and in a Verilator build with
seed 1. Every earlier round of the run and the round's own drain checks
passed with the fault, so the new counts alone catch it. The figures of
both levels are listed below.

==========================  ======================  ======================
Figure                      V2                      V3
==========================  ======================  ======================
slice mutants, all          30/30                   30/30
slice mutants, control      20/20                   20/20
top mutants, all            30/30                   30/30
top mutants, control        19/20, survivor 104     19/20, survivor 104
slice lines, branches       100% (586), 100% (267)  100% (586), 100% (267)
top lines, branches         100% (974), 100% (428)  100% (974), 100% (428)
sustained workload          4.000, no stall         4.000, no stall
idle latency                17 cycles               17 cycles
==========================  ======================  ======================

In V3 the top's checks took 85 s (bench), 90 s (coverage) and 480 s
(mutants), and the slice's 94 s, 96 s and 230 s. The ``backpressure`` run
simulates 27.2 us instead of 19.2 us. Alone in Verilator it took 3.0 to
5.1 s of processor time before and 4.5 to 7.0 s after, on a loaded
machine, and the twelve runs took 28.4 s and 32.2 s in two passes, under
the 40 s that sign-off allows.

Not checked
-----------

The round checks the share and the waits, not the order of service. With
all four queues full, an arbiter that served the lanes in another fixed
turn would pass, and so would one that did not skip an empty queue. The
80-cycle fill rests on the documented queue depth and an assumed four
registers a lane ahead of the slice, which the documents do not state.
Gate-level runs and the other checks of sign-off were not run.
