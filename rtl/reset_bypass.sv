// ==========================================================================
// reset_bypass.sv   Scan-test reset bypass wrapper
// ==========================================================================
// In scan test the reset comes straight from its pin; otherwise it comes
// from the synchronized reset. The selection is one AND-OR cell of the kit,
// so that synthesis cannot merge the pin's path into the logic behind it:
// with test_mode held low, the pin's input is blocked inside this cell.

module reset_bypass (
  input  logic test_mode,
  input  logic test_reset,
  input  logic functional_reset,
  output logic reset
);

  logic functional_select;

  assign functional_select = ~test_mode;

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (test_mode),
    .A2 (test_reset),
    .B1 (functional_select),
    .B2 (functional_reset),
    .Y  (reset)
  );

endmodule
