release-5: the first release run of release 3.0, stopped in the hand-off
========================================================================

release-5 ran ``make signoff SIGNOFF_CORES=12`` on a clean checkout of commit 74e0eb2 with an
empty build folder and the locked limits beside the checkout, on 15 cores. It took 54 minutes.
Every step passed but the last::

    === partitions (00:32:14) ... === signoff-segment_engine (00:35:11)
    SIGNOFF PASS segment_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-ack_merge (00:51:16)
    SIGNOFF PASS ack_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff-dso_scheduler (01:03:22)
    SIGNOFF PASS dso_scheduler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === scan-shift (01:23:06) ... === targets passed
    === handoff (01:25:43)
    [ERROR STA-0571] -period: '$clk_period' is no number.
    === handoff FAILED

The final DEFs of the three levels were byte-identical to those of route-18 and top-11.

The hand-off's port table (``scripts/handoff_compare.tcl``) reads each clock's period from the
text of the top's functional SDC, since the SDC cannot be read on the block's view alone. Commit
71e3cbb had put the top's clk period into a variable, clk_period, and the table took the variable's
name for the number. Commit edf5dc2 writes the period, the scan port delays and the crossing and
reset bounds of the top as numbers again, with the same values. Synthesis of the top and its
layout rebuilt byte-identical from the new file, and ``make handoff`` then passed on those
layouts. release-6 repeats the whole run on that commit.
