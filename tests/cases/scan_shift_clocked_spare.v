module lgu_engine (clk, rst_n, wgt_valid, wgt_ready, wgt_data, act_valid, act_ready, act_data, res_valid,
    res_ready, res_data, hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hmastlock,
    hwdata, hready, hreadyout, hresp, hrdata, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input wgt_valid;
 output wgt_ready;
 input [255:0] wgt_data;
 input act_valid;
 output act_ready;
 input [63:0] act_data;
 output res_valid;
 input res_ready;
 output [255:0] res_data;
 input hclk;
 input hresetn;
 input hsel;
 input [7:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [2:0] hburst;
 input [3:0] hprot;
 input hmastlock;
 input [31:0] hwdata;
 input hready;
 output hreadyout;
 output hresp;
 output [31:0] hrdata;
 input scan_en;
 input test_mode;
 input [39:0] scan_in;
 output [39:0] scan_out;

 wire spare_0_tie_low;
 wire spare_1_tie_low;

 SDFHx1_ASAP7_75t_R chain_0 (.CLK(clk), .D(scan_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain_1 (.CLK(clk), .D(scan_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain_2 (.CLK(clk), .D(scan_in[2]), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain_3 (.CLK(clk), .D(scan_in[3]), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain_4 (.CLK(clk), .D(scan_in[4]), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain_5 (.CLK(clk), .D(scan_in[5]), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain_6 (.CLK(clk), .D(scan_in[6]), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain_7 (.CLK(clk), .D(scan_in[7]), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R chain_8 (.CLK(clk), .D(scan_in[8]), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R chain_9 (.CLK(clk), .D(scan_in[9]), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R chain_10 (.CLK(clk), .D(scan_in[10]), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R chain_11 (.CLK(clk), .D(scan_in[11]), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R chain_12 (.CLK(clk), .D(scan_in[12]), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R chain_13 (.CLK(clk), .D(scan_in[13]), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R chain_14 (.CLK(clk), .D(scan_in[14]), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R chain_15 (.CLK(clk), .D(scan_in[15]), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
 SDFHx1_ASAP7_75t_R chain_16 (.CLK(clk), .D(scan_in[16]), .SE(scan_en), .SI(scan_in[16]), .QN(scan_out[16]));
 SDFHx1_ASAP7_75t_R chain_17 (.CLK(clk), .D(scan_in[17]), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
 SDFHx1_ASAP7_75t_R chain_18 (.CLK(clk), .D(scan_in[18]), .SE(scan_en), .SI(scan_in[18]), .QN(scan_out[18]));
 SDFHx1_ASAP7_75t_R chain_19 (.CLK(clk), .D(scan_in[19]), .SE(scan_en), .SI(scan_in[19]), .QN(scan_out[19]));
 SDFHx1_ASAP7_75t_R chain_20 (.CLK(clk), .D(scan_in[20]), .SE(scan_en), .SI(scan_in[20]), .QN(scan_out[20]));
 SDFHx1_ASAP7_75t_R chain_21 (.CLK(clk), .D(scan_in[21]), .SE(scan_en), .SI(scan_in[21]), .QN(scan_out[21]));
 SDFHx1_ASAP7_75t_R chain_22 (.CLK(clk), .D(scan_in[22]), .SE(scan_en), .SI(scan_in[22]), .QN(scan_out[22]));
 SDFHx1_ASAP7_75t_R chain_23 (.CLK(clk), .D(scan_in[23]), .SE(scan_en), .SI(scan_in[23]), .QN(scan_out[23]));
 SDFHx1_ASAP7_75t_R chain_24 (.CLK(clk), .D(scan_in[24]), .SE(scan_en), .SI(scan_in[24]), .QN(scan_out[24]));
 SDFHx1_ASAP7_75t_R chain_25 (.CLK(clk), .D(scan_in[25]), .SE(scan_en), .SI(scan_in[25]), .QN(scan_out[25]));
 SDFHx1_ASAP7_75t_R chain_26 (.CLK(clk), .D(scan_in[26]), .SE(scan_en), .SI(scan_in[26]), .QN(scan_out[26]));
 SDFHx1_ASAP7_75t_R chain_27 (.CLK(clk), .D(scan_in[27]), .SE(scan_en), .SI(scan_in[27]), .QN(scan_out[27]));
 SDFHx1_ASAP7_75t_R chain_28 (.CLK(clk), .D(scan_in[28]), .SE(scan_en), .SI(scan_in[28]), .QN(scan_out[28]));
 SDFHx1_ASAP7_75t_R chain_29 (.CLK(clk), .D(scan_in[29]), .SE(scan_en), .SI(scan_in[29]), .QN(scan_out[29]));
 SDFHx1_ASAP7_75t_R chain_30 (.CLK(clk), .D(scan_in[30]), .SE(scan_en), .SI(scan_in[30]), .QN(scan_out[30]));
 SDFHx1_ASAP7_75t_R chain_31 (.CLK(clk), .D(scan_in[31]), .SE(scan_en), .SI(scan_in[31]), .QN(scan_out[31]));
 SDFHx1_ASAP7_75t_R chain_32 (.CLK(clk), .D(scan_in[32]), .SE(scan_en), .SI(scan_in[32]), .QN(scan_out[32]));
 SDFHx1_ASAP7_75t_R chain_33 (.CLK(clk), .D(scan_in[33]), .SE(scan_en), .SI(scan_in[33]), .QN(scan_out[33]));
 SDFHx1_ASAP7_75t_R chain_34 (.CLK(clk), .D(scan_in[34]), .SE(scan_en), .SI(scan_in[34]), .QN(scan_out[34]));
 SDFHx1_ASAP7_75t_R chain_35 (.CLK(clk), .D(scan_in[35]), .SE(scan_en), .SI(scan_in[35]), .QN(scan_out[35]));
 SDFHx1_ASAP7_75t_R chain_36 (.CLK(clk), .D(scan_in[36]), .SE(scan_en), .SI(scan_in[36]), .QN(scan_out[36]));
 SDFHx1_ASAP7_75t_R chain_37 (.CLK(clk), .D(scan_in[37]), .SE(scan_en), .SI(scan_in[37]), .QN(scan_out[37]));
 SDFHx1_ASAP7_75t_R chain_38 (.CLK(clk), .D(scan_in[38]), .SE(scan_en), .SI(scan_in[38]), .QN(scan_out[38]));
 SDFHx1_ASAP7_75t_R chain_39 (.CLK(hclk), .D(scan_in[39]), .SE(scan_en), .SI(scan_in[39]), .QN(scan_out[39]));
 SDFHx1_ASAP7_75t_R spare_0_sdfh (.CLK(hclk),
    .D(spare_0_tie_low),
    .SE(spare_0_tie_low),
    .SI(spare_0_tie_low));
 TIELOx1_ASAP7_75t_R spare_0_tielo (.L(spare_0_tie_low));
 SDFHx1_ASAP7_75t_R spare_1_sdfh (.CLK(spare_1_tie_low),
    .D(spare_1_tie_low),
    .SE(spare_1_tie_low),
    .SI(spare_1_tie_low));
 TIELOx1_ASAP7_75t_R spare_1_tielo (.L(spare_1_tie_low));
 SDFHx1_ASAP7_75t_R spare_2_sdfh (.CLK(),
    .D(spare_1_tie_low),
    .SE(spare_1_tie_low),
    .SI(spare_1_tie_low));
endmodule
