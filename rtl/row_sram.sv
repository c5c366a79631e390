// ============================================================================
// row_sram.sv   Row SRAM with BIST access and fail bit
// ============================================================================

module row_sram (
    input  logic         clk,
    input  logic         rst,

    // functional port, ce, we and addr one cycle ahead
    input  logic         ce_next,
    input  logic         we_next,
    input  logic [7:0]   addr_next,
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
    // Macro input register
    // ------------------------------------------------------------------------

    // The macro clock arrives ahead of the flops' clock, so every macro input
    // but the write data comes straight from this register.
    logic       macro_ce;
    logic       macro_we;
    logic [7:0] macro_addr;
    logic       macro_bist;
    logic       pattern_even;
    logic       pattern_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            macro_ce <= 1'b0;
        end else begin
            macro_ce <= bist_mode ? bist_ce : ce_next;
        end
    end

    // Patterns 2 and 3 are checkerboards, so only the values of the even and
    // the odd bit positions are kept.
    always_ff @(posedge clk) begin
        macro_we     <= bist_mode ? bist_we : we_next;
        macro_addr   <= bist_mode ? bist_addr : addr_next;
        macro_bist   <= bist_mode;
        pattern_even <= bist_pattern[1] ? (bist_addr[0] ^ bist_pattern[0]) : bist_pattern[0];
        pattern_odd  <= bist_pattern[1] ? ~(bist_addr[0] ^ bist_pattern[0]) : bist_pattern[0];
    end

    logic [127:0] macro_data;

    assign macro_data = macro_bist ? {64{pattern_odd, pattern_even}} : write_data;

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

    logic check_issued;
    logic check_pending;
    logic expect_even;
    logic expect_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            check_issued  <= 1'b0;
            check_pending <= 1'b0;
        end else begin
            check_issued  <= bist_mode & bist_ce & ~bist_we & bist_check;
            check_pending <= check_issued;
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
