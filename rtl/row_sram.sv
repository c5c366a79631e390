// ============================================================================
// row_sram.sv   Row SRAM with BIST access and fail bit
// ============================================================================

module row_sram (
    input  logic         clk,
    input  logic         rst,

    // functional port
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] write_data,
    output logic [127:0] read_data,

    // memory BIST
    input  logic         bist_mode,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic [1:0]   bist_pattern,
    input  logic         bist_check,
    input  logic         bist_clear,
    output logic         bist_fail
);

    // ------------------------------------------------------------------------
    // Pattern for the BIST address
    // ------------------------------------------------------------------------

    // Patterns 2 and 3 are checkerboards, so only the values of the even and
    // the odd bit positions are needed.
    logic pattern_even;
    logic pattern_odd;

    assign pattern_even = bist_pattern[1] ? (bist_addr[0] ^ bist_pattern[0]) : bist_pattern[0];
    assign pattern_odd  = bist_pattern[1] ? ~(bist_addr[0] ^ bist_pattern[0]) : bist_pattern[0];

    // ------------------------------------------------------------------------
    // Macro inputs
    // ------------------------------------------------------------------------

    logic         macro_ce;
    logic         macro_we;
    logic [7:0]   macro_addr;
    logic [127:0] macro_data;

    assign macro_ce   = bist_mode ? bist_ce : ce;
    assign macro_we   = bist_mode ? bist_we : we;
    assign macro_addr = bist_mode ? bist_addr : addr;
    assign macro_data = bist_mode ? {64{pattern_odd, pattern_even}} : write_data;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_data),
        .rd_out  (read_data)
    );

    // ------------------------------------------------------------------------
    // Read check
    // ------------------------------------------------------------------------

    logic check_pending;
    logic expect_even;
    logic expect_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            check_pending <= 1'b0;
        end else begin
            check_pending <= bist_mode & bist_ce & ~bist_we & bist_check;
        end
    end

    always_ff @(posedge clk) begin
        expect_even <= pattern_even;
        expect_odd  <= pattern_odd;
    end

    logic mismatch;

    assign mismatch = |(read_data ^ {64{expect_odd, expect_even}});

    always_ff @(posedge clk) begin
        if (rst | bist_clear) begin
            bist_fail <= 1'b0;
        end else if (check_pending & mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
