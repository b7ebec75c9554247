module lgu_spine_stage #(
  parameter int CONTROL_WIDTH = 38,
  parameter int DATA_WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset,
  input  logic                     load,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  always_ff @(posedge clk) begin
    if (reset)
      control_out <= '0;
    else
      control_out <= control_in;
  end

  logic data_clk;

  lgu_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset)
      data_out <= '0;
    else
      data_out <= data_in;
  end

endmodule
