// Retry unit with stray retry beats
module retry_stray_segment #(
  parameter REMOVE_STRAY = 0,
  parameter CHECK_STRAY = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] retry_limit,
  input  logic [3:0] list_write,
  input  logic [19:0] list_write_index,
  input  logic [31:0] list_write_slot,
  input  logic [31:0] list_write_offset,
  input  logic [15:0] list_write_retry,
  input  logic [7:0] list_write_state,
  input  logic [3:0] list_free,
  input  logic [19:0] list_free_index,
  input  logic [47:0] agg_first_sn,
  input  logic [3:0] unpack,
  output logic [127:0] rearm_mask,
  output logic [1023:0] list_slot,
  output logic [511:0] list_retry,
  output logic [127:0] list_retried,
  output logic [3:0] report_pending,
  output logic [127:0] listed_mask,
  output logic [3:0] oldest_valid,
  output logic [31:0] oldest_slot,
  input  logic [3:0] in_flight,
  input  logic [31:0] flight_station,
  input  logic [7:0] flight_ac,
  input  logic [3:0] timeout,
  output logic [3:0] list_accept,
  output logic [3:0] resolved,
  output logic [3:0] resolved_success,
  input  logic retry_valid,
  input  logic retry_first,
  input  logic [63:0] retry_data,
  input  logic other_first,
  input  logic [63:0] other_data,
  output logic release_valid,
  input  logic release_ready,
  output logic [7:0] release_station,
  output logic [11:0] release_sn,
  output logic done_valid,
  output logic [7:0] done_station,
  output logic done_acked
);

  // The proof scripts drive this from u_retry.collecting after flattening
  logic collecting;
  logic taken;
  logic taken_first;
  logic [63:0] taken_data;

  // Drop beats that arrive while no list is collected, and the values of idle cycles
  assign taken = REMOVE_STRAY ? retry_valid & (retry_first | collecting) : retry_valid;
  assign taken_first = (REMOVE_STRAY && !taken) ? other_first : retry_first;
  assign taken_data = (REMOVE_STRAY && !taken) ? other_data : retry_data;

  seg_retry u_retry (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .retry_limit(retry_limit),
    .list_write(list_write),
    .list_write_index(list_write_index),
    .list_write_slot(list_write_slot),
    .list_write_offset(list_write_offset),
    .list_write_retry(list_write_retry),
    .list_write_state(list_write_state),
    .list_free(list_free),
    .list_free_index(list_free_index),
    .agg_first_sn(agg_first_sn),
    .unpack(unpack),
    .rearm_mask(rearm_mask),
    .list_slot(list_slot),
    .list_retry(list_retry),
    .list_retried(list_retried),
    .report_pending(report_pending),
    .listed_mask(listed_mask),
    .oldest_valid(oldest_valid),
    .oldest_slot(oldest_slot),
    .in_flight(in_flight),
    .flight_station(flight_station),
    .flight_ac(flight_ac),
    .timeout(timeout),
    .list_accept(list_accept),
    .resolved(resolved),
    .resolved_success(resolved_success),
    .retry_valid(taken),
    .retry_first(taken_first),
    .retry_data(taken_data),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_station(release_station),
    .release_sn(release_sn),
    .done_valid(done_valid),
    .done_station(done_station),
    .done_acked(done_acked)
  );

  // Check that a beat after four beats of a list finds no list collected
  if (CHECK_STRAY) begin : g_check
    logic [2:0] beats_seen;
    logic checks_on = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        checks_on <= 1'b1;
        beats_seen <= 3'd4;
      end else if (retry_valid) begin
        if (retry_first) begin
          beats_seen <= 3'd0;
        end else if (beats_seen != 3'd4) begin
          beats_seen <= beats_seen + 3'd1;
        end
      end
    end

    always_comb begin
      if (checks_on && retry_valid && !retry_first && beats_seen == 3'd4) begin
        assert (!collecting);
      end
    end
  end

endmodule
