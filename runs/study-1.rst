study-1: where the segment engine's cells go, and what the function needs
=========================================================================

The size report of release 1.1 (plan, Size by unit) puts the segment engine at 40,739 cells at two
lanes (synth-5), twice its estimate of 20,000. Before the RTL was reopened, the segment engine of
commit fb81fe3 was synthesized again with the project's script, constraints and libraries
(``make synth-segment_engine``), which gave 40,739 cells, 8,054 flops and a worst path of -73.4 ps, the
figures of synth-5. Throwaway copies of its RTL were then synthesized whole in the same way, each
with one block removed or rebuilt. A copy with a block removed no longer does its job, so its figure
is the price of that block and not a design. A copy with a block rebuilt prices a structure. No copy
was simulated or checked for equivalence, and none is kept in the repository. The figures are cell
counts of the whole segment, because a change in one unit moves the mapping of the others by up to
150 cells (400 cells in a single unit).

Each flop costs about two cells in this library. The only flop with a scan twin, DFFHQNx1, has an
inverted output, and synthesis keeps every register's polarity for the equivalence check, so 4,020 of
the 8,044 flops drive an inverter directly.

Prices of blocks
----------------

=======================================================================  =======  =====
Block removed                                                            Cells    Flops
=======================================================================  =======  =====
Retry unit: compare of each retry-list beat with the 32 entries           5,092    108
Retry unit: retry counts, their update and limit compare                  3,234    512
Slot and retry-count reads of the lists for the ring address and lanes    1,943      0
Retry unit: oldest listed slot of each ring (4 x first-set and select)    1,026      0
Lane holding buffer (unreachable while the lanes turn)                    1,019    260
Contention: 16 backoff counters                                           1,677    n/a
Contention: 16 contention-window blocks                                   1,387    n/a
Contention: 16 AIFS and slot timers                                       1,174    n/a
Contention: NAV counters                                                    534    n/a
=======================================================================  =======  =====

Structures priced
-----------------

Chain R was synthesized step by step, each saving against the copy before it. The packer's three
changes were measured each alone and then together, and the contention change alone. The chains
were not synthesized together.

=====  =====================================================================  =======  =========
Chain  Change                                                                 Saving   Total
=====  =====================================================================  =======  =========
R1     Sequence numbers kept as 8-bit offsets, each retry-list beat rotated     2,696    38,043
       once
R2     Oldest listed slot held in a register                                      704    37,339
R3     Lane turn held as its turning bits only                                  1,008    36,331
R4     Retry count loaded only on list writes, with a retried flag                719    (alone)
R5     Offset base taken from the aggregate's first sequence number               291
R6     List writes registered per lane                                            192
R7     Acknowledged mask taken only for sent entries, count as a popcount         455
R      R1 to R7 together                                                       5,789    34,950
R8     Entry state codes changed (within the noise)                               250    34,700
P1     Lane holding buffer left out while the lanes turn (alone)                  924    39,815
P2     Used bits held in 32-bit words (alone)                                     815    39,924
P3     Two pad multipliers, each serving two subchannels, command fields        1,382    39,357
       taken from the frozen aggregate (alone)
P      P1 to P3 together                                                       3,146    37,593
C1     One idle count and slot phase per subchannel for its four ACs              494    40,245
=====  =====================================================================  =======  =========

Together they come to about 40,739 - 5,789 - 3,146 - 494 = 31,310 cells, or 31,060 with R8, within
the noise of the mapping. That is above the bound of 30,000 that release 2.0 sets, so the RTL work
also takes out every register bit that is constant, unread or a copy of another. Synthesis without
the register policy that the equivalence check needs finds 200 such flops and 2,211 cells in the
RTL of fb81fe3, part of which R3, P1 and P2 already take.

Rejected
--------

* One pad multiplier for the four subchannels (2,236 cells) takes two more cycles from the grant to
  the transmit command. The top-level testbench already reads 11 cycles from carrier idle to phy_tx,
  the bound of the requirements, so it fails there.
* One divider for both lanes (about 1,600 cells, estimated) delays a subchannel's symbol total by up
  to three cycles, depending on the turn. The TXOP request would rise later, and a descriptor
  written 13 cycles after the one before would join an aggregate that it must not join.
* Retry counts kept in the ring word need a ring write for every re-armed MPDU, on a single-port
  SRAM that the router writes. Bitmaps buffered and compared a few entries a cycle break even at
  eight entries a cycle, and lists five cycles apart then need a second buffer.
* A per-lane re-arm search (328 cells more), a one-hot slot select (593 more), and the retry-limit
  compare moved to packing time, which would read a limit written during the exchange at the wrong
  time.
* Synthesis at higher effort or with area as its goal gave the same 40,739 cells.
