// ============================================================================
// tile_lane_merge.sv   Merge, ageing and stage limit of one chunk
// ============================================================================

module tile_lane_merge #(
    parameter int LANES   = 128,
    parameter int ENTRIES = 24
) (
    // loads at the capture edge and after every chunk but the last
    input  logic                  scatter_clk,

    // queued updates for the next chunk
    input  logic [ENTRIES-1:0]    pass_entries,
    input  logic [ENTRIES*7-1:0]  entry_link,
    input  logic [ENTRIES*4-1:0]  entry_count,
    input  logic [128/LANES-1:0]  next_chunk,

    // pass settings, taken at the capture edge
    input  logic                  pass_load,
    input  logic                  initialise,
    input  logic                  ageing,
    input  logic [3:0]            stage_limit,

    // chunk of the read register
    input  logic [LANES*6-1:0]    read_entries,
    output logic [LANES*6-1:0]    merged_entries
);

    localparam int CHUNKS    = 128 / LANES;
    localparam int LANE_BITS = (LANES == 128) ? 7 : (LANES == 64) ? 6 : 5;
    localparam int GROUPS    = LANES / 16;

    // ------------------------------------------------------------------------
    // Queued updates onto the lanes
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0]            in_chunk;
    logic [ENTRIES-1:0][LANES-1:0] decode;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic [LANE_BITS-1:0] lane;

        assign lane = entry_link[7*e +: LANE_BITS];

        if (CHUNKS == 1) begin : g_whole
            assign in_chunk[e] = pass_entries[e];
        end else begin : g_part
            assign in_chunk[e] = pass_entries[e] & next_chunk[entry_link[7*e + LANE_BITS +: 7 - LANE_BITS]];
        end

        // Select by in_chunk, so that an unclaimed entry, whose link may be
        // unknown after reset, gives zeros in simulation as well.
        assign decode[e] = in_chunk[e] ? (LANES'(1) << lane) : '0;
    end

    logic [LANES-1:0]      lane_hit;
    logic [LANES-1:0][3:0] lane_update;

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            lane_hit[j]    = 1'b0;
            lane_update[j] = 4'd0;
            for (int e = 0; e < ENTRIES; e++) begin
                lane_hit[j]    = lane_hit[j] | decode[e][j];
                lane_update[j] = lane_update[j] | ({4{decode[e][j]}} & entry_count[4*e +: 4]);
            end
        end
    end

    // The scatter is registered beside the lanes one cycle ahead of the
    // merge, so the broadcast of the queue fields and the per-lane select do
    // not share a cycle with the merge itself.
    logic [LANES-1:0]      hit;
    logic [LANES-1:0][3:0] update;

    always_ff @(posedge scatter_clk) begin
        hit    <= lane_hit;
        update <= lane_update;
    end

    // ------------------------------------------------------------------------
    // Pass settings
    // ------------------------------------------------------------------------

    // Every group of 16 lanes keeps its own copy, so that no setting fans
    // out along the whole lane column in the merge cycle.
    logic [GROUPS-1:0]      group_initialise;
    logic [GROUPS-1:0]      group_ageing;
    logic [GROUPS-1:0][3:0] group_limit;

    always_ff @(posedge scatter_clk) begin
        if (pass_load) begin
            group_initialise <= {GROUPS{initialise}};
            group_ageing     <= {GROUPS{ageing}};
            group_limit      <= {GROUPS{stage_limit}};
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // The update and the stored count are each cleared to 15 on their own,
    // and hit picks between them late, so the stage limit compare is not in
    // series with the scatter. Init passes claim no entries, so hit is low on
    // them.
    for (genvar j = 0; j < LANES; j++) begin : g_lane
        logic [3:0] count;
        logic [1:0] age;
        logic       stale;
        logic [3:0] count_kept;
        logic [3:0] count_update;
        logic [1:0] age_kept;
        logic       lane_initialise;
        logic [3:0] lane_limit;

        assign lane_initialise = group_initialise[j / 16];
        assign lane_limit      = group_limit[j / 16];

        assign count = read_entries[6*j +: 4];
        assign age   = read_entries[6*j + 4 +: 2];

        // age step of an ageing sweep
        assign stale = group_ageing[j / 16] & ~&count;

        always_comb begin
            if (lane_initialise | (stale & age[1]) | (count > lane_limit)) begin
                count_kept = 4'hF;
            end else begin
                count_kept = count;
            end
        end

        always_comb begin
            if (lane_initialise) begin
                age_kept = 2'b11;
            end else if (stale) begin
                age_kept = {age[1] | age[0], ~age[0] | age[1]};
            end else begin
                age_kept = age;
            end
        end

        assign count_update = (update[j] > lane_limit) ? 4'hF : update[j];

        assign merged_entries[6*j +: 6] = hit[j] ? {2'b00, count_update} : {age_kept, count_kept};
    end

endmodule
