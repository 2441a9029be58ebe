// Drive update

module ldc_drive_update #(
  parameter int LANES = 12,
  parameter int LANE_BITS = $clog2(LANES + 1),
  parameter int DRIVE_BEATS = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   reset_gate_n,
  input  logic [15:0]            step,
  input  logic [15:0]            code_max,
  input  logic                   group_finish,
  input  logic                   tag_write_set,
  input  logic                   tag_last_update,
  input  logic                   tag_prediction,
  input  logic                   tag_frame_end,
  input  logic [1:0]             tag_bank,
  input  logic [7:0]             tag_address,
  input  logic                   tag_offset,
  input  logic [LANE_BITS-1:0]   tag_zones,
  input  logic                   sums_valid,
  input  logic [LANES-1:0][15:0] predicted,
  input  logic [LANES-1:0][15:0] old_codes,
  output logic                   target_read_enable,
  output logic [1:0]             target_read_bank,
  output logic [7:0]             target_read_address,
  input  logic [127:0]           target_read_data,
  output logic                   code_write_enable,
  output logic                   code_write_set,
  output logic [1:0]             code_write_bank,
  output logic [7:0]             code_write_address,
  output logic [127:0]           code_write_data,
  output logic                   predicted_valid,
  output logic [15:0]            predicted_value,
  output logic                   predicted_last,
  output logic                   drive_valid,
  input  logic                   drive_ready,
  output logic [31:0]            drive_data,
  output logic                   drive_beat_sent,
  output logic                   update_done
);

  logic                 group_write_set;
  logic                 group_last_update;
  logic                 group_prediction;
  logic                 group_frame_end;
  logic [1:0]           group_bank;
  logic [7:0]           group_address;
  logic                 group_offset;
  logic [LANE_BITS-1:0] group_zones;

  logic         target_returning;
  logic         target_first;
  logic [127:0] target_word;

  logic                       walk_active;
  (* keep *) logic            walk_shift;
  logic [LANE_BITS-1:0]       walk_lane;
  logic [2:0]                 head_slot;
  logic [LANES-1:0][15:0]     predicted_queue;
  logic                       walk_inside;
  logic                       walk_last;
  logic                       target_fetch;

  logic                 error_valid;
  logic                 error_last;
  logic [LANE_BITS-1:0] error_lane;
  logic signed [16:0]   error;

  logic [15:0][32:0]    partial_products;
  logic [32:0]          reduced_sum;
  logic [32:0]          reduced_carry;
  logic                 scaled_valid;
  logic                 scaled_last;
  logic [LANE_BITS-1:0] scaled_lane;
  logic [32:0]          scaled_sum;
  logic [32:0]          scaled_carry;
  // Bits 11:0 of the product are the fraction that the shift drops
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]          scaled_product;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 correction_valid;
  logic                 correction_last;
  logic signed [20:0]   correction;
  logic [15:0]          old_code;

  logic                 total_valid;
  logic                 total_last;
  logic signed [21:0]   total;
  logic [15:0]          new_code;

  logic [2:0]  write_slot;
  logic [7:0]  write_address;
  logic        write_word;
  logic        drive_half;
  logic [15:0] drive_low;
  logic        drive_push;
  logic [31:0] drive_beat;

  // Take the tag of the group that ends
  always_ff @(posedge clk) begin
    if (group_finish) begin
      group_write_set <= tag_write_set;
      group_last_update <= tag_last_update;
      group_prediction <= tag_prediction;
      group_frame_end <= tag_frame_end;
      group_bank <= tag_bank;
      group_address <= tag_address;
      group_offset <= tag_offset;
      group_zones <= tag_zones;
    end
  end

  // Read the first target word while the lanes finish
  // Later words are read three lanes ahead of the walk, so each arrives in
  // the cycle that the walk reaches its first zone.
  assign target_fetch = walk_active && !group_prediction && (head_slot == 3'd5)
                     && (walk_lane + LANE_BITS'(3) < group_zones);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      target_read_enable <= 1'b0;
      target_returning <= 1'b0;
    end else begin
      target_read_enable <= (group_finish && !tag_prediction) || target_fetch;
      target_returning <= target_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (group_finish) begin
      target_read_bank <= tag_bank;
      target_read_address <= tag_address;
      target_first <= 1'b1;
    end else if (target_fetch) begin
      target_read_address <= target_read_address + 8'd1;
      target_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (target_returning) begin
      target_word <= (target_first && group_offset) ? {64'b0, target_read_data[127:64]} : target_read_data;
    end else if (walk_shift) begin
      target_word <= {16'b0, target_word[127:16]};
    end
  end

  // Walk the lanes one a cycle from the captured sums
  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= 1'b0;
    end else if (sums_valid) begin
      walk_active <= 1'b1;
    end else if (walk_lane == LANE_BITS'(LANES - 1)) begin
      walk_active <= 1'b0;
    end
  end

  // Keep a copy of the walk flag for the target word
  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_shift <= 1'b0;
    end else if (sums_valid) begin
      walk_shift <= 1'b1;
    end else if (walk_lane == LANE_BITS'(LANES - 1)) begin
      walk_shift <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      walk_lane <= '0;
      head_slot <= {group_offset, 2'b00};
    end else if (walk_active) begin
      walk_lane <= walk_lane + 1'b1;
      head_slot <= head_slot + 3'd1;
    end
  end

  // Shift the sums on every cycle after the capture, since none is kept
  always_ff @(posedge clk) begin
    if (sums_valid) begin
      predicted_queue <= predicted;
    end else begin
      predicted_queue <= {16'b0, predicted_queue[LANES-1:1]};
    end
  end

  assign walk_inside = walk_active && (walk_lane < group_zones);
  assign walk_last = (walk_lane == group_zones - 1'b1);

  // Send the predictions of the prediction pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      predicted_valid <= 1'b0;
      predicted_last <= 1'b0;
    end else begin
      predicted_valid <= walk_inside && group_prediction;
      predicted_last <= walk_inside && group_prediction && group_frame_end && walk_last;
    end
  end

  always_ff @(posedge clk) begin
    predicted_value <= predicted_queue[0];
  end

  // Subtract the prediction from the target
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= walk_inside && !group_prediction;
    end
  end

  always_ff @(posedge clk) begin
    error <= signed'({1'b0, target_word[15:0]}) - signed'({1'b0, predicted_queue[0]});
    error_last <= walk_last;
    error_lane <= walk_lane;
  end

  // Scale the error by the step in two stages
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : partial
    assign partial_products[bit_index] = {{16{error[16]}}, error} << bit_index
                                       & {33{step[bit_index]}};
  end

  ldc_compressor_tree #(
    .ROWS(16),
    .WIDTH(33)
  ) u_tree (
    .rows(partial_products),
    .sum(reduced_sum),
    .carry(reduced_carry)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_sum <= reduced_sum;
    scaled_carry <= reduced_carry;
    scaled_last <= error_last;
    scaled_lane <= error_lane;
  end

  assign scaled_product = scaled_sum + scaled_carry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    correction <= signed'(scaled_product[32:12]);
    correction_last <= scaled_last;
    old_code <= old_codes[scaled_lane];
  end

  // Add the correction to the old code
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= correction_valid;
    end
  end

  always_ff @(posedge clk) begin
    total <= signed'({6'b0, old_code}) + 22'(correction);
    total_last <= correction_last;
  end

  // Clamp to 0 and CODE_MAX
  always_comb begin
    if (total < 0) begin
      new_code = '0;
    end else if (total > signed'({6'b0, code_max})) begin
      new_code = code_max;
    end else begin
      new_code = total[15:0];
    end
  end

  // Pack the codes into their word and write it when it is complete
  // At 12 lanes a group that starts in the middle of a word finds the
  // previous group's codes in the low half of the word register, so the word
  // is written whole.
  assign write_word = total_valid && ((write_slot == 3'd7) || total_last);

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      write_slot <= {group_offset, 2'b00};
    end else if (total_valid) begin
      write_slot <= write_slot + 3'd1;
    end
  end

  // Place each code by a constant slot index, because Yosys's Verilog of a
  // part-select written at a variable index reads wrongly in Verilator.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (total_valid && write_slot == 3'(slot)) begin
        code_write_data[16*slot +: 16] <= new_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_write_enable <= 1'b0;
    end else begin
      code_write_enable <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      write_address <= group_address;
    end else if (write_word) begin
      write_address <= write_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      code_write_set <= group_write_set;
      code_write_bank <= group_bank;
      code_write_address <= write_address;
    end
  end

  // Release the frame after the last write of the last update pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_done <= 1'b0;
    end else begin
      update_done <= total_valid && total_last && group_last_update && group_frame_end;
    end
  end

  // Pack two codes a beat for the drive stream
  assign drive_push = total_valid && group_last_update && (drive_half || (total_last && group_frame_end));
  assign drive_beat = drive_half ? {new_code, drive_low} : {16'b0, new_code};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drive_half <= 1'b0;
    end else if (total_valid && group_last_update) begin
      drive_half <= !drive_push;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid && !drive_half) begin
      drive_low <= new_code;
    end
  end

  ldc_stream_buffer #(
    .WIDTH(32),
    .DEPTH(DRIVE_BEATS)
  ) u_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .reset_gate_n(reset_gate_n),
    .push(drive_push),
    .push_data(drive_beat),
    .out_valid(drive_valid),
    .out_ready(drive_ready),
    .out_data(drive_data),
    .beat_sent(drive_beat_sent)
  );

endmodule
