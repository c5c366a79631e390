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

  logic              bist_mode;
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
    .test_mbist   (test_mbist),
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

  memory_bist u_memory_bist (
    .clk          (clk),
    .reset        (logic_reset[1]),
    .test_mbist   (test_mbist),
    .start        (bist_start),
    .tile_fail    (tile_bist_fail),
    .bist_mode    (bist_mode),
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
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (tile_scan_out[7])
  );

endmodule
