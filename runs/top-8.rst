top-8: static drop at the two-lane segment engines, and the top's M6 and M7 straps
===================================================================================

Sign-off runs with ``--record`` on route-15 and top-7 wrote the two-lane figures into
runs/signoff.csv. The segment engine (signoff-15) and the merge partition (signoff-16) ended in
SIGNOFF PASS. The top (signoff-17) passed 28 checks and failed one::

    FAIL  ir           1 of 2 items passed, 369 s
            fail drop/VDD: 1.6444 % (at most 1.5), 11.5 mV at u_segment2 (261.414, 78.3)

The top grid's share of the static drop is 1.5% (the plan, Power). top-6 had read 1.41% at four
lanes. The two-lane segment engine draws about the same power (19.4 mW against 20.1 mW in the
workload) from 14% less area, and the die has 49 bumps a rail instead of 64.

Two trials with ``signoff run --only ir`` on the same layout, changing only the bump feed points,
showed that the bumps were not the cause:

========================================  ============  ============
Bump feed points, ``--only ir``           VDD drop      VSS drop
========================================  ============  ============
43.2 um grid, as in top-6 (signoff-17)    1.644%        passed
43.2 um grid, centred on the die          1.644%        passed
32.4 um grid, 81 bumps a rail             1.620%        passed
========================================  ============  ============

The drop therefore lay between the M8 mesh and the partitions' M5 pins. Each partition's power
enters the top grid at its M5 pins through V5 cuts where the top's M6 straps cross them, and the
M6 and M7 straps (0.288 and 0.544 um, at 0.38 and 0.40 ohm a square) carry it sideways from the
M7 to M8 vias, every 10.8 um. top-8 places the M6 and M7 straps at 5.4 um for each rail, which
doubles both the crossings with the partitions' pins and the sideways paths (commit 2158cbb).
Nothing else changed, and the layout was rebuilt from the floorplan at 8 threads.

=====================================  ============  ============
Figure                                 top-7         top-8
=====================================  ============  ============
Static drop, VDD                       1.644%        0.907%
Static drop, VSS                       under 1.5%    0.955%
Setup WNS at SS (own cells)            +112.7 ps     +86.6 ps
Hold WNS at FF                         +8.2 ps       +8.0 ps
Cells as routed                        23,202        22,874
Hold cells, share of area              6.38%         5.49%
Router violations                      0             0
=====================================  ============  ============

The drop figures of top-8 are those of its full sign-off run (signoff-18, SIGNOFF PASS), whose
workload activity comes from the gate-level run. An ``--only ir`` trial on the same layout before it
read 0.83% and 0.73%, with the worst points in the top's own cells. In signoff-18 the worst VDD
point is still at u_segment2 and the worst VSS point at u_segment0, both well inside the top's 1.5%. On top-8 flat timing (flat-7, ``runs/flat-7.txt``) meets in
every mode and corner, +17.8 ps setup at SS and +9.2 ps hold at FF. The clock report passes 12 of
12: taps within 5.4 ps at SS and 3.0 ps at FF, every level 299.6 to 301.0 ps below its tap, the
latest flop 490.7 ps from the root, skew 43.7 ps at SS and 37.0 ps at FF. The boundary table
(boundary-2, ``runs/boundary-2.txt``) reads no partition boundary more than 0.2 ps optimistic in
the top with the views, and at most 2.3 ps at one pin.
