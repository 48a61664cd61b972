release-6: release 3.0
======================

release-6 ran ``make signoff SIGNOFF_CORES=12`` on a clean checkout of commit edf5dc2 with an
empty build folder and the locked limits beside the checkout, on 15 cores. It took 52 minutes and
every step passed::

    === partitions (01:33:09)            === partitions passed
    === top (01:35:01)                   === top passed
    === signoff-segment_engine (01:36:04)
    SIGNOFF PASS segment_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-ack_merge (01:51:14)
    SIGNOFF PASS ack_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-dso_scheduler (02:02:55)
    SIGNOFF PASS dso_scheduler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === scan-shift (02:22:06) ... === handoff passed
    release run took 52 minutes
    every step passed

Every sign-off run was made with ``--release`` at the core clock of 1.111 ns, and the lock, goal
and record checks passed at every level. The final DEFs of the three levels are byte-identical to
those of route-18 and top-11, and the flat timing report, the boundary table and the hand-off's
port table are byte-identical to flat-9, boundary-4 and the port table of the main build. The
sign-off figures equal those of signoff-23 to signoff-25.

Sign-off
--------

=============================  ==================  ==================  ==================
Figure                         segment_engine      ack_merge           dso_scheduler
=============================  ==================  ==================  ==================
Verdict                        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup WNS, SS / TT             +17.5 / +125.1 ps   +27.6 / +125.1 ps   +114.8 / +245.2 ps
Hold WNS, FF                   +8.5 ps             +9.4 ps             +6.9 ps
Static drop, worst rail        0.48%               0.29%               1.13%
Power, workload at TT          21.12 mW            15.10 mW            111.04 mW
Leakage at TT                  0.570 mW            0.407 mW            0.325 mW (own)
Coverage, lines / branches     97.1% / 98.1%       100% / 100%         97.9% / 97.1%
Mutants caught, all / control  28 / 19             28 / 18             28 / 20
Cells at synthesis             30,143              14,633              10,971
Cell area, die area (um2)      5,828.5 / 12,765    3,144.4 / 9,033     3,028.0 / 84,883
Testbench runs (rtl_sim)       27.8 s              24.5 s              26.2 s
Sign-off run time              15 min              12 min              19 min
Lock, goals, record            pass                pass                pass
=============================  ==================  ==================  ==================

The mutant figures are out of 30 drawn over all modules and 20 in control logic, and the survivors
are release 2.0's: 6, 25 and 105 in the segment engine, 7, 22, 92 and 106 in the merge partition
and 13 and 24 in the top. The top's power counts every level.

The project's checks
--------------------

=====================================  ==================================
Check                                  Result
=====================================  ==================================
Scan shift through every routed chain  25, 13 and 118 checks pass
Four-state check after reset           passed
Testbench in the simulator, 1.111 ns   13 of 13 on the RTL, 13 of 13 on the netlists
Flat timing, worst setup / hold        +23.6 / +7.6 ps
Clock report                           20 of 20, bad case refused on tap spread and H-tree
Boundary table                         0 of 14 sections over 1.5 ps, 13 and 5 pins
Target checks                          passed on every level, bad cases refused
Hand-off views                         build/handoff, port table within 0.8 ps (handoff-5)
=====================================  ==================================

In the boundary table, 13 of the 1,442 partition input pins read setup at SS more than 1.5 ps
better through the views than flat, at most 6.3 ps (u_segment2/hold_station[22], +307.1 against
+300.8 ps), and 5 read hold at FF better by at most 2.8 ps (u_segment3/end_valid). release-5, on
commit 74e0eb2, had stopped in the hand-off (see release-5); the commits between it and edf5dc2
changed documents and the top SDC's form, not its values.
