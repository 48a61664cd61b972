// Contention lane of one access category
module seg_backoff_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic idle_tick,
  input  logic [7:0] idle_count,
  input  logic [7:0] aifs_last,
  input  logic [3:0] slot_last,
  input  logic [3:0] ecw_min,
  input  logic [3:0] ecw_max,
  input  logic [9:0] random,
  input  logic traffic,
  input  logic result_valid,
  input  logic result_success,
  output logic ready,
  output logic zero_elapsed
);

  logic [3:0] slot_timer;
  logic aifs_done;
  logic [9:0] backoff;
  logic [3:0] stage;
  logic armed;
  logic draw;

  logic [4:0] exponent_sum;
  logic at_limit;
  logic [3:0] exponent;
  logic [9:0] window;
  logic timer_end;
  logic slot_end;
  logic backoff_zero;

  // Derive the contention window
  // The window is kept as its number of doublings above CWmin, so it always has the form
  // 2^n - 1 and follows a change of ECWmin or ECWmax at once.
  assign exponent_sum = {1'b0, ecw_min} + {1'b0, stage};
  assign at_limit = exponent_sum >= {1'b0, ecw_max};
  assign exponent = at_limit ? ecw_max : exponent_sum[3:0];

  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      window[bit_index] = 4'(bit_index) < exponent;
    end
  end

  // Count AIFS on the medium's idle count, then slots on the lane's own timer
  // Both counts run up from zero to the last microsecond of the period, so a value written
  // after reset or in mid-count takes effect without a restart. The idle count restarts with
  // the lane, so it equals the lane's AIFS count until AIFS ends.
  assign timer_end = aifs_done ? (slot_timer >= slot_last) : (idle_count >= aifs_last);
  assign slot_end = idle_tick & aifs_done & timer_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_timer <= '0;
      aifs_done <= 1'b0;
    end else if (restart) begin
      slot_timer <= '0;
      aifs_done <= 1'b0;
    end else if (idle_tick) begin
      if (timer_end) begin
        slot_timer <= '0;
        aifs_done <= 1'b1;
      end else if (aifs_done) begin
        slot_timer <= slot_timer + 4'd1;
      end
    end
  end

  // Update the window on an exchange result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (result_valid) begin
      if (result_success) begin
        stage <= '0;
      end else if (!at_limit) begin
        stage <= stage + 4'd1;
      end
    end
  end

  // Draw a backoff one cycle after its cause
  // The draw waits a cycle so that it sees the window as updated by the result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw <= 1'b0;
    end else begin
      draw <= result_valid | (traffic & !armed & !draw);
    end
  end

  // Draw or count down the backoff
  assign backoff_zero = backoff == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff <= '0;
      armed <= 1'b0;
    end else if (draw) begin
      backoff <= random & window;
      armed <= 1'b1;
    end else if (slot_end && !backoff_zero) begin
      backoff <= backoff - 10'd1;
    end
  end

  // Report the lane state
  assign zero_elapsed = backoff_zero & aifs_done;
  assign ready = zero_elapsed & armed & !draw & !result_valid;

  // Checks start at the first reset, since gate-level runs begin from a random state
  // verilator lint_off PROCASSINIT
  logic checks_on = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check that the slot timer rests during AIFS and fits the longest slot
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (aifs_done || slot_timer == '0) else $error("slot timer ran during AIFS");
      assert (slot_timer <= 4'd14) else $error("slot timer passed the longest slot");
    end
  end

endmodule
