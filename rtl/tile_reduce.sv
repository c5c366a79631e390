// ============================================================================
// tile_reduce.sv   Bit-serial minimum, eligible-link mask, result
// ============================================================================

module tile_reduce #(
    parameter int LANES = 128
) (
    input  logic                  clk,
    input  logic                  clear,
    input  logic                  gate_force,
    input  logic                  scan_en,

    // load strobes from the slot counter
    input  logic                  first_load,
    input  logic                  second_load,
    input  logic                  result_load,

    // chunk of the write-back register and the reduce's link_up copy
    input  logic [LANES*4-1:0]    counts,
    input  logic [LANES-1:0]      links_up,

    // pass, taken at the first step
    input  logic                  pass_valid,
    input  logic [7:0]            pass_row,

    output logic                  res_valid,
    output logic [7:0]            res_row,
    output logic [3:0]            res_min,
    output logic [127:0]          res_mask
);

    localparam int CHUNKS = 128 / LANES;

    // ------------------------------------------------------------------------
    // Step for count bits 3 and 2
    // ------------------------------------------------------------------------

    logic [LANES-1:0] effective3;
    logic [LANES-1:0] effective2;
    logic [LANES-1:0] effective1;
    logic [LANES-1:0] effective0;

    for (genvar j = 0; j < LANES; j++) begin : g_effective
        assign effective3[j] = counts[4*j + 3] | ~links_up[j];
        assign effective2[j] = counts[4*j + 2] | ~links_up[j];
        assign effective1[j] = counts[4*j + 1] | ~links_up[j];
        assign effective0[j] = counts[4*j]     | ~links_up[j];
    end

    // The two bits of a step are resolved at once: three ORs over the lanes
    // find which of the values 0, 1 and 2 are present, and each lane then
    // compares itself with the minimum. Two ORs in series, each with its
    // broadcast back to the lanes, did not fit one cycle.
    function automatic logic [1:0] pair_minimum(input logic [LANES-1:0] present,
                                                input logic [LANES-1:0] high,
                                                input logic [LANES-1:0] low);
        logic has0;
        logic has1;
        logic has2;
        has0 = |(present & ~high & ~low);
        has1 = |(present & ~high & low);
        has2 = |(present & high & ~low);
        return {~(has0 | has1), ~has0 & (has1 | ~has2)};
    endfunction

    logic [1:0]       high_minimum;
    logic [LANES-1:0] keep2;

    assign high_minimum = pair_minimum({LANES{1'b1}}, effective3, effective2);
    assign keep2        = ~(effective3 ^ {LANES{high_minimum[1]}}) & ~(effective2 ^ {LANES{high_minimum[0]}});

    logic             first_clk;
    logic [LANES-1:0] candidate;
    logic [1:0]       min_high;
    logic [LANES-1:0] low1;
    logic [LANES-1:0] low0;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_load | gate_force),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
        candidate <= keep2;
        min_high  <= high_minimum;
        low1      <= effective1;
        low0      <= effective0;
    end

    // ------------------------------------------------------------------------
    // Step for count bits 1 and 0
    // ------------------------------------------------------------------------

    logic [1:0]       low_minimum;
    logic [LANES-1:0] keep0;

    assign low_minimum = pair_minimum(candidate, low1, low0);
    assign keep0       = candidate & ~(low1 ^ {LANES{low_minimum[1]}}) & ~(low0 ^ {LANES{low_minimum[0]}});

    logic                    second_clk;
    logic [CHUNKS-1:0][3:0]  chunk_min;
    logic [127:0]            chunk_mask;

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load | gate_force),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    // Chunks enter at the top and move down, so that chunk 0 is at the
    // bottom once the pass is complete.
    if (CHUNKS == 1) begin : g_whole
        always_ff @(posedge second_clk) begin
            chunk_min  <= {min_high, low_minimum};
            chunk_mask <= keep0;
        end
    end else begin : g_chunked
        always_ff @(posedge second_clk) begin
            chunk_min  <= {{min_high, low_minimum}, chunk_min[CHUNKS-1:1]};
            chunk_mask <= {keep0, chunk_mask[127:LANES]};
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    logic [3:0]   minimum;
    logic [127:0] mask;

    if (CHUNKS == 1) begin : g_whole_result
        assign minimum = chunk_min[0];
        assign mask    = (minimum == 4'hF) ? '0 : chunk_mask;
    end else begin : g_chunked_result
        always_comb begin
            minimum = 4'hF;
            for (int k = 0; k < CHUNKS; k++) begin
                if (chunk_min[k] < minimum) begin
                    minimum = chunk_min[k];
                end
            end
            for (int k = 0; k < CHUNKS; k++) begin
                if ((chunk_min[k] == minimum) & (minimum != 4'hF)) begin
                    mask[LANES*k +: LANES] = chunk_mask[LANES*k +: LANES];
                end else begin
                    mask[LANES*k +: LANES] = '0;
                end
            end
        end
    end

    // The pass is held from the first step to the result, which is one
    // full period, so these registers stay off the gated clock.
    logic       pass_kept;
    logic [7:0] row_kept;

    always_ff @(posedge clk) begin
        if (clear) begin
            pass_kept <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            if (result_load) begin
                pass_kept <= pass_valid;
            end
            res_valid <= result_load & pass_kept;
        end
    end

    always_ff @(posedge clk) begin
        if (result_load) begin
            row_kept <= pass_row;
        end
    end

    logic result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load | gate_force),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        res_row  <= row_kept;
        res_min  <= minimum;
        res_mask <= mask;
    end

endmodule
