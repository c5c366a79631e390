// ==========================================================================
// status_crossing.sv   Status transfer from core to ring
// ==========================================================================

module status_crossing #(
  parameter int WIDTH = 83
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             ring_clk,
  input  logic             ring_reset,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] core_status,
  output logic [WIDTH-1:0] ring_status
);

  logic request;
  logic acknowledge;

  // ====================================================================
  // Core side
  // ====================================================================

  logic acknowledge_synced;

  synchronizer u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // --------------------------------------------------------------------
  // Snapshot and request
  // --------------------------------------------------------------------

  // A new transfer starts as soon as the last one has completed, and never
  // before the acknowledge has been seen low after a core reset.
  logic             loading;
  logic             snapshot_load;
  logic             snapshot_clk;
  logic [WIDTH-1:0] snapshot;

  assign snapshot_load = ~reset & ~request & ~loading & ~acknowledge_synced;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= core_status;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      request <= 1'b0;
    end else begin
      loading <= snapshot_load;
      request <= loading | (request & ~acknowledge_synced);
    end
  end

  // ====================================================================
  // Ring side
  // ====================================================================

  logic request_synced;
  logic capture;
  logic mirror_clk;

  synchronizer u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign capture = request_synced & ~acknowledge & ~ring_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // --------------------------------------------------------------------
  // Mirror
  // --------------------------------------------------------------------

  clock_gate u_mirror_gate (
    .clk         (ring_clk),
    .enable      (ring_reset | capture),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (ring_reset) begin
      ring_status <= '0;
    end else begin
      ring_status <= snapshot;
    end
  end

endmodule
