Runs
====

Each row is one run of the flow on the full design.
Timing is at SS in the functional mode, in ps.
After synthesis it is the synthesis timer's worst path with ideal clocks and wires estimated by fan-out, and hold is not timed there.
After global placement it is the placer's timing-driven report with estimated parasitics.
After detailed placement it is the timer's report on the repaired and legalized design, also with estimated parasitics.
Cells and area are as the stage's own report counts them: after synthesis the standard cells alone, after placement the count of the layout's report.
A run that decided something has a record of its own beside this table.

==========  ===================  ==================  ======  =======  =====  ========  ===  ==========  =====
Run         Level                Stage               WNS     TNS      Hold   Overflow  DRC  Area (um2)  Cells
==========  ===================  ==================  ======  =======  =====  ========  ===  ==========  =====
synth-1     segment_engine       synthesis           -151.5  -136486  n/a    n/a       n/a  10281       55484
synth-1     ack_merge            synthesis           +121.6  0        n/a    n/a       n/a  5406        14008
synth-1     dso_scheduler (own)  synthesis           -10.8   -61      n/a    n/a       n/a  2695        11691
place-1     segment_engine       global placement    -219.4  -12999   n/a    0.099     n/a  11395       n/a
synth-2     segment_engine       synthesis           -68.2   -1578    n/a    n/a       n/a  9819        49396
synth-2     ack_merge            synthesis           +121.6  0        n/a    n/a       n/a  5406        14008
synth-2     dso_scheduler (own)  synthesis           -10.8   -61      n/a    n/a       n/a  2695        11691
early-1     ack_merge            detailed placement  +130.3  0        n/a    0.0995    n/a  5924        14863
place-3     dso_scheduler (own)  detailed placement  -383.4  -30934   n/a    0.099     n/a  83771       19726
place-4     segment_engine       detailed placement  +36.0   0        n/a    0.099     n/a  10847       51655
place-4     ack_merge            detailed placement  +130.0  0        n/a    0.099     n/a  5922        14836
place-4     dso_scheduler (own)  detailed placement  -554.0  -12009   n/a    0.099     n/a  84717       19475
clock-1     dso_scheduler (own)  clock tree          +99.7   0        +4.9   n/a       n/a  n/a         n/a
clock-1     dso_scheduler (own)  detailed route      +85.1   0        +16.4  n/a       0    3112        23620
clock-1     flat, all levels     flat timing         -0.5    -0.5     -39.7  n/a       n/a  n/a         n/a
route-1     segment_engine       detailed route      -301.5  -74062   +8.3   0         0    n/a         n/a
route-1     ack_merge            detailed route      -75.6   -5771    +9.6   0         0    n/a         n/a
route-2     segment_engine       final               -118.4  -14582   +6.8   0         0    9366        65949
route-2     ack_merge            final               -85.9   -4538    +8.9   0         0    3209        20465
route-3     segment_engine       final               -114.5  -18784   +2.5   0         0    9047        62957
route-3     ack_merge            final               -24.7   -942     +6.1   0         0    3271        20973
route-4     ack_merge            final               -19.4   -242     +1.5   0         0    3257        20879
route-5     ack_merge            final               -34.2   -1099    -1.3   0         0    3245        20727
route-6     ack_merge            final               -109.6  -11158   +17.1  0         0    3411        22751
route-7     ack_merge            final               -74.3   -4058    +9.8   0         0    3249        20775
route-7     segment_engine       final               -154.9  -36342   +9.7   0         0    9069        63240
route-8     segment_engine       final               -153.1  -35483   +9.8   0         0    9079        63382
route-8     ack_merge            final               -168.6  -6670    +9.1   0         0    3238        20718
route-9     segment_engine       final               -194.5  -34189   +9.6   0         0    9036        62919
signoff-1   segment_engine       sign-off, stopped   -120.3  -15600   n/a    n/a       n/a  9366        65949
signoff-2   segment_engine       sign-off (route-3)  -114.7  -18620   +1.8   0         0    9047        62957
signoff-3   ack_merge            sign-off (route-7)  -75.5   -4416    +9.4   0         0    3249        20775
signoff-4   segment_engine       sign-off, stopped   n/a     n/a      n/a    n/a       n/a  9079        63382
signoff-5   segment_engine       sign-off (route-9)  -197.4  -34520   +9.1   0         0    9036        62919
synth-3     segment_engine       synthesis           -34.4   n/a      n/a    n/a       n/a  n/a         49243
synth-3     ack_merge            synthesis           +69.8   n/a      n/a    n/a       n/a  n/a         14674
synth-3     dso_scheduler (own)  synthesis           +196.8  n/a      n/a    n/a       n/a  n/a         10920
place-5     segment_engine       detailed placement  +8.3    0        n/a    n/a       n/a  7955        51785
place-5     ack_merge            detailed placement  +50.9   0        n/a    n/a       n/a  2794        15610
place-5     dso_scheduler (own)  detailed placement  -5.0    -5.0     n/a    n/a       n/a  2694        18692
route-10    segment_engine       final               -58.5   -647     +9.4   0         0    9030        62435
route-10    ack_merge            final               -10.5   -66      +9.4   0         0    3210        20248
route-11    segment_engine       final               +7.0    0        +8.8   0         0    9012        62319
route-11    ack_merge            final               +24.8   0        +9.6   0         0    3216        20230
top-1       dso_scheduler (own)  final               +212.6  0        +8.4   0         0    3081        22185
top-2       dso_scheduler (own)  final               +137.1  0        +8.8   0         0    3016        21871
flat-2      flat, all levels     flat timing         +52.1   0        +7.5   n/a       n/a  n/a         n/a
signoff-6   segment_engine       sign-off route-11   +6.5    0        +8.6   0         0    9012        62319
synth-4     segment_engine       synthesis           -75.7   -797     n/a    n/a       n/a  n/a         50042
synth-4     dso_scheduler (own)  synthesis           +177.0  n/a      n/a    n/a       n/a  n/a         10849
route-12    segment_engine       final               +11.0   0        +9.6   0         0    8912        63254
route-12    ack_merge            final               +15.1   0        +10.1  0         0    3157        20653
top-3       dso_scheduler (own)  final               +131.4  0        +8.5   0         0    2884        20855
flat-3      flat, all levels     flat timing         +37.7   0        +7.5   n/a       n/a  n/a         n/a
signoff-7   ack_merge            sign-off route-12   +20.0   0        +9.8   0         0    3157        20653
signoff-8   segment_engine       sign-off route-12   +9.1    0        +9.5   0         0    8912        63254
top-4       dso_scheduler (own)  final               +131.4  0        +8.5   0         0    2884        20855
signoff-9   dso_scheduler        sign-off top-4      +139.6  0        +8.6   0         n/a  2884        20855
route-13    segment_engine       final               +4.7    0        +9.4   0         0    8952        63842
route-13    ack_merge            final               +4.0    0        +9.4   0         0    3135        20147
route-14    segment_engine       final               +5.1    0        +9.5   0         0    8931        63664
top-5       dso_scheduler (own)  final               +141.4  0        +4.2   0         0    2955        22142
flat-4      flat, all levels     flat timing         +4.5    0        +6.8   n/a       n/a  n/a         n/a
signoff-10  ack_merge            sign-off route-14   +6.8    0        +8.7   0         0    3135        20147
signoff-11  segment_engine       sign-off route-14   +6.5    0        +9.4   0         0    8931        63664
top-6       dso_scheduler (own)  final               +137.6  0        +5.9   0         0    2988        22516
flat-5      flat, all levels     flat timing         +4.5    0        +0.8   n/a       n/a  n/a         n/a
signoff-14  dso_scheduler        sign-off top-6      +147.1  0        +8.0   0         0    2988        22516
synth-5     segment_engine       synthesis           -73.4   -1243    n/a    n/a       n/a  8593        40739
synth-6     segment_engine       synthesis           -34.8   -170     n/a    n/a       n/a  9242        45024
synth-7     segment_engine       synthesis           -75.7   -797     n/a    n/a       n/a  9878        50042
synth-7     ack_merge            synthesis           +69.8   0        n/a    n/a       n/a  5468        14674
synth-7     dso_scheduler (own)  synthesis           +153.6  0        n/a    n/a       n/a  2665        10942
route-15    segment_engine       final               +3.6    0        +9.6   0         0    7369        52053
top-7       dso_scheduler (own)  final               +112.7  0        +8.2   0         0    3051        23202
flat-6      flat, all levels     flat timing         +17.8   0        +8.2   n/a       n/a  n/a         n/a
signoff-15  segment_engine       sign-off route-15   +5.5    0        +9.3   0         0    7369        52053
signoff-16  ack_merge            sign-off route-15   +6.8    0        +8.7   0         0    3135        20147
signoff-17  dso_scheduler        sign-off top-7      +123.7  0        +7.1   0         0    3051        23202
top-8       dso_scheduler (own)  final               +86.6   0        +8.0   0         0    3056        22874
flat-7      flat, all levels     flat timing         +17.8   0        +9.2   n/a       n/a  n/a         n/a
signoff-18  dso_scheduler        sign-off top-8      +101.0  0        +9.1   0         0    3056        22874
release-2   segment_engine       release sign-off    +5.5    0        +9.3   0         0    7369        52053
release-2   ack_merge            release sign-off    +6.8    0        +8.7   0         0    3135        20147
release-2   dso_scheduler        release sign-off    +101.0  0        +9.1   0         0    3056        22874
signoff-19  dso_scheduler_eco    sign-off eco-1      +100.7  0        +9.1   0         0    3059        22897
eco-1       dso_scheduler (own)  ECO, final          +86.1   0        +9.2   0         0    3059        22897
release-3   segment_engine       release sign-off    +5.5    0        +9.3   0         0    7369        52053
release-3   ack_merge            release sign-off    +6.8    0        +8.7   0         0    3135        20147
release-3   dso_scheduler        release sign-off    +101.0  0        +9.1   0         0    3056        22874
release-3   dso_scheduler_eco    release sign-off    +100.7  0        +9.1   0         0    3059        22897
synth-8     segment_engine       synthesis           -32.9   n/a      n/a    n/a       n/a  7224        30384
route-16    segment_engine       final               +9.4    0        +9.0   0         0    5912        41833
synth-9     segment_engine       synthesis           -0.6    -0.6     n/a    n/a       n/a  7186        29926
route-17    segment_engine       final               +6.6    0        +9.7   0         0    5843        41240
top-9       dso_scheduler (own)  final               +139.7  0        +6.7   0         0    3010        22843
flat-8      flat, all levels     flat timing         +51.5   0        +8.4   n/a       n/a  n/a         n/a
signoff-20  segment_engine       sign-off route-17   +9.3    0        +9.7   0         0    5843        41240
signoff-21  ack_merge            sign-off route-17   +6.8    0        +8.7   0         0    3135        20147
signoff-22  dso_scheduler        sign-off top-9      +163.4  0        +7.4   0         0    3010        22843
release-4   segment_engine       release sign-off    +9.3    0        +9.7   0         0    5843        41240
release-4   ack_merge            release sign-off    +6.8    0        +8.7   0         0    3135        20147
release-4   dso_scheduler        release sign-off    +163.4  0        +7.4   0         0    3010        22843
study-2     segment_engine       route-17 at 1.111   -129.0  -44880   +9.7   0         0    5843        41240
study-2     ack_merge            route-15 at 1.111   -129.3  -15677   +8.7   0         0    3135        20147
study-2     dso_scheduler (own)  top-9 at 1.111      +0.7    0        n/a    0         0    3010        22843
synth-10    segment_engine       synthesis           -51.5   -1480    n/a    n/a       n/a  7196        30143
synth-10    ack_merge            synthesis           -32.5   -767     n/a    n/a       n/a  5464        14633
synth-10    dso_scheduler (own)  synthesis           +51.1   0        n/a    n/a       n/a  2670        10971
route-18    segment_engine       final               +15.2   0        +8.7   0         0    5829        41044
route-18    ack_merge            final               +23.3   0        +9.4   0         0    3144        20382
top-10      dso_scheduler (own)  detailed route      n/a     n/a      n/a    0         1    n/a         n/a
top-11      dso_scheduler (own)  final               +98.9   0        +7.6   0         0    3028        22840
flat-9      flat, all levels     flat timing         +23.6   0        +7.6   n/a       n/a  n/a         n/a
signoff-23  segment_engine       sign-off route-18   +17.5   0        +8.5   0         0    5828        41044
signoff-24  ack_merge            sign-off route-18   +27.6   0        +9.4   0         0    3144        20382
signoff-25  dso_scheduler        sign-off top-11     +114.8  0        +6.9   0         0    3028        22840
release-5   all levels           stopped, hand-off   n/a     n/a      n/a    n/a       n/a  n/a         n/a
release-6   segment_engine       release sign-off    +17.5   0        +8.5   0         0    5828        41044
release-6   ack_merge            release sign-off    +27.6   0        +9.4   0         0    3144        20382
release-6   dso_scheduler        release sign-off    +114.8  0        +6.9   0         0    3028        22840
synth-11    segment_engine       synthesis           -49.6   -2351    n/a    n/a       n/a  7195        30106
synth-11    ack_merge            synthesis           -30.8   -823     n/a    n/a       n/a  5465        14634
synth-11    dso_scheduler (own)  synthesis           +64.0   0        n/a    n/a       n/a  2667        10839
route-19    segment_engine       final               +14.5   0        +8.3   0         0    5829        41015
route-19    ack_merge            final               +17.3   0        +9.7   0         0    3138        20227
top-12      dso_scheduler (own)  final               +125.3  0        +7.1   0         1    2992        22456
power-1     segment_engine       final               +15.3   0        +8.0   0         0    5814        41022
power-1     ack_merge            final               +20.5   0        +9.6   0         0    3139        20392
power-1     dso_scheduler (own)  final               +74.7   0        +6.6   0         0    2779        22098
power-2     dso_scheduler (own)  final               +67.0   0        +5.6   0         0    2779        22098
power-0     dso_scheduler (own)  final               +90.1   0        +7.2   0         0    2985        22098
power-3     dso_scheduler (own)  final               +66.1   0        +7.2   0         0    2794        22098
flat-10     flat, all levels     flat timing         +15.3   0        +7.2   n/a       n/a  n/a         n/a
signoff-26  segment_engine       sign-off, partial   +18.6   0        +7.7   n/a       n/a  5814        41022
signoff-27  ack_merge            sign-off, partial   +23.4   0        +9.6   n/a       n/a  3139        20392
signoff-28  dso_scheduler        sign-off, partial   +78.9   0        +5.9   n/a       n/a  2779        22098
signoff-29  dso_scheduler        sign-off, partial   +100.8  0        +7.0   n/a       n/a  2985        22098
signoff-30  dso_scheduler        sign-off, partial   +75.9   0        +6.9   n/a       n/a  2794        22098
route-20    segment_engine       final               +13.5   0        +8.1   0         0    5847        41427
route-20    ack_merge            final               +16.3   0        +10.5  0         0    3170        20871
top-13      dso_scheduler (own)  final               +75.6   0        +8.2   0         0    2842        22727
flat-11     flat, all levels     flat timing         +20.3   0        +1.4   n/a       n/a  n/a         n/a
signoff-31  segment_engine       sign-off route-20   +17.2   0        +7.0   0         0    5847        41427
signoff-32  ack_merge            sign-off route-20   +20.1   0        +10.3  0         0    3170        20871
signoff-33  dso_scheduler        sign-off top-13     +87.3   0        +7.6   0         0    2842        22727
top-14      dso_scheduler (own)  final               +69.8   0        +4.97  0         0    2890        23457
top-15      dso_scheduler (own)  final               +69.1   0        +4.9   0         0    2890        23467
top-16      dso_scheduler (own)  final               +72.2   0        +4.5   0         0    2897        23572
top-17      dso_scheduler (own)  final               +69.8   0        +9.7   0         0    2907        23745
top-18      dso_scheduler (own)  final               +62.7   0        +9.8   0         0    2975        24832
top-19      dso_scheduler (own)  final               +68.7   0        +9.6   0         0    2898        23742
flat-12     flat, all levels     flat timing         +20.3   0        +8.1   n/a       n/a  n/a         n/a
signoff-34  segment_engine       sign-off route-20   +17.2   0        +7.0   0         0    5847        41427
signoff-35  ack_merge            sign-off route-20   +20.1   0        +10.3  0         0    3170        20871
signoff-36  dso_scheduler        sign-off top-19     +70.3   0        +9.6   0         0    2898        23742
==========  ===================  ==================  ======  =======  =====  ========  ===  ==========  =====

The top's own cells leave out the four segment engines and the merge partition, which it reads as black boxes.
After the top's placement, its area is the layout's design area, which counts the placed partitions and SRAMs.
With the segment engine counted four times, synth-2 gives 4 x 49,396 + 14,008 + 11,691 = 223,283 synthesized cells, against the 112,000 that the plan sets for the design as placed.
The clock-1 rows rest on interim partition trees (see its record). Its routed row gives the top's setup and hold on global routes, before detailed routing, its own standard cells without fillers and taps, and the router's final violation count. Its flat row is the worst over both modes and corners: setup at SS in the functional mode, hold at SS in both modes.
The route rows give the partition's own figures from ``reports/detail_route.txt`` and ``reports/final.txt``: setup at SS in the functional mode on extracted wires, hold as the worst over SS and FF, the global router's overflow, the detailed router's violation count as DRC, and the standard cells without taps and fill as area and cells.
route-1 stopped at the fill step, so its rows are from detailed routing. route-2 used synthesized netlists of 46,944 and 14,022 cells, route-3 to route-7 those of 49,033 and 14,674 cells, and the segment engine's route-7 a new one of 49,243 cells.
route-4 kept the input port buffers from repair, route-5 gave each SRAM a leaf buffer of its own, route-6 raised the hold margin to 20 ps and route-7 repaired hold again after detailed routing (see route-7).
The sign-off rows are the sign-off command's own figures (signoff-1 was stopped before its verdict, and ran on route-2) over both modes and the SS, TT and FF corners, with its router violation count and its DRC count together in the DRC column (both 0).
route-8 aimed the clock tree 12 ps above the insertion target, which the extracted wires of route-7 had read 13.5 ps short in the segment engine (286.5 ps); route-8 reads 295.3 ps there and 306.3 ps in the merge partition.
The merge partition's route-8 already read the functional scan budget that lets scan inputs arrive 950 ps after the mean clock arrival (it was 500 ps before), and its worst setup paths run from scan_in to the first flop of each chain. A sign-off of the segment engine's route-8 (signoff-4) was stopped after eight minutes for the same change, and route-9 repeated the segment engine with it.
synth-3 and place-5 are one run of the Makefile from synthesis on, in a build folder of their own, on commit d162355 (see place-5). Their area after placement is the standard-cell area of the layout's report.
route-10 and route-11 rebuilt both partitions from the synth-3 netlists with the shared hold budget, and route-11 with the functional scan paths on two cycles as well (see route-10). top-1 and top-2 are the top on route-11's views, with the top's own figures from its ``reports/final.txt`` on extracted wires (see top-1). flat-2 is flat timing on route-11 and top-2, the worst over both modes and corners: setup at SS in the functional mode, hold at FF.
synth-4 is the synthesis of route-12 after the fix of design review D3 (the merge partition's netlist did not change), with the synthesis timer's figures; the segment engine's layout met setup from it (route-12). route-12, top-3 and flat-3 are one run of every level from synthesis at commit a04aaa3 (see route-12). The sign-off rows from signoff-6 on give the command's worst setup over SS, TT and FF and the worst hold (see signoff-6 and signoff-7).
top-4 is top-3 again with its H-tree nets renamed, and its final figures are the same. signoff-9 has no DRC count in the table: its 657,815 markers came where three misplaced partitions overlapped the top's cells in the GDS (see signoff-9). route-13's merge partition is also route-14's, whose inputs did not change; top-5 is the top of route-14 (see route-13).
top-6 is the top of route-14 again with its own clock trees built from BUFx12f and BUFx16f alone, and flat-5 the flat timing on route-14 and top-6 (see signoff-12).
signoff-12 and signoff-13 were stopped early on the top (see signoff-12), and have no row.
synth-5, synth-6 and synth-7 are the segment engine synthesized at PACKER_LANES 2, 3 and 4, with the synthesis timer's figures and the area of the SRAMs included. synth-7 also holds the merge partition and the top, synthesized at the same commit, and the top's own area leaves out the partitions (see synth-5).
route-15 is the segment engine at two lanes, and its merge partition is route-14's, whose inputs did not change. top-7 is the top around them, flat-6 the flat timing and clock report on route-15 and top-7, and boundary-1 (no row) the boundary table on the same layouts (see route-15).
signoff-15 to signoff-18 were run with ``--record`` and wrote runs/signoff.csv. signoff-17 failed on the top grid's static drop (1.64% on VDD), which top-8 mended with M6 and M7 straps at half the pitch (see top-8); signoff-15, 16 and 18 end in SIGNOFF PASS. flat-7 and boundary-2 (no row) are flat timing, the clock report and the boundary table on route-15 and top-8. release-1 was stopped after its first sign-off run and has no row (see release-1). release-2 is release 1.0: ``make signoff`` on a clean checkout of commit ac2637d, whose sign-off runs at the release bars gave the rows above, and whose hand-off port table is runs/handoff-2.txt (see release-2). outputs-1 (no row) is the worst path of each output interface of the top, with the partitions' views and flat, on the same layouts (``make output-ports``).
signoff-19 is the ECO'd top's sign-off run with ``--record`` on commit a04919f, which wrote its rows of runs/signoff.csv and ended in SIGNOFF PASS. eco-1 is the ECO of the packing counters on top-8, with the ECO step's own figures from its ``reports/eco_final.txt`` (setup at SS in the functional mode, hold the worst of SS and FF), its router's violation count and the sign-off's cell area and cell count (see eco-1). release-3 is release 1.1: ``make signoff`` on a clean checkout of commit 613b0f3 with the locked limits beside it, whose layouts of the three levels are identical to release-2's and whose ECO'd top is eco-1's (see release-3). Its hand-off port table of the ECO'd block is runs/handoff-3.txt.
handoff-1 compares the top's timing views of top-6 with flat timing on route-14 and top-6, and has no row.
synth-8 is the segment engine of the area recovery at two lanes on commit e04a290, with the SRAMs' area included, and route-16 its layout from that netlist to GDS; the record gives the figures of every commit of the change (see synth-8).
synth-9 is the segment engine at two lanes after three further changes of the area recovery, with the SRAMs' area included; the record gives the figures of each commit and the counts at three and four lanes (see synth-9).
route-17 is the segment engine laid out from the netlist of synth-9 at its new outline, with the merge partition rebuilt byte-identical to release 1.0's, and top-9 the top around them at 295.81 x 286.74 um; flat-8 and boundary-3 (no row) are flat timing, the clock report and the boundary table on those layouts (see route-17).
signoff-20 to signoff-22 are the sign-off runs of route-17 and top-9 with ``--record`` on commit f99fe98, which wrote the three levels' rows of runs/signoff.csv and ended in SIGNOFF PASS, the partitions first so that the top's check of its levels read their runs.
release-4 is release 2.0: ``make signoff`` on a clean checkout of commit 52f44eb with the locked limits beside it, whose layouts are identical to route-17 and top-9 and whose sign-off runs at the release bars gave the rows above (see release-4).
handoff-4 (no row) is release-4's port table of the block's timing views against flat timing on route-17 and top-9.
study-2 times the routed layouts of release 2.0 (release-4) against the constraints of the 900 MHz grade with release 2.0's partition budgets, with its routed hold and area; its record also gives the RTL of release 2.0 synthesized and placed at 1.111 ns (see study-2).
synth-10 is the synthesis of every level at 1.111 ns on the new partition budgets, with the SRAMs' area included and the top's own area without the partitions. route-18 lays out both partitions from it with the threshold voltage stage, top-10 is the first top around them, which stopped on a short at a merge partition pin after detailed routing, and top-11 the top after the strap halo; flat-9 and boundary-4 (no row) are flat timing, the clock report and the boundary table on route-18 and top-11 (see route-18).
signoff-23 to signoff-25 are the sign-off runs of route-18 and top-11 with ``--record`` on commit 3777e35, which wrote the three levels' rows of runs/signoff.csv and ended in SIGNOFF PASS (see route-18).
release-5 is the first release run of release 3.0 on commit 74e0eb2, whose sign-off runs passed at the release bars and which stopped in the hand-off on the form of the top's SDC (see release-5). release-6 is release 3.0: ``make signoff`` on a clean checkout of commit edf5dc2 with the locked limits beside it, whose layouts are identical to route-18 and top-11 and whose sign-off runs at the release bars gave the rows above (see release-6).
handoff-5 (no row) is release-6's port table of the block's timing views against flat timing on route-18 and top-11.
boundary-5 (no row) traces the setup difference of boundary-4 at 13 partition inputs, on the same layouts, to the flat reading of the coupling between two tied hold_station port nets (see boundary-5).
study-3 (no row) is the power study of release 3.0 at TT, on release-6's layouts and the power reports of signoff-23 to signoff-25, with estimates of what SRAM clock gating, Vt and size changes would save (see study-3).
synth-11 is the synthesis of every level from the RTL whose SRAM wrappers gate their macros' clocks, with the SRAMs' area included and the top's own area without the partitions. route-19 lays out both partitions from it with the SRAM gates hung from the tree by the clock step, and top-12 is the top around them, whose detailed routing ended with one violation (see route-19).
power-1 adds the power recovery stage to every level, on the RTL of release 3.0 and with floors of 20 ps in the partitions and 60 ps at the top, with the partitions rebuilt from the floorplan and the top synthesized again on their new views; its top, and power-2 and power-3 after it, differ in the top's hold floors alone, and power-0 is power-3's global route finished without the stage. flat-10 is flat timing and the clock report on power-1's partitions and power-3's top. signoff-26 to signoff-30 ran only the power, slack, clocks and electrical checks (``--only``), so their area and cells are the layout's own, and the top's power leaves out its partitions (see power-1). vt-1 (no row) shows the threshold voltage stage's hold take-back act on power-1's routed segment engine (runs/vt-1.txt).
route-20 lays out every level from the RTL with the SRAM clock gates (synth-11's RTL with its wrapper assertion) on commit 8b6784e, with the power recovery stage at the plan's floors, and top-13 is its top. flat-11 is flat timing, the clock report and the boundary table on those layouts (runs/flat-11.txt, runs/boundary-6.txt). signoff-31 to signoff-33 are their sign-off runs with ``--record``, which wrote the three levels' rows of runs/signoff.csv and ended in SIGNOFF PASS (see route-20).
release-7 is release 4.0: ``make signoff`` on a clean checkout of commit e3bcc9e with the locked limits beside it, whose layouts are identical to route-20 and top-13 and whose sign-off runs at the release bars gave the figures of signoff-31 to signoff-33 (see release-7).
ports-1 (no row) is the port rule bench (tests/unit/run_top_ports.sh) on the RTL of release 4.0 and of release 4.1, whose runs fail on the first and pass on the second (see ports-1).
top-14 to top-19 lay out the top with the RTL of release 4.1 around route-20's partitions, rebuilt from unchanged inputs: top-14 to top-16 read hold under the goal with margins of 5, 8 and 12 ps on the global routes, top-17 adds the hold repair on the extracted wires, top-18 moves the H-tree's estimate shift and top-19 sizes its last two pad stages together (see top-19). Their figures are the top's own from its ``reports/final.txt`` on extracted wires. flat-12 is flat timing, the clock report and the boundary table on route-20's partitions and top-19 (runs/flat-12.txt, runs/boundary-7.txt).
signoff-34 and signoff-35 are the partitions' sign-off runs at the release bars on route-20's rebuilt layouts with the top of release 4.1 around them in the bench, and signoff-36 is top-19's sign-off run with ``--record``, which wrote the top's rows of runs/signoff.csv; all three ended in SIGNOFF PASS (see top-19). The partitions' rows of runs/signoff.csv stay those of signoff-31 and signoff-32, within 2% of which signoff-34 and signoff-35 read their figures.
release-8 is release 4.1: ``make signoff`` on a clean checkout of commit 6b14499 with the locked limits beside it, whose layouts are identical to top-19 and route-20's rebuilt partitions and whose sign-off runs at the release bars gave the figures of signoff-34 to signoff-36 (see release-8).
