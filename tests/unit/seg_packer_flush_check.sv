// Packer decisions against closed aggregates
module seg_packer_flush_check
  import dso_pkg::*;
  import seg_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [LANES-1:0] decide_valid,
  input  logic [LANES-1:0][1:0] decide_sub,
  input  logic [SEG_SUBS-1:0] agg_closed,
  input  logic [SEG_SUBS-1:0][COUNT_BITS-1:0] agg_count
);

  // Run clk as a clock, and start in reset
  clock_toggle u_clock (
    .clk(clk)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Check that no lane decides a descriptor for a closed aggregate
  always_ff @(posedge clk) begin
    if (started) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(decide_valid[lane] && agg_closed[decide_sub[lane]]));
      end
    end
  end

  // Bound each aggregate at AGG_MAX MPDUs, closed when full
  // Induction needs these bounds for the packer's own check that an empty aggregate holds no words,
  // because from a free state a count past AGG_MAX could wrap to zero with words left.
  always_ff @(posedge clk) begin
    if (started) begin
      for (int sub = 0; sub < SEG_SUBS; sub++) begin
        assert (agg_count[sub] <= COUNT_BITS'(AGG_MAX));
        assert (agg_count[sub] != COUNT_BITS'(AGG_MAX) || agg_closed[sub]);
      end
    end
  end

endmodule

bind seg_packer seg_packer_flush_check #(
  .LANES(PACKER_LANES)
) u_flush_check (
  .clk(clk),
  .rst_n(rst_n),
  .decide_valid(decide_valid),
  .decide_sub(decide_sub),
  .agg_closed(agg_closed),
  .agg_count(agg_count)
);

// The clock assumption needs the global clock, so it is read separately (clock_toggle.v)
(* blackbox *)
module clock_toggle (
  input logic clk
);
endmodule
