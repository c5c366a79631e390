// ==========================================================================
// ring_node.sv   Register ring frame forwarding and service
// ==========================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic [7:0]  access_index,
  input  logic [31:0] read_data,
  input  logic        index_mapped,
  output logic        write_enable,
  output logic [31:0] write_data
);

  localparam logic [3:0] NODE = 4'hA;

  // --------------------------------------------------------------------
  // Forwarding pipeline
  // --------------------------------------------------------------------

  // Stage 0 holds the input registers and stage 2 the word that leaves at
  // the next edge, which gives the fixed delay of three edges.
  logic             armed;
  logic [2:0]       stage_valid;
  logic [2:0]       stage_start;
  logic [2:0][15:0] stage_data;
  logic             replace_high;
  logic             replace_low;
  logic             serve;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      armed          <= 1'b0;
      stage_valid    <= '0;
      ring_out_valid <= 1'b0;
      replace_high   <= 1'b0;
      replace_low    <= 1'b0;
    end else begin
      armed          <= armed | ~ring_in_valid;
      stage_valid[0] <= ring_in_valid & armed;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      ring_out_valid <= stage_valid[2];
      replace_high   <= serve & ~stage_data[2][11];
      replace_low    <= replace_high;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_start[0] <= ~stage_valid[0];
    stage_start[1] <= stage_start[0];
    stage_start[2] <= stage_start[1];
    stage_data[0]  <= ring_in_data;
    stage_data[1]  <= stage_data[0];
    stage_data[2]  <= stage_data[1];
  end

  // --------------------------------------------------------------------
  // Frame service
  // --------------------------------------------------------------------

  // A frame is served only when exactly three words arrived, so the word
  // after the third is taken straight from the pin as the header leaves.
  assign serve = stage_valid[2] & stage_start[2] & stage_valid[1] & stage_valid[0] & ~ring_in_valid
               & (stage_data[2][15:12] == NODE) & ~stage_data[2][10];

  assign access_index = stage_data[2][7:0];
  assign write_enable = serve & stage_data[2][11];
  assign write_data   = {stage_data[1], stage_data[0]};

  // --------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------

  logic        read_clk;
  logic [31:0] read_value;

  clock_gate u_read_gate (
    .clk         (ring_clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value <= read_data;
  end

  // --------------------------------------------------------------------
  // Output word
  // --------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (serve) begin
      ring_out_data <= {stage_data[2][15:11], 1'b1, stage_data[2][9] | ~index_mapped, stage_data[2][8:0]};
    end else if (replace_high) begin
      ring_out_data <= read_value[31:16];
    end else if (replace_low) begin
      ring_out_data <= read_value[15:0];
    end else begin
      ring_out_data <= stage_data[2];
    end
  end

endmodule
