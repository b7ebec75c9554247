module lgu_rank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_load,
  input  logic [31:0] a_word,
  input  logic        step,
  input  logic        first,
  input  logic [2:0]  token,
  input  logic [15:0] x_pair,
  input  logic        read,
  output logic [63:0] rk_data
);

  logic reset;

  assign reset = !rst_n;

  // A word
  logic        a_clk;
  logic [31:0] a_weights;

  lgu_clock_gate a_gate (
    .clk       (clk),
    .enable    (a_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (!rst_n)
      a_weights <= '0;
    else
      a_weights <= a_word;
  end

  // held step for the second rank row
  logic        held_clk;
  logic [15:0] x_held;
  logic [2:0]  token_held;
  logic        first_held;
  logic        second_row;

  lgu_clock_gate held_gate (
    .clk       (clk),
    .enable    (step),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      x_held <= '0;
      token_held <= '0;
      first_held <= 1'b0;
    end else begin
      x_held <= x_pair;
      token_held <= token;
      first_held <= first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_row <= 1'b0;
    else
      second_row <= step;
  end

  // products, row 2s in the step, row 2s+1 in the cycle after
  logic [15:0]        weight_pair;
  logic [15:0]        x_operand;
  logic signed [7:0]  weight_low;
  logic signed [7:0]  weight_high;
  logic signed [7:0]  x_low;
  logic signed [7:0]  x_high;
  logic               product_clk;
  logic signed [15:0] product_low;
  logic signed [15:0] product_high;
  logic               product_valid;
  logic [3:0]         product_index;
  logic               product_first;

  assign weight_pair = second_row ? a_weights[31:16] : a_weights[15:0];
  assign x_operand = second_row ? x_held : x_pair;
  assign weight_low = weight_pair[7:0];
  assign weight_high = weight_pair[15:8];
  assign x_low = x_operand[7:0];
  assign x_high = x_operand[15:8];

  lgu_clock_gate product_gate (
    .clk       (clk),
    .enable    (step | second_row),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      product_index <= '0;
      product_first <= 1'b0;
    end else begin
      product_low <= weight_low * x_low;
      product_high <= weight_high * x_high;
      product_index <= second_row ? {token_held, 1'b1} : {token, 1'b0};
      product_first <= second_row ? first_held : first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= step | second_row;
  end

  // dot product
  logic               dot_clk;
  logic signed [16:0] dot;
  logic               dot_valid;
  logic [3:0]         dot_index;
  logic               dot_first;

  lgu_clock_gate dot_gate (
    .clk       (clk),
    .enable    (product_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    if (!rst_n) begin
      dot <= '0;
      dot_index <= '0;
      dot_first <= 1'b0;
    end else begin
      dot <= product_low + product_high;
      dot_index <= product_index;
      dot_first <= product_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dot_valid <= 1'b0;
    else
      dot_valid <= product_valid;
  end

  // rank sums, index {token, row}
  logic [31:0] sums [16];
  logic [31:0] sum_start;
  logic [31:0] sum_next;

  assign sum_start = dot_first ? 32'd0 : sums[dot_index];
  assign sum_next = sum_start + {{15{dot[16]}}, dot};

  for (genvar index = 0; index < 16; index++) begin : sum_entry
    logic        sum_clk;
    logic [31:0] value;

    lgu_clock_gate sum_gate (
      .clk       (clk),
      .enable    (dot_valid && dot_index == index),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (!rst_n)
        value <= '0;
      else
        value <= sum_next;
    end

    assign sums[index] = value;
  end

  // rank read
  logic read_clk;

  lgu_clock_gate read_gate (
    .clk       (clk),
    .enable    (read),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n)
      rk_data <= '0;
    else
      rk_data <= {sums[{token, 1'b1}], sums[{token, 1'b0}]};
  end

endmodule
