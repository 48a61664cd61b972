release-3: release 1.1
======================

release-3 ran ``make signoff SIGNOFF_CORES=12`` on a clean checkout of commit 613b0f3 with an
empty build folder and the locked limits beside the checkout, on 15 cores. It took 91 minutes and
every step passed::

    === partitions (03:07:34)            === partitions passed
    === top (03:09:45)                   === top passed
    === signoff-segment_engine (03:10:49)
    SIGNOFF PASS segment_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-ack_merge (03:30:21)
    SIGNOFF PASS ack_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-dso_scheduler (03:44:14)
    SIGNOFF PASS dso_scheduler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === scan-shift (04:08:58) ... === handoff passed
    === eco (04:11:51)                   === eco passed
    === signoff-dso_scheduler_eco (04:13:41)
    SIGNOFF PASS dso_scheduler_eco: 31 passed; not applicable: antenna, rebuilt, faults
    === scan-shift-eco (04:36:13) ... === handoff-eco passed
    release run took 91 minutes
    every step passed

Every sign-off run was made with ``--release``, and the lock check passed at every level, which
release-2 had read as not applicable with no lock beside it. The final DEFs of the segment engine,
the merge partition and the top are byte-identical to release-2's, and the ECO'd top's DEF to that
of signoff-19. The sign-off runs took about twice as long as release-2's (the segment engine's 20
minutes against 9.5). The cause is the C++ build of the larger testbench, which takes five minutes
in place of half a minute and is repeated six times in each run (signoff-time-1). The twelve
testbench runs take 23.3 to 32.1 s together against 15.1 to 16.1 s (rtl_simulation_s). An earlier
text of this record gave 36 to 40 s and 29 s, figures that appear in no report of either release.

Sign-off
--------

=============================  ================  ================  ==================  ==================
Figure                         segment_engine    ack_merge         dso_scheduler       dso_scheduler_eco
=============================  ================  ================  ==================  ==================
Verdict                        SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS        SIGNOFF PASS
Setup WNS, SS / TT             +5.5 / +116.1 ps  +6.8 / +130.0 ps  +101.0 / +319.1 ps  +100.7 / +318.7 ps
Hold WNS, FF                   +9.3 ps           +8.7 ps           +9.1 ps             +9.1 ps
Static drop, VDD / VSS         0.21% / 0.57%     0.34% / 0.17%     0.91% / 0.96%       0.91% / 0.96%
Power, workload at TT          19.4 mW           14.1 mW           102.2 mW            102.2 mW
Coverage, lines / branches     95.8% / 96.4%     100% / 100%       97.2% / 96.3%       97.2% / 96.3%
Mutants caught, all / control  28 / 19           28 / 18           29 / 20             29 / 20
Lock, goals, record            pass              pass              pass                pass
=============================  ================  ================  ==================  ==================

The mutant figures are out of 30 drawn over all modules and 20 in control logic.

The survivors are, in the segment engine, 12 (divider remainder), 27 (done_station) and 105
(agg_closed in the lane flush), and in both tops 24 (retry beats after a list). None can be seen
at a port that the testbench reads (design review, A mutant that no port shows, and Mutants that
survive the testbench).

The project's checks
--------------------

=====================================  ==================================  ==================================
Check                                  Released top                        ECO'd top
=====================================  ==================================  ==================================
Scan shift through every routed chain  25, 13 and 118 checks pass          118 checks pass (top's chains)
Four-state check after reset           passed                              passed, on the patched RTL
Flat timing, worst setup / hold        +17.8 / +9.2 ps                     +17.8 / +9.2 ps
Clock report                           12 of 12, bad case refused          12 of 12, bad case refused
Boundary table                         0 of 14 sections over 1.5 ps        0 of 14 sections over 1.5 ps
Target checks                          passed                              not repeated (layout unchanged)
Hand-off views                         build/handoff                       build/handoff_eco
=====================================  ==================================  ==================================

The target checks read the floorplan, the scan chains and the cell mix of each level. The ECO adds
40 cells to the top and leaves its floorplan alone, and they were not run on the ECO'd top.
