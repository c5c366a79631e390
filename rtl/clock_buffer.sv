// ============================================================================
// clock_buffer.sv   Clock buffer wrapper
// ============================================================================

module clock_buffer (
    input  logic clk,
    output logic buffered
);

    BUFx4_ASAP7_75t_L u_cell (
        .A (clk),
        .Y (buffered)
    );

endmodule
