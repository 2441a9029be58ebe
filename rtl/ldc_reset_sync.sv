// Reset synchronizer

module ldc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_gate_n,
  output logic reset_n
);

  logic first_held;
  logic gate_stage_n;
  logic delay_stage_n;
  logic reset_stage_n;

  // Assert asynchronously, release on the second edge
  // The cells have only QN, so the first stage is cleared (QN high) and the
  // second is set (QN low) while reset_in_n is low. After release the first
  // stage clocks in a 1 (QN low) and the second then clocks in its inverse.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_in_n),
    .SETN(1'b1),
    .QN(first_held)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_held),
    .RESETN(1'b1),
    .SETN(reset_in_n),
    .QN(gate_stage_n)
  );

  // Delay into the synchronous reset
  always_ff @(posedge clk) begin
    delay_stage_n <= gate_stage_n;
    reset_stage_n <= delay_stage_n;
  end

  // Bypass in scan mode
  assign reset_gate_n = scan_mode ? reset_in_n : gate_stage_n;
  assign reset_n = scan_mode ? reset_in_n : reset_stage_n;

endmodule
