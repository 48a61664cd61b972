Ports, formats and registers
============================

The subchannel scheduler (dso_scheduler) takes MPDU descriptors from the queue manager and block
acks from the receive MAC, senses each subchannel's medium through the PHY, and sends one transmit
command per subchannel and TXOP to the PHY controller. Software reaches its registers and station
tables over AHB-Lite. The function behind these ports is described in the plan (*Subchannel
scheduler*).

All handshakes are of the valid and ready kind. A transfer takes place at a rising clock edge at
which both valid and ready are high. A sender that raises valid keeps it high, with its data
unchanged, until the transfer. Every ready of the block comes from a register and does not depend
on the valid of the same cycle. Bit fields are given as [msb:lsb], LSB first, and all widths are in
bits. Reserved bits are written as zero and read as zero.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 800 to 900 MHz, signed off at 1.111 ns (900 MHz grade). Enters at the centre
       of the south edge.
   * - rst_n
     - in
     - 1
     - async
     - Reset of the clk domain, active low (see Resets).
   * - hclk
     - in
     - 1
     -
     - AHB-Lite clock, at any frequency up to 400 MHz, with no phase relation to clk.
   * - hresetn
     - in
     - 1
     - async
     - Reset of the hclk domain, active low.
   * - desc_valid
     - in
     - 1
     - clk
     - A descriptor is offered on desc_data.
   * - desc_ready
     - out
     - 1
     - clk
     - The router takes the descriptor at the next edge.
   * - desc_data
     - in
     - 128
     - clk
     - Descriptor (see Descriptor).
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs. NONSEQ and SEQ start a transfer alike, and BUSY is taken as IDLE,
       so only htrans[1] is read.
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - hclk
     - AHB-Lite slave outputs (OKAY and ERROR responses only).
   * - ba_valid
     - in
     - 1
     - clk
     - A block-ack beat is offered.
   * - ba_ready
     - out
     - 1
     - clk
     - The beat is taken at the next edge.
   * - ba_data
     - in
     - 64
     - clk
     - Block-ack beat (see Block ack).
   * - ba_last
     - in
     - 1
     - clk
     - Last beat of a block ack.
   * - phy_cca
     - in
     - 16
     - clk
     - Clear channel assessment of each subchannel, 1 = busy.
   * - phy_nav_valid
     - in
     - 1
     - clk
     - NAV update in this cycle.
   * - phy_nav_mask
     - in
     - 16
     - clk
     - Subchannels that the NAV update applies to.
   * - phy_nav_us
     - in
     - 16
     - clk
     - NAV duration in microseconds.
   * - phy_tx_valid
     - out
     - 16
     - clk
     - One-cycle pulse: a transmit command for that subchannel. No back-pressure.
   * - phy_tx_cmd
     - out
     - 16 x 54
     - clk
     - Transmit command of each subchannel, meaningful while its valid is high. Not reset, so
       it is unknown until the first command.
   * - scan_en
     - in
     - 1
     - both
     - Scan shift enable, also the test enable of every clock gate. Low in function mode.
   * - scan_in, scan_out
     - in, out
     - 117 each
     - both
     - Scan chains, numbered in the order segment 0 to 3 (24 each, bits 0 to 95), merge (12,
       bits 96 to 107), top clk (8, bits 108 to 115), top hclk (bit 116).

Each output of the top comes from a register, gated only by the synchronized reset. The timing
budgets of the ports are given in the plan (Port budgets).

The ports and the crossings between clk and hclk are specified for clk at 800 to 900 MHz and hclk
at any frequency up to 400 MHz, with no phase relation between them. The bound of 64 hclk cycles on
an AHB transfer and each domain's view of the other's reset (see Resets) hold at every such pair of
clocks.

Descriptor port
~~~~~~~~~~~~~~~

The router takes at most one descriptor a cycle into a four-deep queue, and handles the queue
strictly in order. desc_ready falls one cycle ahead of each cycle in which the queue cannot take a
descriptor: when a move or an AHB access takes the airtime SRAM, and while the queue is full behind
a descriptor that waits for a ring reporting ring_full. A full ring therefore stops descriptors for
every ring. Every descriptor taken is either written to a ring and counted in CNT_DESC_OK, or
rejected and counted in CNT_DESC_REJ.

Block-ack port
~~~~~~~~~~~~~~

A block ack is five beats: a header and four bitmap beats, with ba_last high on the fifth. The top
takes one beat a cycle through a register slice near the west pins, and ba_ready stays high through
a back-to-back stream, so a block ack is taken every five cycles. A block ack reaches the block
after the end of the PPDU that it answers, at least 13.6 x E microseconds after its transmit command
(E is the command's symbol count), and before that PPDU's response timeout expires. Framing is by
ba_last alone:

* After each reset of the clk domain, beats are dropped up to and including the first beat with
  ba_last. These beats are not counted.
* A block ack whose ba_last comes on its first to fourth beat is dropped and counted in
  CNT_BA_FRAMING. The next beat is a header.
* A block ack whose fifth beat has no ba_last is dropped and counted once in CNT_BA_FRAMING, and
  beats are dropped up to and including the next beat with ba_last.

Carrier sense and NAV
~~~~~~~~~~~~~~~~~~~~~

The top registers phy_cca and the NAV update before it passes them to the segments. A subchannel
is busy in any cycle in which its phy_cca bit is high or its NAV is not zero, and a microsecond
counts as idle for contention only when no cycle of it was busy. A NAV update sets the NAV of each
masked subchannel to the larger of its current value and phy_nav_us. The new value is written two
cycles after the update and counts down on tick_us, so the NAV ends between phy_nav_us - 1 and
phy_nav_us microseconds after the update. The larger-value rule is exact when CLK_PER_US is 2 or
more.

Transmit commands
~~~~~~~~~~~~~~~~~

A command is a one-cycle pulse on phy_tx_valid[k] with the command on phy_tx_cmd[k]. All commands
of one TXOP group leave in the same cycle, at most 11 cycles after the grant, and every one carries
the same symbol count. A wide client's command comes on its primary subchannel only.

Formats
-------

Descriptor
~~~~~~~~~~

==========  ==============================================================================
Bits        Field
==========  ==============================================================================
[7:0]       Station
[11:8]      TID
[23:12]     Sequence number
[37:24]     MPDU length in bytes, 1 to 16,383
[41:38]     MCS, 0 to 13
[43:42]     Spatial streams minus one
[127:44]    Queue manager's buffer reference, not read by the scheduler
==========  ==============================================================================

A descriptor is rejected when its station is not admitted (airtime word bit 10 clear), its TID is
not the station's agreement TID, its MCS is 14 or 15, or its length is zero.

The queue manager offers each station's descriptors in rising sequence order (modulo 4096), as it
assigns the numbers, so the descriptors of one station reach a ring in that order. The sequence
numbers of a station's descriptors that are written to a ring (not rejected) follow each other
without a gap, so the queue manager must not give a number to a descriptor that the scheduler
rejects. The scheduler
relies on it to retire ring entries: a ring entry retires only when no MPDU that the subchannel
still lists lies at or before it in the ring, and the scheduler finds that MPDU as the one that
opened the subchannel's last aggregate. It does not check the order.

Ring word
~~~~~~~~~

The router writes this 64-bit word into the ring of the station's primary subchannel.

==========  ==============================================================================
Bits        Field
==========  ==============================================================================
[7:0]       Station
[11:8]      TID
[23:12]     Sequence number
[37:24]     MPDU length in bytes
[41:38]     MCS
[43:42]     Spatial streams minus one
[45:44]     Width (0 = 20, 1 = 40, 2 = 80, 3 = 160 MHz), from the station's airtime word
[49:46]     Retry count, 0 when written
[63:50]     Zero
==========  ==============================================================================

Block ack
~~~~~~~~~

=======  ====================================================================================
Beat     Content
=======  ====================================================================================
1        Header: station [7:0], TID [11:8], starting sequence number SSN [23:12], subchannel on
         which it was received [27:24]. Bits [63:28] are ignored.
2 to 5   Bitmap: bit j of beat k stands for sequence number SSN + 64 x (k - 2) + j, modulo 4096.
=======  ====================================================================================

Transmit command
~~~~~~~~~~~~~~~~

=========  ===============================================================================
Bits       Field
=========  ===============================================================================
[7:0]      Station
[11:8]     MCS
[13:12]    Width
[15:14]    Spatial streams minus one
[24:16]    Symbols: the common end of the TXOP, 1 to 403
[47:25]    Pad bytes: (symbols x N_DBPS - used bits) / 8, rounded down
[53:48]    MPDU count, 1 to 32
=========  ===============================================================================

Retry list
~~~~~~~~~~

The merge partition sends one retry list for each merged block ack: five beats on retry_data in
consecutive cycles, retry_first high on the first.

=======  ====================================================================================
Beat     Content
=======  ====================================================================================
1        Header: station [7:0], new window start [19:8], subchannel [23:20], TID [27:24], zero
         above.
2 to 5   Acknowledged bits: bit j of beat k stands for sequence number new window start
         + 64 x (k - 2) + j, modulo 4096.
=======  ====================================================================================

Station words
~~~~~~~~~~~~~

The airtime and pointer SRAM and the station capability SRAM in the top, and the window SRAM in the
merge partition, hold one word for each station. None of them is reset, so software writes the
airtime word of every station after power-up, before descriptors are offered.

==========  =========================================================================
Bits        Airtime word (64 bits)
==========  =========================================================================
[3:0]       Primary subchannel
[5:4]       Width code
[9:6]       Agreement TID
[10]        Admitted
[63:11]     Software storage, not read by the scheduler
==========  =========================================================================

==========  =========================================================================
Bits        Capability word (32 bits)
==========  =========================================================================
[15:0]      Channel-switch delay in microseconds
[31:16]     Software storage, not read by the scheduler
==========  =========================================================================

==========  =========================================================================
Bits        Window word (32 bits)
==========  =========================================================================
[11:0]      Window start
[15:12]     Agreement TID
[31:16]     Zero
==========  =========================================================================

Register map
------------

The AHB-Lite slave decodes haddr[15:0] as byte addresses of 32-bit words. Writes must be 32-bit
(hsize = 2) and word-aligned. A read of any size returns the whole word.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 16 46

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x0D50_0100
     - Identification, answered without the core clock.
   * - 0x0004
     - CTRL
     - RW
     - 0x0000_0001
     - [0] ENABLE: the coordinator grants TXOPs only while it is set. Contention, packing and
       descriptor intake run either way.
   * - 0x0008
     - CLK_PER_US
     - RW
     - 0x0000_0320
     - [9:0] clk cycles in one microsecond (800). tick_us comes every CLK_PER_US cycles, and
       every time that this specification gives in microseconds is counted in tick_us. A new
       value applies from the cycle after the write: tick_us comes when the cycles counted since
       the last tick reach it, or at once if they already have. A value of 0 stops the time base
       and holds the count, which goes on when a value is written again.
   * - 0x000C
     - TIMING
     - RW
     - 0x0000_8130
     - [4:0] SIFS in us (16), [8:5] slot in us (9), [16:9] response timeout in us (64).
   * - 0x0010
     - AC_CFG0 (BK)
     - RW
     - 0x0000_7A47
     - [3:0] AIFSN, [7:4] ECWmin, [11:8] ECWmax, [15:12] retry limit, [24:16] TXOP limit in
       symbols. Reset: 7, 4, 10, 7, 0.
   * - 0x0014
     - AC_CFG1 (BE)
     - RW
     - 0x0000_7643
     - As AC_CFG0. Reset: 3, 4, 6, 7, 0.
   * - 0x0018
     - AC_CFG2 (VI)
     - RW
     - 0x00DD_7431
     - As AC_CFG0. Reset: 1, 3, 4, 7, 221.
   * - 0x001C
     - AC_CFG3 (VO)
     - RW
     - 0x006E_7321
     - As AC_CFG0. Reset: 1, 2, 3, 7, 110.
   * - 0x0020
     - SUB_ENABLE
     - RW
     - 0x0000_FFFF
     - [15:0] subchannel enables. No request whose span includes a disabled subchannel is
       granted. The ring of a disabled subchannel still takes descriptors.
   * - 0x0024
     - MOVE
     - RW
     - 0x0000_0000
     - Write: [7:0] station, [11:8] new primary subchannel, [13:12] width. Answered with ERROR,
       and without effect, while a move is in progress. Read: [31] busy, from the accepted write
       until the hold is released, [30] waiting, from the marker until the old subchannel has
       drained, [7:0] station of the current or last move.
   * - 0x0040
     - CNT_DESC_OK
     - RO
     - 0
     - Descriptors written to a ring.
   * - 0x0044
     - CNT_DESC_REJ
     - RO
     - 0
     - Descriptors rejected.
   * - 0x0048
     - CNT_ACKED
     - RO
     - 0
     - MPDUs completed as acknowledged.
   * - 0x004C
     - CNT_DROPPED
     - RO
     - 0
     - MPDUs dropped (retry limit, or alone over the TXOP limit).
   * - 0x0050
     - CNT_BA_TID
     - RO
     - 0
     - Block acks dropped for another TID.
   * - 0x0054
     - CNT_BA_BEHIND
     - RO
     - 0
     - Block acks dropped behind the window.
   * - 0x0058
     - CNT_BA_FRAMING
     - RO
     - 0
     - Block acks dropped for framing.
   * - 0x0060
     - PERF_CYCLES
     - RO, write clears
     - 0
     - Cycles in which all sixteen subchannels were building (see building under Segment engine),
       except each cycle whose decisions lost one to a ring write in its subchannel's turn (see
       below). A write of any value clears PERF_CYCLES and PERF_PACKED. Release 1.0 left out the
       cycle in which each descriptor reaches its ring instead.
   * - 0x0064
     - PERF_PACKED
     - RO
     - 0
     - Descriptors packed in the cycles that PERF_CYCLES counts, at most 8 in each.
   * - 0x0400 + 4 x station
     - CAP
     - RW
     - not reset
     - Capability word of the station.
   * - 0x0800 + 8 x station
     - AIR low
     - RW
     - not reset
     - Airtime word bits [31:0]. A write leaves bits [63:32] unchanged.
   * - 0x0804 + 8 x station
     - AIR high
     - RW
     - not reset
     - Airtime word bits [63:32]. A write leaves bits [31:0] unchanged.
   * - 0x1000 + 4 x station
     - WIN
     - RW
     - not reset
     - Window word of the station. A write sets the window start and agreement TID and clears the
       station's bitmap row.

Counters are 32 bits wide, wrap, and are cleared by rst_n. Every other address answers ERROR, as
do a write of another size or alignment and a write to a read-only register.

Each segment packs with PACKER_LANES lanes (2 in this design), which serve its four subchannels in
turn. Number the cycles t from 0, the cycle between clk edges 7 and 8 after rst_n rises, in which
the segment logic has just left reset (Resets). In cycle t, lane j of every segment serves the
segment's subchannel (PACKER_LANES x t + j) mod 4, so subchannel k is in its turn when
(k - PACKER_LANES x t) mod 4 is less than PACKER_LANES. At two lanes, subchannels 0 and 1 of every
segment are in turn when t is even, and subchannels 2 and 3 when t is odd. At four lanes every
subchannel is in turn in every cycle.

A subchannel packs at most one descriptor in each of its turns and the block at most
4 x PACKER_LANES (8) a cycle, so PERF_PACKED / PERF_CYCLES is at most 8.0. building describes a
cycle, but at two lanes a subchannel has a decision only in every other cycle, so the ratio is the
packing speed only while every building subchannel is decided at each of its turns. There you read
8.0 while every subchannel has descriptors waiting.

A descriptor reaches its ring in the cycle after the router sends it on dwr_valid (Segment engine),
and the write takes the ring's SRAM port from the packer's read in that cycle (Requests that meet).
When that cycle is in the subchannel's turn, the lane that would have read the ring decides nothing
five cycles later, and PERF_CYCLES and PERF_PACKED leave out that later cycle. A write that reaches
its ring in cycle t, in its turn, thus leaves cycle t + 5 out of both counters. A write out of its
turn costs no decision and leaves no cycle out, so the counters go on counting at any write rate
unless every write is in its turn. At four lanes every write is in its turn, and a write in every cycle leaves no cycle counted.

The counters still count cycles in which a building subchannel is not decided, and the ratio reads
low, after these events:

* After an aggregate is unfrozen, two or three of its subchannel's decision cycles pass empty while
  the lane refills.
* After a change of any TXOP limit, no descriptor is decided for six cycles.
* After a write to a ring whose descriptors have all been read, one to three of that subchannel's
  decision cycles pass empty before the new descriptor is decided.

With writes present at any rate, rings deep and none of these events, the ratio reads exactly 8.0.
The plan (Throughput) holds the rate per lane, this ratio divided by 8, to its goal in a window of
at least 32 cycles made as it describes.

AC_CFG TXOP limits of 0 and of more than 403 symbols mean 403, in the TXOP coordinator and in the
segments alike. A new limit applies to every MPDU packed after the write, including one that was
waiting in a lane. An aggregate already packed past a lowered limit is unpacked, and its MPDUs are
packed again under the new limit with their retry counts unchanged, so every transmit command after
the write fits the limit of its group's AC. The coordinator reads that limit in the cycle after the
grant, so a group granted as the write completes can still be timed against the old limit (plan,
Packing).

An MPDU fails when a retry list for its aggregate neither acknowledges it nor moves the window
start past it, or when the response timeout expires. At a failure it is dropped when its retry
count is already at its AC's retry limit, and re-armed with the count raised by one otherwise, so a
limit of n allows n retries.

Changing a station's primary subchannel or width through AIR takes effect for the next descriptor
looked up, with no marker, hold or switch delay. Use it to set a station up before it is admitted,
and MOVE afterwards.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

The slave samples an address phase when hsel, hready and htrans[1] are high, and answers IDLE and
BUSY transfers with OKAY and no wait state. The hclk domain answers on its own, without the
handshake, an ID read (no wait state, also while the clk domain is in reset) and an ERROR for an
unmapped address, a write to a read-only register and a write that is narrower than a word or
misaligned (the usual two-cycle ERROR response). Every other transfer
crosses to the clk domain by the handshake, and hreadyout stays low until the clk side has
acknowledged it. The number of wait states depends on traffic and is not fixed. Every transfer
completes within 64 hclk cycles while both clocks run and neither domain is in reset. Transfers are
performed one at a time, in order, and each takes effect before its response.

Resets
------

rst_n and hresetn are asserted asynchronously and can be released at any time. A pulse must last
at least 100 ps at the pin, longer than the synchronizer flops' minimum pulse width at SS for an
input slew up to 80 ps (81 ps). Each is
synchronized in its own domain, so each domain enters and leaves reset at its own clock edges,
counted here from the first rising edge after the reset pin changes (one edge later when it changes
within that edge's recovery window).

=====================================================  ==================  ==================
Signal                                                 Enters reset        Leaves reset
=====================================================  ==================  ==================
Synchronous reset of the top's clk logic               after clk edge 3    after clk edge 7
rst_n of the partitions (merge logic, segment inputs)  after clk edge 4    after clk edge 6
Segment logic behind its input registers               after clk edge 5    after clk edge 7
desc_ready, ba_ready and phy_tx_valid held low         after clk edge 2    after clk edge 8
The clk reset as the hclk side sees it                 2 hclk edges later  see below
Synchronous reset of the hclk logic                    after hclk edge 2   after hclk edge 4
The hclk reset as the clk side sees it                 2 clk edges later   2 clk edges later
=====================================================  ==================  ==================

Logic acts on a synchronous reset at the edges that find it asserted. The top's clk logic, for
example, takes its reset values from edge 4 after rst_n falls through edge 7 after it rises, and
runs normally from edge 8 after it rises. It leaves reset together with the segment logic, so the
first partition outputs that it registers are the partitions' reset values, however short the
pulse on rst_n. The ready and valid outputs close a cycle before the logic enters reset, because
they are gated by the synchronizer's output. The hclk side's view of the clk reset is asserted 2
hclk edges after the top's clk reset. It is released 2 hclk edges after the later of the top's clk
release and the clk edge at which the clk side has seen that view low through a sync_2ff, which
after a short pulse on rst_n can come after the top's clk logic has left reset. The clk side takes
no AHB request until two clk cycles after that release.

A domain in reset stays so for at least two cycles of its clock, however short the pulse on its
pin. The hclk side's view of the clk reset is held low until the clk side has seen it low, so the
hclk side sees every clk reset at two or more hclk edges at any hclk frequency. The hclk reset
lasts at least two hclk periods, which is at least four clk periods at the clocks allowed here (clk
at 800 to 900 MHz, hclk at up to 400 MHz, in any phase), so the clk side sees every hclk reset.

No port accepts a transfer while the logic behind it is in reset. A descriptor or block-ack beat
offered at the edge at which desc_ready or ba_ready falls is taken, and is lost with the rest of
the clk domain's state.

Reset of the clk domain
~~~~~~~~~~~~~~~~~~~~~~~

rst_n returns every register of the clk domain to its reset value: configuration registers,
counters, ring pointers, aggregates and in-flight records, the move in progress and every hold,
switch-delay timers, the merge pipeline and the time base. Descriptors in the rings are lost, and
are neither reported nor counted. Carrier sense and NAV updates are ignored while the domain is in
reset, and no transmit command leaves until a new TXOP is granted. The SRAM contents (airtime, capability and window words, bitmap
rows) are kept. After the reset you must write the configuration again, and rewrite the window
word of every station that had traffic, because its window may point at MPDUs that were lost.

While the clk domain is in reset the hclk domain keeps running. ID reads answer OKAY. Every other
transfer answers ERROR, including one already waiting for the clk side when the reset began,
unless the hclk side had seen its acknowledge before it saw the reset, in which case it answers
normally with the data of the access. A transfer whose acknowledge and reset the hclk side sees at
the same edge answers ERROR. A write that answers ERROR this way may have been performed on an SRAM
word, and is never performed in part.

After release, the first descriptor and the first block-ack beat can be taken at clk edge 9 after
rst_n rises. That beat, and every beat up to its block ack's ba_last, is dropped (see Block-ack
port). An AHB
transfer sampled after the hclk side has seen the release is performed normally.

Reset of the hclk domain
~~~~~~~~~~~~~~~~~~~~~~~~

hresetn resets the AHB slave and its side of the handshake. The clk domain keeps scheduling with
its last configuration. A transfer whose request has already passed the clk side's synchronizer is
performed intact, exactly as issued, and its response is lost. Any other pending transfer is not
performed. The
address, data and write-flag registers of the handshake are not reset, so a reset never changes
what the clk side may be sampling.

While the hclk domain is in reset, hreadyout is high and hresp OKAY in every cycle that does not
answer a transfer. A transfer whose address phase is sampled while the domain is in reset,
including the first hclk cycles after hresetn rises, answers ERROR and has no effect. The first
transfer sampled after hclk edge 4 is performed normally. It takes extra wait states until three
hclk cycles have passed since the reset ended and the previous handshake has returned to zero,
because its request is raised only then.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Ring SRAM of one subchannel
     - Router write and packer read in one cycle
     - The write is performed, and the packer does not read that ring in that cycle. When the
       write falls in the subchannel's turn, the subchannel loses the turn and reads at its next
       turn, two cycles later. A read of a word written in an earlier cycle returns the new word.
   * - Aggregate of one subchannel
     - A descriptor written to the ring and the subchannel's TXOP request
     - The order is free. A descriptor that reaches the ring before the request is raised joins
       the aggregate and delays the request. One that arrives later waits for the next
       aggregate. The command's MPDU count and pad bytes differ between the two (plan, Packing).
   * - Ring of one subchannel
     - Move marker and descriptor writes
     - Taken in router order. The marker records the tail after every descriptor written before
       it.
   * - Airtime SRAM
     - Move update, AHB access to AIR, router lookup
     - Priority in that order. desc_ready falls one cycle ahead of each cycle that the router
       loses. A lookup before an AHB write to the same word uses the old word, and one after it
       the new word. Descriptors of that station waiting in the router are looked up again.
   * - Airtime word, half written by AHB
     - AHB read and write-back of the word, and a move update
     - Never interleaved. Each read, merge and write-back of an airtime word is completed before
       the next begins, a waiting move update first.
   * - Capability SRAM
     - Move's read of the switch delay, AHB access to CAP
     - The move's read first. The delay is read when the move is accepted, so a later CAP write
       applies to the next move.
   * - MOVE register
     - A second move while one is in progress
     - Answered with ERROR, without effect. Write it again once MOVE reads not busy.
   * - Station being moved
     - Move and a descriptor of that station in the router
     - A descriptor already looked up is looked up again and goes to the new subchannel. One that
       leaves the router in the cycle of the airtime rewrite goes with the old word, ahead of the
       marker. Descriptors already in the old ring drain there, ahead of the marker.
   * - Station's row and window word
     - Two block acks for one station
     - Merged in order of arrival. The younger one is shifted against the older one's new window
       start and ORed into its result.
   * - Station's row and window word
     - A release and a block ack for one station
     - The release waits until no operation for the station is in the pipeline and no block ack
       for it is being assembled or waiting, and a new block-ack header for the station is held
       until the release has issued. The release then acts on the merged result.
   * - Station's row and window word
     - Two releases for one station
     - One at a time, the second after the first has left the pipeline.
   * - Station's row and window word
     - WIN access and a block ack for one station
     - The access waits until the pipeline is empty, and block-ack headers that arrive meanwhile
       are held until it has been taken. Each acts on the result of whatever entered before it.
   * - Release port of the merge partition
     - Releases from several segments
     - Taken round-robin, one a cycle, and at most one from each segment every two cycles. Each
       segment holds its release until it is taken.
   * - Counters
     - Completion reports from several segments in one cycle
     - Every report is counted in that cycle.
   * - Counters
     - AHB read and an increment in one cycle
     - The order is free: the read returns the value before or after that cycle's increments.
       A write to PERF_CYCLES in a cycle with an increment leaves both counters at zero.
   * - Subchannels
     - Requests whose spans overlap
     - Each aligned block goes to its widest request, the lowest subchannel first among equal
       widths. A request inside a block given to a wider one is not granted in that group and
       stays pending. A request whose span includes a disabled subchannel is not granted.
   * - Aggregate in flight
     - Retry list and response timeout
     - Whichever comes first resolves the aggregate. In one cycle the retry list wins. A retry
       list that finds no aggregate in flight for its station is ignored.

Partition ports
---------------

Every partition output comes from a register, and every partition input goes to a register before
any logic. The clk reset reaches each partition as rst_n, a synchronous active-low reset from a
register in the top.

Segment engine
~~~~~~~~~~~~~~

Ports indexed [k] refer to the segment's subchannel k (0 to 3), which is subchannel 4 x
segment_index + k of the block.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1 each
     - Clock and synchronous reset.
   * - segment_index
     - in
     - 2
     - The segment's number, tied in the top.
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 24, 24
     - Scan. scan_out is tied low in the RTL and connected when the chains are stitched.
   * - cfg_ac
     - in
     - 4 x 25
     - AC_CFG0 to AC_CFG3, bits [24:0].
   * - cfg_timing
     - in
     - 17
     - TIMING, bits [16:0].
   * - cfg_sub_enable
     - in
     - 4
     - The segment's four bits of SUB_ENABLE.
   * - tick_us
     - in
     - 1
     - One-cycle pulse every microsecond.
   * - cca_busy
     - in
     - 4
     - phy_cca of the segment's subchannels, registered in the top.
   * - nav_valid, nav_mask, nav_us
     - in
     - 1, 4, 16
     - NAV update for the segment's subchannels.
   * - nbr_out
     - out
     - 12
     - Every cycle: backoff zero [11:8], NAV busy [7:4] and PIFS idle [3:0] of each subchannel.
       Backoff zero is set when some AC has its backoff at zero and its AIFS elapsed, with or
       without traffic. A disabled subchannel reports PIFS idle low.
   * - nbr_lower_in, nbr_upper_in
     - in
     - 12 each
     - nbr_out of segment index - 1 and index + 1, zero at the ends.
   * - dwr_valid, dwr_marker, dwr_sub, dwr_data
     - in
     - 1, 1, 2, 64
     - With dwr_marker low, dwr_data is a ring word for the tail of ring dwr_sub. With dwr_marker
       high, a move marker for ring dwr_sub.
   * - ring_full
     - out
     - 4
     - Ring k has fewer than 4 free entries, counting the writes it has received. The router sends
       no write to a ring while its bit is high.
   * - marker_drained
     - out
     - 4
     - One-cycle pulse when ring k's head reaches the tail that its marker recorded, at once if the
       ring was already empty there. One marker at most is outstanding. An acknowledged MPDU behind a re-armed one
       retires only when the subchannel's next aggregate opens or its list empties, so the pulse
       and ring_full can follow the last acknowledgement by up to one exchange.
   * - hold_active, hold_station
     - in
     - 4, 4 x 8
     - Subchannel k opens no aggregate for hold_station[k] while hold_active[k] is high. An
       aggregate of that station that is open when the hold rises keeps packing.
   * - txop_request, txop_ac, txop_width
     - out
     - 4, 4 x 2, 4 x 2
     - Subchannel k requests a TXOP for its aggregate's AC and width.
   * - grant_valid, grant_own, grant_lent, grant_ac
     - in
     - 1, 4, 4, 2
     - Cycle 1 of a grant, sent to every segment with an owned or lent subchannel. Owned: in the
       span of a member whose primary subchannel is in this segment (the requesting subchannel is
       the member). Lent: in the partner segment's 160 MHz span. grant_ac is the winning AC.
   * - total_valid, total_symbols
     - out
     - 1, 4 x 9
     - Cycle 2: frozen total of each member, on its primary subchannel, sent by every segment that
       owns a member.
   * - end_valid, end_symbols, end_member
     - in
     - 1, 9, 4
     - Cycle 5: the common end, and the owned subchannels whose member stayed in the group,
       sent to every segment that owns or lends a subchannel of the group. end_member marks owned
       subchannels only, and may be zero.
   * - tx_valid, tx_cmd
     - out
     - 4, 4 x 54
     - Cycle 8: transmit command of each member that stayed.
   * - retry_valid, retry_first, retry_data
     - in
     - 1, 1, 64
     - Retry list beats for the segment's subchannels. The top sends the five beats of a list to
       the segment named by header bits [23:22].
   * - release_valid, release_ready, release_station, release_sn
     - out, in, out, out
     - 1, 1, 8, 12
     - Release of a dropped MPDU, held until a cycle with release_ready high. release_ready
       only enables the segment's release register.
   * - done_valid, done_station, done_acked
     - out
     - 1, 8, 1
     - Completion of one MPDU, acknowledged or dropped. Acknowledged MPDUs are reported one a
       cycle, and drops at most every other cycle, with acknowledged reports free to come
       between them.
   * - building
     - out
     - 4
     - Subchannel k's aggregate is open, not closed, frozen or sealed, and the subchannel has a
       descriptor or re-armed MPDU not yet decided. The bit is registered with packed_count and
       describes the same cycle. The aggregate counts as open from the cycle in which its first MPDU
       is packed, so the first read of a new aggregate is not counted. After an unfreeze, a TXOP
       limit change or a write to a ring whose descriptors have all been read, building is high
       while the lane refills, in cycles with no decision for the subchannel.
   * - packed_count
     - out
     - 3
     - Descriptors packed in the cycle that building describes, 0 to PACKER_LANES (2).

Acknowledgment merge partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1 each
     - Clock and synchronous reset.
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 12, 12
     - Scan.
   * - ba_valid, ba_ready, ba_data, ba_last
     - in, out, in, in
     - 1, 1, 64, 1
     - Block-ack beats from the top's register slice.
   * - release_valid, release_ready, release_station, release_sn
     - in, out, in, in
     - 1, 1, 8, 12
     - Releases, merged by the top from the four segments.
   * - retry_valid, retry_first, retry_data
     - out
     - 1, 1, 64
     - Retry lists, which the top registers and sends to segment subchannel / 4.
   * - mgmt_valid, mgmt_write, mgmt_station, mgmt_wdata
     - in
     - 1, 1, 8, 16
     - WIN access from the register file. mgmt_valid stays high until mgmt_ready and is then low
       for at least one cycle before the next access. The access waits until the merge pipeline
       is empty.
   * - mgmt_ready
     - out
     - 1
     - One-cycle pulse when the access is taken. A WIN write completes on it.
   * - mgmt_rvalid, mgmt_rdata
     - out
     - 1, 16
     - One-cycle pulse with the window word, for a read. A WIN read completes on it.
   * - drop_tid, drop_behind, drop_framing
     - out
     - 1 each
     - One-cycle pulse for each block ack dropped, by cause.
