// ==========================================================================
// ring_registers.sv   Ring register map, writes and read multiplexer
// ==========================================================================

module ring_registers (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         scan_en,

  input  logic [7:0]   access_index,
  output logic [31:0]  read_data,
  output logic         index_mapped,
  input  logic         write_enable,
  input  logic [31:0]  write_data,

  output logic [13:0]  control,
  output logic [127:0] link_up,
  output logic         bist_start_request,
  input  logic         snapshot_load,
  output logic         config_write,

  input  logic         config_synced,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         table_ready,
  input  logic [47:0]  bist_fail,
  input  logic [31:0]  update_count
);

  localparam logic [31:0] IDENTITY      = 32'h5245_0001;
  localparam logic [13:0] CONTROL_RESET = 14'h08FE;

  // --------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------

  logic       control_write;
  logic [3:0] link_write;
  logic       start_write;

  assign control_write = write_enable & (access_index == 8'h01);
  assign start_write   = write_enable & (access_index == 8'h06) & write_data[0];
  assign config_write  = write_enable & (access_index >= 8'h01) & (access_index <= 8'h06);

  for (genvar word = 0; word < 4; word++) begin : g_link_write
    assign link_write[word] = write_enable & (access_index == 8'(word + 2));
  end

  // --------------------------------------------------------------------
  // CONTROL
  // --------------------------------------------------------------------

  logic [4:0] share_written;
  logic [4:0] share_stored;
  logic       control_clk;

  assign share_written = write_data[12:8];
  assign share_stored  = (share_written < 5'd2) ? 5'd2 : (share_written > 5'd16) ? 5'd16 : share_written;

  clock_gate u_control_gate (
    .clk         (ring_clk),
    .enable      (ring_reset | control_write),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (ring_reset) begin
      control <= CONTROL_RESET;
    end else begin
      control <= {write_data[16], share_stored, write_data[7:0]};
    end
  end

  // --------------------------------------------------------------------
  // LINK_UP0 to LINK_UP3
  // --------------------------------------------------------------------

  for (genvar word = 0; word < 4; word++) begin : g_link_up
    logic        link_clk;
    logic [31:0] link_word;

    clock_gate u_link_gate (
      .clk         (ring_clk),
      .enable      (ring_reset | link_write[word]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (ring_reset) begin
        link_word <= '1;
      end else begin
        link_word <= write_data;
      end
    end

    assign link_up[32*word +: 32] = link_word;
  end

  // --------------------------------------------------------------------
  // BIST start
  // --------------------------------------------------------------------

  // The request rides in the next configuration snapshot. A start written
  // in the cycle of a snapshot goes with the following one.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      bist_start_request <= 1'b0;
    end else begin
      bist_start_request <= start_write | (bist_start_request & ~snapshot_load);
    end
  end

  // --------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------

  always_comb begin
    index_mapped = 1'b1;
    read_data    = '0;
    case (access_index)
      8'h00: read_data = IDENTITY;
      8'h01: read_data = {15'b0, control[13], 3'b0, control[12:0]};
      8'h02: read_data = link_up[31:0];
      8'h03: read_data = link_up[63:32];
      8'h04: read_data = link_up[95:64];
      8'h05: read_data = link_up[127:96];
      8'h06: read_data = '0;
      8'h07: read_data = {27'b0, table_ready, |bist_fail, bist_done, bist_busy, config_synced};
      8'h08: read_data = bist_fail[31:0];
      8'h09: read_data = {16'b0, bist_fail[47:32]};
      8'h0A: read_data = update_count;
      default: index_mapped = 1'b0;
    endcase
  end

endmodule
