route-18: every level at 1.111 ns on the new budgets
====================================================

route-18 is ``make -j2 partitions LAYOUT_THREADS=6`` and then ``make final-dso_scheduler
LAYOUT_THREADS=8`` with the constraints of the 900 MHz grade (commit 71e3cbb) and the threshold
voltage stage (commit 079a199), on the RTL of release 2.0. synth-10 is its synthesis. The first top
on these partitions, top-10, stopped in detailed routing, and top-11 is the top after the fix of
commit 74494e3. flat-9 is flat timing, the clock report and the boundary table on route-18 and
top-11 (``make flat-timing clock-report boundary-table``, runs/flat-9.txt).

Synthesis
---------

=================  ==========================  ==========================
Level              synth-9 / release 2.0       synth-10 (1.111 ns)
=================  ==========================  ==========================
Segment engine     29,926 cells, 4,376.6 um2   30,143 cells, 4,387.2 um2
Merge partition    14,674 cells                14,633 cells
Top, own cells     10,824 cells                10,971 cells
=================  ==========================  ==========================

The segment engine keeps its 6,713 flops, and its SLVT share at synthesis is 2.8%. The synthesis
timer reads -51.5 ps at the segment engine and -32.5 ps at the merge partition with ideal clocks
and wires estimated by fan-out, which the layout's repair closes.

Partitions
----------

Both partitions kept release 2.0's floorplans, pins and grids. The segment engine's outline follows
its synthesized area at the 56% start and grew by 0.11 um in width (92.34 x 138.24 um, 12,765
um2, against 12,750). Global routing had no overflow at either level and setup of +15.0 and +14.6
ps before detailed routing, so both went on to GDS without a change.

==================================  ====================  ====================
Segment engine                      route-17 (1.25 ns)    route-18 (1.111 ns)
==================================  ====================  ====================
Cells as placed (before the tree)   32,426                32,380
Cells as routed, without taps/fill  41,240                41,044
Cell area as routed                 5,842.7 um2           5,828.5 um2
Die area                            12,750 um2            12,765 um2
Setup WNS, SS / FF                  +6.6 / +174.8 ps      +15.2 / +168.1 ps
Hold WNS, SS / FF                   +27.4 / +9.7 ps       +26.5 / +8.7 ps
Hold buffers, share of cell area    7.91%                 7.73%
SLVT share of cells                 5.55%                 4.6%
Insertion, port skew at SS          295.7 ps, 21.1 ps     294.0 ps, 22.6 ps
Overflow, router violations         0, 0                  0, 0
==================================  ====================  ====================

==================================  ====================  ====================
Merge partition                     route-15 (1.25 ns)    route-18 (1.111 ns)
==================================  ====================  ====================
Cells as placed (before the tree)   15,624                15,686
Cells as routed, without taps/fill  20,147                20,382
Cell area as routed                 3,135 um2             3,144.4 um2
Die area                            9,033 um2             9,033 um2
Setup WNS, SS / FF                  +6.8 ps at SS         +23.3 / +173.6 ps
Hold WNS, FF                        +8.7 ps               +9.4 ps
Hold buffers, share of cell area    8.18%                 8.48%
SLVT share of cells                 1.41%                 0.9%
Insertion at SS                     300.7 ps              303.7 ps
==================================  ====================  ====================

The threshold voltage stage moved 42 cells of the segment engine into SLVT after the tree (4
paths under 10 ps, worst -11.6 ps), 59 on the global routes (7 paths, worst -5.6 ps) and none on
the extracted wires, where the worst path had +15.2 ps. In the merge partition it moved 12 cells
on the global routes. Most SLVT cells come from synthesis and the repair's own sizing. With the
hold skew at FF, the partition inputs need fewer hold buffers, and their setup slack at SS is now
limited by logic inside the levels, not by the ports.

Top
---

top-10 routed with one violation, a short on M6 between the net into the merge partition's
ba_data[23] and VDD, and the extraction after detailed routing stopped on it (RCX-0577). The
merge partition's pin on its south edge, an M5 pin, stood at x = 126.82 um, where a top M5 VDD
strap (126.84 to 126.96 um) ran up to the partition's edge and the top's M6 VDD strap (95.71 to
95.99 um) covered the pin from above, so the router found no way in. The new merge layout had
moved its pins, and the pins of release 2.0 had missed the straps. Commit 74494e3 gives the
partitions' macro grid the same halo as the SRAMs', so the core straps stop 2 um short of every
partition, where the macro halo leaves no rows anyway. The partitions' grids are unchanged, and
top-11 routed with no violation.

==================================  ====================  ====================
Top (own cells)                     top-9 (1.25 ns)       top-11 (1.111 ns)
==================================  ====================  ====================
Die                                 295.81 x 286.74 um    296.03 x 286.74 um
Die area                            84,821 um2            84,883 um2
Cells as placed (before the tree)   21,660                21,861
Cells as routed                     22,843                22,840
Cell area as routed                 3,009.8 um2           3,028.0 um2
Setup WNS, SS / FF                  +139.7 / +398.4 ps    +98.9 / +281.1 ps
Hold WNS, SS / FF                   +10.3 / +6.7 ps       +20.9 / +7.6 ps
Hold buffers, share of cell area    6.42%                 4.54%
SLVT share of cells                 8.59%                 9.7%
Tap arrivals at SS (layout report)  1.6 ps spread         1.5 ps spread
==================================  ====================  ====================

Flat timing and the clock report (flat-9)
-----------------------------------------

==================================  ====================  ====================
Figure                              flat-8 (1.25 ns)      flat-9 (1.111 ns)
==================================  ====================  ====================
Setup, func, SS                     +51.5 ps              +23.6 ps
Hold, func, FF                      +8.4 ps               +7.6 ps
Setup, shift, SS                    n/a                   +653.4 ps
Hold, shift, FF                     n/a                   +7.6 ps
Tap spread, SS / FF                 2.7 / 3.7 ps          5.2 / 3.3 ps
Latest flop from the root, SS       490.5 ps              505.4 ps
Skew over 34,852 registers, SS/FF   46.3 / 36.3 ps        65.4 / 51.8 ps
Level insertion at SS               299.9 to 306.7 ps     290.4 to 308.4 ps
==================================  ====================  ====================

Flat timing meets in both modes at SS and FF. Across the boundaries the neighbour links keep
+213.6 ps of setup and +159.5 ps of hold, the retry lists +289.2 ps and +59.0 ps, and the releases
+276.8 ps and +72.7 ps. The views agree with flat timing within 1.5 ps in every boundary section.
The top's own ports read up to 22.3 ps better with the views than flat (setup of its outputs,
+136.8 against +114.6 ps) and 29.7 ps better in hold of its outputs (+41.6 against +11.9 ps), as
in release 2.0, because their budget's reference register shares the top's tree with the
launching register there. Flat timing meets at every top port.

The skew over the hierarchy rose from 46.3 to 65.4 ps at SS. The segment engines' registers now
spread from 410 to 471 ps below the root (midway), against 411 to 453 ps, while their port
registers still sit within the 10 ps tolerance of the 300 ps target.

Sign-off (signoff-23 to signoff-25)
-----------------------------------

signoff-23 to signoff-25 are the sign-off runs of route-18 and top-11 with ``--record`` on commit
3777e35, the partitions first so that the top's check of its levels read their runs. They wrote
the three levels' rows of runs/signoff.csv and each ended in SIGNOFF PASS, with every goal of
release 3.0 met. Two earlier runs of the partitions without ``--record``, on the same layouts and
the goals before design review B7, passed every check but record.

================================  ==========================  ==========================  ==========================
Figure                            Segment engine              Merge partition             Top
================================  ==========================  ==========================  ==========================
Setup, SS / TT                    +17.5 / +125.1 ps           +27.6 / +125.1 ps           +114.8 / +245.2 ps
Hold, FF                          +8.5 ps                     +9.4 ps                     +6.9 ps
Workload power at TT (leakage)    21.12 mW (0.570)            15.10 mW (0.407)            111.04 mW (0.325 own)
Static drop                       0.48%                       0.29%                       1.13%
Coverage, lines / branches        97.1 / 98.1%                100 / 100%                  97.9 / 97.1%
Mutants, all / control            28 of 30 / 19 of 20         28 of 30 / 18 of 20         28 of 30 / 20 of 20
================================  ==========================  ==========================  ==========================

The mutants that survive are those of release 2.0 (segment engine 6, 25 and 105, merge partition
7, 22, 92 and 106, top 13 and 24), since the RTL and the draw did not change.
