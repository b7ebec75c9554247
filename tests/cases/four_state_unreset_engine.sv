module lgu_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [255:0] wgt_data,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [63:0]  act_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // the ready register has no reset and only ever holds its own value
  always_ff @(posedge clk)
    wgt_ready <= wgt_ready;

  assign act_ready = 1'b0;
  assign res_valid = 1'b0;
  assign res_data  = '0;
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;
  assign hrdata    = '0;
  assign scan_out  = '0;

endmodule
