release-8: release 4.1
======================

release-8 ran ``make signoff SIGNOFF_CORES=12`` on a clean checkout of commit 6b14499 with an
empty build folder and the locked limits beside it, on 15 cores. It took 65 minutes, the first 22
of them beside a CI run of the same commit, and every step passed::

    === partitions (01:19:33)            === partitions passed
    === top (01:24:48)                   === top passed
    === signoff-segment_engine (01:27:11)
    SIGNOFF PASS segment_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-ack_merge (01:48:43)
    SIGNOFF PASS ack_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-dso_scheduler (02:00:52)
    SIGNOFF PASS dso_scheduler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === scan-shift (02:21:18) ... === handoff passed
    release run took 65 minutes
    every step passed

Every sign-off run was made with ``--release`` at the core clock of 1.111 ns, and the lock, goal
and record checks passed at every level. The final DEFs of the three levels are byte-identical to
those of top-19 and of route-20's partitions as rebuilt for it, and the flat timing report and the
boundary table are byte-identical to flat-12 and boundary-7. The sign-off figures equal those of
signoff-34 to signoff-36 but for the testbench's run time.

Sign-off
--------

=============================  ==================  ==================  ==================
Figure                         segment_engine      ack_merge           dso_scheduler
=============================  ==================  ==================  ==================
Verdict                        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup WNS, SS / TT             +17.2 / +115.2 ps   +20.1 / +125.4 ps   +70.3 / +245.4 ps
Hold WNS, FF                   +7.0 ps             +10.3 ps            +9.6 ps
Static drop, worst rail        0.47%               0.18%               0.72%
Power, workload at TT          11.75 mW            9.54 mW             63.56 mW
Coverage, lines / branches     97.1% / 97.8%       100% / 98.3%        97.8% / 96.6%
Mutants caught, all / control  28 / 19             28 / 18             27 / 20
Lock, goals, record            pass                pass                pass
=============================  ==================  ==================  ==================

The power figures are estimates, since they rest on the SRAM model, and the top's counts every
level.

The project's checks
--------------------

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
Scan shift through every routed chain  25, 13 and 118 checks pass, bad case refused
Four-state check after reset           passed
Testbench in the simulator, 1.111 ns   13 of 13 on the RTL, 13 of 13 on the netlists
Flat timing, worst setup / hold        +20.3 / +8.1 ps, all four sessions judged and passed
Flat timing's bad case                 refused on setup (-1149.7 ps) and hold
Clock report                           62 of 62, bad case refused on tap spread, H-tree and
                                       SRAM clock
Boundary table                         no boundary section more than 1.5 ps optimistic
Floorplan, scan and cell targets       passed, bad cases refused
Hand-off views                         written
=====================================  ==================================================

Not run here: the port rule bench and the other unit testbenches, which ``make test`` runs in CI
(the CI run of commit 6b14499 beside this run counted 20 passed, 0 listed misses and 0 failed).
