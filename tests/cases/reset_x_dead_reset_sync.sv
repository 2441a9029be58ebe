// Reset synchronizer whose synchronous reset never asserts

module ldc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_gate_n,
  output logic reset_n
);

  logic gate_stage_n;

  // Gate the ports only
  always_ff @(posedge clk) begin
    gate_stage_n <= reset_in_n;
  end

  assign reset_gate_n = scan_mode ? reset_in_n : gate_stage_n;
  assign reset_n = 1'b1;

endmodule
