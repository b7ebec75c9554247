module lgu_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shadow_load,
  input  logic [15:0] weight_pair,
  input  logic        active_load,
  input  logic        product_enable,
  input  logic        use_shadow,
  input  logic [15:0] x_pair,
  input  logic        dot_enable,
  input  logic        acc_enable,
  input  logic        acc_restart,
  input  logic        sum_enable,
  input  logic        sum_use_acc,
  input  logic [31:0] read_data,
  output logic [31:0] sum,
  input  logic        result_load,
  output logic [31:0] result
);

  logic reset;

  assign reset = !rst_n;

  // shadow weights, also the B word of an up step
  logic        shadow_clk;
  logic [15:0] shadow;

  lgu_clock_gate shadow_gate (
    .clk       (clk),
    .enable    (shadow_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n)
      shadow <= '0;
    else
      shadow <= weight_pair;
  end

  // active weights
  logic        active_clk;
  logic [15:0] active;

  lgu_clock_gate active_gate (
    .clk       (clk),
    .enable    (active_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n)
      active <= '0;
    else
      active <= shadow;
  end

  // products
  logic [15:0]        operand;
  logic signed [7:0]  weight_low;
  logic signed [7:0]  weight_high;
  logic signed [7:0]  x_low;
  logic signed [7:0]  x_high;
  logic               product_clk;
  logic signed [15:0] product_low;
  logic signed [15:0] product_high;

  assign operand = use_shadow ? shadow : active;
  assign weight_low = operand[7:0];
  assign weight_high = operand[15:8];
  assign x_low = x_pair[7:0];
  assign x_high = x_pair[15:8];

  lgu_clock_gate product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= weight_low * x_low;
      product_high <= weight_high * x_high;
    end
  end

  // two-element dot product
  logic               dot_clk;
  logic signed [16:0] dot;

  lgu_clock_gate dot_gate (
    .clk       (clk),
    .enable    (dot_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    if (!rst_n)
      dot <= '0;
    else
      dot <= product_low + product_high;
  end

  // up-projection accumulator
  logic               acc_clk;
  logic signed [20:0] acc;
  logic signed [20:0] acc_start;

  assign acc_start = acc_restart ? 21'sd0 : acc;

  lgu_clock_gate acc_gate (
    .clk       (clk),
    .enable    (acc_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (!rst_n)
      acc <= '0;
    else
      acc <= acc_start + {{4{dot[16]}}, dot};
  end

  // read-modify-write sum
  logic        sum_clk;
  logic [31:0] addend;

  assign addend = sum_use_acc ? {{11{acc[20]}}, acc} : {{15{dot[16]}}, dot};

  lgu_clock_gate sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n)
      sum <= '0;
    else
      sum <= read_data + addend;
  end

  // result of the last update
  logic result_clk;

  lgu_clock_gate result_gate (
    .clk       (clk),
    .enable    (result_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n)
      result <= '0;
    else
      result <= sum;
  end

endmodule
