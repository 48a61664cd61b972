// TXOP coordinator test
module top_txop_tb;

  import dso_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [AC_COUNT-1:0][AC_CFG_BITS-1:0] cfg_ac;
  logic [SUBCHANNELS-1:0] request = '0;
  logic [SUBCHANNELS-1:0][1:0] request_ac = '0;
  logic [SUBCHANNELS-1:0][1:0] request_width = '0;
  logic [SEGMENTS-1:0] total_valid = '0;
  logic [SUBCHANNELS-1:0][SYM_BITS-1:0] total_symbols = '0;
  logic [SEGMENTS-1:0] grant_valid;
  logic [SUBCHANNELS-1:0] grant_own;
  logic [SUBCHANNELS-1:0] grant_lent;
  logic [1:0] grant_ac;
  logic [SEGMENTS-1:0] end_valid;
  logic [SYM_BITS-1:0] end_symbols;
  logic [SUBCHANNELS-1:0] end_member;
  logic [SUBCHANNELS-1:0] phy_tx_valid = '0;
  logic [SUBCHANNELS-1:0] sub_enable = '1;
  logic schedule_enable = 1'b1;

  // TXOP limits: background 0 and best effort 450 (both the longest PPDU), video 221, voice 110 symbols
  assign cfg_ac[0] = AC_CFG_BITS'(0);
  assign cfg_ac[1] = AC_CFG_BITS'(450 << C_TXOP_LIMIT);
  assign cfg_ac[2] = AC_CFG_BITS'(221 << C_TXOP_LIMIT);
  assign cfg_ac[3] = AC_CFG_BITS'(110 << C_TXOP_LIMIT);

  txop_coordinator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .schedule_enable(schedule_enable),
    .sub_enable(sub_enable),
    .cfg_ac(cfg_ac),
    .request(request),
    .request_ac(request_ac),
    .request_width(request_width),
    .total_valid(total_valid),
    .total_symbols(total_symbols),
    .grant_valid(grant_valid),
    .grant_own(grant_own),
    .grant_lent(grant_lent),
    .grant_ac(grant_ac),
    .end_valid(end_valid),
    .end_symbols(end_symbols),
    .end_member(end_member),
    .phy_tx_valid(phy_tx_valid)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic drive(input int sub, input int ac, input int width);
    request[sub] = 1'b1;
    request_ac[sub] = 2'(ac);
    request_width[sub] = 2'(width);
  endtask

  // Reference arbitration, written as the plan states it: each aligned block goes to its
  // widest request whose whole span is enabled, the lowest subchannel first
  typedef struct packed {
    logic [SEGMENTS-1:0] valid;
    logic [SUBCHANNELS-1:0] own;
    logic [SUBCHANNELS-1:0] lent;
    logic [SUBCHANNELS-1:0] primary;
    logic [1:0] ac;
  } grant_t;

  function automatic grant_t reference_grant(input logic [SUBCHANNELS-1:0] want, input logic [SUBCHANNELS-1:0][1:0] ac,
                                             input logic [SUBCHANNELS-1:0][1:0] width, input logic [SUBCHANNELS-1:0] enabled);
    grant_t grant;
    logic [SUBCHANNELS-1:0] taken;
    int span;
    int base;
    bit free;
    grant = '0;
    taken = '0;
    for (int w = 3; w >= 0; w--) begin
      for (int k = 0; k < SUBCHANNELS; k++) begin
        span = 1 << w;
        base = (k / span) * span;
        free = 1'b1;
        for (int j = base; j < base + span; j++) begin
          free = free & enabled[j] & !taken[j];
        end
        if (want[k] && width[k] == 2'(w) && free) begin
          grant.primary[k] = 1'b1;
          for (int j = base; j < base + span; j++) begin
            taken[j] = 1'b1;
            if (w < 3 || j / 4 == k / 4) begin
              grant.own[j] = 1'b1;
            end else begin
              grant.lent[j] = 1'b1;
            end
          end
          if (ac[k] > grant.ac) begin
            grant.ac = ac[k];
          end
        end
      end
    end
    for (int seg = 0; seg < SEGMENTS; seg++) begin
      grant.valid[seg] = |(grant.own[4 * seg +: 4] | grant.lent[4 * seg +: 4]);
    end
    return grant;
  endfunction

  // Hold requests after their grant for the given cycles, as the segments present them, and log
  // each grant with its cycle counted from the first
  logic [SUBCHANNELS-1:0] grant_spans[$];
  int grant_cycles[$];

  task automatic hold_requests(input int cycles);
    int first;
    grant_spans.delete();
    grant_cycles.delete();
    first = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      if (grant_valid != '0) begin
        if (first < 0) begin
          first = cycle;
        end
        grant_spans.push_back(grant_own | grant_lent);
        grant_cycles.push_back(cycle - first);
        $display("  grant in cycle %0d: own %h lent %h", cycle - first, grant_own, grant_lent);
      end
    end
    request = '0;
    repeat (12) @(posedge clk);
    #0.1;
  endtask

  function automatic bit grants_are(input logic [SUBCHANNELS-1:0] spans[$], input int cycles[$]);
    return grant_spans == spans && grant_cycles == cycles;
  endfunction

  // Compare random groups with the reference, grant and common end
  task automatic random_groups(input int trials);
    grant_t expected;
    logic [SUBCHANNELS-1:0] want;
    logic [SUBCHANNELS-1:0][1:0] ac;
    logic [SUBCHANNELS-1:0][1:0] width;
    logic [SUBCHANNELS-1:0][SYM_BITS-1:0] totals;
    logic [SEGMENTS-1:0] totals_valid;
    logic [SYM_BITS-1:0] limit;
    logic [SYM_BITS-1:0] expected_end;
    logic [SUBCHANNELS-1:0] stayed;
    logic [SUBCHANNELS-1:0] covered;
    int bad_grants;
    int bad_ends;
    int groups;
    int cycle;
    bad_grants = 0;
    bad_ends = 0;
    groups = 0;
    for (int trial = 0; trial < trials; trial++) begin
      want = SUBCHANNELS'($urandom) & SUBCHANNELS'($urandom);
      for (int k = 0; k < SUBCHANNELS; k++) begin
        ac[k] = 2'($urandom);
        width[k] = 2'($urandom);
      end
      sub_enable = ($urandom_range(3) == 0) ? SUBCHANNELS'($urandom) : '1;
      schedule_enable = $urandom_range(15) != 0;
      repeat (2) @(posedge clk);
      #0.1;
      expected = reference_grant(want, ac, width, sub_enable);
      if (!schedule_enable) begin
        expected = '0;
      end
      request = want;
      request_ac = ac;
      request_width = width;
      @(posedge clk);
      #0.1;
      request = '0;
      cycle = 0;
      while (grant_valid == '0 && cycle < 3) begin
        @(posedge clk);
        #0.1;
        cycle++;
      end
      if (grant_valid != expected.valid || (expected.valid != '0 &&
          (grant_own != expected.own || grant_lent != expected.lent || grant_ac != expected.ac))) begin
        bad_grants++;
        $display("  grant %b own %h lent %h ac %0d, expected %b %h %h %0d (requests %h)", grant_valid, grant_own,
                 grant_lent, grant_ac, expected.valid, expected.own, expected.lent, expected.ac, want);
      end
      if (grant_valid == '0) begin
        schedule_enable = 1'b1;
        continue;
      end
      groups++;

      // Return totals, some over the limit and some segments silent
      repeat (2) @(posedge clk);
      #0.1;
      for (int k = 0; k < SUBCHANNELS; k++) begin
        totals[k] = ($urandom_range(7) == 0) ? '0 : SYM_BITS'($urandom_range(1, 480));
      end
      totals_valid = SEGMENTS'($urandom) | SEGMENTS'($urandom) | SEGMENTS'($urandom);
      total_valid = totals_valid;
      total_symbols = totals;
      limit = SYM_BITS'(cfg_ac[expected.ac][C_TXOP_LIMIT +: SYM_BITS]);
      if (limit == '0 || limit > SYM_BITS'(LONG_PPDU_SYMBOLS)) begin
        limit = SYM_BITS'(LONG_PPDU_SYMBOLS);
      end
      expected_end = '0;
      stayed = '0;
      covered = '0;
      for (int k = 0; k < SUBCHANNELS; k++) begin
        if (expected.primary[k] && totals_valid[k / 4] && totals[k] != '0 && totals[k] <= limit) begin
          stayed[k] = 1'b1;
          if (totals[k] > expected_end) begin
            expected_end = totals[k];
          end
          for (int j = 0; j < SUBCHANNELS; j++) begin
            if (width[k] == WIDTH_20 ? j == k : width[k] == WIDTH_40 ? j / 2 == k / 2 : j / 4 == k / 4) begin
              covered[j] = 1'b1;
            end
          end
        end
      end
      @(posedge clk);
      #0.1;
      total_valid = '0;
      total_symbols = '0;
      cycle = 0;
      while (end_valid == '0 && cycle < 5) begin
        @(posedge clk);
        #0.1;
        cycle++;
      end
      if (end_valid != expected.valid || end_symbols != expected_end || end_member != (covered & expected.own)) begin
        bad_ends++;
        $display("  end %b %0d member %h, expected %b %0d %h", end_valid, end_symbols, end_member, expected.valid,
                 expected_end, covered & expected.own);
      end

      // Send the commands of the members that stayed
      repeat (4) @(posedge clk);
      #0.1;
      phy_tx_valid = stayed;
      @(posedge clk);
      #0.1;
      phy_tx_valid = '0;
      repeat (2) @(posedge clk);
      #0.1;
    end
    $display("  %0d trials, %0d groups granted", trials, groups);
    check("random grants match the reference", bad_grants == 0 && groups > trials / 2);
    check("random common ends and member masks match the reference", bad_ends == 0);
  endtask

  initial begin
    bit late;
    int cycle;

    late = $test$plusargs("late") ? 1 : 0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    $display("Requesting a mixed group");
    @(posedge clk);
    #0.1;
    drive(1, 1, 0);
    drive(2, 3, 0);
    drive(4, 2, 2);
    drive(5, 0, 0);
    drive(8, 1, 3);
    drive(13, 1, 0);

    cycle = 0;
    while (grant_valid == '0 && cycle < 20) begin
      @(posedge clk);
      #0.1;
      cycle++;
    end
    request = '0;
    check("grant goes to all four segments", grant_valid == 4'b1111);
    check("owned subchannels cover each granted span", grant_own == 16'h0FF6);
    check("160 MHz span lends the partner segment", grant_lent == 16'hF000);
    check("voice wins the group", grant_ac == 2'd3);

    // Totals reach the coordinator in cycle 3, two cycles after the segments see the grant
    $display("Returning totals, the 80 MHz member over the voice limit");
    repeat (2) @(posedge clk);
    #0.1;
    total_valid = 4'b0111;
    total_symbols[1] = 9'd50;
    total_symbols[2] = 9'd100;
    total_symbols[4] = 9'd200;
    total_symbols[8] = 9'd80;
    @(posedge clk);
    #0.1;
    total_valid = '0;
    total_symbols = '0;
    cycle = 0;
    while (end_valid == '0 && cycle < 20) begin
      @(posedge clk);
      #0.1;
      cycle++;
    end
    check("common end reaches the segments of the grant", end_valid == 4'b1111);
    check("common end is the largest remaining total", end_symbols == 9'd100);
    check("member mask leaves out the 80 MHz span", end_member == 16'h0F06);

    // Commands seen at the outputs in cycle 12 are the latest allowed
    $display("Sending the transmit commands in cycle %0d", late ? 13 : 12);
    repeat (late ? 8 : 7) @(posedge clk);
    #0.1;
    phy_tx_valid = 16'h0106;
    @(posedge clk);
    #0.1;
    phy_tx_valid = '0;
    repeat (12) @(posedge clk);

    if (!late) begin
      $display("Holding a 40 MHz request over subchannel 9 after 9 is granted");
      @(posedge clk);
      #0.1;
      drive(9, 1, 0);
      @(posedge clk);
      #0.1;
      drive(8, 3, 1);
      hold_requests(14);
      check("40 MHz span waits until cycle 9 of the grant on 9", grants_are('{16'h0200, 16'h0300}, '{0, 9}));

      $display("Holding a 160 MHz request over subchannel 4 after 4 is granted, beside a request on 12");
      drive(4, 1, 0);
      @(posedge clk);
      #0.1;
      drive(0, 3, 3);
      drive(12, 1, 0);
      hold_requests(14);
      check("other subchannels are granted in cycle 5 and the 160 MHz span in cycle 10",
            grants_are('{16'h0010, 16'h1000, 16'h00FF}, '{0, 5, 10}));

      $display("Comparing random groups with the reference");
      random_groups(400);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "coordinator test failed");
    end
    $finish;
  end

endmodule
