module lgu_slice (clk, scan_en, d, q);
 input clk;
 input scan_en;
 input d;
 output q;

 SDFHx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(d),
    .QN(q));
endmodule
