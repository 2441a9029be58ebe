// Prediction output

module ldc_pred_output #(
  parameter int PRED_BEATS = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_gate_n,
  input  logic        predicted_valid,
  input  logic [15:0] predicted_value,
  input  logic        predicted_last,
  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [63:0] pred_data,
  output logic        beat_sent,
  output logic        frame_done
);

  logic [1:0]  position;
  logic [47:0] partial;
  logic [63:0] beat;
  logic        push;

  // Pack four values a beat, padding the frame's last beat with zeros
  assign beat = {16'b0, partial} | ({48'b0, predicted_value} << (16 * position));
  assign push = predicted_valid && ((position == 2'd3) || predicted_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
      partial <= '0;
    end else if (push) begin
      position <= '0;
      partial <= '0;
    end else if (predicted_valid) begin
      position <= position + 2'd1;
      partial <= beat[47:0];
    end
  end

  // Signal the frame's last beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= push && predicted_last;
    end
  end

  ldc_stream_buffer #(
    .WIDTH(64),
    .DEPTH(PRED_BEATS)
  ) u_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .reset_gate_n(reset_gate_n),
    .push(push),
    .push_data(beat),
    .out_valid(pred_valid),
    .out_ready(pred_ready),
    .out_data(pred_data),
    .beat_sent(beat_sent)
  );

endmodule
