handoff-1: hand-off views of route-14 and top-6 against flat timing
===================================================================

``make handoff`` ran on the four-lane layouts of route-14 (both partitions) and top-6 (the top), in a
copy of their build folder, from a checkout of commit db0650e with the hand-off rules and scripts as
local changes. The scripts read only the final databases, their SPEF and views, and the constraints,
which are the same files that built those layouts. With the flat views already built it took between
1 minute 19 seconds and 1 minute 38 seconds in four runs on 4 threads. Building the three flat views
adds 9 seconds.

The first comparison timed the top's SS and FF views with no derate. Every output row then missed flat
timing by about 5%, short at SS and long at FF, while every input row agreed to 0.1 ps::

    Descriptor output, setup at SS: 778.3 ps at desc_ready       (flat 816.3 ps)
    Descriptor output, hold at FF: 341.4 ps at desc_ready        (flat 324.5 ps)

In the session that wrote the SS view, desc_ready with no load arrived 798.1 ps after the clock
edge with the constraints' 5% derates and 760.1 ps without them. The view's late arc at that load is
761.0 ps and its early arc 553.8 ps, which is the early arrival without derates to the tenth. The
views therefore keep the derates in their setup and hold arcs but leave them out of their
clock-to-output arcs. The merge partition's SS view reads the same way. Its ba_valid setup and hold
arcs (4.91 and 109.64 ps) are the derated figures of its own layout, and its ba_ready clock to
output (491.99 and 460.63 ps) lies within 0.3 ps of the figures without derates. The top times its
partitions' views with the constraints' global derates, which act on cell delays and not on checks,
so the views are read consistently there. The comparison now times the top's views that way, and the
manifest tells the integrator to do the same.

==========================  ===========  ===========  ===========
Clock to output             View, no     View,        Flat
                            derate       derated
==========================  ===========  ===========  ===========
desc_ready, latest at SS    778.3 ps     817.3 ps     816.3 ps
ba_ready, latest at SS      795.6 ps     835.3 ps     834.9 ps
phy_tx, latest at SS        826.3 ps     867.6 ps     867.0 ps
AHB-Lite, latest at SS      295.1 ps     309.8 ps     309.7 ps
desc_ready, earliest at FF  341.4 ps     324.3 ps     324.5 ps
ba_ready, earliest at FF    384.0 ps     364.8 ps     364.9 ps
phy_tx, earliest at FF      313.7 ps     298.0 ps     298.1 ps
AHB-Lite, earliest at FF    105.0 ps     99.8 ps      99.8 ps
==========================  ===========  ===========  ===========

The table of ``build/handoff/liberty_vs_flat.txt``, in ps, with every port delay at zero against the
clock edge at the clock pin (setup or hold time for inputs, clock to output for outputs):

==================  =========  =====  =======  =======  ==========  =======  =======  ==========
Interface           Direction  Clock  SS view  SS flat  Difference  FF view  FF flat  Difference
==================  =========  =====  =======  =======  ==========  =======  =======  ==========
Descriptor          input      clk      -60.5    -60.5        +0.0    228.4    228.4        +0.0
Descriptor          output     clk      817.3    816.3        +1.0    324.3    324.5        -0.2
Block ack           input      clk     -111.3   -111.3        +0.0    255.4    255.4        +0.0
Block ack           output     clk      835.3    834.9        +0.5    364.8    364.9        -0.2
CCA and NAV         input      clk     -167.9   -167.9        +0.0    228.7    228.7        +0.0
Transmit commands   output     clk      867.6    867.0        +0.6    298.0    298.1        +0.0
AHB-Lite            input      hclk     567.1    567.1        +0.0     22.6     22.6        +0.0
AHB-Lite            output     hclk     309.8    309.7        +0.1     99.8     99.8        +0.0
==================  =========  =====  =======  =======  ==========  =======  =======  ==========

No row is an estimate: every worst path runs between a port and a register or clock gate of the top,
and no port of any level reaches an SRAM. The views err by at most 1.0 ps, each time on the
pessimistic side. The worst setup path of the block-ack inputs ends at the enable of a clock gate in
the block-ack slice, and the worst output paths at SS start at the registered reset copies that gate
the ports (u_core_reset_2ff, and u_bus_reset_2ff for AHB-Lite).

The rest of the hand-off:

- The abstract command blocked M1 to M9 over the die and 23 nm past it, gave VDD and VSS their M9
  straps and the ends of M5 and M6 straps at the die edge, and left M8 out. The script drew both
  supplies from their 31 and 32 M8 straps and 30 and 31 M9 straps, kept the obstructions on M1 to M7
  inside the die, and found no signal routed on M8 or M9. KLayout read the abstract back with 1,455
  signal pins on M4 to M7.
- Every resolved constraint file, read alone, gave the timer exactly the constraints of its original.
- The hierarchical netlist linked with the cell and SRAM views alone, 297,345 instances, each
  segment engine with 63,668 cells and the merge partition with 20,150.
- The 216 scan ports of the top are the only ports whose arcs pass a partition's view.
- The GDS of every level leaves its SRAMs as empty cells, which the manifest marks as estimates.

Each check was seen to fail once on a bad input: a figure file without the block-ack output row at
FF (the table stopped, naming the row), a resolved segment engine file with another register of the
same bank as reference (the constraints differed from line 14 on), the segment engine's database as
the source of an abstract (no M8 strap for VDD), a netlist set with the segment engine in place of
the merge partition (module defined twice) and one whose merge partition had no module of that name
(a master neither module nor cell), and a stray file in the hand-off folder.

Not checked
-----------

The TT view of the top was not compared with flat timing, nor the partitions' views beyond the two
ports of the merge partition above. The comparison covers the data ports of the five interfaces, not
the scan, reset and clock ports. The views leave out path exceptions with ``-through`` or ``-to``,
so the functional multicycle paths to scan_out and the bounds on the crossings are not in them. The
abstract carries no antenna figures, and no router of another flow has placed it. The GDS holds no
layout for the SRAMs, since the kit has none.
