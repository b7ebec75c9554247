module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [64];

  // read register, holds while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= words[raddr_in];
  end

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in)
      words[waddr_in] <= (wdata_in & wmask_in) | (words[waddr_in] & ~wmask_in);
  end

endmodule
