// ============================================================================
// reach_tile.sv   Reachability tile: 256 rows, queue, merge, reduce
// ============================================================================

module reach_tile #(
    parameter int LANES = 128
) (
    input  logic         clk,
    input  logic         rst,

    // updates
    input  logic [3:0]   upd_valid,
    input  logic [31:0]  upd_row,
    input  logic [27:0]  upd_link,
    input  logic [15:0]  upd_count,
    output logic [2:0]   upd_credit,

    // results
    output logic         res_valid,
    output logic [7:0]   res_row,
    output logic [3:0]   res_min,
    output logic [127:0] res_mask,

    // configuration
    input  logic         cfg_valid,
    input  logic [2:0]   cfg_addr,
    input  logic [31:0]  cfg_data,
    input  logic         slot_phase,

    // memory BIST
    input  logic         bist_mode,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic [1:0]   bist_pattern,
    input  logic         bist_check,
    input  logic         bist_clear,
    output logic [5:0]   bist_fail,

    // row bus, SRAM m on data bits 128m to 128m+127 and address bits 8m to 8m+7
    output logic [5:0]   row_clk,
    output logic [5:0]   row_ce,
    output logic [5:0]   row_we,
    output logic [47:0]  row_addr,
    output logic [767:0] row_wdata,
    input  logic [767:0] row_rdata,

    // scan
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

    localparam int ENTRIES      = 24;
    localparam int CHUNKS       = 128 / LANES;
    localparam int PERIOD       = CHUNKS + 1;
    localparam int CHUNK_WIDTH  = 6 * LANES;
    localparam int CAPTURE_SLOT = 2 % PERIOD;
    localparam int FIRST_SLOT   = 3 % PERIOD;
    localparam int RESULT_SLOT  = 4 % PERIOD;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic        rst_q;
    logic        slot_phase_q;
    logic [3:0]  upd_valid_q;
    logic [31:0] upd_row_q;
    logic [27:0] upd_link_q;
    logic [15:0] upd_count_q;
    logic        cfg_valid_q;
    logic [2:0]  cfg_addr_q;
    logic [31:0] cfg_data_q;
    logic        bist_mode_q;
    logic        bist_ce_q;
    logic        bist_we_q;
    logic [7:0]  bist_addr_q;
    logic [1:0]  bist_pattern_q;
    logic        bist_check_q;
    logic        bist_clear_q;

    always_ff @(posedge clk) begin
        rst_q          <= rst;
        slot_phase_q   <= slot_phase;
        upd_row_q      <= upd_row;
        upd_link_q     <= upd_link;
        upd_count_q    <= upd_count;
        cfg_addr_q     <= cfg_addr;
        cfg_data_q     <= cfg_data;
        bist_mode_q    <= bist_mode;
        bist_ce_q      <= bist_ce;
        bist_we_q      <= bist_we;
        bist_addr_q    <= bist_addr;
        bist_pattern_q <= bist_pattern;
        bist_check_q   <= bist_check;
        bist_clear_q   <= bist_clear;
    end

    always_ff @(posedge clk) begin
        if (rst_q) begin
            upd_valid_q <= '0;
            cfg_valid_q <= 1'b0;
        end else begin
            upd_valid_q <= upd_valid;
            cfg_valid_q <= cfg_valid;
        end
    end

    // BIST holds the pipeline and the queue as a reset does.
    logic clear;

    assign clear = rst_q | bist_mode_q;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    logic [3:0]   stage_limit;
    logic [3:0]   age_shift;
    logic [3:0]   share_less_one;
    logic         gate_force;
    logic [127:0] link_up;

    // The next stage limit and age shift also go to the merge, which takes
    // them for a pass at the capture edge, so that its copies hold what these
    // registers hold in the pass's first merge cycle.
    logic       control_write;
    logic [3:0] limit_next;
    logic [3:0] shift_next;

    assign control_write = cfg_valid_q & (cfg_addr_q == 3'd0);
    assign limit_next    = rst_q ? 4'd14 : control_write ? cfg_data_q[3:0] : stage_limit;
    assign shift_next    = rst_q ? 4'd15 : control_write ? cfg_data_q[7:4] : age_shift;

    always_ff @(posedge clk) begin
        stage_limit <= limit_next;
        age_shift   <= shift_next;
    end

    // sweep_share is 2 to 16 as written by the ring, so its low four bits
    // less one give N-1, with 16 wrapping round to 15.
    always_ff @(posedge clk) begin
        if (rst_q) begin
            share_less_one <= 4'd7;
            gate_force     <= 1'b0;
            link_up        <= '1;
        end else if (cfg_valid_q) begin
            case (cfg_addr_q)
                3'd0: begin
                    share_less_one <= cfg_data_q[11:8] - 4'd1;
                    gate_force     <= cfg_data_q[16];
                end
                3'd1:    link_up[31:0]   <= cfg_data_q;
                3'd2:    link_up[63:32]  <= cfg_data_q;
                3'd3:    link_up[95:64]  <= cfg_data_q;
                3'd4:    link_up[127:96] <= cfg_data_q;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Slot counter
    // ------------------------------------------------------------------------

    // One-hot, from the end of reset. An odd tile starts each slot one cycle
    // later, so two tiles of a pair never finish a pass in the same cycle.
    logic [PERIOD-1:0] slot;

    always_ff @(posedge clk) begin
        if (rst_q) begin
            slot <= slot_phase_q ? PERIOD'(1 << (PERIOD - 1)) : PERIOD'(1);
        end else begin
            slot <= {slot[PERIOD-2:0], slot[PERIOD-1]};
        end
    end

    logic select_cycle;
    logic capture;
    logic merge_cycle;
    logic first_chunk;
    logic last_chunk;

    assign select_cycle = slot[0];
    assign capture      = slot[CAPTURE_SLOT];
    assign merge_cycle  = ~slot[CAPTURE_SLOT];
    assign first_chunk  = slot[FIRST_SLOT];
    assign last_chunk   = slot[1];

    // The scatter of queued updates runs one cycle ahead of the merge.
    logic [CHUNKS-1:0] next_chunk;

    for (genvar k = 0; k < CHUNKS; k++) begin : g_chunk
        assign next_chunk[k] = slot[(2 + k) % PERIOD];
    end

    // ------------------------------------------------------------------------
    // Row choice and update queue
    // ------------------------------------------------------------------------

    logic       select_valid;
    logic [7:0] select_row;
    logic       select_init;
    logic       select_sweep;
    logic [3:0] select_zeros;
    logic [7:0] choice_row;
    logic       choice_init;
    logic       credit_grant;
    logic       eligible;
    logic [7:0] oldest_row;

    tile_row_select u_select (
        .clk            (clk),
        .clear          (clear),
        .select_cycle   (select_cycle),
        .share_less_one (share_less_one),
        .eligible       (eligible),
        .oldest_row     (oldest_row),
        .select_valid   (select_valid),
        .select_row     (select_row),
        .select_init    (select_init),
        .select_sweep   (select_sweep),
        .select_zeros   (select_zeros),
        .choice_row     (choice_row),
        .choice_init    (choice_init),
        .credit_grant   (credit_grant)
    );

    logic [ENTRIES-1:0]   claim;
    logic [ENTRIES-1:0]   match;
    logic [ENTRIES*7-1:0] entry_link;
    logic [ENTRIES*4-1:0] entry_count;

    tile_update_queue #(
        .ENTRIES (ENTRIES)
    ) u_queue (
        .clk           (clk),
        .clear         (clear),
        .lane_valid    (upd_valid_q),
        .lane_row      (upd_row_q),
        .lane_link     (upd_link_q),
        .lane_count    (upd_count_q),
        .select_valid  (select_valid),
        .select_update (~select_init),
        .select_row    (select_row),
        .eligible      (eligible),
        .oldest_row    (oldest_row),
        .match_load    (capture),
        .match_free    (last_chunk),
        .claim         (claim),
        .match         (match),
        .entry_link    (entry_link),
        .entry_count   (entry_count),
        .credit_grant  (credit_grant),
        .credit        (upd_credit)
    );

    // ------------------------------------------------------------------------
    // Pass registers
    // ------------------------------------------------------------------------

    logic       read_valid;
    logic [7:0] read_row;
    logic       read_init;

    always_ff @(posedge clk) begin
        if (clear) begin
            read_valid <= 1'b0;
        end else if (capture) begin
            read_valid <= select_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            read_row   <= select_row;
            read_init  <= select_init;
        end
    end

    logic       write_valid;
    logic [7:0] write_row;
    logic       write_init;

    always_ff @(posedge clk) begin
        if (clear) begin
            write_valid <= 1'b0;
        end else if (first_chunk) begin
            write_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (first_chunk) begin
            write_row  <= read_row;
            write_init <= read_init;
        end
    end

    // ------------------------------------------------------------------------
    // Row-bus ports
    // ------------------------------------------------------------------------

    // The SRAM command registers load one cycle ahead: the read address with
    // the select register, the write address at the end of slot 1. Reads
    // fall in slot 1 and writes in the capture slot, so the single port
    // never sees both.
    logic       sram_ce;
    logic       sram_we;
    logic [7:0] sram_addr;

    assign sram_ce   = ~clear & ((select_cycle & ~choice_init) | (last_chunk & read_valid));
    assign sram_we   = last_chunk;
    assign sram_addr = last_chunk ? read_row : choice_row;

    logic [767:0] write_data;
    logic [767:0] read_entries;
    logic [5:0]   sram_fail;

    for (genvar m = 0; m < 6; m++) begin : g_port
        tile_row_port u_port (
            .clk          (clk),
            .rst          (rst_q),
            .scan_en      (scan_en),
            .ce_next      (sram_ce),
            .we_next      (sram_we),
            .addr_next    (sram_addr),
            .bist_mode    (bist_mode_q),
            .bist_ce      (bist_ce_q),
            .bist_we      (bist_we_q),
            .bist_addr    (bist_addr_q),
            .bist_pattern (bist_pattern_q),
            .bist_check   (bist_check_q),
            .bist_clear   (bist_clear_q),
            .read_entries (read_entries[128*m +: 128]),
            .bist_fail    (sram_fail[m]),
            .row_clk      (row_clk[m]),
            .row_ce       (row_ce[m]),
            .row_we       (row_we[m]),
            .row_addr     (row_addr[8*m +: 8])
        );
    end

    assign row_wdata = write_data;

    // The fail bits sit beside the long edges, far from the south edge, so
    // they leave through a register in the interface band.
    always_ff @(posedge clk) begin
        bist_fail <= sram_fail;
    end

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    // Below 128 lanes the register moves down one chunk after each merge
    // step, so the merge always reads the bottom chunk. With gate_force set,
    // this and every other gated register load on each cycle. The extra loads
    // fall after the next stage has sampled the value, so they change nothing.
    // In BIST the register takes every read, for the row ports' checks.
    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (~last_chunk | gate_force | bist_mode_q),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    if (CHUNKS == 1) begin : g_read_whole
        always_ff @(posedge read_clk) begin
            read_entries <= row_rdata;
        end
    end else begin : g_read_chunked
        always_ff @(posedge read_clk) begin
            if (capture | bist_mode_q) begin
                read_entries <= row_rdata;
            end else begin
                read_entries <= {read_entries[CHUNK_WIDTH-1:0], read_entries[767:CHUNK_WIDTH]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    // A pass ages when it is a sweep pass of an ageing sweep.
    logic ageing_next;

    assign ageing_next = select_sweep & (shift_next != 4'hF) & (shift_next <= select_zeros);

    // The first scatter step takes the entries as they are claimed, later
    // ones the match register.
    logic [ENTRIES-1:0]     pass_entries;
    logic [CHUNK_WIDTH-1:0] merged_entries;

    assign pass_entries = capture ? claim : match;

    tile_lane_merge #(
        .LANES   (LANES),
        .ENTRIES (ENTRIES)
    ) u_merge (
        .scatter_clk    (read_clk),
        .pass_entries   (pass_entries),
        .entry_link     (entry_link),
        .entry_count    (entry_count),
        .next_chunk     (next_chunk),
        .pass_load      (capture),
        .initialise     (select_init),
        .ageing         (ageing_next),
        .stage_limit    (limit_next),
        .read_entries   (read_entries[CHUNK_WIDTH-1:0]),
        .merged_entries (merged_entries)
    );

    // ------------------------------------------------------------------------
    // Write-back register and link_up copy
    // ------------------------------------------------------------------------

    // Merged chunks enter at the top and move down, so that the whole row is
    // in place for the write. The link_up copy moves down with them, so its
    // bottom chunk belongs to the chunk at the top of the write-back register.
    // The register drives the row bus, so in BIST it takes the test pattern
    // on every cycle, in step with the row ports' command registers.
    logic         write_clk;
    logic [127:0] links_copy;
    logic         bist_even;
    logic         bist_odd;
    logic [767:0] bist_row;

    assign bist_even = bist_pattern_q[1] ? (bist_addr_q[0] ^ bist_pattern_q[0]) : bist_pattern_q[0];
    assign bist_odd  = bist_pattern_q[1] ? ~(bist_addr_q[0] ^ bist_pattern_q[0]) : bist_pattern_q[0];
    assign bist_row  = {384{bist_odd, bist_even}};

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (merge_cycle | gate_force | bist_mode_q),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    if (CHUNKS == 1) begin : g_write_whole
        always_ff @(posedge write_clk) begin
            write_data <= bist_mode_q ? bist_row : merged_entries;
            links_copy <= link_up;
        end
    end else begin : g_write_chunked
        always_ff @(posedge write_clk) begin
            write_data <= bist_mode_q ? bist_row : {merged_entries, write_data[767:CHUNK_WIDTH]};
            if (first_chunk) begin
                links_copy <= link_up;
            end else begin
                links_copy <= {links_copy[LANES-1:0], links_copy[127:LANES]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reduce and result
    // ------------------------------------------------------------------------

    logic [LANES*4-1:0] reduce_counts;

    for (genvar j = 0; j < LANES; j++) begin : g_reduce_count
        assign reduce_counts[4*j +: 4] = write_data[768 - CHUNK_WIDTH + 6*j +: 4];
    end

    tile_reduce #(
        .LANES (LANES)
    ) u_reduce (
        .clk         (clk),
        .clear       (clear),
        .gate_force  (gate_force),
        .scan_en     (scan_en),
        .first_load  (~slot[FIRST_SLOT]),
        .second_load (~slot[RESULT_SLOT]),
        .result_load (slot[RESULT_SLOT]),
        .counts      (reduce_counts),
        .links_up    (links_copy[LANES-1:0]),
        .pass_valid  (write_valid & ~write_init),
        .pass_row    (write_row),
        .res_valid   (res_valid),
        .res_row     (res_row),
        .res_min     (res_min),
        .res_mask    (res_mask)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement. scan_en reaches the clock gates
    // without an input register, because such a register would itself shift
    // in scan mode.
    assign scan_out = 2'b00;

endmodule
