// Segment contention engine
module seg_backoff import dso_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] segment_index,
  // Retry limits, TXOP limits and the response timeout are read by other units.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AC_COUNT-1:0][AC_CFG_BITS-1:0] cfg_ac,
  input  logic [TIMING_CFG_BITS-1:0] cfg_timing,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SEG_SUBS-1:0] cfg_sub_enable,
  input  logic tick_us,
  input  logic [SEG_SUBS-1:0] cca_busy,
  input  logic nav_valid,
  input  logic [SEG_SUBS-1:0] nav_mask,
  input  logic [15:0] nav_us,
  output logic [NBR_BITS-1:0] nbr_out,
  // Only the partner segment's idle and NAV bits are used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NBR_BITS-1:0] nbr_lower_in,
  input  logic [NBR_BITS-1:0] nbr_upper_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SEG_SUBS-1:0] agg_ready,
  input  logic [SEG_SUBS-1:0][1:0] agg_ac,
  input  logic [SEG_SUBS-1:0][1:0] agg_width,
  input  logic [SEG_SUBS-1:0] sub_busy,
  input  logic [SEG_SUBS-1:0] result_valid,
  input  logic [SEG_SUBS-1:0] result_success,
  input  logic [SEG_SUBS-1:0][1:0] result_ac,
  output logic [SEG_SUBS-1:0] txop_request,
  output logic [SEG_SUBS-1:0][1:0] txop_ac,
  output logic [SEG_SUBS-1:0][1:0] txop_width
);

  localparam logic [3:0] ECW_LIMIT = 4'd10;

  // The longest AIFS is 31 + 15 x 15 = 256 us, so its last microsecond fits in 8 bits.
  function automatic logic [7:0] aifs_minus_one(input logic [4:0] sifs, input logic [3:0] slots, input logic [3:0] slot);
    logic [8:0] aifs;
    aifs = 9'(sifs) + 9'(slots) * 9'(slot);
    return (aifs == '0) ? '0 : 8'(aifs - 9'd1);
  endfunction

  // Capture the partition inputs
  // Each subchannel registers its own copy of the tick to keep the NAV decrement off a
  // shared high-fanout flop.
  logic [SEG_SUBS-1:0] cca;
  logic nav_valid_q;
  logic [SEG_SUBS-1:0] nav_mask_q;
  logic [15:0] nav_us_q;
  logic [15:0] nav_us_held;
  logic [3:0] partner_idle;
  logic [3:0] partner_nav;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cca <= '1;
      nav_valid_q <= 1'b0;
      nav_mask_q <= '0;
      nav_us_q <= '0;
      nav_us_held <= '0;
      partner_idle <= '0;
      partner_nav <= '0;
    end else begin
      cca <= cca_busy;
      nav_valid_q <= nav_valid;
      nav_mask_q <= nav_mask;
      nav_us_q <= nav_us;
      nav_us_held <= nav_us_q;
      if (segment_index[0]) begin
        partner_idle <= nbr_lower_in[3:0];
        partner_nav <= nbr_lower_in[7:4];
      end else begin
        partner_idle <= nbr_upper_in[3:0];
        partner_nav <= nbr_upper_in[7:4];
      end
    end
  end

  // Capture the configuration
  logic [AC_COUNT-1:0][3:0] aifsn;
  logic [AC_COUNT-1:0][3:0] ecw_min_cfg;
  logic [AC_COUNT-1:0][3:0] ecw_max_cfg;
  logic [4:0] sifs_us;
  logic [3:0] slot_us;
  logic [SEG_SUBS-1:0] sub_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aifsn <= '0;
      ecw_min_cfg <= '0;
      ecw_max_cfg <= '0;
      sifs_us <= '0;
      slot_us <= '0;
      sub_enable <= '0;
    end else begin
      for (int ac = 0; ac < AC_COUNT; ac++) begin
        aifsn[ac] <= cfg_ac[ac][C_AIFSN +: 4];
        ecw_min_cfg[ac] <= cfg_ac[ac][C_ECWMIN +: 4];
        ecw_max_cfg[ac] <= cfg_ac[ac][C_ECWMAX +: 4];
      end
      sifs_us <= cfg_timing[T_SIFS +: 5];
      slot_us <= cfg_timing[T_SLOT +: 4];
      sub_enable <= cfg_sub_enable;
    end
  end

  // Derive AIFS and PIFS
  // The timers compare with the last microsecond of each period. AIFS and slot times below
  // 1 us count as 1 us.
  logic [AC_COUNT-1:0][7:0] aifs_last;
  logic [3:0] slot_last;
  logic [5:0] pifs_us;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aifs_last <= '0;
      slot_last <= '0;
      pifs_us <= '0;
    end else begin
      for (int ac = 0; ac < AC_COUNT; ac++) begin
        aifs_last[ac] <= aifs_minus_one(sifs_us, aifsn[ac], slot_us);
      end
      slot_last <= (slot_us == '0) ? '0 : slot_us - 4'd1;
      pifs_us <= 6'(sifs_us) + 6'(slot_us);
    end
  end

  // Limit the window exponents to a 10-bit backoff
  logic [AC_COUNT-1:0][3:0] ecw_min;
  logic [AC_COUNT-1:0][3:0] ecw_max;

  always_comb begin
    for (int ac = 0; ac < AC_COUNT; ac++) begin
      ecw_min[ac] = (ecw_min_cfg[ac] > ECW_LIMIT) ? ECW_LIMIT : ecw_min_cfg[ac];
      ecw_max[ac] = (ecw_max_cfg[ac] > ECW_LIMIT) ? ECW_LIMIT : ecw_max_cfg[ac];
      if (ecw_max[ac] < ecw_min[ac]) begin
        ecw_max[ac] = ecw_min[ac];
      end
    end
  end

  // Step the random sequence
  // Each segment starts from its own seed, so the four segments draw different sequences.
  logic [31:0] lfsr;
  logic [31:0] lfsr_seed;
  logic [39:0] lfsr_wrapped;

  always_comb begin
    case (segment_index)
      2'd0: lfsr_seed = 32'h1D87_2B41;
      2'd1: lfsr_seed = 32'h5A3C_96E7;
      2'd2: lfsr_seed = 32'hC4F1_0B9D;
      default: lfsr_seed = 32'h8E26_D173;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= lfsr_seed;
    end else begin
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
  end

  assign lfsr_wrapped = {lfsr[7:0], lfsr};

  // Track each subchannel's medium
  logic [SEG_SUBS-1:0] busy;
  logic [SEG_SUBS-1:0] restart;
  logic [SEG_SUBS-1:0] idle_tick;
  logic [SEG_SUBS-1:0] nav_busy;
  logic [SEG_SUBS-1:0] pifs_idle;
  logic [SEG_SUBS-1:0][7:0] idle_count;

  for (genvar sub = 0; sub < SEG_SUBS; sub++) begin : g_medium
    seg_backoff_medium u_medium (
      .clk(clk),
      .rst_n(rst_n),
      .tick_us(tick_us),
      .cca_busy(cca[sub]),
      .sub_busy(sub_busy[sub]),
      .enable(sub_enable[sub]),
      .nav_set(nav_valid_q & nav_mask_q[sub]),
      .nav_us(nav_us_q),
      .nav_us_held(nav_us_held),
      .pifs_us(pifs_us),
      .busy(busy[sub]),
      .restart(restart[sub]),
      .idle_tick(idle_tick[sub]),
      .nav_busy(nav_busy[sub]),
      .pifs_idle(pifs_idle[sub]),
      .idle_count(idle_count[sub])
    );
  end

  // Run one lane per subchannel and access category
  // Simultaneous draws take windows of the sequence two bits apart.
  logic [SEG_SUBS-1:0][AC_COUNT-1:0] lane_ready;
  logic [SEG_SUBS-1:0][AC_COUNT-1:0] lane_zero;

  for (genvar sub = 0; sub < SEG_SUBS; sub++) begin : g_sub
    for (genvar ac = 0; ac < AC_COUNT; ac++) begin : g_ac
      seg_backoff_lane u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .restart(restart[sub]),
        .idle_tick(idle_tick[sub]),
        .idle_count(idle_count[sub]),
        .aifs_last(aifs_last[ac]),
        .slot_last(slot_last),
        .ecw_min(ecw_min[ac]),
        .ecw_max(ecw_max[ac]),
        .random(lfsr_wrapped[2 * (AC_COUNT * sub + ac) +: 10]),
        .traffic(agg_ready[sub] && agg_ac[sub] == 2'(ac)),
        .result_valid(result_valid[sub] && result_ac[sub] == 2'(ac)),
        .result_success(result_success[sub]),
        .ready(lane_ready[sub][ac]),
        .zero_elapsed(lane_zero[sub][ac])
      );
    end
  end

  // Check the subchannels that a wide aggregate spans
  // The primary itself is covered by its AIFS. The partner segment is the other half of the
  // aligned 160 MHz pair (segments 0 and 1, 2 and 3).
  logic [SEG_SUBS-1:0] clear;
  logic partner_clear;
  logic [SEG_SUBS-1:0] span_clear;

  assign clear = pifs_idle & ~sub_busy;
  assign partner_clear = partner_idle == 4'hF && partner_nav == 4'h0;

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      case (agg_width[sub])
        WIDTH_20: span_clear[sub] = 1'b1;
        WIDTH_40: span_clear[sub] = clear[sub ^ 1];
        WIDTH_80: span_clear[sub] = &(clear | (SEG_SUBS'(1) << sub));
        default: span_clear[sub] = &(clear | (SEG_SUBS'(1) << sub)) & partner_clear;
      endcase
    end
  end

  // Register the requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txop_request <= '0;
      txop_ac <= '0;
      txop_width <= '0;
    end else begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        txop_request[sub] <= agg_ready[sub] & !busy[sub] & lane_ready[sub][agg_ac[sub]] & span_clear[sub];
      end
      txop_ac <= agg_ac;
      txop_width <= agg_width;
    end
  end

  // Register the neighbour word
  logic [SEG_SUBS-1:0] backoff_zero;

  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      backoff_zero[sub] = |lane_zero[sub];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_out <= '0;
    end else begin
      nbr_out <= {backoff_zero, nav_busy, pifs_idle};
    end
  end

endmodule
