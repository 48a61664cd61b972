release-2: release 1.0
======================

release-2 ran ``make signoff SIGNOFF_CORES=12`` on a clean checkout of commit ac2637d with an empty
build folder, on 15 cores. It took 35 minutes and every step passed::

    === partitions (21:51:42)            === partitions passed
    === top (21:53:31)                   === top passed
    === signoff-segment_engine (21:54:33)
    SIGNOFF PASS segment_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    === signoff-ack_merge (22:04:03)
    SIGNOFF PASS ack_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    === signoff-dso_scheduler (22:08:51)
    SIGNOFF PASS dso_scheduler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    === scan-shift (22:24:08) ... === handoff passed
    release run took 35 minutes
    every step passed

Every sign-off run was made with ``--release`` (``release: true`` in each report), so nothing could
stand open, and each read the RTL, the testbench and the layouts of that one commit. The layouts
were rebuilt from synthesis on, and the final DEF of every level is identical to route-15 (segment
engine and merge partition) and top-8 (top), which were built at the same thread counts. The
sign-off figures equal those of signoff-15, signoff-16 and signoff-18, which wrote runs/signoff.csv,
and the record check passed at every level (18 of 18 items at the top).

Sign-off
--------

========================================  ==================  ==================  ==================
Figure                                    segment_engine      ack_merge           dso_scheduler
========================================  ==================  ==================  ==================
Verdict                                   SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Setup WNS, SS / TT                        +5.5 / +116.1 ps    +6.8 / +130.0 ps    +101.0 / +319.1 ps
Hold WNS, FF                              +9.3 ps             +8.7 ps             +9.1 ps
Static drop, VDD / VSS                    0.21% / 0.57%       0.34% / 0.17%       0.91% / 0.96%
Power, workload at TT                     19.4 mW             14.1 mW             102.2 mW
Coverage, lines / branches                95.8% / 96.5%       100% / 100%         97.2% / 96.3%
Mutants caught, all / control             27 of 30 / 17 of 20 28 of 30 / 18 of 20 29 of 30 / 19 of 20
DRC (258 rules), shorts, opens            0, 0, 0             0, 0, 0             0, 0, 0
========================================  ==================  ==================  ==================

The top's run lists every check::

    PASS  placement    4 of 4 items passed, 17 s
    PASS  slack        39 of 39 items passed, 83 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  clocks       16 of 16 items passed, 211 s
    PASS  gatesim      24 of 24 items passed, 230 s
    PASS  ir           2 of 2 items passed, 372 s
    PASS  lvs          7 of 7 items passed, 385 s
    PASS  drc          3 of 3 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 910 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dso_scheduler: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The mutants that survive in the segment engine and the top are listed in the README. The SRAMs
have a typical view and no layout in the kit, so their timing, power and drop are estimates, as the
command notes.

The project's checks
--------------------

===========================================  ===========================================================
Check                                        Result
===========================================  ===========================================================
Scan shift through every routed chain        25, 13 and 118 checks pass, and the bad case is refused
Four-state check after reset                 no control output unknown
Flat timing, func and shift, SS and FF       setup +17.8 ps (func SS), hold +9.2 ps (FF), as flat-7
Clock report                                 12 of 12, as flat-7; its bad case is refused
Boundary table                               no partition boundary over 0.2 ps optimistic, as boundary-2
Target checks and cell mix                   7 of 7 at every level, every bad case refused
Hand-off views                               28 files with a manifest, port table in runs/handoff-2.txt
===========================================  ===========================================================

The hand-off port table sets the top's Liberty at SS and FF against flat timing of the same layouts
at every interface. With the derates on its delay arcs, as the top times its partitions' views, the
view differs by at most 1.3 ps (the descriptor output at SS), every difference on the pessimistic
side (later outputs at SS, earlier ones at FF), and no row rests on an SRAM.
