.. ===========================================================================
.. release_2_0.rst : release runs R6 and R7 of release 2.0
.. ===========================================================================

Release 2.0
===========

Release 2.0 is commit 353bc68, and R7 is its release run. It cloned the
commit into a folder of its own, linked ``build/`` to an empty folder, ran
``make signoff NUM_CORES=10`` once end to end, then ``signoff run
signoff/NAME.toml --release -j 10`` at each level and ``make handoff``, as
R5 did for release 1.3. Both levels reached GDS and sign-off, and both are
signed off.

Release 2.0 changes the following against release 1.3 (commit b44abc5):

- The kit set-up writes slow and fast views of each SRAM, scaled from the
  kit's typical view by its flops' corner ratios, and synthesis, every
  layout stage, the slice's own views and the slice's sign-off use them;
  the SRAMs take the cells' 5% derate (commits ba3993d, 8b88685, finding
  K4).
- The kick engine chooses its victim in the read cycle after the SRAM read,
  and the hit selects the S3 enable and push count (commits db5287f,
  b0b267a, findings R10 and K4).
- Hold repair keeps each stage's setup margin (commit dd849f4, finding
  K1), and an SRAM's clock buffer may join the tree above any of the four
  nearest leaf buffers (commit 9754b92).
- The ID hashes are built from kept parities of the ID's quarters (commits
  671f660, 8fff9f9, finding K3).
- The top's supply feed points follow the wider top (commit 353bc68).

1  Runs
-------

R6 ran the same steps on commit af93297. Its ``make signoff`` built both
levels to the same layouts as R7 (the same stage figures) and failed the
top's feed point check, because the slice's outline had grown with the
new RTL (22,828 against 22,746 um2) and the top's last VSS strap on M7 had
moved from x = 308.368 to 310.224 um::

    FAIL feed_points: sources.VSS differs from the layout at ["M7", 308.368, 20.0],
    which only the list has (1140 listed, 1140 in the layout, 20 only listed, 20 only in the layout)

The list was written again from R6's routed top (commit 353bc68), and R6 was
stopped during the top's sign-off, whose checks up to then had passed. R7
then ran from that commit.

2  Verdicts
-----------

The steps of R7 are listed below with their verdicts and times. A run of
``.ci/run`` on a clean clone of commit af93297 ran beside R6 (16 passed,
0 failed, 1,496 s).

=================================  ====================================================  ==========
Step                               Verdict                                               Time (min)
=================================  ====================================================  ==========
``make signoff`` as a whole        failed, on ``measure`` and ``stage-margins``          75
khe_slice to GDS and sign-off      SIGNOFF PASS, 28 checks passed                        in the above
top feed points                    PASS, VDD 1,120 and VSS 1,140 points                  in the above
khe_top to GDS and sign-off        SIGNOFF PASS, 29 checks passed                        in the above
scan simulations, both levels      SCAN PASS (2 slice chains, 17 top chains)             in the above
reset simulation of the top        RESET PASS                                            in the above
counters' unit bench               COUNTERS PASS, 22,024 checks                          in the above
equivalence of the routed top      EQUIVALENT, registers unpaired                        in the above
``measure``                        failed on the layer RC share at both levels and the   in the above
                                   top's global-route gap (30.7 ps); flat timing, area,
                                   SLVT, IR and the slice's gap (12.8 ps) passed
``stage-margins``                  failed on the top's ``GRT_HOLD_MARGIN`` (2 ps, 3.0    in the above
                                   ps lost); every other step passed at both levels
khe_slice release run              SIGNOFF PASS, 29 checks passed                        14.8
khe_top release run                SIGNOFF PASS, 30 checks passed                        52.6
``make handoff``                   passed, views read back within 1 ps                   1.9
=================================  ====================================================  ==========

3  Figures
----------

The figures below come from the release runs of sign-off, beside those of
R5.

==============================  ==============  ==============  ==============  ==============
Figure                          khe_slice, R7   khe_slice, R5   khe_top, R7     khe_top, R5
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +46.99 ps       +27.16 ps       +64.31 ps       +78.86 ps
hold slack, FF                  +5.33 ps        +5.14 ps        +7.60 ps        +9.07 ps
SRAM clock to output, SS        327.6 ps        240 ps          n/a             n/a
worst SRAM read path, SS        +47.5 ps        +27.16 ps       n/a             n/a
static IR drop, worst rail      0.26%           0.38%           1.08%           1.10%
power at TT                     34.97 mW        35.17 mW        317.9 mW        320.2 mW
cells at synthesis              30,228          29,438          23,906          23,976
cell area                       7,322 um2       7,254 um2       7,940 um2       8,028 um2
die area                        22,828 um2      22,746 um2      252,564 um2     251,868 um2
wire length                     333,647 um      345,217 um      1,419,831 um    1,448,651 um
global route against sign-off   12.8 ps         5.6 ps          30.7 ps         0.7 ps
share of nets within 10%        59.8%           56.8%           42.4%           41.3%
==============================  ==============  ==============  ==============  ==============

The slice's worst setup path is a port path, ``in_valid[1]`` to its clock
gate, at +46.99 ps. Its worst SRAM read path runs from bank 1's read data
through the hash to a held other-bucket address of the kick engine, at
+47.5 ps, with the read at 327.6 ps (312.0 ps and the 5% derate). At the
325 ps budget it would have 2.6 ps more. The slice grew by 790 cells at
synthesis, from the kept hash parities and the read cycle's second
valid-bit lookup. The top's tree stage ended at +40.9 ps against its
36 ps margin (+21.9 ps in R5), its first global route at +13.3 ps and its
repaired global route at +33.6 ps, from which the detailed route gained
29.3 ps. That gain is the global-route gap of 30.7 ps, now above the 25 ps
of requirement 6, because the global-route stage no longer repairs setup
far past its margin. Its hold repair left +10.6 ps at FF and the
extraction +7.6 ps, a loss of 3.0 ps that the 2 ps margin does not cover.
Both are listed as open in the pending list and the README. The top's
R5 die was 312.3 um wide and R7's 313.2 um, after the slice.

Two notes of release 1.3's slice sign-off are gone in R7 (excerpts in
``runs/signoff/``): "paths that touch fakeram_256x128, fakeram_256x64 are
estimates: the timing views are typical only", since sign-off now reads
the slow and fast views, and "not a full proof: 35 of 35843 compare
points rest on 20000 random cycles", since the RTL check proves every
register (11,728 of the slice and 9,244 of the top).

4  Not checked
--------------

The hand-off views were compared with the flow's database only. The SRAM
views are scaled estimates, not characterised memories. Requirement 6's
share stays open at both levels, with no new attempt in this release.
