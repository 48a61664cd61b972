// Segment engine: four subchannels of one 80 MHz segment
module segment_engine
  import dso_pkg::*;
#(
  parameter int PACKER_LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] segment_index,

  // Scan
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SEG_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SEG_SCAN_CHAINS-1:0] scan_out,

  // Configuration and time base
  input  logic [AC_COUNT-1:0][AC_CFG_BITS-1:0] cfg_ac,
  input  logic [TIMING_CFG_BITS-1:0] cfg_timing,
  input  logic [SEG_SUBS-1:0] cfg_sub_enable,
  input  logic tick_us,

  // Carrier sense and NAV
  input  logic [SEG_SUBS-1:0] cca_busy,
  input  logic nav_valid,
  input  logic [SEG_SUBS-1:0] nav_mask,
  input  logic [15:0] nav_us,

  // Neighbour exchange
  output logic [NBR_BITS-1:0] nbr_out,
  input  logic [NBR_BITS-1:0] nbr_lower_in,
  input  logic [NBR_BITS-1:0] nbr_upper_in,

  // Descriptor writes and move markers from the router
  input  logic dwr_valid,
  input  logic dwr_marker,
  input  logic [1:0] dwr_sub,
  input  logic [DESC_BITS-1:0] dwr_data,
  output logic [SEG_SUBS-1:0] ring_full,
  output logic [SEG_SUBS-1:0] marker_drained,

  // Station holds from the assignment unit
  input  logic [SEG_SUBS-1:0] hold_active,
  input  logic [SEG_SUBS-1:0][STA_BITS-1:0] hold_station,

  // TXOP requests and grants
  output logic [SEG_SUBS-1:0] txop_request,
  output logic [SEG_SUBS-1:0][1:0] txop_ac,
  output logic [SEG_SUBS-1:0][1:0] txop_width,
  input  logic grant_valid,
  input  logic [SEG_SUBS-1:0] grant_own,
  input  logic [SEG_SUBS-1:0] grant_lent,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0] grant_ac,
  // verilator lint_on UNUSEDSIGNAL
  output logic total_valid,
  output logic [SEG_SUBS-1:0][SYM_BITS-1:0] total_symbols,
  input  logic end_valid,
  input  logic [SYM_BITS-1:0] end_symbols,
  input  logic [SEG_SUBS-1:0] end_member,

  // Transmit commands
  output logic [SEG_SUBS-1:0] tx_valid,
  output logic [SEG_SUBS-1:0][TX_CMD_BITS-1:0] tx_cmd,

  // Retry lists in, releases and completions out
  input  logic retry_valid,
  input  logic retry_first,
  input  logic [63:0] retry_data,
  output logic release_valid,
  input  logic release_ready,
  output logic [STA_BITS-1:0] release_station,
  output logic [SN_BITS-1:0] release_sn,
  output logic done_valid,
  output logic [STA_BITS-1:0] done_station,
  output logic done_acked,

  // Packing activity for the performance counters
  output logic [SEG_SUBS-1:0] building,
  output logic [2:0] packed_count
);

  import seg_pkg::*;

  // Register the reset for the logic behind the input flops
  // The reset port arrives late in the cycle and fans out to every register, so only the input
  // flops take it directly. Everything else leaves reset one cycle after them.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Capture the router, hold, grant, end and retry inputs
  logic dwr_valid_q;
  logic dwr_marker_q;
  logic [1:0] dwr_sub_q;
  logic [DESC_BITS-1:0] dwr_data_q;
  logic [SEG_SUBS-1:0] hold_active_q;
  logic [SEG_SUBS-1:0][STA_BITS-1:0] hold_station_q;
  logic grant_valid_q;
  logic [SEG_SUBS-1:0] grant_own_q;
  logic [SEG_SUBS-1:0] grant_lent_q;
  logic end_valid_q;
  logic [SYM_BITS-1:0] end_symbols_q;
  logic [SEG_SUBS-1:0] end_member_q;
  logic retry_valid_q;
  logic retry_first_q;
  logic [63:0] retry_data_q;
  logic tick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwr_valid_q <= 1'b0;
      dwr_marker_q <= 1'b0;
      dwr_sub_q <= '0;
      hold_active_q <= '0;
      hold_station_q <= '0;
      grant_valid_q <= 1'b0;
      grant_own_q <= '0;
      grant_lent_q <= '0;
      end_valid_q <= 1'b0;
      end_symbols_q <= '0;
      end_member_q <= '0;
      retry_valid_q <= 1'b0;
      retry_first_q <= 1'b0;
      tick_q <= 1'b0;
    end else begin
      dwr_valid_q <= dwr_valid;
      dwr_marker_q <= dwr_marker;
      dwr_sub_q <= dwr_sub;
      hold_active_q <= hold_active;
      hold_station_q <= hold_station;
      grant_valid_q <= grant_valid;
      grant_own_q <= grant_own;
      grant_lent_q <= grant_lent;
      end_valid_q <= end_valid;
      if (end_valid) begin
        end_symbols_q <= end_symbols;
      end
      end_member_q <= end_member;
      retry_valid_q <= retry_valid;
      retry_first_q <= retry_first;
      tick_q <= tick_us;
    end
  end

  // Gate the wide data inputs to the cycles that carry them
  logic dwr_clk;
  logic retry_clk;

  clock_gate u_dwr_gate (
    .clk(clk),
    .enable(dwr_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(dwr_clk)
  );

  clock_gate u_retry_gate (
    .clk(clk),
    .enable(retry_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(retry_clk)
  );

  always_ff @(posedge dwr_clk) begin
    if (!rst_n) begin
      dwr_data_q <= '0;
    end else begin
      dwr_data_q <= dwr_data;
    end
  end

  always_ff @(posedge retry_clk) begin
    if (!rst_n) begin
      retry_data_q <= '0;
    end else begin
      retry_data_q <= retry_data;
    end
  end

  // Capture the limits that packing and retries use
  logic [AC_COUNT-1:0][SYM_BITS-1:0] limit_field;
  logic [AC_COUNT-1:0][RETRY_BITS-1:0] retry_limit;
  logic [7:0] response_timeout;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      limit_field <= '0;
      retry_limit <= '0;
      response_timeout <= '0;
    end else begin
      for (int ac = 0; ac < AC_COUNT; ac++) begin
        limit_field[ac] <= cfg_ac[ac][C_TXOP_LIMIT +: SYM_BITS];
        retry_limit[ac] <= cfg_ac[ac][C_RETRY_LIMIT +: RETRY_BITS];
      end
      response_timeout <= cfg_timing[T_RESP_TIMEOUT +: 8];
    end
  end

  // Read a TXOP limit of zero, or above the longest PPDU, as the longest PPDU
  logic [AC_COUNT-1:0][SYM_BITS-1:0] limit_next;
  logic [AC_COUNT-1:0][SYM_BITS-1:0] limit_symbols;
  logic limit_changed;

  always_comb begin
    for (int ac = 0; ac < AC_COUNT; ac++) begin
      if (limit_field[ac] == '0 || limit_field[ac] > SYM_BITS'(LONG_PPDU_SYMBOLS)) begin
        limit_next[ac] = SYM_BITS'(LONG_PPDU_SYMBOLS);
      end else begin
        limit_next[ac] = limit_field[ac];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      limit_symbols <= {AC_COUNT{SYM_BITS'(LONG_PPDU_SYMBOLS)}};
      limit_changed <= 1'b0;
    end else begin
      limit_symbols <= limit_next;
      limit_changed <= limit_next != limit_symbols;
    end
  end

  // Descriptor rings
  logic [SEG_SUBS-1:0] ring_write;
  logic [SEG_SUBS-1:0] ring_read;
  logic [SEG_SUBS-1:0][SLOT_BITS-1:0] ring_read_slot;
  logic [SEG_SUBS-1:0][DESC_BITS-1:0] ring_data;
  logic [SEG_SUBS-1:0] ring_retire;
  logic [SEG_SUBS-1:0][SLOT_BITS:0] ring_head;
  logic [SEG_SUBS-1:0][SLOT_BITS:0] ring_tail;
  logic [SEG_SUBS-1:0][SLOT_BITS:0] listed_commit;

  always_comb begin
    ring_write = '0;
    ring_write[dwr_sub_q] = dwr_valid_q & ~dwr_marker_q;
  end

  for (genvar sub = 0; sub < SEG_SUBS; sub++) begin : g_ring
    seg_ring u_ring (
      .clk(clk),
      .rst_n(local_rst_n),
      .scan_en(scan_en),
      .write_valid(ring_write[sub]),
      .write_data(dwr_data_q),
      .read_valid(ring_read[sub]),
      .read_slot(ring_read_slot[sub]),
      .read_data(ring_data[sub]),
      .retire(ring_retire[sub]),
      .head(ring_head[sub]),
      .tail(ring_tail[sub]),
      .full(ring_full[sub])
    );
  end

  // Retire ring entries up to the oldest slot still listed
  logic [SEG_SUBS-1:0][AGG_MAX-1:0] listed_mask;
  logic [SEG_SUBS-1:0] oldest_valid;
  logic [SEG_SUBS-1:0][SLOT_BITS-1:0] oldest_slot;

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      ring_retire[sub] = (ring_head[sub] != listed_commit[sub]) &
                         ~(oldest_valid[sub] & (oldest_slot[sub] == ring_head[sub][SLOT_BITS-1:0]));
    end
  end

  // Track the move marker
  logic marker_active;
  logic [1:0] marker_sub;
  logic [SLOT_BITS:0] marker_slot;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      marker_active <= 1'b0;
      marker_sub <= '0;
      marker_slot <= '0;
      marker_drained <= '0;
    end else begin
      marker_drained <= '0;
      if (dwr_valid_q && dwr_marker_q) begin
        marker_active <= 1'b1;
        marker_sub <= dwr_sub_q;
        marker_slot <= ring_tail[dwr_sub_q];
      end else if (marker_active && ring_head[marker_sub] == marker_slot) begin
        marker_active <= 1'b0;
        marker_drained[marker_sub] <= 1'b1;
      end
    end
  end

  // Packer
  logic [SEG_SUBS-1:0] pack_enable;
  logic [SEG_SUBS-1:0] seal;
  logic [SEG_SUBS-1:0] resolved;
  logic [SEG_SUBS-1:0] resolved_success;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0] rearm_mask;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0][SLOT_BITS-1:0] list_slot;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0][RETRY_BITS-1:0] list_retry;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0] list_retried;
  logic [SEG_SUBS-1:0] report_pending;
  logic [SEG_SUBS-1:0] list_write;
  logic [SEG_SUBS-1:0][INDEX_BITS-1:0] list_write_index;
  logic [SEG_SUBS-1:0][SLOT_BITS-1:0] list_write_slot;
  logic [SEG_SUBS-1:0][OFFSET_BITS-1:0] list_write_offset;
  logic [SEG_SUBS-1:0][SN_BITS-1:0] agg_first_sn;
  logic [SEG_SUBS-1:0][RETRY_BITS-1:0] list_write_retry;
  logic [SEG_SUBS-1:0][ENTRY_BITS-1:0] list_write_state;
  logic [SEG_SUBS-1:0] list_free;
  logic [SEG_SUBS-1:0][INDEX_BITS-1:0] list_free_index;
  logic [SEG_SUBS-1:0][COUNT_BITS-1:0] agg_count;
  logic [SEG_SUBS-1:0][USED_BITS-1:0] agg_total;
  logic [SEG_SUBS-1:0][STA_BITS-1:0] agg_station;
  logic [SEG_SUBS-1:0][MCS_BITS-1:0] agg_mcs;
  logic [SEG_SUBS-1:0][1:0] agg_width;
  logic [SEG_SUBS-1:0][1:0] agg_nss;
  logic [SEG_SUBS-1:0][1:0] agg_ac;
  logic [SEG_SUBS-1:0][NDBPS_BITS-1:0] agg_ndbps;
  logic [SEG_SUBS-1:0][QUOTIENT_BITS-1:0] agg_symbols;
  logic [SEG_SUBS-1:0] agg_settled;
  logic [SEG_SUBS-1:0] agg_closed;
  logic [SEG_SUBS-1:0] agg_over_limit;
  logic [SEG_SUBS-1:0] unpack;

  seg_packer #(
    .PACKER_LANES(PACKER_LANES)
  ) u_packer (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .limit_symbols(limit_symbols),
    .limit_changed(limit_changed),
    .hold_active(hold_active_q),
    .hold_station(hold_station_q),
    .pack_enable(pack_enable),
    .seal(seal),
    .new_aggregate(resolved),
    .unpack(unpack),
    .ring_write(ring_write),
    .ring_tail(ring_tail),
    .ring_data(ring_data),
    .ring_read(ring_read),
    .ring_read_slot(ring_read_slot),
    .listed_commit(listed_commit),
    .rearm_mask(rearm_mask),
    .list_slot(list_slot),
    .list_retry(list_retry),
    .list_retried(list_retried),
    .report_pending(report_pending),
    .list_write(list_write),
    .list_write_index(list_write_index),
    .list_write_slot(list_write_slot),
    .list_write_offset(list_write_offset),
    .list_write_retry(list_write_retry),
    .list_write_state(list_write_state),
    .list_free(list_free),
    .list_free_index(list_free_index),
    .agg_count(agg_count),
    .agg_total(agg_total),
    .agg_station(agg_station),
    .agg_first_sn(agg_first_sn),
    .agg_mcs(agg_mcs),
    .agg_width(agg_width),
    .agg_nss(agg_nss),
    .agg_ac(agg_ac),
    .agg_ndbps(agg_ndbps),
    .agg_symbols(agg_symbols),
    .agg_settled(agg_settled),
    .agg_closed(agg_closed),
    .agg_over_limit(agg_over_limit),
    .building(building),
    .packed_count(packed_count)
  );

  // Exchange control
  logic [SEG_SUBS-1:0] agg_nonempty;
  logic [SEG_SUBS-1:0] busy;
  logic [SEG_SUBS-1:0] in_flight;
  logic [SEG_SUBS-1:0] pad_start;
  logic [SEG_SUBS-1:0] timeout;
  logic [SEG_SUBS-1:0] list_accept;
  logic [SEG_SUBS-1:0] recent_request;
  logic [SEG_SUBS-1:0][1:0] exchange_ac;

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      agg_nonempty[sub] = agg_count[sub] != '0;
    end
  end

  seg_txop u_txop (
    .clk(clk),
    .rst_n(local_rst_n),
    .tick(tick_q),
    .response_timeout(response_timeout),
    .grant_valid(grant_valid_q),
    .grant_own(grant_own_q),
    .grant_lent(grant_lent_q),
    .end_valid(end_valid_q),
    .end_symbols(end_symbols_q),
    .end_member(end_member_q),
    .recent_request(recent_request),
    .agg_nonempty(agg_nonempty),
    .agg_settled(agg_settled),
    .agg_width(agg_width),
    .agg_ac(agg_ac),
    .agg_symbols(agg_symbols),
    .command_sent(tx_valid),
    .list_accept(list_accept),
    .resolved(resolved),
    .pack_enable(pack_enable),
    .busy(busy),
    .in_flight(in_flight),
    .pad_start(pad_start),
    .timeout(timeout),
    .exchange_ac(exchange_ac),
    .total_valid(total_valid),
    .total_symbols(total_symbols)
  );

  // Padding and transmit commands
  seg_pad u_pad (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .start(pad_start),
    .end_symbols(end_symbols_q),
    .agg_count(agg_count),
    .agg_total(agg_total),
    .agg_station(agg_station),
    .agg_mcs(agg_mcs),
    .agg_width(agg_width),
    .agg_nss(agg_nss),
    .agg_ndbps(agg_ndbps),
    .tx_valid(tx_valid),
    .tx_cmd(tx_cmd)
  );

  // Retry unit
  seg_retry u_retry (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .retry_limit(retry_limit),
    .list_write(list_write),
    .list_write_index(list_write_index),
    .list_write_slot(list_write_slot),
    .list_write_offset(list_write_offset),
    .list_write_retry(list_write_retry),
    .list_write_state(list_write_state),
    .list_free(list_free),
    .list_free_index(list_free_index),
    .agg_first_sn(agg_first_sn),
    .unpack(unpack),
    .rearm_mask(rearm_mask),
    .list_slot(list_slot),
    .list_retry(list_retry),
    .list_retried(list_retried),
    .report_pending(report_pending),
    .listed_mask(listed_mask),
    .oldest_valid(oldest_valid),
    .oldest_slot(oldest_slot),
    .in_flight(in_flight),
    .flight_station(agg_station),
    .flight_ac(exchange_ac),
    .timeout(timeout),
    .list_accept(list_accept),
    .resolved(resolved),
    .resolved_success(resolved_success),
    .retry_valid(retry_valid_q),
    .retry_first(retry_first_q),
    .retry_data(retry_data_q),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_station(release_station),
    .release_sn(release_sn),
    .done_valid(done_valid),
    .done_station(done_station),
    .done_acked(done_acked)
  );

  // Offer an aggregate once its symbol total has settled and it is closed, caught up with its ring, or sealed
  logic [SEG_SUBS-1:0] agg_ready;
  logic [SEG_SUBS-1:0] backoff_request;
  logic [SEG_SUBS-1:0][1:0] backoff_ac;
  logic [SEG_SUBS-1:0][1:0] backoff_width;
  logic [SEG_SUBS-1:0][2:0] seal_hold;

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      logic caught_up;
      caught_up = ~(|rearm_mask[sub]) & (listed_commit[sub] == ring_tail[sub]);
      seal[sub] = backoff_request[sub] | (seal_hold[sub] != '0);
      agg_ready[sub] = agg_nonempty[sub] & ~busy[sub] & agg_settled[sub] & ~agg_over_limit[sub] &
                       (agg_closed[sub] | caught_up | seal[sub]);
    end
  end

  // Unpack an aggregate that a lowered TXOP limit has left too long
  // Its MPDUs return to the slot list as re-armed, with their retry counts kept, and pack again under
  // the new limit. This waits until the subchannel is out of every exchange and its seal has fallen,
  // so that no grant can arrive for a request of the old aggregate.
  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      unpack[sub] = agg_over_limit[sub] & agg_nonempty[sub] & agg_settled[sub] & ~busy[sub] & ~seal[sub];
    end
  end

  // Keep an aggregate sealed a few cycles after its request falls
  // A grant can follow a request by several cycles, and the frozen total must have settled by then.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      seal_hold <= '0;
    end else begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        if (backoff_request[sub]) begin
          seal_hold[sub] <= '1;
        end else if (seal_hold[sub] != '0) begin
          seal_hold[sub] <= seal_hold[sub] - 1'b1;
        end
      end
    end
  end

  // Contention engine
  seg_backoff u_backoff (
    .clk(clk),
    .rst_n(local_rst_n),
    .segment_index(segment_index),
    .cfg_ac(cfg_ac),
    .cfg_timing(cfg_timing),
    .cfg_sub_enable(cfg_sub_enable),
    .tick_us(tick_us),
    .cca_busy(cca_busy),
    .nav_valid(nav_valid),
    .nav_mask(nav_mask),
    .nav_us(nav_us),
    .nbr_out(nbr_out),
    .nbr_lower_in(nbr_lower_in),
    .nbr_upper_in(nbr_upper_in),
    .agg_ready(agg_ready),
    .agg_ac(agg_ac),
    .agg_width(agg_width),
    .sub_busy(busy),
    .result_valid(resolved),
    .result_success(resolved_success),
    .result_ac(exchange_ac),
    .txop_request(backoff_request),
    .txop_ac(backoff_ac),
    .txop_width(backoff_width)
  );

  // Register the requests at the partition edge
  logic [2:0][SEG_SUBS-1:0] request_history;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      txop_request <= '0;
      txop_ac <= '0;
      txop_width <= '0;
      request_history <= '0;
    end else begin
      txop_request <= backoff_request;
      txop_ac <= backoff_ac;
      txop_width <= backoff_width;
      request_history <= {request_history[1:0], txop_request};
    end
  end

  // Mark the subchannels whose request the coordinator can have granted
  assign recent_request = txop_request | request_history[0] | request_history[1] | request_history[2];

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Checks start at the first reset, since gate-level runs begin from a random state
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check that no listed slot retires from its ring
  always_ff @(posedge clk) begin
    if (checks_on && local_rst_n) begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        for (int entry = 0; entry < AGG_MAX; entry++) begin
          if (ring_retire[sub] && listed_mask[sub][entry]) begin
            assert (list_slot[sub][entry] != ring_head[sub][SLOT_BITS-1:0])
              else $error("ring %0d retired slot %0d of list entry %0d", sub, list_slot[sub][entry], entry);
          end
        end
      end
    end
  end

endmodule
