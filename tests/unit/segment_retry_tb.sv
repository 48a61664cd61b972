// Segment engine retry and packing test
module segment_retry_tb #(
  parameter int PACKER_LANES = 2
);

  import dso_pkg::*;

  localparam int CLK_PER_US = 8;
  localparam int SLOW_CLK_PER_US = 64;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int SEGMENT_INDEX = 2;
  localparam int NDBPS_MCS7 = 1170;
  localparam int NDBPS_MCS11 = 1950;
  localparam int RESPONSE_TIMEOUT_US = 20;
  localparam int REQUEST_WAIT_CYCLES = 4000;
  localparam int SETTLE_CYCLES = 60;

  // Access categories of the TIDs used here, after the user-priority map
  localparam int TID_BK = 1;
  localparam int TID_BE = 0;
  localparam int TID_VI = 4;
  localparam int TID_VO = 6;
  localparam int AC_BK = 0;
  localparam int AC_BE = 1;
  localparam int AC_VI = 2;
  localparam int AC_VO = 3;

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
  logic [1:0] grant_ac = '0;
  logic end_valid = 1'b0;
  logic [SYM_BITS-1:0] end_symbols = '0;
  logic [SEG_SUBS-1:0] end_member = '0;
  logic [SEG_SUBS-1:0] hold_active = '0;
  logic [SEG_SUBS-1:0][STA_BITS-1:0] hold_station = '0;
  logic retry_valid = 1'b0;
  logic retry_first = 1'b0;
  logic [63:0] retry_data = '0;
  logic release_ready = 1'b1;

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
    .segment_index(2'(SEGMENT_INDEX)),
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
    .grant_lent(4'h0),
    .grant_ac(grant_ac),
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
    .release_ready(release_ready),
    .release_station(release_station),
    .release_sn(release_sn),
    .done_valid(done_valid),
    .done_station(done_station),
    .done_acked(done_acked),
    .building(building),
    .packed_count(packed_count)
  );

  // Count cycles and microsecond ticks
  int cycle = 0;
  int ticks = 0;
  int tick_period = CLK_PER_US;
  int checks = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tick_us <= (cycle % tick_period) == tick_period - 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL watchdog at cycle %0d", cycle);
      $display("%0d passed, %0d failed", checks - failures, failures + 1);
      $fatal(1, "watchdog");
    end
  end

  // Record completions and releases at the ports
  int acked_by_station[STATIONS];
  int dropped_by_station[STATIONS];
  int first_done_tick[STATIONS];
  int first_done_cycle[STATIONS];
  int command_tick[SEG_SUBS];
  int command_cycle[SEG_SUBS];
  int releases[$];
  int drop_spacing_breaks = 0;
  int release_hold_breaks = 0;
  int drop_report_cycles[$];
  int pack_cycles[$];
  logic drop_last_cycle = 1'b0;
  logic release_waiting = 1'b0;
  logic [STA_BITS-1:0] waiting_station;
  logic [SN_BITS-1:0] waiting_sn;

  initial begin
    for (int station = 0; station < STATIONS; station++) begin
      first_done_tick[station] = -1;
    end
  end

  always @(posedge clk) begin
    if (tick_us) begin
      ticks = ticks + 1;
    end
    for (int k = 0; k < SEG_SUBS; k++) begin
      if (tx_valid[k]) begin
        command_tick[k] = ticks;
        command_cycle[k] = cycle;
      end
    end

    if (done_valid) begin
      if (done_acked) begin
        acked_by_station[done_station]++;
      end else begin
        dropped_by_station[done_station]++;
      end
      if (first_done_tick[done_station] < 0) begin
        first_done_tick[done_station] = ticks;
        first_done_cycle[done_station] = cycle;
      end
      if (!done_acked) begin
        drop_report_cycles.push_back(cycle);
      end
      if (drop_last_cycle && !done_acked) begin
        drop_spacing_breaks++;
        $display("FAIL cycle %0d: a drop reported in the cycle after a drop", cycle);
      end
    end
    drop_last_cycle = rst_n && done_valid && !done_acked;
    if (packed_count != '0) begin
      pack_cycles.push_back(cycle);
    end

    // A release waiting for release_ready must stay offered with the same station and number
    if (release_waiting && (!release_valid || release_station != waiting_station || release_sn != waiting_sn)) begin
      release_hold_breaks++;
      $display("FAIL cycle %0d: release of station %0d SN %0d withdrawn or changed before it was taken", cycle,
               waiting_station, waiting_sn);
    end
    release_waiting = rst_n && release_valid && !release_ready;
    waiting_station = release_station;
    waiting_sn = release_sn;
    if (release_valid && release_ready) begin
      releases.push_back(int'(release_station) * 4096 + int'(release_sn));
    end
  end

  // Each case reports its own outcome, so that the runner can tell a listed miss from a new failure
  string case_name = "";
  int case_failures = 0;

  task automatic end_case();
    if (case_name != "") begin
      $display("CASE %s %s", (case_failures == 0) ? "PASS" : "FAIL", case_name);
    end
    case_name = "";
  endtask

  task automatic begin_case(input string name, input string title);
    end_case();
    case_name = name;
    case_failures = 0;
    $display("Case %s: %s", name, title);
  endtask

  task automatic check(input string what, input longint got, input longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      case_failures++;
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

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // Lengths of the MPDUs written, by station and sequence number
  int length_of[int];

  function automatic int mpdu_key(input int station, input int sn);
    return station * 4096 + sn;
  endfunction

  function automatic int tid_ac(input int tid);
    case (tid % 8)
      1, 2: return AC_BK;
      0, 3: return AC_BE;
      4, 5: return AC_VI;
      default: return AC_VO;
    endcase
  endfunction

  // Rate of the descriptors written and of the aggregates expected, 20 MHz and one stream
  int write_mcs = 7;
  int ndbps = NDBPS_MCS7;

  task automatic use_rate(input int mcs, input int bits_per_symbol);
    write_mcs = mcs;
    ndbps = bits_per_symbol;
  endtask

  // Write one ring word at the rate in use
  task automatic write_descriptor(input int sub, input int station, input int tid, input int sn, input int length);
    logic [DESC_BITS-1:0] word;
    word = '0;
    word[D_STATION +: STA_BITS] = STA_BITS'(station);
    word[D_TID +: TID_BITS] = TID_BITS'(tid);
    word[D_SN +: SN_BITS] = SN_BITS'(sn);
    word[D_LEN +: LEN_BITS] = LEN_BITS'(length);
    word[D_MCS +: MCS_BITS] = MCS_BITS'(write_mcs);
    while (ring_full[sub]) begin
      next_cycle();
    end
    dwr_valid = 1'b1;
    dwr_marker = 1'b0;
    dwr_sub = 2'(sub);
    dwr_data = word;
    length_of[mpdu_key(station, sn)] = length;
    next_cycle();
    dwr_valid = 1'b0;
  endtask

  // Used bits of an aggregate: SERVICE bits, then each MPDU with its delimiter rounded up to 4 bytes
  function automatic int aggregate_bits(input int station, input int sns[$]);
    int bits;
    bits = 16;
    foreach (sns[index]) begin
      bits += 8 * (((length_of[mpdu_key(station, sns[index])] + 4 + 3) / 4) * 4);
    end
    return bits;
  endfunction

  function automatic int symbols_of(input int bits);
    return (bits + ndbps - 1) / ndbps;
  endfunction

  function automatic string sn_list(input int sns[$]);
    string text;
    text = "";
    foreach (sns[index]) begin
      text = {text, (index == 0) ? "" : " ", $sformatf("%0d", sns[index])};
    end
    return text;
  endfunction

  // Send a retry list: header, then four beats of acknowledged bits from the window start
  task automatic send_retry_list(input int station, input int tid, input int window_start, input int sub,
                                 input logic [255:0] bitmap);
    retry_valid = 1'b1;
    retry_first = 1'b1;
    retry_data = '0;
    retry_data[7:0] = 8'(station);
    retry_data[19:8] = 12'(window_start);
    retry_data[23:20] = 4'(4 * SEGMENT_INDEX + sub);
    retry_data[27:24] = 4'(tid);
    next_cycle();
    retry_first = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      retry_data = bitmap[64 * beat +: 64];
      next_cycle();
    end
    retry_valid = 1'b0;
    retry_data = '0;
  endtask

  // Set the bits of a bitmap that stand for the given sequence numbers, modulo 4096
  function automatic logic [255:0] acked_bits(input int window_start, input int sns[$]);
    logic [255:0] bitmap;
    bitmap = '0;
    foreach (sns[index]) begin
      bitmap[(sns[index] - window_start + 4096) % 4096] = 1'b1;
    end
    return bitmap;
  endfunction

  task automatic wait_request(input logic [SEG_SUBS-1:0] subs, input string label);
    int waited;
    waited = 0;
    while ((txop_request & subs) != subs) begin
      next_cycle();
      waited++;
      if (waited > REQUEST_WAIT_CYCLES) begin
        check({label, " requests raised"}, txop_request & subs, subs);
        return;
      end
    end
    $display("%s: requests %b after %0d cycles", label, subs, waited);
  endtask

  // Play the coordinator for one group: grant, totals, common end, commands
  // Every requesting subchannel in the group stays, and the common end is the largest total sent,
  // as the coordinator takes it. A wrong total then shows in the pad and count checks as well.
  task automatic send_group(input logic [SEG_SUBS-1:0] subs, input int stations[SEG_SUBS], input int tids[SEG_SUBS],
                            input int expected_bits[SEG_SUBS], input int expected_counts[SEG_SUBS], input string label);
    int common_end;
    logic [TX_CMD_BITS-1:0] command;
    wait_request(subs, label);
    if ((txop_request & subs) != subs) begin
      return;
    end
    for (int k = 0; k < SEG_SUBS; k++) begin
      if (subs[k]) begin
        check($sformatf("%s sub %0d request AC", label, k), txop_ac[k], tid_ac(tids[k]));
        check($sformatf("%s sub %0d request width", label, k), txop_width[k], 0);
      end
    end
    next_cycle();
    next_cycle();

    // Cycle 0: grant
    grant_valid = 1'b1;
    grant_own = subs;
    grant_ac = 2'(tid_ac(tids[0]));
    next_cycle();
    grant_valid = 1'b0;
    grant_own = '0;

    // Cycle 2: frozen totals
    next_cycle();
    check({label, " total_valid"}, total_valid, 1);
    common_end = 0;
    for (int k = 0; k < SEG_SUBS; k++) begin
      if (subs[k]) begin
        check($sformatf("%s sub %0d total symbols", label, k), total_symbols[k], symbols_of(expected_bits[k]));
        if (int'(total_symbols[k]) > common_end) begin
          common_end = int'(total_symbols[k]);
        end
      end
    end

    // Cycle 4: common end
    next_cycle();
    end_valid = 1'b1;
    end_symbols = SYM_BITS'(common_end);
    end_member = subs;
    next_cycle();
    end_valid = 1'b0;
    end_member = '0;

    // Cycle 8: commands
    wait_cycles(3);
    check({label, " commands"}, tx_valid, subs);
    for (int k = 0; k < SEG_SUBS; k++) begin
      if (subs[k]) begin
        command = tx_cmd[k];
        check($sformatf("%s sub %0d station", label, k), command[7:0], stations[k]);
        check($sformatf("%s sub %0d symbols", label, k), command[24:16], common_end);
        check($sformatf("%s sub %0d pad bytes", label, k), command[47:25],
              (common_end * ndbps - expected_bits[k]) / 8);
        check($sformatf("%s sub %0d MPDU count", label, k), command[53:48], expected_counts[k]);
      end
    end
    next_cycle();
  endtask

  // Send one subchannel alone and check that its aggregate holds exactly the listed MPDUs
  task automatic send_expecting(input int sub, input int station, input int tid, input int sns[$], input string label);
    int stations[SEG_SUBS];
    int tids[SEG_SUBS];
    int bits[SEG_SUBS];
    int counts[SEG_SUBS];
    stations[sub] = station;
    tids[sub] = tid;
    bits[sub] = aggregate_bits(station, sns);
    counts[sub] = sns.size();
    $display("%s: expecting SN %s of station %0d on subchannel %0d, %0d bits, %0d symbols", label, sn_list(sns),
             station, sub, bits[sub], symbols_of(bits[sub]));
    send_group(SEG_SUBS'(1) << sub, stations, tids, bits, counts, label);
  endtask

  // Check the completions of one station since the case began
  task automatic check_completions(input int station, input int acked, input int dropped, input string label);
    check($sformatf("%s station %0d acknowledged", label, station), acked_by_station[station], acked);
    check($sformatf("%s station %0d dropped", label, station), dropped_by_station[station], dropped);
  endtask

  task automatic check_no_releases(input string label);
    check({label, " releases"}, releases.size(), 0);
    releases.delete();
  endtask

  // Check the releases taken since the last call, in any order
  task automatic check_releases(input int station, input int sns[$], input string label);
    int expected[$];
    foreach (sns[index]) begin
      expected.push_back(mpdu_key(station, sns[index]));
    end
    check_release_keys(expected, label);
  endtask

  task automatic check_release_keys(input int keys[$], input string label);
    int expected[$];
    int got[$];
    expected = keys;
    got = releases;
    expected.sort();
    got.sort();
    check({label, " releases"}, got.size(), expected.size());
    for (int index = 0; index < got.size() && index < expected.size(); index++) begin
      check($sformatf("%s release %0d station", label, index), got[index] / 4096, expected[index] / 4096);
      check($sformatf("%s release %0d SN", label, index), got[index] % 4096, expected[index] % 4096);
    end
    releases.delete();
  endtask

  task automatic check_no_request(input logic [SEG_SUBS-1:0] subs, input int cycles, input string label);
    int raised;
    raised = 0;
    for (int step = 0; step < cycles; step++) begin
      raised += int'((txop_request & subs) != '0);
      next_cycle();
    end
    check({label, " cycles with a request"}, raised, 0);
  endtask

  // Check that the first pack after the first drop report since the mark came after that report
  // A subchannel opens no aggregate while one of its drops is unreported. Both ports are registered
  // alike, so the pack must show in a later cycle than the report. Only one subchannel may pack here.
  task automatic check_opening_after_drop(input string label);
    int report_cycle;
    int opening_cycle;
    report_cycle = -1;
    opening_cycle = -1;
    if (drop_report_cycles.size() > 0) begin
      report_cycle = drop_report_cycles[0];
    end
    foreach (pack_cycles[index]) begin
      if (opening_cycle < 0 && pack_cycles[index] >= report_cycle) begin
        opening_cycle = pack_cycles[index];
      end
    end
    $display("%s: drop reported in cycle %0d, next aggregate's first pack in cycle %0d (%0d later), %0d packs recorded",
             label, report_cycle, opening_cycle, opening_cycle - report_cycle, pack_cycles.size());
    check({label, " drop reported"}, report_cycle >= 0, 1);
    check({label, " packs before the drop report"}, (pack_cycles.size() > 0) ? (pack_cycles[0] <= report_cycle) : 0, 0);
    check({label, " next aggregate opened after the report"}, opening_cycle > report_cycle, 1);
  endtask

  task automatic mark_packing();
    drop_report_cycles.delete();
    pack_cycles.delete();
  endtask

  task automatic set_txop_limit(input int ac, input int symbols);
    cfg_ac[ac][C_TXOP_LIMIT +: SYM_BITS] = SYM_BITS'(symbols);
    wait_cycles(4);
  endtask

  task automatic reset_pulse(input int cycles);
    rst_n = 1'b0;
    retry_valid = 1'b0;
    retry_first = 1'b0;
    dwr_valid = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  initial begin
    // Short AIFS and timeout, CW 0 in every AC, and a retry limit of its own for each AC
    for (int ac = 0; ac < AC_COUNT; ac++) begin
      cfg_ac[ac] = '0;
      cfg_ac[ac][C_AIFSN +: 4] = 4'd1;
    end
    cfg_ac[AC_BK][C_RETRY_LIMIT +: 4] = 4'd1;
    cfg_ac[AC_BE][C_RETRY_LIMIT +: 4] = 4'd2;
    cfg_ac[AC_VI][C_RETRY_LIMIT +: 4] = 4'd0;
    cfg_ac[AC_VO][C_RETRY_LIMIT +: 4] = 4'd3;
    cfg_timing = '0;
    cfg_timing[T_SIFS +: 5] = 5'd2;
    cfg_timing[T_SLOT +: 4] = 4'd1;
    cfg_timing[T_RESP_TIMEOUT +: 8] = 8'(RESPONSE_TIMEOUT_US);

    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    $display("Segment %0d with %0d packer lanes", SEGMENT_INDEX, PACKER_LANES);

    // Lists while nothing is in flight
    // Station 11 packs SN 10 and 11 behind a busy medium. A list that would complete both finds
    // no aggregate in flight and is ignored, so both go out. 100 + 200 bytes of subframes take
    // 2,416 bits, 3 symbols.
    begin_case("packing_list", "retry lists while the aggregate is still being packed and on an idle subchannel");
    cca_busy[1] = 1'b1;
    write_descriptor(1, 11, TID_BE, 10, 96);
    write_descriptor(1, 11, TID_BE, 11, 196);
    wait_cycles(SETTLE_CYCLES);
    send_retry_list(11, TID_BE, 12, 1, '1);
    wait_cycles(SETTLE_CYCLES);
    check_completions(11, 0, 0, "list during packing:");
    send_retry_list(13, TID_BE, 0, 3, '1);
    wait_cycles(SETTLE_CYCLES);
    check_completions(13, 0, 0, "list for an idle subchannel:");
    check_no_releases("lists with nothing in flight:");
    cca_busy[1] = 1'b0;
    send_expecting(1, 11, TID_BE, '{10, 11}, "aggregate packed under the list");

    // Station 11 is in flight. Lists for station 12 on that subchannel and for station 11 on
    // subchannel 2 are ignored, the list for station 11 completes both.
    begin_case("other_station", "retry lists for another station and another subchannel");
    send_retry_list(12, TID_BE, 100, 1, '1);
    send_retry_list(11, TID_BE, 12, 2, '1);
    wait_cycles(SETTLE_CYCLES);
    check_completions(11, 0, 0, "lists that match nothing in flight:");
    check_completions(12, 0, 0, "lists that match nothing in flight:");
    send_retry_list(11, TID_BE, 12, 1, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(11, 2, 0, "list for the aggregate in flight:");
    check_no_request(4'b0010, 400, "subchannel 1 after its last MPDU");

    // Back-to-back lists on one subchannel
    // The first list acknowledges 40 and 42 and re-arms 41 and 43. The second, in the next five
    // cycles, finds nothing in flight, so it completes nothing.
    begin_case("back_to_back", "back-to-back retry lists on one subchannel");
    write_descriptor(2, 21, TID_BE, 40, 36);
    write_descriptor(2, 21, TID_BE, 41, 76);
    write_descriptor(2, 21, TID_BE, 42, 116);
    write_descriptor(2, 21, TID_BE, 43, 156);
    send_expecting(2, 21, TID_BE, '{40, 41, 42, 43}, "four MPDUs of station 21");
    send_retry_list(21, TID_BE, 41, 2, acked_bits(41, '{42}));
    send_retry_list(21, TID_BE, 44, 2, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(21, 2, 0, "back-to-back lists:");
    send_expecting(2, 21, TID_BE, '{41, 43}, "re-armed after back-to-back lists");
    send_retry_list(21, TID_BE, 44, 2, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(21, 4, 0, "re-armed after back-to-back lists:");

    // Four subchannels in one group, then their lists in consecutive five-cycle slots
    // Subchannel 0 is acknowledged in full, 1 loses its middle MPDU, 2 loses all three and 3
    // its first.
    begin_case("four_subchannels", "retry lists for all four subchannels in consecutive slots");
    begin
      int stations[SEG_SUBS] = '{30, 31, 32, 33};
      int tids[SEG_SUBS] = '{TID_BE, TID_BE, TID_BE, TID_BE};
      int bits[SEG_SUBS];
      int counts[SEG_SUBS];
      cca_busy = 4'hF;
      for (int k = 0; k < SEG_SUBS; k++) begin
        for (int index = 0; index < 3; index++) begin
          write_descriptor(k, stations[k], TID_BE, 100 + index, 20 * (k + 1) + 40 * index);
        end
      end
      wait_cycles(SETTLE_CYCLES);
      cca_busy = 4'h0;
      for (int k = 0; k < SEG_SUBS; k++) begin
        bits[k] = aggregate_bits(stations[k], '{100, 101, 102});
        counts[k] = 3;
      end
      send_group(4'hF, stations, tids, bits, counts, "group of four");
      send_retry_list(30, TID_BE, 103, 0, '0);
      send_retry_list(31, TID_BE, 101, 1, acked_bits(101, '{102}));
      send_retry_list(32, TID_BE, 100, 2, '0);
      send_retry_list(33, TID_BE, 100, 3, acked_bits(100, '{101, 102}));
      wait_cycles(SETTLE_CYCLES);
      check_completions(30, 3, 0, "lists in consecutive slots:");
      check_completions(31, 2, 0, "lists in consecutive slots:");
      check_completions(32, 0, 0, "lists in consecutive slots:");
      check_completions(33, 2, 0, "lists in consecutive slots:");

      // The re-armed MPDUs go out as one group, and their lists come one idle cycle apart
      bits[1] = aggregate_bits(31, '{101});
      bits[2] = aggregate_bits(32, '{100, 101, 102});
      bits[3] = aggregate_bits(33, '{100});
      counts = '{0, 1, 3, 1};
      send_group(4'hE, stations, tids, bits, counts, "re-armed group of three");
      send_retry_list(31, TID_BE, 103, 1, '0);
      next_cycle();
      send_retry_list(32, TID_BE, 103, 2, '0);
      next_cycle();
      send_retry_list(33, TID_BE, 103, 3, '0);
      wait_cycles(SETTLE_CYCLES);
      check_completions(31, 3, 0, "lists one cycle apart:");
      check_completions(32, 3, 0, "lists one cycle apart:");
      check_completions(33, 3, 0, "lists one cycle apart:");
      check_no_request(4'hF, 400, "all subchannels after the group");
    end

    // Tail loss, then the retry limit of BK (1)
    // SN 100 and 101 are acknowledged and the window start moves to 102, so 102 and 103 are
    // re-armed at retry count 1. In the next aggregate 103 is acknowledged and 102 fails at its
    // limit: it is dropped, reported and released as station 50, SN 102.
    begin_case("tail_loss_limit", "tail loss, then a drop at the retry limit and its release");
    write_descriptor(3, 50, TID_BK, 100, 96);
    write_descriptor(3, 50, TID_BK, 101, 196);
    write_descriptor(3, 50, TID_BK, 102, 296);
    write_descriptor(3, 50, TID_BK, 103, 396);
    send_expecting(3, 50, TID_BK, '{100, 101, 102, 103}, "station 50 first aggregate");
    send_retry_list(50, TID_BK, 102, 3, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(50, 2, 0, "tail loss:");
    send_expecting(3, 50, TID_BK, '{102, 103}, "station 50 tail resent");
    release_ready = 1'b0;
    send_retry_list(50, TID_BK, 102, 3, acked_bits(102, '{103}));
    wait_cycles(SETTLE_CYCLES);
    check("release offered while release_ready is low", release_valid, 1);
    check("station offered while release_ready is low", release_station, 50);
    check("SN offered while release_ready is low", release_sn, 102);
    check_no_releases("release_ready low:");
    release_ready = 1'b1;
    wait_cycles(10);
    check_releases(50, '{102}, "retry limit:");
    check_completions(50, 3, 1, "retry limit:");
    check("release port empty after the transfer", release_valid, 0);
    check_no_request(4'b1000, 400, "subchannel 3 after the drop");

    // The response timeout re-arms the whole aggregate
    // Station 60 (BE) sends 300 to 302 and gets no list, so the next aggregate carries all three.
    begin_case("timeout", "response timeout re-arming the whole aggregate");
    write_descriptor(0, 60, TID_BE, 300, 36);
    write_descriptor(0, 60, TID_BE, 301, 56);
    write_descriptor(0, 60, TID_BE, 302, 76);
    send_expecting(0, 60, TID_BE, '{300, 301, 302}, "station 60 before the timeout");
    send_expecting(0, 60, TID_BE, '{300, 301, 302}, "station 60 after the timeout");
    check_completions(60, 0, 0, "timeout:");
    send_retry_list(60, TID_BE, 303, 0, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(60, 3, 0, "after the timeout:");

    // VI has a retry limit of 0, so its timeout drops both MPDUs
    // The aggregate takes 3 symbols, so the timeout expires at tick 14 x 3 + 20 + 1 = 63 after the
    // command. Ticks come every 64 cycles here, so that the first drop report falls between the
    // expiry tick and the next one. A list after the drops finds nothing in flight.
    begin_case("timeout_expiry", "response timeout expiring at tick 14 x E + T + 1 after the command");
    tick_period = SLOW_CLK_PER_US;
    begin
      int expiry;
      int elapsed;
      write_descriptor(0, 61, TID_VI, 500, 96);
      write_descriptor(0, 61, TID_VI, 501, 196);
      send_expecting(0, 61, TID_VI, '{500, 501}, "station 61 under a retry limit of 0");
      expiry = 14 * symbols_of(aggregate_bits(61, '{500, 501})) + RESPONSE_TIMEOUT_US + 1;
      while (first_done_tick[61] < 0 && ticks - command_tick[0] < expiry + 20) begin
        next_cycle();
      end
      wait_cycles(SETTLE_CYCLES);
      elapsed = first_done_tick[61] - command_tick[0];
      $display("first drop of station 61 at tick %0d after the command (cycles %0d to %0d), expiry at tick %0d",
               elapsed, command_cycle[0], first_done_cycle[61], expiry);
      check("ticks from the command to the first drop", elapsed, expiry);
      tick_period = CLK_PER_US;
      begin_case("timeout_drop", "drops and releases of a response timeout at a retry limit of 0");
      check_completions(61, 0, 2, "timeout at a retry limit of 0:");
      check_releases(61, '{500, 501}, "timeout at a retry limit of 0:");
      send_retry_list(61, TID_VI, 502, 0, '1);
      wait_cycles(SETTLE_CYCLES);
      check_completions(61, 0, 2, "list after the timeout:");
      check_no_request(4'b0001, 400, "subchannel 0 after the dropped aggregate");
    end

    // Re-armed MPDUs first and in sequence order
    // VO station 40 sends 200 to 204 (1,000 bytes of subframes, 7 symbols) and loses 201 (400
    // bytes) and 203 (300 bytes). A hold keeps the next aggregate closed while the VO limit falls
    // to 4 symbols (583 bytes of subframes), then 205 (200 bytes) waits in the ring. In sequence
    // order 201 goes alone, since 201 and 203 together exceed the limit, and then 203 and 205. With
    // 203 first the aggregate would be 203 and 205, and with the ring first 205 alone.
    begin_case("rearmed_order", "re-armed MPDUs first and in sequence order");
    write_descriptor(0, 40, TID_VO, 200, 96);
    write_descriptor(0, 40, TID_VO, 201, 396);
    write_descriptor(0, 40, TID_VO, 202, 96);
    write_descriptor(0, 40, TID_VO, 203, 296);
    write_descriptor(0, 40, TID_VO, 204, 96);
    send_expecting(0, 40, TID_VO, '{200, 201, 202, 203, 204}, "station 40 first aggregate");
    hold_station[0] = STA_BITS'(40);
    hold_active[0] = 1'b1;
    write_descriptor(0, 40, TID_VO, 205, 196);
    send_retry_list(40, TID_VO, 201, 0, acked_bits(201, '{202, 204}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(40, 3, 0, "loss of 201 and 203:");
    set_txop_limit(AC_VO, 4);
    hold_active[0] = 1'b0;
    send_expecting(0, 40, TID_VO, '{201}, "first re-armed MPDU alone");
    send_retry_list(40, TID_VO, 203, 0, acked_bits(203, '{204}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(40, 4, 0, "first re-armed MPDU acknowledged:");

    // A loss in an aggregate that began with a re-armed MPDU
    begin_case("rearmed_loss", "a loss in an aggregate that began with a re-armed MPDU");
    // 205 is acknowledged and 203 fails again. Under the VO retry limit of 3 it is re-armed at
    // counts 2 and 3 and dropped at its fourth failure.
    send_expecting(0, 40, TID_VO, '{203, 205}, "re-armed MPDU ahead of the ring");
    send_retry_list(40, TID_VO, 203, 0, acked_bits(203, '{204, 205}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(40, 5, 0, "loss of the re-armed MPDU:");
    send_expecting(0, 40, TID_VO, '{203}, "203 at retry count 2");
    send_retry_list(40, TID_VO, 203, 0, acked_bits(203, '{204, 205}));
    send_expecting(0, 40, TID_VO, '{203}, "203 at retry count 3");
    check_completions(40, 5, 0, "203 still re-armed at count 3:");
    check_no_releases("203 still re-armed at count 3:");
    send_retry_list(40, TID_VO, 203, 0, acked_bits(203, '{204, 205}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(40, 5, 1, "203 at its retry limit:");
    check_releases(40, '{203}, "203 at its retry limit:");
    set_txop_limit(AC_VO, 0);

    // Sequence numbers across the wrap at 4096
    // The window start 0 lies past 4094 and 4095, which complete, and bit 1 acknowledges SN 1.
    // SN 0 is re-armed and then acknowledged by bit 6 of a list whose window start is 4090.
    begin_case("wrap", "sequence numbers across 4096");
    write_descriptor(1, 70, TID_BE, 4094, 16);
    write_descriptor(1, 70, TID_BE, 4095, 36);
    write_descriptor(1, 70, TID_BE, 0, 56);
    write_descriptor(1, 70, TID_BE, 1, 76);
    send_expecting(1, 70, TID_BE, '{4094, 4095, 0, 1}, "station 70 across the wrap");
    send_retry_list(70, TID_BE, 0, 1, acked_bits(0, '{1}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(70, 3, 0, "window start 0 after 4095:");
    send_expecting(1, 70, TID_BE, '{0}, "SN 0 re-armed");
    send_retry_list(70, TID_BE, 4090, 1, acked_bits(4090, '{0}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(70, 4, 0, "SN 0 acknowledged from window start 4090:");

    // Bits in every beat, and an MPDU behind the window start
    // Bits 0, 70 and 240 (beats 2, 3 and 5) acknowledge 1000, 1070 and 1240, and 1150 (beat 4) is
    // re-armed. The next list's window start 1200 lies past 1150, which completes.
    begin_case("behind_window", "bits in every beat and an MPDU behind the window start");
    write_descriptor(1, 71, TID_BE, 1000, 16);
    write_descriptor(1, 71, TID_BE, 1070, 36);
    write_descriptor(1, 71, TID_BE, 1150, 56);
    write_descriptor(1, 71, TID_BE, 1240, 76);
    send_expecting(1, 71, TID_BE, '{1000, 1070, 1150, 1240}, "station 71 over four beats");
    send_retry_list(71, TID_BE, 1000, 1, acked_bits(1000, '{1000, 1070, 1240}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(71, 3, 0, "bits in beats 2, 3 and 5:");
    send_expecting(1, 71, TID_BE, '{1150}, "SN 1150 from beat 4");
    send_retry_list(71, TID_BE, 1200, 1, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(71, 4, 0, "SN 1150 behind window start 1200:");

    // The 256 rule
    // 755 is 255 beyond 500 and joins, 756 is 256 beyond and waits. After a list that re-arms 500,
    // 756 still waits, until the list that completes 500.
    begin_case("window_256", "packing stops 256 beyond the oldest unacknowledged MPDU");
    write_descriptor(2, 80, TID_BE, 500, 96);
    write_descriptor(2, 80, TID_BE, 755, 96);
    write_descriptor(2, 80, TID_BE, 756, 96);
    send_expecting(2, 80, TID_BE, '{500, 755}, "SN 755 joins 500");
    write_descriptor(2, 80, TID_BE, 757, 196);
    send_retry_list(80, TID_BE, 500, 2, acked_bits(500, '{755}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(80, 1, 0, "500 lost, 755 acknowledged:");
    send_expecting(2, 80, TID_BE, '{500}, "re-armed 500 without 756");
    send_retry_list(80, TID_BE, 756, 2, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(80, 2, 0, "500 acknowledged:");
    send_expecting(2, 80, TID_BE, '{756, 757}, "756 once 500 completed");
    send_retry_list(80, TID_BE, 758, 2, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(80, 4, 0, "756 and 757:");

    // Across the wrap, 159 is 255 beyond 4000 and 160 is 256 beyond
    begin_case("window_256_wrap", "the 256 rule across 4096");
    write_descriptor(2, 81, TID_BE, 4000, 36);
    write_descriptor(2, 81, TID_BE, 159, 56);
    write_descriptor(2, 81, TID_BE, 160, 76);
    send_expecting(2, 81, TID_BE, '{4000, 159}, "SN 159 joins 4000");
    send_retry_list(81, TID_BE, 160, 2, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(81, 2, 0, "4000 and 159:");
    send_expecting(2, 81, TID_BE, '{160}, "160 once 4000 completed");
    send_retry_list(81, TID_BE, 161, 2, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(81, 3, 0, "160:");

    // A station held before its descriptors arrive
    // Station 90 sends SN 10 and 11 and completes them. Then the hold rises, 12 and 13 come, and
    // station 91 waits behind them. No aggregate opens until the hold is released.
    begin_case("hold_before", "station hold at the packer before the station's descriptors");
    write_descriptor(3, 90, TID_BE, 10, 36);
    write_descriptor(3, 90, TID_BE, 11, 36);
    send_expecting(3, 90, TID_BE, '{10, 11}, "station 90 before the hold");
    hold_station[3] = STA_BITS'(90);
    hold_active[3] = 1'b1;
    send_retry_list(90, TID_BE, 12, 3, '0);
    write_descriptor(3, 90, TID_BE, 12, 36);
    write_descriptor(3, 90, TID_BE, 13, 36);
    write_descriptor(3, 91, TID_BE, 0, 36);
    begin
      int held_building;
      int held_requests;
      held_building = 0;
      held_requests = 0;
      for (int step = 0; step < 600; step++) begin
        held_building += int'(building[3]);
        held_requests += int'(txop_request[3]);
        next_cycle();
      end
      check("cycles building on the held subchannel", held_building, 0);
      check("cycles with a request on the held subchannel", held_requests, 0);
    end
    check_completions(90, 2, 0, "before the hold is released:");
    hold_active[3] = 1'b0;
    send_expecting(3, 90, TID_BE, '{12, 13}, "held station after the release");
    send_retry_list(90, TID_BE, 14, 3, '0);
    send_expecting(3, 91, TID_BE, '{0}, "station behind the held one");
    send_retry_list(91, TID_BE, 1, 3, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(90, 4, 0, "after the hold:");
    check_completions(91, 1, 0, "after the hold:");

    // rst_n while a subchannel packs
    // Station 100's descriptors are lost and never reported. A write in the first cycle after the
    // reset is taken, and its aggregate holds only that MPDU.
    begin_case("reset_packing", "rst_n during packing and a write in the first cycle after it");
    cca_busy[0] = 1'b1;
    for (int index = 0; index < 6; index++) begin
      write_descriptor(0, 100, TID_BE, index, 36);
    end
    wait_cycles(3);
    reset_pulse(3);
    write_descriptor(0, 101, TID_BE, 0, 76);
    check("ring_full after the reset", ring_full, 0);
    check("requests after the reset", txop_request, 0);
    cca_busy[0] = 1'b0;
    send_expecting(0, 101, TID_BE, '{0}, "first write after the reset");
    send_retry_list(101, TID_BE, 1, 0, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(100, 0, 0, "descriptors lost in the reset:");
    check_completions(101, 1, 0, "first write after the reset:");

    // rst_n during a retry list
    // Station 102 is in flight when rst_n cuts its list after two bitmap beats. The reset clears
    // the in-flight record, so the whole list sent again is ignored and no timeout follows.
    begin_case("reset_list", "rst_n during a retry list");
    write_descriptor(1, 102, TID_BE, 0, 36);
    write_descriptor(1, 102, TID_BE, 1, 36);
    write_descriptor(1, 102, TID_BE, 2, 36);
    send_expecting(1, 102, TID_BE, '{0, 1, 2}, "station 102 before the reset");
    retry_valid = 1'b1;
    retry_first = 1'b1;
    retry_data = '0;
    retry_data[7:0] = 8'd102;
    retry_data[19:8] = 12'd3;
    retry_data[23:20] = 4'(4 * SEGMENT_INDEX + 1);
    next_cycle();
    retry_first = 1'b0;
    retry_data = '0;
    wait_cycles(2);
    reset_pulse(3);
    send_retry_list(102, TID_BE, 3, 1, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(102, 0, 0, "list cut by the reset and sent again:");
    check_no_request(4'hF, 1500, "past the lost aggregate's timeout");
    check_completions(102, 0, 0, "no timeout after the reset:");
    check_no_releases("no timeout after the reset:");
    write_descriptor(1, 103, TID_BE, 0, 36);
    write_descriptor(1, 103, TID_BE, 1, 56);
    send_expecting(1, 103, TID_BE, '{0, 1}, "station 103 after the reset");
    send_retry_list(103, TID_BE, 2, 1, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(103, 2, 0, "station 103 after the reset:");

    // Drops over a lowered limit after an unpack, with the first sequence number moving between them
    // VI station 110 packs 100 to 102 (16,000, 100 and 16,000 bytes at MCS 11, 132 symbols) behind a
    // busy medium, and the VI limit then falls to 50 symbols. 100 and 102 alone take 66 symbols each.
    // The unpack re-arms all three. 100 is dropped, 101 opens the next aggregate (F = 101), and 102
    // closes it. The release of 100 is held at the port while 101 opens. 101 then fails at the VI
    // retry limit of 0 and must be released as 101, the new F, and 102, dropped when it is decided
    // again, as 102.
    begin_case("unpack_drop", "drops over a lowered limit after an unpack and the next aggregate's first SN");
    use_rate(11, NDBPS_MCS11);
    cca_busy[2] = 1'b1;
    release_ready = 1'b0;
    write_descriptor(2, 110, TID_VI, 100, 16000);
    write_descriptor(2, 110, TID_VI, 101, 100);
    write_descriptor(2, 110, TID_VI, 102, 16000);
    wait_cycles(SETTLE_CYCLES);
    mark_packing();
    set_txop_limit(AC_VI, 50);
    wait_cycles(SETTLE_CYCLES);
    check_opening_after_drop("100 dropped, 101 opening");
    check_completions(110, 0, 1, "after the unpack:");
    check("release offered while 101 opens", release_valid, 1);
    check("SN offered while 101 opens", release_sn, 100);
    release_ready = 1'b1;
    wait_cycles(10);
    check_releases(110, '{100}, "after the unpack:");
    cca_busy[2] = 1'b0;
    send_expecting(2, 110, TID_VI, '{101}, "101 alone under 50 symbols");
    send_retry_list(110, TID_VI, 101, 2, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(110, 0, 3, "101 at the retry limit and 102 alone over the limit:");
    check_releases(110, '{101, 102}, "101 at the retry limit and 102 alone over the limit:");
    check_no_request(4'b0100, 400, "subchannel 2 after the drops");
    set_txop_limit(AC_VI, 0);
    use_rate(7, NDBPS_MCS7);

    // A drop at the retry limit, then the next aggregate opening as soon as it is reported
    // VI station 111 sends 300 to 302, and 303 and 304 wait in the ring. The list acknowledges 300
    // and 302, so 301 is dropped at offset 1 and released as 301. Its release is held at the port
    // while 303 opens the next aggregate. The next list acknowledges only 304, so 303 is dropped and
    // released as 303, the next aggregate's first SN.
    begin_case("drop_then_open", "a drop at the retry limit followed at once by the next aggregate");
    write_descriptor(3, 111, TID_VI, 300, 36);
    write_descriptor(3, 111, TID_VI, 301, 56);
    write_descriptor(3, 111, TID_VI, 302, 76);
    send_expecting(3, 111, TID_VI, '{300, 301, 302}, "station 111 first aggregate");
    write_descriptor(3, 111, TID_VI, 303, 96);
    write_descriptor(3, 111, TID_VI, 304, 116);
    wait_cycles(SETTLE_CYCLES);
    release_ready = 1'b0;
    mark_packing();
    send_retry_list(111, TID_VI, 300, 3, acked_bits(300, '{300, 302}));
    wait_cycles(SETTLE_CYCLES);
    check_opening_after_drop("301 dropped, 303 opening");
    check_completions(111, 2, 1, "301 at the retry limit:");
    check("release offered while 303 opens", release_valid, 1);
    check("SN offered while 303 opens", release_sn, 301);
    release_ready = 1'b1;
    wait_cycles(10);
    check_releases(111, '{301}, "301 at the retry limit:");
    send_expecting(3, 111, TID_VI, '{303, 304}, "next aggregate from 303");
    send_retry_list(111, TID_VI, 303, 3, acked_bits(303, '{304}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(111, 3, 2, "303 at the retry limit:");
    check_releases(111, '{303}, "303 at the retry limit:");
    check_no_request(4'b1000, 400, "subchannel 3 after the drops");

    // A drop on one subchannel and an opening on another, decided in the same cycle
    // Holds keep both subchannels closed while their descriptors arrive and fall together, so
    // subchannels 0 and 1 are read in the same turn and decided together. Under a VI limit of 20
    // symbols station 114's 600 (16,000 bytes, 110 symbols) is dropped, while station 115's 700
    // opens subchannel 1. 601 opens subchannel 0 once the drop is reported. Both aggregates go in
    // one group, and lists that acknowledge nothing on 0 and only 701 on 1 drop 601 and 700 at the
    // retry limit, which shows each aggregate's first SN.
    begin_case("drop_open_same_cycle", "a drop and an opening on two subchannels in one cycle");
    set_txop_limit(AC_VI, 20);
    cca_busy[1:0] = 2'b11;
    hold_station[0] = STA_BITS'(114);
    hold_station[1] = STA_BITS'(115);
    hold_active[1:0] = 2'b11;
    write_descriptor(0, 114, TID_VI, 600, 16000);
    write_descriptor(0, 114, TID_VI, 601, 36);
    write_descriptor(1, 115, TID_VI, 700, 56);
    write_descriptor(1, 115, TID_VI, 701, 76);
    wait_cycles(SETTLE_CYCLES);
    check_completions(114, 0, 0, "under the holds:");
    hold_active[1:0] = 2'b00;
    wait_cycles(SETTLE_CYCLES);
    check_completions(114, 0, 1, "after the holds:");
    check_releases(114, '{600}, "after the holds:");
    cca_busy[1:0] = 2'b00;
    begin
      int stations[SEG_SUBS] = '{114, 115, 0, 0};
      int tids[SEG_SUBS] = '{TID_VI, TID_VI, TID_VI, TID_VI};
      int bits[SEG_SUBS];
      int counts[SEG_SUBS] = '{1, 2, 0, 0};
      bits[0] = aggregate_bits(114, '{601});
      bits[1] = aggregate_bits(115, '{700, 701});
      send_group(4'b0011, stations, tids, bits, counts, "601 and 700 to 701 in one group");
    end
    send_retry_list(114, TID_VI, 601, 0, '0);
    send_retry_list(115, TID_VI, 700, 1, acked_bits(700, '{701}));
    wait_cycles(SETTLE_CYCLES);
    check_completions(114, 0, 2, "lists of the group:");
    check_completions(115, 1, 1, "lists of the group:");
    check_release_keys('{mpdu_key(114, 601), mpdu_key(115, 700)}, "lists of the group:");
    check_no_request(4'b0011, 400, "subchannels 0 and 1 after the drops");
    set_txop_limit(AC_VI, 0);

    // An unpack under a retry limit of 2 counts no retry
    // BE station 116 sends 400, which fails once, and is packed again with 401 behind a busy medium
    // (3 symbols). The BE limit then falls to 2 symbols, which each fits alone, so the aggregate is
    // unpacked and 400 goes alone. A limit of 2 allows two retries, so 400 must be re-armed after
    // its second failure and dropped only after its third. Had the unpack counted a retry, it would
    // be dropped a transmission early.
    begin_case("unpack_retry_count", "an unpack under a retry limit of 2 counts no retry");
    write_descriptor(1, 116, TID_BE, 400, 196);
    send_expecting(1, 116, TID_BE, '{400}, "400 sent the first time");
    write_descriptor(1, 116, TID_BE, 401, 196);
    cca_busy[1] = 1'b1;
    send_retry_list(116, TID_BE, 400, 1, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(116, 0, 0, "first failure of 400:");
    check("request under the busy medium", txop_request[1], 0);
    set_txop_limit(AC_BE, 2);
    wait_cycles(SETTLE_CYCLES);
    cca_busy[1] = 1'b0;
    send_expecting(1, 116, TID_BE, '{400}, "400 sent the second time, unpacked");
    send_retry_list(116, TID_BE, 400, 1, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(116, 0, 0, "second failure of 400:");
    check_no_releases("second failure of 400:");
    send_expecting(1, 116, TID_BE, '{400}, "400 sent the third time");
    send_retry_list(116, TID_BE, 400, 1, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(116, 0, 1, "third failure of 400:");
    check_releases(116, '{400}, "third failure of 400:");
    send_expecting(1, 116, TID_BE, '{401}, "401 after the drop");
    send_retry_list(116, TID_BE, 402, 1, '0);
    wait_cycles(SETTLE_CYCLES);
    check_completions(116, 1, 1, "401 acknowledged:");
    set_txop_limit(AC_BE, 0);

    // Nothing left to send, and the port rules held throughout
    begin_case("port_rules", "nothing left to send, completion spacing and held releases");
    check_no_request(4'hF, 1500, "end of the test");
    check_no_releases("end of the test:");
    check("drops reported in consecutive cycles", drop_spacing_breaks, 0);
    check("releases withdrawn or changed before they were taken", release_hold_breaks, 0);

    // A hold that rises while its station's aggregate is open
    // SN 0 and 1 of station 95 are packed behind a busy medium before the hold rises, and 2 comes
    // after it. The hold stops only the opening of an aggregate, so 2 joins the open one. This case
    // runs last because its outcome decides what is left on the subchannel.
    begin_case("hold_open", "station hold rising under the station's open aggregate");
    hold_active[3] = 1'b0;
    cca_busy[3] = 1'b1;
    write_descriptor(3, 95, TID_BE, 0, 36);
    write_descriptor(3, 95, TID_BE, 1, 56);
    wait_cycles(SETTLE_CYCLES);
    hold_station[3] = STA_BITS'(95);
    hold_active[3] = 1'b1;
    wait_cycles(2);
    write_descriptor(3, 95, TID_BE, 2, 76);
    wait_cycles(SETTLE_CYCLES);
    cca_busy[3] = 1'b0;
    send_expecting(3, 95, TID_BE, '{0, 1, 2}, "aggregate open under the hold");
    end_case();

    // The runner compares the failed cases with its list of known misses
    $display("%0d passed, %0d failed", checks - failures, failures);
    $display("SEGMENT RETRY DONE");
    $finish;
  end

endmodule
