module lgu_input_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [1:0]       pop,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] second,
  output logic [2:0]       count
);

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [WIDTH-1:0] entries [4];
  logic [2:0]       count_next;

  assign count_next = count + {2'b00, push} - {1'b0, pop};
  assign head = entries[read_pointer];
  assign second = entries[read_pointer + 2'd1];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + pop;
      count <= count_next;
    end
  end

  // entries
  for (genvar index = 0; index < 4; index++) begin : entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    lgu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == index),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset)
        value <= '0;
      else
        value <= push_data;
    end

    assign entries[index] = value;
  end

endmodule
