top-19: the top of release 4.1
==============================

top-14 to top-19 lay out the top with the RTL of release 4.1 (the coordinator's refresh mask, the
top's clk reset held with the segment logic, the held hclk view of the clk reset, the bridge that
arms only after hclk has seen the reset, and the stopped time base) around the partitions of
route-20, whose RTL did not change. The partitions were rebuilt on this machine from unchanged
inputs, with the same final figures as route-20 (41,427 and 20,871 cells, 5,846.6 and 3,169.9
um2, 8.02% and 9.33% hold buffers). Synthesis gives the top 11,360 cells of its own, against
10,897 in release 4.0, with 24 um2 more area (1,659.8 um2): 312 more cells in the register file,
whose flops did not change, 115 in the coordinator, with 18 more flops, and 7 more flops among the
top's own reset registers.

Hold under the goal
-------------------

top-14, with the flow of release 4.0, read hold at +4.97 ps at FF on its extracted wires, under the
top's hold goal of 5 ps, at a scan input of the retry router::

    Endpoint: u_retry_router.segment_data[10]$_DFFE_PP_
    u_retry_router.segment_data[14]$_DFFE_PP_/QN ... segment_data[10]/SI    4.972   slack (MET)

The top repaired hold only on the global routes, to 5 ps. A margin of 8 ps there gave +4.92 ps
(top-15) and one of 12 ps gave +4.50 ps (top-16), at scan_in[111] into the same unit, each time
on another path: the global routes read some of these paths 4 to 8 ps better than the extracted
wires. top-17 repairs hold again on the extracted wires after the first detailed route, in both
modes, to 6 ps, with the fill taken out and placed again and the changed nets routed again, as the
partitions do.

Insertion outside its window
----------------------------

The clock report then read the top's own port registers 288.8 ps below their tap at SS (top-17),
1.2 ps under the window of 300 +- 10 ps. The H-tree step adds pad stages of about 24 ps each and
sized only the last one, which left the placement estimate 4.2 ps under its aim in top-17 and 7.1 ps
over it in top-18, whose estimate shift of -13.5 ps (between the 17 ps of top-13 and the 10 ps of
top-17) read 311.0 ps. top-19 sizes the last two pad stages together and lands the estimate at
286.5 ps, on its aim, and the clock report reads 302.2 ps.

Results
-------

=======  ===============================  =========  ========  ===========  ===========  =========
Run      Change                           Setup SS   Hold FF   Hold cells   Insertion    Cells
=======  ===============================  =========  ========  ===========  ===========  =========
top-13   release 4.0                      +75.6 ps   +8.2 ps   2,016        in window    22,727
top-14   RTL of release 4.1               +69.8 ps   +4.97 ps  2,918        not run      23,457
top-15   hold margin 8 ps                 +69.1 ps   +4.92 ps  2,928        not run      23,467
top-16   hold margin 12 ps                +72.2 ps   +4.50 ps  3,033        not run      23,572
top-17   hold repair on extracted wires   +69.8 ps   +9.7 ps   3,206        288.8 ps     23,745
top-18   estimate shift -13.5 ps          +62.7 ps   +9.8 ps   4,306        311.0 ps     24,832
top-19   last two pad stages sized        +68.7 ps   +9.6 ps   3,223        302.2 ps     23,742
=======  ===============================  =========  ========  ===========  ===========  =========

Figures are the top's own on its extracted wires (reports/final.txt), with cells as routed. top-18's
late insertion put the top's registers behind the partitions' and cost 1,100 hold cells, which
top-19 gives back. top-19's hold cells take 6.99% of its cell area (202.5 of 2,897.5 um2), its
SLVT cells 6.2%, and it routed with 0 violations after the hold repair.

On top-19 the project's checks pass: flat timing (flat-12, setup +20.3 ps at SS, hold +8.1 ps at FF,
every mode and corner judged, and the bad constraints refused), the clock report (62 of 62, the bad
database refused), the boundary table (boundary-7, no boundary section more than 1.5 ps
optimistic), and the target and cell checks. A run of top-17 again from its commit's settings gave
a byte-identical DEF.

Sign-off
--------

The partitions' sign-off runs at the release bars (signoff-34 and signoff-35, 29 checks passed each)
and the top's run with ``--record`` (signoff-36, 29 passed) ended in SIGNOFF PASS::

    SIGNOFF PASS segment_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ack_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dso_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================  ==================  ==================
Figure                         segment_engine      ack_merge           dso_scheduler
=============================  ==================  ==================  ==================
Setup WNS, SS / TT             +17.2 / +115.2 ps   +20.1 / +125.4 ps   +70.3 / +245.4 ps
Hold WNS, FF                   +7.0 ps             +10.3 ps            +9.6 ps
Static drop, worst rail        0.47%               0.18%               0.72%
Power, workload at TT          11.75 mW            9.54 mW             63.56 mW
Coverage, lines / branches     97.1% / 97.8%       100% / 98.3%        97.8% / 96.6%
Mutants caught, all / control  28 / 19             28 / 18             27 / 20
Cells at synthesis             30,106              14,634              11,360
=============================  ==================  ==================  ==================

The power figures are estimates, since they rest on the SRAM model, and the top's counts every
level. The partitions' power moved from release 4.0's 11.73 and 9.40 mW because the bench now
drives them through the top of release 4.1. The top's draw leaves three survivors: 13 and 24, as in
release 4.0, and 27, bit 1 of core_up_delay stuck at 1, which removes the bridge's two cycles of
arming delay after core_up rises. That delay is margin for the resolution time of the request and
echo synchronizers, and a simulation without metastability cannot show its loss.
