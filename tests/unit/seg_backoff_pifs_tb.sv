// PIFS idle at zero SIFS and slot
`timescale 1ns / 1ps

module seg_backoff_pifs_tb;
  import dso_pkg::*;

  localparam int TICK_CYCLES = 8;
  localparam logic [1:0] AC_VO = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [AC_COUNT-1:0][AC_CFG_BITS-1:0] cfg_ac;
  logic [TIMING_CFG_BITS-1:0] cfg_timing;
  logic [SEG_SUBS-1:0] cfg_sub_enable = 4'b1011;
  logic tick_us = 1'b0;
  logic [SEG_SUBS-1:0] cca_busy = 4'b0010;
  logic [NBR_BITS-1:0] nbr_out;
  logic [SEG_SUBS-1:0] agg_ready = '0;
  logic [SEG_SUBS-1:0][1:0] agg_ac = '0;
  logic [SEG_SUBS-1:0][1:0] agg_width = '0;
  logic [SEG_SUBS-1:0] txop_request;
  logic [SEG_SUBS-1:0][1:0] txop_ac;
  logic [SEG_SUBS-1:0][1:0] txop_width;

  int passed = 0;
  int failed = 0;
  int tick_count = 0;
  int tick_phase = 0;

  always #5 clk = ~clk;

  // Generate the microsecond tick
  always_ff @(posedge clk) begin
    tick_phase <= (tick_phase == TICK_CYCLES - 1) ? 0 : tick_phase + 1;
    tick_us <= tick_phase == TICK_CYCLES - 1;
    if (tick_phase == TICK_CYCLES - 1) begin
      tick_count <= tick_count + 1;
    end
  end

  // Set SIFS and slot to zero, and VO to AIFSN 0 with CW 0
  always_comb begin
    for (int ac = 0; ac < AC_COUNT; ac++) begin
      cfg_ac[ac] = '0;
      cfg_ac[ac][C_RETRY_LIMIT +: 4] = 4'd7;
    end
    cfg_timing = '0;
    cfg_timing[T_RESP_TIMEOUT +: 8] = 8'd64;
  end

  seg_backoff dut (
    .clk(clk),
    .rst_n(rst_n),
    .segment_index(2'd2),
    .cfg_ac(cfg_ac),
    .cfg_timing(cfg_timing),
    .cfg_sub_enable(cfg_sub_enable),
    .tick_us(tick_us),
    .cca_busy(cca_busy),
    .nav_valid(1'b0),
    .nav_mask(4'b0000),
    .nav_us(16'd0),
    .nbr_out(nbr_out),
    .nbr_lower_in(12'h000),
    .nbr_upper_in(12'h000),
    .agg_ready(agg_ready),
    .agg_ac(agg_ac),
    .agg_width(agg_width),
    .sub_busy(4'b0000),
    .result_valid(4'b0000),
    .result_success(4'b0000),
    .result_ac(8'h00),
    .txop_request(txop_request),
    .txop_ac(txop_ac),
    .txop_width(txop_width)
  );

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("  pass: %s", name);
    end else begin
      failed++;
      $display("  FAIL: %s (tick %0d)", name, tick_count);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Return in the cycle that carries a tick, before the design samples it
  task automatic wait_tick();
    do @(negedge clk); while (!tick_us);
  endtask

  // Count the cycles of a window in which a signal of the idle word or the requests is high
  task automatic count_high(input int count, input int bit_index, input bit request, output int high);
    high = 0;
    repeat (count) begin
      @(negedge clk);
      high += (request ? txop_request[bit_index] : nbr_out[bit_index]) ? 1 : 0;
    end
  endtask

  initial begin
    int high;
    int rise_cycle;

    $display("seg_backoff_pifs_tb: reset with SIFS 0 and slot 0");
    cycles(4);
    wait_tick();
    rst_n = 1'b1;

    // Busy and disabled subchannels
    // Subchannel 1 has CCA high from reset and subchannel 2 is disabled.
    $display("seg_backoff_pifs_tb: busy and disabled subchannels over 4 us");
    wait_tick();
    count_high(4 * TICK_CYCLES, 1, 1'b0, high);
    check(high == 0, $sformatf("PIFS idle of the busy subchannel 1 low in every cycle (%0d high)", high));
    count_high(4 * TICK_CYCLES, 2, 1'b0, high);
    check(high == 0, $sformatf("PIFS idle of the disabled subchannel 2 low in every cycle (%0d high)", high));
    count_high(4 * TICK_CYCLES, 0, 1'b0, high);
    check(high == 4 * TICK_CYCLES, $sformatf("PIFS idle of the idle subchannel 0 high in every cycle (%0d of %0d)",
                                             high, 4 * TICK_CYCLES));
    check(nbr_out[3], "PIFS idle of the idle subchannel 3 high");

    // Wide requests across the busy secondary
    $display("seg_backoff_pifs_tb: 40 MHz request on subchannel 0 with subchannel 1 busy");
    agg_ready[0] = 1'b1;
    agg_ac[0] = AC_VO;
    agg_width[0] = WIDTH_40;
    count_high(4 * TICK_CYCLES, 0, 1'b1, high);
    check(high == 0, $sformatf("40 MHz request withheld in every cycle while the secondary is busy (%0d high)", high));
    agg_width[0] = WIDTH_80;
    count_high(4 * TICK_CYCLES, 0, 1'b1, high);
    check(high == 0, $sformatf("80 MHz request withheld in every cycle across a busy and a disabled subchannel (%0d high)",
                               high));
    agg_width[0] = WIDTH_20;
    cycles(4);
    check(txop_request[0], "20 MHz request on subchannel 0, so its lane is ready");

    // Secondary becomes idle
    // Less than 1 us after CCA falls, neither the flag nor the 40 MHz request may be set. Both must
    // rise within three ticks.
    $display("seg_backoff_pifs_tb: subchannel 1 idle again, flag and request after at least 1 us");
    agg_width[0] = WIDTH_40;
    wait_tick();
    cycles(1);
    cca_busy[1] = 1'b0;
    rise_cycle = -1;
    begin
      int request_early;
      request_early = 0;
      for (int cycle = 1; cycle <= 3 * TICK_CYCLES + 4 && rise_cycle < 0; cycle++) begin
        @(negedge clk);
        if (cycle < TICK_CYCLES && txop_request[0]) begin
          request_early++;
        end
        if (nbr_out[1]) begin
          rise_cycle = cycle;
        end
      end
      check(rise_cycle >= TICK_CYCLES, $sformatf("PIFS idle of subchannel 1 rises %0d cycles after CCA falls (at least %0d)",
                                                 rise_cycle, TICK_CYCLES));
      check(request_early == 0, $sformatf("40 MHz request withheld in the first microsecond (%0d cycles high)",
                                          request_early));
    end
    cycles(4);
    check(nbr_out[1] && txop_request[0], "40 MHz request once the secondary is PIFS idle");

    // Busy again
    $display("seg_backoff_pifs_tb: subchannel 1 busy again");
    cca_busy[1] = 1'b1;
    cycles(4);
    count_high(2 * TICK_CYCLES, 1, 1'b0, high);
    check(high == 0, $sformatf("PIFS idle of subchannel 1 low while CCA is high (%0d high)", high));
    check(!txop_request[0], "40 MHz request withdrawn");

    $display("seg_backoff_pifs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "seg_backoff_pifs_tb: FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("seg_backoff_pifs_tb: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "seg_backoff_pifs_tb: watchdog expired");
  end

endmodule
