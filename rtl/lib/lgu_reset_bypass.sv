module lgu_reset_bypass (
  input  logic test_mode,
  input  logic reset_direct,
  input  logic reset_synchronized,
  output logic reset
);

  logic functional_mode;

  assign functional_mode = !test_mode;

  // One kit cell with test_mode on a whole product term, so that synthesis cannot add a consensus
  // term. With test_mode held at 0 the direct term is constant and rst_n reaches only its synchronizer.
  AO22x1_ASAP7_75t_R select (
    .Y  (reset),
    .A1 (test_mode),
    .A2 (reset_direct),
    .B1 (functional_mode),
    .B2 (reset_synchronized)
  );

endmodule
