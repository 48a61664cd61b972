// Segment unit assertion check
module segment_assert_tb;

  import dso_pkg::*;
  import seg_pkg::*;

  localparam int AC_BK = 0;
  localparam int AC_BE = 1;
  localparam int AC_VI = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  logic [AC_COUNT-1:0][RETRY_BITS-1:0] retry_limit = '0;
  logic [SEG_SUBS-1:0] list_write = '0;
  logic [SEG_SUBS-1:0][INDEX_BITS-1:0] list_write_index = '0;
  logic [SEG_SUBS-1:0][SLOT_BITS-1:0] list_write_slot = '0;
  logic [SEG_SUBS-1:0][OFFSET_BITS-1:0] list_write_offset = '0;
  logic [SEG_SUBS-1:0][RETRY_BITS-1:0] list_write_retry = '0;
  logic [SEG_SUBS-1:0][ENTRY_BITS-1:0] list_write_state = '0;
  logic [SEG_SUBS-1:0] list_free = '0;
  logic [SEG_SUBS-1:0][INDEX_BITS-1:0] list_free_index = '0;
  logic [SEG_SUBS-1:0][SN_BITS-1:0] agg_first_sn = '0;
  logic [SEG_SUBS-1:0] unpack = '0;
  logic [SEG_SUBS-1:0] in_flight = '0;
  logic [SEG_SUBS-1:0][STA_BITS-1:0] flight_station = '0;
  logic [SEG_SUBS-1:0][1:0] flight_ac = '0;
  logic [SEG_SUBS-1:0] timeout = '0;
  logic retry_valid = 1'b0;
  logic retry_first = 1'b0;
  logic [63:0] retry_data = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [SEG_SUBS-1:0][AGG_MAX-1:0] rearm_mask;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0][SLOT_BITS-1:0] list_slot;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0][RETRY_BITS-1:0] list_retry;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0] list_retried;
  logic [SEG_SUBS-1:0] report_pending;
  logic [SEG_SUBS-1:0][AGG_MAX-1:0] listed_mask;
  logic [SEG_SUBS-1:0] oldest_valid;
  logic [SEG_SUBS-1:0][SLOT_BITS-1:0] oldest_slot;
  logic [SEG_SUBS-1:0] list_accept;
  logic [SEG_SUBS-1:0] resolved;
  logic [SEG_SUBS-1:0] resolved_success;
  logic release_valid;
  logic [STA_BITS-1:0] release_station;
  logic [SN_BITS-1:0] release_sn;
  logic done_valid;
  logic [STA_BITS-1:0] done_station;
  logic done_acked;
  // verilator lint_on UNUSEDSIGNAL

  seg_retry dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .flight_station(flight_station),
    .flight_ac(flight_ac),
    .timeout(timeout),
    .list_accept(list_accept),
    .resolved(resolved),
    .resolved_success(resolved_success),
    .retry_valid(retry_valid),
    .retry_first(retry_first),
    .retry_data(retry_data),
    .release_valid(release_valid),
    .release_ready(1'b1),
    .release_station(release_station),
    .release_sn(release_sn),
    .done_valid(done_valid),
    .done_station(done_station),
    .done_acked(done_acked)
  );

  // Ring of one subchannel
  logic ring_write = 1'b0;
  logic ring_retire = 1'b0;
  // verilator lint_off UNUSEDSIGNAL
  logic [DESC_BITS-1:0] ring_read_data;
  logic [SLOT_BITS:0] ring_head;
  logic [SLOT_BITS:0] ring_tail;
  // verilator lint_on UNUSEDSIGNAL
  logic ring_full;

  seg_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_valid(ring_write),
    .write_data(64'h1234),
    .read_valid(1'b0),
    .read_slot('0),
    .read_data(ring_read_data),
    .retire(ring_retire),
    .head(ring_head),
    .tail(ring_tail),
    .full(ring_full)
  );

  // Padding unit, with a 1,000-bit aggregate at 117 bits a symbol on every subchannel
  logic [SEG_SUBS-1:0] pad_start = '0;
  logic [SYM_BITS-1:0] pad_end = '0;
  // verilator lint_off UNUSEDSIGNAL
  logic [SEG_SUBS-1:0] pad_tx_valid;
  logic [SEG_SUBS-1:0][TX_CMD_BITS-1:0] pad_tx_cmd;
  // verilator lint_on UNUSEDSIGNAL

  seg_pad u_pad (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(pad_start),
    .end_symbols(pad_end),
    .agg_count({SEG_SUBS{COUNT_BITS'(1)}}),
    .agg_total({SEG_SUBS{USED_BITS'(1000)}}),
    .agg_station('0),
    .agg_mcs('0),
    .agg_width('0),
    .agg_nss('0),
    .agg_ndbps({SEG_SUBS{NDBPS_BITS'(117)}}),
    .tx_valid(pad_tx_valid),
    .tx_cmd(pad_tx_cmd)
  );

  // A turning lane of two and a fixed lane of four, each issuing for subchannel 0
  logic [1:0] lane_issue = '0;
  logic [1:0] lane_hold = '0;
  logic [1:0] lane_room;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // verilator lint_off UNUSEDSIGNAL
    logic decide_valid;
    logic [1:0] decide_sub;
    logic decide_rearm;
    logic [INDEX_BITS-1:0] decide_index;
    logic [SLOT_BITS-1:0] decide_slot;
    logic [RETRY_BITS-1:0] decide_retry;
    logic [STA_BITS-1:0] decide_station;
    logic [SN_BITS-1:0] decide_sn;
    logic [MCS_BITS-1:0] decide_mcs;
    logic [1:0] decide_width;
    logic [1:0] decide_nss;
    logic [1:0] decide_ac;
    logic [WORD_BITS-1:0] decide_words;
    logic signed [SLACK_BITS-1:0] decide_slack;
    logic [NDBPS_BITS-1:0] decide_ndbps;
    logic [RECIP_BITS-1:0] decide_recip;
    logic [SHIFT_BITS-1:0] decide_shift;
    // verilator lint_on UNUSEDSIGNAL

    seg_lane #(
      .ROTATE(lane == 0),
      .LANES((lane == 0) ? 2 : 4),
      .HOME_SUB(0)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .issue_valid(lane_issue[lane]),
      .issue_sub(2'd0),
      .issue_rearm(1'b0),
      .issue_index('0),
      .issue_slot('0),
      .issue_retry('0),
      .issue_room(lane_room[lane]),
      .flush('0),
      .hold(lane_hold[lane]),
      .ring_data('0),
      .limit_symbols('0),
      .decide_valid(decide_valid),
      .decide_sub(decide_sub),
      .decide_rearm(decide_rearm),
      .decide_index(decide_index),
      .decide_slot(decide_slot),
      .decide_retry(decide_retry),
      .decide_station(decide_station),
      .decide_sn(decide_sn),
      .decide_mcs(decide_mcs),
      .decide_width(decide_width),
      .decide_nss(decide_nss),
      .decide_ac(decide_ac),
      .decide_words(decide_words),
      .decide_slack(decide_slack),
      .decide_ndbps(decide_ndbps),
      .decide_recip(decide_recip),
      .decide_shift(decide_shift)
    );
  end

  // Exchange control of the four subchannels, with a one-symbol aggregate waiting on subchannel 0
  logic txop_grant = 1'b0;
  logic txop_end = 1'b0;
  logic [SEG_SUBS-1:0] txop_settled = 4'b0001;
  logic [SEG_SUBS-1:0][1:0] txop_agg_ac = '0;
  logic [SEG_SUBS-1:0] txop_command_sent = '0;
  logic [SEG_SUBS-1:0] txop_list_accept = '0;
  logic [SEG_SUBS-1:0] txop_resolved = '0;
  // verilator lint_off UNUSEDSIGNAL
  logic [SEG_SUBS-1:0] txop_pack_enable;
  logic [SEG_SUBS-1:0] txop_busy;
  logic [SEG_SUBS-1:0] txop_in_flight;
  logic [SEG_SUBS-1:0] txop_pad_start;
  logic [SEG_SUBS-1:0] txop_timeout;
  logic [SEG_SUBS-1:0][1:0] txop_exchange_ac;
  logic txop_total_valid;
  logic [SEG_SUBS-1:0][SYM_BITS-1:0] txop_total_symbols;
  // verilator lint_on UNUSEDSIGNAL

  seg_txop u_txop (
    .clk(clk),
    .rst_n(rst_n),
    .tick(1'b0),
    .response_timeout(8'd20),
    .grant_valid(txop_grant),
    .grant_own(4'b0001),
    .grant_lent('0),
    .end_valid(txop_end),
    .end_symbols(SYM_BITS'(1)),
    .end_member(4'b0001),
    .recent_request(4'b0001),
    .agg_nonempty(4'b0001),
    .agg_settled(txop_settled),
    .agg_width('0),
    .agg_ac(txop_agg_ac),
    .agg_symbols({SEG_SUBS{QUOTIENT_BITS'(1)}}),
    .command_sent(txop_command_sent),
    .list_accept(txop_list_accept),
    .resolved(txop_resolved),
    .pack_enable(txop_pack_enable),
    .busy(txop_busy),
    .in_flight(txop_in_flight),
    .pad_start(txop_pad_start),
    .timeout(txop_timeout),
    .exchange_ac(txop_exchange_ac),
    .total_valid(txop_total_valid),
    .total_symbols(txop_total_symbols)
  );

  // Two-lane packer on rings that always hold one 100-byte BE descriptor of station 7
  logic [SEG_SUBS-1:0] pack_enable = '0;
  logic [SEG_SUBS-1:0] pack_new_aggregate = '0;
  logic [SEG_SUBS-1:0][SLOT_BITS:0] pack_ring_tail = '0;
  logic [DESC_BITS-1:0] pack_descriptor;
  logic [SEG_SUBS-1:0][COUNT_BITS-1:0] pack_agg_count;
  // verilator lint_off UNUSEDSIGNAL
  logic [SEG_SUBS-1:0] pack_ring_read;
  logic [SEG_SUBS-1:0][SLOT_BITS-1:0] pack_ring_read_slot;
  logic [SEG_SUBS-1:0][SLOT_BITS:0] pack_listed_commit;
  logic [SEG_SUBS-1:0] pack_list_write;
  logic [SEG_SUBS-1:0][INDEX_BITS-1:0] pack_list_write_index;
  logic [SEG_SUBS-1:0][SLOT_BITS-1:0] pack_list_write_slot;
  logic [SEG_SUBS-1:0][OFFSET_BITS-1:0] pack_list_write_offset;
  logic [SEG_SUBS-1:0][RETRY_BITS-1:0] pack_list_write_retry;
  logic [SEG_SUBS-1:0][ENTRY_BITS-1:0] pack_list_write_state;
  logic [SEG_SUBS-1:0] pack_list_free;
  logic [SEG_SUBS-1:0][INDEX_BITS-1:0] pack_list_free_index;
  logic [SEG_SUBS-1:0][USED_BITS-1:0] pack_agg_total;
  logic [SEG_SUBS-1:0][STA_BITS-1:0] pack_agg_station;
  logic [SEG_SUBS-1:0][SN_BITS-1:0] pack_agg_first_sn;
  logic [SEG_SUBS-1:0][MCS_BITS-1:0] pack_agg_mcs;
  logic [SEG_SUBS-1:0][1:0] pack_agg_width;
  logic [SEG_SUBS-1:0][1:0] pack_agg_nss;
  logic [SEG_SUBS-1:0][1:0] pack_agg_ac;
  logic [SEG_SUBS-1:0][NDBPS_BITS-1:0] pack_agg_ndbps;
  logic [SEG_SUBS-1:0][QUOTIENT_BITS-1:0] pack_agg_symbols;
  logic [SEG_SUBS-1:0] pack_agg_settled;
  logic [SEG_SUBS-1:0] pack_agg_closed;
  logic [SEG_SUBS-1:0] pack_agg_over_limit;
  logic [SEG_SUBS-1:0] pack_building;
  logic [2:0] pack_packed_count;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    pack_descriptor = '0;
    pack_descriptor[D_STATION +: STA_BITS] = STA_BITS'(7);
    pack_descriptor[D_SN +: SN_BITS] = SN_BITS'(40);
    pack_descriptor[D_LEN +: LEN_BITS] = LEN_BITS'(100);
  end

  seg_packer #(
    .PACKER_LANES(2)
  ) u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .limit_symbols({AC_COUNT{SYM_BITS'(400)}}),
    .limit_changed(1'b0),
    .hold_active('0),
    .hold_station('0),
    .pack_enable(pack_enable),
    .seal('0),
    .new_aggregate(pack_new_aggregate),
    .unpack('0),
    .ring_write('0),
    .ring_tail(pack_ring_tail),
    .ring_data({SEG_SUBS{pack_descriptor}}),
    .ring_read(pack_ring_read),
    .ring_read_slot(pack_ring_read_slot),
    .listed_commit(pack_listed_commit),
    .rearm_mask('0),
    .list_slot('0),
    .list_retry('0),
    .list_retried('0),
    .report_pending('0),
    .list_write(pack_list_write),
    .list_write_index(pack_list_write_index),
    .list_write_slot(pack_list_write_slot),
    .list_write_offset(pack_list_write_offset),
    .list_write_retry(pack_list_write_retry),
    .list_write_state(pack_list_write_state),
    .list_free(pack_list_free),
    .list_free_index(pack_list_free_index),
    .agg_count(pack_agg_count),
    .agg_total(pack_agg_total),
    .agg_station(pack_agg_station),
    .agg_first_sn(pack_agg_first_sn),
    .agg_mcs(pack_agg_mcs),
    .agg_width(pack_agg_width),
    .agg_nss(pack_agg_nss),
    .agg_ac(pack_agg_ac),
    .agg_ndbps(pack_agg_ndbps),
    .agg_symbols(pack_agg_symbols),
    .agg_settled(pack_agg_settled),
    .agg_closed(pack_agg_closed),
    .agg_over_limit(pack_agg_over_limit),
    .building(pack_building),
    .packed_count(pack_packed_count)
  );

  // Contention lane with an idle count that runs on every idle tick
  logic backoff_tick = 1'b0;
  logic [7:0] backoff_idle_count = '0;
  logic [7:0] backoff_aifs_last = '0;
  logic [3:0] backoff_slot_last = '0;
  logic backoff_zero_elapsed;
  // verilator lint_off UNUSEDSIGNAL
  logic backoff_ready;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff_idle_count <= '0;
    end else if (backoff_tick && backoff_idle_count != '1) begin
      backoff_idle_count <= backoff_idle_count + 8'd1;
    end
  end

  seg_backoff_lane u_backoff_lane (
    .clk(clk),
    .rst_n(rst_n),
    .restart(1'b0),
    .idle_tick(backoff_tick),
    .idle_count(backoff_idle_count),
    .aifs_last(backoff_aifs_last),
    .slot_last(backoff_slot_last),
    .ecw_min(4'd0),
    .ecw_max(4'd0),
    .random('0),
    .traffic(1'b0),
    .result_valid(1'b0),
    .result_success(1'b0),
    .ready(backoff_ready),
    .zero_elapsed(backoff_zero_elapsed)
  );

  // Drive inputs away from the sampling edge
  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // Write one list entry as the packer does, for one cycle
  task automatic write_entry(input int sub, input int index, input logic [ENTRY_BITS-1:0] state, input int offset,
                             input int retry);
    list_write[sub] = 1'b1;
    list_write_index[sub] = INDEX_BITS'(index);
    list_write_slot[sub] = SLOT_BITS'(10 + index);
    list_write_offset[sub] = OFFSET_BITS'(offset);
    list_write_retry[sub] = RETRY_BITS'(retry);
    list_write_state[sub] = state;
    next_cycle();
    list_write[sub] = 1'b0;
  endtask

  task automatic start_pad(input int end_symbols);
    pad_start = 4'b0001;
    pad_end = SYM_BITS'(end_symbols);
    next_cycle();
    pad_start = '0;
  endtask

  task automatic pulse_timeout(input int sub);
    timeout[sub] = 1'b1;
    next_cycle();
    timeout[sub] = 1'b0;
  endtask

  // Give every subchannel four descriptors to pack, then stop packing
  task automatic pack_all();
    pack_ring_tail = {SEG_SUBS{(SLOT_BITS + 1)'(4)}};
    pack_enable = '1;
    wait_cycles(20);
    pack_enable = '0;
    wait_cycles(2);
  endtask

  // Run the idle count for a number of ticks
  task automatic idle_ticks(input int count);
    backoff_tick = 1'b1;
    wait_cycles(count);
    backoff_tick = 1'b0;
  endtask

  // Stop on a stimulus that did not reach the state it was written for
  task automatic check_state(input string what, input bit reached);
    if (!reached) begin
      $fatal(1, "stimulus did not reach its state: %s", what);
    end
  endtask

  string check_name;
  bit clean;

  initial begin
    if (!$value$plusargs("check=%s", check_name)) begin
      $fatal(1, "no +check=NAME given");
    end
    clean = $test$plusargs("clean");
    if (clean) begin
      $display("Unit check %s with the legal input", check_name);
    end else begin
      $display("Unit check %s with the bad input", check_name);
    end
    retry_limit[AC_BK] = 4'd15;
    retry_limit[AC_BE] = 4'd3;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);

    case (check_name)
      // Open an aggregate at index 0 of list 2 while index 1 is still sent
      "first_sn": begin
        if (clean) begin
          write_entry(2, 0, ENTRY_FLIGHT, 0, 0);
          write_entry(2, 1, ENTRY_FLIGHT, 1, 0);
        end else begin
          write_entry(2, 1, ENTRY_FLIGHT, 1, 0);
          write_entry(2, 0, ENTRY_FLIGHT, 0, 0);
        end
      end

      // Write a sent entry over a sent entry
      "overwrite": begin
        write_entry(0, 0, ENTRY_FLIGHT, 0, 0);
        write_entry(0, clean ? 1 : 0, ENTRY_FLIGHT, clean ? 1 : 0, 0);
      end

      // Open an aggregate at a nonzero offset
      "nonzero_offset": begin
        write_entry(3, 0, ENTRY_FLIGHT, clean ? 0 : 5, 0);
      end

      // Send an entry of list 1 at retry count 15 under a BK limit of 15 and let it time out
      // The bad input here is the limit compare, which the runner edits in its copy of the unit.
      "retry_overflow": begin
        flight_station[1] = STA_BITS'(9);
        flight_ac[1] = 2'(AC_BK);
        write_entry(1, 0, ENTRY_FLIGHT, 0, 15);
        in_flight[1] = 1'b1;
        pulse_timeout(1);
        in_flight[1] = 1'b0;
        wait_cycles(4);
      end

      // Unpack list 0 in the cycle of a write to it
      "unpack_change": begin
        write_entry(0, 0, ENTRY_FLIGHT, 0, 0);
        if (clean) begin
          next_cycle();
        end
        unpack[0] = 1'b1;
        if (!clean) begin
          write_entry(0, 1, ENTRY_FLIGHT, 1, 0);
        end else begin
          next_cycle();
        end
        unpack[0] = 1'b0;
      end

      // Write list 2 in the cycle in which a timeout resolves it
      "resolve_write": begin
        flight_station[2] = STA_BITS'(5);
        flight_ac[2] = 2'(AC_BE);
        write_entry(2, 0, ENTRY_FLIGHT, 0, 0);
        in_flight[2] = 1'b1;
        pulse_timeout(2);
        in_flight[2] = 1'b0;
        if (clean) begin
          wait_cycles(2);
        end
        write_entry(2, 1, ENTRY_FLIGHT, 1, 0);
      end

      // Resolve list 3 for station 21 while three acknowledgements of station 20 wait to be reported
      "two_stations": begin
        agg_first_sn[3] = SN_BITS'(100);
        flight_station[3] = STA_BITS'(20);
        flight_ac[3] = 2'(AC_BE);
        for (int index = 0; index < 3; index++) begin
          write_entry(3, index, ENTRY_FLIGHT, index, 0);
        end
        in_flight[3] = 1'b1;
        retry_valid = 1'b1;
        retry_first = 1'b1;
        retry_data = '0;
        retry_data[7:0] = 8'd20;
        retry_data[19:8] = 12'd100;
        retry_data[21:20] = 2'd3;
        next_cycle();
        retry_first = 1'b0;
        for (int beat = 0; beat < 4; beat++) begin
          retry_data = (beat == 0) ? 64'h7 : '0;
          next_cycle();
        end
        retry_valid = 1'b0;
        retry_data = '0;
        if (clean) begin
          wait_cycles(8);
        end
        pulse_timeout(3);
        flight_station[3] = STA_BITS'(21);
      end

      // Write the ring past ring_full up to a write into the full ring
      "ring_full": begin
        for (int count = 0; count < WINDOW + 1; count++) begin
          if (clean && ring_full) begin
            break;
          end
          ring_write = 1'b1;
          next_cycle();
        end
        ring_write = 1'b0;
      end

      // Retire from an empty ring
      "ring_empty": begin
        if (clean) begin
          ring_write = 1'b1;
          next_cycle();
          ring_write = 1'b0;
        end
        ring_retire = 1'b1;
        next_cycle();
        ring_retire = 1'b0;
      end

      // Pad a 1,000-bit aggregate to a common end of one symbol (117 bits)
      "negative_pad": begin
        start_pad(clean ? 9 : 1);
      end

      // Start a second group in the slot after the first
      "pad_overlap": begin
        start_pad(9);
        if (clean) begin
          wait_cycles(2);
        end
        start_pad(9);
      end

      // Change the common end while the group pads
      "end_changed": begin
        start_pad(9);
        if (!clean) begin
          pad_end = SYM_BITS'(10);
        end
      end

      // Hold the turning lane while it reads every cycle
      "turning_hold": begin
        lane_hold[0] = !clean;
        lane_issue[0] = 1'b1;
        wait_cycles(12);
        lane_issue[0] = 1'b0;
        lane_hold[0] = 1'b0;
      end

      // Read into the held fixed lane every cycle, past its issue_room
      "skid_overflow": begin
        lane_hold[1] = 1'b1;
        for (int count = 0; count < 12; count++) begin
          lane_issue[1] = !clean || lane_room[1];
          next_cycle();
        end
        lane_issue[1] = 1'b0;
        lane_hold[1] = 1'b0;
      end

      // Grant subchannel 0 while its total settles
      "unsettled_grant": begin
        txop_settled[0] = clean;
        txop_grant = 1'b1;
        next_cycle();
        txop_grant = 1'b0;
        txop_settled[0] = 1'b1;
      end

      // Take a BE aggregate through its exchange and resolve it as VI
      "ac_changed": begin
        txop_agg_ac[0] = 2'(AC_BE);
        txop_grant = 1'b1;
        next_cycle();
        txop_grant = 1'b0;
        wait_cycles(2);
        txop_end = 1'b1;
        next_cycle();
        txop_end = 1'b0;
        wait_cycles(2);
        txop_command_sent[0] = 1'b1;
        next_cycle();
        txop_command_sent[0] = 1'b0;
        check_state("exchange sent", txop_in_flight[0] == 1'b1);
        txop_list_accept[0] = 1'b1;
        next_cycle();
        txop_list_accept[0] = 1'b0;
        if (!clean) begin
          txop_agg_ac[0] = 2'(AC_VI);
        end
        txop_resolved[0] = 1'b1;
        next_cycle();
        txop_resolved[0] = 1'b0;
        check_state("exchange resolved", txop_busy[0] == 1'b0);
      end

      // Pack a BE entry of list 1 again after a timeout re-armed it
      // The bad input here is a list write that keeps the retried mark, which the runner edits in.
      "retried_sent": begin
        flight_station[1] = STA_BITS'(9);
        flight_ac[1] = 2'(AC_BE);
        write_entry(1, 0, ENTRY_FLIGHT, 0, 0);
        in_flight[1] = 1'b1;
        pulse_timeout(1);
        in_flight[1] = 1'b0;
        wait_cycles(2);
        check_state("entry re-armed and marked", rearm_mask[1][0] && list_retried[1][0]);
        write_entry(1, 0, ENTRY_FLIGHT, 0, 1);
      end

      // Time out list 1, which is not in flight, while a drop written by the packer waits to be reported
      "resolve_report": begin
        flight_station[1] = STA_BITS'(9);
        flight_ac[1] = 2'(AC_BE);
        timeout[1] = !clean;
        write_entry(1, 0, ENTRY_DROPPED, 0, 0);
        check_state("drop listed", report_pending[1] == 1'b1);
        wait_cycles(8);
        timeout[1] = 1'b0;
      end

      // Pack every subchannel with two lanes
      // The bad input here is a turn that moves by one subchannel, which the runner edits in.
      "lane_residue": begin
        pack_all();
        check_state("aggregates packed", pack_agg_count != '0);
      end

      // Pack every subchannel, then start new aggregates
      // The bad input here is a new aggregate that keeps its words, which the runner edits in.
      "empty_words": begin
        pack_all();
        check_state("aggregates packed", pack_agg_count != '0);
        pack_new_aggregate = '1;
        next_cycle();
        pack_new_aggregate = '0;
        check_state("aggregates emptied", pack_agg_count == '0);
      end

      // Count slots of one more microsecond than the longest slot
      "slot_range": begin
        backoff_aifs_last = 8'd2;
        backoff_slot_last = clean ? 4'd14 : 4'd15;
        idle_ticks(4);
        check_state("AIFS ended", backoff_zero_elapsed == 1'b1);
        idle_ticks(20);
      end

      // Count an AIFS of nine ticks, short enough that a timer running through it stays within a slot
      // The bad input here is a slot timer that runs on every idle tick, which the runner edits in.
      "aifs_timer": begin
        backoff_aifs_last = 8'd8;
        backoff_slot_last = 4'd8;
        idle_ticks(4);
        check_state("AIFS still running", backoff_zero_elapsed == 1'b0);
        idle_ticks(12);
        check_state("AIFS ended", backoff_zero_elapsed == 1'b1);
      end

      default: $fatal(1, "unknown check %s", check_name);
    endcase

    wait_cycles(10);
    $display("UNIT CHECK DONE");
    $finish;
  end

endmodule
