// TXOP coordinator
module txop_coordinator
  import dso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Configuration
  input  logic schedule_enable,
  input  logic [SUBCHANNELS-1:0] sub_enable,
  input  logic [AC_COUNT-1:0][AC_CFG_BITS-1:0] cfg_ac,

  // Requests and frozen totals from the segments
  input  logic [SUBCHANNELS-1:0] request,
  input  logic [SUBCHANNELS-1:0][1:0] request_ac,
  input  logic [SUBCHANNELS-1:0][1:0] request_width,
  input  logic [SEGMENTS-1:0] total_valid,
  input  logic [SUBCHANNELS-1:0][SYM_BITS-1:0] total_symbols,

  // Grant and common end to the segments
  output logic [SEGMENTS-1:0] grant_valid,
  output logic [SUBCHANNELS-1:0] grant_own,
  output logic [SUBCHANNELS-1:0] grant_lent,
  output logic [1:0] grant_ac,
  output logic [SEGMENTS-1:0] end_valid,
  output logic [SYM_BITS-1:0] end_symbols,
  output logic [SUBCHANNELS-1:0] end_member,

  // Transmit commands at the top outputs
  input  logic [SUBCHANNELS-1:0] phy_tx_valid
);

  // Cycle of the schedule, counted from the cycle that sets the grant
  logic [2:0] step;
  logic [SUBCHANNELS-1:0] request_q;
  logic [SUBCHANNELS-1:0][1:0] ac_q;
  logic [SUBCHANNELS-1:0][1:0] width_q;
  logic [SUBCHANNELS-1:0] enable_20_q;
  logic [7:0] enable_40_q;
  logic [3:0] enable_80_q;
  logic [1:0] enable_160_q;
  logic [SUBCHANNELS-1:0] primary_q;
  logic [SUBCHANNELS-1:0] unrefreshed_q;
  logic [1:0] refresh_wait;
  logic [SUBCHANNELS-1:0][1:0] primary_width_q;
  logic [SEGMENTS-1:0] involved_q;
  logic [SYM_BITS-1:0] limit_q;
  logic [SUBCHANNELS-1:0] member_q;
  logic [SUBCHANNELS-1:0][SYM_BITS-1:0] member_total_q;

  logic [SUBCHANNELS-1:0] want_20;
  logic [SUBCHANNELS-1:0] want_40;
  logic [SUBCHANNELS-1:0] want_80;
  logic [SUBCHANNELS-1:0] want_160;
  logic [1:0] any_160;
  logic [3:0] any_80;
  logic [7:0] any_40;
  logic [3:0] quad_160;
  logic [3:0] quad_wins_160;
  logic [SUBCHANNELS-1:0] win160;
  logic [SUBCHANNELS-1:0] win80;
  logic [SUBCHANNELS-1:0] win40;
  logic [SUBCHANNELS-1:0] win20;
  logic [SUBCHANNELS-1:0] granted;
  logic [SUBCHANNELS-1:0] own;
  logic [SUBCHANNELS-1:0] lent;
  logic [SEGMENTS-1:0] involved;
  logic [AC_COUNT-1:0] ac_granted;
  logic [1:0] winning_ac;
  logic idle;
  logic start;
  logic [SYM_BITS-1:0] configured_limit;
  logic [SUBCHANNELS-1:0] covered;
  logic [SEGMENTS-1:0][SYM_BITS-1:0] segment_largest;
  logic [SYM_BITS-1:0] max_total;
  logic gated_total_clk;

  // Pick the largest of four totals. Every pair is compared at once and the winner selected
  // one-hot, because a tree of compare-and-select stages did not fit the cycle.
  function automatic logic [SYM_BITS-1:0] largest_of_four(input logic [3:0][SYM_BITS-1:0] value);
    logic above_01;
    logic above_02;
    logic above_03;
    logic above_12;
    logic above_13;
    logic above_23;
    logic [3:0] wins;
    logic [SYM_BITS-1:0] result;
    above_01 = value[0] >= value[1];
    above_02 = value[0] >= value[2];
    above_03 = value[0] >= value[3];
    above_12 = value[1] >= value[2];
    above_13 = value[1] >= value[3];
    above_23 = value[2] >= value[3];
    wins[0] = above_01 & above_02 & above_03;
    wins[1] = !above_01 & above_12 & above_13;
    wins[2] = !above_02 & !above_12 & above_23;
    wins[3] = !above_03 & !above_13 & !above_23;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result = result | ({SYM_BITS{wins[i]}} & value[i]);
    end
    return result;
  endfunction

  // Register the requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    ac_q <= request_ac;
    width_q <= request_width;
  end

  // Hold the subchannels of the last grant out of arbitration in cycles 4 to 7 of its schedule.
  // Until then request_q can still hold requests computed before the segments saw the grant, and
  // the longest loop, through a partner segment's idle bits, reaches request_q in cycle 8.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unrefreshed_q <= '0;
      refresh_wait <= 2'd0;
    end else if (step == 3'd3) begin
      unrefreshed_q <= grant_own | grant_lent;
      refresh_wait <= 2'd3;
    end else if (refresh_wait != 2'd0) begin
      refresh_wait <= refresh_wait - 2'd1;
    end else begin
      unrefreshed_q <= '0;
    end
  end

  // Keep a copy of the enabled spans beside the arbiter, so that the register file's wire
  // stays out of the grant path. A change of SUB_ENABLE acts one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_20_q <= '1;
      enable_40_q <= '1;
      enable_80_q <= '1;
      enable_160_q <= '1;
    end else begin
      enable_20_q <= sub_enable & ~unrefreshed_q;
      for (int p = 0; p < 8; p++) begin
        enable_40_q[p] <= &(sub_enable[2 * p +: 2] & ~unrefreshed_q[2 * p +: 2]);
      end
      for (int q = 0; q < 4; q++) begin
        enable_80_q[q] <= &(sub_enable[4 * q +: 4] & ~unrefreshed_q[4 * q +: 4]);
      end
      for (int o = 0; o < 2; o++) begin
        enable_160_q[o] <= &(sub_enable[8 * o +: 8] & ~unrefreshed_q[8 * o +: 8]);
      end
    end
  end

  // Sort the requests whose whole span is enabled by width
  always_comb begin
    for (int k = 0; k < SUBCHANNELS; k++) begin
      want_20[k] = request_q[k] & (width_q[k] == WIDTH_20) & enable_20_q[k];
      want_40[k] = request_q[k] & (width_q[k] == WIDTH_40) & enable_40_q[k / 2];
      want_80[k] = request_q[k] & (width_q[k] == WIDTH_80) & enable_80_q[k / 4];
      want_160[k] = request_q[k] & (width_q[k] == WIDTH_160) & enable_160_q[k / 8];
    end
    for (int o = 0; o < 2; o++) begin
      any_160[o] = |want_160[8 * o +: 8];
    end
    for (int q = 0; q < 4; q++) begin
      any_80[q] = |want_80[4 * q +: 4];
      quad_160[q] = |want_160[4 * q +: 4];
    end
    for (int p = 0; p < 8; p++) begin
      any_40[p] = |want_40[2 * p +: 2];
    end
  end

  // Give each aligned block to its widest request, the lowest subchannel first
  always_comb begin
    for (int k = 0; k < SUBCHANNELS; k++) begin
      win160[k] = want_160[k];
      for (int j = (k / 8) * 8; j < k; j++) begin
        win160[k] = win160[k] & !want_160[j];
      end
      win80[k] = want_80[k] & !any_160[k / 8];
      for (int j = (k / 4) * 4; j < k; j++) begin
        win80[k] = win80[k] & !want_80[j];
      end
      win40[k] = want_40[k] & !any_160[k / 8] & !any_80[k / 4];
      if (k % 2 == 1) begin
        win40[k] = win40[k] & !want_40[k - 1];
      end
      win20[k] = want_20[k] & !any_160[k / 8] & !any_80[k / 4] & !any_40[k / 2];
    end
  end

  assign granted = win160 | win80 | win40 | win20;

  // Expand the spans into owned and lent subchannels. A 160 MHz grant belongs to the quad of
  // its primary, which is the lower quad of the octet whenever that one requests.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_wins_160[q] = (q % 2 == 0) ? quad_160[q] : quad_160[q] & !quad_160[q - 1];
    end
    for (int k = 0; k < SUBCHANNELS; k++) begin
      own[k] = win20[k] | (any_40[k / 2] & !any_160[k / 8] & !any_80[k / 4]) |
               (any_80[k / 4] & !any_160[k / 8]) | quad_wins_160[k / 4];
      lent[k] = quad_wins_160[(k / 4) ^ 1];
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      involved[s] = any_160[s / 2] | any_80[s] | any_40[2 * s] | any_40[2 * s + 1] | (|want_20[4 * s +: 4]);
    end
  end

  // Take the highest access category among the granted requests
  always_comb begin
    for (int a = 0; a < AC_COUNT; a++) begin
      ac_granted[a] = 1'b0;
      for (int k = 0; k < SUBCHANNELS; k++) begin
        ac_granted[a] = ac_granted[a] | (granted[k] & (ac_q[k] == 2'(a)));
      end
    end
    if (ac_granted[3]) begin
      winning_ac = 2'd3;
    end else if (ac_granted[2]) begin
      winning_ac = 2'd2;
    end else if (ac_granted[1]) begin
      winning_ac = 2'd1;
    end else begin
      winning_ac = 2'd0;
    end
  end

  // Every request that the arbiter sees wins its block or loses to a wider one, so a grant
  // starts whenever a segment is involved
  assign idle = step == 3'd0;
  assign start = idle & schedule_enable & (|involved);

  // Step through the schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
      grant_valid <= '0;
      end_valid <= '0;
    end else begin
      grant_valid <= involved & {SEGMENTS{idle & schedule_enable}};
      end_valid <= '0;
      if (start) begin
        step <= 3'd1;
      end else if (step == 3'd4) begin
        end_valid <= involved_q;
        step <= 3'd0;
      end else if (!idle) begin
        step <= step + 3'd1;
      end
    end
  end

  // Cycle 0: set the grant. The grant registers load in every idle cycle, not only at a
  // start, to keep the wide start signal out of their enables; the segments read them only
  // with grant_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_own <= '0;
      grant_lent <= '0;
      grant_ac <= 2'd0;
      primary_q <= '0;
      involved_q <= '0;
    end else if (idle) begin
      grant_own <= own & {SUBCHANNELS{schedule_enable}};
      grant_lent <= lent & {SUBCHANNELS{schedule_enable}};
      grant_ac <= winning_ac;
      primary_q <= granted & {SUBCHANNELS{schedule_enable}};
      involved_q <= involved & {SEGMENTS{schedule_enable}};
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      primary_width_q <= width_q;
    end
  end

  // Cycle 1: fetch the winning category's TXOP limit, where 0 and values above the longest
  // PPDU stand for the longest PPDU
  assign configured_limit = cfg_ac[grant_ac][C_TXOP_LIMIT +: SYM_BITS];

  always_ff @(posedge clk) begin
    if (step == 3'd1) begin
      limit_q <= (configured_limit == '0 || configured_limit > SYM_BITS'(LONG_PPDU_SYMBOLS)) ? SYM_BITS'(LONG_PPDU_SYMBOLS) : configured_limit;
    end
  end

  // Cycle 3: register the totals, leaving out members over the limit
  // A segment returns a total of 0 for a primary that it found no aggregate for, and that
  // member is left out too.
  clock_gate u_total_gate (
    .clk(clk),
    .enable(step == 3'd3),
    .test_enable(scan_en),
    .gated_clk(gated_total_clk)
  );

  always_ff @(posedge gated_total_clk) begin
    if (step == 3'd3) begin
      for (int k = 0; k < SUBCHANNELS; k++) begin
        member_q[k] <= primary_q[k] & total_valid[k / 4] & (total_symbols[k] != '0) & (total_symbols[k] <= limit_q);
        member_total_q[k] <= (primary_q[k] & total_valid[k / 4] & (total_symbols[k] <= limit_q)) ? total_symbols[k] : '0;
      end
    end
  end

  // Cycle 4: find the largest remaining total, first within each segment, then across them
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_largest[s] = largest_of_four(member_total_q[4 * s +: 4]);
    end
    max_total = largest_of_four(segment_largest);
  end

  // Mark the owned subchannels whose member stayed in the group
  always_comb begin
    covered = '0;
    for (int k = 0; k < SUBCHANNELS; k++) begin
      if (member_q[k]) begin
        case (primary_width_q[k])
          WIDTH_20: covered[k] = 1'b1;
          WIDTH_40: covered[(k / 2) * 2 +: 2] = 2'b11;
          default: covered[(k / 4) * 4 +: 4] = 4'hF;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_member <= '0;
    end else if (step == 3'd4) begin
      end_member <= covered & grant_own;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 3'd4) begin
      end_symbols <= max_total;
    end
  end

  // Checks start at the first reset, since gate-level runs begin from a random state
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check that no grant spans a subchannel of the previous grant before cycle 9 of that grant
  logic [SUBCHANNELS-1:0] previous_span;
  logic [3:0] grant_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_span <= '0;
      grant_age <= 4'd15;
    end else if (grant_valid != '0) begin
      assert (!checks_on || grant_age >= 4'd9 || ((grant_own | grant_lent) & previous_span) == '0)
        else $error("grant spans subchannels %h of the grant %0d cycles earlier, whose requests are not yet refreshed",
                    (grant_own | grant_lent) & previous_span, grant_age);
      previous_span <= grant_own | grant_lent;
      grant_age <= 4'd1;
    end else if (grant_age != 4'd15) begin
      grant_age <= grant_age + 4'd1;
    end
  end

  // Check that every remaining member reaches the PHY within 11 cycles of its grant:
  // the command must be registered at the output by cycle 11, seen at the port in cycle 12.
  logic [SUBCHANNELS-1:0] expected;
  logic [SUBCHANNELS-1:0][2:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
    end else begin
      for (int k = 0; k < SUBCHANNELS; k++) begin
        if (step == 3'd4 && member_q[k]) begin
          expected[k] <= 1'b1;
          remaining[k] <= 3'd7;
        end else if (expected[k]) begin
          assert (!checks_on || phy_tx_valid[k] || remaining[k] != 3'd0)
            else $error("subchannel %0d: no transmit command within 11 cycles of its grant", k);
          if (phy_tx_valid[k] || remaining[k] == 3'd0) begin
            expected[k] <= 1'b0;
          end
          remaining[k] <= remaining[k] - 3'd1;
        end
      end
    end
  end

endmodule
