// Aggregate packer
module seg_packer
  import dso_pkg::*;
  import seg_pkg::*;
#(
  parameter int PACKER_LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Configuration and holds
  input  logic [AC_COUNT-1:0][SYM_BITS-1:0] limit_symbols,
  input  logic limit_changed,
  input  logic [SEG_SUBS-1:0] hold_active,
  input  logic [SEG_SUBS-1:0][STA_BITS-1:0] hold_station,

  // Packing permission
  input  logic [SEG_SUBS-1:0] pack_enable,
  input  logic [SEG_SUBS-1:0] seal,
  input  logic [SEG_SUBS-1:0] new_aggregate,
  input  logic [SEG_SUBS-1:0] unpack,

  // Rings
  input  logic [SEG_SUBS-1:0] ring_write,
  input  logic [SEG_SUBS-1:0][SLOT_BITS:0] ring_tail,
  input  logic [SEG_SUBS-1:0][DESC_BITS-1:0] ring_data,
  output logic [SEG_SUBS-1:0] ring_read,
  output logic [SEG_SUBS-1:0][SLOT_BITS-1:0] ring_read_slot,
  output logic [SEG_SUBS-1:0][SLOT_BITS:0] listed_commit,

  // Slot lists
  input  logic [SEG_SUBS-1:0][AGG_MAX-1:0] rearm_mask,
  input  logic [SEG_SUBS-1:0][AGG_MAX-1:0][SLOT_BITS-1:0] list_slot,
  input  logic [SEG_SUBS-1:0][AGG_MAX-1:0][RETRY_BITS-1:0] list_retry,
  input  logic [SEG_SUBS-1:0][AGG_MAX-1:0] list_retried,
  input  logic [SEG_SUBS-1:0] report_pending,
  output logic [SEG_SUBS-1:0] list_write,
  output logic [SEG_SUBS-1:0][INDEX_BITS-1:0] list_write_index,
  output logic [SEG_SUBS-1:0][SLOT_BITS-1:0] list_write_slot,
  output logic [SEG_SUBS-1:0][OFFSET_BITS-1:0] list_write_offset,
  output logic [SEG_SUBS-1:0][RETRY_BITS-1:0] list_write_retry,
  output logic [SEG_SUBS-1:0][ENTRY_BITS-1:0] list_write_state,
  output logic [SEG_SUBS-1:0] list_free,
  output logic [SEG_SUBS-1:0][INDEX_BITS-1:0] list_free_index,

  // Aggregates
  output logic [SEG_SUBS-1:0][COUNT_BITS-1:0] agg_count,
  output logic [SEG_SUBS-1:0][USED_BITS-1:0] agg_total,
  output logic [SEG_SUBS-1:0][STA_BITS-1:0] agg_station,
  output logic [SEG_SUBS-1:0][SN_BITS-1:0] agg_first_sn,
  output logic [SEG_SUBS-1:0][MCS_BITS-1:0] agg_mcs,
  output logic [SEG_SUBS-1:0][1:0] agg_width,
  output logic [SEG_SUBS-1:0][1:0] agg_nss,
  output logic [SEG_SUBS-1:0][1:0] agg_ac,
  output logic [SEG_SUBS-1:0][NDBPS_BITS-1:0] agg_ndbps,
  output logic [SEG_SUBS-1:0][QUOTIENT_BITS-1:0] agg_symbols,
  output logic [SEG_SUBS-1:0] agg_settled,
  output logic [SEG_SUBS-1:0] agg_closed,
  output logic [SEG_SUBS-1:0] agg_over_limit,

  // Packing activity
  output logic [SEG_SUBS-1:0] building,
  output logic [2:0] packed_count
);

  localparam int LANES = PACKER_LANES;
  localparam bit ROTATE = (LANES != SEG_SUBS);
  // Wait out the divider input register, its four stages and the symbols register
  localparam int SETTLE_CYCLES = 5;

  // Per-subchannel packing state
  // The used bits of an aggregate are held in words, zero while it is empty.
  logic [SEG_SUBS-1:0][TOTAL_WORD_BITS-1:0] agg_words;
  logic [SEG_SUBS-1:0] hold_blocked;
  logic [SEG_SUBS-1:0][COUNT_BITS-1:0] walk_issue;
  logic [SEG_SUBS-1:0][COUNT_BITS-1:0] walk_commit;
  logic [SEG_SUBS-1:0][SLOT_BITS:0] pack_issue;
  logic [SEG_SUBS-1:0][SLOT_BITS:0] pack_commit;
  logic [SEG_SUBS-1:0][2:0] settle_count;

  // Assign subchannels to lanes
  // With fewer lanes than subchannels the assignment turns by LANES every cycle, so every
  // subchannel gets LANES turns in four cycles. Only the bits that turn are held in a register.
  // The low bits that a step of LANES never changes stay constant, so that lane k keeps the
  // subchannels equal to k modulo the step and every select by subchannel shrinks to match.
  localparam int FIXED_BITS = (LANES % 4 == 0) ? 2 : (LANES % 2 == 0) ? 1 : 0;
  localparam int TURN_BITS = 2 - FIXED_BITS;
  logic [1:0] rotation;
  logic [LANES-1:0][1:0] lane_sub;

  if (ROTATE) begin : g_rotation
    logic [TURN_BITS-1:0] turn;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn <= '0;
      end else begin
        turn <= turn + TURN_BITS'(LANES >> FIXED_BITS);
      end
    end

    assign rotation = 2'(turn) << FIXED_BITS;
  end else begin : g_no_rotation
    assign rotation = '0;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sub[lane] = rotation + 2'(lane);
    end
  end

  // Hold a fixed lane while its descriptor must wait
  // With a lane per subchannel the lane keeps its descriptors while the aggregate is frozen or the
  // station is held, so packing resumes without refilling the pipeline. Turning lanes flush instead.
  logic [LANES-1:0] lane_hold;
  logic [LANES-1:0] lane_room;
  logic [SEG_SUBS-1:0] sub_room;

  always_comb begin
    sub_room = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sub_room[lane_sub[lane]] = lane_room[lane];
    end
  end

  // Find the next re-armed slot of each subchannel
  logic [SEG_SUBS-1:0] rearm_available;
  logic [SEG_SUBS-1:0][INDEX_BITS-1:0] rearm_index;
  logic [SEG_SUBS-1:0] new_available;
  logic [SEG_SUBS-1:0] can_issue;

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      logic [AGG_MAX-1:0] pending;
      pending = rearm_mask[sub] & ~((AGG_MAX'(1) << walk_issue[sub]) - AGG_MAX'(1));
      if (walk_issue[sub] >= COUNT_BITS'(AGG_MAX)) begin
        pending = '0;
      end
      {rearm_available[sub], rearm_index[sub]} = first_set(pending);
      new_available[sub] = pack_issue[sub] != ring_tail[sub];
      if (ROTATE) begin
        can_issue[sub] = pack_enable[sub] & ~seal[sub] & ~agg_closed[sub] & ~ring_write[sub] &
                         ~hold_blocked[sub] & (rearm_available[sub] | new_available[sub]);
      end else begin
        can_issue[sub] = sub_room[sub] & ~ring_write[sub] & (rearm_available[sub] | new_available[sub]);
      end
    end
  end

  // Issue one read per lane
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0] issue_rearm;
  logic [LANES-1:0][INDEX_BITS-1:0] issue_index;
  logic [LANES-1:0][SLOT_BITS-1:0] issue_slot;
  logic [LANES-1:0][RETRY_BITS-1:0] issue_retry;

  always_comb begin
    ring_read = '0;
    ring_read_slot = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] sub;
      sub = lane_sub[lane];
      issue_valid[lane] = can_issue[sub];
      issue_rearm[lane] = rearm_available[sub];
      issue_index[lane] = rearm_index[sub];
      if (rearm_available[sub]) begin
        issue_slot[lane] = list_slot[sub][rearm_index[sub]];
        issue_retry[lane] = list_retry[sub][rearm_index[sub]] + RETRY_BITS'(list_retried[sub][rearm_index[sub]]);
      end else begin
        issue_slot[lane] = pack_issue[sub][SLOT_BITS-1:0];
        issue_retry[lane] = '0;
      end
      ring_read[sub] = issue_valid[lane];
      ring_read_slot[sub] = issue_slot[lane];
    end
  end

  // Lanes
  logic [SEG_SUBS-1:0] flush;
  logic [LANES-1:0] decide_valid;
  logic [LANES-1:0][1:0] decide_sub;
  logic [LANES-1:0] decide_rearm;
  logic [LANES-1:0][INDEX_BITS-1:0] decide_index;
  logic [LANES-1:0][SLOT_BITS-1:0] decide_slot;
  logic [LANES-1:0][RETRY_BITS-1:0] decide_retry;
  logic [LANES-1:0][STA_BITS-1:0] decide_station;
  logic [LANES-1:0][SN_BITS-1:0] decide_sn;
  logic [LANES-1:0][MCS_BITS-1:0] decide_mcs;
  logic [LANES-1:0][1:0] decide_width;
  logic [LANES-1:0][1:0] decide_nss;
  logic [LANES-1:0][1:0] decide_ac;
  logic [LANES-1:0][WORD_BITS-1:0] decide_words;
  logic signed [LANES-1:0][SLACK_BITS-1:0] decide_slack;
  logic [LANES-1:0][NDBPS_BITS-1:0] decide_ndbps;
  logic [LANES-1:0][RECIP_BITS-1:0] decide_recip;
  logic [LANES-1:0][SHIFT_BITS-1:0] decide_shift;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    seg_lane #(
      .ROTATE(ROTATE),
      .LANES(LANES),
      .HOME_SUB(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .issue_valid(issue_valid[lane]),
      .issue_sub(lane_sub[lane]),
      .issue_rearm(issue_rearm[lane]),
      .issue_index(issue_index[lane]),
      .issue_slot(issue_slot[lane]),
      .issue_retry(issue_retry[lane]),
      .issue_room(lane_room[lane]),
      .flush(flush),
      .hold(lane_hold[lane]),
      .ring_data(ring_data),
      .limit_symbols(limit_symbols),
      .decide_valid(decide_valid[lane]),
      .decide_sub(decide_sub[lane]),
      .decide_rearm(decide_rearm[lane]),
      .decide_index(decide_index[lane]),
      .decide_slot(decide_slot[lane]),
      .decide_retry(decide_retry[lane]),
      .decide_station(decide_station[lane]),
      .decide_sn(decide_sn[lane]),
      .decide_mcs(decide_mcs[lane]),
      .decide_width(decide_width[lane]),
      .decide_nss(decide_nss[lane]),
      .decide_ac(decide_ac[lane]),
      .decide_words(decide_words[lane]),
      .decide_slack(decide_slack[lane]),
      .decide_ndbps(decide_ndbps[lane]),
      .decide_recip(decide_recip[lane]),
      .decide_shift(decide_shift[lane])
    );
  end

  // Decide each descriptor against its aggregate
  logic [LANES-1:0] accept;
  logic [LANES-1:0] drop;
  logic [LANES-1:0] close;
  logic [LANES-1:0] hold_stall;
  logic [LANES-1:0] opening;
  logic [LANES-1:0] filled;
  logic [LANES-1:0] flush_lane;
  logic [LANES-1:0][TOTAL_WORD_BITS-1:0] words_next;
  logic [LANES-1:0][SN_BITS-1:0] sn_offset;
  logic [SEG_SUBS-1:0] drop_landing;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] sub;
      logic frozen;
      logic held;
      logic stall;
      logic over_limit;
      logic station_change;
      logic rate_change;
      logic window_end;
      sub = decide_sub[lane];
      opening[lane] = agg_count[sub] == '0;
      over_limit = $signed({{(SLACK_BITS - TOTAL_WORD_BITS){1'b0}}, agg_words[sub]}) > $signed(decide_slack[lane]);
      sn_offset[lane] = decide_sn[lane] - agg_first_sn[sub];
      station_change = decide_station[lane] != agg_station[sub];
      rate_change = {decide_mcs[lane], decide_width[lane], decide_nss[lane]} !=
                    {agg_mcs[sub], agg_width[sub], agg_nss[sub]};
      window_end = sn_offset[lane] >= SN_BITS'(WINDOW);
      frozen = ~pack_enable[sub] | seal[sub] | agg_closed[sub] | limit_changed;
      held = opening[lane] & hold_active[sub] & (hold_station[sub] == decide_station[lane]);
      stall = frozen | (opening[lane] & (report_pending[sub] | drop_landing[sub] | held));
      lane_hold[lane] = ~ROTATE & decide_valid[lane] & stall;
      hold_stall[lane] = decide_valid[lane] & ~frozen & ~report_pending[sub] & ~drop_landing[sub] & held;
      close[lane] = decide_valid[lane] & ~stall & ~opening[lane] &
                    (station_change | rate_change | window_end | over_limit);
      drop[lane] = decide_valid[lane] & ~stall & opening[lane] & over_limit;
      accept[lane] = decide_valid[lane] & ~stall & ~close[lane] & ~drop[lane];
      filled[lane] = accept[lane] & (agg_count[sub] == COUNT_BITS'(AGG_MAX - 1));
      words_next[lane] = agg_words[sub] + TOTAL_WORD_BITS'(decide_words[lane]);
      flush_lane[lane] = decide_valid[lane] & ((stall & ~lane_hold[lane]) | close[lane] | filled[lane]);
    end
  end

  // Flush a subchannel at a rejected descriptor, or when a new aggregate must start with re-armed slots
  // Flush every subchannel when a TXOP limit changes, because the lanes hold room figures taken from
  // the old limit. That cycle decides nothing. An unpacked aggregate always flushes, because its
  // slots turn into re-armed ones only at the edge that ends the cycle.
  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      flush[sub] = (new_aggregate[sub] & (|rearm_mask[sub])) | unpack[sub] | limit_changed;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (flush_lane[lane]) begin
        flush[decide_sub[lane]] = 1'b1;
      end
    end
  end

  // Write accepted and dropped descriptors into the slot list a cycle later
  // The write is registered to keep the decision off the list's input paths. Until it lands, the
  // decision treats a pending drop as a pending report, and the ring retires only up to the
  // commit pointer of the cycle before.
  logic [LANES-1:0][INDEX_BITS-1:0] write_target;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_target[lane] = INDEX_BITS'(agg_count[decide_sub[lane]]);
      if (drop[lane] && decide_rearm[lane]) begin
        write_target[lane] = decide_index[lane];
      end
    end
  end

  // Register the writes per lane
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0][1:0] lane_write_sub;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_write_index;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_write_slot;
  logic [LANES-1:0][OFFSET_BITS-1:0] lane_write_offset;
  logic [LANES-1:0][RETRY_BITS-1:0] lane_write_retry;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_write_state;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_free_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_write <= '0;
      lane_free <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_write[lane] <= accept[lane] | drop[lane];
        lane_free[lane] <= accept[lane] & decide_rearm[lane] & (decide_index[lane] != write_target[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write_sub[lane] <= decide_sub[lane];
      lane_write_index[lane] <= write_target[lane];
      lane_write_slot[lane] <= decide_slot[lane];
      lane_write_offset[lane] <= opening[lane] ? '0 : sn_offset[lane][OFFSET_BITS-1:0];
      lane_write_retry[lane] <= decide_retry[lane];
      lane_write_state[lane] <= accept[lane] ? ENTRY_FLIGHT : ENTRY_DROPPED;
      lane_free_index[lane] <= decide_index[lane];
    end
  end

  // Route each lane's write to its subchannel
  // When the lanes divide the subchannels, a subchannel is only ever decided in the lane of its own
  // residue, so its list takes that lane's registers without a select. Three lanes turn through every
  // subchannel and take the writing lane instead.
  localparam bit RESIDUE_LANES = (SEG_SUBS % LANES) == 0;

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      int source;
      source = sub % LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!RESIDUE_LANES && lane_write[lane] && lane_write_sub[lane] == 2'(sub)) begin
          source = lane;
        end
      end
      list_write[sub] = lane_write[source] & (lane_write_sub[source] == 2'(sub));
      list_free[sub] = lane_free[source] & (lane_write_sub[source] == 2'(sub));
      list_write_index[sub] = lane_write_index[source];
      list_write_slot[sub] = lane_write_slot[source];
      list_write_offset[sub] = lane_write_offset[source];
      list_write_retry[sub] = lane_write_retry[source];
      list_write_state[sub] = lane_write_state[source];
      list_free_index[sub] = lane_free_index[source];
    end
  end

  // Checks start at the first reset, since gate-level runs begin from a random state
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the lane rule of the list writes
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (RESIDUE_LANES && decide_valid[lane]) begin
          assert (int'(decide_sub[lane]) % LANES == lane)
            else $error("lane %0d decided subchannel %0d", lane, decide_sub[lane]);
        end
        for (int other = lane + 1; other < LANES; other++) begin
          if (lane_write[lane] && lane_write[other]) begin
            assert (lane_write_sub[lane] != lane_write_sub[other])
              else $error("lanes %0d and %0d wrote list %0d together", lane, other, lane_write_sub[lane]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      drop_landing[sub] = list_write[sub] & (list_write_state[sub] == ENTRY_DROPPED);
    end
  end

  // Update the aggregates and pointers
  logic [SEG_SUBS-1:0][COUNT_BITS-1:0] walk_commit_next;
  logic [SEG_SUBS-1:0][SLOT_BITS:0] pack_commit_next;

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      walk_commit_next[sub] = walk_commit[sub];
      pack_commit_next[sub] = pack_commit[sub];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (accept[lane] || drop[lane]) begin
        if (decide_rearm[lane]) begin
          walk_commit_next[decide_sub[lane]] = COUNT_BITS'(decide_index[lane]) + 1'b1;
        end else begin
          pack_commit_next[decide_sub[lane]] = pack_commit[decide_sub[lane]] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agg_count <= '0;
      agg_words <= '0;
      agg_closed <= '0;
      hold_blocked <= '0;
      walk_issue <= '0;
      walk_commit <= '0;
      pack_issue <= '0;
      pack_commit <= '0;
      listed_commit <= '0;
      settle_count <= '0;
    end else begin
      walk_commit <= walk_commit_next;
      pack_commit <= pack_commit_next;
      listed_commit <= pack_commit;

      // Advance the issue pointers, or return them to the last commit after a flush
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        if (flush[sub]) begin
          walk_issue[sub] <= walk_commit_next[sub];
          pack_issue[sub] <= pack_commit_next[sub];
        end
        if (settle_count[sub] != '0) begin
          settle_count[sub] <= settle_count[sub] - 1'b1;
        end
        if (!hold_active[sub]) begin
          hold_blocked[sub] <= 1'b0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] sub;
        sub = lane_sub[lane];
        if (issue_valid[lane] && !flush[sub]) begin
          if (issue_rearm[lane]) begin
            walk_issue[sub] <= COUNT_BITS'(issue_index[lane]) + 1'b1;
          end else begin
            pack_issue[sub] <= pack_issue[sub] + 1'b1;
          end
        end
      end

      // Grow, close or hold the aggregates
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] sub;
        sub = decide_sub[lane];
        if (accept[lane]) begin
          agg_count[sub] <= agg_count[sub] + 1'b1;
          agg_words[sub] <= words_next[lane];
          settle_count[sub] <= 3'(SETTLE_CYCLES);
        end
        if (close[lane] || filled[lane]) begin
          agg_closed[sub] <= 1'b1;
        end
        if (hold_stall[lane]) begin
          hold_blocked[sub] <= 1'b1;
        end
      end

      // Start a new aggregate once the last one is resolved or unpacked
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        if (new_aggregate[sub] || unpack[sub]) begin
          agg_count[sub] <= '0;
          agg_words[sub] <= '0;
          agg_closed[sub] <= 1'b0;
          walk_issue[sub] <= '0;
          walk_commit[sub] <= '0;
        end
      end
    end
  end

  // Give the pad the used bits of the aggregate
  // An empty aggregate reads 16, but the pad reads only members, which are never empty.
  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      agg_total[sub] = {agg_words[sub], TOTAL_LOW_BITS};
    end
  end

  // Record the rate and station of a new aggregate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agg_station <= '0;
      agg_first_sn <= '0;
      agg_mcs <= '0;
      agg_width <= '0;
      agg_nss <= '0;
      agg_ac <= '0;
      agg_ndbps <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] sub;
        sub = decide_sub[lane];
        if ((accept[lane] || drop[lane]) && opening[lane]) begin
          agg_station[sub] <= decide_station[lane];
          agg_first_sn[sub] <= decide_sn[lane];
          agg_mcs[sub] <= decide_mcs[lane];
          agg_width[sub] <= decide_width[lane];
          agg_nss[sub] <= decide_nss[lane];
          agg_ac[sub] <= decide_ac[lane];
          agg_ndbps[sub] <= decide_ndbps[lane];
        end
      end
    end
  end

  // Convert each new total to symbols
  logic [LANES-1:0] divide_valid;
  logic [LANES-1:0][1:0] divide_sub;
  logic [LANES-1:0][TOTAL_WORD_BITS-1:0] divide_words;
  logic [LANES-1:0][RECIP_BITS-1:0] divide_recip_n;
  logic [LANES-1:0][SHIFT_BITS-1:0] divide_shift_n;
  logic [LANES-1:0] quotient_valid;
  logic [LANES-1:0][1:0] quotient_sub;
  logic [LANES-1:0][QUOTIENT_BITS-1:0] quotient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_valid <= '0;
    end else begin
      divide_valid <= accept;
    end
  end

  // Hold the reciprocal and shift inverted, since they are copies of the lane's registers
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (accept[lane]) begin
        divide_sub[lane] <= decide_sub[lane];
        divide_words[lane] <= words_next[lane];
        divide_recip_n[lane] <= ~decide_recip[lane];
        divide_shift_n[lane] <= ~decide_shift[lane];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_divider
    seg_divider u_divider (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(divide_valid[lane]),
      .in_tag(divide_sub[lane]),
      .used_bits({divide_words[lane], TOTAL_LOW_BITS}),
      .reciprocal(~divide_recip_n[lane]),
      .shift(~divide_shift_n[lane]),
      .out_valid(quotient_valid[lane]),
      .out_tag(quotient_sub[lane]),
      .symbols(quotient[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agg_symbols <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (quotient_valid[lane]) begin
          agg_symbols[quotient_sub[lane]] <= quotient[lane];
        end
      end
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        if (new_aggregate[sub] || unpack[sub]) begin
          agg_symbols[sub] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      agg_settled[sub] = settle_count[sub] == '0;
    end
  end

  // Flag settled aggregates over their access category's TXOP limit
  // Packing never passes the limit, so only a limit lowered under a packed aggregate sets the flag.
  // The compare takes the low nine bits of the total, like the frozen total, because no packed total
  // reaches 512 symbols and the divider's upper quotient bits are then left unused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agg_over_limit <= '0;
    end else begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        agg_over_limit[sub] <= (agg_count[sub] != '0) & agg_settled[sub] & ~new_aggregate[sub] & ~unpack[sub] &
                               (SYM_BITS'(agg_symbols[sub]) > limit_symbols[agg_ac[sub]]);
      end
    end
  end

  // Check that an empty aggregate holds no words, since the room compare starts from them
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        assert (agg_count[sub] != '0 || agg_words[sub] == '0)
          else $error("empty aggregate on subchannel %0d holds %0d words", sub, agg_words[sub]);
      end
    end
  end

  // Check that each lane decides only the subchannels of its own residue
  // The selects by subchannel are built for this residue alone, since the low bits of the turn are
  // constant.
  if (SEG_SUBS % LANES == 0) begin : g_lane_check
    always_ff @(posedge clk) begin
      if (checks_on && rst_n) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (decide_valid[lane]) begin
            assert (int'(decide_sub[lane]) % LANES == lane)
              else $error("lane %0d decided subchannel %0d", lane, decide_sub[lane]);
          end
        end
      end
    end
  end

  // Report packing activity
  // An aggregate counts as open from the cycle that packs its first MPDU, so the lane's refill after
  // a flush is not reported as building.
  logic [2:0] accepted;
  logic [SEG_SUBS-1:0] sub_accept;

  always_comb begin
    accepted = '0;
    sub_accept = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted = accepted + 3'(accept[lane]);
      if (accept[lane]) begin
        sub_accept[decide_sub[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building <= '0;
      packed_count <= '0;
    end else begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        building[sub] <= pack_enable[sub] & ~seal[sub] & ~agg_closed[sub] & ~(hold_blocked[sub] & hold_active[sub]) &
                         ((agg_count[sub] != '0) | sub_accept[sub]) &
                         (|rearm_mask[sub] | (pack_commit[sub] != ring_tail[sub]));
      end
      packed_count <= accepted;
    end
  end

endmodule
