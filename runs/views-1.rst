views-1: partition views against flat timing
=============================================

Flat timing of flat-5 read the hold slack of the top's block-ack skid registers at +0.8 ps at FF,
while the top with the partition views read +5.9 ps in its final step.
``make boundary-table`` (``scripts/boundary_paths.tcl`` and ``scripts/boundary_table.tcl``) was
written to compare the two readings wherever a path crosses a partition boundary. It ran on the
four-lane layouts of route-14 (both partitions) and top-6, with their views and flat views as built
by the flow of commit 6c87773, to which only the table's scripts, its target, its description in
the layout flow's README and this record were added.
The four sessions and the table took about 32 s with 4 threads.

The views agree with flat timing
--------------------------------

No section of paths across a boundary reads the views more than 1.2 ps above flat timing:

================================  =====  ======  ======  ==========
Section                           Check  Views   Flat    Difference
================================  =====  ======  ======  ==========
Partition outputs to the top      setup  +171.0  +169.8  +1.2
The top to partition inputs       setup  +241.2  +241.5  -0.4
Neighbour links                   setup  +217.7  +300.9  -83.3
Retry lists, merge to the top     setup  +315.2  +315.5  -0.3
Retry lists, the top to segments  setup  +321.4  +321.4  0.0
Releases, segments to the top     setup  +460.6  +461.0  -0.3
Releases, the top to merge        setup  +616.1  +616.1  0.0
Partition outputs to the top      hold   +48.2   +48.4   -0.2
The top to partition inputs       hold   +97.1   +97.1   0.0
Neighbour links                   hold   +169.5  +169.8  -0.3
Retry lists, merge to the top     hold   +48.2   +48.4   -0.2
Retry lists, the top to segments  hold   +113.2  +113.2  0.0
Releases, segments to the top     hold   +57.7   +57.8   -0.1
Releases, the top to merge        hold   +129.3  +129.3  0.0
================================  =====  ======  ======  ==========

Setup is at SS and hold at FF, in ps. The expanded reports agree line by line up to the partition
pin. The merge partition's tap reads 82.4 ps at FF in both, and its retry_data[26] reaches the top's
AO32 at 338.2 ps through the view and at 338.5 ps flat. The views were written one corner a session,
without driving cells and with the tree propagated, so that neither the driving cell nor the slow
corner's clock-to-output enters their arcs. The one large difference goes the safe way: the views'
worst neighbour link (u_segment1 nbr_out[3] into u_segment2) is held by the tied segment number
flat, which no view can see.

The worst path through each of the 2,823 partition pins differs by more than 1.5 ps at 43 inputs at
SS and 4 inputs at FF, none of them near the worst path of its section:

- setup into u_segment2/hold_station[4] reads 9.2 ps lower flat. The top drives hold_station[4],
  [12], [20] and [28] of each segment from one net, and the coupling capacitance between two of
  these port nets inside the segment is then counted at both ends of one net, twice
  (``a capacitor joins two nodes of net hold_station[12] and counts at both``). The views count it
  once for each port, which is the closer figure;
- hold into u_segment1/release_ready reads 2.8 ps lower flat, where an AO32 inside the segment sees
  the port's path and an inner register's path switch together and loses 2.96 ps of delay. The
  view cannot know when the port will switch, so it gives no such credit;
- outputs differ by 1.4 ps at most. At u_segment2/ring_full[2] (1.3 ps of setup) the difference
  lies in the output's wire, whose inner part the views lump into the pin's capacitance. The 1.4 ps
  of hold at u_segment1/nbr_out[3] was not traced.

The difference at the skid registers
------------------------------------

The skid registers capture ba_data straight from the top's pins, so no view lies on their paths.
Both readings give the path the same data arrival and the same capture clock (292.7 ps at FF). They
differ in the register that the input budget counts from: the register nearest the mean clock
arrival over all the registers that the session can see. With the views these are the top's own
3,237 registers, since each partition is a block there, as it is in sign-off. Flat, they are all
46,889, of which the segment engines hold 38,896::

    views  254.86   v input external delay   (reference u_phy_interface.g_command[2].command[36])
    flat   249.89   v input external delay   (reference u_segment1/u_retry.release_sn[11])

The mean arrival over the top's own registers is 439.3 ps at SS and 274.9 ps at FF, and over all
registers 432.8 ps and 270.1 ps, since the top's own registers sit 307.9 ps below their tap at SS
and the partitions' 300.7 to 301.5 ps (the clock report on the same databases). The same choice of
register shifts the top's output budgets further, because CRPR then credits the clock path that the
launching register shares with the reference register. With the views both hang on the top's own tree, and
flat they share only the H-tree root:

=============================  =====  ======  ======  =========================
Top ports                      Check  Views   Flat    CRPR, views / flat
=============================  =====  ======  ======  =========================
Top inputs to the top          setup  +263.2  +271.2  none
Top inputs to the top          hold   +5.8    +0.8    none
The top to top outputs         setup  +181.1  +121.9  60.0 / 5.9 ps
The top to top outputs         hold   +27.2   +7.7    27.1 / 2.9 ps
=============================  =====  ======  ======  =========================

The table lists these rows for comparison, and flags them, but does not fail on them.

Fix
---

None was made. The views are not more optimistic than flat timing by more than 1.2 ps at any
boundary section, so they were not written again, and the table above is both the first and the
last reading. The cause of the skid difference lies in the top's port budgets, outside the views
and the partitions' budgets. Two changes would bring the readings together and were not tried:

- putting the top's own registers at the partitions' insertion below their taps (about 301 ps
  at SS instead of 307.9 ps), which would bring the two means, now 6.5 ps apart at SS and 4.8 ps at
  FF, together for the input budgets;
- a reference for the top's port budgets that shares no clock path with the top's port registers,
  or a margin on the top's port hold of about 20 ps at FF, which covers the CRPR credit.

Not checked
-----------

Shift mode and the typical corner were not compared, and neither reading was compared with
sign-off's own extraction. The two-lane layouts were not run.
