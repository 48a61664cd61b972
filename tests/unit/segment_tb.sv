// Segment engine smoke test
module segment_tb #(
  parameter int PACKER_LANES = 2,
  parameter int SEED = 1
);

  import dso_pkg::*;

  localparam int CLK_PER_US = 8;
  localparam int WATCHDOG_CYCLES = 2000000;
  localparam int RANDOM_DESCRIPTORS = 1200;
  localparam int LIMIT_DESCRIPTORS = 800;
  localparam int STALL_CYCLES = 40000;
  localparam int NDBPS_MCS7 = 1170;
  localparam int BACKGROUND_LENGTH = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // Inputs
  logic [AC_COUNT-1:0][AC_CFG_BITS-1:0] cfg_ac;
  logic [TIMING_CFG_BITS-1:0] cfg_timing;
  logic tick_us = 1'b0;
  logic [SEG_SUBS-1:0] cca_busy = '0;
  logic dwr_valid = 1'b0;
  logic dwr_marker = 1'b0;
  logic [1:0] dwr_sub = '0;
  logic [DESC_BITS-1:0] dwr_data = '0;
  logic grant_valid = 1'b0;
  logic [SEG_SUBS-1:0] grant_own = '0;
  logic [SEG_SUBS-1:0] grant_lent = '0;
  logic end_valid = 1'b0;
  logic [SYM_BITS-1:0] end_symbols = '0;
  logic [SEG_SUBS-1:0] end_member = '0;
  logic [SEG_SUBS-1:0] hold_active = '0;
  logic [SEG_SUBS-1:0][STA_BITS-1:0] hold_station = '0;
  logic retry_valid = 1'b0;
  logic retry_first = 1'b0;
  logic [63:0] retry_data = '0;

  // Outputs
  logic [SEG_SCAN_CHAINS-1:0] scan_out;
  logic [NBR_BITS-1:0] nbr_out;
  logic [SEG_SUBS-1:0] ring_full;
  logic [SEG_SUBS-1:0] marker_drained;
  logic [SEG_SUBS-1:0] txop_request;
  logic [SEG_SUBS-1:0][1:0] txop_ac;
  logic [SEG_SUBS-1:0][1:0] txop_width;
  logic total_valid;
  logic [SEG_SUBS-1:0][SYM_BITS-1:0] total_symbols;
  logic [SEG_SUBS-1:0] tx_valid;
  logic [SEG_SUBS-1:0][TX_CMD_BITS-1:0] tx_cmd;
  logic release_valid;
  logic [STA_BITS-1:0] release_station;
  logic [SN_BITS-1:0] release_sn;
  logic done_valid;
  logic [STA_BITS-1:0] done_station;
  logic done_acked;
  logic [SEG_SUBS-1:0] building;
  logic [2:0] packed_count;

  segment_engine #(
    .PACKER_LANES(PACKER_LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .segment_index(2'd0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .cfg_ac(cfg_ac),
    .cfg_timing(cfg_timing),
    .cfg_sub_enable(4'hF),
    .tick_us(tick_us),
    .cca_busy(cca_busy),
    .nav_valid(1'b0),
    .nav_mask(4'h0),
    .nav_us(16'd0),
    .nbr_out(nbr_out),
    .nbr_lower_in('0),
    .nbr_upper_in('0),
    .dwr_valid(dwr_valid),
    .dwr_marker(dwr_marker),
    .dwr_sub(dwr_sub),
    .dwr_data(dwr_data),
    .ring_full(ring_full),
    .marker_drained(marker_drained),
    .hold_active(hold_active),
    .hold_station(hold_station),
    .txop_request(txop_request),
    .txop_ac(txop_ac),
    .txop_width(txop_width),
    .grant_valid(grant_valid),
    .grant_own(grant_own),
    .grant_lent(grant_lent),
    .grant_ac(2'd1),
    .total_valid(total_valid),
    .total_symbols(total_symbols),
    .end_valid(end_valid),
    .end_symbols(end_symbols),
    .end_member(end_member),
    .tx_valid(tx_valid),
    .tx_cmd(tx_cmd),
    .retry_valid(retry_valid),
    .retry_first(retry_first),
    .retry_data(retry_data),
    .release_valid(release_valid),
    .release_ready(1'b1),
    .release_station(release_station),
    .release_sn(release_sn),
    .done_valid(done_valid),
    .done_station(done_station),
    .done_acked(done_acked),
    .building(building),
    .packed_count(packed_count)
  );

  // Count cycles and microseconds
  int cycle = 0;
  int checks = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tick_us <= (cycle % CLK_PER_US) == CLK_PER_US - 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("segment_tb: watchdog at cycle %0d", cycle);
      $display("%0d passed, %0d failed", checks - failures, failures + 1);
      $fatal(1, "watchdog");
    end
  end

  // Record completions and releases
  int acked_count = 0;
  int dropped_count = 0;
  int release_count = 0;
  logic [SN_BITS-1:0] last_release_sn;

  int done_by_station[STATIONS];
  int written_by_station[STATIONS];
  int done_total = 0;
  int written_total = 0;

  always @(posedge clk) begin
    if (done_valid) begin
      done_by_station[done_station] <= done_by_station[done_station] + 1;
      done_total <= done_total + 1;
    end
  end

  always @(posedge clk) begin
    if (done_valid) begin
      if (done_acked) begin
        acked_count <= acked_count + 1;
      end else begin
        dropped_count <= dropped_count + 1;
      end
    end
    if (release_valid) begin
      release_count <= release_count + 1;
      last_release_sn <= release_sn;
    end
  end

  // Watch packing against the lane count, and the freeze of every aggregate that requests
  // No more descriptors are packed in a cycle than there are lanes or building subchannels. A
  // subchannel reports no building while its request is raised and for seven cycles after it.
  int freeze_left[SEG_SUBS];
  int lane_breaks = 0;
  int freeze_breaks = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(packed_count) > PACKER_LANES || int'(packed_count) > $countones(building)) begin
        lane_breaks++;
        if (lane_breaks <= 5) begin
          $display("FAIL cycle %0d: %0d packed with %0d lanes and building %b", cycle, packed_count,
                   PACKER_LANES, building);
        end
      end
      for (int k = 0; k < SEG_SUBS; k++) begin
        if (building[k] && (txop_request[k] || freeze_left[k] > 0)) begin
          freeze_breaks++;
          if (freeze_breaks <= 5) begin
            $display("FAIL cycle %0d: subchannel %0d building while frozen", cycle, k);
          end
        end
        freeze_left[k] <= txop_request[k] ? 7 : (freeze_left[k] > 0 ? freeze_left[k] - 1 : 0);
      end
    end
  end

  task automatic check(input string what, input longint got, input longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", what, got, expected);
    end else begin
      $display("ok   %s = %0d", what, got);
    end
  endtask

  // Drive inputs away from the sampling edge
  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  task automatic write_descriptor(input int sub, input int station, input int tid, input int sn, input int length,
                                  input int mcs, input int width_code = 0, input int streams = 1);
    logic [DESC_BITS-1:0] word;
    word = '0;
    word[D_WIDTH +: 2] = 2'(width_code);
    word[D_NSS +: 2] = 2'(streams - 1);
    word[D_STATION +: STA_BITS] = STA_BITS'(station);
    word[D_TID +: TID_BITS] = TID_BITS'(tid);
    word[D_SN +: SN_BITS] = SN_BITS'(sn);
    word[D_LEN +: LEN_BITS] = LEN_BITS'(length);
    word[D_MCS +: MCS_BITS] = MCS_BITS'(mcs);
    while (ring_full[sub]) begin
      next_cycle();
    end
    dwr_valid = 1'b1;
    dwr_marker = 1'b0;
    dwr_sub = 2'(sub);
    dwr_data = word;
    written_by_station[station]++;
    written_total++;
    next_cycle();
    dwr_valid = 1'b0;
  endtask

  // Play the coordinator: grant, then the common end four cycles later
  task automatic exchange(input int sub, input logic [SEG_SUBS-1:0] own, input logic [SEG_SUBS-1:0] lent,
                          input logic [SEG_SUBS-1:0] member, input int common_end, input int station,
                          input int mcs, input int width_code, input int expected_total,
                          input int expected_pad_bytes, input int expected_count, input string label);
    int waited;
    logic [TX_CMD_BITS-1:0] command;
    logic sends;
    sends = member[sub];
    if (own[sub]) begin
      waited = 0;
      while (!txop_request[sub]) begin
        next_cycle();
        waited++;
        if (waited > 4000) begin
          $fatal(1, "no TXOP request");
        end
      end
      $display("%s: request after %0d cycles", label, waited);
      next_cycle();
      next_cycle();
    end

    // Cycle 0: grant
    grant_valid = 1'b1;
    grant_own = own;
    grant_lent = lent;
    next_cycle();
    grant_valid = 1'b0;
    grant_own = '0;
    grant_lent = '0;

    // Cycle 2: frozen totals
    next_cycle();
    check({label, " total_valid"}, total_valid, own != '0);
    for (int k = 0; k < SEG_SUBS; k++) begin
      if (own[k]) begin
        check({label, $sformatf(" total_symbols[%0d]", k)}, total_symbols[k], (k == sub) ? expected_total : 0);
      end
    end

    // Cycle 4: common end
    next_cycle();
    end_valid = 1'b1;
    end_symbols = SYM_BITS'(common_end);
    end_member = member;
    next_cycle();
    end_valid = 1'b0;
    end_member = '0;

    // Cycle 8: command
    next_cycle();
    next_cycle();
    check({label, " no command before cycle 8"}, tx_valid, 0);
    next_cycle();
    check({label, " tx_valid in cycle 8"}, tx_valid, sends ? SEG_SUBS'(1) << sub : '0);
    if (sends) begin
      command = tx_cmd[sub];
      check({label, " station"}, command[7:0], station);
      check({label, " MCS"}, command[11:8], mcs);
      check({label, " width"}, command[13:12], width_code);
      check({label, " symbols"}, command[24:16], common_end);
      check({label, " pad bytes"}, command[47:25], expected_pad_bytes);
      check({label, " MPDU count"}, command[53:48], expected_count);
    end
    next_cycle();
    check({label, " single command"}, tx_valid, 0);
  endtask

  task automatic run_txop(input int sub, input int common_end, input int expected_total,
                          input int expected_pad_bytes, input int expected_count, input string label);
    exchange(sub, SEG_SUBS'(1) << sub, '0, SEG_SUBS'(1) << sub, common_end, 5, 7, 0,
             expected_total, expected_pad_bytes, expected_count, label);
  endtask

  // Send and acknowledge aggregates on one subchannel until it stops requesting
  task automatic drain(input int sub, input int station, input int first_sn);
    int idle;
    int sent;
    idle = 0;
    sent = 0;
    while (idle < 2000) begin
      if (txop_request[sub]) begin
        idle = 0;
        next_cycle();
        next_cycle();
        grant_valid = 1'b1;
        grant_own = SEG_SUBS'(1) << sub;
        next_cycle();
        grant_valid = 1'b0;
        grant_own = '0;
        next_cycle();
        end_symbols = total_symbols[sub];
        next_cycle();
        end_valid = 1'b1;
        end_member = SEG_SUBS'(1) << sub;
        next_cycle();
        end_valid = 1'b0;
        end_member = '0;
        wait_cycles(3);
        if (tx_valid != SEG_SUBS'(1) << sub) begin
          failures++;
          $display("FAIL drain of subchannel %0d: commands %b", sub, tx_valid);
        end
        sent += int'(tx_cmd[sub][53:48]);
        send_retry_list(station, first_sn, sub, '1);
      end else begin
        idle++;
        next_cycle();
      end
    end
    $display("drained %0d MPDUs from subchannel %0d", sent, sub);
  endtask

  task automatic send_retry_list(input int station, input int window_start, input int sub, input logic [255:0] bitmap);
    retry_valid = 1'b1;
    retry_first = 1'b1;
    retry_data = '0;
    retry_data[7:0] = 8'(station);
    retry_data[19:8] = 12'(window_start);
    retry_data[23:20] = 4'(sub);
    next_cycle();
    retry_first = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      retry_data = bitmap[64 * beat +: 64];
      next_cycle();
    end
    retry_valid = 1'b0;
    retry_data = '0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // Write random descriptors on all four subchannels, two stations each from station_base on,
  // each station with its own run of sequence numbers
  task automatic write_random_descriptors(input int count, input int station_base);
    int next_sn[8];
    for (int station = 0; station < 8; station++) begin
      next_sn[station] = 0;
    end
    for (int index = 0; index < count; index++) begin
      int sub;
      int station;
      int mcs;
      sub = $urandom_range(0, 3);
      station = 2 * sub + $urandom_range(0, 1);
      mcs = ($urandom_range(0, 7) == 0) ? 0 : $urandom_range(4, 13);
      write_descriptor(sub, station_base + station, (station % 2) ? 5 : 0, next_sn[station],
                       $urandom_range(1, 3000), mcs);
      next_sn[station]++;
      if ($urandom_range(0, 3) == 0) begin
        wait_cycles($urandom_range(1, 40));
      end
    end
  endtask

  // Read a TXOP limit field the way the coordinator does
  function automatic int effective_limit(input int ac);
    int field;
    field = int'(cfg_ac[ac][C_TXOP_LIMIT +: SYM_BITS]);
    return (field == 0 || field > LONG_PPDU_SYMBOLS) ? LONG_PPDU_SYMBOLS : field;
  endfunction

  // Play the coordinator for one subchannel, leaving it out when its total is over the limit
  // The total is -1 when no request came, and the count is 0 when no command left.
  task automatic limited_exchange(input int sub, input int limit, output int total, output int count,
                                  output int symbols, output int pad_bytes);
    int waited;
    total = -1;
    count = 0;
    symbols = 0;
    pad_bytes = 0;
    waited = 0;
    while (!txop_request[sub]) begin
      next_cycle();
      waited++;
      if (waited > 4000) begin
        return;
      end
    end
    next_cycle();
    next_cycle();
    grant_valid = 1'b1;
    grant_own = SEG_SUBS'(1) << sub;
    next_cycle();
    grant_valid = 1'b0;
    grant_own = '0;
    next_cycle();
    total = int'(total_symbols[sub]);
    next_cycle();
    end_valid = 1'b1;
    end_symbols = SYM_BITS'(total);
    end_member = (total <= limit) ? SEG_SUBS'(1) << sub : '0;
    next_cycle();
    end_valid = 1'b0;
    end_member = '0;
    wait_cycles(3);
    if (tx_valid[sub]) begin
      count = int'(tx_cmd[sub][53:48]);
      symbols = int'(tx_cmd[sub][24:16]);
      pad_bytes = int'(tx_cmd[sub][47:25]);
    end
    next_cycle();
  endtask

  task automatic wait_releases(input int count);
    int waited;
    waited = 0;
    while (release_count < count && waited < 200) begin
      next_cycle();
      waited++;
    end
    wait_cycles(4);
  endtask

  // Used bits of an aggregate: SERVICE bits, then each MPDU with its delimiter rounded up to 4 bytes
  function automatic int aggregate_bits(input int lengths[$]);
    int bits;
    bits = 16;
    foreach (lengths[index]) begin
      bits += 8 * (((lengths[index] + 4 + 3) / 4) * 4);
    end
    return bits;
  endfunction

  // Grant one subchannel alone and check its command at MCS 7, 20 MHz, one stream
  // The common end is the aggregate's own total, so the pad is what that total leaves over.
  task automatic send_aggregate(input int sub, input int station, input int lengths[$], input string label);
    int bits;
    int symbols;
    bits = aggregate_bits(lengths);
    symbols = (bits + NDBPS_MCS7 - 1) / NDBPS_MCS7;
    exchange(sub, SEG_SUBS'(1) << sub, '0, SEG_SUBS'(1) << sub, symbols, station, 7, 0, symbols,
             (symbols * NDBPS_MCS7 - bits) / 8, lengths.size(), label);
  endtask

  // Send one MPDU alone to a common end far past its own total
  // The pad follows the interface specification: (symbols x N_DBPS - used bits) / 8, rounded down.
  task automatic send_long_end(input int sub, input int station, input int mcs, input int streams,
                               input int data_bits, input int length, input int common_end, input string label);
    int lengths[$];
    int bits;
    int symbols;
    lengths.push_back(length);
    bits = aggregate_bits(lengths);
    symbols = (bits + data_bits - 1) / data_bits;
    write_descriptor(sub, station, 0, 0, length, mcs, 0, streams);
    exchange(sub, SEG_SUBS'(1) << sub, '0, SEG_SUBS'(1) << sub, common_end, station, mcs, 0, symbols,
             (common_end * data_bits - bits) / 8, 1, label);
    check({label, " streams"}, tx_cmd[sub][15:14], streams - 1);
    acknowledge(station, sub, 1, 1, label);
  endtask

  // Complete a station's MPDUs before a window start and count what completes
  // The bitmap is empty, so an MPDU at or past the window start would be re-armed and not counted.
  task automatic acknowledge(input int station, input int sub, input int window_start, input int expected,
                             input string label);
    int done_before;
    int acked_before;
    done_before = done_by_station[station];
    acked_before = acked_count;
    send_retry_list(station, window_start, sub, '0);
    wait_cycles(2 * expected + 10);
    check({label, " completions"}, done_by_station[station] - done_before, expected);
    check({label, " acknowledged"}, acked_count - acked_before, expected);
  endtask

  task automatic wait_request(input int sub, input string label);
    int waited;
    waited = 0;
    while (!txop_request[sub] && waited < 4000) begin
      next_cycle();
      waited++;
    end
    check({label, " request raised"}, txop_request[sub], 1);
  endtask

  // Free the busy subchannels of a background set and send each one's aggregate
  task automatic send_background(input logic [SEG_SUBS-1:0] subs, input int stations[SEG_SUBS],
                                 input int counts[SEG_SUBS], input string label);
    cca_busy &= ~subs;
    for (int k = 0; k < SEG_SUBS; k++) begin
      if (subs[k]) begin
        int lengths[$];
        for (int index = 0; index < counts[k]; index++) begin
          lengths.push_back(BACKGROUND_LENGTH);
        end
        send_aggregate(k, stations[k], lengths, $sformatf("%s on subchannel %0d", label, k));
        acknowledge(stations[k], k, counts[k], counts[k], $sformatf("%s on subchannel %0d", label, k));
      end
    end
  endtask

  initial begin
    // Best effort: AIFSN 2, CW 0, retry limit 2, TXOP limit 0 (longest PPDU)
    for (int ac = 0; ac < AC_COUNT; ac++) begin
      cfg_ac[ac] = '0;
      cfg_ac[ac][C_AIFSN +: 4] = 4'd2;
      cfg_ac[ac][C_RETRY_LIMIT +: 4] = 4'd2;
    end
    cfg_timing = '0;
    cfg_timing[T_SIFS +: 5] = 5'd16;
    cfg_timing[T_SLOT +: 4] = 4'd9;
    cfg_timing[T_RESP_TIMEOUT +: 8] = 8'd64;

    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);

    // Four MPDUs for station 5 at MCS 7, 20 MHz, one stream (N_DBPS 1170)
    $display("Writing four descriptors on subchannel 0");
    write_descriptor(0, 5, 0, 100, 1499, 7);
    write_descriptor(0, 5, 0, 101, 101, 7);
    write_descriptor(0, 5, 0, 102, 66, 7);
    write_descriptor(0, 5, 0, 103, 1001, 7);

    // Each MPDU and its delimiter round up to 1504, 108, 72 and 1008 bytes.
    // Used bits 16 + 8 * 2692 = 21552, so 19 symbols.
    // With a common end of 25 symbols the pad is 25 * 1170 - 21552 = 7698 bits, 962 bytes.
    run_txop(0, 25, 19, 962, 4, "first aggregate");

    // Acknowledge 100, 102 and 103, leaving 101 to be sent again
    $display("Sending a retry list that misses SN 101");
    send_retry_list(5, 100, 0, 256'b1101);
    wait_cycles(10);
    check("acknowledged after the first list", acked_count, 3);

    // SN 104 joins behind the re-armed 101.
    // Used bits 16 + 8 * (108 + 208) = 2544, so 3 symbols, and 3 * 1170 - 2544 = 966 bits, 120 bytes.
    $display("Writing SN 104 and sending the re-armed aggregate");
    write_descriptor(0, 5, 0, 104, 201, 7);
    run_txop(0, 3, 3, 120, 2, "re-armed aggregate");

    // Window start 105 acknowledges everything behind it
    send_retry_list(5, 105, 0, '0);
    wait_cycles(10);
    check("acknowledged after the second list", acked_count, 5);

    // Let SN 105 time out three times. With a retry limit of 2 it is re-armed at retry counts 0 and
    // 1, and dropped at the third failure, when its count is already at the limit.
    // Used bits 16 + 8 * 68 = 560, 1 symbol, pad 1170 - 560 = 610 bits, 76 bytes.
    $display("Writing SN 105 and letting it time out");
    write_descriptor(0, 5, 0, 105, 63, 7);
    run_txop(0, 1, 1, 76, 1, "timeout attempt 1");
    run_txop(0, 1, 1, 76, 1, "timeout attempt 2");
    run_txop(0, 1, 1, 76, 1, "timeout attempt 3");
    check("no release before the third failure", release_count, 0);
    begin
      int waited;
      waited = 0;
      while (release_count == 0 && waited < 2000) begin
        next_cycle();
        waited++;
      end
    end
    wait_cycles(4);
    check("releases", release_count, 1);
    check("released SN", last_release_sn, 105);
    check("dropped", dropped_count, 1);

    // A move marker behind an empty ring drains at once
    dwr_valid = 1'b1;
    dwr_marker = 1'b1;
    dwr_sub = 2'd0;
    next_cycle();
    dwr_valid = 1'b0;
    dwr_marker = 1'b0;
    begin
      int waited;
      waited = 0;
      while (!marker_drained[0] && waited < 10) begin
        next_cycle();
        waited++;
      end
      check("marker drained", marker_drained[0], 1);
    end
    check("ring not full", ring_full, 0);

    // A 2-symbol TXOP limit at MCS 0 (N_DBPS 117) holds one 20-byte MPDU: 16 + 8 * 24 = 208 bits.
    // The pad to a common end of 2 symbols is 234 - 208 = 26 bits, 3 bytes.
    // A 100-byte MPDU alone needs 16 + 8 * 104 = 848 bits and is dropped.
    $display("Closing aggregates at a TXOP limit of 2 symbols");
    cfg_ac[1][C_TXOP_LIMIT +: SYM_BITS] = SYM_BITS'(2);
    write_descriptor(1, 7, 0, 300, 20, 0);
    write_descriptor(1, 7, 0, 301, 20, 0);
    write_descriptor(1, 7, 0, 302, 100, 0);
    exchange(1, 4'b0010, 4'b0000, 4'b0010, 2, 7, 0, 0, 2, 3, 1, "limit aggregate 1");
    send_retry_list(7, 301, 1, '0);
    exchange(1, 4'b0010, 4'b0000, 4'b0010, 2, 7, 0, 0, 2, 3, 1, "limit aggregate 2");
    send_retry_list(7, 302, 1, '0);
    begin
      int waited;
      waited = 0;
      while (release_count < 2 && waited < 200) begin
        next_cycle();
        waited++;
      end
    end
    wait_cycles(4);
    check("release of the oversized MPDU", release_count, 2);
    check("released SN", last_release_sn, 302);
    check("dropped", dropped_count, 2);
    check("acknowledged", acked_count, 7);

    // A TXOP limit field above the longest PPDU counts as 403 symbols, 47,151 bits at MCS 0.
    // A 6,000-byte MPDU needs 16 + 8 * 6004 = 48,048 bits and is dropped.
    $display("Dropping an MPDU over a TXOP limit field of 500 symbols");
    cfg_ac[1][C_TXOP_LIMIT +: SYM_BITS] = SYM_BITS'(500);
    wait_cycles(4);
    write_descriptor(1, 40, 0, 600, 6000, 0);
    wait_releases(3);
    check("release of the MPDU over 403 symbols", release_count, 3);
    check("released SN", last_release_sn, 600);
    check("dropped", dropped_count, 3);

    // A descriptor that waits behind an exchange is checked against the limit in force when it is
    // packed. SN 701 (2,000 bytes, 16,048 bits, 138 symbols) waits under the longest-PPDU limit while
    // SN 700 is in flight, and the limit falls to 10 symbols before the retry list arrives.
    $display("Lowering a TXOP limit under a waiting descriptor");
    cfg_ac[1][C_TXOP_LIMIT +: SYM_BITS] = '0;
    write_descriptor(1, 41, 0, 700, 20, 0);
    exchange(1, 4'b0010, 4'b0000, 4'b0010, 2, 41, 0, 0, 2, 3, 1, "aggregate ahead of the waiting descriptor");
    write_descriptor(1, 41, 0, 701, 2000, 0);
    wait_cycles(10);
    cfg_ac[1][C_TXOP_LIMIT +: SYM_BITS] = SYM_BITS'(10);
    wait_cycles(4);
    send_retry_list(41, 701, 1, '0);
    wait_releases(4);
    check("release of the waiting MPDU over the new limit", release_count, 4);
    check("released SN", last_release_sn, 701);
    check("dropped", dropped_count, 4);
    check("acknowledged", acked_count, 8);
    cfg_ac[1][C_TXOP_LIMIT +: SYM_BITS] = '0;

    // An aggregate packed past a lowered limit is unpacked and packed again under the new limit.
    // Three 100-byte MPDUs at MCS 0 take 16 + 8 * 312 = 2,512 bits, 22 symbols. Under a limit of 10
    // symbols (1,170 bits) only one fits: 16 + 8 * 104 = 848 bits, 8 symbols, pad 936 - 848 = 88 bits,
    // 11 bytes. SN 800 times out twice and must still go a third time, which it would not do had the
    // unpacking counted a retry (the retry limit is 2).
    $display("Lowering a TXOP limit under a packed aggregate");
    write_descriptor(1, 42, 0, 800, 100, 0);
    write_descriptor(1, 42, 0, 801, 100, 0);
    write_descriptor(1, 42, 0, 802, 100, 0);
    exchange(1, 4'b0010, 4'b0000, 4'b0000, 22, 42, 0, 0, 22, 0, 0, "packed aggregate");
    cfg_ac[1][C_TXOP_LIMIT +: SYM_BITS] = SYM_BITS'(10);
    begin
      int total;
      int count;
      int symbols;
      int pad_bytes;
      int sent;
      int attempts;
      int left_out;
      int timeouts;
      int unexpected;
      int dropped_before;
      int acked_before;
      sent = 0;
      attempts = 0;
      left_out = 0;
      timeouts = 0;
      unexpected = 0;
      dropped_before = dropped_count;
      acked_before = acked_count;
      while (sent < 3 && attempts < 8) begin
        attempts++;
        limited_exchange(1, 10, total, count, symbols, pad_bytes);
        if (total < 0) begin
          $display("no request on subchannel 1 after %0d exchanges", attempts - 1);
          break;
        end
        if (count == 0) begin
          left_out++;
          $display("exchange %0d: total %0d symbols, left out", attempts, total);
          continue;
        end
        $display("exchange %0d: %0d MPDU in %0d symbols, pad %0d bytes", attempts, count, symbols, pad_bytes);
        unexpected += int'(symbols > 10 || count != 1 || pad_bytes != 11);
        if (sent == 0 && timeouts < 2) begin
          timeouts++;
        end else begin
          send_retry_list(42, 801 + sent, 1, '0);
          sent++;
        end
      end
      check("MPDUs sent under the lowered limit", sent, 3);
      check("commands other than one MPDU in 8 symbols", unexpected, 0);
      check("timeouts of SN 800 before it went", timeouts, 2);
      check("at most one exchange left out after the limit fell", left_out <= 1, 1);
      wait_cycles(10);
      check("dropped while unpacked and sent again", dropped_count - dropped_before, 0);
      check("acknowledged after the unpacked aggregate", acked_count - acked_before, 3);
    end

    // Clear the subchannel under the longest-PPDU limit, so that a failure above stays out of the cases below
    cfg_ac[1][C_TXOP_LIMIT +: SYM_BITS] = '0;
    drain(1, 42, 800);

    // A subchannel left out of the group keeps its aggregate and sends it in the next TXOP
    $display("Leaving a subchannel out of the group");
    write_descriptor(1, 8, 0, 400, 20, 0);
    exchange(1, 4'b0010, 4'b0000, 4'b0000, 2, 8, 0, 0, 2, 0, 0, "left out");
    exchange(1, 4'b0010, 4'b0000, 4'b0010, 2, 8, 0, 0, 2, 3, 1, "sent after being left out");
    send_retry_list(8, 401, 1, '0);

    // A 40 MHz client on subchannel 2 spans subchannel 3 (N_DBPS 2340 at MCS 7).
    // Used bits 16 + 8 * 1004 = 8048, 4 symbols, pad 9360 - 8048 = 1312 bits, 164 bytes.
    $display("Sending a 40 MHz aggregate on subchannel 2");
    write_descriptor(2, 9, 0, 500, 1000, 7, 1);
    exchange(2, 4'b1100, 4'b0000, 4'b1100, 4, 9, 7, 1, 4, 164, 1, "40 MHz");
    send_retry_list(9, 501, 2, '0);
    wait_cycles(10);
    check("acknowledged after the 40 MHz exchange", acked_count, 13);

    // A subchannel lent to a neighbour sends no total and no command
    $display("Lending subchannel 0 to a neighbour");
    exchange(0, 4'b0000, 4'b0001, 4'b0000, 10, 0, 0, 0, 0, 0, 0, "lent");

    // The ring counts a listed MPDU as occupied until it completes.
    // One MPDU is lost once and resent. While it is in flight 252 more fill the ring to 253 of 256
    // entries, which must raise ring_full.
    $display("Filling a ring behind an MPDU in flight");
    write_descriptor(3, 30, 0, 0, 100, 7);
    exchange(3, 4'b1000, 4'b0000, 4'b1000, 1, 30, 7, 0, 1, 40, 1, "listed MPDU first send");
    send_retry_list(30, 0, 3, '0);
    exchange(3, 4'b1000, 4'b0000, 4'b1000, 1, 30, 7, 0, 1, 40, 1, "listed MPDU resend");
    for (int index = 1; index <= 252; index++) begin
      write_descriptor(3, 30, 0, index, 100, 7);
    end
    wait_cycles(2);
    check("ring full with a listed MPDU and 252 queued", ring_full, 4'b1000);
    send_retry_list(30, 0, 3, 256'b1);
    drain(3, 30, 0);
    check("acknowledged after the full ring", acked_count, 266);

    // Queue 40 MPDUs on every subchannel behind a station hold, then release the holds together
    $display("Filling all four rings behind station holds");
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      hold_station[sub] = STA_BITS'(10 + sub);
    end
    hold_active = '1;
    next_cycle();
    for (int index = 0; index < 40; index++) begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        write_descriptor(sub, 10 + sub, 0, 200 + index, 100, 7);
      end
    end
    wait_cycles(10);
    check("nothing packed behind the holds", building, 0);
    hold_active = '0;
    begin
      int window;
      int packed_total;
      int waited;
      window = 0;
      packed_total = 0;
      waited = 0;
      while (building != 4'hF && waited < 10) begin
        next_cycle();
        waited++;
      end
      while (building == 4'hF) begin
        window++;
        packed_total += int'(packed_count);
        next_cycle();
      end
      $display("FIGURE segment_pack_rate %0.3f over %0d cycles with %0d lanes",
               real'(packed_total) / real'(window), window, PACKER_LANES);
      check("packing window of at least 32 cycles", window >= 32, 1);
      check("one descriptor per lane per cycle", packed_total, PACKER_LANES * window);
    end

    // Random traffic until every descriptor has completed
    // Each station keeps its sequence numbers within 256 of its first one, so a retry list from
    // that first number covers every MPDU of the station.
    $display("Random traffic with seed %0d", SEED);
    void'($urandom(SEED));
    for (int ac = 0; ac < AC_COUNT; ac++) begin
      cfg_ac[ac][C_TXOP_LIMIT +: SYM_BITS] = SYM_BITS'(40);
    end
    fork
      begin
        write_random_descriptors(RANDOM_DESCRIPTORS, 20);
      end
      begin
        int idle;
        int exchanges;
        idle = 0;
        exchanges = 0;
        while (idle < 20000) begin
          if (txop_request != '0) begin
            logic [SEG_SUBS-1:0] own;
            int common_end;
            logic [SEG_SUBS-1:0][STA_BITS-1:0] stations;
            idle = 0;
            exchanges++;
            next_cycle();
            next_cycle();
            own = txop_request;
            grant_valid = 1'b1;
            grant_own = own;
            next_cycle();
            grant_valid = 1'b0;
            grant_own = '0;
            next_cycle();
            common_end = 0;
            for (int k = 0; k < SEG_SUBS; k++) begin
              if (own[k] && int'(total_symbols[k]) > common_end) begin
                common_end = int'(total_symbols[k]);
              end
            end
            next_cycle();
            end_valid = 1'b1;
            end_symbols = SYM_BITS'(common_end);
            end_member = own;
            next_cycle();
            end_valid = 1'b0;
            end_member = '0;
            wait_cycles(3);
            if (tx_valid != own) begin
              failures++;
              $display("FAIL random exchange %0d: commands %b for grant %b", exchanges, tx_valid, own);
            end
            for (int k = 0; k < SEG_SUBS; k++) begin
              stations[k] = tx_cmd[k][7:0];
            end
            wait_cycles($urandom_range(1, 30));

            // Answer most aggregates with a random retry list and let the rest time out
            for (int k = 0; k < SEG_SUBS; k++) begin
              if (own[k] && $urandom_range(0, 3) != 0) begin
                logic [255:0] bitmap;
                int first_sn;
                first_sn = (stations[k] >= 20) ? 0 : 200;
                for (int bit_index = 0; bit_index < 256; bit_index++) begin
                  bitmap[bit_index] = $urandom_range(0, 9) < 7;
                end
                send_retry_list(stations[k], first_sn, k, bitmap);
              end
            end
          end else begin
            idle++;
            next_cycle();
          end
          if (done_total == written_total && written_total >= 200 + RANDOM_DESCRIPTORS) begin
            break;
          end
        end
        $display("random traffic: %0d exchanges", exchanges);
      end
    join
    wait_cycles(20);
    check("every descriptor completed", done_total, written_total);
    for (int station = 0; station < STATIONS; station++) begin
      if (done_by_station[station] != written_by_station[station]) begin
        check($sformatf("completions of station %0d", station), done_by_station[station],
              written_by_station[station]);
      end
    end
    check("one release per drop", release_count, dropped_count);
    $display("random traffic: %0d acknowledged, %0d dropped", acked_count, dropped_count);

    // Random traffic while the BE and VI limits move between 6 symbols and the longest PPDU
    // The coordinator here leaves out every member over the winning AC's limit. Both limits end at
    // 12 symbols once three quarters of the descriptors have completed, so an aggregate that is not
    // unpacked after its limit falls is never sent.
    $display("Random traffic under changing TXOP limits");
    begin
      int unpacked;
      int limit_changes;
      int left_out;
      int written_before;
      int done_before;
      logic writing_done;
      logic traffic_done;
      unpacked = 0;
      limit_changes = 0;
      left_out = 0;
      written_before = written_total;
      done_before = done_total;
      writing_done = 1'b0;
      traffic_done = 1'b0;
      fork
        begin
          write_random_descriptors(LIMIT_DESCRIPTORS, 60);
          writing_done = 1'b1;
        end
        begin
          while (!traffic_done && (!writing_done || done_total - done_before < 3 * LIMIT_DESCRIPTORS / 4)) begin
            wait_cycles($urandom_range(50, 600));
            for (int ac = 1; ac <= 2; ac++) begin
              cfg_ac[ac][C_TXOP_LIMIT +: SYM_BITS] = ($urandom_range(0, 5) == 0) ? '0 : SYM_BITS'($urandom_range(6, 60));
            end
            limit_changes++;
          end
          cfg_ac[1][C_TXOP_LIMIT +: SYM_BITS] = SYM_BITS'(12);
          cfg_ac[2][C_TXOP_LIMIT +: SYM_BITS] = SYM_BITS'(12);
          $display("changing limits: %0d of %0d completed, BE and VI limits now 12 symbols",
                   done_total - done_before, LIMIT_DESCRIPTORS);
        end
        begin
          while (!traffic_done) begin
            next_cycle();
            unpacked += $countones(dut.unpack);
          end
        end
        begin
          int idle;
          int exchanges;
          int last_done;
          int last_progress;
          idle = 0;
          exchanges = 0;
          last_done = done_total;
          last_progress = cycle;
          while (idle < 20000) begin
            if (done_total != last_done) begin
              last_done = done_total;
              last_progress = cycle;
            end else if (cycle - last_progress > STALL_CYCLES) begin
              $display("changing limits: no completion for %0d cycles", STALL_CYCLES);
              break;
            end
            if (txop_request != '0) begin
              logic [SEG_SUBS-1:0] own;
              logic [SEG_SUBS-1:0] member;
              logic [SEG_SUBS-1:0][STA_BITS-1:0] stations;
              int winning_ac;
              int limit;
              int common_end;
              idle = 0;
              exchanges++;
              next_cycle();
              next_cycle();
              own = txop_request;
              winning_ac = 0;
              for (int k = 0; k < SEG_SUBS; k++) begin
                if (own[k] && int'(txop_ac[k]) > winning_ac) begin
                  winning_ac = int'(txop_ac[k]);
                end
              end
              limit = effective_limit(winning_ac);
              grant_valid = 1'b1;
              grant_own = own;
              next_cycle();
              grant_valid = 1'b0;
              grant_own = '0;
              next_cycle();
              member = '0;
              common_end = 0;
              for (int k = 0; k < SEG_SUBS; k++) begin
                if (own[k] && int'(total_symbols[k]) <= limit) begin
                  member[k] = 1'b1;
                  if (int'(total_symbols[k]) > common_end) begin
                    common_end = int'(total_symbols[k]);
                  end
                end
              end
              left_out += $countones(own & ~member);
              next_cycle();
              end_valid = 1'b1;
              end_symbols = SYM_BITS'(common_end);
              end_member = member;
              next_cycle();
              end_valid = 1'b0;
              end_member = '0;
              wait_cycles(3);
              if (tx_valid != member) begin
                failures++;
                $display("FAIL limited exchange %0d: commands %b for members %b", exchanges, tx_valid, member);
              end
              for (int k = 0; k < SEG_SUBS; k++) begin
                stations[k] = tx_cmd[k][7:0];
                if (tx_valid[k] && int'(tx_cmd[k][24:16]) > limit) begin
                  failures++;
                  $display("FAIL limited exchange %0d: %0d symbols over the limit of %0d", exchanges,
                           tx_cmd[k][24:16], limit);
                end
              end
              wait_cycles($urandom_range(1, 30));
              for (int k = 0; k < SEG_SUBS; k++) begin
                if (member[k] && $urandom_range(0, 3) != 0) begin
                  logic [255:0] bitmap;
                  for (int bit_index = 0; bit_index < 256; bit_index++) begin
                    bitmap[bit_index] = $urandom_range(0, 9) < 7;
                  end
                  send_retry_list(stations[k], 0, k, bitmap);
                end
              end
            end else begin
              idle++;
              next_cycle();
            end
            if (done_total == written_total && written_total >= written_before + LIMIT_DESCRIPTORS) begin
              break;
            end
          end
          traffic_done = 1'b1;
          $display("changing limits: %0d exchanges, %0d limit changes, %0d members left out, %0d aggregates unpacked",
                   exchanges, limit_changes, left_out, unpacked);
        end
      join
      check("aggregates unpacked under changing limits", unpacked > 0, 1);
    end
    wait_cycles(20);
    check("every descriptor completed under changing limits", done_total, written_total);
    for (int station = 0; station < STATIONS; station++) begin
      if (done_by_station[station] != written_by_station[station]) begin
        check($sformatf("completions of station %0d", station), done_by_station[station],
              written_by_station[station]);
      end
    end
    check("one release per drop under changing limits", release_count, dropped_count);
    $display("all random traffic: %0d acknowledged, %0d dropped", acked_count, dropped_count);

    // Lane rotation cases under the longest-PPDU limit
    // Background subchannels keep their medium busy, so that they pack without requesting and keep
    // the lanes turning between subchannels. Every MPDU is 20 MHz, MCS 7 and one stream.
    for (int ac = 0; ac < AC_COUNT; ac++) begin
      cfg_ac[ac][C_TXOP_LIMIT +: SYM_BITS] = '0;
    end
    wait_cycles(20);

    // Freeze an aggregate behind its request while the other subchannels pack
    // Three MPDUs of station 80 are packed before the medium of subchannel 0 goes idle. Four more
    // arrive while the request is raised and must wait for the next aggregate.
    $display("Lane rotation: an aggregate frozen by its request");
    begin
      int frozen_lengths[$] = '{1201, 333, 77};
      int later_lengths[$] = '{450, 1999, 18, 640};
      int grown_lengths[$];
      int background_station[SEG_SUBS] = '{0, 81, 82, 83};
      int background_count[SEG_SUBS] = '{0, 0, 0, 0};
      cca_busy = 4'b1111;
      foreach (frozen_lengths[index]) begin
        write_descriptor(0, 80, 0, index, frozen_lengths[index], 7);
      end
      wait_cycles(20);
      cca_busy[0] = 1'b0;
      wait_request(0, "frozen aggregate");

      // Write behind the raised request, between background descriptors
      for (int index = 0; index < 20; index++) begin
        if (index < later_lengths.size()) begin
          write_descriptor(0, 80, 0, frozen_lengths.size() + index, later_lengths[index], 7);
        end
        for (int k = 1; k < SEG_SUBS; k++) begin
          write_descriptor(k, background_station[k], 0, background_count[k], BACKGROUND_LENGTH, 7);
          background_count[k]++;
        end
      end
      check("request still raised after the writes", txop_request[0], 1);
      send_aggregate(0, 80, frozen_lengths, "frozen aggregate");
      acknowledge(80, 0, 3, 3, "frozen aggregate");

      // Let the next request fall without a grant, so that the aggregate grows again after its freeze
      wait_request(0, "aggregate written behind the freeze");
      write_descriptor(0, 80, 0, 7, 555, 7);
      write_descriptor(0, 80, 0, 8, 901, 7);
      for (int k = 1; k < SEG_SUBS; k++) begin
        write_descriptor(k, background_station[k], 0, background_count[k], BACKGROUND_LENGTH, 7);
        background_count[k]++;
      end
      cca_busy[0] = 1'b1;
      wait_cycles(8);
      check("request dropped by a busy medium", txop_request[0], 0);
      wait_cycles(40);
      cca_busy[0] = 1'b0;
      grown_lengths = later_lengths;
      grown_lengths.push_back(555);
      grown_lengths.push_back(901);
      send_aggregate(0, 80, grown_lengths, "aggregate grown after its request fell");
      acknowledge(80, 0, 9, 6, "aggregate grown after its request fell");
      send_background(4'b1110, background_station, background_count, "background of the frozen aggregate");
    end

    // Hold station 85 on subchannel 1 while the lanes turn
    // The aggregate of station 84 ahead of it goes out. Station 85 opens no aggregate until the hold
    // is released, and the descriptor of station 84 behind it waits, while the other subchannels
    // pack and send.
    $display("Lane rotation: a station held on subchannel 1");
    begin
      int first_lengths[$] = '{300, 450};
      int held_lengths[$] = '{610, 720, 830};
      int behind_lengths[$] = '{940};
      int background_station[SEG_SUBS] = '{86, 0, 87, 88};
      int background_count[SEG_SUBS] = '{0, 0, 0, 0};
      int held_requests;
      int held_building;
      cca_busy = 4'b1101;
      hold_station[1] = STA_BITS'(85);
      hold_active[1] = 1'b1;
      next_cycle();
      for (int index = 0; index < 20; index++) begin
        if (index < 2) begin
          write_descriptor(1, 84, 0, index, first_lengths[index], 7);
        end else if (index < 5) begin
          write_descriptor(1, 85, 0, index - 2, held_lengths[index - 2], 7);
        end else if (index == 5) begin
          write_descriptor(1, 84, 0, 2, behind_lengths[0], 7);
        end
        for (int k = 0; k < SEG_SUBS; k += (k == 0) ? 2 : 1) begin
          write_descriptor(k, background_station[k], 0, background_count[k], BACKGROUND_LENGTH, 7);
          background_count[k]++;
        end
      end
      send_aggregate(1, 84, first_lengths, "aggregate ahead of the held station");
      acknowledge(84, 1, 2, 2, "aggregate ahead of the held station");

      // Watch past the TXOP and AIFS, with more background packing in the first cycles
      held_requests = 0;
      held_building = 0;
      for (int step = 0; step < 3000; step++) begin
        if (step < 30 && step % 3 == 0) begin
          for (int k = 0; k < SEG_SUBS; k += (k == 0) ? 2 : 1) begin
            write_descriptor(k, background_station[k], 0, background_count[k], BACKGROUND_LENGTH, 7);
            background_count[k]++;
          end
        end
        held_requests += int'(txop_request[1]);
        held_building += int'(building[1]);
        next_cycle();
      end
      check("cycles with a request on the held subchannel", held_requests, 0);
      check("cycles building on the held subchannel", held_building, 0);
      send_background(4'b1101, background_station, background_count, "background of the held station");

      hold_active[1] = 1'b0;
      send_aggregate(1, 85, held_lengths, "held station after the release");
      acknowledge(85, 1, 3, 3, "held station after the release");
      send_aggregate(1, 84, behind_lengths, "descriptor behind the held station");
      acknowledge(84, 1, 3, 1, "descriptor behind the held station");
    end

    // Empty a ring again and again while its lane serves the other subchannels
    // Sixteen MPDUs of station 89 reach subchannel 2 two to seven cycles apart, so that the ring runs
    // empty at every phase of the lane turns. One MPDU of station 93 then closes the aggregate.
    $display("Lane rotation: a ring that empties while its lane is away");
    begin
      int spaced_lengths[$];
      int closing_lengths[$] = '{1234};
      int background_station[SEG_SUBS] = '{90, 91, 0, 92};
      int background_count[SEG_SUBS] = '{0, 0, 0, 0};
      int background_subs[3] = '{0, 1, 3};
      cca_busy = 4'b1111;
      for (int index = 0; index < 16; index++) begin
        int k;
        spaced_lengths.push_back(20 + 13 * index);
        write_descriptor(2, 89, 0, index, spaced_lengths[index], 7);
        k = background_subs[index % 3];
        write_descriptor(k, background_station[k], 0, background_count[k], BACKGROUND_LENGTH, 7);
        background_count[k]++;
        wait_cycles(index % 6);
      end
      wait_cycles(20);
      check("nothing left to pack in the emptied ring", building[2], 0);
      write_descriptor(2, 93, 0, 0, closing_lengths[0], 7);
      wait_cycles(20);
      cca_busy[2] = 1'b0;
      send_aggregate(2, 89, spaced_lengths, "aggregate of the emptied ring");
      acknowledge(89, 2, 16, 16, "aggregate of the emptied ring");
      send_aggregate(2, 93, closing_lengths, "station after the emptied ring");
      acknowledge(93, 2, 1, 1, "station after the emptied ring");
      send_background(4'b1011, background_station, background_count, "background of the emptied ring");
    end

    // Check that nothing is left or sent twice
    begin
      int late_requests;
      late_requests = 0;
      for (int step = 0; step < 3000; step++) begin
        late_requests += int'(txop_request != '0);
        next_cycle();
      end
      check("cycles with a request after the rotation cases", late_requests, 0);
    end
    for (int station = 80; station <= 93; station++) begin
      check($sformatf("completions of station %0d after the rotation cases", station), done_by_station[station],
            written_by_station[station]);
    end

    // Pad at long common ends on subchannels 0 and 1
    // Both rates have bit 7 of N_DBPS set (1170 and 702), as have both ends (200 and 403), so the
    // product row for end bit 7 in the pad multiplier of subchannels 0 and 1 carries 2^14 bits.
    $display("Pads at common ends of 200 and 403 symbols on subchannels 0 and 1");
    send_long_end(0, 50, 7, 1, NDBPS_MCS7, 1000, 200, "MCS 7 to 200 symbols on subchannel 0");
    send_long_end(1, 51, 1, 3, 702, 1000, 403, "MCS 1, three streams, to 403 symbols on subchannel 1");

    check("cycles packing more than the lanes or building subchannels", lane_breaks, 0);
    check("cycles building while frozen", freeze_breaks, 0);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $display("SEGMENT FAIL");
      $fatal(1, "segment smoke test failed");
    end
    $display("SEGMENT PASS");
    $finish;
  end

endmodule
