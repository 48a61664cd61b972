// Top that keeps the station of each completion
module dso_scheduler
  import dso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [STA_BITS-1:0] last_station
);

  logic done_valid;
  logic [STA_BITS-1:0] done_station;

  segment_engine u_segment0 (
    .clk(clk),
    .rst_n(rst_n),
    .done_valid(done_valid),
    .done_station(done_station)
  );

  always_ff @(posedge clk) begin
    if (done_valid) begin
      last_station <= done_station;
    end
  end

endmodule
