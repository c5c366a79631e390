// ==========================================================================
// pipeline_gate_check.sv   Idle edges of the tile pipeline clock gates
// ==========================================================================

// Bound to every gate cell, so that it also finds the gates of a flattened
// tile, where the cells keep their instance names but the enable nets do
// not. Only the five pipeline gates of a tile judge themselves.
module pipeline_gate_check (
  input logic CLK,
  input logic ENA
);

  // ------------------------------------------------------------------------
  // Gate of this instance
  // ------------------------------------------------------------------------

  bit judging;
  bit result_gate;

  function automatic bit has(string path, string text);
    for (int start = 0; start + text.len() <= path.len(); start++)
      if (path.substr(start, start + text.len() - 1) == text)
        return 1;
    return 0;
  endfunction

  initial begin
    string path = $sformatf("%m");
    result_gate = has(path, "u_result_gate.");
    judging = has(path, "u_tile_") && (result_gate || has(path, "u_read_gate.") || has(path, "u_write_gate.")
                                       || has(path, "u_first_gate.") || has(path, "u_second_gate."));
  end

  // ------------------------------------------------------------------------
  // Open edges in each slot
  // ------------------------------------------------------------------------

  // The result register loads once in a slot of P cycles, and the read,
  // scatter, write-back and reduce registers once for each chunk, so at
  // 128 lanes every one of the five gates is closed at one edge of each
  // slot. The count is judged over every P edges in a row while the bench
  // judges outputs, outside BIST and scan shift, and until the bench first
  // sends a write that sets CONTROL.gate_force.
  logic [7:0] history = '0;
  int         edges = 0;
  int         period;
  int         opens;
  int         seen;

  always @(posedge CLK) begin
    period = reach_engine_tb.period;
    opens = result_gate ? 1 : period - 1;
    if (!judging)
      ;
    else if (!reach_engine_tb.judged || reach_engine_tb.quiet || reach_engine_tb.gates_forced
             || reach_engine_tb.test_mbist !== 1'b0 || reach_engine_tb.scan_en !== 1'b0)
      edges = 0;
    else begin
      history = {history[6:0], ENA === 1'b1};
      seen = $countones(history & 8'((1 << period) - 1));
      edges++;
      if (ENA !== 1'b0 && ENA !== 1'b1) begin
        judging = 0;
        $error("enable is %b at cycle %0d", ENA, reach_engine_tb.cycle);
      end else if (edges >= period && seen != opens) begin
        judging = 0;
        $error("open at %0d of the %0d edges before cycle %0d, expected %0d", seen, period,
               reach_engine_tb.cycle, opens);
      end
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L pipeline_gate_check u_idle_check (
  .CLK (CLK),
  .ENA (ENA)
);
