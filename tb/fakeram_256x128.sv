// ==========================================================================
// fakeram_256x128.sv   SRAM model with stuck-bit fault injection
// ==========================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] memory [256];

  // ------------------------------------------------------------------------
  // Fault injection
  // ------------------------------------------------------------------------

  // +sram_fault=TEXT sticks one cell of every instance whose path contains
  // TEXT, unless it also matches +sram_fault_skip, whose pieces between
  // "*" must appear in order. The cell is set by +sram_fault_address,
  // +sram_fault_bit and +sram_fault_value, and recovers at
  // +sram_fault_until_ns, or at +sram_fault_late_until_ns in an instance
  // that also matches +sram_fault_late.
  bit  fault_on;
  int  fault_address;
  int  fault_bit;
  int  fault_value;
  real fault_until_ns;

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0 || part.len() > path.len())
      return 0;
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Netlists may write the path with escaped names or slashes, so both sides
  // are compared with dots as separators and no escapes or spaces.
  function automatic string plain_path(string path);
    string plain = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] == "/")
        plain = {plain, "."};
      else if (path[index] != "\\" && path[index] != " ")
        plain = {plain, path.substr(index, index)};
    return plain;
  endfunction

  // A pattern matches when its pieces between '*' appear in the path in
  // order, because a netlist can rename the levels between them.
  function automatic bit path_matches(string path, string pattern);
    int from = 0;
    int start = 0;
    for (int index = 0; index <= pattern.len(); index++) begin
      if (index == pattern.len() || pattern[index] == "*") begin
        string piece = pattern.substr(start, index - 1);
        bit found = (piece.len() == 0);
        for (int place = from; !found && place + piece.len() <= path.len(); place++)
          if (path.substr(place, place + piece.len() - 1) == piece) begin
            found = 1;
            from = place + piece.len();
          end
        if (!found)
          return 0;
        start = index + 1;
      end
    end
    return 1;
  endfunction

  initial begin
    string part;
    string skip;
    string late;
    fault_on = 0;
    fault_address = 37;
    fault_bit = 77;
    fault_value = 1;
    fault_until_ns = 1.0e12;
    if ($value$plusargs("sram_fault=%s", part) && path_contains(plain_path($sformatf("%m")), plain_path(part))) begin
      fault_on = 1;
      if ($value$plusargs("sram_fault_skip=%s", skip) && path_matches(plain_path($sformatf("%m")), plain_path(skip)))
        fault_on = 0;
    end
    if (fault_on) begin
      void'($value$plusargs("sram_fault_address=%d", fault_address));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      void'($value$plusargs("sram_fault_until_ns=%f", fault_until_ns));
      if ($value$plusargs("sram_fault_late=%s", late) && path_matches(plain_path($sformatf("%m")), plain_path(late)))
        void'($value$plusargs("sram_fault_late_until_ns=%f", fault_until_ns));
      $display("fakeram_256x128: %m: bit %0d of word %0d stuck at %0d until %0.1f ns",
               fault_bit, fault_address, fault_value, fault_until_ns);
    end
  end

  // ------------------------------------------------------------------------
  // Port
  // ------------------------------------------------------------------------

  // A write replaces the word, and a read in the same cycle returns the old one.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
      if (fault_on && addr_in == 8'(fault_address) && $realtime < fault_until_ns)
        rd_out[fault_bit] <= fault_value[0];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
