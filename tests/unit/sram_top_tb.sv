// SRAM gates of the whole block across resets and scan shift
module sram_top_tb;
  import dso_pkg::*;

  localparam logic [15:0] CLK_PER_US = 16'h0008;
  localparam logic [15:0] MOVE = 16'h0024;
  localparam logic [15:0] CNT_DESC_OK = 16'h0040;
  localparam int WAIT_LIMIT = 4000;
  localparam int STATIONS_USED = 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;

  always #0.625 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic desc_ready;
  logic ba_valid = 1'b0;
  logic ba_ready;
  logic [63:0] ba_data = '0;
  logic ba_last = 1'b0;
  logic [SUBCHANNELS-1:0] phy_tx_valid;
  logic [SUBCHANNELS-1:0][TX_CMD_BITS-1:0] phy_tx_cmd;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .ba_valid(ba_valid),
    .ba_ready(ba_ready),
    .ba_data(ba_data),
    .ba_last(ba_last),
    .phy_cca('0),
    .phy_nav_valid(1'b0),
    .phy_nav_mask('0),
    .phy_nav_us('0),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_cmd(phy_tx_cmd),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int passed = 0;

  task automatic check(input string name, input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      sram_gate_pkg::fail(name, message);
    end
  endtask

  // Count clk edges, so that reset windows can be placed at the edges the interface names
  longint clk_edge = 0;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
  end

  // Run one AHB-Lite transfer; give up when the bus reset ends it
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    while (!hreadyout) begin
      @(posedge hclk);
      #0.1;
    end
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waited = 0;
    while (!hreadyout && waited < WAIT_LIMIT) begin
      @(posedge hclk);
      #0.1;
      waited++;
    end
    error = hresp || waited >= WAIT_LIMIT;
    rdata = hrdata;
  endtask

  task automatic write_register(input string name, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, address, data, unused, error);
    check(name, !error, $sformatf("write of %h to 0x%04h answered ERROR", data, address));
  endtask

  task automatic read_expect(input string name, input logic [15:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    logic error;
    transfer(1'b0, address, '0, data, error);
    check(name, !error && data === expected,
          $sformatf("%s: read of 0x%04h gives %h (error %0d), expected %h", what, address, data, error, expected));
  endtask

  function automatic logic [15:0] cap_address(input int station);
    return 16'h0400 + 16'(4 * station);
  endfunction

  function automatic logic [15:0] air_address(input int station);
    return 16'h0800 + 16'(8 * station);
  endfunction

  function automatic logic [15:0] win_address(input int station);
    return 16'h1000 + 16'(4 * station);
  endfunction

  // Station words that software wrote
  logic [31:0] cap_words [256];
  logic [31:0] air_low [256];
  logic [31:0] air_high [256];
  logic [15:0] win_words [256];

  function automatic logic [127:0] descriptor(input int station, input int sn, input int length, input int mcs);
    logic [127:0] word;
    word = '0;
    word[7:0] = 8'(station);
    word[11:8] = air_low[station][9:6];
    word[23:12] = 12'(sn);
    word[37:24] = 14'(length);
    word[41:38] = 4'(mcs);
    word[127:44] = {21{4'h5}};
    return word;
  endfunction

  // The ring word that the router writes for a descriptor
  function automatic logic [63:0] ring_word(input logic [127:0] word);
    logic [63:0] ring;
    ring = '0;
    ring[43:0] = word[43:0];
    ring[45:44] = air_low[word[7:0]][5:4];
    return ring;
  endfunction

  // Record ready at each rising edge, where the transfer takes place
  logic desc_ready_at_edge = 1'b0;
  logic ba_ready_at_edge = 1'b0;

  always @(posedge clk) begin
    desc_ready_at_edge <= desc_ready;
    ba_ready_at_edge <= ba_ready;
  end

  // Offer descriptors for the stations in use in every cycle while enabled, holding each until taken
  bit descriptors_on = 1'b0;
  bit descriptors_manual = 1'b0;
  int descriptor_serial = 0;
  int descriptors_taken = 0;

  always @(negedge clk) begin
    if (!descriptors_manual && !(desc_valid && !desc_ready_at_edge)) begin
      if (desc_valid) begin
        descriptors_taken++;
      end
      if (descriptors_on) begin
        descriptor_serial++;
        desc_data = descriptor(1 + descriptor_serial % STATIONS_USED, descriptor_serial % 4096,
                               100 + descriptor_serial % 900, descriptor_serial % 12);
        desc_valid = 1'b1;
      end else begin
        desc_valid = 1'b0;
      end
    end
  end

  // Offer block acks for stations 1 to 4 back to back while enabled, finishing the one begun
  bit acks_on = 1'b0;
  int ack_beat = 0;
  int ack_serial = 0;

  always @(negedge clk) begin
    if (!(ba_valid && !ba_ready_at_edge)) begin
      int station;
      if (ba_valid) begin
        ack_beat = ack_beat == 4 ? 0 : ack_beat + 1;
      end
      if (ack_beat == 0 && !acks_on) begin
        ba_valid = 1'b0;
        ba_last = 1'b0;
      end else begin
        if (ack_beat == 0) begin
          ack_serial++;
        end
        station = 1 + ack_serial % 4;
        ba_valid = 1'b1;
        ba_last = ack_beat == 4;
        ba_data = ack_beat == 0 ? {36'b0, 4'(station), 12'(win_words[station][11:0] + 12'(ack_serial % 5)),
                                   win_words[station][15:12], 8'(station)}
                                : {32'(ack_serial * 2654435761), 32'(ack_beat * 40503 + ack_serial)};
      end
    end
  end

  // Count accesses of every SRAM in a window
  function automatic longint accesses(input string part);
    return sram_gate_pkg::sum(part, "accesses");
  endfunction

  function automatic longint writes(input string part);
    return sram_gate_pkg::sum(part, "writes");
  endfunction

  // Wait for a given clk edge after an edge number, then for the falling edge after it
  task automatic after_edge(input longint edge_number);
    while (clk_edge < edge_number) begin
      @(posedge clk);
      #0.1;
    end
    @(negedge clk);
  endtask

  int sram_count = 0;

  initial begin
    logic [31:0] data;
    logic error;
    longint fall_edge;
    longint rise_edge;
    longint taken_edge;
    longint earlier [string];
    string paths [$];
    logic [127:0] first_descriptor;
    string owners [3];

    $display("sram_top: reset both domains");
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);
    sram_gate_pkg::checking = 1'b1;
    foreach (sram_gate_pkg::stats[path]) begin
      paths.push_back(path);
    end
    check("setup", paths.size() == 21, $sformatf("%0d SRAM wrappers found, expected 21", paths.size()));

    $display("sram_top: station tables for %0d stations", STATIONS_USED + 8);
    write_register("setup", CLK_PER_US, 32'(CLK_PER_US));
    for (int station = 1; station <= STATIONS_USED + 8; station++) begin
      air_low[station] = {21'(station * 977), 1'b1, 4'(station % 8), 2'b00, 4'((station - 1) % 16)};
      air_high[station] = 32'(station * 2654435761);
      cap_words[station] = {16'(station * 40503), 16'(3 + station % 5)};
      win_words[station] = {4'(station % 8), 12'(100 * station)};
      write_register("setup", air_address(station), air_low[station]);
      write_register("setup", air_address(station) + 16'd4, air_high[station]);
      write_register("setup", cap_address(station), cap_words[station]);
      write_register("setup", win_address(station), 32'(win_words[station]));
    end
    for (int station = 1; station <= STATIONS_USED + 8; station += 5) begin
      read_expect("setup", air_address(station), air_low[station], "airtime word");
      read_expect("setup", cap_address(station), cap_words[station], "capability word");
      read_expect("setup", win_address(station), 32'(win_words[station]), "window word");
    end

    $display("sram_top: descriptors, block acks and register reads");
    descriptors_on = 1'b1;
    acks_on = 1'b1;
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          int station;
          station = STATIONS_USED + 1 + k % 8;
          read_expect("traffic", cap_address(station), cap_words[station], "capability word beside traffic");
          read_expect("traffic", air_address(station), air_low[station], "airtime word beside traffic");
        end
      end
    join

    $display("sram_top: rst_n in the middle of traffic, with a move and a capability read in flight");
    fork
      transfer(1'b1, MOVE, (32'(STATIONS_USED + 2) & 32'hFF) | (32'd9 << 8), data, error);
      begin
        repeat (3) @(posedge hclk);
        transfer(1'b0, cap_address(STATIONS_USED + 3), '0, data, error);
      end
      begin
        foreach (paths[k]) begin
          earlier[paths[k]] = accesses(paths[k]);
        end
        owners = '{"u_ring", "u_ack_merge", "u_airtime_table"};
        foreach (owners[k]) begin
          earlier[owners[k]] = accesses(owners[k]);
        end
        repeat (16) @(negedge clk);
        foreach (paths[k]) begin
          $display("  %s: %0d accesses in the 16 cycles before rst_n falls", paths[k], accesses(paths[k]) - earlier[paths[k]]);
        end
        foreach (owners[k]) begin
          check("traffic", accesses(owners[k]) > earlier[owners[k]],
                $sformatf("the SRAMs of %s had no traffic before the reset", owners[k]));
        end
        rst_n = 1'b0;
        fall_edge = clk_edge;

        // Every level holds its reset values from clk edge 6 after rst_n falls, so the SRAMs must stay
        // quiet from edge 7 until the top's logic runs again at edge 8 after rst_n rises.
        after_edge(fall_edge + 6);
        sram_gate_pkg::in_reset = 1'b1;
        sram_gate_pkg::snapshot_serial++;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        rise_edge = clk_edge;
        descriptors_on = 1'b0;
        acks_on = 1'b0;
        after_edge(rise_edge + 8);
        sram_gate_pkg::in_reset = 1'b0;
        sram_gate_pkg::compare_check = "reset retention";
        sram_gate_pkg::compare_serial++;
      end
    join
    hsel = 1'b0;
    htrans = 2'b00;
    foreach (paths[k]) begin
      check("reset quiet", sram_gate_pkg::stats[paths[k]].reset_cycles >= 20,
            $sformatf("%s: only %0d cycles checked in reset", paths[k], sram_gate_pkg::stats[paths[k]].reset_cycles));
    end

    $display("sram_top: a descriptor offered from the release is taken at edge 9 and lands at slot 0");
    wait (desc_valid == 1'b0);
    descriptors_manual = 1'b1;
    first_descriptor = descriptor(5, 77, 1234, 7);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    rise_edge = clk_edge;
    desc_data = first_descriptor;
    desc_valid = 1'b1;
    do begin
      @(posedge clk);
      #0.1;
    end while (!desc_ready_at_edge);
    taken_edge = clk_edge;
    desc_valid = 1'b0;
    descriptors_manual = 1'b0;
    check("reset", taken_edge - rise_edge == 9, $sformatf("first descriptor taken at clk edge %0d after rst_n rises, expected 9",
                                                          taken_edge - rise_edge));
    repeat (20) @(negedge clk);

    // Station 5 has primary subchannel 4, ring 0 of segment 1
    check("reset", dut.u_segment1.g_ring[0].u_ring.u_sram.u_macro.mem[0] === ring_word(first_descriptor),
          $sformatf("ring of subchannel 4 holds %h at slot 0, expected %h",
                    dut.u_segment1.g_ring[0].u_ring.u_sram.u_macro.mem[0], ring_word(first_descriptor)));
    read_expect("reset", CNT_DESC_OK, 32'd1, "descriptors counted after the reset");

    $display("sram_top: station words kept through rst_n");
    repeat (8) @(posedge hclk);
    for (int station = STATIONS_USED + 3; station <= STATIONS_USED + 8; station++) begin
      read_expect("reset retention", air_address(station), air_low[station], "airtime word after rst_n");
      read_expect("reset retention", air_address(station) + 16'd4, air_high[station], "airtime word after rst_n");
      read_expect("reset retention", cap_address(station), cap_words[station], "capability word after rst_n");
      read_expect("reset retention", win_address(station), 32'(win_words[station]), "window word after rst_n");
    end
    transfer(1'b0, air_address(STATIONS_USED + 2), '0, data, error);
    check("reset", !error && (data === air_low[STATIONS_USED + 2] ||
                              data === {air_low[STATIONS_USED + 2][31:4], 4'd9}),
          $sformatf("airtime word of the station moved across the reset reads %h", data));

    $display("sram_top: hresetn in the middle of a CAP or AIR write, with descriptors flowing");
    write_register("setup", CLK_PER_US, 32'(CLK_PER_US));
    for (int delay = 1; delay <= 12; delay++) begin
      int station;
      bit airtime;
      logic [15:0] address;
      logic [31:0] old_word;
      logic [31:0] written;
      logic [63:0] expected_data;
      longint ring_before;
      longint lookups_before;
      int table_writes;
      logic [7:0] written_address;
      logic [63:0] written_data;

      // Alternate between the two tables, and keep the airtime fields that lookups read
      station = STATIONS_USED + 3 + delay % 6;
      airtime = delay > 6;
      old_word = airtime ? air_low[station] : cap_words[station];
      written = old_word ^ 32'hFFFF_0000 ^ 32'(delay << 20);
      address = airtime ? air_address(station) : cap_address(station);
      expected_data = airtime ? {air_high[station], written} : 64'(written);
      descriptors_on = 1'b1;
      repeat (10) @(posedge clk);
      ring_before = writes("u_ring");
      lookups_before = accesses("u_airtime_table");
      table_writes = 0;
      fork
        begin
          transfer(1'b1, address, written, data, error);
        end
        begin
          repeat ((delay - 1) % 6 + 1) @(posedge hclk);
          #0.3;
          hresetn = 1'b0;
          repeat (6) @(posedge hclk);
          #0.3;
          hresetn = 1'b1;
        end
        begin
          // Log the table's SRAM writes through the transfer, the bus reset and the crossing after it
          repeat (160) begin
            @(posedge clk);
            if (airtime && dut.u_airtime_table.u_sram.enable && dut.u_airtime_table.u_sram.write) begin
              table_writes++;
              written_address = dut.u_airtime_table.u_sram.address;
              written_data = dut.u_airtime_table.u_sram.write_data;
            end
            if (!airtime && dut.u_assignment_unit.u_sram.enable && dut.u_assignment_unit.u_sram.write) begin
              table_writes++;
              written_address = dut.u_assignment_unit.u_sram.address;
              written_data = 64'(dut.u_assignment_unit.u_sram.write_data);
            end
          end
        end
      join
      hsel = 1'b0;
      htrans = 2'b00;
      descriptors_on = 1'b0;
      check("bus reset", writes("u_ring") > ring_before && accesses("u_airtime_table") > lookups_before,
            "the clk domain stopped writing rings or looking up stations during hresetn");
      check("bus reset", table_writes == 0 || (table_writes == 1 && written_address == 8'(station) &&
                                                written_data == expected_data),
            $sformatf("hresetn %0d hclk cycles into a write of 0x%04h: %0d SRAM writes, the last of %h at %0d",
                      (delay - 1) % 6 + 1, address, table_writes, written_data, written_address));
      repeat (4) @(posedge hclk);
      read_expect("bus reset", address, table_writes == 1 ? written : old_word,
                  $sformatf("hresetn %0d hclk cycles into a write after %0d SRAM writes", (delay - 1) % 6 + 1, table_writes));
      if (airtime) begin
        read_expect("bus reset", address + 16'd4, air_high[station], "high half beside a low write cut by hresetn");
      end
      $display("  hresetn %0d hclk cycles into the write of 0x%04h: %0s", (delay - 1) % 6 + 1, address,
               table_writes == 1 ? "performed" : "not performed");
      if (table_writes == 1 && airtime) begin
        air_low[station] = written;
      end else if (table_writes == 1) begin
        cap_words[station] = written;
      end
    end

    $display("sram_top: first transfer after hresetn, sampled at hclk edge 5");
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    cap_words[STATIONS_USED + 4] = 32'h0BAD_F00D;
    write_register("bus reset", cap_address(STATIONS_USED + 4), cap_words[STATIONS_USED + 4]);
    read_expect("bus reset", cap_address(STATIONS_USED + 4), cap_words[STATIONS_USED + 4], "capability word written first after hresetn");

    $display("sram_top: scan shift with every SRAM idle");

    // The wrappers keep the access enable on ce_in in shift, so a word is kept only while its unit's
    // enable stays low. The RTL does not hold the enables low, and shifted flops can raise them in a
    // stitched netlist, so this run checks words with the units idle.
    repeat (60) @(negedge clk);
    sram_gate_pkg::snapshot_serial++;
    @(negedge clk);
    foreach (paths[k]) begin
      earlier[paths[k]] = sram_gate_pkg::stats[paths[k]].edges;
    end
    scan_en = 1'b1;
    repeat (20) @(negedge clk);
    scan_en = 1'b0;
    foreach (paths[k]) begin
      check("scan clock count", sram_gate_pkg::stats[paths[k]].edges == earlier[paths[k]] + 20,
            $sformatf("%s: %0d macro edges in 20 shift cycles", paths[k], sram_gate_pkg::stats[paths[k]].edges - earlier[paths[k]]));
    end
    sram_gate_pkg::compare_check = "scan retention";
    sram_gate_pkg::compare_serial++;
    @(negedge clk);

    repeat (4) @(negedge clk);
    sram_gate_pkg::report();
    $display("%0d descriptors taken", descriptors_taken);
    $display("%0d passed, %0d failed", passed, sram_gate_pkg::failure_count());
    if (sram_gate_pkg::failure_count() != 0) begin
      $fatal(1, "sram_top: FAIL");
    end
    $display("sram_top: PASS");
    $finish;
  end

  // Stop a hung test
  initial begin
    #400000;
    sram_gate_pkg::fail("watchdog", "sram_top did not finish");
    $fatal(1, "sram_top: FAIL");
  end

endmodule

bind sram_256x32 sram_gate_check #(.WIDTH(32)) u_check (
  .clk(clk),
  .scan_en(scan_en),
  .enable(enable),
  .write(write),
  .address(address),
  .write_data(write_data),
  .read_data(read_data),
  .macro_clk(u_macro.clk),
  .macro_enable(u_macro.ce_in),
  .macro_mem(u_macro.mem)
);

bind sram_256x64 sram_gate_check #(.WIDTH(64)) u_check (
  .clk(clk),
  .scan_en(scan_en),
  .enable(enable),
  .write(write),
  .address(address),
  .write_data(write_data),
  .read_data(read_data),
  .macro_clk(u_macro.clk),
  .macro_enable(u_macro.ce_in),
  .macro_mem(u_macro.mem)
);

bind sram_256x128 sram_gate_check #(.WIDTH(128)) u_check (
  .clk(clk),
  .scan_en(scan_en),
  .enable(enable),
  .write(write),
  .address(address),
  .write_data(write_data),
  .read_data(read_data),
  .macro_clk(u_macro.clk),
  .macro_enable(u_macro.ce_in),
  .macro_mem(u_macro.mem)
);
