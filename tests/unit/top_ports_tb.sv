// Top port rules across grants and resets

module top_ports_tb;
  import dso_pkg::SUBCHANNELS;
  import dso_pkg::TX_CMD_BITS;
  import dso_pkg::SCAN_CHAINS;
  import dso_ref_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  real clk_period = 1.25;
  real hclk_period = 2.5;
  real hclk_phase = 0.37;

  // Ports
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic ba_valid = 1'b0;
  logic ba_ready;
  logic [63:0] ba_data = '0;
  logic ba_last = 1'b0;
  logic [SUBCHANNELS-1:0] phy_cca = '0;
  logic phy_nav_valid = 1'b0;
  logic [SUBCHANNELS-1:0] phy_nav_mask = '0;
  logic [15:0] phy_nav_us = '0;
  logic [SUBCHANNELS-1:0] phy_tx_valid;
  logic [SUBCHANNELS-1:0][TX_CMD_BITS-1:0] phy_tx_cmd;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  dso_scheduler dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .ba_valid(ba_valid),
    .ba_ready(ba_ready),
    .ba_data(ba_data),
    .ba_last(ba_last),
    .phy_cca(phy_cca),
    .phy_nav_valid(phy_nav_valid),
    .phy_nav_mask(phy_nav_mask),
    .phy_nav_us(phy_nav_us),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_cmd(phy_tx_cmd),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string case_name = "";
  int errors = 0;
  longint cycle = 0;
  real watchdog_ns = 2.0e6;

  // Configuration as last written
  int clk_per_us = 800;
  int response_us = 64;

  // Station set-up
  int station_tid[256];
  int station_sn[256];

  // Report and count a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("ERROR %s: %s", case_name, message);
  endfunction

  // Clock generation, each half period rounded to the picosecond
  initial begin
    real high;
    void'($value$plusargs("clk_ns=%f", clk_period));
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    real high;
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    high = $floor(hclk_period * 500.0 + 0.5) / 1000.0;
    #(hclk_phase);
    forever begin
      #(hclk_period - high) hclk = 1'b1;
      #(high) hclk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_case();
  end

  // Transmit command log
  typedef struct {
    longint cycle;
    real time_ns;
    int sub;
    tx_fields_t fields;
  } command_record_t;
  command_record_t command_log[$];

  // Air and exchange bookkeeping of each subchannel, in ns
  real on_air_until[SUBCHANNELS];
  real taken_until[SUBCHANNELS];
  int on_air_index[SUBCHANNELS];
  bit monitor_on = 1'b0;
  bit taken_check = 1'b0;
  int print_limit = 1000;

  // Reset pulse bookkeeping: clk edges since rst_n last fell, and whether commands are barred
  // until new descriptors are offered
  int reset_edges = 1000;
  bit barred_after_reset = 1'b0;

  // Forget the PPDUs of the design's state before a reset
  function automatic void clear_air();
    for (int sub = 0; sub < SUBCHANNELS; sub++) begin
      on_air_until[sub] = 0.0;
      taken_until[sub] = 0.0;
      on_air_index[sub] = -1;
    end
  endfunction

  function automatic void span_of(int sub, int width, output int low, output int high);
    int size;
    size = 1 << width;
    low = sub / size * size;
    high = low + size - 1;
  endfunction

  function automatic real us_ns();
    return real'(clk_per_us) * clk_period;
  endfunction

  // Check one command at the port
  function automatic void check_command(int sub, logic [TX_CMD_BITS-1:0] command);
    command_record_t record;
    int low;
    int high;
    real now;
    real air_ns;
    real taken_ns;
    now = $realtime;
    record.cycle = cycle;
    record.time_ns = now;
    record.sub = sub;
    record.fields = decode_command(command);
    command_log.push_back(record);
    if (command_log.size() <= print_limit) begin
      $display("  cycle %0d: command on subchannel %0d, station %0d, width %0d MHz, %0d symbols, %0d MPDUs, pad %0d bytes",
               cycle, sub, record.fields.station, 20 << record.fields.width, record.fields.symbols,
               record.fields.mpdu_count, record.fields.pad_bytes);
    end

    // Field ranges
    if (record.fields.symbols < 1 || record.fields.symbols > LONG_PPDU) begin
      fail($sformatf("cycle %0d: command on subchannel %0d for station %0d carries %0d symbols, outside 1 to %0d",
                     cycle, sub, record.fields.station, record.fields.symbols, LONG_PPDU));
    end
    if (record.fields.mpdu_count < 1 || record.fields.mpdu_count > AGG_LIMIT) begin
      fail($sformatf("cycle %0d: command on subchannel %0d for station %0d carries %0d MPDUs, outside 1 to %0d",
                     cycle, sub, record.fields.station, record.fields.mpdu_count, AGG_LIMIT));
    end

    // Commands after a reset pulse. Edges 1 to 3 after the fall may still show a command granted
    // before it, edge 3 only where the fall met an edge's recovery window.
    if (barred_after_reset && reset_edges >= 4) begin
      fail($sformatf("cycle %0d: command on subchannel %0d for station %0d (%0d symbols, %0d MPDUs) at clk edge %0d after rst_n fell, with no descriptor offered since",
                     cycle, sub, record.fields.station, record.fields.symbols, record.fields.mpdu_count, reset_edges));
    end

    // PPDUs on air and subchannels taken by an exchange. A command that leaves just after a reset
    // pulse was granted before it, and the design that comes out of reset need not know of it.
    span_of(sub, record.fields.width, low, high);
    for (int other = low; other <= high; other++) begin
      if (now < on_air_until[other]) begin
        fail($sformatf("cycle %0d: command on subchannel %0d for station %0d spans subchannel %0d while the PPDU sent at cycle %0d on subchannel %0d (station %0d, %0d symbols) is on air until cycle %0d",
                       cycle, sub, record.fields.station, other, command_log[on_air_index[other]].cycle,
                       command_log[on_air_index[other]].sub, command_log[on_air_index[other]].fields.station,
                       command_log[on_air_index[other]].fields.symbols,
                       cycle + longint'((on_air_until[other] - now) / clk_period)));
      end
      else if (taken_check && now < taken_until[other]) begin
        fail($sformatf("cycle %0d: command on subchannel %0d for station %0d spans subchannel %0d, which the exchange begun at cycle %0d on subchannel %0d (station %0d, %0d symbols) takes until cycle %0d",
                       cycle, sub, record.fields.station, other, command_log[on_air_index[other]].cycle,
                       command_log[on_air_index[other]].sub, command_log[on_air_index[other]].fields.station,
                       command_log[on_air_index[other]].fields.symbols,
                       cycle + longint'((taken_until[other] - now) / clk_period)));
      end
    end

    // A PPDU is 13.6 us a symbol. The exchange takes its span for 14 us a symbol plus the
    // response timeout, less 1 us for the phase of the time base.
    air_ns = real'(record.fields.symbols) * 13.6 * us_ns();
    taken_ns = (real'(14 * record.fields.symbols + response_us) - 1.0) * us_ns();
    if (barred_after_reset && reset_edges < 4) return;
    for (int other = low; other <= high; other++) begin
      on_air_until[other] = now + air_ns;
      taken_until[other] = now + taken_ns;
      on_air_index[other] = command_log.size() - 1;
    end
  endfunction

  // Port monitor
  always @(posedge clk) begin
    cycle++;
    if (reset_edges < 1000) reset_edges++;
    if (monitor_on) begin
      for (int sub = 0; sub < SUBCHANNELS; sub++) begin
        if (phy_tx_valid[sub] === 1'b1) begin
          if ($isunknown(phy_tx_cmd[sub])) fail($sformatf("cycle %0d: phy_tx_cmd[%0d] unknown while valid", cycle, sub));
          else check_command(sub, phy_tx_cmd[sub]);
        end
        else if (phy_tx_valid[sub] !== 1'b0) fail($sformatf("cycle %0d: phy_tx_valid[%0d] unknown", cycle, sub));
      end
    end
  end

  // Descriptor source
  logic [127:0] desc_queue[$];

  always @(posedge clk) begin
    if (desc_valid && desc_ready === 1'b1) void'(desc_queue.pop_front());
    desc_valid <= desc_queue.size() > 0;
    desc_data <= desc_queue.size() > 0 ? desc_queue[0] : '0;
  end

  task automatic send_descriptors(int station, int count, int length, int mcs);
    for (int index = 0; index < count; index++) begin
      desc_queue.push_back(encode_descriptor(station, station_tid[station], station_sn[station], length, mcs, 0, '0));
      station_sn[station] = (station_sn[station] + 1) % 4096;
    end
  endtask

  task automatic wait_descriptors_taken(int limit);
    int waited;
    waited = 0;
    while (desc_queue.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (desc_queue.size() > 0) fail($sformatf("%0d descriptors still offered after %0d cycles", desc_queue.size(), limit));
  endtask

  // AHB-Lite master, one transfer at a time
  real address_time = 0.0;
  bit address_sampled = 1'b0;
  real answer_deadline = 0.0;
  real answer_time = 0.0;

  // Run one transfer. The answer must come by answer_deadline, which a reset pulse may move; a
  // transfer that misses it is reported as hung.
  task automatic ahb_transfer(input bit write, input int unsigned address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit hung);
    int waited;
    hung = 1'b0;
    error = 1'b0;
    read_data = 'x;
    address_sampled = 1'b0;

    // Address phase
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address[15:0];
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < 200);
    if (hreadyout !== 1'b1) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      hung = 1'b1;
      return;
    end
    address_time = $realtime;
    answer_deadline = address_time + 64.5 * hclk_period;
    address_sampled = 1'b1;

    // Data phase
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write ? data : 32'hDEAD_BEEF;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1 && $realtime <= answer_deadline);
    if (hreadyout !== 1'b1) begin
      hung = 1'b1;
      return;
    end
    answer_time = $realtime;
    error = hresp;
    read_data = hrdata;
    if (hresp !== 1'b0 && hresp !== 1'b1) fail($sformatf("AHB response to %h unknown", address));
  endtask

  task automatic reg_write(int unsigned address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit hung;
    ahb_transfer(1'b1, address, data, ignored, error, hung);
    if (hung) fail($sformatf("write of %h to %h not answered within 64 hclk cycles", data, address));
    else if (error) fail($sformatf("write of %h to %h answered ERROR", data, address));
    if (address == R_CLK_PER_US && !hung && !error) clk_per_us = int'(data[9:0]);
  endtask

  task automatic reg_read(int unsigned address, output logic [31:0] data);
    bit error;
    bit hung;
    ahb_transfer(1'b0, address, '0, data, error, hung);
    if (hung) fail($sformatf("read of %h not answered within 64 hclk cycles", address));
    else if (error) fail($sformatf("read of %h answered ERROR", address));
  endtask

  // Reset both domains for long enough, as at power-up
  task automatic reset_both();
    desc_queue.delete();
    phy_cca = '0;
    hsel <= 1'b0;
    htrans <= 2'b00;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    barred_after_reset = 1'b0;
    clear_air();
    repeat (12) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_per_us = 800;
    response_us = 64;
    repeat (16) @(posedge clk);
    monitor_on = 1'b1;

    // Wait for the hclk side to see the release, which takes longest with a slow hclk
    repeat (6) @(posedge hclk);
  endtask

  // Pulse rst_n low between two clk edges: offset ns after an edge, for width ns
  task automatic reset_pulse(real offset, real width);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    reset_edges = 0;
    barred_after_reset = 1'b1;
    clear_air();
    #(width);
    rst_n = 1'b1;
    clk_per_us = 800;
    response_us = 64;
  endtask

  // Pack one AC_CFG word
  function automatic logic [31:0] ac_word(int aifsn, int ecw_min, int ecw_max, int retries, int txop_symbols);
    return aifsn | (ecw_min << 4) | (ecw_max << 8) | (retries << 12) | (txop_symbols << 16);
  endfunction

  // Write the time base, timing, every AC and the subchannel enables
  task automatic configure(int per_us, int sifs, int slot, int response, logic [31:0] ac_cfg);
    reg_write(R_CLK_PER_US, per_us);
    reg_write(R_TIMING, sifs | (slot << 5) | (response << 9));
    response_us = response;
    for (int ac = 0; ac < 4; ac++) reg_write(R_AC_CFG + 4 * ac, ac_cfg);
    reg_write(R_SUB_ENABLE, 32'hFFFF);
  endtask

  // Admit a station
  task automatic add_station(int station, int primary, int width, int tid, int start_sn);
    reg_write(R_AIR + 8 * station, primary | (width << 4) | (tid << 6) | (1 << 10));
    reg_write(R_AIR + 8 * station + 4, 0);
    reg_write(R_CAP + 4 * station, 0);
    reg_write(R_WIN + 4 * station, start_sn | (tid << 12));
    station_tid[station] = tid;
    station_sn[station] = start_sn;
  endtask

  function automatic int commands_of(int station, longint from_cycle);
    int total;
    total = 0;
    foreach (command_log[index]) begin
      if (command_log[index].cycle >= from_cycle && command_log[index].fields.station == station) total++;
    end
    return total;
  endfunction

  function automatic int first_command_index(int station, longint from_cycle);
    foreach (command_log[index]) begin
      if (command_log[index].cycle >= from_cycle && command_log[index].fields.station == station) return index;
    end
    return -1;
  endfunction

  // Wait for a station's next command
  task automatic wait_command(int station, longint from_cycle, int limit, output int index);
    int waited;
    waited = 0;
    index = first_command_index(station, from_cycle);
    while (index < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      index = first_command_index(station, from_cycle);
    end
  endtask

  // Stale requests, directed: a 40 MHz client on 8 and 9 and a 20 MHz client on 9 freed together
  task automatic run_stale_request(bit control);
    longint released;
    int first_narrow;
    int first_wide;
    int wide_primary;
    wide_primary = control ? 10 : 8;
    reset_both();
    $display("%s: CLK_PER_US 1, SIFS 1 us, slot 1 us, response timeout 200 us", case_name);
    configure(1, 1, 1, 200, ac_word(2, 0, 0, 3, 0));
    reg_write(R_AC_CFG + 4 * 3, ac_word(3, 0, 0, 3, 0));
    add_station(21, 9, 0, 0, 100);
    add_station(61, wide_primary, 1, 6, 2000);
    $display("%s: station 21 at 20 MHz on 9 (BE), station 61 at 40 MHz on %0d and %0d (VO)", case_name,
             wide_primary, wide_primary + 1);

    // Pack both aggregates behind a busy medium
    phy_cca[9] = 1'b1;
    phy_cca[wide_primary] = 1'b1;
    phy_cca[wide_primary + 1] = 1'b1;
    send_descriptors(21, 2, 500, 5);
    send_descriptors(61, 2, 500, 5);
    wait_descriptors_taken(200);
    repeat (100) @(posedge clk);
    taken_check = 1'b1;
    @(posedge clk);
    released = cycle;
    phy_cca <= '0;
    $display("%s: carrier released at cycle %0d", case_name, released);

    // Both stations must get the medium, one after the other
    repeat (3000) @(posedge clk);
    first_narrow = first_command_index(21, released);
    first_wide = first_command_index(61, released);
    if (first_narrow < 0) fail("station 21 sent no command within 3000 cycles of the release");
    if (first_wide < 0) fail("station 61 sent no command within 3000 cycles of the release");
    if (first_narrow >= 0 && first_wide >= 0) begin
      $display("%s: first commands at cycle %0d (station 21) and %0d (station 61)", case_name,
               command_log[first_narrow].cycle, command_log[first_wide].cycle);
    end
    taken_check = 1'b0;
  endtask

  // Stale requests, random traffic in segment 2
  task automatic run_stale_random(int seed);
    int stations[5] = '{61, 20, 21, 22, 23};
    int primaries[5] = '{8, 8, 9, 10, 11};
    int widths[5] = '{1, 0, 0, 0, 0};
    int mcs[5];
    int per_us;
    int response;
    int steps;
    int station_index;
    int busy_left[4];
    int busy;
    longint started;
    void'($urandom(seed));
    void'($value$plusargs("steps=%d", steps));
    if (steps == 0) steps = 1500;
    reset_both();
    per_us = $urandom_range(1, 2);
    response = $urandom_range(12, 30);
    $display("%s: seed %0d, CLK_PER_US %0d, response timeout %0d us, %0d steps", case_name, seed, per_us, response, steps);
    configure(per_us, 1, 1, response, ac_word(1, 0, 1, 1, 0));

    // Keep every exchange short, so that each station gets the medium within the run
    for (int ac = 0; ac < 4; ac++) begin
      reg_write(R_AC_CFG + 4 * ac, ac_word($urandom_range(1, 3), 0, $urandom_range(0, 2), $urandom_range(0, 2),
                                           $urandom_range(40, 160)));
    end
    for (int index = 0; index < 5; index++) begin
      add_station(stations[index], primaries[index], widths[index], $urandom_range(7), $urandom_range(4095));
      mcs[index] = $urandom_range(3, 13);
      $display("%s: station %0d at %0d MHz on %0d, TID %0d, MCS %0d", case_name, stations[index], 20 << widths[index],
               primaries[index], station_tid[stations[index]], mcs[index]);
    end
    foreach (busy_left[index]) busy_left[index] = 0;
    taken_check = 1'b1;
    started = cycle;

    // Offer bursts and toggle the carrier of segment 2, at times over all four subchannels at once
    for (int step = 0; step < steps; step++) begin
      if ($urandom_range(2) == 0 && desc_queue.size() < 12) begin
        station_index = $urandom_range(2) == 0 ? 0 : $urandom_range(1, 4);
        send_descriptors(stations[station_index], $urandom_range(1, 3), $urandom_range(40, 600),
                         $urandom_range(3) == 0 ? $urandom_range(3, 13) : mcs[station_index]);
      end
      if ($urandom_range(60) == 0) begin
        busy = $urandom_range(5, 60);
        foreach (busy_left[sub]) busy_left[sub] = busy;
      end
      for (int sub = 0; sub < 4; sub++) begin
        if (busy_left[sub] > 0) busy_left[sub]--;
        else if ($urandom_range(40) == 0) busy_left[sub] = $urandom_range(1, 30);
        phy_cca[8 + sub] <= busy_left[sub] > 0;
      end
      repeat ($urandom_range(1, 8)) @(posedge clk);
      if (step % 500 == 499) $display("%s: step %0d, cycle %0d, %0d commands", case_name, step + 1, cycle, command_log.size());
    end
    // Drain, and give the 40 MHz station the time to win its span once the others are done
    phy_cca <= '0;
    repeat (2000) @(posedge clk);
    for (int waited = 0; waited < 15000 && commands_of(61, started) == 0; waited += 100) repeat (100) @(posedge clk);
    $display("%s: %0d commands in %0d cycles, %0d of them from station 61", case_name, command_log.size(), cycle - started,
             commands_of(61, started));
    if (commands_of(61, started) == 0) fail("station 61 (40 MHz) sent no command");
    if (command_log.size() < 10) fail($sformatf("only %0d commands in the run", command_log.size()));
    taken_check = 1'b0;
  endtask

  // Restore the configuration after a reset of the clk domain
  task automatic restore(int station, int sifs, int slot, logic [31:0] ac_cfg);
    configure(4, sifs, slot, 60, ac_cfg);
    reg_write(R_CTRL, 1);
    reg_write(R_WIN + 4 * station, station_sn[station] | (station_tid[station] << 12));
  endtask

  // After a pulse: no command until new descriptors, then exactly the new ones go out
  task automatic expect_fresh_start(int station, int sub, int sifs, int slot, logic [31:0] ac_cfg, int length, int mcs,
                                    string label);
    longint offered;
    int index;
    repeat (24) @(posedge clk);
    restore(station, sifs, slot, ac_cfg);
    repeat (300) @(posedge clk);
    barred_after_reset = 1'b0;
    offered = cycle;
    send_descriptors(station, 2, length, mcs);
    wait_command(station, offered, 2000, index);
    if (index < 0) fail($sformatf("%s: no command within 2000 cycles of two new descriptors", label));
    else if (command_log[index].sub != sub || command_log[index].fields.mpdu_count != 2) begin
      fail($sformatf("%s: first command after the reset on subchannel %0d with %0d MPDUs, expected subchannel %0d with the 2 new descriptors",
                     label, command_log[index].sub, command_log[index].fields.mpdu_count, sub));
    end
    repeat (20) @(posedge clk);
  endtask

  // Short clk reset with a request waiting for CTRL.ENABLE
  task automatic run_reset_request(bit control);
    real widths[$];
    real offsets[$];
    longint round_start;
    logic [31:0] ac_cfg;
    ac_cfg = ac_word(1, 0, 0, 3, 0);
    if (control) begin
      widths = '{clk_period, 1.5 * clk_period, 4.0 * clk_period};
      offsets = '{0.3, 0.3, 0.3};
    end
    else begin
      for (int step = 0; step < 5; step++) begin
        real width;
        width = 0.1 + 0.2 * step;
        widths.push_back(width);
        offsets.push_back(0.02);
        widths.push_back(width);
        offsets.push_back((clk_period - width) / 2.0);
        widths.push_back(width);
        offsets.push_back(clk_period - width - 0.02);
      end
    end
    foreach (widths[round]) begin
      string label;
      label = $sformatf("round %0d, rst_n low %0.3f ns from %0.3f ns after a clk edge", round, widths[round], offsets[round]);
      $display("%s: %s", case_name, label);
      reset_both();
      round_start = cycle;
      configure(4, 2, 1, 60, ac_cfg);
      reg_write(R_CTRL, 0);
      add_station(9, 3, 0, 0, 300 + round);
      send_descriptors(9, 3, 200, 2);
      wait_descriptors_taken(200);
      repeat (300) @(posedge clk);
      if (commands_of(9, round_start) > 0) fail($sformatf("%s: command with CTRL.ENABLE clear", label));
      reset_pulse(offsets[round], widths[round]);
      expect_fresh_start(9, 3, 2, 1, ac_cfg, 200, 2, label);
    end
  endtask

  // Short clk reset d cycles after the carrier frees a packed aggregate
  task automatic run_reset_grant(bit control);
    int first;
    int last;
    string phase;
    logic [31:0] ac_cfg;
    ac_cfg = ac_word(1, 0, 0, 3, 0);
    first = 0;
    last = 60;
    phase = "early";
    void'($value$plusargs("phase=%s", phase));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    for (int delay = first; delay <= last; delay += control ? 6 : 1) begin
      real width;
      real offset;
      string label;
      if (control) begin
        width = (1.0 + (delay / 6) % 3) * clk_period;
        offset = 0.3;
      end
      else begin
        width = 0.1 + 0.2 * (delay % 5);
        case (phase)
          "early": offset = 0.02;
          "middle": offset = (clk_period - width) / 2.0;
          default: offset = clk_period - width - 0.02;
        endcase
      end
      label = $sformatf("d = %0d, rst_n low %0.3f ns from %0.3f ns after a clk edge", delay, width, offset);
      $display("%s: %s", case_name, label);
      reset_both();
      configure(4, 2, 1, 60, ac_cfg);
      reg_write(R_CTRL, 1);
      add_station(30, 5, 0, 0, 1000 + delay);
      phy_cca[5] <= 1'b1;
      send_descriptors(30, 3, 200, 3);
      wait_descriptors_taken(200);
      repeat (100) @(posedge clk);
      @(posedge clk);
      phy_cca[5] <= 1'b0;
      repeat (delay) @(posedge clk);
      reset_pulse(offset, width);
      expect_fresh_start(30, 5, 2, 1, ac_cfg, 200, 3, label);
    end
  endtask

  // Short clk reset while an AHB transfer waits for the clk side
  int ahb_hung = 0;
  int ahb_okay = 0;
  real slowest_answer = 0.0;
  logic [31:0] cap_value;
  bit cap_known = 1'b0;
  int ahb_error_count = 0;
  string hung_offsets = "";
  string performed_offsets = "";

  task automatic ahb_reset_round(byte kind, real offset, real width, int round);
    bit write;
    logic [31:0] value;
    logic [31:0] new_value;
    logic [31:0] read_back;
    logic [31:0] per_us_value;
    bit error;
    bit hung;
    real leave_time;
    string label;
    string access;
    write = kind != "r";
    per_us_value = 32'(1 + (round * 37) % 1000);
    new_value = $urandom;
    access = "read of CLK_PER_US (0x0008)";
    if (kind == "c") access = "write of CAP[200] (0x0720)";

    // Write CLK_PER_US with a value that neither the reset nor the round's set-up leaves in it
    if (kind == "p") begin
      new_value = 32'(1 + (round * 37 + 500) % 1000);
      if (new_value == 32'd800) new_value = 32'd801;
      access = $sformatf("write of %0d to CLK_PER_US (0x0008)", new_value);
    end
    label = $sformatf("%s, rst_n low %0.3f ns from %0.3f ns after the address phase", access, width, offset);
    reg_write(R_CLK_PER_US, per_us_value);
    leave_time = 1.0e12;
    address_sampled = 1'b0;
    fork
      begin
        case (kind)
          "c": ahb_transfer(1'b1, R_CAP + 4 * 200, new_value, value, error, hung);
          "p": ahb_transfer(1'b1, R_CLK_PER_US, new_value, value, error, hung);
          default: ahb_transfer(1'b0, R_CLK_PER_US, '0, value, error, hung);
        endcase
      end
      begin
        wait (address_sampled);
        #(offset);
        rst_n = 1'b0;

        // The answer is due 64 hclk cycles after the hclk side sees the clk domain leave reset:
        // clk edge 7 after the release, one more for its recovery window, then two hclk edges
        // and one more for theirs.
        answer_deadline = 1.0e12;
        #(width);
        rst_n = 1'b1;
        repeat (8) @(posedge clk);
        repeat (3) @(posedge hclk);
        leave_time = $realtime;
        answer_deadline = $realtime + 64.5 * hclk_period;
      end
    join
    if (hung) begin
      ahb_hung++;
      hung_offsets = {hung_offsets, $sformatf(" %0.3f%s", offset, kind == "c" ? "w" : kind)};
      fail($sformatf("%s: no answer within 64 hclk cycles of the clk domain leaving reset (%0.1f ns after the address phase)",
                     label, $realtime - address_time));

      // Recover the bus for the next round
      reset_both();
      cap_known = 1'b0;
      return;
    end
    if (error) ahb_error_count++;
    else ahb_okay++;
    if (answer_time > leave_time && (answer_time - leave_time) / hclk_period > slowest_answer) begin
      slowest_answer = (answer_time - leave_time) / hclk_period;
    end

    // Answer before the pulse, or an acknowledge already back: the transfer was performed
    if (!error && !write && value !== per_us_value) begin
      data_fault($sformatf("%s: answered OKAY with %0d, CLK_PER_US was %0d before the reset", label, value, per_us_value));
    end

    // Transfers after the hclk side has seen the release are performed normally
    repeat (4) @(posedge hclk);
    reg_read(R_CLK_PER_US, read_back);

    // A register write answered ERROR must not have been performed. One answered OKAY had its
    // acknowledge back before the reset began, so the reset cleared what it wrote.
    if (kind == "p" && read_back !== 32'd800) begin
      performed_offsets = {performed_offsets, $sformatf(" %0.3f%s", offset, error ? "e" : "o")};
      data_fault($sformatf("%s: answered %s %0.1f ns after the address phase, but CLK_PER_US reads %0d after the reset, reset value 800",
                           label, error ? "ERROR" : "OKAY", answer_time - address_time, read_back));
    end
    else if (read_back !== 32'd800) fail($sformatf("%s: CLK_PER_US reads %0d after the reset, reset value 800", label, read_back));
    if (kind == "c") begin
      reg_read(R_CAP + 4 * 200, read_back);
      if (!error && read_back !== new_value) begin
        data_fault($sformatf("%s: answered OKAY, but CAP[200] reads %h, written %h", label, read_back, new_value));
      end
      else if (error && read_back !== new_value && cap_known && read_back !== cap_value) begin
        data_fault($sformatf("%s: answered ERROR, and CAP[200] reads %h, neither the old %h nor the written %h", label,
                             read_back, cap_value, new_value));
      end
      cap_value = read_back;
      cap_known = 1'b1;
    end
  endtask

  // Report a wrong outcome of a transfer cut by the reset
  function automatic void data_fault(string message);
    fail(message);
  endfunction

  task automatic run_reset_ahb(bit control);
    real step;
    real span;
    real width;
    int rounds;
    string kinds;
    step = 0.025;
    span = 10.0;
    kinds = "rc";
    width = control ? 3.0 * clk_period : 0.1;
    void'($value$plusargs("step_ns=%f", step));
    void'($value$plusargs("span_ns=%f", span));
    void'($value$plusargs("kinds=%s", kinds));
    rounds = int'(span / step);
    if (kinds.len() == 0) begin
      fail("empty +kinds=, give r, c or p");
      return;
    end
    foreach (kinds[index]) begin
      if (!(kinds[index] inside {"r", "c", "p"})) begin
        fail($sformatf("unknown transfer kind %s in +kinds=%s (r, c or p)", kinds.substr(index, index), kinds));
        return;
      end
    end
    $display("%s: clk %0.3f ns, hclk %0.3f ns, rst_n low %0.3f ns at %0d phases %0.3f ns apart, transfers %s in turn",
             case_name, clk_period, hclk_period, width, rounds, step, kinds);
    reset_both();
    for (int round = 0; round < rounds; round++) begin
      if (!cap_known) begin
        reg_write(R_CAP + 4 * 200, 32'h1234_5678);
        cap_value = 32'h1234_5678;
        cap_known = 1'b1;
      end
      ahb_reset_round(kinds[round % kinds.len()], step * round, width, round);
      if (round % 100 == 99) begin
        $display("%s: %0d rounds, %0d answered OKAY, %0d ERROR, %0d hung", case_name, round + 1, ahb_okay,
                 ahb_error_count, ahb_hung);
      end
    end
    $display("%s: %0d answered OKAY, %0d ERROR, %0d hung", case_name, ahb_okay, ahb_error_count, ahb_hung);
    $display("%s: slowest answer %0.1f hclk cycles after the hclk side saw the clk domain leave reset", case_name,
             slowest_answer);
    if (ahb_hung > 0) $display("%s: hung at offsets (ns; r read, w write):%s", case_name, hung_offsets);
    if (performed_offsets.len() > 0) begin
      $display("%s: CLK_PER_US write kept through the reset at offsets (ns; e ERROR, o OKAY):%s", case_name,
               performed_offsets);
    end
  endtask

  // CLK_PER_US of 0 while a response timeout runs
  task automatic run_time_base_stop(bit control);
    int first;
    int retry;
    longint stopped;
    longint restarted;
    int symbols;
    reset_both();
    $display("%s: CLK_PER_US 2, response timeout 40 us, one 100-byte MPDU at MCS 3 and no block ack", case_name);
    configure(2, 2, 1, 40, ac_word(1, 0, 0, 3, 0));
    add_station(12, 4, 0, 0, 700);
    send_descriptors(12, 1, 100, 3);
    wait_command(12, 0, 2000, first);
    if (first < 0) begin
      fail("no first command within 2000 cycles");
      return;
    end
    symbols = command_log[first].fields.symbols;
    if (control) begin

      // Timeout at the (14 x E + T + 1)th tick, then AIFS and the grant
      wait_command(12, command_log[first].cycle + 1, 2000, retry);
      if (retry < 0) fail("no retransmission within 2000 cycles of the first command");
      else begin
        $display("%s: retransmission %0d cycles after the first command (%0d symbols)", case_name,
                 command_log[retry].cycle - command_log[first].cycle, symbols);
        if (command_log[retry].cycle - command_log[first].cycle < 2 * (14 * symbols + 40)) begin
          fail($sformatf("retransmission %0d cycles after the first command, before the response timeout of %0d cycles",
                         command_log[retry].cycle - command_log[first].cycle, 2 * (14 * symbols + 40)));
        end
      end
      return;
    end

    // Stop the time base
    repeat (2) @(posedge clk);
    reg_write(R_CLK_PER_US, 0);
    stopped = cycle;
    $display("%s: CLK_PER_US 0 answered at cycle %0d, %0d cycles after the command", case_name, stopped,
             stopped - command_log[first].cycle);
    repeat (2000) @(posedge clk);
    if (commands_of(12, command_log[first].cycle + 1) > 0) begin
      retry = first_command_index(12, command_log[first].cycle + 1);
      fail($sformatf("retransmission at cycle %0d, %0d cycles after the first command, while CLK_PER_US is 0",
                     command_log[retry].cycle, command_log[retry].cycle - command_log[first].cycle));
      return;
    end
    $display("%s: no retransmission in 2000 cycles with the time base stopped", case_name);

    // Start it again
    reg_write(R_CLK_PER_US, 2);
    restarted = cycle;
    wait_command(12, restarted, 2 * (14 * symbols + 40 + 40), retry);
    if (retry < 0) fail($sformatf("no retransmission within %0d cycles of CLK_PER_US 2", 2 * (14 * symbols + 80)));
    else $display("%s: retransmission %0d cycles after CLK_PER_US 2", case_name, command_log[retry].cycle - restarted);
  endtask

  // Run selection
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print=%d", print_limit));
    clear_air();
    $display("case %s, clk %0.3f ns, hclk %0.3f ns", case_name, clk_period, hclk_period);
    case (case_name)
      "stale_request": run_stale_request(1'b0);
      "stale_request_control": run_stale_request(1'b1);
      "stale_random": run_stale_random(seed);
      "reset_request": run_reset_request(1'b0);
      "reset_request_control": run_reset_request(1'b1);
      "reset_grant": run_reset_grant(1'b0);
      "reset_grant_control": run_reset_grant(1'b1);
      "reset_ahb": run_reset_ahb(1'b0);
      "reset_ahb_control": run_reset_ahb(1'b1);
      "time_base_stop": run_time_base_stop(1'b0);
      "time_base_control": run_time_base_stop(1'b1);
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    finish_case();
  end

  task automatic finish_case();
    repeat (4) @(posedge clk);
    $display("%0d commands seen", command_log.size());
    if (errors == 0) $display("CASE %s PASS", case_name);
    else $display("CASE %s FAIL (%0d errors)", case_name, errors);
    $finish;
  endtask

endmodule
