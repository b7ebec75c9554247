module lgu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // held open in reset so that the synchronous reset reaches gated registers
  ICGx1_ASAP7_75t_R gate (
    .GCLK (gated_clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
