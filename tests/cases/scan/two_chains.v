// Two scan chains for testing the shift simulation

module scan_pair (clk_core, clk_pix, rst_core_n, scan_en, scan_mode, scan_in, scan_out, data_in, data_out);
  input clk_core;
  input clk_pix;
  input rst_core_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire gated_clock;
  wire [3:0] core_q;
  wire [2:0] pix_q;
  wire core_tail;
  wire tie_low;

  TIELOx1_ASAP7_75t_L tie (.L(tie_low));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_core), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clock));

  SDFHx1_ASAP7_75t_L core_0 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(core_q[0]));
  SDFHx2_ASAP7_75t_R core_1 (.CLK(gated_clock), .D(core_q[0]), .SE(scan_en), .SI(core_q[0]), .QN(core_q[1]));
  SDFHx3_ASAP7_75t_SL core_2 (.CLK(gated_clock), .D(core_q[1]), .SE(scan_en), .SI(core_q[1]), .QN(core_q[2]));
  SDFHx4_ASAP7_75t_L core_3 (.CLK(clk_core), .D(core_q[2]), .SE(scan_en), .SI(core_q[2]), .QN(core_q[3]));
  BUFx2_ASAP7_75t_R core_out (.A(core_q[3]), .Y(core_tail));
  assign scan_out[0] = core_tail;

  SDFHx1_ASAP7_75t_R pix_0 (.CLK(clk_pix), .D(core_q[3]), .SE(scan_en), .SI(scan_in[1]), .QN(pix_q[0]));
  SDFHx1_ASAP7_75t_R pix_1 (.CLK(clk_pix), .D(pix_q[0]), .SE(scan_en), .SI(pix_q[0]), .QN(pix_q[1]));
  SDFHx1_ASAP7_75t_R pix_2 (.CLK(clk_pix), .D(pix_q[1]), .SE(scan_en), .SI(pix_q[1]), .QN(pix_q[2]));
  assign scan_out[1] = pix_q[2];
  assign data_out = pix_q[2];
endmodule
