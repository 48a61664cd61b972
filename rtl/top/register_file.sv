// Register file, counters and table access
module register_file
  import dso_pkg::*;
#(
  // Must match the lane count of the segment engines
  parameter int PACKER_LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Register access from the bus bridge
  input  logic bus_valid,
  input  logic bus_write,
  input  logic [13:0] bus_address,
  input  logic [31:0] bus_wdata,
  output logic bus_done,
  output logic bus_error,
  output logic [31:0] bus_rdata,

  // Configuration
  output logic schedule_enable,
  output logic [9:0] clk_per_us,
  output logic [TIMING_CFG_BITS-1:0] cfg_timing,
  output logic [AC_COUNT-1:0][AC_CFG_BITS-1:0] cfg_ac,
  output logic [SUBCHANNELS-1:0] sub_enable,

  // Moves
  input  logic move_busy,
  input  logic move_waiting,
  input  logic [STA_BITS-1:0] move_current,
  output logic move_start,
  output logic [STA_BITS-1:0] move_station,
  output logic [3:0] move_sub,
  output logic [1:0] move_width,

  // Capability table
  output logic cap_start,
  output logic cap_write,
  output logic [STA_BITS-1:0] cap_station,
  output logic [31:0] cap_wdata,
  input  logic cap_done,
  input  logic [31:0] cap_rdata,

  // Airtime table
  output logic air_start,
  output logic air_write,
  output logic air_high,
  output logic [STA_BITS-1:0] air_station,
  output logic [31:0] air_wdata,
  input  logic air_done,
  input  logic [31:0] air_rdata,

  // Window table in the merge partition
  output logic mgmt_valid,
  output logic mgmt_write,
  output logic [STA_BITS-1:0] mgmt_station,
  output logic [15:0] mgmt_wdata,
  input  logic mgmt_ready,
  input  logic mgmt_rvalid,
  input  logic [15:0] mgmt_rdata,

  // Counter events
  input  logic desc_accepted,
  input  logic [1:0] desc_sub,
  input  logic desc_rejected,
  input  logic [SEGMENTS-1:0] done_valid,
  input  logic [SEGMENTS-1:0] done_acked,
  input  logic drop_tid,
  input  logic drop_behind,
  input  logic drop_framing,
  input  logic [SUBCHANNELS-1:0] building,
  input  logic [SEGMENTS-1:0][2:0] packed_count
);

  // Word addresses
  localparam logic [13:0] A_CTRL = 14'h001;
  localparam logic [13:0] A_CLK_PER_US = 14'h002;
  localparam logic [13:0] A_TIMING = 14'h003;
  localparam logic [13:0] A_AC_CFG = 14'h004;
  localparam logic [13:0] A_SUB_ENABLE = 14'h008;
  localparam logic [13:0] A_MOVE = 14'h009;
  localparam logic [13:0] A_DESC_OK = 14'h010;
  localparam logic [13:0] A_DESC_REJ = 14'h011;
  localparam logic [13:0] A_ACKED = 14'h012;
  localparam logic [13:0] A_DROPPED = 14'h013;
  localparam logic [13:0] A_BA_TID = 14'h014;
  localparam logic [13:0] A_BA_BEHIND = 14'h015;
  localparam logic [13:0] A_BA_FRAMING = 14'h016;
  localparam logic [13:0] A_PERF_CYCLES = 14'h018;
  localparam logic [13:0] A_PERF_PACKED = 14'h019;

  // Delay from an accepted descriptor to the report of the decisions that its ring write empties
  // The write reaches the ring a cycle after desc_accepted, the lane that lost its read decides
  // nothing five cycles later, and that cycle reaches perf_qualified two cycles after that.
  localparam int LOSS_REPORT_DELAY = 8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CAP,
    WAIT_AIR,
    WAIT_WINDOW
  } state_t;

  state_t state;
  logic is_cap;
  logic is_air;
  logic is_window;
  logic is_config;
  logic config_write;
  logic gated_config_clk;
  logic [31:0] register_value;
  logic perf_clear;
  logic window_accepted;

  // Counters
  localparam int COUNT_DESC_OK = 0;
  localparam int COUNT_DESC_REJ = 1;
  localparam int COUNT_ACKED = 2;
  localparam int COUNT_DROPPED = 3;
  localparam int COUNT_BA_TID = 4;
  localparam int COUNT_BA_BEHIND = 5;
  localparam int COUNT_BA_FRAMING = 6;
  localparam int COUNT_PERF_CYCLES = 7;
  localparam int COUNT_PERF_PACKED = 8;
  localparam int COUNTERS = 9;

  logic [COUNTERS-1:0][4:0] increment;
  logic [COUNTERS-1:0] clear;
  logic [COUNTERS-1:0][8:0] low_sum;
  logic [COUNTERS-1:0][7:0] count_low;
  logic [COUNTERS-1:0][23:0] count_high;
  logic [COUNTERS-1:0][23:0] high_plus_one;
  logic [COUNTERS-1:0][31:0] count_value;

  logic [SEGMENTS-1:0] done_valid_q;
  logic [SEGMENTS-1:0] done_acked_q;
  logic drop_tid_q;
  logic drop_behind_q;
  logic drop_framing_q;
  logic [SUBCHANNELS-1:0] building_q;
  logic [SEGMENTS-1:0][2:0] packed_q;
  logic [1:0] turn;
  logic [1:0] turn_offset;
  logic write_in_turn;
  logic [LOSS_REPORT_DELAY-1:0] turn_write_history;
  logic [2:0] acked_sum;
  logic [2:0] dropped_sum;
  logic [2:0] acked_sum_q;
  logic [2:0] dropped_sum_q;
  logic [4:0] packed_sum;
  logic [4:0] packed_sum_q;
  logic perf_qualified;
  logic perf_qualified_q;

  // Decode the regions
  assign is_cap = (bus_address[13:8] == 6'h01);
  assign is_air = (bus_address[13:9] == 5'h01);
  assign is_window = (bus_address[13:8] == 6'h04);
  assign is_config = (bus_address >= A_CTRL) && (bus_address <= A_SUB_ENABLE);
  assign config_write = bus_valid & bus_write & is_config;
  assign perf_clear = bus_valid & bus_write & (bus_address == A_PERF_CYCLES);

  // Configuration registers, one gated bank
  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_config_clk)
  );

  always_ff @(posedge gated_config_clk) begin
    if (!rst_n) begin
      schedule_enable <= 1'b1;
      clk_per_us <= 10'd800;
      cfg_timing <= TIMING_CFG_BITS'({8'd64, 4'd9, 5'd16});
      cfg_ac[0] <= AC_CFG_BITS'({9'd0, 4'd7, 4'd10, 4'd4, 4'd7});
      cfg_ac[1] <= AC_CFG_BITS'({9'd0, 4'd7, 4'd6, 4'd4, 4'd3});
      cfg_ac[2] <= AC_CFG_BITS'({9'd221, 4'd7, 4'd4, 4'd3, 4'd1});
      cfg_ac[3] <= AC_CFG_BITS'({9'd110, 4'd7, 4'd3, 4'd2, 4'd1});
      sub_enable <= '1;
    end else if (config_write) begin
      case (bus_address)
        A_CTRL: schedule_enable <= bus_wdata[0];
        A_CLK_PER_US: clk_per_us <= bus_wdata[9:0];
        A_TIMING: cfg_timing <= bus_wdata[TIMING_CFG_BITS-1:0];
        A_SUB_ENABLE: sub_enable <= bus_wdata[SUBCHANNELS-1:0];
        default: cfg_ac[bus_address[1:0]] <= bus_wdata[AC_CFG_BITS-1:0];
      endcase
    end
  end

  // Select the register read back; the bus side has already refused unmapped addresses
  // and writes to read-only registers
  always_comb begin
    register_value = 32'd0;
    case (bus_address)
      A_CTRL: register_value = {31'd0, schedule_enable};
      A_CLK_PER_US: register_value = {22'd0, clk_per_us};
      A_TIMING: register_value = 32'(cfg_timing);
      A_AC_CFG, A_AC_CFG + 14'd1, A_AC_CFG + 14'd2, A_AC_CFG + 14'd3: register_value = 32'(cfg_ac[bus_address[1:0]]);
      A_SUB_ENABLE: register_value = {16'd0, sub_enable};
      A_MOVE: register_value = {move_busy, move_waiting, 22'd0, move_current};
      A_PERF_CYCLES: register_value = count_value[COUNT_PERF_CYCLES];
      A_PERF_PACKED: register_value = count_value[COUNT_PERF_PACKED];
      A_DESC_OK: register_value = count_value[COUNT_DESC_OK];
      A_DESC_REJ: register_value = count_value[COUNT_DESC_REJ];
      A_ACKED: register_value = count_value[COUNT_ACKED];
      A_DROPPED: register_value = count_value[COUNT_DROPPED];
      A_BA_TID: register_value = count_value[COUNT_BA_TID];
      A_BA_BEHIND: register_value = count_value[COUNT_BA_BEHIND];
      A_BA_FRAMING: register_value = count_value[COUNT_BA_FRAMING];
      default: register_value = 32'd0;
    endcase
  end

  // Serve one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      move_start <= 1'b0;
      cap_start <= 1'b0;
      air_start <= 1'b0;
      mgmt_valid <= 1'b0;
      window_accepted <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      move_start <= 1'b0;
      cap_start <= 1'b0;
      air_start <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_valid) begin
            if (is_cap) begin
              cap_start <= 1'b1;
              state <= WAIT_CAP;
            end else if (is_air) begin
              air_start <= 1'b1;
              state <= WAIT_AIR;
            end else if (is_window) begin
              mgmt_valid <= 1'b1;
              window_accepted <= 1'b0;
              state <= WAIT_WINDOW;
            end else begin
              bus_done <= 1'b1;
              bus_error <= bus_write & (bus_address == A_MOVE) & move_busy;
              move_start <= bus_write & (bus_address == A_MOVE) & !move_busy;
            end
          end
        end
        WAIT_CAP: begin
          if (cap_done) begin
            bus_done <= 1'b1;
            bus_error <= 1'b0;
            state <= IDLE;
          end
        end
        WAIT_AIR: begin
          if (air_done) begin
            bus_done <= 1'b1;
            bus_error <= 1'b0;
            state <= IDLE;
          end
        end
        WAIT_WINDOW: begin
          if (mgmt_ready) begin
            mgmt_valid <= 1'b0;
            window_accepted <= 1'b1;
          end
          if ((mgmt_ready || window_accepted) && (mgmt_write || mgmt_rvalid)) begin
            bus_done <= 1'b1;
            bus_error <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the read data with the done pulse
  always_ff @(posedge clk) begin
    if (state == IDLE && bus_valid) begin
      bus_rdata <= register_value;
    end else if (state == WAIT_CAP) begin
      bus_rdata <= cap_rdata;
    end else if (state == WAIT_AIR) begin
      bus_rdata <= air_rdata;
    end else if (state == WAIT_WINDOW && mgmt_rvalid) begin
      bus_rdata <= {16'd0, mgmt_rdata};
    end
  end

  // Pass the access to the tables
  always_ff @(posedge clk) begin
    if (state == IDLE && bus_valid) begin
      move_station <= bus_wdata[7:0];
      move_sub <= bus_wdata[11:8];
      move_width <= bus_wdata[13:12];
      cap_write <= bus_write;
      cap_station <= bus_address[7:0];
      cap_wdata <= bus_wdata;
      air_write <= bus_write;
      air_high <= bus_address[0];
      air_station <= bus_address[8:1];
      air_wdata <= bus_wdata;
      mgmt_write <= bus_write;
      mgmt_station <= bus_address[7:0];
      mgmt_wdata <= bus_wdata[15:0];
    end
  end

  // Register the event inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= '0;
      drop_tid_q <= 1'b0;
      drop_behind_q <= 1'b0;
      drop_framing_q <= 1'b0;
      building_q <= '0;
      packed_q <= '0;
      turn_write_history <= '0;
      acked_sum_q <= '0;
      dropped_sum_q <= '0;
      packed_sum_q <= '0;
      perf_qualified_q <= 1'b0;
    end else begin
      done_valid_q <= done_valid;
      drop_tid_q <= drop_tid;
      drop_behind_q <= drop_behind;
      drop_framing_q <= drop_framing;
      building_q <= building;
      packed_q <= packed_count;
      turn_write_history <= {turn_write_history[LOSS_REPORT_DELAY-2:0], write_in_turn};
      acked_sum_q <= acked_sum;
      dropped_sum_q <= dropped_sum;
      packed_sum_q <= packed_sum;
      perf_qualified_q <= perf_qualified;
    end
  end

  always_ff @(posedge clk) begin
    done_acked_q <= done_acked;
  end

  // Sum the reports of the four segments
  always_comb begin
    acked_sum = '0;
    dropped_sum = '0;
    packed_sum = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      acked_sum = acked_sum + 3'(done_valid_q[s] & done_acked_q[s]);
      dropped_sum = dropped_sum + 3'(done_valid_q[s] & !done_acked_q[s]);
      packed_sum = packed_sum + 5'(packed_q[s]);
    end
  end

  // Follow the segments' lane rotation, one cycle ahead
  // The packers leave reset two cycles after this file, because the top and then each segment
  // register the reset, and then turn by PACKER_LANES from zero. Starting at -PACKER_LANES keeps
  // turn equal to the rotation of the next cycle, the one in which an accepted descriptor reaches
  // its ring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'(SEG_SUBS - PACKER_LANES);
    end else begin
      turn <= turn + 2'(PACKER_LANES);
    end
  end

  // Find writes in their subchannel's turn, whose ring takes the port from a lane's read
  assign turn_offset = desc_sub - turn;
  assign write_in_turn = desc_accepted & (3'(turn_offset) < 3'(PACKER_LANES));

  // Count only cycles in which every subchannel builds and no decision was lost to a ring write
  assign perf_qualified = (&building_q) & !turn_write_history[LOSS_REPORT_DELAY-1];

  // Count events. Each counter keeps its low byte apart from its upper bits, and the upper
  // bits take a copy of themselves plus one, prepared a cycle ahead, when the byte wraps.
  // The byte cannot wrap in two cycles running, because no increment is above 16, so the
  // copy is always up to date, and an assertion below watches that.
  assign increment[COUNT_DESC_OK] = 5'(desc_accepted);
  assign increment[COUNT_DESC_REJ] = 5'(desc_rejected);
  assign increment[COUNT_ACKED] = 5'(acked_sum_q);
  assign increment[COUNT_DROPPED] = 5'(dropped_sum_q);
  assign increment[COUNT_BA_TID] = 5'(drop_tid_q);
  assign increment[COUNT_BA_BEHIND] = 5'(drop_behind_q);
  assign increment[COUNT_BA_FRAMING] = 5'(drop_framing_q);
  assign increment[COUNT_PERF_CYCLES] = 5'(perf_qualified_q);
  assign increment[COUNT_PERF_PACKED] = perf_qualified_q ? packed_sum_q : 5'd0;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      clear[c] = !rst_n || (perf_clear && (c == COUNT_PERF_CYCLES || c == COUNT_PERF_PACKED));
      low_sum[c] = {1'b0, count_low[c]} + 9'(increment[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (clear[c]) begin
        count_low[c] <= '0;
        count_high[c] <= '0;
      end else begin
        count_low[c] <= low_sum[c][7:0];
        if (low_sum[c][8]) begin
          count_high[c] <= high_plus_one[c];
        end
      end
      if (!rst_n) begin
        high_plus_one[c] <= 24'd1;
      end else begin
        high_plus_one[c] <= count_high[c] + 24'd1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      count_value[c] = {count_high[c], count_low[c]};
    end
  end

  // Checks start at the first reset, since gate-level runs begin from a random state
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check that the cycle left out for an in-turn write lost a decision
  // Turning lanes are never held, so the lane whose read the write took decides nothing in that
  // cycle. A miss here means that turn no longer follows the segments' rotation.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && PACKER_LANES < SEG_SUBS && turn_write_history[LOSS_REPORT_DELAY-1]) begin
      assert (packed_sum < 5'(SEGMENTS * PACKER_LANES))
        else $error("no decision lost in the cycle left out for a ring write in its turn");
    end
  end

  // Check that a wrap of the low byte finds the prepared upper bits up to date
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (checks_on && !clear[c] && low_sum[c][8]) begin
        assert (high_plus_one[c] == count_high[c] + 24'd1)
          else $error("counter %0d: upper bits not ready at a wrap of the low byte", c);
      end
    end
  end

endmodule
