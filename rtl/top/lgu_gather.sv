module lgu_gather (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_root,
  input  logic         last_base,
  output logic         gather_end,
  output logic         rank_read,
  output logic [2:0]   rank_token,
  input  logic [511:0] rk_data,
  input  logic [7:0]   token_enable,
  input  logic [39:0]  token_shift,
  input  logic [2:0]   q_token,
  input  logic [2:0]   q_pair,
  output logic [15:0]  q_data
);

  logic core_reset;

  always_ff @(posedge clk)
    core_reset <= reset_root;

  // schedule, count c + n in the cycle n after the last base step
  logic       gathering;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gathering <= 1'b0;
      count <= '0;
    end else if (last_base) begin
      gathering <= 1'b1;
      count <= 5'd1;
    end else if (gathering) begin
      count <= count + 5'd1;
      if (count == 5'd31)
        gathering <= 1'b0;
    end
  end

  assign gather_end = gathering && count == 5'd31;

  // rank reads of tokens 0 to 7 in cycles 1, 3, ..., 15
  assign rank_read = gathering && count[0] && count <= 5'd15;
  assign rank_token = count[3:1];

  // Each answer is sampled twice, in cycles 8 + 2t and 9 + 2t, taking rank row 2s and then 2s+1.
  logic       sample;
  logic [2:0] sample_token;

  assign sample = gathering && count >= 5'd8 && count <= 5'd23;
  assign sample_token = {!count[3], count[2:1]};

  // return stages
  logic       return_valid [2];
  logic [2:0] return_token [2];
  logic       return_parity [2];
  logic       return_enable;
  logic       return_clk [2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_valid[0] <= 1'b0;
      return_token[0] <= '0;
      return_parity[0] <= 1'b0;
      return_valid[1] <= 1'b0;
      return_token[1] <= '0;
      return_parity[1] <= 1'b0;
      return_enable <= 1'b0;
    end else begin
      return_valid[0] <= sample;
      return_token[0] <= sample_token;
      return_parity[0] <= count[0];
      return_valid[1] <= return_valid[0];
      return_token[1] <= return_token[0];
      return_parity[1] <= return_parity[0];
      return_enable <= token_enable[return_token[0]];
    end
  end

  lgu_clock_gate u_return_gate_0 (
    .clk       (clk),
    .enable    (sample),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (return_clk[0])
  );

  lgu_clock_gate u_return_gate_1 (
    .clk       (clk),
    .enable    (return_valid[0]),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (return_clk[1])
  );

  // requantization, first stage: w = 2z >>> shift, kept as its low nine bits and two range flags
  // The second return stage already shifts by the whole bytes of the shift, so that this stage
  // shifts by at most seven.
  logic       scaled_valid;
  logic [2:0] scaled_token;
  logic       scaled_parity;
  logic       scaled_enable;
  logic [4:0] return_shift;
  logic [8:0] scaled_low [8];
  logic [7:0] scaled_high;
  logic [7:0] scaled_under;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scaled_valid <= 1'b0;
      scaled_token <= '0;
      scaled_parity <= 1'b0;
      scaled_enable <= 1'b0;
    end else begin
      scaled_valid <= return_valid[1];
      scaled_token <= return_token[1];
      scaled_parity <= return_parity[1];
      scaled_enable <= return_enable;
    end
  end

  assign return_shift = token_shift[5 * return_token[0] +: 5];

  // Each slice's sums have their own copy of the reset stage, because they lie along the spine
  // next to the slice that answers.
  for (genvar slice = 0; slice < 8; slice++) begin : scale
    logic               lane_reset;
    logic [31:0]        sums;
    logic signed [32:0] doubled;
    logic signed [32:0] byte_shifted;
    logic signed [32:0] byte_shifted_sums;
    logic [2:0]         bit_shift;
    logic signed [32:0] scaled;

    always_ff @(posedge clk)
      lane_reset <= reset_root;

    always_ff @(posedge return_clk[0]) begin
      if (lane_reset)
        sums <= '0;
      else if (count[0])
        sums <= rk_data[64 * slice + 32 +: 32];
      else
        sums <= rk_data[64 * slice +: 32];
    end

    assign doubled = $signed({sums, 1'b0});
    assign byte_shifted = doubled >>> {return_shift[4:3], 3'b000};

    always_ff @(posedge return_clk[1]) begin
      if (lane_reset)
        byte_shifted_sums <= '0;
      else
        byte_shifted_sums <= byte_shifted;
    end

    always_ff @(posedge clk) begin
      if (lane_reset)
        bit_shift <= '0;
      else
        bit_shift <= return_shift[2:0];
    end

    assign scaled = byte_shifted_sums >>> bit_shift;

    always_ff @(posedge clk) begin
      if (lane_reset) begin
        scaled_low[slice] <= '0;
        scaled_high[slice] <= 1'b0;
        scaled_under[slice] <= 1'b0;
      end else begin
        scaled_low[slice] <= scaled[8:0];
        scaled_high[slice] <= scaled > 33'sd254;
        scaled_under[slice] <= scaled < -33'sd257;
      end
    end
  end

  // second stage: round, saturate and store, zero for a disabled token
  logic [7:0] requantized [8];

  for (genvar slice = 0; slice < 8; slice++) begin : round
    logic [7:0] rounded;

    // (w + 1) >> 1, which cannot leave eight bits once both range flags are clear
    assign rounded = scaled_low[slice][8:1] + {7'd0, scaled_low[slice][0]};

    always_comb begin
      if (!scaled_enable)
        requantized[slice] = 8'h00;
      else if (scaled_high[slice])
        requantized[slice] = 8'h7F;
      else if (scaled_under[slice])
        requantized[slice] = 8'h80;
      else
        requantized[slice] = rounded;
    end
  end

  // byte store, row {token, parity} holds one byte from each slice
  logic [63:0] store [16];

  for (genvar row = 0; row < 16; row++) begin : store_row
    logic        row_clk;
    logic [63:0] value;

    lgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (scaled_valid && {scaled_token, scaled_parity} == row),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (core_reset)
        value <= '0;
      else
        value <= {requantized[7], requantized[6], requantized[5], requantized[4],
                  requantized[3], requantized[2], requantized[1], requantized[0]};
    end

    assign store[row] = value;
  end

  // rank rows 2j and 2j+1 come from slice j
  assign q_data = {store[{q_token, 1'b1}][8 * q_pair +: 8], store[{q_token, 1'b0}][8 * q_pair +: 8]};

endmodule
