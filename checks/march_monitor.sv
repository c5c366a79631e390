// ==========================================================================
// march_monitor.sv   March C- access check at one SRAM
// ==========================================================================

`timescale 1ns/1ps

module march_monitor (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in,
  input logic [127:0] rd_out,
  input logic         active
);

  localparam int WORDS = 256;
  localparam int BACKGROUND_STEPS = 10 * WORDS;
  localparam int RUN_STEPS = 2 * BACKGROUND_STEPS;

  int index;
  int step;
  int runs;
  int wrong_reads;

  // ------------------------------------------------------------------------
  // Expected operation of each step
  // ------------------------------------------------------------------------

  // Steps per background: 256 of M0, 512 each of M1 to M4 (read, then write
  // of each address) and 256 of M5. M3 and M4 run from address 255 down.
  function automatic void march_step(input int number, output bit write, output int address,
                                     output logic [127:0] pattern);
    int  offset = number % BACKGROUND_STEPS;
    bit  checkerboard = number >= BACKGROUND_STEPS;
    bit  value;
    if (offset < WORDS) begin
      write = 1'b1;
      address = offset;
      value = 1'b0;
    end else if (offset < 9 * WORDS) begin
      int element = (offset - WORDS) / (2 * WORDS) + 1;
      int position = ((offset - WORDS) % (2 * WORDS)) / 2;
      write = offset[0];
      address = (element >= 3) ? WORDS - 1 - position : position;
      value = write ^ (element == 2 || element == 4);
    end else begin
      write = 1'b0;
      address = offset - 9 * WORDS;
      value = 1'b0;
    end
    for (int bit_index = 0; bit_index < 128; bit_index++)
      pattern[bit_index] = value ^ (checkerboard & ((address + bit_index) % 2 == 1));
  endfunction

  function automatic bit is_step(int number);
    bit           write;
    int           address;
    logic [127:0] pattern;
    march_step(number, write, address, pattern);
    return we_in === write && addr_in === 8'(address) && (!write || wd_in === pattern);
  endfunction

  // ------------------------------------------------------------------------
  // Instance
  // ------------------------------------------------------------------------

  // The number 6t+m comes from the instance name u_sram_<t>_<m>. The digits
  // are read one by one, because a scan of "%d" takes the underscore too.
  initial begin
    string path;
    int    place;
    path = $sformatf("%m");
    place = 0;
    index = -1;
    while (place + 10 <= path.len() && path.substr(place, place + 6) != "u_sram_")
      place++;
    if (place + 10 <= path.len() && path[place + 8] == "_" && path[place + 7] inside {["0":"7"]} &&
        path[place + 9] inside {["0":"5"]})
      index = 6 * (path[place + 7] - "0") + (path[place + 9] - "0");
    step = 0;
    runs = 0;
    wrong_reads = 0;
    bist_netlist_tb.register_macro(path, index);
  end

  // ------------------------------------------------------------------------
  // Accesses
  // ------------------------------------------------------------------------

  // Only accesses with test_mbist high are taken, and a run begins at its
  // first step, because the pipeline may still access the SRAMs in the first
  // cycles of BIST mode. A run cut by test_mbist is dropped without an
  // error, because the bench stops one BIST on purpose.
  bit           read_pending;
  bit           run_complete;
  logic [127:0] read_expected;

  always @(posedge clk) begin
    read_pending = 1'b0;
    run_complete = 1'b0;
    if (active !== 1'b1) begin
      step = 0;
      wrong_reads = 0;
    end else if (ce_in === 1'b1) begin
      bit write;
      int address;
      if (!is_step(step)) begin
        if (step > 0)
          bist_netlist_tb.order_error(index, step, we_in, addr_in);
        step = 0;
        wrong_reads = 0;
      end
      if (is_step(step)) begin
        march_step(step, write, address, read_expected);
        read_pending = !write;
        step++;
        run_complete = (step == RUN_STEPS);
      end
    end
  end

  // The word of a read is on rd_out from the edge after the read, so the
  // last read of a run is judged before the run is reported.
  always @(negedge clk) begin
    if (read_pending && rd_out !== read_expected)
      wrong_reads++;
    read_pending = 1'b0;
    if (run_complete) begin
      runs++;
      bist_netlist_tb.run_done(index, runs, wrong_reads);
      step = 0;
      wrong_reads = 0;
      run_complete = 1'b0;
    end
  end

endmodule
