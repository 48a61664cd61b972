// Padding unit and transmit command build
module seg_pad
  import dso_pkg::*;
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SEG_SUBS-1:0] start,
  input  logic [SYM_BITS-1:0] end_symbols,

  // Frozen aggregates
  input  logic [SEG_SUBS-1:0][COUNT_BITS-1:0] agg_count,
  input  logic [SEG_SUBS-1:0][USED_BITS-1:0] agg_total,
  input  logic [SEG_SUBS-1:0][STA_BITS-1:0] agg_station,
  input  logic [SEG_SUBS-1:0][MCS_BITS-1:0] agg_mcs,
  input  logic [SEG_SUBS-1:0][1:0] agg_width,
  input  logic [SEG_SUBS-1:0][1:0] agg_nss,
  input  logic [SEG_SUBS-1:0][NDBPS_BITS-1:0] agg_ndbps,

  // Transmit commands
  output logic [SEG_SUBS-1:0] tx_valid,
  output logic [SEG_SUBS-1:0][TX_CMD_BITS-1:0] tx_cmd
);

  localparam int PRODUCT_WIDTH = SYM_BITS + NDBPS_BITS;
  localparam int MULTIPLIERS = SEG_SUBS / 2;

  // Step a group through its two slots
  // Every member of a group starts in the same cycle. Multiplier m takes subchannel 2m in the start
  // cycle and subchannel 2m + 1 in the next, and adds each one a cycle later, so that every pad is in
  // its command register by the cycle of the command.
  logic [SEG_SUBS-1:0] members;
  logic odd_slot;
  logic last_add;
  logic pad_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      members <= '0;
      odd_slot <= 1'b0;
      last_add <= 1'b0;
      tx_valid <= '0;
    end else begin
      if (|start) begin
        members <= start;
      end
      odd_slot <= |start;
      last_add <= odd_slot;
      tx_valid <= last_add ? members : '0;
    end
  end

  clock_gate u_pad_gate (
    .clk(clk),
    .enable((|start) | odd_slot | last_add),
    .test_enable(scan_en),
    .gated_clk(pad_clk)
  );

  // Form end x N_DBPS - used bits in carry-save form
  // The rows of the product and the negated used bits are reduced to two, so that the only carry
  // chain comes in the next cycle. The low bits of the used bits are TOTAL_LOW_BITS, which is not
  // zero, so the negation is the inverted word count above the negated low bits. The segment holds
  // the common end from its end_valid to the next one, so both slots and the commands read it
  // directly.
  localparam int WORD_SHIFT = $bits(TOTAL_LOW_BITS);
  localparam logic [WORD_SHIFT-1:0] NEGATED_LOW_BITS = -TOTAL_LOW_BITS;

  function automatic logic [CARRY_SAVE_ROWS-1:0][CARRY_SAVE_BITS-1:0] pad_rows(
      input logic [SYM_BITS-1:0] end_value, input logic [NDBPS_BITS-1:0] data_bits,
      input logic [PRODUCT_WIDTH-WORD_SHIFT-1:0] negated_words);
    logic [CARRY_SAVE_ROWS-1:0][CARRY_SAVE_BITS-1:0] rows;
    rows = '0;
    for (int row = 0; row < SYM_BITS; row++) begin
      rows[row] = end_value[row] ? (CARRY_SAVE_BITS'(data_bits) << row) : '0;
    end
    rows[SYM_BITS] = CARRY_SAVE_BITS'({negated_words, NEGATED_LOW_BITS});
    return rows;
  endfunction

  // Register only the bits that some end, N_DBPS and total can set
  localparam logic [1:0][CARRY_SAVE_BITS-1:0] SAVED_REACH = carry_save(pad_rows('1, '1, '1), 1'b1);

  logic [MULTIPLIERS-1:0][1:0][PRODUCT_WIDTH-1:0] pad_saved;

  for (genvar multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin : g_multiplier
    logic [1:0] sub;
    logic [1:0][CARRY_SAVE_BITS-1:0] sums;

    assign sub = 2'(2 * multiplier) + 2'(odd_slot);
    assign sums = carry_save(pad_rows(end_symbols, agg_ndbps[sub],
                                      ~(PRODUCT_WIDTH - WORD_SHIFT)'(agg_total[sub][USED_BITS-1:WORD_SHIFT])), 1'b0);

    for (genvar row = 0; row < 2; row++) begin : g_row
      for (genvar position = 0; position < PRODUCT_WIDTH; position++) begin : g_bit
        if (SAVED_REACH[row][position]) begin : g_register
          logic saved_bit;

          always_ff @(posedge pad_clk) begin
            saved_bit <= sums[row][position];
          end

          assign pad_saved[multiplier][row][position] = saved_bit;
        end else begin : g_zero
          assign pad_saved[multiplier][row][position] = 1'b0;
        end
      end
    end
  end

  // Add the two rows into the command's pad field
  // Only whole bytes are kept, with the sign bit that the check below reads.
  logic [SEG_SUBS-1:0][PRODUCT_WIDTH-4:0] pad_bytes;

  always_ff @(posedge pad_clk) begin
    for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
      if (odd_slot || last_add) begin
        pad_bytes[2 * multiplier + int'(last_add)] <= (PRODUCT_WIDTH - 3)'((pad_saved[multiplier][0] + pad_saved[multiplier][1]) >> 3);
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

  // Check that no pad is negative
  // The product is below 2^25 and the used bits below 2^23, so a negative pad sets the top bit.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        if (tx_valid[sub]) begin
          assert (!pad_bytes[sub][PRODUCT_WIDTH-4]) else $error("negative pad on subchannel %0d", sub);
        end
      end
    end
  end

  // Check that a group starts only once the slots of the last one are free
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!((|start) && (odd_slot || last_add))) else $error("pad started during the slots of another group");
    end
  end

  // Check that the common end holds from the start of a group to its commands
  logic [SYM_BITS-1:0] started_end;

  always_ff @(posedge clk) begin
    if (|start) begin
      started_end <= end_symbols;
    end
    if (checks_on && rst_n && (odd_slot || last_add || (|tx_valid))) begin
      assert (end_symbols == started_end) else $error("common end changed while padding");
    end
  end

  // Build the commands from the frozen aggregates
  // The fields are read straight from their registers and are valid only with tx_valid. The
  // aggregates stay frozen from the grant until the exchange resolves, long after the command.
  always_comb begin
    for (int sub = 0; sub < SEG_SUBS; sub++) begin
      tx_cmd[sub] = {
        MPDU_COUNT_BITS'(agg_count[sub]),
        PAD_BYTE_BITS'(pad_bytes[sub]),
        end_symbols,
        agg_nss[sub],
        agg_width[sub],
        agg_mcs[sub],
        agg_station[sub]
      };
    end
  end

endmodule
