module lgu_slice(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire held;
  SDFHx1_ASAP7_75t_R
    first_stage (
    .CLK(clk),
    .D(scan_in),
    .SE(scan_en),
    .SI(scan_in),
    .QN(held)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(held),
    .Y(scan_out)
  );
endmodule
