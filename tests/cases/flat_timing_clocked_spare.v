module lgu_engine (clk, hclk, scan_en, d, q);
 input clk;
 input hclk;
 input scan_en;
 input d;
 output q;

 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire link4;
 wire link5;
 wire link6;
 wire link7;
 wire spare_1_tie_low;

 lgu_slice u_slice0 (.clk(clk),
    .scan_en(scan_en),
    .d(d),
    .q(link0));
 lgu_slice u_slice1 (.clk(clk),
    .scan_en(scan_en),
    .d(link0),
    .q(link1));
 lgu_slice u_slice2 (.clk(clk),
    .scan_en(scan_en),
    .d(link1),
    .q(link2));
 lgu_slice u_slice3 (.clk(clk),
    .scan_en(scan_en),
    .d(link2),
    .q(link3));
 lgu_slice u_slice4 (.clk(clk),
    .scan_en(scan_en),
    .d(link3),
    .q(link4));
 lgu_slice u_slice5 (.clk(clk),
    .scan_en(scan_en),
    .d(link4),
    .q(link5));
 lgu_slice u_slice6 (.clk(clk),
    .scan_en(scan_en),
    .d(link5),
    .q(link6));
 lgu_slice u_slice7 (.clk(clk),
    .scan_en(scan_en),
    .d(link6),
    .q(link7));
 SDFHx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(link7),
    .SE(scan_en),
    .SI(link7),
    .QN(q));
 SDFHx1_ASAP7_75t_R spare_0_sdfh (.CLK(hclk),
    .D(d),
    .SI(d));
 SDFHx1_ASAP7_75t_R spare_1_sdfh (.CLK(spare_1_tie_low),
    .D(spare_1_tie_low),
    .SE(spare_1_tie_low),
    .SI(spare_1_tie_low));
 TIELOx1_ASAP7_75t_R spare_1_tielo (.L(spare_1_tie_low));
endmodule
