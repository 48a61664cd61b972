// Retry list output against a copy with stray beats
module retry_stray_merge (
  input logic clk,
  input logic rst_n,
  input logic load,
  input logic [7:0] station,
  input logic [11:0] start,
  input logic [3:0] subchannel,
  input logic [3:0] tid,
  input logic [255:0] row
);

  logic real_valid;
  logic real_first;
  logic [63:0] real_data;
  logic other_valid;
  logic other_first;
  logic [63:0] other_data;

  ack_merge_retry_out u_real (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load(load),
    .station(station),
    .start(start),
    .subchannel(subchannel),
    .tid(tid),
    .row(row),
    .retry_valid(real_valid),
    .retry_first(real_first),
    .retry_data(real_data)
  );

  ack_merge_retry_out_other u_other (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load(load),
    .station(station),
    .start(start),
    .subchannel(subchannel),
    .tid(tid),
    .row(row),
    .retry_valid(other_valid),
    .retry_first(other_first),
    .retry_data(other_data)
  );

  // Route both to the segments
  logic [3:0] real_segment_valid;
  logic real_segment_first;
  logic [63:0] real_segment_data;
  logic [3:0] other_segment_valid;
  logic other_segment_first;
  logic [63:0] other_segment_data;

  retry_router u_real_router (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .retry_valid(real_valid),
    .retry_first(real_first),
    .retry_data(real_data),
    .segment_valid(real_segment_valid),
    .segment_first(real_segment_first),
    .segment_data(real_segment_data)
  );

  retry_router u_other_router (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .retry_valid(other_valid),
    .retry_first(other_first),
    .retry_data(other_data),
    .segment_valid(other_segment_valid),
    .segment_first(other_segment_first),
    .segment_data(other_segment_data)
  );

  // Count the real beats each segment has had since its last header, up to four
  logic [3:0][2:0] beats_seen;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
      beats_seen <= {4{3'd4}};
    end else begin
      for (int segment = 0; segment < 4; segment++) begin
        if (real_segment_valid[segment]) begin
          if (real_segment_first) begin
            beats_seen[segment] <= 3'd0;
          end else if (beats_seen[segment] != 3'd4) begin
            beats_seen[segment] <= beats_seen[segment] + 3'd1;
          end
        end
      end
    end
  end

  // Check that every real beat is sent unchanged, and that any other beat is a stray one
  always_comb begin
    if (checks_on) begin
      for (int segment = 0; segment < 4; segment++) begin
        if (real_segment_valid[segment]) begin
          assert (other_segment_valid[segment]);
          assert (other_segment_first == real_segment_first);
          assert (other_segment_data == real_segment_data);
        end
        if (other_segment_valid[segment] && !real_segment_valid[segment]) begin
          assert (!other_segment_first);
          assert (beats_seen[segment] == 3'd4);
        end
      end
    end
  end

endmodule
