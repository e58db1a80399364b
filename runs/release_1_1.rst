.. ===========================================================================
.. release_1_1.rst : release run R3 of release 1.1
.. ===========================================================================

Release 1.1
===========

Release 1.1 is commit dc06562, and R3 is its release run. It cloned the
commit into a folder of its own, linked ``build/`` to an empty folder, ran
``make signoff NUM_CORES=10`` once end to end, then ``signoff run
signoff/NAME.toml --release -j 10`` at each level and ``make handoff``, as
R2 did for release 1.0 (*Release 1.0*). Both levels reached GDS and
sign-off. The slice is signed off. The top is not, because sign-off's RTL
check stays open on a fault of the check itself.

Release 1.1 changes two things against release 1.0 (commit 94bc12f):

- The slice's input port buffers are moved next to their pins before the
  placement repair (commit ff774dd). In R2 the global placer had put each
  buffer near its loads, up to 89 um from its pin, so the predicate data
  pins of the slice's timing view carried up to 17.7 fF of wire inside the
  slice. The view drives that wire with an ideal ramp, and 24 paths into
  those pins differed from flat timing by 10.1 to 14.8 ps.
- The top's port hold margin is 1 ps, derived from R2's input-hold shift
  (commit dc06562). The 0 ps derived from R1 was 1 ps short in R2.

1  Verdicts
-----------

The steps of R3 are listed below with their verdicts and times. A trial of
``.ci/run`` on a clean clone ran beside the first 23 minutes of ``make
signoff``, which is slower than R2's for that reason.

=================================  ====================================================  ==========
Step                               Verdict                                               Time (min)
=================================  ====================================================  ==========
``make signoff`` as a whole        failed, on ``measure`` alone                          76.7
khe_slice to GDS and sign-off      SIGNOFF PASS, 28 checks passed                        in the above
khe_top to GDS and sign-off        SIGNOFF OPEN, 28 checks passed, ``rtl`` open          in the above
scan simulations, both levels      SCAN PASS (2 slice chains, 17 top chains)             in the above
reset simulation of the top        RESET PASS                                            in the above
counters' unit bench               COUNTERS PASS, 22,024 checks                          in the above
equivalence of the routed top      EQUIVALENT, registers unpaired                        in the above
``measure``                        failed on the layer RC share alone                    in the above
``stage-margins``                  passed, every step at both levels                     in the above
khe_slice release run              SIGNOFF PASS, 29 checks passed                        12.2
khe_top release run                SIGNOFF FAIL, 29 checks passed, ``rtl`` failed        48.9
``make handoff``                   passed, views read back within 1 ps                   1.9
=================================  ====================================================  ==========

The last lines of the two sign-off runs in R3's ``make signoff`` read:

.. code-block:: text

   SIGNOFF PASS khe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN khe_top (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

The release runs ended as below:

.. code-block:: text

   SIGNOFF PASS khe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL khe_top (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults

The open item is the row ``khe_top:rtl:registers`` of the open items, as
in R2. The check reads the unpacked array ``u_counters.carry`` as a vector
whose bit k is element 8 − k and pairs it with the netlist's element k, so
it reports 296 carry and high-part registers of the counters as differing.
The equivalence proof of the routed top against the RTL, with registers
unpaired, stands in for it. The check was also run alone again on R2's
layout before R3 (``signoff run --only rtl``, 2 minutes) and reported the
same 296 registers.

2  Figures
----------

The figures of the README's table, from the sign-off runs of ``make
signoff``, are listed below beside R2's. Timing is in ps, setup at SS and
hold at FF.

==============================  ==============  ==============  ==============  ==============
Figure                          khe_slice, R3   khe_slice, R2   khe_top, R3     khe_top, R2
==============================  ==============  ==============  ==============  ==============
setup WNS (func, SS)            +17.51          +24.24          +38.10          +49.83
hold WNS (func, FF)             +4.89           +4.17           +5.48           +8.78
setup WNS in shift mode (SS)    +5,703          +5,701          +65.3           +71.4
clock latency at SS             231 ps          229 ps          565 ps          619 ps
static IR drop, VDD and VSS     0.41%, 0.20%    0.34%, 0.22%    1.10%, 1.07%    1.10%, 1.07%
power at TT                     35.01 mW        34.99 mW        317.3 mW        317.8 mW
cells at synthesis              29,438          29,438          23,909          23,927
cell area                       7,227 um2       7,231 um2       7,416 um2       7,245 um2
utilization (final)             57.0%           57.0%           76.8%           76.7%
wire length                     347,292 um      345,914 um      1,451,249 um    1,401,973 um
router violations, DRC          0, 0            0, 0            0, 0            0, 0
coverage (lines, branches)      100%, 100%      100%, 100%      100%, 100%      100%, 100%
mutants (all, control)          100%, 100%      100%, 100%      100%, 95%       100%, 95%
==============================  ==============  ==============  ==============  ==============

The slice's worst setup path is the same SRAM read as in R2, from bank 2
to the kick engine's address choice, and its slack is an estimate. The
top's worst setup path is again ``ing_valid[1]`` into its skid register.
The top was synthesized again against the slice's new timing views, whose
input pins carry 0.7 to 1.4 fF in place of up to 17.7 fF, and gave 18
cells fewer.

3  Project measurements
-----------------------

The project's measurements of R3 are listed below. ``measure`` failed on
the layer RC share alone, which stays in the open items. Every other
measurement passed: flat timing, utilization (slice 52.7% at the
floorplan), SLVT share (slice 1.5%, top 11.1%) and the summed IR drop (at
most 10.59 mV on VDD and 8.92 mV on VSS at a slice, against 18.9 mV).

=======================================  ===========================================================
Item                                     Figure in R3
=======================================  ===========================================================
layer RC, nets over 20 um within 10%     slice 56.6%, top 41.5%, against 90%
global-route WNS against sign-off        slice 2.6 ps, top 19.0 ps, against 25 ps (met)
the top's stages, setup                  placement +95.9, tree +64.0 built and +51.9 repaired,
                                         global route +20.4 first and +19.1 repaired, extracted
                                         +33.5, sign-off +38.1
the top's stages, hold                   tree +12.0, global route +8.0 first and +6.0
                                         repaired, extracted +5.5, sign-off +5.5
the top's port hold margin               1 ps against a shift of +0.8 ps (0 ps needed); input hold
                                         ends at +13.2 ps
the slice's stages, setup                placement +66.4, tree +29.4 built and +0.5 repaired,
                                         global route +8.0 first and +14.9 repaired, sign-off
                                         +17.5
flat timing                              +16.5 ps setup at SS, +4.9 ps hold at FF; every path
                                         across the boundary within 4.3 ps of the top's own
                                         timing, none over 10 ps (24 in R2)
=======================================  ===========================================================

The flat timing comparison of R3 is excerpted below (difference is the
top's slack with the slice's views less flat timing's, largest the single
path that differs most).

.. code-block:: text

   corner  direction  check  paths  unmatched  flat worst  top worst  top, flat ref.  difference  largest  over 10
   slow    into       setup  4760   0          50.3        51.2       51.2            +0.9        +1.1     0
   slow    into       hold   4760   0          114.0       127.9      112.8           -1.2        -1.3     0
   fast    into       hold   4760   0          41.2        48.2       40.4            -0.8        -0.9     0
   fast    out        hold   1160   0          28.6        29.2       29.2            +0.7        -4.3     0

The slice's hold repair after the tree took its setup from +29.4 ps to
+0.5 ps, below the 27 ps setup margin of that stage. It put a 45 ps hold
buffer on the input path from ``cfg_pred_valid`` to the enable of the
configuration clock gate. In R2 that path had more than the stage's
worst of +53.5 ps. Its port buffer now stands at the pin, and the wire to
the gate lies behind the buffer. The slice repairs setup only once at the
tree, so the margin was not kept at the end of the stage. The
first global route started at +8.0 ps, after a shift of +7.5 ps, and the
step passes. A negative shift of that size would have failed it, so the
slice should repair setup again after hold, as the top does. The layer RC figures and the stage margin record were written
again from R3's layouts with the run named, which gives the same figures
as ``make signoff``.

4  Hand-off
-----------

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlist, SPEF
and the SDC of each mode for both levels into ``build/handoff/``, with the
kit's generated set-up, the layer RC tables, the stage margin record and a
manifest naming commit dc06562. The manifest marks the checkout as changed
in three paths, the records that ``make signoff`` writes. Its timing check
of the top's port paths passed, the hand-off views giving the flow
database's slack to the hundredth of a ps:

.. code-block:: text

   ing       in   setup slow    1044     37.62     37.62     38.19     38.10   +0.00    -0.57   -0.48
   egr       out  setup slow     146    221.47    221.47    221.21    259.04   +0.00    +0.26  -37.57
   ahb       in   setup slow     122    668.92    668.92    667.99    696.73   +0.00    +0.93  -27.81
   Hand-off views against the database, at most 1.0 ps: pass

The columns are the interface, direction, check, corner and endpoints,
then the slack from the hand-off views, the flow's database with the same
constraints, the flow's own constraints and sign-off, and the differences.
Against sign-off the views give up to 38 ps less slack on the outputs and
28 ps less setup slack on the bus inputs, as in R2, and the cause is still
not found. Unlike R2, the flow's own constraints now agree with the views
within 1.7 ps on every interface.

In R2 the target wrote the kit's set-up again and rebuilt both levels. In
R3 the digest of the set-up's inputs was logged before and after every
step and stayed the same from the start of ``make signoff`` to the end of
``make handoff``, and the target rebuilt nothing (1.9 minutes). The cause
of R2's rebuild was not found.

5  Not run or unchecked
-----------------------

DRC ran on sign-off's sample of windows (48 of 240 at the slice, 519 of
2,592 at the top). The kit has no antenna rules and no LVS deck, so
antennas were not checked and LVS traced metal to the cells' pins. The
SRAMs' timing is typical only, so every figure on a path through an SRAM
is an estimate. The layer RC share was not measured with the platform's
stock values on R3's layouts.
