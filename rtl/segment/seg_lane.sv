// Packer lane descriptor pipeline
module seg_lane
  import dso_pkg::*;
  import seg_pkg::*;
#(
  parameter bit ROTATE = 1'b0,
  parameter int LANES = 1,
  parameter int HOME_SUB = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Issue stage
  input  logic issue_valid,
  input  logic [1:0] issue_sub,
  input  logic issue_rearm,
  input  logic [INDEX_BITS-1:0] issue_index,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic [RETRY_BITS-1:0] issue_retry,
  output logic issue_room,
  input  logic [SEG_SUBS-1:0] flush,
  input  logic hold,

  // Ring words and limits
  input  logic [SEG_SUBS-1:0][DESC_BITS-1:0] ring_data,
  input  logic [AC_COUNT-1:0][SYM_BITS-1:0] limit_symbols,

  // Decision stage
  output logic decide_valid,
  output logic [1:0] decide_sub,
  output logic decide_rearm,
  output logic [INDEX_BITS-1:0] decide_index,
  output logic [SLOT_BITS-1:0] decide_slot,
  output logic [RETRY_BITS-1:0] decide_retry,
  output logic [STA_BITS-1:0] decide_station,
  output logic [SN_BITS-1:0] decide_sn,
  output logic [MCS_BITS-1:0] decide_mcs,
  output logic [1:0] decide_width,
  output logic [1:0] decide_nss,
  output logic [1:0] decide_ac,
  output logic [WORD_BITS-1:0] decide_words,
  output logic signed [SLACK_BITS-1:0] decide_slack,
  output logic [NDBPS_BITS-1:0] decide_ndbps,
  output logic [RECIP_BITS-1:0] decide_recip,
  output logic [SHIFT_BITS-1:0] decide_shift
);

  // Slot source carried with each descriptor
  typedef struct packed {
    logic rearm;
    logic [INDEX_BITS-1:0] index;
    logic [SLOT_BITS-1:0] slot;
    logic [RETRY_BITS-1:0] retry;
  } source_t;

  // The pipeline holds at most this many descriptors, so a held lane never loses a read
  localparam int LANE_DEPTH = 5;

  source_t issue_source;

  assign issue_source = '{
    rearm: issue_rearm,
    index: issue_index,
    slot: issue_slot,
    retry: issue_retry
  };

  // Find the subchannel of each stage from the turn
  // A turning lane is never held, so the descriptor in stage k was issued k cycles ago, when the
  // turn stood k x LANES behind. A fixed lane serves its home subchannel alone.
  logic [1:0] issue_stage_sub;
  logic [1:0] read_sub;
  logic [1:0] arrive_sub;
  logic [1:0] decode_sub;
  logic [1:0] limit_sub;

  if (ROTATE) begin : g_turning_subs
    assign issue_stage_sub = issue_sub;
    assign read_sub = issue_sub - 2'(LANES);
    assign arrive_sub = issue_sub - 2'(2 * LANES);
    assign decode_sub = issue_sub - 2'(3 * LANES);
    assign limit_sub = issue_sub - 2'(4 * LANES);
    assign decide_sub = issue_sub - 2'(5 * LANES);
  end else begin : g_fixed_subs
    assign issue_stage_sub = 2'(HOME_SUB);
    assign read_sub = 2'(HOME_SUB);
    assign arrive_sub = 2'(HOME_SUB);
    assign decode_sub = 2'(HOME_SUB);
    assign limit_sub = 2'(HOME_SUB);
    assign decide_sub = 2'(HOME_SUB);
  end

  // Stage 1: read in the macro
  logic read_valid;
  source_t read_source;

  // Stage 2: word in the ring register
  logic arrive_valid;
  source_t arrive_source_n;

  // Skid entries for words that arrive while the lane is held
  logic [1:0] skid_count;
  source_t skid_head_source;
  logic [D_RETRY-1:0] skid_head_word;

  // Stages 3 to 5
  logic decode_valid;
  logic limit_valid;
  source_t decode_source;
  source_t limit_source_n;
  source_t decide_source;

  // Move the stages forward into free space
  logic decide_free;
  logic limit_move;
  logic limit_free;
  logic decode_move;
  logic decode_free;
  logic head_valid;
  logic head_take;
  logic [2:0] occupancy;

  assign decide_free = ~decide_valid | ~hold;
  assign limit_move = limit_valid & decide_free;
  assign limit_free = ~limit_valid | limit_move;
  assign decode_move = decode_valid & limit_free;
  assign decode_free = ~decode_valid | decode_move;
  assign head_valid = (skid_count != '0) | arrive_valid;
  assign head_take = head_valid & decode_free;

  // Allow a read only while every descriptor in flight has a place to go
  logic decide_leaves;

  assign occupancy = 3'(read_valid) + 3'(arrive_valid) + 3'(skid_count) + 3'(decode_valid) +
                     3'(limit_valid) + 3'(decide_valid);
  assign decide_leaves = decide_valid & ~hold;
  assign issue_room = (occupancy - 3'(decide_leaves)) < 3'(LANE_DEPTH);

  // Pick the oldest word for decoding
  // The access category needs TID bits 2:0 only
  // verilator lint_off UNUSEDSIGNAL
  logic [D_RETRY-1:0] word;
  // verilator lint_on UNUSEDSIGNAL
  source_t head_source;

  always_comb begin
    if (skid_count != '0) begin
      word = skid_head_word;
      head_source = skid_head_source;
    end else begin
      word = ring_data[arrive_sub][D_RETRY-1:0];
      head_source = ~arrive_source_n;
    end
  end

  // Track the valid flags, the skid entries and a flush of any stage's subchannel
  logic arrive_push;

  assign arrive_push = arrive_valid & ((skid_count != '0) | ~decode_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      arrive_valid <= 1'b0;
      decode_valid <= 1'b0;
      limit_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid & ~flush[issue_stage_sub];
      arrive_valid <= read_valid & ~flush[read_sub];
      if (head_take) begin
        decode_valid <= ~flush[arrive_sub];
      end else begin
        decode_valid <= decode_valid & ~decode_move & ~flush[decode_sub];
      end
      if (decode_move) begin
        limit_valid <= ~flush[decode_sub];
      end else begin
        limit_valid <= limit_valid & ~limit_move & ~flush[limit_sub];
      end
      if (limit_move) begin
        decide_valid <= ~flush[limit_sub];
      end else begin
        decide_valid <= decide_valid & ~decide_free & ~flush[decide_sub];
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

  // Check that the skid entries are enough
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(arrive_push && skid_count == 2'd2 && !head_take)) else $error("lane skid overflow");
      assert (!ROTATE || !arrive_push) else $error("turning lane held");
      assert (!ROTATE || !hold) else $error("turning lane asked to hold");
    end
  end

  // Gate the data registers by stage
  logic lane_clk;
  logic decode_clk;
  logic limit_clk;
  logic decide_clk;

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(issue_valid | read_valid | arrive_valid | head_take),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  clock_gate u_decode_gate (
    .clk(clk),
    .enable(head_take),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  clock_gate u_limit_gate (
    .clk(clk),
    .enable(decode_move),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  clock_gate u_decide_gate (
    .clk(clk),
    .enable(limit_move),
    .test_enable(scan_en),
    .gated_clk(decide_clk)
  );

  // Hold the arriving source inverted
  // A flop here drives only an inverted output, so a register copied from another in the same
  // polarity needs an inverter on every bit. Every second copy down the lane is held inverted
  // instead: the arriving source and the fields that pass through stage 4.
  always_ff @(posedge lane_clk) begin
    read_source <= issue_source;
    arrive_source_n <= ~read_source;
  end

  // Build the skid entries only where the lane can be held
  // Turning lanes flush instead of holding, so their words never wait.
  if (ROTATE) begin : g_no_skid
    assign skid_count = '0;
    assign skid_head_source = '0;
    assign skid_head_word = '0;
  end else begin : g_skid
    source_t [1:0] skid_source;
    logic [1:0][D_RETRY-1:0] skid_word;

    // Count the entries, and drop them with a flush of the lane's subchannel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_count <= '0;
      end else if (flush[HOME_SUB]) begin
        skid_count <= '0;
      end else begin
        skid_count <= skid_count - 2'(head_take & (skid_count != '0)) + 2'(arrive_push);
      end
    end

    // Fill the entries in arrival order
    always_ff @(posedge lane_clk) begin
      if (head_take && skid_count != '0) begin
        skid_source[0] <= skid_source[1];
        skid_word[0] <= skid_word[1];
      end
      if (arrive_push) begin
        if (skid_count == 2'd0 || (skid_count == 2'd1 && head_take)) begin
          skid_source[0] <= ~arrive_source_n;
          skid_word[0] <= ring_data[arrive_sub][D_RETRY-1:0];
        end else begin
          skid_source[1] <= ~arrive_source_n;
          skid_word[1] <= ring_data[arrive_sub][D_RETRY-1:0];
        end
      end
    end

    assign skid_head_source = skid_source[0];
    assign skid_head_word = skid_word[0];
  end

  // Decode the ring word
  logic [LEN_BITS-1:0] length;
  logic [1:0] word_ac;
  logic [SYM_BITS-1:0] word_limit;
  logic [NDBPS_BITS-1:0] word_ndbps;
  logic [RECIP_BITS-1:0] word_recip;
  logic [SHIFT_BITS-1:0] word_shift;
  logic [WORD_BITS-1:0] word_words;

  assign length = word[D_LEN +: LEN_BITS];
  assign word_ac = tid_to_ac(word[D_TID +: 3]);
  assign word_limit = limit_symbols[word_ac];

  // Round the MPDU and its delimiter up to 4 bytes, counted in 32-bit words
  assign word_words = WORD_BITS'((15'(length) + 15'd7) >> 2);

  seg_rate_table u_rate (
    .mcs(word[D_MCS +: MCS_BITS]),
    .width(word[D_WIDTH +: 2]),
    .nss_minus_one(word[D_NSS +: 2]),
    .data_bits(word_ndbps),
    .reciprocal(word_recip),
    .shift(word_shift)
  );

  // Stage 3: decoded descriptor
  // The limit is held twice, once for each partial product, to halve the load on its registers.
  logic [STA_BITS-1:0] decode_station;
  logic [SN_BITS-1:0] decode_sn;
  logic [MCS_BITS-1:0] decode_mcs;
  logic [1:0] decode_width;
  logic [1:0] decode_nss;
  logic [1:0] decode_ac;
  logic [WORD_BITS-1:0] decode_words;
  logic [1:0][SYM_BITS-1:0] decode_limit;
  logic [NDBPS_BITS-1:0] decode_ndbps;
  logic [RECIP_BITS-1:0] decode_recip;
  logic [SHIFT_BITS-1:0] decode_shift;

  always_ff @(posedge decode_clk) begin
    decode_source <= head_source;
    decode_station <= word[D_STATION +: STA_BITS];
    decode_sn <= word[D_SN +: SN_BITS];
    decode_mcs <= word[D_MCS +: MCS_BITS];
    decode_width <= word[D_WIDTH +: 2];
    decode_nss <= word[D_NSS +: 2];
    decode_ac <= word_ac;
    decode_words <= word_words;
    decode_limit <= {2{word_limit}};
    decode_ndbps <= word_ndbps;
    decode_recip <= word_recip;
    decode_shift <= word_shift;
  end

  // Stage 4: TXOP limit in bits, as two partial products, and the other fields inverted
  // The low product drops its low four bits, which never reach the room in words. The high one is
  // limit x N_DBPS[16:9], 17 bits.
  logic [STA_BITS-1:0] limit_station_n;
  logic [SN_BITS-1:0] limit_sn_n;
  logic [MCS_BITS-1:0] limit_mcs_n;
  logic [1:0] limit_width_n;
  logic [1:0] limit_nss_n;
  logic [1:0] limit_ac_n;
  logic [WORD_BITS-1:0] limit_words_n;
  logic [SYM_BITS+4:0] limit_product_low;
  logic [SYM_BITS+7:0] limit_product_high;
  logic [NDBPS_BITS-1:0] limit_ndbps_n;
  logic [RECIP_BITS-1:0] limit_recip_n;
  logic [SHIFT_BITS-1:0] limit_shift_n;

  always_ff @(posedge limit_clk) begin
    limit_source_n <= ~decode_source;
    limit_station_n <= ~decode_station;
    limit_sn_n <= ~decode_sn;
    limit_mcs_n <= ~decode_mcs;
    limit_width_n <= ~decode_width;
    limit_nss_n <= ~decode_nss;
    limit_ac_n <= ~decode_ac;
    limit_words_n <= ~decode_words;
    limit_product_low <= (SYM_BITS + 5)'(((SYM_BITS + 9)'(decode_limit[0]) * (SYM_BITS + 9)'(decode_ndbps[8:0])) >> 4);
    limit_product_high <= (SYM_BITS + 8)'(decode_limit[1]) * (SYM_BITS + 8)'(decode_ndbps[NDBPS_BITS-1:9]);
    limit_ndbps_n <= ~decode_ndbps;
    limit_recip_n <= ~decode_recip;
    limit_shift_n <= ~decode_shift;
  end

  // Stage 5: room left under the limit once this MPDU is in, in words
  // With the aggregate at 16 + 32 x B bits and this MPDU at 32 x W bits, the sum exceeds the limit
  // product P exactly when B > floor((P - 16) / 32) - W, which is the room held here. The floor is
  // (P + 16) / 32 - 1, and the low partial product alone decides the carry out of the low five bits.
  logic [SYM_BITS+3:0] limit_room_low;
  logic [WORD_BITS-1:0] limit_words;

  assign limit_words = ~limit_words_n;
  assign limit_room_low = (SYM_BITS + 4)'((limit_product_low + (SYM_BITS + 5)'(1)) >> 1);

  always_ff @(posedge decide_clk) begin
    decide_source <= ~limit_source_n;
    decide_station <= ~limit_station_n;
    decide_sn <= ~limit_sn_n;
    decide_mcs <= ~limit_mcs_n;
    decide_width <= ~limit_width_n;
    decide_nss <= ~limit_nss_n;
    decide_ac <= ~limit_ac_n;
    decide_words <= limit_words;
    decide_slack <= $signed(SLACK_BITS'(limit_room_low)) + $signed(SLACK_BITS'(limit_product_high) << 4) -
                    $signed(SLACK_BITS'(limit_words)) - SLACK_BITS'(1);
    decide_ndbps <= ~limit_ndbps_n;
    decide_recip <= ~limit_recip_n;
    decide_shift <= ~limit_shift_n;
  end

  assign decide_rearm = decide_source.rearm;
  assign decide_index = decide_source.index;
  assign decide_slot = decide_source.slot;
  assign decide_retry = decide_source.retry;

endmodule
