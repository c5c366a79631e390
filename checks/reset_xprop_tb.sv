// ==========================================================================
// reset_xprop_tb.sv   control outputs known after reset, in four states
// ==========================================================================

`timescale 1ns/1ps

module reset_xprop_tb;

  localparam realtime CORE_PERIOD = 0.740;
  localparam realtime RING_PERIOD = 5.0;
  localparam int      CYCLES      = 2000;

  logic clk = 1'b0;
  int   failures = 0;
  int   checked = 0;
  int   active = 0;
  int   words = 0;
  bit   checking = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial $timeformat(-9, 3, " ns", 0);

  // Reports the first unknown value of each output, then counts it
  function automatic void expect_known(string name, logic [127:0] value, ref bit reported);
    if (!$isunknown(value))
      return;
    if (!reported)
      $error("xprop: %s is unknown at %0t", name, $realtime);
    reported = 1'b1;
    failures++;
  endfunction

`ifdef XPROP_TOP
  // ------------------------------------------------------------------------
  // Top
  // ------------------------------------------------------------------------

  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  wire         upd_ready;
  wire  [3:0]  res_valid;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  reach_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .upd_valid      (4'b0),
    .upd_dest       (44'b0),
    .upd_link       (28'b0),
    .upd_count      (16'b0),
    .upd_ready      (upd_ready),
    .res_valid      (res_valid),
    .res_dest       (),
    .res_min        (),
    .res_mask       (),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .test_mbist     (1'b0),
    .scan_en        (1'b0),
    .scan_in        (17'b0),
    .scan_out       ()
  );

  // Enables of the 48 SRAMs, at the tiles' pins
  wire [47:0] row_ce = {
    dut.u_tile_7.row_ce, dut.u_tile_6.row_ce, dut.u_tile_5.row_ce, dut.u_tile_4.row_ce,
    dut.u_tile_3.row_ce, dut.u_tile_2.row_ce, dut.u_tile_1.row_ce, dut.u_tile_0.row_ce
  };

  bit ready_reported, valid_reported, ring_valid_reported, ring_data_reported, enable_reported;

  always @(negedge clk)
    if (checking) begin
      expect_known("upd_ready", upd_ready, ready_reported);
      expect_known("res_valid", res_valid, valid_reported);
      expect_known("row_ce", row_ce, enable_reported);
      active += (upd_ready === 1'b1);
      checked++;
    end

  always @(negedge ring_clk)
    if (checking) begin
      expect_known("ring_out_valid", ring_out_valid, ring_valid_reported);
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data", ring_out_data, ring_data_reported);
        words++;
      end
    end

  // One frame of three words on the ring
  task automatic send_frame(logic [15:0] header, logic [31:0] data);
    logic [15:0] words [3] = '{header, data[31:16], data[15:0]};
    foreach (words[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = words[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (3) @(negedge ring_clk);
  endtask

  // Both resets at their least length, 25 ns, from power-up
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #25.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    // ID read, a frame for another node, a CONTROL write and a STATUS read
    repeat (4) @(negedge ring_clk);
    send_frame(16'hA000, 32'h0);
    send_frame(16'h3001, 32'h1234_5678);
    send_frame(16'hA801, 32'h0000_08FE);
    send_frame(16'hA007, 32'h0);
    repeat (CYCLES) @(negedge clk);
    finish_run();
  end

`else
  // ------------------------------------------------------------------------
  // Tile
  // ------------------------------------------------------------------------

  logic         rst;
  wire  [2:0]   upd_credit;
  wire          res_valid;
  wire  [5:0]   bist_fail;
  wire  [5:0]   row_clk;
  wire  [5:0]   row_ce;
  wire  [5:0]   row_we;
  wire  [47:0]  row_addr;
  wire  [767:0] row_wdata;
  wire  [767:0] row_rdata;

  reach_tile dut (
    .clk          (clk),
    .rst          (rst),
    .upd_valid    (4'b0),
    .upd_row      (32'b0),
    .upd_link     (28'b0),
    .upd_count    (16'b0),
    .upd_credit   (upd_credit),
    .res_valid    (res_valid),
    .res_row      (),
    .res_min      (),
    .res_mask     (),
    .cfg_valid    (1'b0),
    .cfg_addr     (3'b0),
    .cfg_data     (32'b0),
    .slot_phase   (1'b0),
    .bist_mode    (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'b0),
    .bist_pattern (2'b0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .row_clk      (row_clk),
    .row_ce       (row_ce),
    .row_we       (row_we),
    .row_addr     (row_addr),
    .row_wdata    (row_wdata),
    .row_rdata    (row_rdata),
    .scan_en      (1'b0),
    .scan_in      (2'b0),
    .scan_out     ()
  );

  // The six SRAMs of the tile, as the top wires them
  for (genvar m = 0; m < 6; m++) begin : g_sram
    fakeram_256x128 u_macro (
      .clk     (row_clk[m]),
      .ce_in   (row_ce[m]),
      .we_in   (row_we[m]),
      .addr_in (row_addr[8*m +: 8]),
      .wd_in   (row_wdata[128*m +: 128]),
      .rd_out  (row_rdata[128*m +: 128])
    );
  end

  bit credit_reported, valid_reported, fail_reported, enable_reported, command_reported;

  always @(negedge clk)
    if (checking) begin
      expect_known("upd_credit", upd_credit, credit_reported);
      expect_known("res_valid", res_valid, valid_reported);
      expect_known("bist_fail", bist_fail, fail_reported);
      expect_known("row_ce", row_ce, enable_reported);
      for (int m = 0; m < 6; m++)
        if (row_ce[m] === 1'b1)
          expect_known($sformatf("row_we and row_addr of SRAM %0d", m), {row_we[m], row_addr[8*m +: 8]},
                       command_reported);
      active += (res_valid === 1'b1);
      checked++;
    end

  // Reset at its least length, 30 cycles, from power-up
  initial begin
    rst = 1'b1;
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;
    repeat (CYCLES) @(negedge clk);
    finish_run();
  end
`endif

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------

  task automatic finish_run();
    if (checked == 0)
      $error("xprop check: no cycle was checked");
    else if (failures == 0)
`ifdef XPROP_TOP
      $display("xprop check: passed, %0d core cycles after reset, %0d with upd_ready high, %0d ring words out",
               checked, active, words);
`else
      $display("xprop check: passed, %0d core cycles after reset, %0d with res_valid high", checked, active);
`endif
    else
      $error("xprop check: %0d unknown values in %0d core cycles", failures, checked);
    $finish;
  endtask

endmodule
