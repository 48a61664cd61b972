route-15 and top-7: the two-lane segment engine and the top around it
=====================================================================

route-15 rebuilt the segment engine from synth-5 (PACKER_LANES = 2, commit db0650e) with
``LAYOUT_THREADS=6``, and top-7 the top around it with 8. The merge partition's inputs did not
change, so route-15's merge partition is route-14's. The floorplan sized the segment engine from
its netlist at the 56% start: 101.63 x 152.28 um, 56.11%, against 109.73 x 164.70 um at four lanes.

The first attempt stopped in detailed routing. The router left 35 violations after 16 rounds, 25 of
them at the north mouth of the channel between the south pair of SRAMs, and extraction then refused
the layout::

    [WARNING DRT-9910] 35 violations are left after 16 rounds; this call does not close the route.
    [ERROR RCX-0577] 47 faults of the layout; no parasitics are kept.

Global placement had put 725 cells into that channel below its mouth, against 527 at four lanes, on
rows 5.8 um wide between the halos, where the pin wires of both SRAM columns run to the mouth. A
partial blockage of 40% over each channel between facing SRAM columns, 4 um beyond their ends, now
keeps the channels sparse in global placement (``sram_channel_density`` in the segment engine's
settings, commit adacf67). Detailed placement lifts it like the pin-edge bands. The segment engine
then routed with no violation.

The top's own registers had sat 307.9 ps below their tap in top-6, against 300.7 to 301.5 ps for
the partitions, and the top alone read 5 ps more hold at its block-ack skid registers than flat
timing (views-1). top-7 aims them 7 ps earlier (commit 0eeab46), and the clock report reads them
300.8 ps below their tap.

=====================================  ============  ============  ============  ============
Figure                                 route-14      route-15      top-6         top-7
                                       segment       segment       top (own)     top (own)
=====================================  ============  ============  ============  ============
Outline                                109.73 x      101.63 x      330.80 x      314.60 x
                                       164.70 um     152.28 um     339.66 um     314.82 um
Cells as placed                        52,889        43,186        20,324        21,623
Cells as routed                        63,664        52,053        22,516        23,202
Setup WNS at SS                        +5.1 ps       +3.6 ps       +137.6 ps     +112.7 ps
Hold WNS at FF                         +9.5 ps       +9.6 ps       +5.9 ps       +8.2 ps
Hold cells, share of area              6.21%         6.41%         7.4%          6.38%
SLVT share of cells                    5.3%          4.8%          8.2%          6.6%
Insertion at SS, alone                 291.9 ps      287.9 ps      n/a           n/a
Router violations                      0             0             0             0
=====================================  ============  ============  ============  ============

With the merge partition at 15,624 cells as placed, the design counts 4 x 43,186 + 15,624 + 21,623
= 209,991 cells as placed, against 247,504 at four lanes and the 112,000 of the requirements.

Flat timing (flat-6, ``runs/flat-6.txt``) met in every mode and corner. The worst setup path ends at
a lane's limit product register inside a segment engine (u_packer.g_lane[0].u_lane.limit_product_high),
and the worst hold at FF on a scan input of the top's PHY interface.

===========  ============  ============
Mode/corner  Worst setup   Worst hold
===========  ============  ============
func SS      +17.8 ps      +21.0 ps
func FF      +380.6 ps     +8.2 ps
shift SS     +484.7 ps     +21.0 ps
shift FF     +863.4 ps     +8.2 ps
===========  ============  ============

The worst neighbour link has 238.9 ps of setup at SS and 172.0 ps of hold at FF, and the worst retry
path from the merge partition to the top's register 314.6 ps and 56.8 ps. The block-ack skid
registers that held by 0.8 ps in flat-5 no longer bind.

The clock report passed all 12 items: taps within 2.8 ps at SS and 3.9 ps at FF, every level 300.0
to 301.4 ps below its tap at SS, the latest flop 491.7 ps below the root, and skew 46.2 ps at SS and
35.2 ps at FF over 40,209 registers.

The boundary table (boundary-1, ``runs/boundary-1.txt``) reads no boundary section of the
partitions more than 0.4 ps optimistic in the top with the views against flat timing, and at most
2.3 ps at one pin (hold at u_segment0/release_ready, which flat timing reads with inputs switching
together). The top's own outputs read 22.5 ps more hold in the top alone than flat, because the
output budget's reference register shares the top's clock tree with the launching register there,
and the common path is credited. That difference lies in the budgets of the top's own ports, which
the hand-off comparison covers (handoff-1), not in the partitions' views.

The scan shift simulation of the final netlists passed 25, 13 and 118 checks, the four-state check
passed, and the target checks passed at every level with every bad case refused. ``signoff run
--only slack,electrical`` passed on both partitions (segment engine +5.5 ps setup, +9.3 ps hold;
merge partition +6.8 ps, +8.7 ps) and on the top (+123.7 ps, +7.1 ps). The full sign-off runs of
these layouts are signoff-15 to signoff-17 (see top-8, where signoff-17 failed the top grid's
static drop) and those of release-2.
