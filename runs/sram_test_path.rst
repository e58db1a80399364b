.. ===========================================================================
.. sram_test_path.rst : SRAM test paths in scan capture
.. ===========================================================================

SRAM test paths
===============

Up to release 2.0 the six SRAMs of a slice passed their read data in scan
mode. No test pattern can know the arrays' contents, so 369 registers of
each slice (2,952 in the block) could capture an unknown value in capture,
and nothing observed the logic that drives the SRAMs' address, data,
enable and write pins (finding L4). This record weighs the test paths that
were placed, gives the choice and its cost, and lists what stays
untestable.

1  Runs
-------

Each D run built the slice from an empty build folder of a clone of commit
87ef609 with the wrappers changed as listed, through placement with the
slow and fast SRAM views, at 3 threads (D4 and D5 at 4 and 8). D5 went on
to the final stage and sign-off. Area is the netlist's cell area with
every flop counted at its scan twin, which sets the core's outline at 53%
utilization; the core's width steps by 0.432 um. Placed slack is setup at
SS in the functional mode, before and after the placement repair, whose
margin is 41 ps.

=====  ==========================================================  ==========  ==========  =========  ===============
Run    Test path in scan mode                                      Cells       Area        Core       Placed slack
                                                                   (synth.)    (um2)       width      (ps)
=====  ==========================================================  ==========  ==========  =========  ===============
R7     none, read data passes (release 2.0)                        30,234      6,410.8     115.776    +23.5 / +88.1
D1     read data taken from the write data, all six SRAMs          31,141      6,484.2     116.208    +37.3 / +76.1
D2     16-bit observe register a SRAM, the XOR of all its input    31,369      6,548.0     116.640    +63.0 / +95.3
       pins, gives the read data one cycle later
D3     read data held at zero                                      30,813      6,440.1     115.776    +19.9 / +74.4
D4     D1 with the address, enable and write pins folded into      31,263      6,514.8     116.208    +27.1 / +64.8
       the low bits, and the select built from kit AO22 cells
D5     D1 on the four banks and the predicate SRAM, zero on the    30,942      6,470.8     116.208    -4.7 / +85.9
       frontier FIFO (kept)
=====  ==========================================================  ==========  ==========  =========  ===============

The outline's area and the top's die follow from the core's width, as
listed below. The slice's goal is 23,000 um2 and the top's 253,000 um2.
The top figure assumes the 6.48 um side channels of release 2.0.

=====  ===================  ===============  ==============================
Run    Slice die (um)       Slice die (um2)  Top die with 6.48 um channels
=====  ===================  ===============  ==============================
R7     120.096 x 190.080    22,828           313.200 um wide, 252,564 um2
D1     120.528 x 190.080    22,910           314.064 um wide, 253,261 um2
D2     120.960 x 190.080    22,992           314.928 um wide, 253,958 um2
D3     120.096 x 190.080    22,828           313.200 um wide, 252,564 um2
D4     120.528 x 190.080    22,910           314.064 um wide, 253,261 um2
D5     120.528 x 190.080    22,910           314.064 um wide, 253,261 um2
=====  ===================  ===============  ==============================

2  What each path leaves untestable
-----------------------------------

The observe register (D2) is the only path that observes every pin that
drives an SRAM, and it makes the read logic controllable through 16
independent bits a SRAM, each repeated over the word. It costs 96 flops,
their XOR trees and a select a read bit, 137 um2 in all, which takes
the core two steps wider, leaves the slice 8 um2 under its goal and takes
the top 958 um2 over its own. Its free-running register also adds clock
power in functional mode. The write-data path (D1) observes the write
data's logic through the read logic and makes that logic controllable,
but leaves the address, enable and write pins unobserved. Folding those
pins into the low bits (D4) observes them too, but the kit's AO22 cell
(0.131 um2) cost more than the select that synthesis merges into the read
logic, and D4 was the largest after D2. The clamp (D3) is the cheapest and
the only one that keeps the core, but it observes no pin, and holds every
read-logic input at zero, so no fault that needs a one on read data can be
tested.

D5 keeps D1 where the read logic is wide: the four banks' read data feeds
the S4 compares and the victim choice, and the predicate SRAM's feeds the
window compares. The frontier FIFO's write data comes straight from its
staging register, which is on a chain, and its read data only loads the
head register and the output multiplexer, so the clamp costs little test
there and saves 64 selects. D5 grows the core by one step, from 115.776 to
116.208 um, and keeps the slice within its goal at 22,910 um2. To hold the
top's die at 313.2 um, the top's side channels, which hold only rows and
the grid, were narrowed from 6.48 to 6.048 um. The placed slack before
repair (-4.7 ps) came back to +85.9 ps in the placement repair, and the
final stage ended at +33.2 ps (R7 +44.3 ps), with its worst path from the
write buffer to the kick engine's held address, which has no SRAM on it.

The following stay untestable with D5, and test patterns cannot reach
them: the logic that drives the address, enable and write pins of all six
SRAMs and the write data of the frontier FIFO, the SRAM arrays and their
output pins with the select's functional leg, and, in the frontier FIFO,
faults of the head register's and output multiplexer's read-data leg that
need a one. The bit of read data and the bit of write data at the same
position are the same signal in test, so a fault that needs them to
differ cannot be tested either.

3  Checks
---------

``make measure-xcapture`` holds ``scan_mode`` = 1 and ``scan_en`` = 0 and
traces every read bit of the six SRAMs. On D5's routed slice it found no
register, against 369 without the constants. The constants fixed 802
nets and stopped the trace at 484 pins, most of them AO32 and AO332 cells
into which synthesis merged the select with the read logic, so the select
is not a gate of its own in the netlist. The case in
``tests/cases/xcapture`` with the select tied to functional mode fails,
as it must. Sign-off's structure check failed once on D5, because the
slice's allowance for an unread ``scan_mode`` no longer matched anything,
and the allowance was removed.
