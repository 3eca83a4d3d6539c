module skipped_flop (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire low;
  wire gated_clk;
  wire q00;
  wire q01;
  wire q02;
  wire q10;
  wire q11;
  wire q12;

  TIELOx1_ASAP7_75t_L u_tie (.L(low));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L f00 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
  SDFHx1_ASAP7_75t_L f01 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(q00), .QN(q01));
  SDFHx1_ASAP7_75t_L f02 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(q01), .QN(q02));
  INVx2_ASAP7_75t_L scan_chain_0_tail (.A(q02), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L f10 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
  SDFHx1_ASAP7_75t_L f11 (.CLK(clk), .D(low), .SE(scan_en), .SI(q10), .QN(q11));
  SDFHx1_ASAP7_75t_L f12 (.CLK(clk), .D(low), .SE(scan_en), .SI(q10), .QN(q12));
  INVx2_ASAP7_75t_L scan_chain_1_tail (.A(q12), .Y(scan_out[1]));
endmodule
