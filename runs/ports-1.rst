ports-1: port rule bench on the RTL of releases 4.0 and 4.1
===========================================================

ports-1 ran ``tests/unit/run_top_ports.sh`` (Verilator, 3 threads) twice: with ``TOP_RTL_ROOT``
set to a checkout of commit 122a30a, the RTL of release 4.0, and on the RTL of release 4.1 at
commit 35920f1 (the coordinator's refresh mask, the reset of the top's clk logic with the segment
logic, the held hclk view of the clk reset, the bridge that arms only after hclk has seen the
reset, and the stopped time base). The bench is the same in both runs. On release 4.0 thirteen of
its eighteen runs failed and the five control runs passed, in 111 s. On release 4.1 all eighteen
passed, in 105 s. An earlier pair of runs, before the bench had its eighteenth run and before the
bridge's change, gave the same outcomes for the seventeen runs it had.

Release 4.0
-----------

The coordinator started a group in cycle 5 of the previous one from requests registered before
the segments saw the previous grant::

    ERROR stale_request: cycle 493: command on subchannel 8 for station 61 spans subchannel 9 while
      the PPDU sent at cycle 488 on subchannel 9 (station 21, 9 symbols) is on air until cycle 610
    %Error: txop_coordinator.sv:354: Assertion failed ... subchannel 9: no transmit command within
      11 cycles of its grant

After a pulse of 100 to 900 ps on rst_n, the top left reset two edges before the segment logic and
registered the segment's outputs from before the reset. A waiting request was granted to a segment
with no aggregate (the assertion above, on subchannel 3, in all 15 pulses of reset_request), and at
d = 21 cycles into a contention a command with 0 symbols left::

    ERROR reset_grant: cycle 20078: command on subchannel 5 for station 30 carries 0 symbols,
      outside 1 to 403

The same pulse could pass unseen by the hclk side, which then waited for good, or at an hclk of
7.3 ns answered a read with the value from after the reset::

    ERROR reset_ahb: write of CAP[200] (0x0720), rst_n low 0.100 ns from 1.725 ns after the address
      phase: no answer within 64 hclk cycles of the clk domain leaving reset
    ERROR reset_ahb: read of CLK_PER_US (0x0008), rst_n low 0.100 ns from 0.050 ns after the
      address phase: answered OKAY with 800, CLK_PER_US was 75 before the reset

A write of CLK_PER_US cut by the same pulse at an hclk of 10 ns was kept through the reset at 243
of 1,200 phases (198 answered OKAY and 45 ERROR), and 295 transfers were never answered::

    ERROR reset_ahb: write of 501 to CLK_PER_US (0x0008), rst_n low 0.100 ns from 0.000 ns after
      the address phase: answered OKAY 50.0 ns after the address phase, but CLK_PER_US reads 501
      after the reset, reset value 800

With CLK_PER_US written 0 after the command, the response timeout still expired::

    ERROR time_base_stop: retransmission at cycle 396, 104 cycles after the first command, while
      CLK_PER_US is 0

Results
-------

===================================  ===================================  ===================================
Run                                  Release 4.0 (122a30a)                Release 4.1
===================================  ===================================  ===================================
stale_request                        command on 8 over 9, 5 cycles after  commands at cycles 488 and 833
stale_random_2, 5, 9                 9 and 6 overlaps, 1 assertion        pass
reset_request (15 pulses)            15 assertions                        pass, no command
reset_grant_early, middle, late      6 assertions and a 0-symbol command  pass, 61 points each
reset_ahb_1111_2500 (400 phases)     37 transfers unanswered              78 OKAY, 322 ERROR, none late
reset_ahb_1250_7300 (240 phases)     60 wrong outcomes or hangs           240 ERROR, none late
reset_ahb_1111_7300 (240 phases)     60 wrong outcomes or hangs           240 ERROR, none late
reset_ahb_per_us_1111_10000          295 hung, 243 writes kept            510 OKAY, 690 ERROR, none kept
time_base_stop                       retransmission 104 cycles after      none in 2,000 cycles, then 145
                                                                          cycles after CLK_PER_US 2
controls (5 runs)                    pass                                 pass
===================================  ===================================  ===================================

On release 4.1 the slowest AHB answer came 2.0 hclk cycles after the hclk side saw the clk domain
leave reset. Before the bridge's change, with the other mends in, reset_ahb_per_us_1111_10000 kept
the write through the reset at 152 of its 1,200 phases, each answered ERROR. The random runs cover three seeds only, and on release 4.0 four of twelve seeds tried
passed, so these runs find the stale grant by chance. Run reset_request sees the stale grant only
through the coordinator's assertion, since that grant sends no command, and the coordinator's
rule that leaves out a member with a total of 0 hides it too. Working copies of each change were
also tried alone before they were final (with the AHB data checks then counted at hclk 2.5 ns only):
with the coordinator's change alone the stale runs and reset_request passed and reset_grant, the
AHB runs and time_base_stop failed, and with the reset and time-base changes alone every run but
the four stale ones passed.
