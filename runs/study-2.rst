study-2: release 2.0 at a core period of 1.111 ns
=================================================

study-2 asks where release 2.0 fails at the 900 MHz speed grade before any fix. It has two
parts, both read with ``scripts/path_classes.tcl``, which times one saved database at SS in the
functional mode and sorts the worst path to every endpoint under a slack limit into classes by its
start and end points.

The first part is the RTL of release 2.0 (commit fd438ea) synthesized and placed at 1.111 ns in a
build folder of its own, with the functional SDCs' period, scan ports and crossing bounds changed
to the new period and the partition budgets of release 2.0 otherwise unchanged (launch 360 ps,
top wiring 400 ps, level skew 95 ps). Scan flops, clock gates, 5% OCV and the uncertainty are in,
and the clocks are ideal, since the tree comes after placement. The top was placed against the
partitions' views of release 2.0.

The second part times the routed layouts of release 2.0 (release-4, route-17 and top-9) against
the same constraints, with the clock tree propagated and the extracted wires of the release.
This part shows the classes that the tree and the hold repair bring in.

Synthesis and placement
-----------------------

===============  ==============  =================  ========================  =====================
Level            Cells (synth.)  Synthesis WNS      Placement WNS (ideal)     Under 56 ps (5%)
===============  ==============  =================  ========================  =====================
Segment engine   29,763          -64.0 ps           +13.7 ps                  100 endpoints
Merge partition  14,666          -9.2 ps            +50.4 ps                  1 endpoint
Top, own cells   10,950          +92.2 ps           -156.5 ps                 see below
===============  ==============  =================  ========================  =====================

With ideal clocks every partition path meets at placement. The segment engine's endpoints within
5% of the period are the lane decisions of the packer (12, worst +13.7 ps), the retry unit's
counters (7, +22.2 ps), the segment index into the backoff generators (12, +23.8 ps), rst_n (56,
+31.9 ps), one transmit command output (+40.6 ps), release_ready into the retry unit (6, +41.0
ps), SRAM setup (2, +49.2 ps) and the divider (3, +51.1 ps). The top's four failing endpoints at
placement start in a partition's view (release_ready of the merge partition into the release
arbiter, -156.5 ps): a view's clock-to-output carries the partition's own 300 ps of insertion,
while the top's registers have no tree yet, so the top is judged after its tree (below).

Routed layouts of release 2.0
-----------------------------

=============================  ==========  ==========  ====================================================
Class, segment engine          Endpoints   Worst       Worst path
=============================  ==========  ==========  ====================================================
Input ports, rst_n included    333         -129.0 ps   cfg_ac[34] to u_backoff.ecw_max_cfg[5]
Retry paths between levels     67          -121.1 ps   retry_data[9] to retry_data_q[9]
Neighbour links                7           -118.3 ps   nbr_upper_in[4] to u_backoff.partner_nav[0]
SRAM setup                     28          -87.5 ps    u_packer.walk_issue[17] to a ring SRAM's addr_in[7]
Retry unit                     18          -57.7 ps    retry_first_q to u_retry.staging_sn[11]
Divider and pad multipliers    12          -45.5 ps    u_packer.divide_words[22] to a divider register
Packer lanes                   13          -44.0 ps    u_retry state bank to a lane's read_source[3]
Coordinator                    1           -0.5 ps     u_packer.agg_station[25] to u_txop.timer[45]
=============================  ==========  ==========  ====================================================

The segment engine misses by 129.0 ps with 479 endpoints and -44,880 ps of TNS. The merge
partition misses by 129.3 ps with 156 endpoints, every one of them a port input but two (block-ack
beats 66, the management port 26, release_* 21, rst_n 41, and two paths in u_advance at -30.4
ps). The top, with the views of release 2.0, meets at +0.7 ps: its worst paths are the
coordinator's end_symbols registers, inside the top, and no port path or crossing fails.
The AHB crossings and resets keep over 525 ps under their 1.111 ns bounds.

The port classes are one cause. An input of the segment engine reaches its register through
five hold buffers (cfg_ac[34]: 5 HB cells, 218 ps at SS of the 284 ps from the pin), and an
output leaves through three and a weak driver (tx_cmd[160]: 235 ps after its register). The
hold budget of release 2.0 lets an input change 45 ps before the mean clock arrival and asks an
output to hold 50 ps after it, and at FF the repair pads both to meet that. The same pads cost
about 2.5 times their FF delay at SS, and the capture stage, 365 ps at 1.25 ns, shrinks to
226 ps at 1.111 ns. The partitions' own logic misses by at most 87.5 ps (SRAM setup) once the
tree is in, and by nothing with ideal clocks.

Two figures of the hold budget no longer match the layouts. The H-tree reaches the taps in 123
to 126 ps at SS (release-4's clock report), against 250 ps planned, and the neighbour links, the
longest wires between partitions, take at most 246 ps at SS against the 400 ps of top wiring.
Hold is checked at FF, where the taps come at 82 to 85 ps and each level's port registers about
190 ps below the tap, so the OCV on the uncommon branches is about half of the SS figure that the
budget charged at FF. Flat timing of release 2.0 kept more than 90 ps of hold at the partition
input pins that boundary-3 lists.

What was not run: the flat design at 1.111 ns before the fix, and the layouts from the tree on at
the old budgets, since the routed release 2.0 shows that step's classes.

Commands
--------

The placement part ran ``make -j3 synth layout-segment_engine layout-ack_merge`` and then ``make
layout-dso_scheduler`` with release 2.0's partition views in the build folder, and the classes
came from::

  STUDY_LEVEL=segment_engine STUDY_DB=build/layout/segment_engine/7_detail_place.odb \
    STUDY_SDC=constraints/segment_engine.func.sdc STUDY_SLACK_MAX=56 \
    ASAP7_PLATFORM=$FLOW_HOME/platforms/asap7 openroad -exit scripts/path_classes.tcl

The routed part gave STUDY_DB, STUDY_SPEF (11_final.spef) and STUDY_CLOCKED=1 for each level of
release-4, and for the top STUDY_VIEWS with the partitions' SS views.
