// Subchannel scheduler top level
module dso_scheduler
  import dso_pkg::*;
(
  // Clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // Descriptor input
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,

  // AHB-Lite
  input  logic hsel,
  input  logic [15:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,

  // Block acks
  input  logic ba_valid,
  output logic ba_ready,
  input  logic [63:0] ba_data,
  input  logic ba_last,

  // PHY carrier sense and NAV
  input  logic [SUBCHANNELS-1:0] phy_cca,
  input  logic phy_nav_valid,
  input  logic [SUBCHANNELS-1:0] phy_nav_mask,
  input  logic [15:0] phy_nav_us,

  // Transmit commands
  output logic [SUBCHANNELS-1:0] phy_tx_valid,
  output logic [SUBCHANNELS-1:0][TX_CMD_BITS-1:0] phy_tx_cmd,

  // Scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers
  logic core_async_n;
  logic core_sync_n;
  logic partition_base_n;
  logic partition_settle_n;
  logic core_rst_n;
  logic port_rst_n;
  logic core_up;
  logic core_up_echo;
  logic bus_async_n;
  logic bus_rst_n;
  logic core_up_in_bus;
  logic bus_up_in_core;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_async_n)
  );

  sync_2ff u_core_reset_2ff (
    .clk(clk),
    .data_in(core_async_n),
    .data_out(core_sync_n)
  );

  // Follow the partitions' reset through to their logic
  // The partitions take their reset a cycle after the top, and a segment's logic one more cycle
  // after its input registers, so the top stays in reset two cycles past the partitions' release.
  // Its first registered partition outputs are then reset values, however short the rst_n pulse.
  always_ff @(posedge clk) begin
    partition_base_n <= core_sync_n;
    partition_settle_n <= partition_base_n;
  end

  // Put the logic into reset a cycle after the synchronizer, and gate the ready and valid outputs
  // with both, so that a port closes before its logic enters reset and opens after the logic
  // leaves it. A copy of the logic reset with few loads keeps the port gates off the logic's reset
  // tree.
  logic port_hold_n;
  logic core_release_n;

  assign core_release_n = core_sync_n & partition_base_n & partition_settle_n;

  always_ff @(posedge clk) begin
    core_rst_n <= core_release_n;
    port_hold_n <= core_release_n;
  end

  assign port_rst_n = core_sync_n & port_hold_n;

  reset_sync u_bus_reset_sync (
    .clk(hclk),
    .reset_in_n(hresetn),
    .reset_out_n(bus_async_n)
  );

  sync_2ff u_bus_reset_2ff (
    .clk(hclk),
    .data_in(bus_async_n),
    .data_out(bus_rst_n)
  );

  // Cross each domain's reset to the other
  sync_2ff u_core_up_sync (
    .clk(hclk),
    .data_in(core_up),
    .data_out(core_up_in_bus)
  );

  sync_2ff u_bus_up_sync (
    .clk(clk),
    .data_in(bus_rst_n),
    .data_out(bus_up_in_core)
  );

  // Hold the hclk side's view of the clk reset until hclk has sampled it
  // A clk reset can be shorter than an hclk period at any hclk frequency, so core_up is released
  // only after its low level has come back from hclk. The hclk reset needs no such hold, because
  // it lasts two hclk periods, longer than two clk periods at every allowed clock.
  sync_2ff u_core_up_echo (
    .clk(clk),
    .data_in(core_up_in_bus),
    .data_out(core_up_echo)
  );

  always_ff @(posedge clk) begin
    core_up <= core_release_n & (core_up | ~core_up_echo);
  end

  // Let the bridge take requests two cycles after core_up rises
  // A request that hclk raised before it saw the reset is then already in the bridge's
  // synchronizer, which keeps the bridge from arming until hclk has withdrawn it.
  logic [1:0] core_up_delay;
  logic core_seen;

  always_ff @(posedge clk) begin
    core_up_delay <= {core_up_delay[0], core_up};
  end

  assign core_seen = core_up_delay[1] & core_up;

  // Register the partition resets
  logic [SEGMENTS-1:0] segment_rst_n;
  logic merge_rst_n;

  always_ff @(posedge clk) begin
    segment_rst_n <= {SEGMENTS{partition_base_n}};
    merge_rst_n <= partition_base_n;
  end

  // Partition connections
  logic [SEGMENTS-1:0][SEG_SCAN_CHAINS-1:0] segment_scan_in;
  logic [SEGMENTS-1:0][SEG_SCAN_CHAINS-1:0] segment_scan_out;
  logic [SEGMENTS-1:0][NBR_BITS-1:0] nbr_out;
  logic [SEGMENTS-1:0][NBR_BITS-1:0] nbr_lower_in;
  logic [SEGMENTS-1:0][NBR_BITS-1:0] nbr_upper_in;
  logic [SEGMENTS-1:0] dwr_valid;
  logic dwr_marker;
  logic [1:0] dwr_sub;
  logic [DESC_BITS-1:0] dwr_data;
  logic [SUBCHANNELS-1:0] ring_full;
  logic [SUBCHANNELS-1:0] marker_drained;
  logic [SUBCHANNELS-1:0] hold_active;
  logic [STA_BITS-1:0] hold_station;
  logic [SUBCHANNELS-1:0] txop_request;
  logic [SUBCHANNELS-1:0][1:0] txop_ac;
  logic [SUBCHANNELS-1:0][1:0] txop_width;
  logic [SEGMENTS-1:0] grant_valid;
  logic [SUBCHANNELS-1:0] grant_own;
  logic [SUBCHANNELS-1:0] grant_lent;
  logic [1:0] grant_ac;
  logic [SEGMENTS-1:0] total_valid;
  logic [SUBCHANNELS-1:0][SYM_BITS-1:0] total_symbols;
  logic [SEGMENTS-1:0] end_valid;
  logic [SYM_BITS-1:0] end_symbols;
  logic [SUBCHANNELS-1:0] end_member;
  logic [SUBCHANNELS-1:0] tx_valid;
  logic [SUBCHANNELS-1:0][TX_CMD_BITS-1:0] tx_cmd;
  logic [SEGMENTS-1:0] segment_retry_valid;
  logic segment_retry_first;
  logic [63:0] segment_retry_data;
  logic [SEGMENTS-1:0] segment_release_valid;
  logic [SEGMENTS-1:0] segment_release_ready;
  logic [SEGMENTS-1:0][STA_BITS-1:0] segment_release_station;
  logic [SEGMENTS-1:0][SN_BITS-1:0] segment_release_sn;
  logic [SEGMENTS-1:0] done_valid;
  logic [SEGMENTS-1:0][STA_BITS-1:0] done_station;
  logic [SEGMENTS-1:0] done_acked;
  logic [SUBCHANNELS-1:0] building;
  logic [SEGMENTS-1:0][2:0] packed_count;
  logic [SUBCHANNELS-1:0] cca_busy;
  logic nav_valid;
  logic [SUBCHANNELS-1:0] nav_mask;
  logic [15:0] nav_us;
  logic tick_us;

  // Configuration
  logic schedule_enable;
  logic [9:0] clk_per_us;
  logic [TIMING_CFG_BITS-1:0] cfg_timing;
  logic [AC_COUNT-1:0][AC_CFG_BITS-1:0] cfg_ac;
  logic [SUBCHANNELS-1:0] sub_enable;

  // Merge partition connections
  logic merge_ba_valid;
  logic merge_ba_ready;
  logic [63:0] merge_ba_data;
  logic merge_ba_last;
  logic merge_release_valid;
  logic merge_release_ready;
  logic [STA_BITS-1:0] merge_release_station;
  logic [SN_BITS-1:0] merge_release_sn;
  logic merge_retry_valid;
  logic merge_retry_first;
  logic [63:0] merge_retry_data;
  logic mgmt_valid;
  logic mgmt_write;
  logic [STA_BITS-1:0] mgmt_station;
  logic [15:0] mgmt_wdata;
  logic mgmt_ready;
  logic mgmt_rvalid;
  logic [15:0] mgmt_rdata;
  logic drop_tid;
  logic drop_behind;
  logic drop_framing;
  logic [MRG_SCAN_CHAINS-1:0] merge_scan_out;

  // Slice the scan chains: segments, merge partition, then the top's own chains
  localparam int MERGE_SCAN_BASE = SEGMENTS * SEG_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = MERGE_SCAN_BASE + MRG_SCAN_CHAINS;

  assign segment_scan_in = scan_in[MERGE_SCAN_BASE-1:0];
  assign scan_out[MERGE_SCAN_BASE-1:0] = segment_scan_out;
  assign scan_out[TOP_SCAN_BASE-1:MERGE_SCAN_BASE] = merge_scan_out;
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_BASE] = '0;

  // Link each segment to its neighbours, with zero at the ends
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_neighbour
    if (s > 0) begin : g_lower
      assign nbr_lower_in[s] = nbr_out[s - 1];
    end else begin : g_lower_end
      assign nbr_lower_in[s] = '0;
    end
    if (s < SEGMENTS - 1) begin : g_upper
      assign nbr_upper_in[s] = nbr_out[s + 1];
    end else begin : g_upper_end
      assign nbr_upper_in[s] = '0;
    end
  end

  // Segment engines
  segment_engine u_segment0 (
    .clk(clk),
    .rst_n(segment_rst_n[0]),
    .segment_index(2'd0),
    .scan_en(scan_en),
    .scan_in(segment_scan_in[0]),
    .scan_out(segment_scan_out[0]),
    .cfg_ac(cfg_ac),
    .cfg_timing(cfg_timing),
    .cfg_sub_enable(sub_enable[3:0]),
    .tick_us(tick_us),
    .cca_busy(cca_busy[3:0]),
    .nav_valid(nav_valid),
    .nav_mask(nav_mask[3:0]),
    .nav_us(nav_us),
    .nbr_out(nbr_out[0]),
    .nbr_lower_in(nbr_lower_in[0]),
    .nbr_upper_in(nbr_upper_in[0]),
    .dwr_valid(dwr_valid[0]),
    .dwr_marker(dwr_marker),
    .dwr_sub(dwr_sub),
    .dwr_data(dwr_data),
    .ring_full(ring_full[3:0]),
    .marker_drained(marker_drained[3:0]),
    .hold_active(hold_active[3:0]),
    .hold_station({SEG_SUBS{hold_station}}),
    .txop_request(txop_request[3:0]),
    .txop_ac(txop_ac[3:0]),
    .txop_width(txop_width[3:0]),
    .grant_valid(grant_valid[0]),
    .grant_own(grant_own[3:0]),
    .grant_lent(grant_lent[3:0]),
    .grant_ac(grant_ac),
    .total_valid(total_valid[0]),
    .total_symbols(total_symbols[3:0]),
    .end_valid(end_valid[0]),
    .end_symbols(end_symbols),
    .end_member(end_member[3:0]),
    .tx_valid(tx_valid[3:0]),
    .tx_cmd(tx_cmd[3:0]),
    .retry_valid(segment_retry_valid[0]),
    .retry_first(segment_retry_first),
    .retry_data(segment_retry_data),
    .release_valid(segment_release_valid[0]),
    .release_ready(segment_release_ready[0]),
    .release_station(segment_release_station[0]),
    .release_sn(segment_release_sn[0]),
    .done_valid(done_valid[0]),
    .done_station(done_station[0]),
    .done_acked(done_acked[0]),
    .building(building[3:0]),
    .packed_count(packed_count[0])
  );

  segment_engine u_segment1 (
    .clk(clk),
    .rst_n(segment_rst_n[1]),
    .segment_index(2'd1),
    .scan_en(scan_en),
    .scan_in(segment_scan_in[1]),
    .scan_out(segment_scan_out[1]),
    .cfg_ac(cfg_ac),
    .cfg_timing(cfg_timing),
    .cfg_sub_enable(sub_enable[7:4]),
    .tick_us(tick_us),
    .cca_busy(cca_busy[7:4]),
    .nav_valid(nav_valid),
    .nav_mask(nav_mask[7:4]),
    .nav_us(nav_us),
    .nbr_out(nbr_out[1]),
    .nbr_lower_in(nbr_lower_in[1]),
    .nbr_upper_in(nbr_upper_in[1]),
    .dwr_valid(dwr_valid[1]),
    .dwr_marker(dwr_marker),
    .dwr_sub(dwr_sub),
    .dwr_data(dwr_data),
    .ring_full(ring_full[7:4]),
    .marker_drained(marker_drained[7:4]),
    .hold_active(hold_active[7:4]),
    .hold_station({SEG_SUBS{hold_station}}),
    .txop_request(txop_request[7:4]),
    .txop_ac(txop_ac[7:4]),
    .txop_width(txop_width[7:4]),
    .grant_valid(grant_valid[1]),
    .grant_own(grant_own[7:4]),
    .grant_lent(grant_lent[7:4]),
    .grant_ac(grant_ac),
    .total_valid(total_valid[1]),
    .total_symbols(total_symbols[7:4]),
    .end_valid(end_valid[1]),
    .end_symbols(end_symbols),
    .end_member(end_member[7:4]),
    .tx_valid(tx_valid[7:4]),
    .tx_cmd(tx_cmd[7:4]),
    .retry_valid(segment_retry_valid[1]),
    .retry_first(segment_retry_first),
    .retry_data(segment_retry_data),
    .release_valid(segment_release_valid[1]),
    .release_ready(segment_release_ready[1]),
    .release_station(segment_release_station[1]),
    .release_sn(segment_release_sn[1]),
    .done_valid(done_valid[1]),
    .done_station(done_station[1]),
    .done_acked(done_acked[1]),
    .building(building[7:4]),
    .packed_count(packed_count[1])
  );

  segment_engine u_segment2 (
    .clk(clk),
    .rst_n(segment_rst_n[2]),
    .segment_index(2'd2),
    .scan_en(scan_en),
    .scan_in(segment_scan_in[2]),
    .scan_out(segment_scan_out[2]),
    .cfg_ac(cfg_ac),
    .cfg_timing(cfg_timing),
    .cfg_sub_enable(sub_enable[11:8]),
    .tick_us(tick_us),
    .cca_busy(cca_busy[11:8]),
    .nav_valid(nav_valid),
    .nav_mask(nav_mask[11:8]),
    .nav_us(nav_us),
    .nbr_out(nbr_out[2]),
    .nbr_lower_in(nbr_lower_in[2]),
    .nbr_upper_in(nbr_upper_in[2]),
    .dwr_valid(dwr_valid[2]),
    .dwr_marker(dwr_marker),
    .dwr_sub(dwr_sub),
    .dwr_data(dwr_data),
    .ring_full(ring_full[11:8]),
    .marker_drained(marker_drained[11:8]),
    .hold_active(hold_active[11:8]),
    .hold_station({SEG_SUBS{hold_station}}),
    .txop_request(txop_request[11:8]),
    .txop_ac(txop_ac[11:8]),
    .txop_width(txop_width[11:8]),
    .grant_valid(grant_valid[2]),
    .grant_own(grant_own[11:8]),
    .grant_lent(grant_lent[11:8]),
    .grant_ac(grant_ac),
    .total_valid(total_valid[2]),
    .total_symbols(total_symbols[11:8]),
    .end_valid(end_valid[2]),
    .end_symbols(end_symbols),
    .end_member(end_member[11:8]),
    .tx_valid(tx_valid[11:8]),
    .tx_cmd(tx_cmd[11:8]),
    .retry_valid(segment_retry_valid[2]),
    .retry_first(segment_retry_first),
    .retry_data(segment_retry_data),
    .release_valid(segment_release_valid[2]),
    .release_ready(segment_release_ready[2]),
    .release_station(segment_release_station[2]),
    .release_sn(segment_release_sn[2]),
    .done_valid(done_valid[2]),
    .done_station(done_station[2]),
    .done_acked(done_acked[2]),
    .building(building[11:8]),
    .packed_count(packed_count[2])
  );

  segment_engine u_segment3 (
    .clk(clk),
    .rst_n(segment_rst_n[3]),
    .segment_index(2'd3),
    .scan_en(scan_en),
    .scan_in(segment_scan_in[3]),
    .scan_out(segment_scan_out[3]),
    .cfg_ac(cfg_ac),
    .cfg_timing(cfg_timing),
    .cfg_sub_enable(sub_enable[15:12]),
    .tick_us(tick_us),
    .cca_busy(cca_busy[15:12]),
    .nav_valid(nav_valid),
    .nav_mask(nav_mask[15:12]),
    .nav_us(nav_us),
    .nbr_out(nbr_out[3]),
    .nbr_lower_in(nbr_lower_in[3]),
    .nbr_upper_in(nbr_upper_in[3]),
    .dwr_valid(dwr_valid[3]),
    .dwr_marker(dwr_marker),
    .dwr_sub(dwr_sub),
    .dwr_data(dwr_data),
    .ring_full(ring_full[15:12]),
    .marker_drained(marker_drained[15:12]),
    .hold_active(hold_active[15:12]),
    .hold_station({SEG_SUBS{hold_station}}),
    .txop_request(txop_request[15:12]),
    .txop_ac(txop_ac[15:12]),
    .txop_width(txop_width[15:12]),
    .grant_valid(grant_valid[3]),
    .grant_own(grant_own[15:12]),
    .grant_lent(grant_lent[15:12]),
    .grant_ac(grant_ac),
    .total_valid(total_valid[3]),
    .total_symbols(total_symbols[15:12]),
    .end_valid(end_valid[3]),
    .end_symbols(end_symbols),
    .end_member(end_member[15:12]),
    .tx_valid(tx_valid[15:12]),
    .tx_cmd(tx_cmd[15:12]),
    .retry_valid(segment_retry_valid[3]),
    .retry_first(segment_retry_first),
    .retry_data(segment_retry_data),
    .release_valid(segment_release_valid[3]),
    .release_ready(segment_release_ready[3]),
    .release_station(segment_release_station[3]),
    .release_sn(segment_release_sn[3]),
    .done_valid(done_valid[3]),
    .done_station(done_station[3]),
    .done_acked(done_acked[3]),
    .building(building[15:12]),
    .packed_count(packed_count[3])
  );

  // Acknowledgment merge partition
  ack_merge u_ack_merge (
    .clk(clk),
    .rst_n(merge_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_BASE-1:MERGE_SCAN_BASE]),
    .scan_out(merge_scan_out),
    .ba_valid(merge_ba_valid),
    .ba_ready(merge_ba_ready),
    .ba_data(merge_ba_data),
    .ba_last(merge_ba_last),
    .release_valid(merge_release_valid),
    .release_ready(merge_release_ready),
    .release_station(merge_release_station),
    .release_sn(merge_release_sn),
    .retry_valid(merge_retry_valid),
    .retry_first(merge_retry_first),
    .retry_data(merge_retry_data),
    .mgmt_valid(mgmt_valid),
    .mgmt_write(mgmt_write),
    .mgmt_station(mgmt_station),
    .mgmt_wdata(mgmt_wdata),
    .mgmt_ready(mgmt_ready),
    .mgmt_rvalid(mgmt_rvalid),
    .mgmt_rdata(mgmt_rdata),
    .drop_tid(drop_tid),
    .drop_behind(drop_behind),
    .drop_framing(drop_framing)
  );

  // AHB-Lite slave and the handshake to the core clock
  logic request;
  logic [13:0] hold_address;
  logic hold_write;
  logic [31:0] hold_wdata;
  logic core_busy;
  logic core_ack;
  logic core_error;
  logic [31:0] core_rdata;
  logic bus_valid;
  logic bus_write;
  logic [13:0] bus_address;
  logic [31:0] bus_wdata;
  logic bus_done;
  logic bus_error;
  logic [31:0] bus_rdata;

  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hrst_n(bus_rst_n),
    .scan_en(scan_en),
    .core_up(core_up_in_bus),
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
    .request(request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .core_busy(core_busy),
    .core_ack(core_ack),
    .core_error(core_error),
    .core_rdata(core_rdata)
  );

  bus_bridge u_bus_bridge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ahb_up(bus_up_in_core),
    .core_seen(core_seen),
    .request(request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .core_busy(core_busy),
    .core_ack(core_ack),
    .core_error(core_error),
    .core_rdata(core_rdata),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata)
  );

  // Register file
  logic move_busy;
  logic move_waiting;
  logic [STA_BITS-1:0] move_current;
  logic move_start;
  logic [STA_BITS-1:0] move_station;
  logic [3:0] move_sub;
  logic [1:0] move_width;
  logic cap_start;
  logic cap_write;
  logic [STA_BITS-1:0] cap_station;
  logic [31:0] cap_wdata;
  logic cap_done;
  logic [31:0] cap_rdata;
  logic air_start;
  logic air_write;
  logic air_high;
  logic [STA_BITS-1:0] air_station;
  logic [31:0] air_wdata;
  logic air_done;
  logic [31:0] air_rdata;
  logic desc_accepted;
  logic desc_rejected;

  register_file u_register_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .schedule_enable(schedule_enable),
    .clk_per_us(clk_per_us),
    .cfg_timing(cfg_timing),
    .cfg_ac(cfg_ac),
    .sub_enable(sub_enable),
    .move_busy(move_busy),
    .move_waiting(move_waiting),
    .move_current(move_current),
    .move_start(move_start),
    .move_station(move_station),
    .move_sub(move_sub),
    .move_width(move_width),
    .cap_start(cap_start),
    .cap_write(cap_write),
    .cap_station(cap_station),
    .cap_wdata(cap_wdata),
    .cap_done(cap_done),
    .cap_rdata(cap_rdata),
    .air_start(air_start),
    .air_write(air_write),
    .air_high(air_high),
    .air_station(air_station),
    .air_wdata(air_wdata),
    .air_done(air_done),
    .air_rdata(air_rdata),
    .mgmt_valid(mgmt_valid),
    .mgmt_write(mgmt_write),
    .mgmt_station(mgmt_station),
    .mgmt_wdata(mgmt_wdata),
    .mgmt_ready(mgmt_ready),
    .mgmt_rvalid(mgmt_rvalid),
    .mgmt_rdata(mgmt_rdata),
    .desc_accepted(desc_accepted),
    .desc_sub(dwr_sub),
    .desc_rejected(desc_rejected),
    .done_valid(done_valid),
    .done_acked(done_acked),
    .drop_tid(drop_tid),
    .drop_behind(drop_behind),
    .drop_framing(drop_framing),
    .building(building),
    .packed_count(packed_count)
  );

  // Time base
  time_base u_time_base (
    .clk(clk),
    .rst_n(core_rst_n),
    .clk_per_us(clk_per_us),
    .tick_us(tick_us)
  );

  // Assignment unit and the airtime table
  logic update_start;
  logic [3:0] update_sub;
  logic [1:0] update_width;
  logic update_done;
  logic [3:0] update_old_sub;
  logic marker_start;
  logic [3:0] marker_sub;
  logic marker_taken;
  logic lookup_enable;
  logic [STA_BITS-1:0] lookup_station;
  logic port_taken;
  logic [10:0] lookup_data;
  logic air_write_valid;
  logic [STA_BITS-1:0] air_write_station;

  assignment_unit u_assignment_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tick_us(tick_us),
    .move_start(move_start),
    .move_station(move_station),
    .move_sub(move_sub),
    .move_width(move_width),
    .busy(move_busy),
    .waiting(move_waiting),
    .station(move_current),
    .update_start(update_start),
    .new_sub(update_sub),
    .new_width(update_width),
    .update_done(update_done),
    .update_old_sub(update_old_sub),
    .marker_start(marker_start),
    .marker_sub(marker_sub),
    .marker_taken(marker_taken),
    .marker_drained(marker_drained),
    .hold_active(hold_active),
    .hold_station(hold_station),
    .cap_start(cap_start),
    .cap_write(cap_write),
    .cap_station(cap_station),
    .cap_wdata(cap_wdata),
    .cap_done(cap_done),
    .cap_rdata(cap_rdata)
  );

  airtime_table u_airtime_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lookup_enable(lookup_enable),
    .lookup_station(lookup_station),
    .port_taken(port_taken),
    .lookup_fields(lookup_data),
    .write_valid(air_write_valid),
    .write_station(air_write_station),
    .move_start(update_start),
    .move_station(move_current),
    .move_sub(update_sub),
    .move_width(update_width),
    .move_done(update_done),
    .move_old_sub(update_old_sub),
    .access_start(air_start),
    .access_write(air_write),
    .access_high(air_high),
    .access_station(air_station),
    .access_wdata(air_wdata),
    .access_done(air_done),
    .access_rdata(air_rdata)
  );

  // Descriptor router
  descriptor_router u_descriptor_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data[43:0]),
    .lookup_enable(lookup_enable),
    .lookup_station(lookup_station),
    .port_taken(port_taken),
    .lookup_data(lookup_data),
    .write_valid(air_write_valid),
    .write_station(air_write_station),
    .marker_start(marker_start),
    .marker_sub(marker_sub),
    .marker_taken(marker_taken),
    .ring_full(ring_full),
    .dwr_valid(dwr_valid),
    .dwr_marker(dwr_marker),
    .dwr_sub(dwr_sub),
    .dwr_data(dwr_data),
    .accepted(desc_accepted),
    .rejected(desc_rejected)
  );

  // TXOP coordinator
  txop_coordinator u_txop_coordinator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .schedule_enable(schedule_enable),
    .sub_enable(sub_enable),
    .cfg_ac(cfg_ac),
    .request(txop_request),
    .request_ac(txop_ac),
    .request_width(txop_width),
    .total_valid(total_valid),
    .total_symbols(total_symbols),
    .grant_valid(grant_valid),
    .grant_own(grant_own),
    .grant_lent(grant_lent),
    .grant_ac(grant_ac),
    .end_valid(end_valid),
    .end_symbols(end_symbols),
    .end_member(end_member),
    .phy_tx_valid(phy_tx_valid)
  );

  // PHY interface
  phy_interface u_phy_interface (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .phy_cca(phy_cca),
    .phy_nav_valid(phy_nav_valid),
    .phy_nav_mask(phy_nav_mask),
    .phy_nav_us(phy_nav_us),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_cmd(phy_tx_cmd),
    .cca_busy(cca_busy),
    .nav_valid(nav_valid),
    .nav_mask(nav_mask),
    .nav_us(nav_us),
    .tx_valid(tx_valid),
    .tx_cmd(tx_cmd)
  );

  // Retry lists out, releases in
  retry_router u_retry_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .retry_valid(merge_retry_valid),
    .retry_first(merge_retry_first),
    .retry_data(merge_retry_data),
    .segment_valid(segment_retry_valid),
    .segment_first(segment_retry_first),
    .segment_data(segment_retry_data)
  );

  release_arbiter u_release_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .segment_valid(segment_release_valid),
    .segment_ready(segment_release_ready),
    .segment_station(segment_release_station),
    .segment_sn(segment_release_sn),
    .release_valid(merge_release_valid),
    .release_ready(merge_release_ready),
    .release_station(merge_release_station),
    .release_sn(merge_release_sn)
  );

  // Block-ack input slice
  block_ack_slice u_block_ack_slice (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(ba_valid),
    .in_ready(ba_ready),
    .in_data(ba_data),
    .in_last(ba_last),
    .out_valid(merge_ba_valid),
    .out_ready(merge_ba_ready),
    .out_data(merge_ba_data),
    .out_last(merge_ba_last)
  );

endmodule
