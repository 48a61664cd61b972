route-17: the segment engine and the top at their release 2.0 outlines
=====================================================================

route-17 is ``make -j2 partitions LAYOUT_THREADS=6`` and then ``make final-dso_scheduler
LAYOUT_THREADS=8`` on commit 72b51c5, the RTL of synth-9, with the thread counts that the release
run pins. The segment engine was laid out again from the netlist of synth-9 (29,926 cells), and the
top (top-9) around it. The merge partition was rebuilt from the same RTL and scripts as release
1.0, and its final DEF, SPEF, LEF and the three timing views are byte-identical to those that
commit 613b0f3 builds on this machine (``make final-ack_merge views-ack_merge`` in a checkout of
it, compared with cmp). The two GDS files differ only in the dates of their structure records,
and strmcmp finds no difference in them. flat-8 and boundary-3 are flat timing, the clock report,
the boundary table and the target checks on these layouts.

The segment engine's outline comes from the 56% start, 1.5:1, with the SRAM pairs on the west edge
and the pins on the east edge placed by the same scripts as release 1.1. Its macros, pins and grid
follow the outline. Global routing had no overflow (0 at the first and last pass) and setup of
+9.7 ps at SS before detailed routing, so the run went on to GDS without a change. The top is built
round the placed partitions, 6 um channels and a 2.16 um die margin, so it shrinks with them. Its
H-tree is derived from the partitions' clock pins, with the root at the south centre of the die.

==================================  ====================  ====================
Segment engine                      route-15 (rel. 1.1)   route-17
==================================  ====================  ====================
Cells at synthesis                  40,739 (synth-5)      29,926 (synth-9)
Cells as placed (before the tree)   43,186                32,426
Cells as routed, without taps/fill  52,053                41,240
Cell area as routed                 7,368.9 um2           5,842.7 um2
Outline                             101.63 x 152.28 um    92.23 x 138.24 um
Die area                            15,476 um2            12,750 um2
Start utilization                   56.11%                56.07%
Setup WNS, SS / FF                  +3.6 / n/a ps         +6.6 / +174.8 ps
Hold WNS, SS / FF                   n/a / +9.6 ps         +27.4 / +9.7 ps
Hold buffers, share of cell area    6.41%                 7.91%
SLVT share of cells                 4.8%                  5.55%
Insertion, port skew at SS          n/a                   295.7 ps, 21.1 ps
Overflow, router violations         0, 0                  0, 0
==================================  ====================  ====================

==================================  ====================  ====================
Top (own cells)                     top-8 (rel. 1.0/1.1)  top-9
==================================  ====================  ====================
Die                                 314.60 x 314.82 um    295.81 x 286.74 um
Die area                            99,044 um2            84,821 um2
Cells as placed (before the tree)   21,926                21,660
Cells as routed                     22,874                22,843
Cell area as routed                 3,056 um2             3,009.8 um2
Setup WNS, SS / FF                  +86.6 / n/a ps        +139.7 / +398.4 ps
Hold WNS, SS / FF                   n/a / +8.0 ps         +10.3 / +6.7 ps
Hold buffers, share of cell area    5.49%                 6.42%
SLVT share of cells                 7.0%                  8.59%
Tap arrivals at SS (layout report)  n/a                   1.6 ps spread
Channels between partitions         6 um                  5.93 to 6.02 um
==================================  ====================  ====================

Flat timing and the clock report across the hierarchy (flat-8, runs/flat-8.txt):

==================================  ====================  ====================
Figure                              flat-7                flat-8
==================================  ====================  ====================
Setup, worst over modes, SS         +17.8 ps              +51.5 ps
Hold, worst over modes, FF          +9.2 ps               +8.4 ps
Neighbour links, setup SS / hold FF +290.9 / +243.9 ps    +377.2 / +162.9 ps
Retry paths, setup SS / hold FF     +444.2 / +48.4 ps     +333.3 / +71.0 ps
Root to the latest flop, SS         490.7 ps              490.5 ps
Skew, SS / FF                       43.7 / 37.0 ps        46.3 / 36.3 ps
Tap arrivals, SS / FF               5.4 / 3.0 ps          2.7 / 3.7 ps
Each level below its tap, SS        299.6 to 301.0 ps     299.9 to 306.7 ps
==================================  ====================  ====================

The boundary table (runs/boundary-3.txt) finds the partitions' views at most 0.1 ps optimistic
against flat timing on any boundary section, and at most 2.8 ps at a single pin (hold at FF at
u_segment0/end_valid, +96.4 against +93.5 ps, one of 4 input pins over 1.5 ps). The target checks pass on every level: the
floorplan and scan targets (outline 1.499:1, 56.07%, 24 chains of at most 280 flops in the segment
engine, 9 top chains of at most 406 flops, channels at most 6.02 um), the SLVT share and the hold
buffer share. ``make bump-sources`` on top-9 gave 49 VDD and 36 VSS bumps for the smaller die.

The sign-off command was run on an earlier layout of the same scripts (the segment engine of
route-16 and the top around it, commit 9d3bc1d): every check of both levels passed except the
segment engine's cell goal (30,384 cells, since met by synth-9) and the record of figures, which
moved with the new outline, and the top's check of its levels, whose partition runs had gone to
another output folder. The sign-off runs of route-17 and top-9 are signoff-20 to signoff-22.
