// Microsecond time base
module time_base (
  input  logic clk,
  input  logic rst_n,
  input  logic [9:0] clk_per_us,
  output logic tick_us
);

  logic [9:0] count;

  // Pulse once every configured number of cycles, and hold the count while the setting is zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 10'd1;
      tick_us <= 1'b0;
    end else if (clk_per_us == 10'd0) begin
      tick_us <= 1'b0;
    end else if (count >= clk_per_us) begin
      count <= 10'd1;
      tick_us <= 1'b1;
    end else begin
      count <= count + 10'd1;
      tick_us <= 1'b0;
    end
  end

endmodule
