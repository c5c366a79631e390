// ==========================================================================
// memory_bist.sv   March C- controller for every tile SRAM
// ==========================================================================

module memory_bist (
  input  logic        clk,
  input  logic        reset,
  input  logic        mbist_level,
  input  logic        start,
  input  logic [47:0] tile_fail,

  output logic        bist_mode,
  output logic        bist_active,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_check,
  output logic        bist_clear,

  output logic        busy,
  output logic        done,
  output logic [47:0] fail
);

  // Done is set DRAIN_CYCLES after the last read leaves the command
  // registers, which covers the tile's input, SRAM, compare and output
  // stages and the fail register here.
  localparam int DRAIN_CYCLES = 16;

  // bist_mode stays high HOLD_CYCLES after the request falls, so that even a
  // one-cycle request clears the tiles for longer than the deepest update,
  // credit or BIST read path that is in flight when the clear starts.
  localparam int HOLD_CYCLES = 8;

  logic       mode;
  logic       running;
  logic       draining;
  logic       clear;
  logic [7:0] address;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [3:0] drain_count;
  logic [3:0] hold_count;

  // --------------------------------------------------------------------
  // Mode and fail bits
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    mode <= mbist_level;
    fail <= tile_fail;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (mode) begin
      hold_count <= 4'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign bist_active = mode | bist_mode;

  // --------------------------------------------------------------------
  // Current operation
  // --------------------------------------------------------------------

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. The second background writes the checkerboard in place of 0.
  logic descending;
  logic paired;
  logic paired_pending;
  logic last_address;
  logic value;
  logic write;

  assign descending     = (element == 3'd3) | (element == 3'd4);
  assign paired         = (element != 3'd0) & (element != 3'd5);
  assign paired_pending = paired & ~second;
  assign last_address   = descending ? (address == 8'd0) : (address == 8'd255);
  assign value          = second ? (element == 3'd1) | (element == 3'd3) : (element == 3'd2) | (element == 3'd4);
  assign write          = (element == 3'd0) | second;

  // --------------------------------------------------------------------
  // Tile command registers
  // --------------------------------------------------------------------

  // Every command bit, the mode included, leaves from a register, so the
  // wire to the far tiles has the whole cycle and the tiles see mode and
  // commands in the same alignment.
  always_ff @(posedge clk) begin
    bist_mode    <= mode | (hold_count != '0);
    bist_ce      <= running & mode;
    bist_we      <= write;
    bist_addr    <= address;
    bist_pattern <= {background, value};
    bist_check   <= ~write;
    bist_clear   <= clear;
  end

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      running    <= 1'b0;
      draining   <= 1'b0;
      done       <= 1'b0;
      clear      <= 1'b0;
    end else if (!mode) begin
      running    <= 1'b0;
      draining   <= 1'b0;
      clear      <= 1'b0;
    end else if (start) begin
      running    <= 1'b1;
      draining   <= 1'b0;
      done       <= 1'b0;
      clear      <= 1'b1;
    end else begin
      clear      <= 1'b0;
      if (running && !paired_pending && last_address && element == 3'd5 && background) begin
        running  <= 1'b0;
        draining <= 1'b1;
      end
      if (draining && drain_count == 4'(DRAIN_CYCLES - 1)) begin
        draining <= 1'b0;
        done     <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      background <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= 8'd0;
    end else if (running) begin
      if (paired_pending) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= (element == 3'd2) | (element == 3'd3) ? 8'd255 : 8'd0;
        end else begin
          background <= 1'b1;
          element    <= 3'd0;
          address    <= 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (draining) begin
      drain_count <= drain_count + 4'd1;
    end else begin
      drain_count <= '0;
    end
  end

  assign busy = running | draining;

endmodule
