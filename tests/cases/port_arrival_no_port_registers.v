module lgu_engine (clk, hclk, d, q);
 input clk;
 input hclk;
 input d;
 output q;

 wire low;

 BUFx2_ASAP7_75t_R u_buffer (.A(d),
    .Y(q));
 TIELOx1_ASAP7_75t_R u_tie (.L(low));
 DFFHQNx1_ASAP7_75t_R u_core_flop (.CLK(clk),
    .D(low));
 DFFHQNx1_ASAP7_75t_R u_fabric_flop (.CLK(hclk),
    .D(low));
endmodule
