// Clock that toggles at every step of the proof
module clock_toggle (
  input clk
);

  reg clk_before = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always @* begin
    assume (clk != clk_before);
  end

endmodule
