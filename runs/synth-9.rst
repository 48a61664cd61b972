synth-9: the segment engine under 30,000 cells at synthesis
===========================================================

synth-9 is ``make synth-segment_engine`` at two lanes on each commit that followed synth-8, on the
same machine with the project's script, constraints and libraries. As in synth-8, flops are the
DFFHQN rows of the cell report, the cell area leaves out the four SRAMs (2,808.96 um2) and the worst
path is the synthesis timer's, with ideal clocks.

Changes
-------

Three changes bring the count from 30,384 to 29,926 cells, 458 under synth-8 and 74 under the
goal of 30,000 (plan, Goals). None of them changes a port, a cycle or a value at any port.

The divider's product register held 9 carry-save bits per lane that no total and reciprocal can
set, because the carry row of the reduction starts several places up. The carry-save function now
also returns, from masks of its rows, the bits that can be set, and only those are registered.
Stage 2 of the divider adds the two integer halves beside the fraction and stage 3 adds the
fraction's carry, so 44 flops of integer halves became 22 of their sum. Each divider holds 31
flops fewer (194 to 163).

The pad formed end x N_DBPS - used from the inverted total and a separate 1, which left constant
and duplicated flops in its carry-save register. The used bits always end in
TOTAL_LOW_BITS, which is not zero, so their negation is the inverted word count above the negated
low bits, and the pad now adds that as one row. Only the settable bits are registered, 22 flops
fewer. The pad's
carry chain had been the worst path of the segment engine (-32.9 ps at pad_bytes[44] in synth-8),
and synthesis spent the cells of this change on its other paths, so this commit alone counts more
cells. Without it the last commit synthesizes to 29,916 cells, 10 fewer, but with a worst path of
-38.1 ps against -0.6 ps, so it is kept for timing.

A flop of the library drives only an inverted output, and synthesis keeps each register in the
polarity of the RTL, so a register copied from another register took an inverter on every bit.
The lanes copy their descriptor fields from stage to stage, and the divider inputs copy the lane's
reciprocal and shift. Every second copy is now held inverted (the arriving source, the fields that
pass through stage 4 and the divider inputs), so each flop drives the next one directly. The two
lanes went from 3,537 to 3,088 cells with 854 flops in both (``scripts/size_by_unit.py``).

===========  ==============================================================  ======  =====  =========  ======
Commit       Change                                                          Cells   Flops  Area um2   WNS ps
===========  ==============================================================  ======  =====  =========  ======
e04a290      synth-8                                                         30,384  6,797  4,415.4    -32.9
592b68f      divider registers only settable bits, integer add in stage 2    30,298  6,735  4,407.5    -15.7
58703d9      pad negates the used bits in one row, settable bits only        30,506  6,713  4,405.9    -1.9
5fafd93      every second register copy of lanes and divider held inverted   29,926  6,713  4,376.6    -0.6
===========  ==============================================================  ======  =====  =========  ======

Area is the standard-cell area. The worst path of the last commit runs from the segment_index
input to the random sequence register (-0.6 ps, with ideal clocks), and the synthesis log's
estimate of the layout meets the 1,250 ps clock with 5 ps to spare.

Size by unit, from ``scripts/size_by_unit.py --depth 2`` on the netlists of e04a290 and of the
last commit (cells, with flops in parentheses):

==================================  ================  ================
Unit                                e04a290           5fafd93
==================================  ================  ================
u_retry                             11,269 (3,288)    11,337 (3,288)
u_packer.g_lane[*].u_lane           3,537 (854)       3,088 (854)
u_packer                            3,141 (676)       3,159 (676)
u_packer.g_divider[*].u_divider     3,060 (388)       2,971 (326)
u_backoff.g_sub[*].g_ac[*].u_lane   2,352 (336)       2,409 (336)
(own)                               2,168 (352)       2,173 (352)
u_pad                               1,608 (206)       1,537 (184)
u_backoff                           1,261 (216)       1,266 (216)
g_ring[*].u_ring                    817 (260)         823 (260)
u_txop                              685 (113)         681 (113)
u_backoff.g_medium[*].u_medium      486 (108)         482 (108)
Total                               30,384 (6,797)    29,926 (6,713)
==================================  ================  ================

The units that the changes did not touch moved by up to 68 cells, because synthesis maps the
whole partition at once and its choices follow the timing of every path.

Tried and not kept
------------------

Each of these was synthesized on e04a290 and gave no saving:

* Cutting the quotient and agg_symbols to the nine bits that the segment reads. The netlist was
  identical, because synthesis already removes registers that nothing reads.
* Looking up N_DBPS alone in the lanes and the reciprocal and shift from the rate carried to the
  decision, which took 162 flops out but gave 30,462 cells: each copy of the rate table costs
  about 300 cells in the timed netlist.
* Working out each list entry's beat from the registered distance at every bitmap beat instead of
  registering the beat and window bits at the header: 90 flops fewer but 30,455 cells.
* Multiplying the divider's total without its four low bits, which are always zero, as part of
  the change of 592b68f. It gave 31,815 cells, against 30,298 without it.

Lane counts
-----------

PACKER_LANES is the default of a parameter of segment_engine, which neither the Makefile nor the
synthesis script sets. The last commit was copied twice outside the clone with only that default
changed, and each copy ran ``make synth-segment_engine`` in its own build folder:

============  ======  =====  =========  ======
PACKER_LANES  Cells   Flops  Area um2   WNS ps
============  ======  =====  =========  ======
2             29,926  6,713  4,376.6    -0.6
3             36,761  7,388  5,327.0    -25.2
4             38,432  8,572  5,629.9    -34.1
============  ======  =====  =========  ======

The plan's rule takes the lane count that brings the design's total as placed nearest 112,000
cells. With the merge partition and the top as synthesized in synth-7 (14,674 and 10,942 cells),
the totals at synthesis are 4 x 29,926 + 25,616 = 145,320 at two lanes, 172,660 at three and
179,344 at four. Every value is above 112,000 already at synthesis, and placement only adds cells
(route-16 placed 41,833 cells from the 30,384 of synth-8), so two lanes stays nearest and the rule
still chooses PACKER_LANES = 2, the value that the RTL holds.

Equivalence
-----------

``make equivalence-segment_engine`` proved the two-lane netlist of 5fafd93 equivalent to its RTL
(exit 0), with the registers free rather than paired one to one.

Checks
------

Every commit passed the top-level testbench in Verilator (``BENCH_THREADS=4 bash
tb/run_bench.sh``, 13 of 13 runs) and the unit testbenches ``tests/unit/run_segment.sh`` and
``run_segment_retry.sh`` at two, three and four lanes, ``run_divider.sh``,
``run_divider_remainder.sh`` and ``run_backoff.sh``. A first version of the last change inverted a
13-bit field inside a 22-bit sum, where the cast widened it before the inversion: it passed
synthesis at 29,859 cells but failed the testbench's txop_group run and the segment unit tests on
the TXOP limit, and the figures above are those of the corrected commit.

On 5fafd93 the simulator's runs of the testbench on the RTL (``bash tools/bench_sim.sh``) passed
13 of 13, and the equivalence above was run on the same commit. The netlist was not simulated.

Not checked
-----------

The netlists were not laid out, so there is no count as placed, and the sign-off command was not
run. The three- and four-lane netlists were not proved equivalent to their RTL and were not
simulated. The two proofs that are listed misses (``tests/unit/run_packer_flush.sh`` and
``run_retry_stray.sh``) were not run, and ``make test`` was not run as a whole.
