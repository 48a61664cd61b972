// Used bits to symbols divider
module seg_divider
  import dso_pkg::*;
  import seg_pkg::*;
#(
  parameter int TAG_BITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [USED_BITS-1:0] used_bits,
  input  logic [RECIP_BITS-1:0] reciprocal,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [QUOTIENT_BITS-1:0] symbols
);

  localparam int FRACTION_BITS = SHIFT_BASE;

  // Step the valid flags, tags and shifts through the four stages
  logic [3:0] stage_valid;
  logic [2:0][TAG_BITS-1:0] stage_tag;
  logic [2:0][SHIFT_BITS-1:0] stage_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[1:0], in_tag};
    stage_shift <= {stage_shift[1:0], shift};
  end

  assign out_valid = stage_valid[3];

  // Split the final carry chain at the binary point
  localparam int ROWS = RECIP_BITS;
  localparam int HIGH_BITS = PRODUCT_BITS - FRACTION_BITS;

  // Mark the bits of the carry-save pair that some total and reciprocal can set
  function automatic logic [1:0][CARRY_SAVE_BITS-1:0] saved_reach();
    logic [CARRY_SAVE_ROWS-1:0][CARRY_SAVE_BITS-1:0] masks;
    masks = '0;
    for (int row = 0; row < ROWS; row++) begin
      masks[row] = CARRY_SAVE_BITS'({USED_BITS{1'b1}}) << row;
    end
    return carry_save(masks, 1'b1);
  endfunction

  localparam logic [1:0][CARRY_SAVE_BITS-1:0] SAVED_REACH = saved_reach();

  // Stage 1: product in carry-save form
  // Only the bits that can be set are registered.
  logic [CARRY_SAVE_ROWS-1:0][CARRY_SAVE_BITS-1:0] product_rows;
  logic [1:0][CARRY_SAVE_BITS-1:0] product_saved;
  logic [1:0][PRODUCT_BITS-1:0] saved;

  always_comb begin
    product_rows = '0;
    for (int row = 0; row < ROWS; row++) begin
      product_rows[row] = reciprocal[row] ? (CARRY_SAVE_BITS'(used_bits) << row) : '0;
    end
    product_saved = carry_save(product_rows, 1'b0);
  end

  for (genvar row = 0; row < 2; row++) begin : g_saved
    for (genvar position = 0; position < PRODUCT_BITS; position++) begin : g_bit
      if (SAVED_REACH[row][position]) begin : g_register
        logic saved_bit;

        always_ff @(posedge clk) begin
          saved_bit <= product_saved[row][position];
        end

        assign saved[row][position] = saved_bit;
      end else begin : g_zero
        assign saved[row][position] = 1'b0;
      end
    end
  end

  // Stage 2: add the fraction, keeping its carry and whether it is nonzero, and add the integer
  // part without that carry
  // A sum a + b is zero in its low bits exactly when a ^ b equals (a | b) << 1 there, which needs no
  // carry chain.
  logic [FRACTION_BITS-1:0] fraction_first;
  logic [FRACTION_BITS-1:0] fraction_second;
  logic [FRACTION_BITS:0] fraction_sum;
  logic fraction_carry;
  logic fraction_nonzero;
  logic [HIGH_BITS-1:0] high_sum;

  assign fraction_first = saved[0][FRACTION_BITS-1:0];
  assign fraction_second = saved[1][FRACTION_BITS-1:0];
  assign fraction_sum = (FRACTION_BITS + 1)'(fraction_first) + (FRACTION_BITS + 1)'(fraction_second);

  always_ff @(posedge clk) begin
    fraction_carry <= fraction_sum[FRACTION_BITS];
    fraction_nonzero <= (fraction_first ^ fraction_second) != ((fraction_first | fraction_second) << 1);
    high_sum <= saved[0][PRODUCT_BITS-1:FRACTION_BITS] + saved[1][PRODUCT_BITS-1:FRACTION_BITS];
  end

  // Stage 3: add the carry of the fraction
  logic [HIGH_BITS-1:0] upper;
  logic remainder_low;

  always_ff @(posedge clk) begin
    upper <= high_sum + HIGH_BITS'(fraction_carry);
    remainder_low <= fraction_nonzero;
  end

  // Stage 4: shift and round up
  logic [QUOTIENT_BITS-1:0] upper_shifted;
  logic [HIGH_BITS-1:0] upper_mask;
  logic remainder_nonzero;

  assign upper_shifted = QUOTIENT_BITS'(upper >> stage_shift[2]);
  assign upper_mask = ~({HIGH_BITS{1'b1}} << stage_shift[2]);
  assign remainder_nonzero = remainder_low | |(upper & upper_mask);

  always_ff @(posedge clk) begin
    out_tag <= stage_tag[2];
    symbols <= upper_shifted + QUOTIENT_BITS'(remainder_nonzero);
  end

endmodule
