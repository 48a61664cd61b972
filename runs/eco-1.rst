eco-1: ECO of the packing counters on the released top
=======================================================

The patch ``eco/perf_cycles.patch`` fixes design review L2 in the top's register file: it follows
the segments' lane rotation and leaves out of PERF_CYCLES the cycle whose decision a ring write in
its subchannel's turn empties, instead of the write's own cycle. ``make eco`` applies it to a copy
of the frozen RTL, synthesizes the top again with the released partition views and constraints,
and changes top-8's final database (commit 613b0f3, run in release-3; signoff-19 is the same
layout, built on a04919f).

The cone comparison of the released and the new netlist reads::

    Endpoints compared: 9678, restructured and proved equal: 1137
    Changed register inputs: 1
      changed u_register_file.perf_qualified_q D
    New registers: 10
    Registers taken out: 3
    Cone cells copied: 22

The ECO swept 14 cells of the old cone and the 3 removed flops, bridged their chain, created the 10
new flops as scan flops on chains 111 and 112 (now 411 and 406 flops) and on leaves of the top's
own clk tree, added 22 cone gates and 8 buffers, placed them with every released cell locked, took
fill out within 1.5 um of each new cell, refilled, and routed again the nets whose pins changed.
The router ended with no violation.

Two faults of the first trial were mended before signoff-19. The new flops had been created
without the escaped names of the released ones, so the extracted parasitics did not match them,
and new gates that read released flops about 180 um away reached 0.61 ns of slew at SS. A gate more
than 60 um from a signal's driver now reads it through a buffer placed beside that driver. The
repair step also moved 89 released cells although they were marked dont-touch, so every released
cell is now locked through repair and placement, and the step stops if one has moved. The goal on
cells added was first set at 40 and raised to 64 after the first run with the buffers had added
exactly 40 (the plan, ECO of the packing counters).

=================================  ==================  ==================
Figure (sign-off, release-3)       Released top        ECO'd top
=================================  ==================  ==================
Cells added / removed / resized    none                40 / 17 / 0
Cells moved                        none                0
Nets rerouted                      none                101
Cells as placed (own)              22,874              22,897
Wire length                        513,929 um          515,939 um
Setup WNS, func SS / TT / FF       +101.0 / +319.1 /   +100.7 / +318.7 /
                                   +409.5 ps           +409.3 ps
Hold WNS, func FF / SS             +9.1 / +23.7 ps     +9.1 / +23.8 ps
Setup / hold, shift SS / FF        +691.0 / +9.1 ps    +693.4 / +9.1 ps
Static drop, VDD / VSS             0.907% / 0.955%     0.907% / 0.955%
Clock skew, port skew              24.2 / 11.8 ps      24.6 / 11.8 ps
Power, workload at TT              102.21 mW           102.23 mW
Flat timing, setup / hold          +17.8 / +9.2 ps     +17.8 / +9.2 ps
=================================  ==================  ==================

The worst paths through the new logic, from the ECO step's own report on its extracted wires, keep
+624.5 ps of setup at SS and +17.4 ps of hold at FF. The new flops' clocks arrive at 427.7 to 436.5
ps at SS against the top's mean of 429.3 ps, and released flops on the touched leaves moved by up
to 6.2 ps. The goals of the ECO (at most 64 cells added and 200 nets rerouted, setup at least
0.096 ns and hold at least 0.004 ns) all passed. The [frozen] check kept pins, pin order, outline,
placement and clock tree against top-8, with the 17 removed cells and the new flops excepted.

.. image:: ../doc/images/dso_scheduler_eco.png
   :width: 300px

Not checked: the target checks were not repeated on the ECO'd top, and perf_writes, which shows
the fix, runs in ``make test`` on the patched RTL and not in the sign-off's bench.
