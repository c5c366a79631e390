// ==========================================================================
// bist_netlist_tb.sv   top-level bench with March C- monitors
// ==========================================================================

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam int MACROS = 48;
  localparam int RUNS_MOST = 4;
  localparam int SETTLE_CYCLES = 32;
  localparam int REPORTED_ERRORS = 8;

  reach_engine_tb bench ();

  bind fakeram_256x128 march_monitor monitor (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out),
    .active  (bist_netlist_tb.bench.test_mbist)
  );

  // Fail bits at the tiles' pins, bit 6t+m for u_sram_<t>_<m>
  wire [47:0] tile_fail = {
    bench.dut.u_tile_7.bist_fail, bench.dut.u_tile_6.bist_fail, bench.dut.u_tile_5.bist_fail,
    bench.dut.u_tile_4.bist_fail, bench.dut.u_tile_3.bist_fail, bench.dut.u_tile_2.bist_fail,
    bench.dut.u_tile_1.bist_fail, bench.dut.u_tile_0.bist_fail
  };

  // ------------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------------

  int          macros = 0;
  bit          seen [MACROS];
  int          errors = 0;
  int          order_errors = 0;
  logic [47:0] covered [RUNS_MOST];
  logic [47:0] wrong [RUNS_MOST];
  logic [47:0] pins [RUNS_MOST];
  int          runs_sampled = 0;
  int          settle = 0;

  initial
    for (int run = 0; run < RUNS_MOST; run++) begin
      covered[run] = '0;
      wrong[run] = '0;
      pins[run] = 'x;
    end

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns  ERROR  march: %s", $realtime, message);
  endfunction

  function automatic void register_macro(string path, int index);
    if (index < 0 || index >= MACROS)
      fail($sformatf("no SRAM number in %s", path));
    else if (seen[index])
      fail($sformatf("SRAM %0d is monitored twice, again at %s", index, path));
    else begin
      seen[index] = 1'b1;
      macros++;
    end
  endfunction

  function automatic void order_error(int index, int step, logic write, logic [7:0] address);
    order_errors++;
    if (order_errors <= REPORTED_ERRORS)
      $display("%0.3f ns  ERROR  march: u_sram_%0d_%0d at step %0d: we %b, address %0d", $realtime, index / 6,
               index % 6, step, write, address);
  endfunction

  function automatic void run_done(int index, int run, int wrong_reads);
    if (run > RUNS_MOST) begin
      fail($sformatf("u_sram_%0d_%0d ran March C- %0d times", index / 6, index % 6, run));
      return;
    end
    covered[run - 1][index] = 1'b1;
    wrong[run - 1][index] = (wrong_reads != 0);
  endfunction

  // The fail bits reach the tile pins a few edges after the last read, and
  // the bench reads them through the ring far later.
  always @(posedge bench.clk)
    if (runs_sampled < RUNS_MOST && $countones(covered[runs_sampled]) == MACROS) begin
      settle++;
      if (settle == SETTLE_CYCLES) begin
        pins[runs_sampled] = tile_fail;
        runs_sampled++;
        settle = 0;
      end
    end

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------

  final begin
    int          runs;
    logic [47:0] expected [RUNS_MOST];
    expected[0] = '0;
    expected[1] = '0;
    expected[2] = '0;
    expected[3] = '0;
    void'($value$plusargs("expect_bist_fail=%h", expected[0]));
    void'($value$plusargs("expect_bist_fail_late=%h", expected[1]));
    if (!$value$plusargs("march_runs=%d", runs) || runs < 1 || runs > RUNS_MOST) begin
      fail("+march_runs=N, 1 to 4, is required");
      runs = 0;
    end

    if (macros != MACROS)
      fail($sformatf("%0d SRAMs monitored, expected %0d", macros, MACROS));
    if (order_errors != 0)
      fail($sformatf("%0d accesses out of March C- order", order_errors));
    for (int run = 0; run < RUNS_MOST; run++) begin
      if (covered[run] == 0 && run >= runs)
        break;
      $display("march run %0d: %0d of %0d SRAMs, wrong words from %012h, fail bits at the tile pins %012h",
               run + 1, $countones(covered[run]), MACROS, wrong[run], pins[run]);
      if (run >= runs)
        fail($sformatf("run %0d is one more than +march_runs", run + 1));
      else if (covered[run] != {MACROS{1'b1}})
        fail($sformatf("run %0d did not cover the SRAMs %012h", run + 1, ~covered[run]));
      else if (wrong[run] !== expected[run])
        fail($sformatf("run %0d read wrong words from %012h, expected %012h", run + 1, wrong[run], expected[run]));
      else if (pins[run] !== wrong[run])
        fail($sformatf("run %0d set fail bits %012h at the tile pins, wrong words came from %012h", run + 1,
                       pins[run], wrong[run]));
    end

    if (errors == 0)
      $display("march check: passed, %0d SRAMs, whole March C- runs in both backgrounds: %0d", macros, runs);
    else
      $error("march check: %0d failures", errors);
  end

endmodule
