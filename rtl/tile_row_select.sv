// ============================================================================
// tile_row_select.sv   Row choice for each pass of the tile
// ============================================================================

module tile_row_select (
    input  logic       clk,
    input  logic       clear,
    input  logic       select_cycle,
    input  logic [3:0] share_less_one,

    // oldest queued row that is not in flight
    input  logic       eligible,
    input  logic [7:0] oldest_row,

    // select register
    output logic       select_valid,
    output logic [7:0] select_row,
    output logic       select_init,
    output logic       select_sweep,
    output logic [3:0] select_zeros,

    // row taken at the next select edge
    output logic [7:0] choice_row,
    output logic       choice_init,

    output logic       credit_grant
);

    logic        initialising;
    logic [7:0]  init_row;
    logic [7:0]  sweep_row;
    logic [13:0] sweep_number;
    logic [3:0]  update_run;

    // ------------------------------------------------------------------------
    // Choice
    // ------------------------------------------------------------------------

    logic       take_sweep;
    logic [7:0] next_row;
    logic       on_sweep;

    assign take_sweep = ~eligible | (update_run >= share_less_one);
    assign next_row   = take_sweep ? sweep_row : oldest_row;
    assign on_sweep   = take_sweep | (oldest_row == sweep_row);

    // Trailing zeros of the sweep number, so that the merge can tell an
    // ageing sweep from age_shift alone. The count is 14 when all of the
    // kept bits are zero, which is enough for every age_shift below 15.
    logic [3:0] zeros;

    always_comb begin
        zeros = 4'd14;
        for (int bit_index = 13; bit_index >= 0; bit_index--) begin
            if (sweep_number[bit_index]) begin
                zeros = 4'(bit_index);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            initialising <= 1'b1;
            init_row     <= '0;
            sweep_row    <= '0;
            sweep_number <= 14'd1;
            update_run   <= '0;
            select_valid <= 1'b0;
            credit_grant <= 1'b0;
        end else begin
            credit_grant <= 1'b0;
            if (select_cycle) begin
                select_valid <= 1'b1;
                if (initialising) begin
                    init_row <= init_row + 8'd1;
                    if (&init_row) begin
                        initialising <= 1'b0;
                        credit_grant <= 1'b1;
                    end
                end else if (on_sweep) begin
                    sweep_row  <= sweep_row + 8'd1;
                    update_run <= '0;
                    if (&sweep_row) begin
                        sweep_number <= sweep_number + 14'd1;
                    end
                end else if (~&update_run) begin
                    update_run <= update_run + 4'd1;
                end
            end
        end
    end

    assign choice_row  = initialising ? init_row : next_row;
    assign choice_init = initialising;

    always_ff @(posedge clk) begin
        if (select_cycle) begin
            select_row   <= choice_row;
            select_init  <= initialising;
            select_sweep <= ~initialising & on_sweep;
            select_zeros <= zeros;
        end
    end

endmodule
