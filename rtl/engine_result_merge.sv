// ==========================================================================
// engine_result_merge.sv   Tile pair merging and result bus registers
// ==========================================================================

module engine_result_merge (
  input  logic              clk,
  input  logic              port_reset,

  input  logic [7:0]        tile_valid,
  input  logic [7:0][7:0]   tile_row,
  input  logic [7:0][3:0]   tile_min,
  input  logic [7:0][127:0] tile_mask,

  output logic [3:0]        res_valid,
  output logic [43:0]       res_dest,
  output logic [15:0]       res_min,
  output logic [511:0]      res_mask
);

  // --------------------------------------------------------------------
  // Pair merge
  // --------------------------------------------------------------------

  // Tiles 2k and 2k+1 never finish in the same cycle, so the odd tile's
  // valid alone selects the source.
  logic [3:0]        merge_valid;
  logic [3:0]        merge_odd;
  logic [3:0][7:0]   merge_row;
  logic [3:0][3:0]   merge_min;
  logic [3:0][127:0] merge_mask;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      merge_valid[lane] <= tile_valid[2*lane] | tile_valid[2*lane+1];
      merge_odd[lane]   <= tile_valid[2*lane+1];
      merge_row[lane]   <= tile_valid[2*lane+1] ? tile_row[2*lane+1]  : tile_row[2*lane];
      merge_min[lane]   <= tile_valid[2*lane+1] ? tile_min[2*lane+1]  : tile_min[2*lane];
      merge_mask[lane]  <= tile_valid[2*lane+1] ? tile_mask[2*lane+1] : tile_mask[2*lane];
    end
  end

  // --------------------------------------------------------------------
  // Eastward pipeline
  // --------------------------------------------------------------------

  // Lanes 0 and 1 are merged over 400 um from the east edge and take one
  // more register on the way.
  logic [1:0]        middle_valid;
  logic [1:0]        middle_odd;
  logic [1:0][7:0]   middle_row;
  logic [1:0][3:0]   middle_min;
  logic [1:0][127:0] middle_mask;

  always_ff @(posedge clk) begin
    middle_valid <= merge_valid[1:0];
    middle_odd   <= merge_odd[1:0];
    middle_row   <= merge_row[1:0];
    middle_min   <= merge_min[1:0];
    middle_mask  <= merge_mask[1:0];
  end

  // --------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------

  logic [3:0]      output_odd;
  logic [3:0][7:0] output_row;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      res_valid <= '0;
    end else begin
      res_valid <= {merge_valid[3:2], middle_valid};
    end
  end

  always_ff @(posedge clk) begin
    output_odd <= {merge_odd[3:2], middle_odd};
    output_row <= {merge_row[3:2], middle_row};
    res_min    <= {merge_min[3:2], middle_min};
    res_mask   <= {merge_mask[3:2], middle_mask};
  end

  // Bits 10:9 of lane k's destination always equal k.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign res_dest[11*lane +: 11] = {2'(lane), output_odd[lane], output_row[lane]};
  end

endmodule
