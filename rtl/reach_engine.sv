// ==========================================================================
// reach_engine.sv   Saluzzo-RE top level with eight tiles
// ==========================================================================

module reach_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [3:0]   upd_valid,
  input  logic [43:0]  upd_dest,
  input  logic [27:0]  upd_link,
  input  logic [15:0]  upd_count,
  output logic         upd_ready,

  output logic [3:0]   res_valid,
  output logic [43:0]  res_dest,
  output logic [15:0]  res_min,
  output logic [511:0] res_mask,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         test_mbist,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ======================================================================
  // Resets
  // ======================================================================

  logic       port_reset;
  logic [7:0] tile_reset;
  logic [1:0] logic_reset;
  logic       ring_reset;

  reset_control u_reset_control (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .port_reset  (port_reset),
    .tile_reset  (tile_reset),
    .logic_reset (logic_reset),
    .ring_reset  (ring_reset)
  );

  // ======================================================================
  // Update distribution
  // ======================================================================

  logic              mbist_level;
  logic              bist_mode;
  logic              bist_active;
  logic [7:0][3:0]   tile_update_valid;
  logic [7:0][31:0]  tile_update_row;
  logic [7:0][27:0]  tile_update_link;
  logic [7:0][15:0]  tile_update_count;
  logic [7:0][2:0]   tile_credit;
  logic [31:0]       update_count;
  logic              table_ready;

  engine_update_distribution u_update_distribution (
    .clk          (clk),
    .port_reset   (port_reset),
    .reset        (logic_reset[0]),
    .mbist_level  (mbist_level),
    .bist_active  (bist_active),
    .bist_mode    (bist_mode),
    .upd_valid    (upd_valid),
    .upd_dest     (upd_dest),
    .upd_link     (upd_link),
    .upd_count    (upd_count),
    .upd_ready    (upd_ready),
    .tile_valid   (tile_update_valid),
    .tile_row     (tile_update_row),
    .tile_link    (tile_update_link),
    .tile_count   (tile_update_count),
    .tile_credit  (tile_credit),
    .update_count (update_count),
    .table_ready  (table_ready)
  );

  // ======================================================================
  // Result merging
  // ======================================================================

  logic [7:0]        tile_result_valid;
  logic [7:0][7:0]   tile_result_row;
  logic [7:0][3:0]   tile_result_min;
  logic [7:0][127:0] tile_result_mask;

  engine_result_merge u_result_merge (
    .clk        (clk),
    .port_reset (port_reset),
    .tile_valid (tile_result_valid),
    .tile_row   (tile_result_row),
    .tile_min   (tile_result_min),
    .tile_mask  (tile_result_mask),
    .res_valid  (res_valid),
    .res_dest   (res_dest),
    .res_min    (res_min),
    .res_mask   (res_mask)
  );

  // ======================================================================
  // Register ring
  // ======================================================================

  logic [7:0]   access_index;
  logic [31:0]  read_data;
  logic         index_mapped;
  logic         write_enable;
  logic [31:0]  write_data;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_index   (access_index),
    .read_data      (read_data),
    .index_mapped   (index_mapped),
    .write_enable   (write_enable),
    .write_data     (write_data)
  );

  logic [13:0]  ring_control;
  logic [127:0] ring_link_up;
  logic         ring_bist_start;
  logic         snapshot_load;
  logic         config_write;
  logic         config_synced;
  logic [82:0]  ring_status;

  ring_registers u_ring_registers (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .scan_en            (scan_en),
    .access_index       (access_index),
    .read_data          (read_data),
    .index_mapped       (index_mapped),
    .write_enable       (write_enable),
    .write_data         (write_data),
    .control            (ring_control),
    .link_up            (ring_link_up),
    .bist_start_request (ring_bist_start),
    .snapshot_load      (snapshot_load),
    .config_write       (config_write),
    .config_synced      (config_synced),
    .bist_busy          (ring_status[0]),
    .bist_done          (ring_status[1]),
    .table_ready        (ring_status[2]),
    .bist_fail          (ring_status[50:3]),
    .update_count       (ring_status[82:51])
  );

  // ======================================================================
  // Clock-domain crossings
  // ======================================================================

  logic        cfg_valid;
  logic [2:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        bist_start;

  config_crossing u_config_crossing (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .clk             (clk),
    .reset           (logic_reset[1]),
    .scan_en         (scan_en),
    .ring_control    (ring_control),
    .ring_link_up    (ring_link_up),
    .ring_bist_start (ring_bist_start),
    .config_write    (config_write),
    .snapshot_load   (snapshot_load),
    .config_synced   (config_synced),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .bist_start      (bist_start)
  );

  logic        bist_busy;
  logic        bist_done;
  logic [47:0] bist_fail;

  status_crossing #(
    .WIDTH (83)
  ) u_status_crossing (
    .clk         (clk),
    .reset       (logic_reset[1]),
    .ring_clk    (ring_clk),
    .ring_reset  (ring_reset),
    .scan_en     (scan_en),
    .core_status ({update_count, bist_fail, table_ready, bist_done, bist_busy}),
    .ring_status (ring_status)
  );

  // ======================================================================
  // Memory BIST
  // ======================================================================

  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_check;
  logic        bist_clear;
  logic [47:0] tile_bist_fail;

  // test_mbist is asynchronous to clk, and every user takes the
  // synchronized level
  synchronizer u_mbist_sync (
    .clk (clk),
    .d   (test_mbist),
    .q   (mbist_level)
  );

  memory_bist u_memory_bist (
    .clk          (clk),
    .reset        (logic_reset[1]),
    .mbist_level  (mbist_level),
    .start        (bist_start),
    .tile_fail    (tile_bist_fail),
    .bist_mode    (bist_mode),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // ======================================================================
  // Tiles
  // ======================================================================

  // Each tile drives the row bus of its six SRAMs, clocks included.
  logic [7:0][5:0]   row_clk;
  logic [7:0][5:0]   row_ce;
  logic [7:0][5:0]   row_we;
  logic [7:0][47:0]  row_addr;
  logic [7:0][767:0] row_wdata;
  logic [7:0][767:0] row_rdata;

  // Chain c runs through chain c mod 2 of tile c/2. The top's own segments
  // and chain 16 are stitched after placement, so scan_out is tied here.
  logic [7:0][1:0] tile_scan_out;

  assign scan_out = '0;

  reach_tile u_tile_0 (
    .clk          (clk),
    .rst          (tile_reset[0]),
    .upd_valid    (tile_update_valid[0]),
    .upd_row      (tile_update_row[0]),
    .upd_link     (tile_update_link[0]),
    .upd_count    (tile_update_count[0]),
    .upd_credit   (tile_credit[0]),
    .res_valid    (tile_result_valid[0]),
    .res_row      (tile_result_row[0]),
    .res_min      (tile_result_min[0]),
    .res_mask     (tile_result_mask[0]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .slot_phase   (1'b0),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (tile_bist_fail[5:0]),
    .row_clk      (row_clk[0]),
    .row_ce       (row_ce[0]),
    .row_we       (row_we[0]),
    .row_addr     (row_addr[0]),
    .row_wdata    (row_wdata[0]),
    .row_rdata    (row_rdata[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (tile_scan_out[0])
  );

  reach_tile u_tile_1 (
    .clk          (clk),
    .rst          (tile_reset[1]),
    .upd_valid    (tile_update_valid[1]),
    .upd_row      (tile_update_row[1]),
    .upd_link     (tile_update_link[1]),
    .upd_count    (tile_update_count[1]),
    .upd_credit   (tile_credit[1]),
    .res_valid    (tile_result_valid[1]),
    .res_row      (tile_result_row[1]),
    .res_min      (tile_result_min[1]),
    .res_mask     (tile_result_mask[1]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .slot_phase   (1'b1),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (tile_bist_fail[11:6]),
    .row_clk      (row_clk[1]),
    .row_ce       (row_ce[1]),
    .row_we       (row_we[1]),
    .row_addr     (row_addr[1]),
    .row_wdata    (row_wdata[1]),
    .row_rdata    (row_rdata[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (tile_scan_out[1])
  );

  reach_tile u_tile_2 (
    .clk          (clk),
    .rst          (tile_reset[2]),
    .upd_valid    (tile_update_valid[2]),
    .upd_row      (tile_update_row[2]),
    .upd_link     (tile_update_link[2]),
    .upd_count    (tile_update_count[2]),
    .upd_credit   (tile_credit[2]),
    .res_valid    (tile_result_valid[2]),
    .res_row      (tile_result_row[2]),
    .res_min      (tile_result_min[2]),
    .res_mask     (tile_result_mask[2]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .slot_phase   (1'b0),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (tile_bist_fail[17:12]),
    .row_clk      (row_clk[2]),
    .row_ce       (row_ce[2]),
    .row_we       (row_we[2]),
    .row_addr     (row_addr[2]),
    .row_wdata    (row_wdata[2]),
    .row_rdata    (row_rdata[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (tile_scan_out[2])
  );

  reach_tile u_tile_3 (
    .clk          (clk),
    .rst          (tile_reset[3]),
    .upd_valid    (tile_update_valid[3]),
    .upd_row      (tile_update_row[3]),
    .upd_link     (tile_update_link[3]),
    .upd_count    (tile_update_count[3]),
    .upd_credit   (tile_credit[3]),
    .res_valid    (tile_result_valid[3]),
    .res_row      (tile_result_row[3]),
    .res_min      (tile_result_min[3]),
    .res_mask     (tile_result_mask[3]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .slot_phase   (1'b1),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (tile_bist_fail[23:18]),
    .row_clk      (row_clk[3]),
    .row_ce       (row_ce[3]),
    .row_we       (row_we[3]),
    .row_addr     (row_addr[3]),
    .row_wdata    (row_wdata[3]),
    .row_rdata    (row_rdata[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (tile_scan_out[3])
  );

  reach_tile u_tile_4 (
    .clk          (clk),
    .rst          (tile_reset[4]),
    .upd_valid    (tile_update_valid[4]),
    .upd_row      (tile_update_row[4]),
    .upd_link     (tile_update_link[4]),
    .upd_count    (tile_update_count[4]),
    .upd_credit   (tile_credit[4]),
    .res_valid    (tile_result_valid[4]),
    .res_row      (tile_result_row[4]),
    .res_min      (tile_result_min[4]),
    .res_mask     (tile_result_mask[4]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .slot_phase   (1'b0),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (tile_bist_fail[29:24]),
    .row_clk      (row_clk[4]),
    .row_ce       (row_ce[4]),
    .row_we       (row_we[4]),
    .row_addr     (row_addr[4]),
    .row_wdata    (row_wdata[4]),
    .row_rdata    (row_rdata[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (tile_scan_out[4])
  );

  reach_tile u_tile_5 (
    .clk          (clk),
    .rst          (tile_reset[5]),
    .upd_valid    (tile_update_valid[5]),
    .upd_row      (tile_update_row[5]),
    .upd_link     (tile_update_link[5]),
    .upd_count    (tile_update_count[5]),
    .upd_credit   (tile_credit[5]),
    .res_valid    (tile_result_valid[5]),
    .res_row      (tile_result_row[5]),
    .res_min      (tile_result_min[5]),
    .res_mask     (tile_result_mask[5]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .slot_phase   (1'b1),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (tile_bist_fail[35:30]),
    .row_clk      (row_clk[5]),
    .row_ce       (row_ce[5]),
    .row_we       (row_we[5]),
    .row_addr     (row_addr[5]),
    .row_wdata    (row_wdata[5]),
    .row_rdata    (row_rdata[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (tile_scan_out[5])
  );

  reach_tile u_tile_6 (
    .clk          (clk),
    .rst          (tile_reset[6]),
    .upd_valid    (tile_update_valid[6]),
    .upd_row      (tile_update_row[6]),
    .upd_link     (tile_update_link[6]),
    .upd_count    (tile_update_count[6]),
    .upd_credit   (tile_credit[6]),
    .res_valid    (tile_result_valid[6]),
    .res_row      (tile_result_row[6]),
    .res_min      (tile_result_min[6]),
    .res_mask     (tile_result_mask[6]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .slot_phase   (1'b0),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (tile_bist_fail[41:36]),
    .row_clk      (row_clk[6]),
    .row_ce       (row_ce[6]),
    .row_we       (row_we[6]),
    .row_addr     (row_addr[6]),
    .row_wdata    (row_wdata[6]),
    .row_rdata    (row_rdata[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (tile_scan_out[6])
  );

  reach_tile u_tile_7 (
    .clk          (clk),
    .rst          (tile_reset[7]),
    .upd_valid    (tile_update_valid[7]),
    .upd_row      (tile_update_row[7]),
    .upd_link     (tile_update_link[7]),
    .upd_count    (tile_update_count[7]),
    .upd_credit   (tile_credit[7]),
    .res_valid    (tile_result_valid[7]),
    .res_row      (tile_result_row[7]),
    .res_min      (tile_result_min[7]),
    .res_mask     (tile_result_mask[7]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .slot_phase   (1'b1),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (tile_bist_fail[47:42]),
    .row_clk      (row_clk[7]),
    .row_ce       (row_ce[7]),
    .row_we       (row_we[7]),
    .row_addr     (row_addr[7]),
    .row_wdata    (row_wdata[7]),
    .row_rdata    (row_rdata[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (tile_scan_out[7])
  );

  // ======================================================================
  // SRAMs
  // ======================================================================

  // u_sram_T_M holds row bits 128M to 128M+127 of tile T.

  row_sram u_sram_0_0 (
    .clk        (row_clk[0][0]),
    .ce         (row_ce[0][0]),
    .we         (row_we[0][0]),
    .addr       (row_addr[0][7:0]),
    .write_data (row_wdata[0][127:0]),
    .read_data  (row_rdata[0][127:0])
  );

  row_sram u_sram_0_1 (
    .clk        (row_clk[0][1]),
    .ce         (row_ce[0][1]),
    .we         (row_we[0][1]),
    .addr       (row_addr[0][15:8]),
    .write_data (row_wdata[0][255:128]),
    .read_data  (row_rdata[0][255:128])
  );

  row_sram u_sram_0_2 (
    .clk        (row_clk[0][2]),
    .ce         (row_ce[0][2]),
    .we         (row_we[0][2]),
    .addr       (row_addr[0][23:16]),
    .write_data (row_wdata[0][383:256]),
    .read_data  (row_rdata[0][383:256])
  );

  row_sram u_sram_0_3 (
    .clk        (row_clk[0][3]),
    .ce         (row_ce[0][3]),
    .we         (row_we[0][3]),
    .addr       (row_addr[0][31:24]),
    .write_data (row_wdata[0][511:384]),
    .read_data  (row_rdata[0][511:384])
  );

  row_sram u_sram_0_4 (
    .clk        (row_clk[0][4]),
    .ce         (row_ce[0][4]),
    .we         (row_we[0][4]),
    .addr       (row_addr[0][39:32]),
    .write_data (row_wdata[0][639:512]),
    .read_data  (row_rdata[0][639:512])
  );

  row_sram u_sram_0_5 (
    .clk        (row_clk[0][5]),
    .ce         (row_ce[0][5]),
    .we         (row_we[0][5]),
    .addr       (row_addr[0][47:40]),
    .write_data (row_wdata[0][767:640]),
    .read_data  (row_rdata[0][767:640])
  );

  row_sram u_sram_1_0 (
    .clk        (row_clk[1][0]),
    .ce         (row_ce[1][0]),
    .we         (row_we[1][0]),
    .addr       (row_addr[1][7:0]),
    .write_data (row_wdata[1][127:0]),
    .read_data  (row_rdata[1][127:0])
  );

  row_sram u_sram_1_1 (
    .clk        (row_clk[1][1]),
    .ce         (row_ce[1][1]),
    .we         (row_we[1][1]),
    .addr       (row_addr[1][15:8]),
    .write_data (row_wdata[1][255:128]),
    .read_data  (row_rdata[1][255:128])
  );

  row_sram u_sram_1_2 (
    .clk        (row_clk[1][2]),
    .ce         (row_ce[1][2]),
    .we         (row_we[1][2]),
    .addr       (row_addr[1][23:16]),
    .write_data (row_wdata[1][383:256]),
    .read_data  (row_rdata[1][383:256])
  );

  row_sram u_sram_1_3 (
    .clk        (row_clk[1][3]),
    .ce         (row_ce[1][3]),
    .we         (row_we[1][3]),
    .addr       (row_addr[1][31:24]),
    .write_data (row_wdata[1][511:384]),
    .read_data  (row_rdata[1][511:384])
  );

  row_sram u_sram_1_4 (
    .clk        (row_clk[1][4]),
    .ce         (row_ce[1][4]),
    .we         (row_we[1][4]),
    .addr       (row_addr[1][39:32]),
    .write_data (row_wdata[1][639:512]),
    .read_data  (row_rdata[1][639:512])
  );

  row_sram u_sram_1_5 (
    .clk        (row_clk[1][5]),
    .ce         (row_ce[1][5]),
    .we         (row_we[1][5]),
    .addr       (row_addr[1][47:40]),
    .write_data (row_wdata[1][767:640]),
    .read_data  (row_rdata[1][767:640])
  );

  row_sram u_sram_2_0 (
    .clk        (row_clk[2][0]),
    .ce         (row_ce[2][0]),
    .we         (row_we[2][0]),
    .addr       (row_addr[2][7:0]),
    .write_data (row_wdata[2][127:0]),
    .read_data  (row_rdata[2][127:0])
  );

  row_sram u_sram_2_1 (
    .clk        (row_clk[2][1]),
    .ce         (row_ce[2][1]),
    .we         (row_we[2][1]),
    .addr       (row_addr[2][15:8]),
    .write_data (row_wdata[2][255:128]),
    .read_data  (row_rdata[2][255:128])
  );

  row_sram u_sram_2_2 (
    .clk        (row_clk[2][2]),
    .ce         (row_ce[2][2]),
    .we         (row_we[2][2]),
    .addr       (row_addr[2][23:16]),
    .write_data (row_wdata[2][383:256]),
    .read_data  (row_rdata[2][383:256])
  );

  row_sram u_sram_2_3 (
    .clk        (row_clk[2][3]),
    .ce         (row_ce[2][3]),
    .we         (row_we[2][3]),
    .addr       (row_addr[2][31:24]),
    .write_data (row_wdata[2][511:384]),
    .read_data  (row_rdata[2][511:384])
  );

  row_sram u_sram_2_4 (
    .clk        (row_clk[2][4]),
    .ce         (row_ce[2][4]),
    .we         (row_we[2][4]),
    .addr       (row_addr[2][39:32]),
    .write_data (row_wdata[2][639:512]),
    .read_data  (row_rdata[2][639:512])
  );

  row_sram u_sram_2_5 (
    .clk        (row_clk[2][5]),
    .ce         (row_ce[2][5]),
    .we         (row_we[2][5]),
    .addr       (row_addr[2][47:40]),
    .write_data (row_wdata[2][767:640]),
    .read_data  (row_rdata[2][767:640])
  );

  row_sram u_sram_3_0 (
    .clk        (row_clk[3][0]),
    .ce         (row_ce[3][0]),
    .we         (row_we[3][0]),
    .addr       (row_addr[3][7:0]),
    .write_data (row_wdata[3][127:0]),
    .read_data  (row_rdata[3][127:0])
  );

  row_sram u_sram_3_1 (
    .clk        (row_clk[3][1]),
    .ce         (row_ce[3][1]),
    .we         (row_we[3][1]),
    .addr       (row_addr[3][15:8]),
    .write_data (row_wdata[3][255:128]),
    .read_data  (row_rdata[3][255:128])
  );

  row_sram u_sram_3_2 (
    .clk        (row_clk[3][2]),
    .ce         (row_ce[3][2]),
    .we         (row_we[3][2]),
    .addr       (row_addr[3][23:16]),
    .write_data (row_wdata[3][383:256]),
    .read_data  (row_rdata[3][383:256])
  );

  row_sram u_sram_3_3 (
    .clk        (row_clk[3][3]),
    .ce         (row_ce[3][3]),
    .we         (row_we[3][3]),
    .addr       (row_addr[3][31:24]),
    .write_data (row_wdata[3][511:384]),
    .read_data  (row_rdata[3][511:384])
  );

  row_sram u_sram_3_4 (
    .clk        (row_clk[3][4]),
    .ce         (row_ce[3][4]),
    .we         (row_we[3][4]),
    .addr       (row_addr[3][39:32]),
    .write_data (row_wdata[3][639:512]),
    .read_data  (row_rdata[3][639:512])
  );

  row_sram u_sram_3_5 (
    .clk        (row_clk[3][5]),
    .ce         (row_ce[3][5]),
    .we         (row_we[3][5]),
    .addr       (row_addr[3][47:40]),
    .write_data (row_wdata[3][767:640]),
    .read_data  (row_rdata[3][767:640])
  );

  row_sram u_sram_4_0 (
    .clk        (row_clk[4][0]),
    .ce         (row_ce[4][0]),
    .we         (row_we[4][0]),
    .addr       (row_addr[4][7:0]),
    .write_data (row_wdata[4][127:0]),
    .read_data  (row_rdata[4][127:0])
  );

  row_sram u_sram_4_1 (
    .clk        (row_clk[4][1]),
    .ce         (row_ce[4][1]),
    .we         (row_we[4][1]),
    .addr       (row_addr[4][15:8]),
    .write_data (row_wdata[4][255:128]),
    .read_data  (row_rdata[4][255:128])
  );

  row_sram u_sram_4_2 (
    .clk        (row_clk[4][2]),
    .ce         (row_ce[4][2]),
    .we         (row_we[4][2]),
    .addr       (row_addr[4][23:16]),
    .write_data (row_wdata[4][383:256]),
    .read_data  (row_rdata[4][383:256])
  );

  row_sram u_sram_4_3 (
    .clk        (row_clk[4][3]),
    .ce         (row_ce[4][3]),
    .we         (row_we[4][3]),
    .addr       (row_addr[4][31:24]),
    .write_data (row_wdata[4][511:384]),
    .read_data  (row_rdata[4][511:384])
  );

  row_sram u_sram_4_4 (
    .clk        (row_clk[4][4]),
    .ce         (row_ce[4][4]),
    .we         (row_we[4][4]),
    .addr       (row_addr[4][39:32]),
    .write_data (row_wdata[4][639:512]),
    .read_data  (row_rdata[4][639:512])
  );

  row_sram u_sram_4_5 (
    .clk        (row_clk[4][5]),
    .ce         (row_ce[4][5]),
    .we         (row_we[4][5]),
    .addr       (row_addr[4][47:40]),
    .write_data (row_wdata[4][767:640]),
    .read_data  (row_rdata[4][767:640])
  );

  row_sram u_sram_5_0 (
    .clk        (row_clk[5][0]),
    .ce         (row_ce[5][0]),
    .we         (row_we[5][0]),
    .addr       (row_addr[5][7:0]),
    .write_data (row_wdata[5][127:0]),
    .read_data  (row_rdata[5][127:0])
  );

  row_sram u_sram_5_1 (
    .clk        (row_clk[5][1]),
    .ce         (row_ce[5][1]),
    .we         (row_we[5][1]),
    .addr       (row_addr[5][15:8]),
    .write_data (row_wdata[5][255:128]),
    .read_data  (row_rdata[5][255:128])
  );

  row_sram u_sram_5_2 (
    .clk        (row_clk[5][2]),
    .ce         (row_ce[5][2]),
    .we         (row_we[5][2]),
    .addr       (row_addr[5][23:16]),
    .write_data (row_wdata[5][383:256]),
    .read_data  (row_rdata[5][383:256])
  );

  row_sram u_sram_5_3 (
    .clk        (row_clk[5][3]),
    .ce         (row_ce[5][3]),
    .we         (row_we[5][3]),
    .addr       (row_addr[5][31:24]),
    .write_data (row_wdata[5][511:384]),
    .read_data  (row_rdata[5][511:384])
  );

  row_sram u_sram_5_4 (
    .clk        (row_clk[5][4]),
    .ce         (row_ce[5][4]),
    .we         (row_we[5][4]),
    .addr       (row_addr[5][39:32]),
    .write_data (row_wdata[5][639:512]),
    .read_data  (row_rdata[5][639:512])
  );

  row_sram u_sram_5_5 (
    .clk        (row_clk[5][5]),
    .ce         (row_ce[5][5]),
    .we         (row_we[5][5]),
    .addr       (row_addr[5][47:40]),
    .write_data (row_wdata[5][767:640]),
    .read_data  (row_rdata[5][767:640])
  );

  row_sram u_sram_6_0 (
    .clk        (row_clk[6][0]),
    .ce         (row_ce[6][0]),
    .we         (row_we[6][0]),
    .addr       (row_addr[6][7:0]),
    .write_data (row_wdata[6][127:0]),
    .read_data  (row_rdata[6][127:0])
  );

  row_sram u_sram_6_1 (
    .clk        (row_clk[6][1]),
    .ce         (row_ce[6][1]),
    .we         (row_we[6][1]),
    .addr       (row_addr[6][15:8]),
    .write_data (row_wdata[6][255:128]),
    .read_data  (row_rdata[6][255:128])
  );

  row_sram u_sram_6_2 (
    .clk        (row_clk[6][2]),
    .ce         (row_ce[6][2]),
    .we         (row_we[6][2]),
    .addr       (row_addr[6][23:16]),
    .write_data (row_wdata[6][383:256]),
    .read_data  (row_rdata[6][383:256])
  );

  row_sram u_sram_6_3 (
    .clk        (row_clk[6][3]),
    .ce         (row_ce[6][3]),
    .we         (row_we[6][3]),
    .addr       (row_addr[6][31:24]),
    .write_data (row_wdata[6][511:384]),
    .read_data  (row_rdata[6][511:384])
  );

  row_sram u_sram_6_4 (
    .clk        (row_clk[6][4]),
    .ce         (row_ce[6][4]),
    .we         (row_we[6][4]),
    .addr       (row_addr[6][39:32]),
    .write_data (row_wdata[6][639:512]),
    .read_data  (row_rdata[6][639:512])
  );

  row_sram u_sram_6_5 (
    .clk        (row_clk[6][5]),
    .ce         (row_ce[6][5]),
    .we         (row_we[6][5]),
    .addr       (row_addr[6][47:40]),
    .write_data (row_wdata[6][767:640]),
    .read_data  (row_rdata[6][767:640])
  );

  row_sram u_sram_7_0 (
    .clk        (row_clk[7][0]),
    .ce         (row_ce[7][0]),
    .we         (row_we[7][0]),
    .addr       (row_addr[7][7:0]),
    .write_data (row_wdata[7][127:0]),
    .read_data  (row_rdata[7][127:0])
  );

  row_sram u_sram_7_1 (
    .clk        (row_clk[7][1]),
    .ce         (row_ce[7][1]),
    .we         (row_we[7][1]),
    .addr       (row_addr[7][15:8]),
    .write_data (row_wdata[7][255:128]),
    .read_data  (row_rdata[7][255:128])
  );

  row_sram u_sram_7_2 (
    .clk        (row_clk[7][2]),
    .ce         (row_ce[7][2]),
    .we         (row_we[7][2]),
    .addr       (row_addr[7][23:16]),
    .write_data (row_wdata[7][383:256]),
    .read_data  (row_rdata[7][383:256])
  );

  row_sram u_sram_7_3 (
    .clk        (row_clk[7][3]),
    .ce         (row_ce[7][3]),
    .we         (row_we[7][3]),
    .addr       (row_addr[7][31:24]),
    .write_data (row_wdata[7][511:384]),
    .read_data  (row_rdata[7][511:384])
  );

  row_sram u_sram_7_4 (
    .clk        (row_clk[7][4]),
    .ce         (row_ce[7][4]),
    .we         (row_we[7][4]),
    .addr       (row_addr[7][39:32]),
    .write_data (row_wdata[7][639:512]),
    .read_data  (row_rdata[7][639:512])
  );

  row_sram u_sram_7_5 (
    .clk        (row_clk[7][5]),
    .ce         (row_ce[7][5]),
    .we         (row_we[7][5]),
    .addr       (row_addr[7][47:40]),
    .write_data (row_wdata[7][767:640]),
    .read_data  (row_rdata[7][767:640])
  );

endmodule
