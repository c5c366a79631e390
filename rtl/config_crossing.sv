// ==========================================================================
// config_crossing.sv   Configuration transfer from ring to core and tiles
// ==========================================================================

module config_crossing (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [13:0]  ring_control,
  input  logic [127:0] ring_link_up,
  input  logic         ring_bist_start,
  input  logic         config_write,
  output logic         snapshot_load,
  output logic         config_synced,

  output logic         cfg_valid,
  output logic [2:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  output logic         bist_start
);

  logic request;
  logic acknowledge;
  logic core_request;

  // ====================================================================
  // Ring side
  // ====================================================================

  logic acknowledge_synced;
  logic core_request_synced;

  synchronizer u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  synchronizer u_core_request_sync (
    .clk (ring_clk),
    .d   (core_request),
    .q   (core_request_synced)
  );

  // --------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------

  // A transfer starts only with the acknowledge seen low, so one left high
  // by a reset of either side is never taken for the answer to a new one.
  logic         dirty;
  logic         loading;
  logic         snapshot_clk;
  logic [13:0]  snapshot_control;
  logic [127:0] snapshot_link_up;
  logic         snapshot_start;

  assign snapshot_load = ~ring_reset & ~request & ~loading & ~acknowledge_synced & (dirty | core_request_synced);

  clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_control <= ring_control;
    snapshot_link_up <= ring_link_up;
    snapshot_start   <= ring_bist_start;
  end

  // --------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------

  // The request rises one cycle after the snapshot loads, which gives the
  // held data a full ring cycle to settle before the core can see it.
  logic dirty_next;
  logic request_next;

  assign dirty_next   = config_write | (dirty & ~snapshot_load);
  assign request_next = loading | (request & ~acknowledge_synced);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      dirty         <= 1'b1;
      loading       <= 1'b0;
      request       <= 1'b0;
      config_synced <= 1'b0;
    end else begin
      dirty         <= dirty_next;
      loading       <= snapshot_load;
      request       <= request_next;
      config_synced <= ~dirty_next & ~snapshot_load & ~request_next & ~core_request_synced;
    end
  end

  // ====================================================================
  // Core side
  // ====================================================================

  logic request_synced;
  logic capture;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign capture = request_synced & ~acknowledge & ~reset;

  // --------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------

  logic         capture_clk;
  logic [13:0]  core_control;
  logic [127:0] core_link_up;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_control <= snapshot_control;
    core_link_up <= snapshot_link_up;
  end

  // After a core reset the request stays high until a whole configuration
  // has been captured.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge  <= 1'b0;
      core_request <= 1'b1;
      bist_start   <= 1'b0;
    end else begin
      acknowledge  <= request_synced;
      core_request <= core_request & ~capture;
      bist_start   <= capture & snapshot_start;
    end
  end

  // --------------------------------------------------------------------
  // Tile writes
  // --------------------------------------------------------------------

  logic        sending;
  logic [2:0]  word;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      sending   <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= sending;
      if (capture) begin
        sending <= 1'b1;
        word    <= '0;
      end else if (sending) begin
        sending <= (word != 3'd4);
        word    <= word + 3'd1;
      end
    end
  end

  always_comb begin
    case (word)
      3'd0:    word_data = {15'b0, core_control[13], 3'b0, core_control[12:0]};
      3'd1:    word_data = core_link_up[31:0];
      3'd2:    word_data = core_link_up[63:32];
      3'd3:    word_data = core_link_up[95:64];
      default: word_data = core_link_up[127:96];
    endcase
  end

  always_ff @(posedge clk) begin
    cfg_addr <= word;
    cfg_data <= word_data;
  end

endmodule
