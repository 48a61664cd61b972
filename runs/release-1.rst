release-1: first release run, stopped
=====================================

release-1 ran ``make signoff SIGNOFF_CORES=8`` on a clean checkout of commit f6b190e, with an empty
build folder. Synthesis and the layouts of every level took under three minutes for both partitions
and under two for the top, and their final reports and DEFs came out identical to those of route-15
and top-7, which were built at the same thread counts.

The sign-off run of the segment engine then failed on one check out of 27::

    FAIL  record       7 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_pack_rate_per_lane
            fail cell_area_um2: 7368.8, recorded as 8931.4 (within 179)
            fail synth_cells: 40739, recorded as 50042 (within 1e+03)
    SIGNOFF FAIL segment_engine (not signed off): 26 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

runs/signoff.csv still held the figures of the four-lane runs (signoff-10, 11 and 14), and a
release compares its figures with that record without writing it. Every other check of the segment
engine passed, with setup +5.5 ps and hold +9.3 ps. The report also showed ``release: false``:
the Makefile expanded the release flag when the level rules were defined, before the flag was set,
so the command ran without its release bars.

The run was stopped during the merge partition's sign-off. The flag is now expanded when the rule
runs (commit 640be79), and sign-off runs of route-15 and top-7 with ``--record`` (signoff-15 to
signoff-17) write the two-lane figures into runs/signoff.csv before the release is run again
(release-2).

A CI run of commit f6b190e on a clean clone with an empty HOME (the steps of ``.ci/run``) passed
every step in 15 min 9 s, with release-1's sign-off of the segment engine running beside it on 8
cores.
