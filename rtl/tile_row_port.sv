// ============================================================================
// tile_row_port.sv   Row-bus port of one SRAM with BIST check
// ============================================================================

module tile_row_port (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // functional command, one cycle ahead of the SRAM's edge
    input  logic         ce_next,
    input  logic         we_next,
    input  logic [7:0]   addr_next,

    // memory BIST
    input  logic         bist_mode,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic [1:0]   bist_pattern,
    input  logic         bist_check,
    input  logic         bist_clear,
    input  logic [127:0] read_entries,
    output logic         bist_fail,

    // row bus
    output logic         row_clk,
    output logic         row_ce,
    output logic         row_we,
    output logic [7:0]   row_addr
);

    // ------------------------------------------------------------------------
    // SRAM clock
    // ------------------------------------------------------------------------

    // The layout moves this buffer beside the pin and feeds it from a tap of
    // the tile's tree that gives the SRAM its lead over the registers.
    clock_buffer u_clock_buffer (
        .clk      (clk),
        .buffered (row_clk)
    );

    // ------------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------------

    logic ce_register;
    logic pattern_even;
    logic pattern_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            ce_register <= 1'b0;
        end else begin
            ce_register <= bist_mode ? bist_ce : ce_next;
        end
    end

    // The enable register shifts scan data like any other, so the enable is
    // held low while scan_en is high, or shifted data would write the SRAMs.
    assign row_ce = ce_register & ~scan_en;

    // Patterns 2 and 3 are checkerboards, so only the values of the even and
    // the odd bit positions are kept.
    always_ff @(posedge clk) begin
        row_we       <= bist_mode ? bist_we : we_next;
        row_addr     <= bist_mode ? bist_addr : addr_next;
        pattern_even <= bist_pattern[1] ? (bist_addr[0] ^ bist_pattern[0]) : bist_pattern[0];
        pattern_odd  <= bist_pattern[1] ? ~(bist_addr[0] ^ bist_pattern[0]) : bist_pattern[0];
    end

    // ------------------------------------------------------------------------
    // Read check
    // ------------------------------------------------------------------------

    // A read issued with the command registers reaches the read register two
    // edges later, and the check compares that register one edge after.
    // Without bist_mode the read register no longer takes every read, so a
    // read still in flight when bist_mode falls is dropped from the check.
    logic check_issued;
    logic check_read;
    logic check_ready;
    logic read_even;
    logic read_odd;
    logic expect_even;
    logic expect_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            check_issued <= 1'b0;
            check_read   <= 1'b0;
            check_ready  <= 1'b0;
        end else begin
            check_issued <= bist_mode & bist_ce & ~bist_we & bist_check;
            check_read   <= check_issued;
            check_ready  <= check_read & bist_mode;
        end
    end

    always_ff @(posedge clk) begin
        read_even   <= pattern_even;
        read_odd    <= pattern_odd;
        expect_even <= read_even;
        expect_odd  <= read_odd;
    end

    logic mismatch;

    assign mismatch = |(read_entries ^ {64{expect_odd, expect_even}});

    always_ff @(posedge clk) begin
        if (rst | bist_clear) begin
            bist_fail <= 1'b0;
        end else if (check_ready & mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
