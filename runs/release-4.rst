release-4: release 2.0
======================

release-4 ran ``make signoff SIGNOFF_CORES=12`` on a clean checkout of commit 52f44eb with an
empty build folder and the locked limits beside the checkout, on 15 cores. It took 58 minutes and
every step passed::

    === partitions (20:20:01)            === partitions passed
    === top (20:21:44)                   === top passed
    === signoff-segment_engine (20:22:37)
    SIGNOFF PASS segment_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-ack_merge (20:40:43)
    SIGNOFF PASS ack_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-dso_scheduler (20:54:26)
    SIGNOFF PASS dso_scheduler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === scan-shift (21:14:51) ... === handoff passed
    release run took 58 minutes
    every step passed

Every sign-off run was made with ``--release``, and the lock, goal and record checks passed at
every level. The final DEFs of the three levels are byte-identical to those of route-17 and top-9,
and the merge partition's to release 1.0's (route-17). The flat timing report and the boundary
table are byte-identical to flat-8 and boundary-3. The sign-off figures equal those of signoff-20
to signoff-22.

Sign-off
--------

=============================  ================  ================  ==================
Figure                         segment_engine    ack_merge         dso_scheduler
=============================  ================  ================  ==================
Verdict                        SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Setup WNS, SS / TT             +9.3 / +124.0 ps  +6.8 / +130.0 ps  +163.4 / +353.6 ps
Hold WNS, FF                   +9.7 ps           +8.7 ps           +7.4 ps
Static drop, worst rail        0.60%             0.34%             1.04%
Power, workload at TT          19.4 mW           14.1 mW           102.2 mW
Coverage, lines / branches     97.1% / 98.1%     100% / 100%       97.9% / 97.1%
Mutants caught, all / control  28 / 19           28 / 18           28 / 20
Cells at synthesis             29,926            14,674            10,824
Cell area, die area            5,842.7 / 12,750  3,135.2 / 9,033   3,009.8 / 84,821 um2
Testbench runs (rtl_sim)       27.9 s            30.1 s            31.2 s
Sign-off run time              18 min            14 min            20 min
Lock, goals, record            pass              pass              pass
=============================  ================  ================  ==================

The mutant figures are out of 30 drawn over all modules and 20 in control logic. The survivors
are 6, 25 and 105 in the segment engine, 7, 22, 92 and 106 in the merge partition (the draw of
release 1.1) and 13 and 24 in the top (design review, Survivors of the release 2.0 draw). The
twelve testbench runs of each sign-off run took 27.9 to 31.2 s, within the 40 s of the sign-off's
guidance (figure rtl_simulation_s). The top's run is the longest, and DRC and the mutant check are
most of it (DRC ended at 1,024 s and the mutants at 1,219 s of its log).

The project's checks
--------------------

=====================================  ==================================
Check                                  Result
=====================================  ==================================
Scan shift through every routed chain  25, 13 and 118 checks pass
Four-state check after reset           passed
Testbench in the simulator             13 of 13 on the RTL, 13 of 13 on the netlists
Flat timing, worst setup / hold        +51.5 / +8.4 ps
Clock report                           12 of 12, bad case refused
Boundary table                         0 of 14 sections over 1.5 ps, 4 pins
Target checks                          passed on every level, bad cases refused
Hand-off views                         build/handoff
=====================================  ==================================

The release run took 58 minutes against release-3's 91, mostly because the ECO stage is gone and
the layouts and sign-off runs of the smaller segment engine are shorter.

In the boundary table, 4 of the 1,442 partition input pins read hold at FF more than 1.5 ps better
through the views than flat, at most 2.8 ps (u_segment0/end_valid, +96.4 against +93.5 ps).
