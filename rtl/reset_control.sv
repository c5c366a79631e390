// ==========================================================================
// reset_control.sv   Reset synchronizers and the core reset tree
// ==========================================================================

module reset_control (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       port_reset,
  output logic [7:0] tile_reset,
  output logic [1:0] logic_reset,
  output logic       ring_reset
);

  // --------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------

  logic core_released;
  logic ring_released;

  synchronizer u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_released)
  );

  synchronizer u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_released)
  );

  // Scan test takes every reset straight from its pin, through one bypass
  // cell for each reset output.
  logic core_pin_reset;
  logic ring_pin_reset;

  assign core_pin_reset = ~rst_n;
  assign ring_pin_reset = ~ring_rst_n;

  reset_bypass u_port_bypass (
    .test_mode        (test_mode),
    .test_reset       (core_pin_reset),
    .functional_reset (~core_released),
    .reset            (port_reset)
  );

  reset_bypass u_ring_bypass (
    .test_mode        (test_mode),
    .test_reset       (ring_pin_reset),
    .functional_reset (~ring_released),
    .reset            (ring_reset)
  );

  // --------------------------------------------------------------------
  // Core reset tree
  // --------------------------------------------------------------------

  // Three register levels (root, pair, leaf) give every tile and both
  // regions of the top logic the same latency, so all leave reset together.
  // Leaf 0 serves the west end and leaf 1 the centre of the strip.
  logic            root_reset;
  logic [3:0]      pair_reset;
  logic [7:0]      tile_leaf;
  logic [1:0]      logic_leaf;

  always_ff @(posedge clk) begin
    root_reset <= ~core_released;
    pair_reset <= {4{root_reset}};
    for (int tile = 0; tile < 8; tile++) begin
      tile_leaf[tile] <= pair_reset[tile/2];
    end
    logic_leaf <= pair_reset[1:0];
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_bypass
    reset_bypass u_bypass (
      .test_mode        (test_mode),
      .test_reset       (core_pin_reset),
      .functional_reset (tile_leaf[tile]),
      .reset            (tile_reset[tile])
    );
  end

  for (genvar region = 0; region < 2; region++) begin : g_logic_bypass
    reset_bypass u_bypass (
      .test_mode        (test_mode),
      .test_reset       (core_pin_reset),
      .functional_reset (logic_leaf[region]),
      .reset            (logic_reset[region])
    );
  end

endmodule
