.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

======================
Foix-KHE Design Review
======================

1  Scope
========

The implementation plan of Foix-KHE was reviewed before design work,
against the requirements and the plan alone. Each finding was shown with a
concrete failing case, worked through the plan step by step, and the plan
was fixed before the RTL was written. A second review of the fixed plan
found the cases C1 to C6, whose fixes are part of the design as specified.
The finding F1 was made later, in the RTL, and changed the fabric reset.
Any later change to the architecture is reviewed the same way.

A finding is rated high when it loses, repeats or corrupts vertices or
register contents, hangs the block or misses a requirement. It is rated
medium when it breaks a rule of the flow or of test, leaves a budget
overstated, or fails only in a narrow window, and low otherwise. Each rating
carries its reason in a few words.

Bench runs are named by the plusarg of the top-level testbench
(``+test=NAME``). Whether each covering run passes is kept with the run
records and in the open items of sign-off. The scan capture simulation named
for R7 is the top's scan simulation of section 7.2 of the *Foix-KHE
Specification*.


2  First review
===============

The findings of the first review are listed below.

====  ======================================  ==================  ====================================  ================================
Case  Failing case                            Severity            Fix                                   Covering test or run
====  ======================================  ==================  ====================================  ================================
R1    A query start with edges in flight      high, vertices      The start drains the engine under     ``+test=query_start``
      switches tag and valid bits at once.    lost and            the old tag, then loads the tag and
      Old vertices leave with the new tag,    mislabelled         clears the visited sets.
      and a kicked ID re-enters the cleared
      set, so the new query never emits it.
R2    A kick chain reads a slot whose insert  high, IDs lost or   Chain reads take data from the write  ``+test=workload`` and
      is still in the write buffer and gets   invented            buffer, a write to a queued slot      ``+test=overflow``, whose
      a stale word of an earlier query. Two                       replaces the queued entry, and the    scoreboard checks every ID's
      queued writes to one slot land in                           kick engine has first use of every    emissions, and the write
      either order. About one ID per query                        bank.                                 buffer's assertion that no slot
      is lost or invented at 70% fill.                                                                  is queued twice, in every run
R3    A slice index taken as a 3-bit hash     high, throughput    Slice index (s × ``NUM_SLICES``) >>   spread of the slice index at
      modulo six gives two slices twice the   requirement         12 from a 12-bit hash whose rows are  six, seven and eight slices
      load. They overflow at about half the   missed              independent of h1 and h2.             (``model/hash_spread.py``), and
      engine's capacity, and throughput                                                                 ``+test=workload`` at eight
      falls to about 2.7 edges per cycle.                                                               slices
R4    One 16-entry queue per slice cannot     high, throughput    Four lane FIFOs per slice, depth set  cycle model of the slice
      absorb kick stalls near 70% fill. In    requirement         by a cycle model to give no ingress   (``model/cycle_model.py``), 200
      169 of 200 modelled runs the ingress    missed              stall in 200 seeded runs, and         seeded runs, and
      stalled (mean 3.986, worst 3.896 edges                      lookups that read only banks with a   ``+test=workload`` with its
      per cycle).                                                 valid candidate slot. The model       edges per cycle and stall count
                                                                  gives 16 entries a lane with the
                                                                  balanced slot choice (*Foix-KHE
                                                                  Specification*, section 9.2).
R5    Six SRAMs do not fit two columns.       high, floorplan     Three columns (banks 0 and 1, banks   floorplan check of the placed
      Their heights add to 294 um, so one     cannot be built     2 and 3, predicate and frontier)      slice (macro positions,
      column needs at least 168 um against a                      with pins facing the logic, and the   orientation, utilization) and a
      158 um core.                                                core re-derived.                      placement with no illegal macro
R6    ``ing_ready`` and ``egr_valid`` stay    medium, only at a   Port flops gated by the core reset.   ``+test=core_reset``
      high for one edge after ``rst_n``       core reset          The asynchronous gating was later
      asserts in traffic. That edge                               replaced by the two-stage reset of
      completes a transfer and clears the                         C3.
      skid register, losing up to four
      records.
R7    Capture clocks both domains with the    medium, test mode   Each capture pulse clocks one domain  sign-off timing of the
      crossing's hold exception, so an        only                only, as the scan plan and the        ``capture`` mode, and scan
      ``hclk`` flop into a ``clk``                                capture constraints state.            capture simulation of each
      synchronizer races across two clock                                                               domain on the netlist
      trees.
R8    With the stash full, the plan named     medium, wrong       The last victim is dropped and        ``+test=overflow``, whose
      the new ID as the one that may repeat.  checking rule       captured in ``OVERFLOW_ID``. After a  scoreboard applies the repeat
      The new ID is stored and the last                           slice's overflow bit is set any ID    rule by slice
      victim is dropped.                                          of that slice may repeat, and before
                                                                  that none may.
R9    The kit's don't-use list holds its      medium, flow rule   The list keeps them and adds          generated don't-use list, and
      scan flops and clock gates, which the                       DFFHQx4. Scan flops come only from    the floorplan and scan check
      generated set-up may not free, and the                      the scan swap and clock gates only    that every flop of the placed
      design needs both.                                          from the wrapper's instance.          design is a scan flop
R10   The SRAM's typical 218 ps read with a   medium, budget      The design budgets 325 ps, marked as  closed in release run R7: the
      10% derate understates SS by about 80   overstated          an estimate, and banks 0 to 3 stand   slice's read paths timed on the
      ps (TT-to-SS ratio 1.48), so the                            in the two columns nearest the S4     slow SRAM view (327.6 ps with
      margin of S4 is overstated.                                 logic. Slow and fast SRAM views and   its derate), worst +47.5 ps at
                                                                  the read cycle of finding K4.         SS
====  ======================================  ==================  ====================================  ================================


3  Second review and later findings
===================================

The cases of the second review and the later finding F1 are listed below.
C1 and C5 change the query start of R1, and C3 replaces the fix of R6.

====  ======================================  ==================  ====================================  ================================
Case  Failing case                            Severity            Fix                                   Covering test or run
====  ======================================  ==================  ====================================  ================================
C1    A query start comes while an edge       high, a vertex      The drain also requires empty         ``+test=query_start``, with a
      accepted just before it is still in     mislabelled and     ingress and dispatch registers and    start right behind traffic
      the ingress, tag and hash, dispatch or  another lost        every lane and merge credit
      spine registers. Slice queues,                              returned. A slice's idle status
      pipelines, FIFOs and merge buffers are                      travels with the same latency as its
      all empty, so the listed drain                              credits.
      condition already holds. The tag is
      loaded and the sets are cleared. The
      edge, whose record to the slices
      carries no tag, reaches the slice
      queue a few cycles later, is inserted
      into the new query's set and leaves
      with the new tag, and the genuine
      vertex of the new query is later
      dropped as a duplicate. A vertex on
      the two-cycle spine return is
      mislabelled the same way.
C2    The edge behind a kicking miss. Edge A  high, a repeat      When S4 starts a kick, the edge in    ``+test=overflow`` and
      misses in S4 and evicts V1. Edge B in   with no overflow    S3 is held in that same cycle, and    ``+test=duplicates`` (five IDs of
      S3 reads slot Z, which holds V2, and    flagged             its valid-bit, stash and SRAM reads   one bucket pair, the fifth
      reaches S4 during A's chain. The chain                      are repeated after the chain. No      starting a kick behind queued
      moves V1 into Z and V2 elsewhere. B                         lookup completes in S4 meanwhile.     writes), with the visited set's
      then evicts from Z with its stale                                                                 assertion that S4 holds no edge
      victim V2 and overwrites V1. V2 is                                                                during a chain
      stored twice, V1 is lost, and the next
      edge of V1 emits it again with no
      overflow flagged.
C3    The core reset, asserted                high, corrupts the  ``rst_n`` is synchronized on both     ``+test=core_reset``, whose
      asynchronously and ANDed straight into  neighbour, unseen   edges. Stage A clears the port        monitor fails any port change
      ``ing_ready`` and ``egr_valid``,        by timing and       flops, stage B resets the logic one   between ``clk`` edges and any
      changes them inside the neighbour's     simulation          cycle later, and the ports stay in    transfer while the logic is in
      setup window (``rst_n`` falling 10 ps                       reset while either is asserted. No    reset
      before a ``clk`` edge). One receiver                        asynchronous gate drives a port.
      flop can take the transfer and another                      This replaces the fix of R6.
      not, or one can go metastable. Static
      timing and RTL simulation do not show
      it.
C4    A fabric reset in the middle of a       high, wrong write,  The payload registers have no reset   ``+test=fabric_reset``, in which
      register write clears the crossing's    possibly a start,   and load only while the request and   ``hresetn`` meets each ``hclk``
      request and payload together while the  in a running query  the synchronized acknowledge are      cycle of a ``PRED_WRITE``
      core, which has already seen the                            both low. An access that the core
      request rise, samples the payload. The                      has seen completes intact, and one
      core writes a wrong value, possibly to                      it has not seen never happens.
      a wrong address such as ``CTRL``,
      during a query.
C5    A ``START`` write that holds the bus    high, bus deadlock  The write completes at once.          ``+test=query_start``, which
      with ``ahb_hreadyout`` low until the    or lost edges       ``BUSY`` is set before it completes   writes the start with egress
      drain ends deadlocks when egress is                         and clears when the new tag is        held and polls ``BUSY``
      held off and the processor needs the                        active. Software sends edges of the
      same bus to free the consumer. A write                      new tag only after ``BUSY`` reads 0.
      that returns early without a status
      bit lets software send new-tag edges
      that meet the old tag and are dropped.
C6    Predicate enable bits live in the       high, results       After the core reset each slice       ``+test=predicates`` (one type
      SRAM, which has no reset. After         differ between      writes all 256 entries disabled.      loaded after reset), and
      power-up a type that software never     chips               ``ing_ready`` stays low and           ``+test=core_reset`` (a
      loaded can read as enabled with a                           ``PRED_WRITE`` answers ERROR until    ``PRED_WRITE`` in the first cycle
      window that covers the timestamp, so                        ``STATUS.INIT_DONE`` is 1.            after the reset)
      its edges pass. Results differ between
      slices and between chips, and
      two-state simulation, which starts at
      zero, hides it.
F1    A transfer whose address phase falls    medium, a silent    ``hresetn``, which the bus releases   ``+test=fabric_reset``, with a
      in the first ``hclk`` cycle after       lost write, but     on an ``hclk`` edge, is the           read and a write in the first
      ``hresetn`` rises is ignored with an    only in the first   synchronous reset of the fabric       cycle after ``hresetn`` rises
      OKAY response, because the fabric       cycle after a       registers without a synchronizer. It
      logic is still held by its reset        fabric reset        is timed as a bus input, 900 ps
      synchronizer. A register write there                        against ``hclk``.
      is lost while the master sees it
      complete.
====  ======================================  ==================  ====================================  ================================


4  Implementation findings
==========================

The findings G1 to G6 were made on the first routed build, against the
sign-off reports, the run records and the documents. They change the flow,
the views and the records, not the RTL. Each is listed below with the run
or test that shows its state.

====  ======================================  ==================  ====================================  ================================
Case  Failing case                            Severity            Fix                                   Covering test or run
====  ======================================  ==================  ====================================  ================================
G1    Sign-off's RTL check reported 296       medium, a check     The entry was removed. The check      ``make khe_top-equiv`` (routed
      registers of ``u_counters`` as          waived on a wrong   reads the unpacked ``carry`` array    top equal to the RTL), the
      differing, and a ``retimed`` entry      reason, and a       as a vector whose bit k is element    counters' unit bench
      waived them on the grounds that         mutant of the       8 − k and pairs it with the           (``make khe_counters-sim``),
      synthesis re-encodes the counters,      counters' shadow    netlist's element k. Synthesis keeps  which kills mutant 104, and the
      which no run showed. The testbench      survived            every counter register. The item is   RTL check, still open on the
      read the counters' upper halves only                        open against the check, with the      check's own fault
      at zero, so mutant 104 survived.                            equivalence proof standing in. A
                                                                  unit bench preloads the totals and
                                                                  reads across the carries.
G2    Flat timing of both levels read the     medium, a budget    Views are written from the same       ``make measure-flat``, which
      slices' registers 70 to 80 ps early     overstated at the   OpenRCX parasitics as sign-off, one   fails on an unannotated driver
      against the top's, and left 1,015       boundary            corner a session and without the      and on a boundary class more
      drivers without parasitics.                                 port's driving cell. Flat timing      than 10 ps from the top's own
                                                                  fails on any loaded driver without    timing. In release run R2 24
                                                                  parasitics, and counts port paths     single paths from
                                                                  from the top's reference register.    ``u_config_mid`` into the
                                                                  The slice's input port buffers stand  slices differed by up to
                                                                  next to their pins, so that no long   14.8 ps, behind pins with up to
                                                                  wire lies behind a pin of the view    17.7 fF of wire inside. In R3
                                                                  (release run R3). The slices'         every path across the boundary
                                                                  boundary registers are clocked 5 to   agrees within 4.3 ps.
                                                                  20 ps before the top's at SS (R3).
G3    The slice's abstract blocked nearly     medium, routing     The obstruction stripes carry a       the top's global-route resources
      all reserved M6 tracks, because its     capacity            design-rule width of 0.032 um, so     over a slice with each LEF
      0.096 um stripes fell under the wide    overstated          the router sees about 862 of the 990  variant, and nets routed across
      spacing rule.                                               reserved tracks.                      one slice
G4    The specification's outlines were       low, documents      Sections 8.1, 8.2 and 9.1 were        the final build's DEFs
      those of the 12-entry netlist, and      out of date         derived again from the final build,
      figures through the SRAMs were not                          and SRAM-path figures are marked as
      marked as estimates.                                        estimates.
G5    The open items were empty while the     medium, misses      Every miss stands in the open items   ``signoff/pending``
      project's scripts reported misses.      not listed          with its figure and cause.
G6    The cycle model's credit round trip     medium, queue       The model takes the RTL's round trip  200 seeded runs at depth 16,
      was 6 cycles against 8 in the RTL,      depth set on a      of 8 cycles and its four evictions    with no ingress stall
      and its kick chain did one eviction     different design    before the stash.                     (``model/cycle_model.py``)
      more.
====  ======================================  ==================  ====================================  ================================


5  Release 1.2 findings
=======================

The findings H1 to H6 were made on release 1.1 (release run R3) and on its
rebuild B1, which gave the same sign-off figures. Each is listed below with
the run or test that shows its state.

====  ======================================  ==================  ====================================  ================================
Case  Failing case                            Severity            Fix                                   Covering test or run
====  ======================================  ==================  ====================================  ================================
H1    ``u_counters.carry`` was a one-bit      medium, a check     The carry is a packed vector taken    ``make khe_top-equiv-synth``
      unpacked array written through a        open on the block   from a named low sum, with the same   (new synthesized top equal to
      concatenation with ``low``. Sign-off's  and a hazard for    registers, names, reset and           release 1.1's, registers paired),
      RTL reader numbered its elements        downstream tools    function (commit ce86325). No other   sign-off's RTL check (passes),
      8 − k and synthesis k, so the RTL                           such declaration is in the RTL of     the counters' unit bench, bench,
      check reported 296 registers and the                        either level.                         coverage and mutants
      top was not signed off.
H2    The slice's hold repair after the tree  medium, a stage     The slice repairs setup again after   the stage margin record of
      buffered ``cfg_pred_valid`` ahead of    margin not held     hold, as the top does. The top        release run R4: the slice's
      its branch to the configuration clock                       repairs hold last, since its setup    tree stage ends at +53.5 ps
      gate, whose enable is timed against                         repair after hold left hold at        against 27 ps, and every step
      the gate's early clock, and left setup                      +0.1 ps against 2 ps at global        passes at both levels
      at +0.5 ps against the 27 ps margin.                        route in trial X3.
H3    The top's layer table was fitted on     medium,             Both tables are fitted to release     ``make measure-rc`` on R4, a
      run F4, before the M7 straps were       requirement 6       1.1's extraction (run B1), and the    layout the fit has not seen:
      halved, and did worse on later                              margins that the new tables move are  56.1% and 48.6% of nets within
      layouts than the platform's values.                         derived again from trial X3. The      10% (31.2% and 42.9% with the
      A clean ``make signoff`` also wrote                         fit's figures are committed beside    platform's values). Still open:
      the layer RC record without its fit                         the tables, and the record always     the share, and the top's
      section.                                                    carries them.                         global-route gap (28.7 ps)
H4    The hand-off views gave up to 38 ps     low, a budget       Definitions, stated in the            the views in the layout tool and
      less slack than sign-off on the top's   reading             integration notes. The layout tool    the hand-off SDC in OpenSTA on
      outputs and 28 ps less setup slack on                       credits the reference pin's shared    B1's layout, set beside
      the bus inputs, cause not found.                            clock path and takes its early        sign-off term by term
                                                                  arrival, OpenSTA does neither; the
                                                                  layout tool times joint inputs of a
                                                                  gate together; the check's sign-off
                                                                  column keeps each endpoint's worst
                                                                  path only.
H5    The project kept no test inputs, so     medium, checks      ``tests/cases`` holds a good input    ``make tests`` in CI
      nothing showed that its own checks      that could pass     and bad inputs for each check, and
      could still fail.                       anything            the weaknesses that they found in
                                                                  the checks were mended.
H6    In release run R2 the hand-off target   low, a rebuild of   The digest covers each input's name   kit set-up run twice and from
      wrote the kit's set-up again and        both levels         and content only, ``kit.mk`` is       another path, with ``make -n``
      rebuilt both levels although no input                       dated again only when an output       and ``make --debug=b`` dry runs;
      had changed. The digest held each                           changed, and the levels' settings     the release run's hand-off step
      input's full path, and the set-up                           read the kit of the build folder in
      touched ``kit.mk`` whenever it ran.                         use. Which trigger fired in R2 was
                                                                  not established.
====  ======================================  ==================  ====================================  ================================


6  Release 1.2 closure findings
===============================

The findings J1 to J5 were made on release 1.2 (release run R4) and on its
rebuild B2, which gave the same sign-off figures. Each is listed below with
the run or test that shows its state. The trials are recorded in
``runs/global_route_gap.rst``.

====  ======================================  ==================  ====================================  ================================
Case  Failing case                            Severity            Fix                                   Covering test or run
====  ======================================  ==================  ====================================  ================================
J1    The top's repaired global route ended   medium,             The global router keeps 90% of each   ``make measure-rc`` and ``make
      28.7 ps below sign-off and under its    requirement 6 and   layer's tracks, the layer table's     stage-margins`` on trial X6 and
      13 ps margin. Its routes detoured two   a stage margin      resistance is fitted per um of        release run R5 (gap and Reached
      to seven times a net's length round                         drawn wire, and the stage repairs     column), ``make measure-paths``
      the spine (181 ps on one path), and                         again after the reroute that closes   on B2 and X6
      the reroute after the repair took                           its session, while a margin is
      setup from +50.1 to +6.8 ps.                                missed (commits 17fc528, 643fc11).
J2    The share of nets within 10% stays      medium,             Route model changed (J1), estimate    ``make measure-rc`` on X6 and R5:
      far from 90% at both levels.            requirement 6       from the extraction rules tried and   open, row ``rc_share_*`` in
                                                                  not kept; no layer value follows      ``signoff/pending``
                                                                  each net's coupling.
J3    The top's supply feed points in its     low, a stale        ``make khe_top-feed-points`` writes   ``tests/cases/feed-points`` (3
      sign-off configuration were written     input to the IR     them from the routed top and fails    good, 14 bad inputs); the step
      by hand and not checked.                check               when the committed list differs; it   in R5's ``make signoff``
                                                                  runs in ``make signoff`` before the
                                                                  top's sign-off (commit e684efe).
J4    The stage margin steps accepted a       medium,             A margin must cover the loss of the   ``tests/cases/stage-margins``
      margin below the shift that they        requirement 7       present run and of every run          (3 good, 18 bad inputs; the
      measure (a listed miss).                                    recorded above it in its settings     listed miss is now caught)
                                                                  file (commit 29182c7).
J5    The kit set-up's rules on don't-use     low, untested       A typed-in platform fragment on       ``tests/cases/kit-setup`` (2
      patterns, barred buffers and scan       checks              which each rule fails for its reason  good, 10 bad inputs)
      twins had no bad input.                                     (commit fd1ddeb).
====  ======================================  ==================  ====================================  ================================



7  Release 1.3 findings
=======================

The findings K1 to K4 were made on release 1.3 (release run R5). Each is
listed below with the run or test that shows its state. The trials are
recorded in ``runs/sram_read_cycle.rst`` and the release run in
``runs/release_2_0.rst``.

====  ======================================  ==================  ====================================  ================================
Case  Failing case                            Severity            Fix                                   Covering test or run
====  ======================================  ==================  ====================================  ================================
K1    The top's tree stage ended at +21.9 ps  medium,             Hold repair keeps the stage's setup   trial K1b (+52.6 ps at the
      against its 36 ps setup margin. Hold    requirement 7       margin, so the padding goes where     tree); release run R7, tree
      padding after the ingress skid                              that margin allows (commit dd849f4).  stage +40.9 ps, Reached in
      multiplexers, shared with the                                                                     ``runs/stage_margins.rst``
      ``ing_valid`` enable paths, took setup
      from +52.8 to +0.8 ps.
K2    The spine's width and the top's         medium, area        None in release 2.0.                  open, README
      repair area.
K3    Sign-off's RTL check left 35 compare    medium, a proof     Each hash bit is the parity of four   release run R7: every register
      points of the slice and 12 of the top   claimed beyond      kept parities of the ID's quarters,   proved at both levels (11,728
      to random cycles, all of them hash      what was proved     which both netlists share (commits    and 9,244), none left to random
      bits that synthesis rebuilds in                             671f660, 8fff9f9).                    cycles
      another order.
K4    Every path through an SRAM was timed    high, a block not   The kit set-up scales slow and fast   ``tests/cases/sram-views`` (1
      on the typical view, and the slice's    signed off at its   SRAM views from the typical one by    good, 7 bad inputs); release run
      read cycle was not shown to meet the    corners             the kit's flop ratios, for every      R7: slice setup +46.99 ps at SS
      325 ps read at SS.                                          stage and for sign-off (commit        with a 327.6 ps read
                                                                  ba3993d); the victim choice moved to
                                                                  the kick's read cycle (commits
                                                                  db5287f, b0b267a).
====  ======================================  ==================  ====================================  ================================


8  Release 2.0 findings
=======================

The findings L1 to L5 were made on release 2.0 (release run R7) and in the
work on release 2.1. Each is listed below with the run or test that shows
its state. The trials are recorded in ``runs/sram_test_path.rst``,
``runs/global_route_gap.rst`` and ``runs/floorplan_keepout.rst``, and the
release run in ``runs/release_2_1.rst``.

====  ======================================  ==================  ====================================  ================================
Case  Failing case                            Severity            Fix                                   Covering test or run
====  ======================================  ==================  ====================================  ================================
L1    The top's repaired global route ended   medium,             The global router keeps the full      release run R9: 11.1 ps apart
      30.7 ps below sign-off's slack in R7    requirement 6       capacity of M6 and M7, whose few      (+52.7 against +63.8 ps), trial
      (limit 25 ps). Over a slice M6 has                          open tracks over a slice it had       L1d 18.8 ps; the stage's repair
      only its reserved tracks, about three                       rounded down by a third (commit       still sizes cells past its
      to a gcell edge, and the router                             378f49d).                             margin (README)
      rounded 90% of three down to two, so
      it detoured critical nets round the
      spine.
L2    The top's global-route hold margin      low,                Margins derived again from R7, D5,    release run R9: every step
      (2 ps) was below R7's loss (3.0 ps).    requirement 7       E2, R8 and the recorded runs          passes but the top's placement
                                                                  (commits dade7f2, 9e33c79,            setup margin (72 ps against
                                                                  b330eac).                             80.4 ps lost), open in the
                                                                                                        pending list
L3    The floorplan check, run by hand,       low, a check        The check compares keep-outs and      ``tests/cases/floorplan``;
      counted R7's 2,884 row-end cells that   that failed a       channels in database units (commit    release run R9: both levels
      abut the slices' keep-out as inside     good layout         ac9ebb7), and ``make signoff`` runs   pass, channels 6.048 to
      it, through a rounding error of its                         it on both routed levels (commit      10.944 um
      own.                                                        f4e697c).
L4    In capture, 369 registers of each       high, a block not   Each SRAM wrapper gives the write     ``tests/cases/xcapture`` (the
      slice could take unknown SRAM read      fit for scan test   data, or zero in the frontier FIFO,   select tied to functional mode
      data, and nothing observed the logic                        as read data in scan mode (commit     fails); release run R9: 0
      that drives the SRAMs' pins.                                f815fa9); ``make measure-xcapture``   registers; address, enable and
                                                                  holds the capture mode's constants    write pins stay unobserved
                                                                  and fails on any register.            the ``predicates`` run: read
                                                                                                        data in scan mode at the ports
L5    The test paths grow the slice's core    medium, a goal      The top's side channels, which hold   release run R9: top die
      by one 0.432 um step, which would       missed              only rows and the grid, narrowed      252,564 um2, slice die
      widen the top to 253,261 um2 against                        from 6.48 to 6.048 um (commit         22,910 um2, both goals pass
      its 253,000 um2 goal.                                       0f82120).
====  ======================================  ==================  ====================================  ================================

9  Release 2.1 findings
=======================

The findings M1 to M5 were made on release 2.1 (release run R9) and in the
work on release 2.2. Each is listed below with the run or test that shows
its state. The trials are recorded in *Top clock tree and the slices*,
*Global-route gap and layer model* (section 9) and *Testbench against the
surviving mutants*, and the release run in *Release 2.2*.

====  ======================================  ==================  ====================================  ================================
Case  Failing case                            Severity            Fix                                   Covering test or run
====  ======================================  ==================  ====================================  ================================
M1    The top's loss from placement to its    medium,             Before the tree each slice pin leads  release run R10: loss 40.3 ps
      built tree was 39.7, 71.9 (C3) and      requirement 7       by the view's max path at 20 ps less  (+95.4 to +55.1 ps); tree spread
      80.4 ps (R9) with one floorplan, above                      its min path at an ideal edge (49.4   21.5 ps within its 40 ps bound
      its 72 ps margin in R9. Before the                          ps on R10's view), taken off before   (slices' registers 602.0 to
      tree an ideal slice pin led the top's                       the tree is built; the tree is built  608.5 ps, top registers 610.0 to
      registers by the view's min clock tree                      for balance alone, and its skew       623.5 ps); ``make
      path alone, and the timing-driven tree                      bound and group report count each     stage-margins`` passes every
      spent skew on the paths into and out                        slice at its pin plus its view's      step at both levels;
      of the slices.                                              insertion delay (commits 27d8f59 to   ``tests/cases/block-clock-lead``
                                                                  8c1f163); the clock-tree setup
                                                                  margin covers trial N5's 42.4 ps
                                                                  (commit 7109857).
M2    A level's final target merged its GDS   medium, a release   The merge runs only when the digest   release run R10: ``make
      again on every call, so ``make          not reproducible    of the final DEF, the merged layouts  readme-picture`` and ``make
      readme-picture`` or ``make handoff``                        and the kit's inputs changes, and     handoff`` kept both GDS, and
      after sign-off gave a GDS that                              says ``GDS kept`` otherwise (commit   both release runs passed
      sign-off had not judged (R9's first                         3418053).                             ``levels`` and ``record`` on
      top release run).                                                                                 their first call
M3    In R9 the global-route stage's repair   medium,             Each stage's setup and hold repair    release run R10: the stage's
      sized 12,654 cells although the first   requirement 6 and   runs only where its margin is missed  design repair buffered the 2
      global route met the stage's margin,    area                and then on the failing paths alone   failing nets (3 buffers), its
      so part of requirement 6's gap came                         (commits f66740e, 5e56137); the       timing repair resized 8 cells;
      from the repair. Its timing repair                          global-route stage's design repair    gap 24.8 ps (+30.2 against +55.0
      sized every cell together once any end                      runs only on the nets that break a    ps), 49.4 ps without the repair;
      failed, and its design repair buffered                      limit, every other net held (commit   top cell area 6,294 um2 against
      17,259 nets that broke no limit                             3a74d30).                             R9's 7,955 um2; trial G7 not
      (17,944 buffers for 2 failing nets in                                                             kept
      trial N5).
M4    Slice mutant 13 and top mutant 8        medium, a test gap  The ``predicates`` run tests every    bench runs V2-slice and V2-top,
      (predicate write data bits 70 and 72                        SRAM wrapper's test path in scan      and release run R10: slice 30/30
      stuck at 1) survived, because the                           mode and predicate windows and edge   and 20/20, top 30/30 and 19/20
      bench never set scan mode or the upper                      timestamps over the full 48 bits      (104 survives, listed), lines
      timestamp bits.                                             (commits 356b253 to 0e65fb4).         and branches 100% at both levels
M5    FLW messages 930 and 931 each named     low, a record       Each FLW number names one message     ``tests/cases/slice-tracks``;
      two messages, and the M6 tracks left                        (commit 0d637cc); ``make              release run R10: 852 of 990
      to the top over each slice had been                         measure-slice-tracks`` counts each    reserved M6 tracks free over
      counted only on the slice's abstract.                       slice's free and used M6 tracks on    each slice (6,816 in all), 725
                                                                  the routed top (commits 825879c to    used by the top's wires; spine
                                                                  65ae79a).                             counted per layer (*Release
                                                                                                        2.2*, section 4)
====  ======================================  ==================  ====================================  ================================
