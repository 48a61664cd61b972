Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases
through it. Each row gives a fault with the case that shows it, its severity, the fix that the
specification now states (or the reason for none), its status, and what covers it: a run of the
top testbench (test=NAME), a unit testbench (tests/unit), a model check (make model) or a layout
run. Rows R1 to R14 are the findings of that review, S1 to S6 the cases of a second reading of the
plan, M1 to M3 what the protocol models found, F1 to F5 faults found while the specification
was written, D1 to D10 faults found in the design since, L1 to L6 the findings of a review of
the change to two packer lanes, and A1 to A10 the findings of a review of the area recovery of the
segment engine (plan, Area recovery of the segment engine), made on the plan of commit fb95246
before its RTL was written. Rows B1 to B10 are the findings of a review of the 900 MHz speed grade
(plan, The 900 MHz speed grade), made on the plan of commit 3437d66 after the first layouts at
1.111 ns (route-18, top-11) and before their sign-off runs. Rows C1 to C10 are the findings of a review of
the power recovery of release 4.0 (plan, Power recovery of release 4.0) by a reviewer new to it,
made on the plan of commit fa7fc4d before the RTL and the layouts of the change. Rows E1 to E10
are the findings of a review of the specification after the mends of rows D7 to D10 (commit
b27696b), made by a reviewer new to it, on paper, before the layout of the change. Rows D7 to D10
and E1 give the outcome of tests/unit/run_top_ports.sh on the RTL of release 4.1, where every run
passes, and the runs named fail on the RTL of release 4.0 (ports-1). Rows A1 to A10 name the test that is to cover each; until the RTL of the
change passes it, the row's status says so.

A fault is fixed when the specification states the fix. Where the run that covers it fails on the
design as it stands, the row says so, and the miss stays listed among the testbench's open items
until the run passes. The outcomes given come from one pass of ``make test`` on the RTL of commit
a2e26fc, in which all eleven top-testbench runs in Verilator and every unit testbench passed. The
models were not run again for these outcomes. Rows L1 to L6 give the outcome of test=workload in
Verilator on the RTL of commit 0eeab46 with the testbench of the release run (release-1), and of
the segment unit testbench there at two, three and four lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 8 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R1
     - AHB crossing by toggles: after an odd number of transfers both toggles are 1, hresetn alone
       clears the request toggle, and the clk side performs an access nobody issued. rst_n alone in
       mid-read leaves hreadyout low or returns stale data.
     - Serious
     - Four-phase handshake, each synchronized reset crossing to the other domain, ERROR while the
       clk domain is in reset, clk side acting only after it has seen the request low since its
       reset.
     - Fixed
     - test=reset_clk and test=reset_hclk (odd and even transfer counts, access in the first
       cycle after each reset)
   * - R2
     - rst_n after a header and two bitmap beats: after release, beat 2 is taken as a header and
       bitmap bits become a station and SSN.
     - Serious
     - Framing by ba_last, beats dropped up to the first ba_last after reset, a block ack with
       ba_last off its fifth beat dropped and counted.
     - Fixed
     - test=reset_clk (block ack cut after three beats), test=block_ack_rules (four and six
       beats), merge unit testbench
   * - R3
     - Sequence 128 to 150 sent, 128 to 130 and 132 to 140 received: a hole list reports only 131,
       so 141 to 150 look acknowledged and the station stalls at 397. A lost block ack is never
       answered. A record of first sequence and count cannot describe re-armed slots.
     - Serious
     - Retry list of acknowledged bits from the new window start, in-flight list of slots and
       sequence numbers (up to 32), response timeout, packing within 256 of the oldest
       unacknowledged MPDU.
     - Fixed
     - test=retry (tail loss, lost block ack, loss after re-armed slots), check blockack, segment
       unit testbench
   * - R4
     - TID 0 at 2000 and TID 5 at 10 for one station share one window: d = 2106, so every TID 5
       MPDU is retried to its limit.
     - Serious
     - One agreement per station, its TID in the window and airtime words, block acks and
       descriptors of another TID dropped and counted.
     - Fixed
     - test=block_ack_rules (block ack and descriptor of a second TID), merge unit testbench
   * - R5
     - Station moved from subchannel 5 to 9: sequence 232 to 239 go out on 5, where the client no
       longer listens, and 240 goes out on 9 about 20 cycles after the move against a 100 us switch
       delay.
     - Serious
     - New descriptors to the new subchannel at once under a hold, commit when the old ring has
       drained past a marker (S3), switch delay counted down before the hold is released.
     - Fixed
     - test=moves (descriptors queued and in flight, descriptors streamed during the MOVE write),
       whose reference model fails any command of a held station before the drain and the delay
   * - R6
     - After a release the window start is 10 and the recipient answers SSN 4095: a shift of 4085
       drops every bit and the acknowledgements of 10 to 39 are lost. A release and a block ack
       for one station write back the old window start.
     - Serious
     - Signed offset with rules behind and ahead of the window, releases as one-bit
       acknowledgements through the same pipeline.
     - Fixed
     - test=block_ack_rules (behind by 11 across the wrap, by 255, 256 and 300, ahead by 300,
       2047 and 2048, wrap at 4096, release against a block ack), merge unit testbench, check
       merge_pipeline
   * - R7
     - Voice limit 110 symbols with a video member at 200 gives pad = -105,300 bits. A 160 MHz
       client at MCS 7 is counted as 84 symbols instead of 10, and a segment packs on subchannels
       lent to its neighbour.
     - Serious
     - Members over the winning AC's limit left out, limit 0 = 403 symbols, N_DBPS and reciprocal
       indexed by MCS, width and streams, grant naming each subchannel's owner.
     - Fixed
     - test=txop_group (mixed ACs, limit zero), test=wide_clients (160 MHz across segments 0 and
       1), the reference model checking every command for a negative pad
   * - R8
     - Segment tree at 300 ps and merge tree at 260 ps both meet the cap, but the 40 ps (23 ps at
       FF) lets retry-path data arrive 70 ps early against a 47 ps budget.
     - Serious
     - One insertion target for every level, 300 ps within 10 ps, the tolerance and the OCV of
       both whole branches added to the input hold budget (95 ps), top's gated branches balanced.
     - Fixed
     - Flat timing at SS and FF in func and shift and the clock report of insertion for each
       level, on the routed design. On route-14 and top-6 (flat-5) the retry paths from the merge
       partition to the top's register hold by 48.4 ps at FF and the neighbour links by 169.8 ps,
       and the clock report passes all 12 items (skew 47.3 ps at SS, every level 300.7 to 307.9 ps
       below its tap).
   * - R9
     - The airtime SRAM has three users and one port, with no rule.
     - Minor
     - Priority move > AHB > router, desc_ready falling a cycle ahead, re-lookup of a descriptor
       whose station's move is accepted.
     - Fixed
     - test=moves (descriptors offered in the cycles of the MOVE write)
   * - R10
     - The kit's SRAM models OR a write into the old word and return X after an idle cycle: a
       window start rewritten from 100 to 121 reads back 125.
     - Minor
     - Project's own model of each macro, every read result registered.
     - Fixed
     - test=ring_sram (window, capability and airtime words rewritten with values that share no
       bits)
   * - R11
     - Ready outputs stay high one edge into a reset, and the reset synchronizer flops cannot be
       scan flops.
     - Minor
     - Ready and valid outputs gated by the synchronized reset, the four DFFASRHQNx1 listed as the
       only flops outside the chains.
     - Fixed
     - test=reset_clk (ready and valid outputs checked low from clk edge 2 into rst_n to edge 5
       after it), scan shift simulation, which allows only these four flops outside the chains.
   * - R12
     - The lane count was set from the synthesized count, but a synthesized 112,000 places at
       125,000 to 135,000.
     - Minor
     - The sizing rule compares the count after placement and repair with 112,000 (see F2). At two
       to four lanes even the synthesized totals lie far above it (188,572 to 225,784), and
       placement only adds cells, so PACKER_LANES is 2.
     - Fixed
     - Runs synth-5 to synth-7 (synthesized totals at two to four lanes), and place-5 for the
       placed counts at four lanes (241,442 in all)
   * - R13
     - 72 x 108 um segments leave 3,964 um2 for 2,500 um2 of cells (63%), and the merge partition
       has 1 um to spare.
     - Minor
     - Outlines sized at 56% from the synthesized area. The 74 x 112 um segment of the fix was
       itself too small, and the outlines are now 109.4 x 164.2 um and 95.0 x 95.0 um in a
       330.2 x 338.6 um die.
     - Fixed
     - Run place-5 (55.91% and 56.02% at the start, floorplan check 7 of 7 at each level)
   * - R14
     - A guard stored as an end time on the 16-bit time base misfires at its wrap: a move at
       65,500 us with a 100 us delay stores 64 and releases the station 99 us early.
     - Minor
     - Per-subchannel countdown of the switch delay, cleared by rst_n.
     - Fixed
     - test=moves, test=reset_clk (rst_n during a 2,000 us guard)
   * - S1
     - Station 7 with five descriptors on subchannel 2 moves to 6, then back to 2 before the first
       move commits. Each move waits for the other's subchannel to drain, and both rings stall.
     - Serious
     - One move at a time: a MOVE write while a move is in progress answers ERROR, so the second
       move follows the first once its hold is released.
     - Fixed
     - test=moves (move back while the first is in progress)
   * - S2
     - VO wins with 150 symbols, BE subchannel 5 has 180 and is left out, and the common end is
       120. Segment 1 still owns 5 by the grant, pads it to about -60 symbols and sends the
       command, then times out and drops MPDUs never sent.
     - Serious
     - end_member mask with the common end. A subchannel left out sends no command, starts no
       timeout, counts no retry and unfreezes its aggregate.
     - Fixed
     - test=txop_group (video member left out), segment unit testbench (member left out keeps
       its aggregate), TXOP coordinator unit testbench
   * - S3
     - A live count per station reaches five with three descriptors on the old subchannel and two
       held on the new one, stops at two, and never reaches the zero that commits the move. Its
       updates also cost up to four SRAM accesses a descriptor, limiting the router to 0.25 a
       cycle.
     - Serious
     - No count. A marker behind the last descriptor on the old ring, and marker_drained when the
       head passes it.
     - Fixed
     - test=moves, segment unit testbench (marker behind an empty ring), test=workload (router
       at one descriptor a cycle)
   * - S4
     - Window start 100, releases of 100 and 101 in consecutive cycles: the second shifts against
       100, sets the bit that now means 102, and 101 is never released. A later loss of 102 is
       reported as acknowledged.
     - Serious
     - Release admission: a release enters only in a spare cycle with no operation for its
       station in the pipeline and no block ack for it being assembled or waiting.
     - Fixed
     - test=retry (two releases for one station), merge unit testbench (back-to-back releases),
       check merge_pipeline_no_admission (M3)
   * - S5
     - rst_n falls at 0.8 ns with a descriptor offered: the asynchronous synchronizer output drops
       desc_ready at about 0.9 ns, inside the queue manager's setup window, so its pointer and
       count disagree. Simulation and timing both miss it.
     - Serious
     - A second sync_2ff after each reset synchronizer, in its own domain. Only that result resets
       logic and gates ports.
     - Fixed
     - test=reset_clk (rst_n falling mid-cycle, outputs checked to change only at a clock edge).
       The crossing check has not run yet.
   * - S6
     - An AHB write raises the request, hresetn clears request, address, data and write flag
       together, and the clk side captures them as they change, writing a wrong register.
     - Serious
     - Holding registers for address, data and write flag left out of the bus reset and not
       reloaded until the acknowledge is low. A request already seen completes intact.
     - Fixed
     - test=reset_hclk (hresetn in the cycle after a write request)
   * - M1
     - A long run of MPDUs is released and none reaches the recipient. Its window falls more than
       2048 behind, its block ack looks ahead, and the ahead rule moves the window start back past
       live MPDUs.
     - Serious
     - None inside the block, which cannot tell this case apart. The originator must keep the
       recipient within half the sequence space, and the plan has no block-ack request.
     - Open
     - Check blockack_far_recipient, which must fail. No testbench has a recipient that shows the
       loss.
   * - M2
     - A release issues in phase 2 and a block ack of its station eight cycles later. The block ack
       reads the window word a cycle before the release writes it back and is aligned one position
       off.
     - Serious
     - Stall rule: a block ack issues only in phase 0, with no operation of its station 1 to 4 or
       6 to 9 cycles ahead.
     - Fixed
     - Check merge_pipeline, and merge_pipeline_no_stall, which must fail. Merge unit testbench
       (block ack right after a release), test=block_ack_rules (release against a block ack at
       spacings 0 to 14 cycles).
   * - M3
     - Window start 0, releases of 0 and 1 in consecutive cycles. The second uses the stale start
       and sets the wrong bit, so the window stops at 1.
     - Serious
     - Release admission, as S4.
     - Fixed
     - Check merge_pipeline_no_admission, which must fail. Merge unit testbench, test=retry.
   * - F1
     - MOVE of station 7 to subchannel 2, its current one, to change its width: the hold on 2 stops
       the packer opening station 7's aggregate, the marker behind its five descriptors never
       drains, and MOVE stays busy, refusing every later move.
     - Serious
     - A move to the current primary subchannel rewrites only the width and finishes at once.
     - Fixed
     - test=moves (width-only move)
   * - F2
     - The first placed count at four lanes comes out well above 112,000, and the lane rule picks
       three lanes. The pack rate is then 12.0, below the 15.5 goal, which scales as 4 x
       PACKER_LANES.
     - Serious
     - The goal is stated per lane (at least 0.97 descriptors a lane and cycle), so every lane
       count can meet it, and PACKER_LANES is set by the sizing rule alone, to 2.
     - Fixed
     - Runs synth-5 to synth-7, and test=workload, which reads 8.0 descriptors a cycle, 1.000 a
       lane (FIGURE pack_rate_per_lane), and fails below 0.97.
   * - F3
     - 80 MHz, MCS 9, three streams: 980 x 3 x 8 x 5/6 = 19,600 bits a symbol, but a table that
       rounds each stream down first gives 3 x 6,533 = 19,599. Fourteen MPDUs of 16,383 bytes and
       one of 15,552 (1,959,920 used bits) then take 101 symbols and 2,447 pad bytes instead of
       100 and 10. Ten of the 224 rate entries differ.
     - Serious
     - N_DBPS rounded once over all streams, as in the EHT tables, in the rate table, the divider
       and the specification.
     - Fixed
     - test=wide_clients (80 MHz MCS 9 with three streams, 160 MHz MCS 11 with four). The divider
       unit testbench checks the divider against each entry, not the entry itself.
   * - F4
     - hresetn rises just after hclk edge 0 and the master writes CTRL in its first address phase.
       The slave's logic stays in reset through edge 4, shows hreadyout high, and the write
       completes with OKAY and no effect.
     - Minor
     - A transfer sampled while the hclk domain is in reset answers ERROR and has no effect.
     - Fixed
     - test=reset_hclk (access in the first cycle after hresetn rises)
   * - F5
     - AC_CFG written with a TXOP limit of 500 symbols: aggregates of up to 6.8 ms are packed and
       sent, longer than the 5.484 ms (403-symbol) PPDU.
     - Minor
     - A TXOP limit above 403 symbols means 403, as a limit of zero does, in the coordinator and
       in the segments.
     - Fixed
     - Segment unit testbench (an MPDU over 403 symbols dropped under a limit field of 500).
       test=txop_group covers a limit of zero only.
   * - D1
     - A WIN access arrives while a block ack is being assembled. The access waits for the block
       ack, whose header is held for the access, and the merge partition deadlocks.
     - Serious
     - The access waits only for the pipeline to drain. Block-ack headers are held until it has
       been taken.
     - Fixed
     - test=block_ack_rules, merge unit testbench (window write while a block ack is assembled
       behind a pipelined one)
   * - D2
     - hresetn low: the bus slave holds hreadyout low in the bus reset, and a transfer sampled in
       the reset tail (the first hclk cycles after hresetn rises) is performed.
     - Minor
     - In a bus reset, and in its tail, the slave keeps hreadyout high and answers every sampled
       transfer with ERROR and no effect.
     - Fixed
     - test=reset_hclk, top register-access unit testbench
   * - D3
     - A TXOP limit is lowered while a lane holds a descriptor. The lane took its room from the old
       limit, and the aggregate grows past the new one. Lowered under an aggregate that is already
       packed past it, the limit leaves that aggregate out of every group that its own AC wins:
       three 100-byte MPDUs at MCS 0 (22 symbols) under a BE limit lowered to 10 are left out of
       every grant, and the subchannel never sends again.
     - Serious
     - A change of any TXOP limit flushes the lanes, which then pack against the new limit. An
       aggregate over its lowered limit stops requesting and, once its subchannel is out of every
       exchange and its seal has ended, is unpacked. Its MPDUs return to the slot list as re-armed
       MPDUs with their retry counts unchanged and are packed again under the new limit.
     - Fixed
     - Segment unit testbench: limit lowered from 403 to 10 symbols under a waiting descriptor, and
       under a packed aggregate of 22 symbols, which then goes out as three aggregates of 8
       symbols, the first after two timeouts. Random traffic in which the BE and VI limits change
       between 6 and 403 symbols and end at 12. On the RTL before the fix both of the later cases
       fail (seed 1): the aggregate is left out of eight grants, and 145 descriptors never
       complete. test=txop_group lowers the BE limit from 403 to 20 symbols under a packed block
       of eight MPDUs, which then goes out as four aggregates of two, and under a block with an
       oversize MPDU, which is dropped; on the RTL before the fix the block is never sent.
   * - D4
     - Gate-level runs start from random register values, and the RTL's assertions fire before
       the first reset (a retry list loaded with beats left, in the segment engine's gate-level
       run of signoff-2).
     - Minor
     - Each checking block waits for a flag that the first reset sets. Synthesis drops the flag.
     - Fixed
     - The sign-off gate-level simulation of the merge partition's routed netlist within the top's
       RTL: signoff-3, on the earlier RTL, failed every start (seeds 1 to 3 and all ones) on the
       top's 11-cycle assertion; on commit e6dc959 all 22 gate-level runs pass (``--only gatesim``).
       The segment engine's gate-level runs have not been repeated since the fix.
   * - D5
     - rst_n falls. The ready and valid outputs are gated from one sync_2ff of the clk reset
       (u_port_reset_2ff) and the logic is reset from another (u_core_reset_2ff). Both sample the
       same asynchronously asserted signal and can resolve one edge apart, so a port can accept a
       transfer in the cycle in which the logic behind it enters reset. Release is identical.
     - Minor
     - One synchronizer: the logic takes a registered copy of its output, and the ports are gated
       by the output and a second registered copy, so a port closes a cycle before its logic
       enters reset and opens a cycle after the logic leaves it.
     - Fixed
     - Found by reasoning; simulation has no metastability, so no run can show the fault. After
       the fix all eleven testbench runs pass, and test=reset_clk checks the ports low from clk
       edge 2 into rst_n to edge 5 after it.
   * - D6
     - Routed partitions miss setup on input paths (runs route-7 to route-9, signoff-2 and
       signoff-3). An input may arrive 95 ps before and 855 ps after the mean clock arrival, so
       hold repair at FF buffers every input path, and the same buffers take about 300 to 320 ps
       at SS, where setup leaves about 315 ps. route-9 has 9,895 hold cells in a segment, and in
       route-8 hold cells take 11.3% of the merge partition's cell area against the 10% limit.
     - Serious
     - The level skew is shared: outputs hold 50 ps after the mean clock arrival, and inputs may
       change 45 ps before it. Scan paths, which carry the hold buffers of shift mode, take two
       cycles in the functional mode, where scan_en is held low.
     - Fixed
     - Sign-off of each partition (slack and hold-buffer area). The routed partitions of route-14
       meet setup at SS (+5.1 ps and +4.0 ps on extracted wires) and hold at FF, and their hold
       buffers take 6.2% and 8.2% of the cell area with the kit's hold buffers (route-12). Their
       sign-off runs, signoff-10 and signoff-11, end in SIGNOFF PASS.
   * - D7
     - The coordinator granted requests that the segments had already withdrawn. A 20 MHz request
       on subchannel 9 was granted in cycle 0, and in cycle 5 a 40 MHz request on 8, registered
       before segment 2 saw that grant, was granted over 9, so two PPDUs went out on 9 five cycles
       apart. A group's own request could also be granted a second time, return a total of 0 and
       stay in the group as a member.
     - Serious
     - A grant's subchannels, owned and lent, count as disabled for the arbitration in cycles 4
       to 7 of that grant, and a member whose total is 0 is left out (plan, TXOP grant schedule).
       The coordinator asserts that no grant spans a subchannel of the previous grant before its
       cycle 9.
     - Fixed
     - tests/unit/run_top_ports.sh, runs stale_request and stale_random_2, 5 and 9 (no command
       covers a subchannel whose PPDU or exchange still takes it), and the coordinator's unit
       testbench in tests/unit/run_top.sh.
   * - D8
     - A pulse on rst_n shorter than a clk period let the top register partition outputs from
       before the reset. The top's logic left reset after clk edge 5, two edges before the
       segment logic, so a request raised before the reset was granted to a segment that had no
       aggregate, and a command with 0 symbols left on phy_tx_valid.
     - Serious
     - The top's logic and port gates leave reset after clk edge 7, with the segment logic, so
       the first partition outputs that the top registers are reset values (interface, Resets).
     - Fixed
     - tests/unit/run_top_ports.sh, runs reset_request and reset_grant_early, middle and late
       (pulses of 100 to 900 ps at 61 points of a contention).
   * - D9
     - A pulse on rst_n shorter than a clk period kept the clk reset low for two clk cycles, which
       the hclk side could miss at an hclk of 2.5 ns or slower. The bridge then dropped the access
       that it had taken and stayed disarmed while the AHB side waited, so hreadyout stayed low
       for good (37 of 400 pulse phases at clk 1.111 ns and hclk 2.5 ns).
     - Serious
     - The copy of the clk reset that crosses to hclk is released only after the hclk side's view
       of it has come back low through a sync_2ff in clk, so hclk sees every clk reset at any hclk
       up to 400 MHz (interface, Resets).
     - Fixed
     - tests/unit/run_top_ports.sh, runs reset_ahb_1111_2500, reset_ahb_1250_7300 and
       reset_ahb_1111_7300 (every transfer answered within 64 hclk cycles, with the right data).
   * - D10
     - CLK_PER_US of 0 did not stop the time base: tick_us came every cycle, so NAV, AIFS, the
       slots and the response timeouts ran 800 times faster than at the reset value, and a
       retransmission left 102 cycles after its first command.
     - Serious
     - The time base holds its count and gives no tick while CLK_PER_US is 0 (interface,
       register map).
     - Fixed
     - tests/unit/run_top_ports.sh, run time_base_stop (no retransmission in 2,000 cycles while
       CLK_PER_US is 0, and one after it is set back to 2).
   * - E1
     - After a 100 ps pulse on rst_n the top's clk logic runs again about nine clk cycles later,
       while an hclk of 100 MHz sees the reset only at its second edge. A request raised in
       between reached a bridge that was out of reset and had seen the request low, so a write of
       CLK_PER_US was performed and answered ERROR (152 of 1,200 pulse phases at hclk 10 ns).
     - Serious
     - The bridge stays disarmed until two clk cycles after the hclk side's view of the reset has
       come back low (interface, Resets).
     - Fixed
     - tests/unit/run_top_ports.sh, run reset_ahb_per_us_1111_10000 (CLK_PER_US reads 800 after
       every pulse).
   * - E2
     - A block ack that arrives after its PPDU's response timeout resolves the next aggregate of
       the subchannel and frees its primary while that PPDU is on air.
     - Serious
     - A block ack arrives before its PPDU's response timeout expires (interface, Block-ack port).
     - Fixed in the specification
     - A rule of the queue manager's side. No testbench sends a late block ack.
   * - E3
     - A lending segment cannot tell whether its 160 MHz member stayed in the group, because
       end_member marks owned subchannels only, while the plan took lent subchannels from the
       command.
     - Minor
     - Spanned and lent subchannels are held from the grant until 14 x E us plus the response
       timeout after the common end, also when their member is left out, which the segment's
       exchange states have always done (plan, Transmit command).
     - Fixed in the specification
     - tests/unit/run_top_ports.sh, runs stale_random_2, 5 and 9 (no command covers a subchannel
       that a TXOP takes).
   * - E4
     - The plan took a spanned subchannel from the command, while the grant's mask ends in cycle 7,
       so a 20 MHz request on a subchannel of an 80 MHz grant could be granted before the command.
     - Minor
     - Every subchannel of a granted span is taken from the cycle in which its segment registers
       the grant (plan, Transmit command), as the segment does.
     - Fixed in the specification
     - As E3.
   * - E5
     - The outcome of a transfer whose acknowledge and clk reset the hclk side sees at the same
       edge was not stated, and "answers normally" seemed to conflict with the reset of every clk
       register.
     - Minor
     - Such a transfer answers ERROR. One acknowledged before the reset answers with its data,
       which the hclk side has already taken (interface, Reset of the clk domain).
     - Fixed in the specification
     - tests/unit/run_top_ports.sh, runs reset_ahb_1111_2500 and reset_ahb_1111_7300 (read data
       checked at every phase).
   * - E6
     - A write of CLK_PER_US during a count, or from 0 back to a value, had no stated effect on
       the next tick.
     - Minor
     - A new value applies from the cycle after the write, and 0 holds the count (interface,
       CLK_PER_US).
     - Fixed in the specification
     - tests/unit/run_top_ports.sh, run time_base_stop (the timeout resumes after CLK_PER_US 2).
   * - E7
     - Times in microseconds at the ports were not tied to tick_us, which matters at a CLK_PER_US
       other than the clock's.
     - Minor
     - Every time given in microseconds is counted in tick_us (interface, CLK_PER_US).
     - Fixed in the specification
     - None needed.
   * - E8
     - The reset table gave the hclk view of the clk reset as released two hclk edges after the
       clk release, while the text waits for the echo.
     - Minor
     - The table points to the text, which gives the release as two hclk edges after the later of
       the clk release and the echo (interface, Resets).
     - Fixed in the specification
     - tests/unit/run_top_ports.sh, runs reset_ahb_* (answers within 64 hclk cycles).
   * - E9
     - "However short the pulse" cannot hold below the synchronizer flops' minimum pulse width.
     - Minor
     - A pulse must last at least 100 ps at the pin (interface, Resets).
     - Fixed in the specification
     - The port rule bench's shortest pulse is 100 ps.
   * - E10
     - "Accepted descriptors" was not defined at the port, which knows taken and rejected ones.
     - Minor
     - The gap-free rule names descriptors written to a ring (interface, Descriptor).
     - Fixed in the specification
     - A rule of the queue manager's side.
   * - L1
     - The workload run as first described, with sustained traffic and back-to-back block acks,
       never has all sixteen subchannels building for 32 cycles at two lanes. A subchannel builds
       for at most 63 cycles, aggregates open only as their exchanges resolve, and rings run empty
       between them, so PERF_CYCLES stays 0.
     - Serious
     - The plan states how the run makes the window. Sixteen one-MPDU aggregates leave in one
       group and go unanswered while 31 descriptors a subchannel are written, so their shared
       timeout reopens every subchannel in the same cycle. The run fails below 32 cycles.
     - Fixed
     - test=workload: PERF_CYCLES 120 and PERF_PACKED 960 over its two windows, and every aggregate
       after the timeouts with 32 MPDUs.
   * - L2
     - A ring write in its subchannel's turn empties that subchannel's decision five cycles after
       the write reaches the ring, but PERF_CYCLES leaves out the cycle in which the write reaches
       the ring. With a write every third cycle, half of them in their turn, the ratio reads 0.969
       a lane against the goal of 0.97.
     - Serious
     - The register file keeps a copy of the segments' lane rotation, which it can count exactly
       because the top drives the partitions' reset. It flags each accepted descriptor whose write
       falls in its subchannel's turn and delays the flag by eight cycles to the report of the
       decisions that the write emptied, so PERF_CYCLES leaves out that cycle instead of the
       write's own, and nothing for a write out of turn. With deep rings the ratio then reads
       exactly 8.0 at any write rate. The interface specification defines the turn and the rule.
     - Fixed in the RTL, which release 1.1 carried as an ECO on release 1.0's routed top. Release
       1.0 keeps the old count.
     - test=perf_writes: eight counted windows with writes in and out of turn, every cycle and
       every third cycle, with deep, shallow and emptied rings, each counter checked against the
       reference model. It passes on the RTL, where the deep-ring windows read 8.000, and failed
       on release 1.0's RTL (7.500 to 7.844, and no cycle counted with a write every cycle).
   * - L3
     - The floorplan sizes are still those of four lanes (synth-2, 9,630 flops a segment). At two
       lanes the segment outline would start at about 46.7% utilization against the required 56%.
     - Serious
     - Outlines rederived from synth-5 at the 56% start.
     - Fixed
     - Run route-15
   * - L4
     - building is a state of the cycle, but at two lanes a subchannel is decided only at every
       other cycle. After an unfreeze, two or three empty decisions are counted, and after a write
       that refills a ring whose descriptors have all been read, one to three, so the interface's
       claims that a lane's refill falls outside the window and that the ratio measures packing
       speed and not load are wrong.
     - Minor
     - The interface specification defines building for the cycle of the decisions that it is
       reported with, and lists the events that make the ratio read low: an unfreeze, a TXOP
       limit change and a write to a ring whose descriptors have all been read. Since the fix of
       L2, a write to a deep ring is not among them. None occurs in the goal's window.
     - Fixed
     - test=workload, whose windows hold none of these events, and test=perf_writes (L2), whose
       windows hold writes to deep rings only. No run checks the counters around the events.
   * - L5
     - A descriptor written near the request of a one-MPDU aggregate may or may not join it, and
       the command's MPDU count and pad bytes differ between the two. Neither document said which.
     - Minor
     - An open aggregate requests only when caught up with its ring. A descriptor that reaches the
       segment at least four cycles before txop_request would rise joins and delays the request,
       whatever the turn phase, and a later one waits for the next aggregate. At the ports the
       order is free (Requests that meet).
     - Fixed
     - The reference model of every top-testbench run takes the MPDU count from each command and
       checks that those MPDUs are the next in packing order, so it accepts either outcome. No run
       places a write next to a request on purpose.
   * - L6
     - At three and four lanes a subchannel is decided in consecutive cycles, and the plan stated
       no bypass for a pack made in the cycle before.
     - Minor
     - None needed. The room left depends only on the descriptor and the limit, and the decision
       compares it with the aggregate's total register, which already holds the previous cycle's
       pack. The plan says so.
     - Fixed
     - Segment unit testbench, run at four lanes by make test and with PACKER_LANES=3. Under a
       limit of 2 symbols the first of two 20-byte MPDUs is packed, and the second, decided in the
       next cycle, closes the aggregate, which goes out with one MPDU.
   * - A1
     - A re-armed MPDU dropped at a decision is released as F + its old offset after F has moved.
       SN 100, 101 and 102 (16,000, 100 and 16,000 bytes, MCS 11, 20 MHz) are unpacked by a VI limit
       of 50 symbols. 100 is dropped, 101 opens the next aggregate (F = 101), and 102 is dropped and
       released as 103, which the merge partition then marks acknowledged.
     - Serious
     - A drop at a decision is listed with the offset of its own sequence number, from its ring
       word, from F as that decision leaves it. An opening decision loads F from its MPDU, and the
       256 rule is applied before the drop rule, so the offset fits in 8 bits.
     - Fixed
     - Segment retry test (tests/unit), case unpack_drop: this case with the releases' sequence
       numbers checked, the release of 100 held at the port while 101 opens, and 101 failed at the
       retry limit so that its release shows F. It passes on the RTL of commit 9d3bc1d at two, three
       and four lanes. Cases drop_then_open and drop_open_same_cycle cover a drop at the retry limit
       and a drop on another subchannel in the cycle of an opening.
   * - A2
     - The oldest listed slot taken from list index 0 is wrong when sequence order differs from
       ring order. Slots 10, 11 and 12 hold SN 500, 520 and 510. After a list that acknowledges 500
       only, 510 opens the next aggregate from slot 12, and slot 11 (520, re-armed) retires while it
       is listed. The design of release 1.1, which takes the first listed entry, fails in the same
       way.
     - Serious
     - The interface specification states that a station's descriptors reach a ring in rising
       sequence order, as the queue manager assigns the numbers, and that the scheduler relies on it
       and does not check it.
     - Fixed in the specification
     - No test: the order is a rule on the queue manager. The top-level testbench offers every
       station's descriptors in rising order.
   * - A3
     - One idle count and slot phase shared by the four ACs of a subchannel cannot follow the rule
       that an AIFS of zero acts as 1 us. With SIFS 0 and slot 9, BE at AIFSN 0 must step at 10 and
       19 us and BK at AIFSN 2 at 27 us; a shared grid gives one of them 1 us off.
     - Serious
     - The change is rejected (plan, Area recovery of the segment engine).
     - Fixed in the plan
     - Nothing to cover: the contention units keep their structure.
   * - A4
     - The shared slot phase would make a write of the slot time or SIFS act at the next slot
       boundary, against the rule that changes to TIMING and AC_CFG act on counts already running.
       At 47 us of idle, with SIFS 16, slot 9 and AIFSN 3, a write of slot 20 moves the first
       decrement from 63 us or later to 52 us.
     - Serious
     - The change is rejected, as in A3.
     - Fixed in the plan
     - Nothing to cover.
   * - A5
     - The plan did not say how an MPDU behind the new window start is completed. An aggregate of
       100 to 131 whose first four are acknowledged gives a window start of 104 and b = -4; taken
       modulo 256, offset 0 would read bit 252.
     - Minor
     - p = b + offset is signed: below 0 the MPDU is complete, above 255 it is re-armed.
     - Fixed in the plan
     - Segment retry test, cases behind_window and wrap.
   * - A6
     - With list writes registered, an opening decision for slot 40 on an empty list leaves the
       list empty for a cycle while the decided pointer is already 41, so slot 40 could retire.
     - Minor
     - The retire bound trails the decisions by the cycle of the list write (the committed pointer
       of the cycle before), as in release 1.1, so a slot is listed before it can retire. The plan
       says so.
     - Fixed in the plan
     - Segment retry test and the top-level testbench's ring_sram and moves runs.
   * - A7
     - The retried flag at an unpack was not defined. With a retry limit of 2, an MPDU that failed
       once and was packed again would be dropped a transmission early if the unpack set the flag.
       The row also said that the command carries a retry count, which it does not.
     - Minor
     - An unpack re-arms without setting the flag, since it counts no retry. The row is corrected.
     - Fixed
     - Segment retry test, case unpack_retry_count: an MPDU that failed once is unpacked under a
       retry limit of 2 and must be sent three times in all. It passes on the RTL of commit 9d3bc1d
       at two, three and four lanes. Also test=retry.
   * - A8
     - Retiring later changes desc_ready, the MOVE busy and waiting bits and marker_drained, which
       the documents did not name. A ring at 252 entries with slot 0 acknowledged and slot 1
       re-armed keeps ring_full high longer.
     - Minor
     - The plan (Descriptors) and the interface specification (ring_full, marker_drained) state the
       later retire and its bound of one exchange of the subchannel.
     - Fixed in the plan
     - test=moves and test=ring_sram of the top-level testbench.
   * - A9
     - The shared pad multipliers' slots were not named, and a difference registered as a pad in
       cycle 8 would send the odd subchannels' commands a cycle late. The plan also kept two spare
       cycles in the grant schedule that the top-level testbench leaves no room for.
     - Minor
     - The schedule names the slots (subchannels 0 and 2 in cycle 6, 1 and 3 in cycle 7), the odd
       subchannels' difference goes straight into the command register in cycle 8, and the plan
       says that the spare cycles cannot be spent.
     - Fixed in the plan
     - test=txop_group (grant to phy_tx from carrier idle at most 11) and test=wide_clients.
   * - A10
     - The flop goal (6,900) was below its own derivation (6,814 then), the total took the offset
       change at 2,696 where the chosen form saves 2,987, and the plan did not say whether the
       priced changes were synthesized together.
     - Minor
     - The goals were set again before any RTL of the change, with the contention change removed
       (7,000 flops, 5,250 um2, 13,800 um2), and the plan says which chains were synthesized
       together.
     - Fixed in the plan
     - The sign-off goals of the segment engine.
   * - B1
     - The threshold voltage stage stopped at 20% of cells, while the leakage and power goals
       assume at most 10%. At 20% a segment engine draws 22.28 mW against its goal of 22.0, the
       merge partition 16.40 against 16.1 and the design 117.4 against 116 mW.
     - Serious
     - The stage stops at 10%, and the plan gives the power left in hand at that share (0.07 and
       0.02 mW) and asks a level that needs more SLVT to show its power first.
     - Fixed
     - The power goals in the sign-off configurations; the SLVT share in the layout reports.
   * - B2
     - The top's port budgets (456 ps for phy_tx at SS) leave out the 420 to 430 ps of insertion to
       the top's port registers. If the outside world's delays counted from the clk pin, 29 ps
       would be left.
     - Serious
     - None needed in the design: every budget counts from the mean clock arrival at the block's
       port registers, and the block's Liberty gives that insertion as its clk pin's latency. The
       plan now says so where it derives the path to the output ports.
     - Fixed in the plan
     - The hand-off port table of the release run (Liberty against flat timing).
   * - B3
     - The skews of 85 and 70 ps rest on a 150 ps H-tree and 300 and 200 ps partition trees, but
       the insertion budget allowed the H-tree 260 ps, and nothing bounded the trees at FF. At
       260 and 310 ps the SS skew is 97 ps.
     - Minor
     - The clock report checks the latest tap at 150 ps (SS) and 100 ps (FF) and each level's port
       registers at 200 ps below the tap at FF, and the insertion budget gives the H-tree 150 ps.
       It refuses the bad clock database on the H-tree figure as well as on the tap spread.
     - Fixed
     - make clock-report (flat-9: 129.8, 86.5 and 184.5 ps) and make clock-report-bad.
   * - B4
     - The stage took back a cell only where hold fell under 0 ps, while the goal is +5 ps, so a
       path at +6 ps could end at +1 ps.
     - Minor
     - The stage takes back cells on paths under the level's hold goal of 5 ps.
     - Fixed
     - The hold goals in the sign-off configurations.
   * - B5
     - The stage works on paths under 10 ps, but the top's goal is +50 ps from the +0.7 ps of
       study-2.
     - Minor
     - The top does not run the stage. Its +0.7 ps came with release 2.0's views, which carried
       the old budget's hold buffers, and its repair reached +98.9 ps in top-11. The plan says so.
     - Fixed in the plan
     - The top's setup goal of +50 ps in its sign-off configuration.
   * - B6
     - SRAM setup at -87.5 ps needs 92.5 ps to meet the goal, and SLVT gives 60 to 100 ps on its
       400 ps of logic, so the plan's gain may fall short.
     - Minor
     - The plan estimates the gain for that path, names sizing in the repair and, failing that, a
       register ahead of the SRAM address as the fallback.
     - Fixed in the plan
     - route-18 (segment engine +15.2 ps) and the segment engine's setup goal.
   * - B7
     - The die-area goals of 13,150 and 87,400 um2 are 3.14% and 3.04% above release 2.0's 12,750
       and 84,821 um2, more than the 3% that the speed grade allows.
     - Minor
     - The sign-off configurations of the segment engine and the top tighten them to 13,132 and
       87,365 um2. The merge partition's 9,300 um2 is within 3% of 9,033 um2.
     - Fixed
     - The die-area goals in the sign-off configurations.
   * - B8
     - The hold budget was argued at FF only, while sign-off checks hold at SS too, where the skew
       is 85 ps against the 70 ps of the budget.
     - Minor
     - The plan states the SS case: hold buffers and launch paths are 1.3 to 2.5 times slower at
       SS than at FF, which covers the 15 ps.
     - Fixed in the plan
     - Sign-off's hold at SS; route-18 reads +26.5 and +25.7 ps.
   * - B9
     - The scan budget of 811 ps leaves the partition 270 ps after the setup uncertainty, not the
       300 ps that the plan stated.
     - Minor
     - The plan gives both figures.
     - Fixed in the plan
     - The functional scan paths in sign-off's setup check.
   * - B10
     - The plan said that the output budget stays 721 ps. Release 2.0's output maximum was 860 ps,
       and only the launch share of 360 ps stays.
     - Minor
     - Reworded.
     - Fixed in the plan
     - None needed.
   * - C1
     - ICGx1, the cell of clock_gate, drives the SRAM's 25 fF clock pin with 151 ps of delay at SS
       and 202 ps of slew at TT, against the clock slew limit of 60 ps at TT, and clock gates are
       barred from the repair's sizing, so every gated macro would fail the clock slew check.
     - Serious
     - The partitions' clock step swaps each SRAM gate to ICGx5 (35 ps of slew at TT into the
       pin); at the top the tree builder buffers behind the gate. The plan derives the enable margin
       and the clock offsets from that arrangement.
     - Fixed
     - The layouts of release 4.0: the final step's SRAM clock slew and the sign-off clock and
       electrical checks.
   * - C2
     - The clock step took each macro's clock pin off its net, now the gate's output, and then found
       no tree on that net (FLW 21). At the top the SRAMs were no longer found on the tap, and
       nothing reported where their clocks landed.
     - Serious
     - The clock step takes the gate's clock pin off the tree, places the gate at the macro and hangs
       it from the nearest of 16 tree nets that clocks the macro within 10 ps at SS, through a
       buffer of its own where needed, and stops where an SRAM has no gate of its own (FLW 22). The
       top balances the gates as gated branches, and both steps report each SRAM's clock.
     - Fixed
     - The clock step of each level on the gated RTL; the SRAM clock bound of C3.
   * - C3
     - The SRAM clock tolerance of 10 ps held only on the placement estimate. On extracted wires
       release 3.0's macros landed up to 14.4 ps late, nothing failed, and the gate's delay grows more
       from FF to SS than a buffer's.
     - Moderate
     - Every SRAM clock must lie within 20 ps of its level's mean register arrival at SS and FF. The
       final step prints a MISS and the clock report fails outside it.
     - Fixed
     - The final step of each level and ``make clock-report``, which fails on a bad database.
   * - C4
     - The power goals are met by the SRAM model alone: 47.2 of the 47.6 mW saved are the model's
       clock pin energy, and the goals were not marked as estimates. With both partitions at their
       goals the top's own cells kept only 3.8% in hand.
     - Moderate
     - The goals are marked as estimates, a second figure without the SRAMs' Liberty power is given
       for each level with release 3.0's value, and the top's goal is the sum of the level goals
       and the top's own estimate with 5% (67.1 mW).
     - Fixed in the plan
     - The sign-off power figures of release 4.0, and power/instances.tsv for the second figure.
   * - C5
     - With the project's macro models an edge with ce_in low does nothing, so a gate whose enable
       is tied high changes no port, and such a mutant survives the testbench. The RTL change also
       draws the sign-off's mutants anew.
     - Moderate
     - Each wrapper asserts that its macro is clocked only with the access enable or scan_en. The
       unit testbenches count the macro's edges and fail on mutated copies. The mutant check runs
       again at every level, and new survivors are answered below.
     - Fixed
     - The wrapper assertion in every bench run; tests/unit/run_sram_gate.sh and
       run_sram_gate_mutants.sh; the sign-off mutant checks of release 4.0.
   * - C6
     - The power recovery stage guarded setup and hold only, and its estimate for the top counted
       1,214 do-not-touch port buffers and 148 clock buffers that the stage keeps.
     - Minor
     - The stage keeps slew, capacitance and fanout within the repair's limits, a size step must
       lower the power of the cell and its neighbours, and the plan gives the saving that power-1
       measured before and after the stage.
     - Fixed
     - power-1 (on the RTL of release 3.0); the stage's log lines in route-20. Its saving on
       release 4.0's layouts was not measured apart.
   * - C7
     - The ce_in setup figures named no run, the enable margin with the gate on the pin was about
       130 ps rather than over 150 ps, and the fold does not access the rows of two acks in
       consecutive cycles.
     - Minor
     - The figures are release-6's, the margin is derived for the gate that the layout uses, and the
       fold's access pattern is stated as the RTL has it.
     - Fixed in the plan
     - The sign-off slack check.
   * - C8
     - "While rst_n is low no macro is clocked" is not exact, since rst_n reaches each unit one or
       two registers later.
     - Minor
     - Reworded: once the logic behind a wrapper is in reset, no macro is clocked.
     - Fixed in the plan
     - test=reset_clk.
   * - C9
     - The RTL change stood on a branch before the plan and this review, and Size by unit still said
       that a wrapper holds only its macro.
     - Minor
     - The RTL lands after the plan and this table. Size by unit counts the gate.
     - Fixed
     - None needed.
   * - C10
     - The idle register banks, the largest class that does not rest on the SRAM model (up to
       2.09 mW a segment engine and 1.43 mW at the top), were left without measuring how often they
       load.
     - Minor
     - None in this release. Their change rate (under 1% of cycles) is in the activity, and their
       load enables, which a probe in the workload run would count, were not measured.
     - Open
     - Listed in the README.


A mutant that no port shows
---------------------------

One survivor of the top's mutant check in release-2 cannot be seen at any port of the top. With
bit 1 of beats_left stuck at 1 at the input of the decrement in the merge partition's retry output
(ack_merge_retry_out), the count runs 4, 5, 6, 5, 6 and never reaches zero. Every retry list still
leaves with its header and four bitmap beats unchanged, but retry_valid then stays high, and the
partition sends a beat with retry_first low in every idle cycle until the next reset. The top
routes these beats to the segment of the last list. A segment takes a bitmap beat only while it
collects a list, and it stops collecting after the fourth beat, so the extra beats change nothing
that an output reads. The testbench cannot catch this mutant, and it stays listed in the README.
With the mutant applied, the traces of test=retry, test=block_ack_rules, test=workload and
test=reset_clk (every command, block-ack beat and descriptor) are identical to those of the real
RTL line for line.

``tests/unit/run_retry_stray.sh`` proves the claim in three parts, each with every other input of
its units free. Each part is also run once on a bad input, which must fail.

==========  ================================================  ==================================
Proof       Shows                                             Bad input, which fails
==========  ================================================  ==================================
merge       The real and the mutated retry output, each       Lists of four beats
            behind its own retry_router: every real beat
            reaches its segment unchanged, and every other
            beat has retry_first low and goes to a segment
            that has had four beats since its last header.
collect     seg_retry: a beat that follows four beats of a    A retry unit that collects a fifth
            list finds no list being collected.               beat
segment     seg_retry with and without such stray beats:      A filter that also drops headers
            the stray beats, and the values of retry_first
            and retry_data in cycles without a beat, change
            no output.
==========  ================================================  ==================================

The first two parts are proved by property-directed reachability from the first reset. The third
compares two copies of seg_retry started from a start of zeros, and every register of both copies is
made a port, so that the compared signals are the outputs and all registers. Equal registers are
inductive where equal outputs alone are not. SAT on the miter proves the first step, and every later
step is proved signal by signal over two steps of each signal's cone, cut at the other compared
signals. A fault that shows at the outputs only after some cycles leaves compared signals unproved,
and the script then reports the part undecided, never passed. The clock gates take the
testbench's model of the kit's gate (a latch and an AND), and the clocks are free signals. The merge
proof gives the retry output and the router one reset. In the top the router enters reset a cycle
before the merge partition and holds segment_valid low from then on, and it leaves reset a cycle
before the partition, which sends nothing while in reset. The one step taken from the RTL by reading
is the segment engine's input register, which passes retry_valid and retry_first on a cycle later
and loads retry_data only in cycles with retry_valid. The four segments hold identical retry units.
The script takes about three minutes.

Mutants that survive the testbench
----------------------------------

The sign-off mutant check of the segment engine in release-2 caught 27 of its 30 mutants over all
modules and 17 of its 20 control mutants. The table answers each of the six survivors, by number in
that draw, which stays the same while the RTL and the sign-off configuration do. Three are now caught
by checks added to the top testbench. The other three cannot be seen at any port that the testbench
drives or reads, and each has a check of its own that shows why and that fails on a bad input. Those
three stay listed as survivors in the README.

The sign-off bench takes at most twelve runs, so the three new checks run at the end of the runs
retry, txop_group and ring_sram, each after a reset of both domains. You can also run one alone with
+test=rearm_flush, +test=perf_unopened or +test=request_join. With them, the sign-off mutant check of
the segment engine (``signoff run signoff/segment_engine.toml --only mutants``, same draw) catches 28
of 30 mutants over all modules and 19 of 20 control mutants, and the survivors are 12, 27 and 105.

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 30 12

   * - Mutant
     - Change
     - Why the testbench missed it
     - Check
     - Outcome
   * - 12
     - seg_divider.sv:97, remainder_nonzero stuck at 1 in the divider of lane 0, so the quotient is
       always rounded up.
     - The remainder of used x r / 2^s is never zero. A packed total is 16 SERVICE bits plus whole
       4-byte words of 8 bits, so it is 16 + 32 x k and holds exactly four factors of two. The
       product is then a multiple of 2^s only if r holds s - 4 of them, which needs N_DBPS of 16 or
       less, and the smallest in the table is 117.
     - Divider remainder check (tests/unit/run_divider_remainder.sh). It steps the RTL divider
       through the 224 legal rate entries and each of the 131,103 totals from 80 to 4,195,344 bits,
       and finds a remainder in all 29,367,072 results. Given N_DBPS = 16 instead, it fails at the
       first total (80 bits, 5 symbols).
     - Survives. Equal to the design on every reachable input.
   * - 25
     - seg_packer.sv:587, bit 4 of agg_count of subchannel 1 inverted in building.
     - building rises on an empty subchannel 1 with descriptors waiting, and falls in the cycle in
       which its aggregate holds 16 MPDUs. In the workload run PERF_CYCLES reads 118 instead of 120
       and PERF_PACKED 944 instead of 960, so the ratio is still 8.0 and both of its checks pass.
     - perf_unopened, in test=txop_group. It makes the workload's packing window four times, with
       subchannel 0, 5, 10 and 15 in turn left unopened: its one-MPDU aggregate is dropped at the
       shared timeout (retry limit 0), and its ring then holds only MPDUs that alone exceed 403
       symbols. That subchannel is never building, so both counters must read 0 while the other
       fifteen pack 32 MPDUs each. The mutant reads 59 and 442 with subchannel 5 unopened.
     - Caught.
   * - 27
     - seg_retry.sv:386, bit 1 of done_station inverted for acknowledged MPDUs.
     - The top counts completions from done_valid and done_acked, and no logic of the top reads
       done_station, so the mutant reaches no top port.
     - Unread port check (tests/unit/run_unread_ports.sh). It reads the top's RTL with both
       partitions as black boxes and finds no load on any of the 32 bits of done_station of the four
       segments. It fails on a top that registers done_station (tests/cases/unread_ports_bad).
     - Survives. The port is specified (Partition ports) but has no load in the top.
   * - 98
     - seg_packer.sv:374, bit 0 of walk_commit_next of subchannel 2 taken from a lane's re-armed
       decision for another subchannel.
     - The walk pointer is read only when a flush returns the issue pointer to it while re-armed
       MPDUs wait. The retry run loses alternate MPDUs on all subchannels at once, so a segment's
       subchannels commit the same slots in step and the wrong bit equals the right one.
     - rearm_flush, in test=retry. Every subchannel sends a 32-MPDU aggregate. In round r nothing
       is acknowledged on subchannels 4 x segment + r and every second MPDU elsewhere, and the VO
       limit, which no station uses, is rewritten every few cycles while the re-armed MPDUs pack, so
       that each write flushes the lanes. Every aggregate must carry its re-armed MPDUs in order.
       The mutant skips one on subchannel 10 (15 MPDUs instead of 16, wrong pad bytes).
     - Caught.
   * - 102
     - seg_packer.sv:406, bit 1 of settle_count - 1 inverted, so a total settles in seven cycles
       instead of five.
     - txop_request then rises 17 or 18 cycles after a write instead of the 15 or 16 that the plan
       gives (Packing). At the top's ports this shows only in whether a descriptor written near the
       request joins the aggregate, which the interface specification leaves free, and no run wrote
       one there.
     - request_join, in test=ring_sram. With every backoff at zero and the medium idle, each
       subchannel gets two descriptors of one station 11 and then 13 cycles apart. By the plan the
       second joins the aggregate at 11 cycles and waits for the next one at 13. The mutant joins
       them at 13 cycles on subchannels 2, 6, 10 and 14.
     - Caught.
   * - 105
     - seg_packer.sv:262, agg_closed stuck at 0 in the frozen term of flush_lane.
     - flush_lane changes only in a cycle in which a lane decides a descriptor for a closed
       aggregate. At two lanes there is none: a close flushes every descriptor of its subchannel in
       the lanes, a closed subchannel issues no read, and a subchannel is read and decided in cycles
       of opposite parity, so no read enters in the cycle of the close.
     - Packer flush proof (tests/unit/run_packer_flush.sh). A checker bound into seg_packer asserts
       that no lane decides for a closed aggregate, and k-induction over 32 steps of the formal
       clock (16 cycles) proves it for every input sequence after a reset at two lanes, with the
       lanes' clock gates taken as the latch and AND gate of the testbench's ICG model. Induction
       closes from 12 steps on (the issue and the five lane stages). Two lemmas proved with
       it keep agg_count at AGG_MAX or below and agg_closed set at AGG_MAX, without which the
       packer's own check of an empty aggregate is not inductive. With the closed term taken out of
       can_issue, the same proof finds a counterexample of 15 cycles, and at four lanes, where a
       lane holds an undecided descriptor, the check finds one of 14 cycles. The script takes under
       a minute.
     - Survives. Redundant at two lanes, proved.

Survivors of the release 2.0 draw
---------------------------------

The RTL of release 2.0 changes the draw. The sign-off mutant check of the segment engine
(signoff-20) caught 28 of 30 mutants over all modules and 19 of 20 control mutants, with survivors
6, 25 and 105, and that of the top (signoff-22) caught 28 of 30 and all 20 control mutants, with
survivors 13 and 24. Survivor 25 of the segment engine is a bit of done_station, which the top does
not read (unread port check, as mutant 27 above), 105 is the agg_closed mutant above, and 24 of the
top is the retry beat mutant of A mutant that no port shows. The two new survivors can be seen at
the segment's ports, and a unit testbench now catches each. The top-level testbench is locked, so
the sign-off's draw still lists them.

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 30 12

   * - Mutant
     - Change
     - Why the testbench missed it
     - Check
     - Outcome
   * - 6 (segment)
     - seg_pad.sv:76, bit 7 of N_DBPS stuck at 0 in the row of end bit 7 of the first pad
       multiplier (subchannels 0 and 1).
     - The pad comes out 2,048 bytes short when both the common end and N_DBPS have bit 7 set. 126
       of the 224 rates set it. Since the top-level testbench checks every pad, its survival means
       that no run pairs such a rate with a common end of 128 symbols or more on subchannel 0 or 1
       of a segment. This is inferred from the survival, and the runs were not traced.
     - Segment unit testbench (tests/unit/run_segment.sh) at two, three and four lanes: one MPDU at
       MCS 7, 20 MHz, one stream to a common end of 200 symbols on subchannel 0 and one at MCS 1, 20
       MHz, three streams to 403 symbols on subchannel 1, with the pad checked against the
       specification's formula. With the mutant in a copy of the RTL it reads 26,196 and 32,309
       bytes for 28,244 and 34,357.
     - Caught by the unit testbench.
   * - 13 (top)
     - seg_backoff_medium.sv:100, bit 2 of the idle count stuck at 1 in the nonzero term of
       pifs_idle, in one medium timer of segment 2.
     - The term matters only when SIFS + slot is 0, which the TIMING register allows and no
       top-level run writes. PIFS idle then reads high on a busy or disabled subchannel and at once
       after the medium goes idle, and a 40 or 80 MHz request is made across a busy secondary.
     - Backoff PIFS test (tests/unit/run_backoff_pifs.sh): one seg_backoff at SIFS 0 and slot 0
       checks PIFS idle of a busy, a disabled and an idle subchannel, the wide requests across a
       busy secondary and the first microsecond after the medium goes idle. It passes 12 of 12 on
       the RTL, and the script applies the mutant to a copy, which must fail (8 of 12 fail).
     - Caught by the unit testbench.
