synth-8 and route-16: the segment engine's area recovery, step by step
=======================================================================

synth-8 is ``make synth-segment_engine`` at two lanes on each commit of the area recovery (plan,
Area recovery of the segment engine), on one machine with the project's script, constraints and
libraries. Flops are the DFFHQN cells of the netlist's cell report, and the cell area leaves out
the four SRAMs (2,808.96 um2). The worst path is the synthesis timer's, with ideal clocks.

========  ==============================================================  ======  =====  =========  ======
Commit    Change                                                          Cells   Flops  Area um2   WNS ps
========  ==============================================================  ======  =====  =========  ======
fb81fe3   release 1.1 RTL with the counter fix (synth-5, study-1)         40,739  8,054  5,783.8    -73.4
ba726c0   sequence numbers as 8-bit offsets from the first                37,743
de38c3d   oldest listed slot of each ring in a register                   37,010
a8c2b83   retry count loaded on list writes, retried flag                 36,673
3b5afa3   acknowledgements masked at capture, list writes per lane        35,789  7,584  5,191      -21.8
47ba1eb   AIFS on the medium's idle count, 4-bit slot timer per lane      35,503  7,528  5,157.6    -0.1
dd7c956   lane turn holds only the turning bits                           34,700  7,527  5,024.7    -17.7
ee1cc5c   lane holding buffer only at four lanes                          33,700  7,263  4,880.0    -19.8
217a9ed   used bits held in 32-bit words                                  32,879  7,195  4,759.0    -30.3
c3db36c   two pad multipliers, commands from the frozen aggregates        31,151  6,819  4,518.4    -15.7
7a6d985   lane stage subchannel from the turn                             30,515  6,799  4,424.3    -31.0
e04a290   pad keeps whole bytes, limit products keep the bits they need   30,384  6,797  4,415.4    -32.9
========  ==============================================================  ======  =====  =========  ======

The rows from ba726c0 to 3b5afa3 are the figures of their commit messages, made on the same
machine before the other changes were put on top of them; the rows of ba726c0 to a8c2b83 give
cells only. 47ba1eb was first synthesized alone on fb81fe3 (40,448 cells, its commit message), and
its row here is on top of 3b5afa3. The commit messages of dd7c956 to e04a290 give the figures of
this table.

The goal of at most 30,000 cells at synthesis (plan, Goals) is not met: e04a290 is 384 cells
over it. The flop goal (7,000) is met with 6,797, and the cell area at synthesis, 4,415.4 um2
without the SRAMs, is under its goal of 5,250 um2. The retry unit is still the largest unit, with
11,269 cells and 3,288 flops (``scripts/size_by_unit.py`` on the e04a290 netlist), the lanes
3,537, the packer's own logic 3,141 and the two dividers 3,060.

One further change was tried on e04a290 and not kept: looking the reciprocal, shift and N_DBPS
up again at the decision from the rate that the lanes carry, instead of carrying them through the
limit stages. It took 230 flops out but gave 31,038 cells, 654 more, because the copy of the rate
table at the decision cost more than the registers it replaced.

route-16 is ``make final-segment_engine`` at eight threads on e04a290, from the synthesized
netlist above to GDS with the committed flow and settings. The outline that the 56% start gives is
92.556 x 138.780 um (12,845 um2, against the goal of 13,800 um2 and release 1.1's outline). Its
``reports/final.txt``: 41,833 cells as placed with 7,671 hold cells (8.27% of cell area), cell
area 5,911.7 um2 (goal 6,050 um2), setup +9.4 ps at SS and +172.7 ps at FF, hold +28.2 ps at SS
and +9.0 ps at FF, insertion delay 292.6 ps at SS with 17.6 ps port skew, SLVT 3.2% of cells, no
global route overflow and no router violations (``reports/route_drc.rpt`` empty). The sign-off
command has not been run on route-16, and the top has not been laid out around it.
