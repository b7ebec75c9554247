module lgu_slice (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;

 INVx1_ASAP7_75t_SL u_first (.A(a),
    .Y(n1));
 NAND2x9_OTHERKIT u_second (.A(n1),
    .B(clk),
    .Y(y));
endmodule
