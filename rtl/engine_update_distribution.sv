// ==========================================================================
// engine_update_distribution.sv   Update bus pipeline, tile taps and ready
// ==========================================================================

module engine_update_distribution (
  input  logic             clk,
  input  logic             port_reset,
  input  logic             reset,
  input  logic             mbist_level,
  input  logic             bist_active,
  input  logic             bist_mode,

  input  logic [3:0]       upd_valid,
  input  logic [43:0]      upd_dest,
  input  logic [27:0]      upd_link,
  input  logic [15:0]      upd_count,
  output logic             upd_ready,

  output logic [7:0][3:0]  tile_valid,
  output logic [7:0][31:0] tile_row,
  output logic [7:0][27:0] tile_link,
  output logic [7:0][15:0] tile_count,
  input  logic [7:0][2:0]  tile_credit,

  output logic [31:0]      update_count,
  output logic             table_ready
);

  // --------------------------------------------------------------------
  // Bus pipeline
  // --------------------------------------------------------------------

  // Stage 0 holds the pin registers at the west edge. Stage k feeds tiles
  // 2k and 2k+1, which keeps each hop within about 300 um of wire. From
  // stage 1 on, each stage also holds the lane valids already decoded for
  // its own two tiles, so the taps at the far tiles are plain wires.
  localparam int STAGES = 4;

  logic [STAGES-2:0][3:0]      stage_valid;
  logic [STAGES-1:1][1:0][3:0] pair_valid;
  logic [STAGES-1:0][43:0]     stage_dest;
  logic [STAGES-1:0][27:0]     stage_link;
  logic [STAGES-1:0][15:0]     stage_count;

  always_ff @(posedge clk) begin
    stage_valid[0] <= upd_valid & {4{upd_ready}};
    stage_dest[0]  <= upd_dest;
    stage_link[0]  <= upd_link;
    stage_count[0] <= upd_count;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      stage_valid[stage] <= stage_valid[stage-1];
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      for (int side = 0; side < 2; side++) begin
        for (int lane = 0; lane < 4; lane++) begin
          pair_valid[stage][side][lane] <= stage_valid[stage-1][lane]
                                         & (stage_dest[stage-1][11*lane+8 +: 3] == 3'(2*stage + side));
        end
      end
      stage_dest[stage]  <= stage_dest[stage-1];
      stage_link[stage]  <= stage_link[stage-1];
      stage_count[stage] <= stage_count[stage-1];
    end
  end

  // --------------------------------------------------------------------
  // Tile taps
  // --------------------------------------------------------------------

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (tile < 2) begin
          tile_valid[tile][lane] = stage_valid[0][lane] & (stage_dest[0][11*lane+8 +: 3] == 3'(tile));
        end else begin
          tile_valid[tile][lane] = pair_valid[tile/2][tile%2][lane];
        end
        tile_row[tile][8*lane +: 8] = stage_dest[tile/2][11*lane +: 8];
      end
      tile_link[tile]  = stage_link[tile/2];
      tile_count[tile] = stage_count[tile/2];
    end
  end

  // --------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------

  // Tiles 4 to 7 lie more than 320 um from the west edge and take a second
  // register on the way back.
  logic [7:0][2:0] credit_near;
  logic [7:4][2:0] credit_far;
  logic [7:0][2:0] credit_arrived;

  always_ff @(posedge clk) begin
    credit_near <= tile_credit;
    credit_far  <= credit_near[7:4];
  end

  assign credit_arrived = {credit_far, credit_near[3:0]};

  // --------------------------------------------------------------------
  // Free entries and ready
  // --------------------------------------------------------------------

  // Updates in stage 0 are not yet subtracted, and when ready is high the
  // batch taken at this edge is not counted either, so ready reserves four
  // entries more while it is high. The stage 0 count is the late signal,
  // so the register terms are summed first and it is applied last.
  logic [7:0][2:0] arriving;
  logic [7:0][4:0] free_entries;
  logic [7:0][4:0] refilled;
  logic [7:0][5:0] headroom;
  logic [7:0]      tile_open;
  logic [5:0]      reserve;

  assign reserve = upd_ready ? 6'd8 : 6'd4;

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      arriving[tile] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        arriving[tile] = arriving[tile] + 3'(stage_valid[0][lane] & (stage_dest[0][11*lane+8 +: 3] == 3'(tile)));
      end
      refilled[tile]  = free_entries[tile] + 5'(credit_arrived[tile]);
      headroom[tile]  = {1'b0, free_entries[tile]} - reserve;
      tile_open[tile] = ~headroom[tile][5] & (headroom[tile][4:0] >= 5'(arriving[tile]));
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (reset || bist_mode) begin
        free_entries[tile] <= '0;
      end else begin
        free_entries[tile] <= refilled[tile] - 5'(arriving[tile]);
      end
    end
  end

  // The counts are cleared only from the second edge after the request, so
  // the request itself and bist_active hold ready low until then.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= ~(mbist_level | bist_active) & (&tile_open);
    end
  end

  // --------------------------------------------------------------------
  // Accepted updates
  // --------------------------------------------------------------------

  logic [2:0] accepted;

  always_comb begin
    accepted = '0;
    for (int lane = 0; lane < 4; lane++) begin
      accepted = accepted + 3'(stage_valid[0][lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_count <= '0;
    end else begin
      update_count <= update_count + 32'(accepted);
    end
  end

  // --------------------------------------------------------------------
  // Table initialisation
  // --------------------------------------------------------------------

  // A tile returns its first credits only after it has initialised its table.
  logic [7:0] initialised;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (reset || bist_mode) begin
        initialised[tile] <= 1'b0;
      end else if (credit_arrived[tile] != '0) begin
        initialised[tile] <= 1'b1;
      end
    end
  end

  assign table_ready = &initialised;

endmodule
