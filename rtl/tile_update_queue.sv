// ============================================================================
// tile_update_queue.sv   Update queue, row choice, match and credits
// ============================================================================

module tile_update_queue #(
    parameter int ENTRIES = 24
) (
    input  logic                   clk,
    input  logic                   clear,

    // updates taken at the pins
    input  logic [3:0]             lane_valid,
    input  logic [31:0]            lane_row,
    input  logic [27:0]            lane_link,
    input  logic [15:0]            lane_count,

    // pass held in the select register
    input  logic                   select_valid,
    input  logic                   select_update,
    input  logic [7:0]             select_row,
    output logic                   eligible,
    output logic [7:0]             oldest_row,

    // pass in the merge
    input  logic                   match_load,
    input  logic                   match_free,
    output logic [ENTRIES-1:0]     claim,
    output logic [ENTRIES-1:0]     match,
    output logic [ENTRIES*7-1:0]   entry_link,
    output logic [ENTRIES*4-1:0]   entry_count,

    // credits
    input  logic                   credit_grant,
    output logic [2:0]             credit
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0]       valid;
    logic [ENTRIES-1:0][7:0]  row;
    logic [ENTRIES-1:0][6:0]  link;
    logic [ENTRIES-1:0][3:0]  count;

    logic [ENTRIES-1:0]       free;

    assign free = ~valid;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [3:0][14:0] lane_key;
    logic [3:0][3:0]  lane_value;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_key[l]   = {lane_row[8*l +: 8], lane_link[7*l +: 7]};
            lane_value[l] = lane_count[4*l +: 4];
        end
    end

    // Two lanes of one cycle that update the same entry are folded into the
    // lower lane, which carries the count of the highest one. The higher
    // lanes take no queue entry.
    logic [3:0]      lane_first;
    logic [3:0][3:0] lane_newest;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_first[l]  = lane_valid[l];
            lane_newest[l] = lane_value[l];
            for (int lower = 0; lower < l; lower++) begin
                if (lane_valid[lower] & (lane_key[lower] == lane_key[l])) begin
                    lane_first[l] = 1'b0;
                end
            end
            for (int higher = l + 1; higher < 4; higher++) begin
                if (lane_valid[higher] & (lane_key[higher] == lane_key[l])) begin
                    lane_newest[l] = lane_value[higher];
                end
            end
        end
    end

    // An update to an entry that is already queued, and not yet claimed by
    // the pass in the merge, overwrites it in place. An entry being claimed
    // at this edge is left alone, because the pass would otherwise take the
    // newer update without the older ones to other links of the row. The queue therefore
    // never holds two unclaimed updates for one entry, and the merge needs
    // no priority between them.
    logic [ENTRIES-1:0][3:0] overwrite;
    logic [3:0]              lane_overwrite;

    always_comb begin
        lane_overwrite = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            for (int l = 0; l < 4; l++) begin
                overwrite[e][l] = valid[e] & ~match[e] & lane_first[l]
                                & ~(match_load & select_update & in_flight[e])
                                & ({row[e], link[e]} == lane_key[l]);
                lane_overwrite[l] = lane_overwrite[l] | overwrite[e][l];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    // Counts up to four are kept as thermometer codes: bit i is set when the
    // count is above i.
    function automatic logic [3:0] add_saturated(input logic [3:0] a, input logic [3:0] b);
        logic [3:0] sum;
        sum[0] = a[0] | b[0];
        sum[1] = a[1] | b[1] | (a[0] & b[0]);
        sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
        sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        return sum;
    endfunction

    // Every first lane is given a free entry before the compare with the
    // queue is known, which keeps that compare off the path to the entry
    // fields. A lane that overwrites leaves its free entry invalid. The
    // credits guarantee a free entry for every lane taken.
    logic [3:0][3:0] lane_rank;

    always_comb begin
        logic [3:0] running;
        running = 4'b0000;
        for (int l = 0; l < 4; l++) begin
            lane_rank[l] = running;
            running      = add_saturated(running, {3'b000, lane_first[l]});
        end
    end

    // free entries below each entry, by a parallel prefix
    localparam int STEPS = 5;

    logic [ENTRIES-1:0][3:0] slot_rank;

    always_comb begin
        logic [ENTRIES-1:0][3:0] level;
        logic [ENTRIES-1:0][3:0] next_level;
        level[0] = 4'b0000;
        for (int e = 1; e < ENTRIES; e++) begin
            level[e] = {3'b000, free[e-1]};
        end
        for (int s = 0; s < STEPS; s++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (e >= (1 << s)) begin
                    next_level[e] = add_saturated(level[e], level[e - (1 << s)]);
                end else begin
                    next_level[e] = level[e];
                end
            end
            level = next_level;
        end
        slot_rank = level;
    end

    logic [ENTRIES-1:0][3:0] take;
    logic [ENTRIES-1:0]      allocate;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            allocate[e] = 1'b0;
            for (int l = 0; l < 4; l++) begin
                take[e][l]  = free[e] & lane_first[l] & (slot_rank[e] == lane_rank[l]);
                allocate[e] = allocate[e] | (take[e][l] & ~lane_overwrite[l]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (|take[e]) begin
                row[e]  <= '0;
                link[e] <= '0;
                for (int l = 0; l < 4; l++) begin
                    if (take[e][l]) begin
                        row[e]  <= lane_key[l][14:7];
                        link[e] <= lane_key[l][6:0];
                    end
                end
            end
            if (|take[e] | |overwrite[e]) begin
                count[e] <= '0;
                for (int l = 0; l < 4; l++) begin
                    if (take[e][l] | overwrite[e][l]) begin
                        count[e] <= lane_newest[l];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            valid <= '0;
        end else begin
            valid <= (valid & ~({ENTRIES{match_free}} & match)) | allocate;
        end
    end

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_link[7*e +: 7]  = link[e];
            entry_count[4*e +: 4] = count[e];
        end
    end

    // ------------------------------------------------------------------------
    // Age order
    // ------------------------------------------------------------------------

    // One bit per pair of entries, set when the lower entry was written
    // first. Entries written in one cycle are in lane order, and lower lanes
    // take lower entries.
    logic [ENTRIES-1:0][ENTRIES-1:0] earlier;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_age_row
        assign earlier[e][e] = 1'b0;
        for (genvar f = e + 1; f < ENTRIES; f++) begin : g_age_column
            logic older;

            always_ff @(posedge clk) begin
                if (allocate[e] | allocate[f]) begin
                    older <= allocate[f];
                end
            end

            assign earlier[e][f] = older;
            assign earlier[f][e] = ~older;
        end
    end

    // ------------------------------------------------------------------------
    // Row choice
    // ------------------------------------------------------------------------

    // Each entry's row is compared with the select register a cycle early,
    // which takes the compare off the choice and claim paths. The flag is
    // stale only in the cycle after a select edge, and it is read only in
    // the select and capture cycles, before which the select register has
    // held still for at least one cycle.
    logic [3:0]         lane_selected;
    logic [ENTRIES-1:0] same_row;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_selected[l] = lane_row[8*l +: 8] == select_row;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (|take[e]) begin
                same_row[e] <= |(take[e] & lane_selected);
            end else begin
                same_row[e] <= row[e] == select_row;
            end
        end
    end

    // The row in the select register is in flight, and its entries are
    // neither chosen nor claimed by a later pass.
    logic [ENTRIES-1:0] in_flight;
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] oldest;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            in_flight[e] = select_valid & same_row[e];
            candidate[e] = valid[e] & ~in_flight[e];
        end
        for (int e = 0; e < ENTRIES; e++) begin
            oldest[e] = candidate[e];
            for (int f = 0; f < ENTRIES; f++) begin
                if (candidate[f] & earlier[f][e]) begin
                    oldest[e] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        oldest_row = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            oldest_row = oldest_row | ({8{oldest[e]}} & row[e]);
        end
    end

    assign eligible = |candidate;

    // ------------------------------------------------------------------------
    // Match
    // ------------------------------------------------------------------------

    assign claim = valid & in_flight & {ENTRIES{select_update}};

    always_ff @(posedge clk) begin
        if (clear) begin
            match <= '0;
        end else if (match_load) begin
            match <= claim;
        end else if (match_free) begin
            match <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // Claimed entries are counted as they are claimed and returned when the
    // pass frees them, so no count of the match vector lies on the credit
    // path. Every lane that takes no entry is returned at once, and that sum
    // is added last because it waits on the compare with the queue.
    logic [4:0] claim_count;
    logic [4:0] claimed;

    always_comb begin
        claim_count = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            claim_count = claim_count + {4'b0000, claim[e]};
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            claimed <= '0;
        end else if (match_load) begin
            claimed <= claim_count;
        end else if (match_free) begin
            claimed <= '0;
        end
    end

    logic [2:0] returned_now;

    always_comb begin
        returned_now = '0;
        for (int l = 0; l < 4; l++) begin
            returned_now = returned_now + {2'b00, lane_valid[l] & ~(lane_first[l] & ~lane_overwrite[l])};
        end
    end

    logic [4:0] credit_count;
    logic [2:0] credit_return;
    logic [4:0] credit_base;
    logic [4:0] credit_next;

    assign credit_return = (credit_count > 5'd4) ? 3'd4 : credit_count[2:0];
    assign credit_base   = credit_count - {2'b00, credit_return} + (match_free ? claimed : 5'd0)
                         + (credit_grant ? 5'(ENTRIES) : 5'd0);
    assign credit_next   = credit_base + {2'b00, returned_now};

    always_ff @(posedge clk) begin
        if (clear) begin
            credit_count <= '0;
            credit       <= '0;
        end else begin
            credit_count <= credit_next;
            credit       <= credit_return;
        end
    end

endmodule
