// ==========================================================================
// scan_shift_tb.sv   shifts a pattern through every scan chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif
  localparam int WINDOW = 256;
  localparam int DEPTH_MOST = 16384;

  // ------------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #5.0 clk = ~clk;

`ifdef SCAN_TOP
  reach_engine dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .upd_valid      (4'b0),
    .upd_dest       (44'b0),
    .upd_link       (28'b0),
    .upd_count      (16'b0),
    .upd_ready      (),
    .res_valid      (),
    .res_dest       (),
    .res_min        (),
    .res_mask       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .test_mbist     (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain c leaves tile c/2 at its scan_out[c mod 2]
  wire [CHAINS-2:0] tile_out = {
    dut.u_tile_7.scan_out, dut.u_tile_6.scan_out, dut.u_tile_5.scan_out, dut.u_tile_4.scan_out,
    dut.u_tile_3.scan_out, dut.u_tile_2.scan_out, dut.u_tile_1.scan_out, dut.u_tile_0.scan_out
  };

  // Enables of the 48 SRAMs, at the tiles' pins
  wire [47:0] row_ce = {
    dut.u_tile_7.row_ce, dut.u_tile_6.row_ce, dut.u_tile_5.row_ce, dut.u_tile_4.row_ce,
    dut.u_tile_3.row_ce, dut.u_tile_2.row_ce, dut.u_tile_1.row_ce, dut.u_tile_0.row_ce
  };
`else
  wire [5:0] row_ce;

  reach_tile dut (
    .clk          (clk),
    .rst          (1'b0),
    .upd_valid    (4'b0),
    .upd_row      (32'b0),
    .upd_link     (28'b0),
    .upd_count    (16'b0),
    .upd_credit   (),
    .res_valid    (),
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
    .bist_fail    (),
    .row_clk      (),
    .row_ce       (row_ce),
    .row_we       (),
    .row_addr     (),
    .row_wdata    (),
    .row_rdata    (768'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // ------------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------------

  logic sent     [CHAINS][];
  logic received [CHAINS][];
  logic passed   [CHAINS][];

  // Delay after which a record repeats what was sent, inverted at every
  // stage, or -1. Each stage is one scan flop, which stores SI and drives
  // QN, so a segment of n flops shows sent[t - n + 1] ^ n[0] after edge t.
  function automatic int segment_length(int chain, ref logic record [CHAINS][], input int cycles);
    for (int stages = 1; stages <= cycles - WINDOW; stages++) begin
      bit same = 1'b1;
      for (int t = stages - 1; t < cycles && same; t++)
        same = (record[chain][t] === (sent[chain][t - stages + 1] ^ stages[0]));
      if (same)
        return stages;
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  int depth;
  int flops;
  int enabled;
  int tile_flops;
  int cycles;
  int total;
  int failures;
  int length [CHAINS];
  int tile_length [CHAINS];

  initial begin
    if (!$value$plusargs("depth=%d", depth) || !$value$plusargs("flops=%d", flops)) begin
      $error("scan: +depth and +flops are required");
      $finish;
    end
`ifdef SCAN_TOP
    if (!$value$plusargs("tile_flops=%d", tile_flops)) begin
      $error("scan: +tile_flops is required at the top");
      $finish;
    end
`endif
    if (depth < 1 || depth > DEPTH_MOST) begin
      $error("scan: +depth=%0d is outside 1 to %0d", depth, DEPTH_MOST);
      $finish;
    end
    cycles = depth + WINDOW;
    foreach (sent[chain]) begin
      sent[chain]     = new[cycles];
      received[chain] = new[cycles];
      passed[chain]   = new[cycles];
      for (int t = 0; t < cycles; t++)
        sent[chain][t] = $urandom_range(1);
    end

    scan_en = 1'b1;
    scan_in = '0;
    enabled = 0;
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      foreach (scan_in[chain])
        scan_in[chain] = sent[chain][t];
      @(posedge clk);
      @(negedge clk);

      // Shifted data passes the SRAM enable registers, whose pins must stay low
      if (row_ce !== '0) begin
        if (enabled == 0)
          $error("scan: row_ce is %b in shift cycle %0d", row_ce, t);
        enabled++;
      end
      foreach (scan_in[chain]) begin
        received[chain][t] = scan_out[chain];
`ifdef SCAN_TOP
        if (chain < CHAINS - 1)
          passed[chain][t] = tile_out[chain];
`endif
      end
    end

    // ----------------------------------------------------------------------
    // Lengths and patterns
    // ----------------------------------------------------------------------

    total = 0;
    failures = 0;
    foreach (length[chain]) begin
      length[chain] = segment_length(chain, received, cycles);
      tile_length[chain] = 0;
`ifdef SCAN_TOP
      if (chain < CHAINS - 1)
        tile_length[chain] = segment_length(chain, passed, cycles);
`endif
      if (length[chain] < 0) begin
        $error("scan: chain %0d shows no intact pattern within %0d flops", chain, depth);
        failures++;
      end else if (tile_length[chain] < 0) begin
        $error("scan: chain %0d does not pass through u_tile_%0d.scan_out[%0d]", chain, chain / 2, chain % 2);
        failures++;
      end else begin
`ifdef SCAN_TOP
        $display("scan chain %2d: %5d flops, %5d in the tile and %4d in the top", chain, length[chain],
                 tile_length[chain], length[chain] - tile_length[chain]);
`else
        $display("scan chain %2d: %5d flops", chain, length[chain]);
`endif
        total += length[chain];
      end
    end

`ifdef SCAN_TOP
    // Every tile holds the same two chains
    for (int chain = 2; chain < CHAINS - 1; chain++)
      if (failures == 0 && tile_length[chain] != tile_length[chain % 2]) begin
        $error("scan: tile segment of chain %0d is %0d flops, chain %0d's is %0d", chain, tile_length[chain],
               chain % 2, tile_length[chain % 2]);
        failures++;
      end
    if (failures == 0 && tile_length[0] + tile_length[1] != tile_flops) begin
      $error("scan: the tile's chains hold %0d flops, its netlist %0d", tile_length[0] + tile_length[1], tile_flops);
      failures++;
    end
    flops += 8 * tile_flops;
`endif
    if (failures == 0 && total != flops) begin
      $error("scan: the chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (enabled != 0) begin
      $error("scan: row_ce was not low in %0d of %0d shift cycles", enabled, cycles);
      failures++;
    end

    if (failures == 0)
      $display("scan check: passed, %0d chains, %0d flops", CHAINS, total);
    else
      $error("scan check: %0d failures", failures);
    $finish;
  end

endmodule
