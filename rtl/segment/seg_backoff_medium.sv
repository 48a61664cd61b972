// Medium state of one subchannel
module seg_backoff_medium (
  input  logic clk,
  input  logic rst_n,
  input  logic tick_us,
  input  logic cca_busy,
  input  logic sub_busy,
  input  logic enable,
  input  logic nav_set,
  input  logic [15:0] nav_us,
  input  logic [15:0] nav_us_held,
  input  logic [5:0] pifs_us,
  output logic busy,
  output logic restart,
  output logic idle_tick,
  output logic nav_busy,
  output logic pifs_idle,
  output logic [7:0] idle_count
);

  logic tick;
  logic [15:0] nav;
  logic [15:0] nav_minus_one;
  logic [15:0] nav_count;
  logic raise;
  logic raise_pending;
  logic busy_interval;

  // Register the tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= tick_us;
    end
  end

  // Combine the busy causes
  assign nav_busy = nav != '0;
  assign busy = cca_busy | nav_busy | sub_busy | !enable;

  // Count a microsecond only when it was idle throughout
  // A microsecond with any busy cycle restarts the timers at its closing tick, so an idle
  // time is never shorter than counted. The flag starts set because the history before
  // reset is unknown.
  assign restart = busy | (tick & busy_interval);
  assign idle_tick = tick & !busy_interval & !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_interval <= 1'b1;
    end else if (tick) begin
      busy_interval <= 1'b0;
    end else if (busy) begin
      busy_interval <= 1'b1;
    end
  end

  // Decide a NAV raise a cycle ahead of the write
  // The comparison is registered to keep it apart from the decrement. A raise still waiting
  // to be written is compared as well, so a shorter update in the next cycle cannot undo it.
  // Comparing with the stored rather than the decremented value gives the same maximum,
  // because ticks are at least two cycles apart.
  assign raise = nav_set && nav_us >= nav && !(raise_pending && nav_us < nav_us_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raise_pending <= 1'b0;
    end else begin
      raise_pending <= raise;
    end
  end

  // Count down the NAV or write the raise
  assign nav_minus_one = nav - 16'd1;
  assign nav_count = (tick && nav_busy) ? nav_minus_one : nav;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nav <= '0;
    end else if (raise_pending) begin
      nav <= nav_us_held;
    end else begin
      nav <= nav_count;
    end
  end

  // Count idle microseconds for PIFS and for the AIFS of every lane
  // The count holds at 255, the longest AIFS, so it equals a lane's AIFS count until that ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (restart) begin
      idle_count <= '0;
    end else if (idle_tick && idle_count != '1) begin
      idle_count <= idle_count + 8'd1;
    end
  end

  assign pifs_idle = idle_count != '0 && idle_count >= 8'(pifs_us);

endmodule
