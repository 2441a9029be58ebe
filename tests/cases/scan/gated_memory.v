// One scan chain and a gated memory clock for testing the shift simulation

module scan_memory (clk_core, rst_core_n, scan_en, scan_mode, scan_in, scan_out, enable, address, read_data);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input scan_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input enable;
  input [7:0] address;
  output [63:0] read_data;
  wire scan_enable;
  wire memory_clock;
  wire memory_clock_leaf;
  wire [2:0] chain_q;

  BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable));
  ICGx1_ASAP7_75t_R \u_memory.u_clock_gate.u_cell  (.CLK(clk_core), .ENA(enable), .SE(scan_enable), .GCLK(memory_clock));
  BUFx4_ASAP7_75t_R memory_clock_buffer (.A(memory_clock), .Y(memory_clock_leaf));
  fakeram_256x64 \u_memory.u_macro  (.clk(memory_clock_leaf), .ce_in(enable), .we_in(1'b0), .addr_in(address),
    .wd_in(64'b0), .rd_out(read_data));

  SDFHx1_ASAP7_75t_R flop_0 (.CLK(clk_core), .D(enable), .SE(scan_enable), .SI(scan_in[0]), .QN(chain_q[0]));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(clk_core), .D(chain_q[0]), .SE(scan_enable), .SI(chain_q[0]), .QN(chain_q[1]));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(clk_core), .D(chain_q[1]), .SE(scan_enable), .SI(chain_q[1]), .QN(chain_q[2]));
  assign scan_out[0] = chain_q[2];
endmodule
