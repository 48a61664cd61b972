Integration notes
=================

The subchannel scheduler (dso_scheduler) is delivered as one hard block for the MAC of the access
point SoC, which holds one instance on its 320 MHz radio. It runs on the core clock clk, signed off
at a 900 MHz grade (1.111 ns) that also covers the mission's 800 MHz, and on the AHB-Lite clock
hclk at 400 MHz, which is asynchronous to clk, and it is built in the ASAP7
PDK. Inside its outline the top places four segment engines in the corners, the acknowledgment merge
partition at the centre and 21 SRAMs in all. Signals are routed on M1 to M7 and the supply mesh on M8
and M9. The outline is 296.03 x 286.74 um (top-11), and the block holds 167,067 cells as placed
(route-18 and top-11).

Every layout figure in these notes names the run that produced it. The ports and their behaviour are
specified in *Ports, formats and registers*, and the reasons behind the floorplan, the clock tree and
the budgets are given in the specification.

Pins
----

Every signal pin lies on the die edge, and each interface has a stretch of edge of its own. Pins on
the north and south edges are on M5 and M7, and pins on the west and east edges on M4 and M6. The
block uses every layer up to M9 over its whole outline, so you cannot route a chip signal across it.

.. list-table::
   :header-rows: 1
   :widths: 8 14 54 8 10

   * - Edge
     - Stretch
     - Ports
     - Pins
     - Layers
   * - North
     - 0.04 to 0.46
     - desc_valid, desc_ready, desc_data
     - 130
     - M5, M7
   * - North
     - 0.54 to 0.96
     - AHB-Lite (hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata),
       hclk, hresetn
     - 92
     - M5, M7
   * - South
     - 0.50
     - clk
     - 1
     - M5
   * - South
     - 0.03 to 0.47
     - rst_n, phy_cca, phy_nav_valid, phy_nav_mask, phy_nav_us, phy_tx_valid
     - 66
     - M5, M7
   * - South
     - 0.53 to 0.97
     - phy_tx_cmd
     - 864
     - M5, M7
   * - West
     - 0.38 to 0.62
     - ba_valid, ba_ready, ba_data, ba_last
     - 67
     - M4, M6
   * - East
     - 0.08 to 0.92
     - scan_en, scan_in, scan_out
     - 235
     - M4, M6

A stretch is given as a fraction of the edge, counted from the west end of the north and south
edges and from the south end of the west and east edges. The block-ack pins sit at the west end of
the channel between segments 0 and 1. VDD and VSS are the straps of the M8 and M9 mesh over the
whole outline (see Power).

The pin placement is made by ``flow/pins.tcl``. It reads the stretches (``pin_regions``) and the
clock pin (``clock_pins``) from ``flow/dso_scheduler.cfg``, places every pin on its tracks and saves
the result as ``build/layout/dso_scheduler/3_pins.odb`` and ``3_pins.def``. The exact place of every
pin is in the LEF abstract of the hand-off.

Clocks
------

=====  ===========  =================  ==========  ==============================================
Clock  Pin          Function mode      Shift mode  Tree
=====  ===========  =================  ==========  ==============================================
clk    South, M5    1.111 ns           10 ns       H-tree on M6 and M7 to six taps, a tree below
                                                   each tap
hclk   North, M5    2.5 ns (400 MHz)   10 ns       Tree of its own for the AHB slave
=====  ===========  =================  ==========  ==============================================

clk enters at the centre of the south edge. A root buffer drives a trunk north to four split
buffers just below the merge partition. One carries the trunk over the merge partition to a bar
that feeds segments 0 and 3, one drives a bar that feeds segments 1 and 2, one drives the clock pin
of the merge partition and one the tap of the top's own registers. Every tap sits at the same depth,
and below its tap every level holds the mean clock arrival of its port registers 300 ps (within
10 ps) after the tap at SS. The tree is timed with 30 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation.

=================================================  ==================  ==================
Insertion (clock report of flat-9)                 SS                  FF
=================================================  ==================  ==================
Root to each of the five partition taps            124.6 to 129.8 ps   83.1 to 86.5 ps
Each level, tap to the mean of its port registers  290.4 to 308.4 ps   not reported
Root to the registers, midway early to late        406.1 to 471.5 ps   247.6 to 299.3 ps
Root to the latest flop (limit 600 ps)             505.4 ps            320.1 ps
Skew over 34,852 registers (limit 100 ps)          65.4 ps             51.8 ps
=================================================  ==================  ==================

The Liberty of the block gives its clk pin the insertion from the pin to the registers at each
corner, as a minimum and a maximum clock tree path. Take that insertion as the latency of the pin
when you build the chip's tree, so that the chip registers that exchange data with the block are
clocked together with the registers inside it, about 430 ps after the clk pin at SS (flat-7). Every
port budget below counts from the mean clock arrival at the block's own registers. Any difference
between the clock of your register at a port and that mean therefore comes out of your share, for
setup and for hold alike.

hclk enters on the north edge next to the AHB-Lite pins and clocks only the AHB slave and its side
of the crossing to clk. Its tree is built by the clock tree builder, not by the H-tree script, and
its insertion is carried by the hclk pin of the Liberty in the same way. No run record lists it.
clk and hclk need no phase relation, because every crossing between them is synchronized inside
the block (the specification, section Resets and modes).

Resets
------

rst_n resets the clk domain and hresetn the hclk domain, both active low. You can assert each one
asynchronously and release it at any time, alone or together with the other, and the two need no
order. Each is synchronized inside the block, so its domain enters and leaves reset at its own clock
edges, and a domain stays in reset for at least two cycles of its clock however short the pulse on
its pin. Keep clk and hclk running while either reset is asserted, because the logic takes its reset
values at clock edges.

At power-up, assert both resets with both clocks running. No SRAM is reset, so after the release
software must write the airtime word of every station before the queue manager offers descriptors.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - rst_n asserted
     - hresetn asserted
   * - desc_ready, ba_ready, phy_tx_valid
     - Held low from clk edge 2 after rst_n falls until edge 8 after it rises. The first descriptor
       and the first block-ack beat are taken at clk edge 9.
     - No effect
   * - ba_data, ba_last
     - After the release, beats are dropped up to and including the first beat with ba_last, and
       are not counted.
     - No effect
   * - phy_tx_cmd
     - Not reset. It is meaningful only while its phy_tx_valid bit is high, and no command leaves
       until a new TXOP is granted.
     - No effect
   * - phy_cca, phy_nav_valid, phy_nav_mask, phy_nav_us
     - Ignored while the domain is in reset
     - No effect
   * - AHB-Lite
     - ID reads answer OKAY. Every other transfer answers ERROR, unless its acknowledge had
       already returned from the clk side.
     - hreadyout is high and hresp OKAY in every cycle that answers no transfer. A transfer sampled
       in reset or up to hclk edge 4 after the release answers ERROR and has no effect.

Edges are counted from the first rising edge after the pin changes. Inside the block each port
closes a cycle before the logic behind it enters reset and opens a cycle after that logic leaves
it, so no port accepts a transfer while the logic behind it is in reset. The full sequence is given
in *Ports, formats and registers*, section Resets.

When rst_n is asserted in mid-traffic, every register of the clk domain returns to its reset value:
configuration, counters, rings, aggregates, the move in progress, the merge pipeline and the time
base. Descriptors already in the rings are lost without being counted, and so is a descriptor or
beat taken at the edge at which its ready falls. A block ack cut by the reset is dropped.
The SRAM contents are kept. After the release, software must write the configuration again and
rewrite the window word of every station that had traffic. The hclk domain keeps running meanwhile,
and a write that answered ERROR during the reset may still have been performed on an SRAM word,
though never in part.

When hresetn is asserted in mid-traffic, the clk domain keeps scheduling with its last
configuration. A transfer whose request had already crossed to the clk side is performed intact
and its response is lost, and any other pending transfer is not performed. The first transfer
sampled after hclk edge 4 is performed normally, with extra wait states until the crossing has
settled.

Port budgets
------------

The block registers every port next to its pins, and every output comes from a register gated only
by the synchronized reset. The budgets count from the mean clock arrival at the block's registers
on the clock of the port. Your share is the input or output delay in the table, and the block takes
the rest of the period less 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 12 12 16

   * - Interface
     - Ports
     - Clock
     - Your share
     - Your minimum
     - Left to the block
   * - Descriptor
     - desc_valid and desc_data in, desc_ready out
     - clk
     - 550 ps
     - 0 ps
     - 531 ps
   * - Block ack
     - ba_valid, ba_data and ba_last in, ba_ready out
     - clk
     - 500 ps
     - 0 ps
     - 581 ps
   * - CCA and NAV
     - phy_cca, phy_nav_valid, phy_nav_mask and phy_nav_us in
     - clk
     - 600 ps
     - 0 ps
     - 481 ps
   * - Transmit commands
     - phy_tx_valid and phy_tx_cmd out
     - clk
     - 625 ps
     - 0 ps
     - 456 ps
   * - AHB-Lite
     - Every AHB-Lite input and output
     - hclk
     - 1.1 ns
     - 0 ps
     - 1.37 ns
   * - Scan chains, function mode
     - scan_in and scan_out of bits 0 to 115
     - clk
     - 444 ps
     - 0 ps
     - 1.75 ns over two cycles
   * - Scan chains, function mode
     - scan_in[116] and scan_out[116]
     - hclk
     - 1.0 ns
     - 0 ps
     - 3.97 ns over two cycles
   * - Shift mode
     - Every port
     - clk or hclk
     - 4.0 ns
     - 0 ps
     - 5.97 ns

At an input, your share is the latest time after the clock edge at which the data may reach the
pin, your launch and wire included. The minimum of 0 ps means that the data must not change at the
pin before that edge. At an output, your share is the time that your path from the pin to your
register may take, wire and setup included, before the next edge. The minimum of 0 ps means that an
output may change right after the edge, so your path from the pin must cover the hold time of your
register and any lateness of its clock against the block.

The thinnest margin at a port is hold at the inputs. In flat timing the worst input, hwdata[31],
meets hold at FF by 10.5 ps (boundary-2) when it changes at the mean arrival of hclk at the block's
registers, so keep to the minimum of 0 ps at every input.

The block closed these budgets in its sign-off with every input driven by a BUFx2_ASAP7_75t_L and
every output loaded with 10 fF, in both modes. The arcs of its Liberty are tables over input slew
and output load, so your own timing with the Liberty uses your real drivers and loads.

rst_n and hresetn reach only the clear and set pins of their synchronizers, which the block times
to within 1.111 ns of each pin with no hold check, so you can drive them from any clock. scan_en is
held constant in each mode (low in function mode, high in shift mode) and is not timed as data.

Budgeting the outputs
~~~~~~~~~~~~~~~~~~~~~

Budget your paths from the block's outputs against the clock-to-output arcs of its Liberty, timed
from the clk or hclk pin with the block's derates on cell delays (see Hand-off views). The block
leaves you at least the share in the table above at every output. The arcs tell you how much it
leaves you beyond that share, and so does flat timing of the block, which you cannot load into your
own timing but which agrees with the arcs. The slack that the block's own timing reads at its
outputs overstates that margin, so never budget against it.

The readings differ in the clock path that they credit. An output budget counts from the block's
register nearest the mean clock arrival, and the timer credits the clock path that this register
shares with the launching register. The block's own steps and its sign-off time the top with its
partitions as timing views, so that register is one of the top's own. It shares the top's own tree
with every clk output register at least down to the first buffer below the pad stages, and the timer
credits 36.2 ps at SS and 21.7 to 31.5 ps at FF. Flat, the register lies in a partition and shares
only the H-tree's root buffer, which gives 5.9 ps at SS and 2.9 ps at FF. Your own register shares
no more with the block's output registers than your tree up to the block's clock pin, and the
Liberty's arcs, which start at that pin, leave exactly that credit to your timer. On the layouts of
route-15 and top-8 the arcs agree with flat timing to within 1.3 ps at every output interface, each
time on the pessimistic side (handoff-2).

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 20 22

   * - Interface
     - Ports
     - Liberty, latest at SS / earliest at FF
     - Flat, setup at SS / hold at FF
     - Top alone, setup at SS / hold at FF
   * - Descriptor
     - desc_ready
     - 917.1 / 324.7 ps
     - +144.6 / +37.5 ps
     - +175.5 / +67.0 ps
   * - Block ack
     - ba_ready
     - 797.0 / 348.2 ps
     - +313.9 / +61.1 ps
     - +344.8 / +80.7 ps
   * - Transmit commands
     - phy_tx_valid, phy_tx_cmd
     - 823.4 / 308.3 ps
     - +163.2 / +21.1 ps
     - +194.1 / +40.7 ps
   * - AHB-Lite
     - hreadyout, hresp, hrdata
     - 286.1 / 99.3 ps
     - +1,167.5 / +39.0 ps
     - +1,167.5 / +39.0 ps

The Liberty columns give the clock to output from the clock pin with no port delay (handoff-2). The
slacks are those of the worst path of each interface against the budgets above, in the functional
mode with the block's uncertainty and 5% on-chip variation. The worst of each slack column, +144.6
and +21.1 ps flat against +175.5 and +39.0 ps in the top alone, are those of boundary-2. The slacks
of each interface were timed again on the same databases, those of release-2, in the two sessions
that the boundary table uses (outputs-1, ``make output-ports``). At every clk output the top alone reads setup 30.9 ps better than flat
timing and hold 19.6 ps better (29.5 ps at desc_ready), nearly all of it the credit above.
Boundary-2 gives a difference of 17.9 ps for hold because it sets the worst path of the top alone,
an AHB-Lite output, against the worst flat path, a transmit command. Path by path the difference is
larger. hclk clocks no register outside the top, so both readings of the AHB-Lite outputs count from
the same register and agree.

At the transmit commands, for example, your path from the pins to your registers may take its 625 ps
share and 163.2 ps more at SS, and phy_tx_valid holds 21.1 ps past your hold minimum at FF. The top
alone would promise 194.1 and 40.7 ps.
Scan
----

Every flop is a scan flop except the four reset synchronizer flops (two DFFASRHQNx1 for each
reset), which stand outside the chains. scan_en selects the scan input of every flop and is also
the test enable of every clock gate. Hold it low in function mode, where scan_in may change freely
without reaching any flop.

==========  ==============  ===================  =====
Scan bits   Level           Chains               Clock
==========  ==============  ===================  =====
0 to 95     segment_engine  24 for each segment  clk
96 to 107   ack_merge       12                   clk
108 to 115  dso_scheduler   8                    clk
116         dso_scheduler   1                    hclk
==========  ==============  ===================  =====

The segment chains run from segment 0 to segment 3. Chains shift at 100 MHz on both clocks, so you
must pulse hclk together with clk during shift to move bit 116. Hold rst_n and hresetn high
throughout shift, since shift mode is timed and simulated with both resets inactive. No chain mixes
clocks or crosses between levels, and each holds at most 512 flops. The longest, in the top,
holds 406 flops (top-11). The SRAMs are not in the chains.

Power
-----

The top grid is a mesh of VDD and VSS straps on M8 and M9, 2.0 um wide at a pitch of 10.8 um for
each rail, so the straps of the two rails alternate every 5.4 um. The LEF abstract gives these
straps as the supply pins of the block. Straps on M7 and M6 at half that pitch (5.4 um for each
rail) and on M5 at 10.8 um carry the supply down to the M5 supply pins of the partitions, which
have M1 rails and M5 straps of their own.

The static IR analysis fed the top grid from 16 um micro-bumps on a 43.2 um grid for each rail, the
VSS grid offset by half a pitch in both directions, 30.5 um between neighbouring bumps. On the die
of top-9 these are 49 VDD bumps (7 x 7) and 36 VSS bumps (6 x 6), the first VDD bump centred
10.8 um from the west and south edges and the first VSS bump at 32.4 um. Each bump feeds every M9 strap of its rail that it
overlaps. ``scripts/bump_sources.py`` writes these feed points into
``signoff/dso_scheduler.bumps.toml`` from the final DEF of the top (``make bump-sources``). If your
bumps stand elsewhere, run the analysis again with your own feed points.

The limit of 2.5% static drop on each rail is shared between the levels, because a cell inside a
partition sees the drop of the top grid and of its own partition grid in series. The budget starts
at the bumps, so the drop in your package and bumps comes on top of it.

=================================================  =====  ==================
Level                                              Share  Measured
=================================================  =====  ==================
Top grid, from the bumps to the partitions         1.5%   0.72% (signoff-36)
Segment engine grid, from its M5 pins to a cell    1.0%   0.47% (signoff-34)
Merge partition grid, from its M5 pins to a cell   1.0%   0.18% (signoff-35)
Total on each rail                                 2.5%
=================================================  =====  ==================

The SRAMs are taken at an estimated 1.2 mW for each 256x64, 2.0 mW for each 256x128 and 0.8 mW for
each 256x32, 26.0 mW for all 21. Cell power comes from the activity of the workload run of the
testbench at the typical corner, at the 900 MHz grade (1.111 ns). Each SRAM is clocked only in
cycles with an access, and the SRAM model charges its clock pin on each edge that it sees, so the
block draws 63.6 mW, 11.8 mW in each segment engine and 9.5 mW in the merge partition
(signoff-34 to signoff-36). Because it rests on the estimated SRAM power and on the SRAM model's
clock energy, this figure is an estimate too: with the SRAMs' Liberty power taken out it was
56.8 mW in release 4.0 (this was not measured again), and a compiled SRAM's clock power when
deselected should be added to it.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final databases of all three
levels, and brings those databases and the flat views up to date first. LEVEL stands for
dso_scheduler, segment_engine and ack_merge.

The counter fix of release 1.1 is now part of the RTL. Release 1.1 carried it as an ECO on
release 1.0's routed top, and that ECO stage was removed, because its base, release 1.0's routed
top, is replaced in release 2.0. A later change that must keep a routed database needs an ECO
written against that database. To rebuild the views of release 1.0 or release 1.1, check out
commit ac2637d or commit 613b0f3 and run ``make signoff`` there. Release 1.0's views are then in
``build/handoff/`` and release 1.1's in ``build/handoff_eco/``. The ECO of release 1.1 changed no
port, pin, outline or partition, and the block's timing views at its ports moved by at most 0.1 ps
(handoff-3 of release-3, against release 1.0's table in the same run).

==========================  ====================================================================
File                        Contents
==========================  ====================================================================
``LEVEL.gds``               Final layout of each level as streamed by the flow, the block with
                            both partitions merged. The SRAMs are empty cells, because the kit
                            has no layout for them.
``dso_scheduler.lef``       Abstract of the block, with its signal pins, obstructions on M1 to
                            M7 and supply pins on M8 and M9
``LEVEL_SS.lib`` (TT, FF)   Timing views of the block and of both partitions. The block's are
                            written one corner at a time, with the clock propagated through the
                            built tree on extracted wires.
``LEVEL.v``                 Final netlist of each level
``dso_scheduler.hier.v``    The three final netlists joined, one module each
``LEVEL.spef``              Parasitics of each level from the final extraction. The kit has
                            one set of extraction rules, which the flow and the sign-off read at
                            SS, TT and FF alike.
``LEVEL.func.sdc`` (shift)  Constraints of each level and mode, the partitions' with their port
                            budgets, resolved so that each file reads alone
``liberty_vs_flat.txt``     The block's SS and FF views against flat timing at its ports
``MANIFEST.txt``            Every file with its size, checksum, source and whether it is an
                            estimate, and the commit and source databases it was written from
==========================  ====================================================================

The SRAMs have a typical timing view only, derated by 10% at every corner, and their power is an
estimate, so every view and figure that rests on them is an estimate as well. The manifest marks
these files.

The timing views keep the 5% on-chip variation derates in their setup and hold arcs, but leave
them out of their clock-to-output arcs (handoff-1). Time the views with the early and late derates
of the block's constraints (0.95 and 1.05) on cell delays, as the top times its partitions' views.
Without them, every clock-to-output arc reads about 5% short at SS and 5% long at FF, which is
optimistic for setup and for hold at your registers.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing reads the final netlist and extracted parasitics of every level and times the whole
block in both modes at SS and FF (``make flat-timing``). In flat-9 it met everywhere, with a worst
setup slack of +23.6 ps at SS and a worst hold slack of +7.6 ps at FF.

The boundary table of boundary-4 sets the partition views in the top against flat timing on every
path between levels. No section of it reads the views optimistic by 0.1 ps or more, and no single
partition pin more than 6.3 ps in setup at SS (13 pins over 1.5 ps, each with over 300 ps of slack)
or 2.8 ps in hold at FF (boundary-3 of release 2.0: 0.1 and 2.8 ps).

The 13 pins are bit 6 of hold_station (pins 6, 14, 22 and 30 of each segment), which the top drives
from one net in each segment. Inside the segment the port nets of pins 14 and 22 run side by side
with 0.25 fF of coupling between them. The segment's view counts that coupling once in the
capacitance of each of the two pins, 0.50 fF on the top's net. Flat timing reads the two port nets
as two entries of the segment's parasitics that now lie on one net, and counts each capacitor at
both of its ends for each entry, 1.01 fF. The difference therefore lies in the flat reading, and the
views are not optimistic for setup at these pins (boundary-5). Because both plates carry the same
signal, the real load is below either reading. Against a reading without that coupling the views
read hold at FF up to 2.4 ps better, at pins that meet hold by at least 108 ps, which is the largest
optimism that this cause gives on these layouts. Only pins that the top ties together can show it,
and in this block those are the hold_station pins.

The port table (``liberty_vs_flat.txt``) sets the block's SS and FF views against flat timing of
the same layouts at the data ports of each interface, setup at SS and hold at FF. On the layouts of
route-18 and top-11, with the derates applied, the views agree with flat timing to within 0.8 ps at
every interface, each time on the pessimistic side (release-6, kept in the run records as
handoff-5). On those of route-17 and top-9 they agreed within 1.1 ps (handoff-4).

The top's own timing, with the partitions as views, reads the block's output ports better than
flat timing does. Budgeting the outputs, under Port budgets, gives the figures and says which of
them to budget against.

Limits on software and neighbours
---------------------------------

The scoreboard of the merge partition assumes that the originator keeps the recipient within half
the sequence space (2,048) of the window start. The block sends no block-ack request after it drops
MPDUs. If a long run of dropped MPDUs never reaches the recipient, its window
can fall more than 2,048 behind, its next block ack then looks ahead of the window, and the window
start moves back past live MPDUs. The block cannot tell this case apart, so your MAC must keep the
recipient inside that range (*Design review*, row M1, which is open).

PACKER_LANES is 2 as of commit db0650e. Each segment then packs at most two descriptors a cycle,
its lanes serving its four subchannels in turn, and the block packs at most 8 descriptors a cycle
over the sixteen subchannels. The workload run is held to at least 0.97 descriptors a cycle for
each lane, 7.76 a cycle over the block. The descriptor port itself takes at most one descriptor a
cycle.

The other rules that bind software and the neighbouring units, such as the transmit commands having
no back-pressure, a full ring stopping every descriptor behind it and one station move at a time,
are given in *Ports, formats and registers*.
