module lgu_psum_store #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 read_enable,
  input  logic                 read_bank,
  input  logic [5:0]           read_address,
  input  logic                 capture,
  input  logic                 clear,
  output logic [32*LANES-1:0]  read_data,
  input  logic                 write_enable,
  input  logic                 write_bank,
  input  logic [5:0]           write_address,
  input  logic [32*LANES-1:0]  write_data
);

  localparam int COLUMNS = LANES / 2;

  logic reset;
  logic [1:0] bank_read;
  logic [1:0] bank_write;

  assign reset = !rst_n;
  assign bank_read[0] = read_enable & !read_bank;
  assign bank_read[1] = read_enable & read_bank;
  assign bank_write[0] = write_enable & !write_bank;
  assign bank_write[1] = write_enable & write_bank;

  for (genvar column = 0; column < COLUMNS; column++) begin : store_column
    logic [63:0] bank_data [2];
    logic        bank_select;
    logic        capture_clk;
    logic [63:0] column_data;

    for (genvar bank = 0; bank < 2; bank++) begin : store_bank
      lgu_sram_64x64 sram (
        .clk           (clk),
        .read_enable   (bank_read[bank]),
        .read_address  (read_address),
        .read_data     (bank_data[bank]),
        .write_enable  (bank_write[bank]),
        .write_address (write_address),
        .write_data    (write_data[64*column +: 64])
      );
    end

    // bank of the read in flight, one per column
    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_select <= 1'b0;
      else
        bank_select <= read_bank;
    end

    // read register, cleared for the first update of an entry
    lgu_clock_gate capture_gate (
      .clk       (clk),
      .enable    (capture),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (!rst_n || clear)
        column_data <= '0;
      else
        column_data <= bank_data[bank_select];
    end

    assign read_data[64*column +: 64] = column_data;
  end

endmodule
