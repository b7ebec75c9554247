module lgu_collector (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          reset_root,
  input  logic          block_done,
  input  logic [7:0]    ro_valid,
  output logic [7:0]    ro_ready,
  input  logic [2047:0] ro_data,
  output logic          res_valid,
  input  logic          res_ready,
  output logic [255:0]  res_data,
  output logic          credit_return
);

  logic core_reset;

  always_ff @(posedge clk)
    core_reset <= reset_root;

  // Slices fill their output registers 11 cycles after the block's last beat is used, so slice s
  // is taken 12 + s + (s mod 4) cycles after it.
  logic [20:1] delay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      delay <= '0;
      ro_ready <= '0;
    end else begin
      delay <= {delay[19:1], block_done};
      ro_ready <= {delay[20], delay[18], delay[16], delay[14], delay[16], delay[14], delay[12], delay[10]};
    end
  end

  // merge chain, column k takes slices k and k + 4 and passes its entry east at every edge
  logic [7:0]   take;
  logic [3:0]   column_valid;
  logic [255:0] column_data [4];

  assign take = ro_valid & ro_ready;

  for (genvar column = 0; column < 4; column++) begin : merge
    logic         column_reset;
    logic         load;
    logic         column_clk;
    logic [255:0] value;
    logic [255:0] west_data;
    logic         west_valid;

    if (column == 0) begin : west_end
      assign west_data = '0;
      assign west_valid = 1'b0;
    end else begin : chain
      assign west_data = column_data[column - 1];
      assign west_valid = column_valid[column - 1];
    end

    // each column has its own copy of the reset stage, next to its registers
    always_ff @(posedge clk)
      column_reset <= reset_root;

    assign load = take[column] || take[column + 4] || west_valid;

    lgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .reset     (column_reset),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge clk) begin
      if (column_reset)
        column_valid[column] <= 1'b0;
      else
        column_valid[column] <= load;
    end

    always_ff @(posedge column_clk) begin
      if (column_reset)
        value <= '0;
      else if (take[column])
        value <= ro_data[256 * column +: 256];
      else if (take[column + 4])
        value <= ro_data[256 * (column + 4) +: 256];
      else
        value <= west_data;
    end

    assign column_data[column] = value;
  end

  // result buffer, seven entries behind the output register
  logic         push;
  logic         pop;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic [255:0] entries [7];

  assign push = column_valid[3];
  assign pop = count != 3'd0 && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer <= (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  for (genvar index = 0; index < 7; index++) begin : entry
    logic         entry_clk;
    logic [255:0] value;

    lgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == index),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_reset)
        value <= '0;
      else
        value <= column_data[3];
    end

    assign entries[index] = value;
  end

  // output register
  logic         output_clk;
  logic [255:0] head;

  always_comb begin
    case (read_pointer)
      3'd0: head = entries[0];
      3'd1: head = entries[1];
      3'd2: head = entries[2];
      3'd3: head = entries[3];
      3'd4: head = entries[4];
      3'd5: head = entries[5];
      default: head = entries[6];
    endcase
  end

  lgu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (core_reset)
      res_data <= '0;
    else
      res_data <= head;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      res_valid <= 1'b0;
    else
      res_valid <= pop || (res_valid && !res_ready);
  end

  // credit return, the capture register and two stages
  logic [1:0] credit_delay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_delay <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_delay <= {credit_delay[0], res_valid && res_ready};
      credit_return <= credit_delay[1];
    end
  end

endmodule
