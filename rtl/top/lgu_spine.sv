module lgu_spine (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_root,
  input  logic [37:0]  control,
  input  logic [255:0] wt_data,
  output logic [3:0]   column_rst_n,
  output logic [147:0] column_control,
  output logic [255:0] slice_word
);

  // column reset stages, also the reset of the spine registers in each column
  always_ff @(posedge clk)
    column_rst_n <= {4{!reset_root}};

  // Words are regrouped by column, {slice k + 4, slice k} for column k, so that each trunk stage drops the column it has passed.
  logic [255:0] column_words;

  for (genvar column = 0; column < 4; column++) begin : regroup
    assign column_words[64 * column +: 32] = wt_data[32 * column +: 32];
    assign column_words[64 * column + 32 +: 32] = wt_data[32 * (column + 4) +: 32];
  end

  // trunk, one stage at each column
  // The beat bit of the last stage gates nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0]  trunk_control [4];
  logic [37:0]  column0_control [3];
  logic [37:0]  column1_control [2];
  logic [37:0]  column2_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] trunk_words_0;
  logic [191:0] trunk_words_1;
  logic [127:0] trunk_words_2;
  logic [63:0]  trunk_words_3;

  lgu_spine_stage #(
    .DATA_WIDTH (256)
  ) u_trunk_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[0]),
    .load        (control[0]),
    .control_in  (control),
    .data_in     (column_words),
    .control_out (trunk_control[0]),
    .data_out    (trunk_words_0)
  );

  lgu_spine_stage #(
    .DATA_WIDTH (192)
  ) u_trunk_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[1]),
    .load        (trunk_control[0][0]),
    .control_in  (trunk_control[0]),
    .data_in     (trunk_words_0[255:64]),
    .control_out (trunk_control[1]),
    .data_out    (trunk_words_1)
  );

  lgu_spine_stage #(
    .DATA_WIDTH (128)
  ) u_trunk_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[2]),
    .load        (trunk_control[1][0]),
    .control_in  (trunk_control[1]),
    .data_in     (trunk_words_1[191:64]),
    .control_out (trunk_control[2]),
    .data_out    (trunk_words_2)
  );

  lgu_spine_stage #(
    .DATA_WIDTH (64)
  ) u_trunk_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[3]),
    .load        (trunk_control[2][0]),
    .control_in  (trunk_control[2]),
    .data_in     (trunk_words_2[127:64]),
    .control_out (trunk_control[3]),
    .data_out    (trunk_words_3)
  );

  // column 0 taps stage 1 and adds three stages
  logic [63:0] column0_words [3];

  lgu_spine_stage u_column0_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[0]),
    .load        (trunk_control[0][0]),
    .control_in  (trunk_control[0]),
    .data_in     (trunk_words_0[63:0]),
    .control_out (column0_control[0]),
    .data_out    (column0_words[0])
  );

  lgu_spine_stage u_column0_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[0]),
    .load        (column0_control[0][0]),
    .control_in  (column0_control[0]),
    .data_in     (column0_words[0]),
    .control_out (column0_control[1]),
    .data_out    (column0_words[1])
  );

  lgu_spine_stage u_column0_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[0]),
    .load        (column0_control[1][0]),
    .control_in  (column0_control[1]),
    .data_in     (column0_words[1]),
    .control_out (column0_control[2]),
    .data_out    (column0_words[2])
  );

  // column 1 taps stage 2 and adds two stages
  logic [63:0] column1_words [2];

  lgu_spine_stage u_column1_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[1]),
    .load        (trunk_control[1][0]),
    .control_in  (trunk_control[1]),
    .data_in     (trunk_words_1[63:0]),
    .control_out (column1_control[0]),
    .data_out    (column1_words[0])
  );

  lgu_spine_stage u_column1_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[1]),
    .load        (column1_control[0][0]),
    .control_in  (column1_control[0]),
    .data_in     (column1_words[0]),
    .control_out (column1_control[1]),
    .data_out    (column1_words[1])
  );

  // column 2 taps stage 3 and adds one stage
  logic [63:0] column2_words;

  lgu_spine_stage u_column2_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (!column_rst_n[2]),
    .load        (trunk_control[2][0]),
    .control_in  (trunk_control[2]),
    .data_in     (trunk_words_2[63:0]),
    .control_out (column2_control),
    .data_out    (column2_words)
  );

  // slice pins
  assign column_control = {trunk_control[3][37:1], column2_control[37:1], column1_control[1][37:1], column0_control[2][37:1]};

  assign slice_word = {
    trunk_words_3[63:32], column2_words[63:32], column1_words[1][63:32], column0_words[2][63:32],
    trunk_words_3[31:0], column2_words[31:0], column1_words[1][31:0], column0_words[2][31:0]
  };

endmodule
