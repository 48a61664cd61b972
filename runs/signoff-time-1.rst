signoff-time-1: where the sign-off time of release-3 went
=========================================================

release-3 (commit 613b0f3) took 91 minutes against the 35 of release-2 (commit ac2637d), and each
of its sign-off runs took about twice as long, though both ran ``signoff run -j 12 ... --release``
on the same RTL and byte-identical layouts. This record reads the sign-off logs of both releases in
their build folders (``build/release/*.log`` and ``build/signoff/NAME/``, with each tool's command
file, log and ``report.json``) and repeats two measurements. The extra time is the C++
compile of the testbench, which grew from about half a minute to five minutes and is repeated six
times in every sign-off run.

What changed between the releases
---------------------------------

``git diff ac2637d 613b0f3`` shows no change under ``rtl/``. The testbench grew by 603 lines in
``tb/dso_tb.sv`` and 140 in ``tb/ref/dso_ref_pkg.sv`` (the perf_writes reference, the bound segment
probe, the backoff-slot checks and the longer retry, TXOP, SRAM ring and contention cases). Both
releases give the sign-off 12 jobs, as the first line of every sign-off log shows.

Verilator turns the largest ``initial`` process of the testbench into one C++ coroutine. The
sign-off asks Verilator to split large functions (``--output-split-cfuncs 1000``), which it cannot
do to a coroutine, and builds with ``make -j 4`` at ``-O1``, so this one file sets the length of
every build.

=====================================  ==============================  ==============================
Testbench build, segment engine run    release-2                       release-3
=====================================  ==============================  ==============================
Largest C++ file                       ``Vbench___024root__0_long0``   ``Vbench_dso_tb__0``
Its size, lines of its coroutine       6.3 MB, 82,260 lines            7.7 MB, 107,747 lines
Verilator, own report                  9.2 s                           12.0 s
C++ build in the sign-off run          22.5 s                          284.7 s
That file alone, ``-O1``, this record  28.2 s, 1.0 GB peak             303.5 s, 1.9 GB peak
=====================================  ==============================  ==============================

The last row compiled only that object from a copy of each release's ``bench/obj`` folder, with the
sign-off's ``make`` flags, while other work kept the load average between 2.4 and 7.7.
Its user time was 26.3 s and 300.0 s, so the ten-fold growth belongs to the compiler and not to
load. Every release-3 build carries it.

Where the time went
-------------------

Every sign-off run builds the testbench six times: for bench, coverage and mutants, for gatesim on
the synthesized and on the final netlist, and for the activity that power reads. The sign-off
writes a tool's command file when it queues the tool, and the empty ``compile.log`` when the build
starts. The table gives each C++ build from that start to its last object, and in parentheses the
time it waited for a job before, from the file times in ``build/signoff/NAME``, in seconds (r-2
and r-3 stand for the two releases).

==================  =========  =========  =========  ==========  ==========  ==========  ==========
Build               r-2        r-2        r-2        r-3         r-3         r-3         r-3
                    segment    merge      top        segment     merge       top         ECO'd top
==================  =========  =========  =========  ==========  ==========  ==========  ==========
bench               23 (1)     27 (19)    26 (3)     285 (43)    276 (368)   301 (2)     278 (0)
coverage            28 (0)     30 (0)     30 (0)     267 (0)     275 (0)     316 (0)     278 (0)
mutants             27 (10)    29 (0)     28 (0)     251 (111)   267 (77)    284 (158)   255 (5)
gatesim, synthesis  42 (24)    32 (0)     29 (0)     270 (17)    261 (11)    273 (410)   260 (36)
gatesim, final      44 (0)     31 (35)    32 (27)    269 (115)   278 (79)    305 (37)    254 (205)
activity (power)    76 (56)    34 (57)    31 (5)     340 (307)   268 (207)   288 (290)   269 (65)
==================  =========  =========  =========  ==========  ==========  ==========  ==========

Every release-3 build took 251 to 340 s against 22 to 76 s, and the 24 builds took about 111
minutes together, on one core for most of that time.

The completion times that each sign-off log prints show how the builds moved the checks that wait
on them. The partitions' slack, which needs no build, ended within 10 s of release-2's.

==========================  =============  =============  ==============  =============  =============  ==============  =============
Check ends at (s)           r-2 segment    r-2 merge      r-2 top         r-3 segment    r-3 merge      r-3 top         r-3 ECO'd top
==========================  =============  =============  ==============  =============  =============  ==============  =============
slack                       140            51             83              141            61             247             93
bench                       132            193            146             660            731            621             814
coverage                    98             57             233             741            607            820             612
gatesim                     416            228            230             904            719            937             803
power                       512            210            271             1103           684            848             786
ir                          563            258            372             1164           740            968             920
drc                         406            247            864             696            695            1302            1265
mutants                     540            284            910             1032           828            1477            1343
Whole run (release log)     9.5 min        4.8 min        15.3 min        19.5 min       13.9 min       24.7 min        22.5 min
==========================  =============  =============  ==============  =============  =============  ==============  =============

Three effects add up.

1. Mutants, gatesim and power (then ir) each wait on a build of five minutes in place of half a
   minute. In the segment engine of release-3 the mutants' build waited 111 s for a job, took
   251 s, and its runs started at 596 s. The check ended at 1032 s.
2. The builds hold their jobs for those minutes, so other tools queue behind them. In release-3
   the segment engine's Verilator step ended 108 s after it was queued, though Verilator reports
   12 s of its own, and its twelve coverage runs took 32.6 s of CPU over 339 s. The drc check on
   the same layouts ended at 1302 s for the top against 864 s, and the routing and rtl checks of
   the segment engine at 830 s and 778 s against 207 s and 338 s, on identical inputs.
3. The simulation itself grew by about half (next section), and gatesim repeats it 96 times. Its
   runs in the segment engine took 538 s of CPU against 358 s.

The release logs give 297.6 min of user time in 35.0 min for release-2 (8.5 cores on average) and
610.2 min in 91.2 min for release-3 (6.7 cores), so release-3 kept fewer cores busy, which fits
single-threaded builds. No other build folder on the machine was written during release-3 apart
from 26 files in one folder between 04:19 and 04:20, but load from elsewhere was not excluded.

The testbench runs
------------------

The twelve runs of the locked testbench, as Verilator reports each run's wall time in
``build/signoff/NAME/bench``, with the simulated time and a repeat of each run alone, one after
another, on one core in this record (the segment engine's binary of each release):

================  =========  =========  ===============  ===============  ======  ======
Run               Simulated  Simulated  release-2        release-3        Alone   Alone
                  r-2        r-3        three runs (s)   four runs (s)    r-2     r-3
================  =========  =========  ===============  ===============  ======  ======
workload          41 us      41 us      2.66 to 3.24     3.11 to 5.18     2.97    3.36
reset_clk         6 us       6 us       0.34 to 0.35     0.41 to 0.83     0.38    0.45
reset_hclk        3 us       3 us       0.20 to 0.22     0.36 to 0.44     0.19    0.29
ahb_handshake     9 us       9 us       0.56 to 0.99     0.64 to 1.06     0.56    0.66
block_ack_rules   27 us      27 us      1.65 to 1.70     1.81 to 2.81     1.53    1.94
retry             20 us      29 us      1.18 to 1.29     2.25 to 4.10     1.38    2.20
moves             6 us       6 us       0.37 to 0.40     0.47 to 0.77     0.46    0.47
txop_group        39 us      53 us      2.19 to 2.57     3.62 to 6.07     2.74    4.16
wide_clients      34 us      34 us      2.02 to 2.91     2.60 to 4.47     2.44    2.54
ring_sram         6 us       13 us      0.33 to 0.44     0.97 to 1.50     0.58    0.95
four_state        971 ns     971 ns     0.07 to 0.08     0.07 to 0.12     0.12    0.12
contention        42 us      83 us      2.46 to 3.07     6.28 to 8.60     2.60    7.22
All twelve                              15.1 to 16.1     23.3 to 32.1     15.9    24.4
================  =========  =========  ===============  ===============  ======  ======

The sum is the sign-off's own figure ``rtl_simulation_s`` in each ``report.json``. All twelve
runs stay under the 40 s that the sign-off asks for, also in the slowest release-3 run (32.1 s, the
merge partition's). The release-3 record gives 36 to 40 s, and 29 s for release-2. Neither figure
appears in these reports, and their source was not found. contention (83 us against 42 us), txop_group, retry and ring_sram
simulate longer. The other runs simulate what they did before, and took longer in release-3 only
because the machine was busier, as their repeats alone show.

The build dominates. In release-3 a testbench build costs 12 to 16 s of Verilator and at least
300 s of C++ against 23 to 32 s for all twelve runs. The testbench is locked, so neither can be
changed here. The design only changes the runs and the netlist builds of gatesim and activity, and
more cores let the six builds overlap but leave each at five minutes.

CI
--

CI runs each level's design, bench, coverage and mutants checks on 7, 4 and 2 jobs, so each of
those steps builds the testbench three times. The merge partition's share was run alone on commit
fb81fe3, whose RTL and testbench equal 613b0f3's, with ``signoff run -j 2 signoff/ack_merge.toml
--only lock,design,bench,coverage,mutants``. It took 20 min 14 s (``real``), 27 min 33 s of user
time, and design, bench, coverage and mutants passed (lock was not applicable, with no lock beside
the checkout). With two jobs the three builds ran one after another:

=========================  ===========  ===========  ===========
Step (s from the start)    Queued       Started      Ended
=========================  ===========  ===========  ===========
coverage build             18           21           321
bench build                20           326          617
mutants build              338          617          892
bench runs, 12                          617          925
coverage runs, 12                       321          937
mutant runs, 51                         958          1209
=========================  ===========  ===========  ===========

The builds filled 872 s of the 1212 (866 s of building), and the runs took 225 s of CPU in all (25.7 s of it the twelve bench
runs). Other work on the machine brought the load average from 2.4 to 7.7 during the run.

Not looked into
---------------

Why Verilator keeps ``dso_tb`` as a module of its own in release-3 and inlined it into the root
in release-2 was not looked into, nor whether the compiler's time on the coroutine depends on that.
The DRC windows' own times cannot be told from their queueing in the logs, so the drc growth is
not split between load and waiting. The bench's build at other optimisation levels was not timed,
because the sign-off sets them.
