// Retry unit: slot lists, retry lists, releases and completions
module seg_retry
  import dso_pkg::*;
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [AC_COUNT-1:0][RETRY_BITS-1:0] retry_limit,

  // Slot list writes from the packer
  input  logic [SEG_SUBS-1:0] list_write,
  input  logic [SEG_SUBS-1:0][INDEX_BITS-1:0] list_write_index,
  input  logic [SEG_SUBS-1:0][SLOT_BITS-1:0] list_write_slot,
  input  logic [SEG_SUBS-1:0][OFFSET_BITS-1:0] list_write_offset,
  input  logic [SEG_SUBS-1:0][RETRY_BITS-1:0] list_write_retry,
  input  logic [SEG_SUBS-1:0][ENTRY_BITS-1:0] list_write_state,
  input  logic [SEG_SUBS-1:0] list_free,
  input  logic [SEG_SUBS-1:0][INDEX_BITS-1:0] list_free_index,
  input  logic [SEG_SUBS-1:0][SN_BITS-1:0] agg_first_sn,
  input  logic [SEG_SUBS-1:0] unpack,

  // Slot list view
  output logic [SEG_SUBS-1:0][AGG_MAX-1:0] rearm_mask,
  output logic [SEG_SUBS-1:0][AGG_MAX-1:0][SLOT_BITS-1:0] list_slot,
  output logic [SEG_SUBS-1:0][AGG_MAX-1:0][RETRY_BITS-1:0] list_retry,
  output logic [SEG_SUBS-1:0][AGG_MAX-1:0] list_retried,
  output logic [SEG_SUBS-1:0] report_pending,
  output logic [SEG_SUBS-1:0][AGG_MAX-1:0] listed_mask,
  output logic [SEG_SUBS-1:0] oldest_valid,
  output logic [SEG_SUBS-1:0][SLOT_BITS-1:0] oldest_slot,

  // Exchanges in flight
  input  logic [SEG_SUBS-1:0] in_flight,
  input  logic [SEG_SUBS-1:0][STA_BITS-1:0] flight_station,
  input  logic [SEG_SUBS-1:0][1:0] flight_ac,
  input  logic [SEG_SUBS-1:0] timeout,
  output logic [SEG_SUBS-1:0] list_accept,
  output logic [SEG_SUBS-1:0] resolved,
  output logic [SEG_SUBS-1:0] resolved_success,

  // Retry list beats, already registered
  input  logic retry_valid,
  input  logic retry_first,
  input  logic [63:0] retry_data,

  // Releases and completions
  output logic release_valid,
  input  logic release_ready,
  output logic [STA_BITS-1:0] release_station,
  output logic [SN_BITS-1:0] release_sn,
  output logic done_valid,
  output logic [STA_BITS-1:0] done_station,
  output logic done_acked
);

  // Slot lists
  logic [SEG_SUBS-1:0][AGG_MAX-1:0][ENTRY_BITS-1:0] entry_state;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0][OFFSET_BITS-1:0] entry_offset;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0][SLOT_BITS-1:0] entry_slot;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0][RETRY_BITS-1:0] entry_retry;

  assign list_slot = entry_slot;
  assign list_retry = entry_retry;

  // Summarize each list
  logic [SEG_SUBS-1:0][AGG_MAX-1:0] report_mask;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0] flight_mask;

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      for (int entry = 0; entry < AGG_MAX; entry++) begin
        rearm_mask[sub][entry] = entry_state[sub][entry] == ENTRY_REARM;
        listed_mask[sub][entry] = entry_state[sub][entry] != ENTRY_FREE;
        flight_mask[sub][entry] = entry_state[sub][entry] == ENTRY_FLIGHT;
        report_mask[sub][entry] = entry_state[sub][entry] == ENTRY_DROPPED;
      end
      oldest_valid[sub] = |listed_mask[sub];
      report_pending[sub] = |report_mask[sub];
    end
  end

  // Look at one list at a time
  // A retry list concerns one subchannel, so the distance from its window start to the aggregate's
  // first sequence number is taken once for the subchannel in view. While no retry list uses it, the
  // view serves the drop reports.
  logic header;
  logic beat;
  logic [1:0] header_sub;
  logic [SN_BITS-1:0] header_start;
  logic header_accept;

  assign header = retry_valid & retry_first;
  assign beat = retry_valid & ~retry_first;
  assign header_sub = retry_data[21:20];
  assign header_start = retry_data[19:8];
  assign header_accept = header & in_flight[header_sub] &
                         (flight_station[header_sub] == retry_data[STA_BITS-1:0]);

  always_comb begin
    list_accept = '0;
    list_accept[header_sub] = header_accept;
  end

  logic collecting;
  logic [1:0] collect_sub;
  logic [2:0] beat_count;
  logic [AGG_MAX-1:0] collect_acked;
  logic [1:0] pick_sub;
  logic view_busy;
  logic [1:0] view_sub;
  logic [AGG_MAX-1:0][OFFSET_BITS-1:0] view_offset;
  logic [SN_BITS-1:0] view_distance;

  assign view_busy = header | collecting;
  assign view_sub = header ? header_sub : (collecting ? collect_sub : pick_sub);
  assign view_offset = entry_offset[view_sub];
  assign view_distance = agg_first_sn[view_sub] - header_start;

  // Place each entry against the window start
  // The header records which beat holds each entry's bit. Every entry's position in the bitmap is
  // the distance plus its own offset, modulo 4096 like the sequence numbers themselves.
  logic [AGG_MAX-1:0] view_behind;
  logic [AGG_MAX-1:0] view_in_window;
  logic [AGG_MAX-1:0][1:0] view_beat;
  logic [AGG_MAX-1:0] collect_in_window;
  logic [AGG_MAX-1:0][1:0] collect_beat;
  logic [5:0] collect_shift;

  always_comb begin
    for (int entry = 0; entry < AGG_MAX; entry++) begin
      logic [SN_BITS-1:0] position;
      position = view_distance + SN_BITS'(view_offset[entry]);
      view_behind[entry] = position[SN_BITS-1];
      view_in_window[entry] = position < SN_BITS'(WINDOW);
      view_beat[entry] = position[7:6];
    end
  end

  logic collect_clk;

  clock_gate u_collect_gate (
    .clk(clk),
    .enable(header),
    .test_enable(scan_en),
    .gated_clk(collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_sub <= header_sub;
    collect_in_window <= view_in_window;
    collect_beat <= view_beat;
    collect_shift <= view_distance[5:0];
  end

  // Pick each entry's bit out of the current beat
  // Rotate the beat once by the low bits of the distance, so that each entry selects its bit with its
  // own offset and no entry needs a subtractor.
  logic [63:0] beat_rotated;
  logic [AGG_MAX-1:0] beat_acked;

  assign beat_rotated = 64'({retry_data, retry_data} >> collect_shift);

  always_comb begin
    for (int entry = 0; entry < AGG_MAX; entry++) begin
      beat_acked[entry] = collect_in_window[entry] & (collect_beat[entry] == beat_count[1:0]) &
                          beat_rotated[view_offset[entry][5:0]];
    end
  end

  // Collect the four bitmap beats, then ask for resolution
  // Only sent entries can be acknowledged, and the list in flight does not change, so the bitmap is
  // masked with the sent entries as it is taken.
  logic request_valid;
  logic [1:0] request_sub;
  logic [AGG_MAX-1:0] request_acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      beat_count <= '0;
      collect_acked <= '0;
      request_valid <= 1'b0;
      request_sub <= '0;
      request_acked <= '0;
    end else begin
      request_valid <= 1'b0;
      if (header) begin
        // A header that cuts a list short resolves the old one with the beats received
        if (collecting) begin
          request_valid <= 1'b1;
          request_sub <= collect_sub;
          request_acked <= collect_acked & flight_mask[collect_sub];
        end
        collecting <= header_accept;
        beat_count <= '0;
        collect_acked <= view_behind;
      end else if (beat && collecting) begin
        collect_acked <= collect_acked | beat_acked;
        beat_count <= beat_count + 1'b1;
        if (beat_count == 3'd3) begin
          collecting <= 1'b0;
          request_valid <= 1'b1;
          request_sub <= collect_sub;
          request_acked <= (collect_acked | beat_acked) & flight_mask[collect_sub];
        end
      end
    end
  end

  // Queue response timeouts
  logic [SEG_SUBS-1:0] timeout_pending;
  logic resolve_valid;
  logic [1:0] resolve_sub;
  logic [AGG_MAX-1:0] resolve_acked;
  logic resolve_success;
  logic [SEG_SUBS-1:0] timeout_taken;

  always_comb begin
    resolve_valid = 1'b0;
    resolve_sub = '0;
    resolve_acked = '0;
    resolve_success = 1'b0;
    timeout_taken = '0;
    if (request_valid) begin
      resolve_valid = 1'b1;
      resolve_sub = request_sub;
      resolve_acked = request_acked;
      resolve_success = 1'b1;
    end else begin
      for (int sub = SEG_SUBS - 1; sub >= 0; sub--) begin
        if (timeout_pending[sub]) begin
          resolve_valid = 1'b1;
          resolve_sub = 2'(sub);
          timeout_taken = '0;
          timeout_taken[sub] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_pending <= '0;
      resolved <= '0;
      resolved_success <= '0;
    end else begin
      timeout_pending <= (timeout_pending & ~timeout_taken) | timeout;
      resolved <= '0;
      resolved_success <= '0;
      if (resolve_valid) begin
        resolved[resolve_sub] <= 1'b1;
        resolved_success[resolve_sub] <= resolve_success;
      end
    end
  end

  // Work out the entries of the list being resolved
  // Only one list is resolved in a cycle, so its next states are computed once and loaded into that
  // list. Sent entries are freed when acknowledged, dropped when their retry count is already at the
  // limit, and re-armed otherwise. A re-armed entry keeps the count it was sent with and is marked as
  // retried, and the packer adds the mark when it packs the entry again.
  logic [AGG_MAX-1:0][ENTRY_BITS-1:0] resolve_state;
  logic [AGG_MAX-1:0][RETRY_BITS-1:0] resolve_retry;
  logic [AGG_MAX-1:0][ENTRY_BITS-1:0] resolve_state_next;
  logic [RETRY_BITS-1:0] resolve_limit;

  assign resolve_state = entry_state[resolve_sub];
  assign resolve_retry = entry_retry[resolve_sub];
  assign resolve_limit = retry_limit[flight_ac[resolve_sub]];

  always_comb begin
    for (int entry = 0; entry < AGG_MAX; entry++) begin
      resolve_state_next[entry] = resolve_state[entry];
      if (resolve_state[entry] == ENTRY_FLIGHT) begin
        if (resolve_acked[entry]) begin
          resolve_state_next[entry] = ENTRY_FREE;
        end else if (resolve_retry[entry] >= resolve_limit) begin
          resolve_state_next[entry] = ENTRY_DROPPED;
        end else begin
          resolve_state_next[entry] = ENTRY_REARM;
        end
      end
    end
  end

  // Count the acknowledged MPDUs of each resolution
  // Acknowledged entries leave the list at once and are reported from a count, one a cycle, under
  // the station of their aggregate. Drops keep their entry until the release is staged.
  logic [SEG_SUBS-1:0][COUNT_BITS:0] ack_count;
  logic [SEG_SUBS-1:0][STA_BITS-1:0] ack_station;
  logic [COUNT_BITS-1:0] resolve_acks;

  // Count the sent entries that the retry list found, since a timeout acknowledges nothing
  assign resolve_acks = request_valid ? COUNT_BITS'($countones(request_acked)) : '0;

  // Choose the next drop to report
  // The choice is registered in one cycle and carried out in the next, so a drop takes two cycles
  // and the next choice already sees the entry freed.
  logic staging_valid;
  logic [STA_BITS-1:0] staging_station;
  logic [SN_BITS-1:0] staging_sn;
  logic [1:0] report_turn;
  logic report_phase;
  logic pick_valid;
  logic [INDEX_BITS-1:0] pick_index;
  logic report_valid;
  logic [1:0] report_sub;

  always_comb begin
    report_valid = 1'b0;
    report_sub = '0;
    for (int step = SEG_SUBS - 1; step >= 0; step--) begin
      logic [1:0] sub;
      sub = report_turn + 2'(step);
      if (report_pending[sub]) begin
        report_valid = 1'b1;
        report_sub = sub;
      end
    end
  end

  // Find the first drop of the chosen list
  // verilator lint_off UNUSEDSIGNAL
  logic report_found;
  // verilator lint_on UNUSEDSIGNAL
  logic [INDEX_BITS-1:0] report_first;

  assign {report_found, report_first} = first_set(report_mask[report_sub]);

  logic report_now;

  assign report_now = pick_valid & report_phase & ~staging_valid & ~view_busy;

  // Choose the next acknowledgement count to report
  logic [1:0] ack_turn;
  logic ack_valid;
  logic [1:0] ack_sub;

  always_comb begin
    ack_valid = 1'b0;
    ack_sub = '0;
    for (int step = SEG_SUBS - 1; step >= 0; step--) begin
      logic [1:0] sub;
      sub = ack_turn + 2'(step);
      if (ack_count[sub] != '0) begin
        ack_valid = 1'b1;
        ack_sub = sub;
      end
    end
  end

  logic ack_now;

  assign ack_now = ack_valid & ~report_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_turn <= '0;
      report_phase <= 1'b0;
      pick_valid <= 1'b0;
      pick_sub <= '0;
      pick_index <= '0;
      ack_turn <= '0;
      ack_count <= '0;
      ack_station <= '0;
      done_valid <= 1'b0;
      done_station <= '0;
      done_acked <= 1'b0;
    end else begin
      report_phase <= ~report_phase;
      if (!report_phase) begin
        pick_valid <= report_valid;
        pick_sub <= report_sub;
        pick_index <= report_first;
      end else begin
        pick_valid <= 1'b0;
      end
      done_valid <= report_now | ack_now;
      if (report_now) begin
        report_turn <= pick_sub + 1'b1;
        done_station <= flight_station[pick_sub];
        done_acked <= 1'b0;
      end else if (ack_now) begin
        ack_turn <= ack_sub + 1'b1;
        done_station <= ack_station[ack_sub];
        done_acked <= 1'b1;
      end
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        if (resolve_valid && resolve_sub == 2'(sub)) begin
          ack_count[sub] <= ack_count[sub] - (COUNT_BITS + 1)'(ack_now && ack_sub == 2'(sub)) +
                            (COUNT_BITS + 1)'(resolve_acks);
          ack_station[sub] <= flight_station[sub];
        end else if (ack_now && ack_sub == 2'(sub)) begin
          ack_count[sub] <= ack_count[sub] - 1'b1;
        end
      end
    end
  end

  // Hand releases over through a staging register
  // release_ready only enables these registers, so the port keeps a plain valid/ready transfer.
  logic staging_taken;

  assign staging_taken = staging_valid & (~release_valid | release_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
      staging_station <= '0;
      staging_sn <= '0;
      release_valid <= 1'b0;
      release_station <= '0;
      release_sn <= '0;
    end else begin
      if (report_now) begin
        staging_valid <= 1'b1;
        staging_station <= flight_station[pick_sub];
        staging_sn <= agg_first_sn[pick_sub] + SN_BITS'(view_offset[pick_index]);
      end else if (staging_taken) begin
        staging_valid <= 1'b0;
      end
      if (!release_valid || release_ready) begin
        release_valid <= staging_valid;
        release_station <= staging_station;
        release_sn <= staging_sn;
      end
    end
  end

  // Decode the entry of the drop being reported
  logic [AGG_MAX-1:0] pick_entry;

  always_comb begin
    pick_entry = '0;
    pick_entry[pick_index] = 1'b1;
  end

  // Update the slot lists
  for (genvar sub = 0; sub < SEG_SUBS; sub++) begin : g_list
    logic resolving;
    logic reporting;
    logic list_clk;
    logic [AGG_MAX-1:0][ENTRY_BITS-1:0] state_bank;
    logic [AGG_MAX-1:0][SLOT_BITS-1:0] slot_bank;
    logic [AGG_MAX-1:0][OFFSET_BITS-1:0] offset_bank;
    logic [AGG_MAX-1:0][RETRY_BITS-1:0] retry_bank;
    logic [AGG_MAX-1:0] retried_bank;

    assign resolving = resolve_valid && resolve_sub == 2'(sub);
    assign reporting = report_now && pick_sub == 2'(sub);
    assign entry_state[sub] = state_bank;
    assign entry_slot[sub] = slot_bank;
    assign entry_offset[sub] = offset_bank;
    assign entry_retry[sub] = retry_bank;
    assign list_retried[sub] = retried_bank;

    clock_gate u_list_gate (
      .clk(clk),
      .enable(list_write[sub] | list_free[sub] | unpack[sub] | resolving | reporting | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(list_clk)
    );

    always_ff @(posedge list_clk) begin
      for (int entry = 0; entry < AGG_MAX; entry++) begin
        if (!rst_n) begin
          state_bank[entry] <= ENTRY_FREE;
        end else if (resolving) begin
          state_bank[entry] <= resolve_state_next[entry];
          // Hold the mark of an entry that was not sent, such as one re-armed by an earlier exchange
          if (resolve_state[entry] == ENTRY_FLIGHT) begin
            retried_bank[entry] <= resolve_state_next[entry] == ENTRY_REARM;
          end
        end else begin
          if (unpack[sub] && state_bank[entry] == ENTRY_FLIGHT) begin
            state_bank[entry] <= ENTRY_REARM;
          end
          if (reporting && pick_entry[entry]) begin
            state_bank[entry] <= ENTRY_FREE;
          end
          if (list_free[sub] && list_free_index[sub] == INDEX_BITS'(entry)) begin
            state_bank[entry] <= ENTRY_FREE;
          end
          if (list_write[sub] && list_write_index[sub] == INDEX_BITS'(entry)) begin
            state_bank[entry] <= list_write_state[sub];
            retried_bank[entry] <= 1'b0;
          end
        end
      end
    end

    // Load slot, offset and retry count through a clock gate of their own entry
    for (genvar entry = 0; entry < AGG_MAX; entry++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(list_write[sub] && list_write_index[sub] == INDEX_BITS'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [SLOT_BITS-1:0] slot_value;
      logic [OFFSET_BITS-1:0] offset_value;
      logic [RETRY_BITS-1:0] retry_value;

      always_ff @(posedge entry_clk) begin
        slot_value <= list_write_slot[sub];
        offset_value <= list_write_offset[sub];
        retry_value <= list_write_retry[sub];
      end

      assign slot_bank[entry] = slot_value;
      assign offset_bank[entry] = offset_value;
      assign retry_bank[entry] = retry_value;
    end
  end

  // Hold the ring at the slot that opened the last aggregate
  // An aggregate opens with the oldest MPDU of its ring still listed, at index 0, so that slot bounds
  // every listed slot until the next opening. Acknowledged slots ahead of a re-armed one therefore
  // retire only when the next aggregate opens or the list empties. A list becomes nonempty only by a
  // write at index 0, so the register needs no reset.
  always_ff @(posedge clk) begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      if (list_write[sub] && list_write_index[sub] == '0) begin
        oldest_slot[sub] <= list_write_slot[sub];
      end
    end
  end

  // Checks start at the first reset, since gate-level runs begin from a random state
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the list rules
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        if (list_write[sub]) begin
          assert (entry_state[sub][list_write_index[sub]] == ENTRY_FREE ||
                  (list_free[sub] == 1'b0 && entry_state[sub][list_write_index[sub]] == ENTRY_REARM))
            else $error("slot list entry overwritten");
        end
        if (list_write[sub] && (list_write_index[sub] == '0 || list_write_state[sub] == ENTRY_DROPPED)) begin
          assert (((flight_mask[sub] | report_mask[sub]) & ~(AGG_MAX'(1) << list_write_index[sub])) == '0)
            else $error("first sequence number of subchannel %0d moved under sent or dropped entries", sub);
          assert (list_write_offset[sub] == '0) else $error("aggregate opened at a nonzero offset");
        end
        for (int entry = 0; entry < AGG_MAX; entry++) begin
          if (flight_mask[sub][entry]) begin
            assert (!list_retried[sub][entry]) else $error("sent entry %0d of list %0d marked as retried", entry, sub);
          end
          if (rearm_mask[sub][entry] && list_retried[sub][entry]) begin
            assert (entry_retry[sub][entry] != '1)
              else $error("retry count of entry %0d of list %0d overflows", entry, sub);
          end
        end
        if (unpack[sub]) begin
          assert (!list_write[sub] && !list_free[sub] && !in_flight[sub] && !(resolve_valid && resolve_sub == 2'(sub)) &&
                  !(report_now && pick_sub == 2'(sub)))
            else $error("slot list of subchannel %0d unpacked while it changes", sub);
        end
        if (resolve_valid && resolve_sub == 2'(sub)) begin
          assert (!list_write[sub] && !list_free[sub]) else $error("slot list written while resolving");
          assert (!(report_now && pick_sub == 2'(sub))) else $error("completion reported while resolving");
          assert (ack_count[sub] == '0 || ack_station[sub] == flight_station[sub])
            else $error("acknowledgements of two stations pending on one subchannel");
        end
      end
    end
  end

endmodule
