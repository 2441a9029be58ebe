// Statistics ingest

module ldc_stats_ingest (
  input  logic         clk_pix,
  input  logic         clk_core,
  input  logic         pix_reset_n,
  input  logic         pix_core_reset_n,
  input  logic         pix_reset_gate_n,
  input  logic         pix_core_reset_gate_n,
  input  logic         core_reset_n,
  input  logic         core_pix_reset_n,
  input  logic         test_enable,
  input  logic         stats_valid,
  output logic         stats_ready,
  // Bits 63:46 and 39 of a beat carry no field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  stats_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]   panel_width,
  input  logic [5:0]   panel_height,
  input  logic [7:0]   blend,
  output logic         frame_complete,
  input  logic         frame_start,
  input  logic         frame_release,
  input  logic         frame_discard,
  input  logic         target_read_enable,
  input  logic [1:0]   target_read_bank,
  input  logic [7:0]   target_read_address,
  output logic [127:0] target_read_data,
  output logic [15:0]  drop_count_gray
);

  logic         fifo_valid;
  logic         fifo_pop;
  logic [44:0]  fifo_data;

  logic         domain_clear;
  logic         flush;
  logic         synchronized;
  logic         holding;
  logic         solving;

  logic         beat_valid;
  logic [15:0]  beat_mean;
  logic [15:0]  beat_peak;
  logic [6:0]   beat_column;
  logic [5:0]   beat_row;
  logic         beat_inside;
  logic         beat_origin;
  logic         beat_end;
  logic         beat_write;
  logic         beat_last;
  logic         beat_drop;
  logic         beat_advance;
  logic [1:0]   beat_bank;
  logic [4:0]   beat_bank_row;

  logic         difference_valid;
  logic         difference_accept;
  logic         difference_advance;
  logic signed [16:0] difference;
  logic [15:0]  difference_mean;
  logic [1:0]   difference_bank;
  logic [4:0]   difference_row;
  logic [3:0]   difference_word;
  logic [2:0]   difference_slot;
  logic         difference_last;

  logic         product_valid;
  logic         product_accept;
  logic         product_advance;
  // The low byte of the weighted difference is the fraction that the floor
  // drops, and bit 24 a sign that the 16-bit sum does not need.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] weighted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  product;
  logic [15:0]  product_mean;
  logic [1:0]   product_bank;
  logic [7:0]   product_address;
  logic [2:0]   product_slot;
  logic         product_last;

  logic         access_valid;
  logic         access_accept;
  logic         access_finish;
  logic         access_write;
  logic [15:0]  access_target;
  logic [2:0]   access_bank;
  logic [7:0]   access_address;
  logic [7:0]   access_slot;
  logic         access_last;

  logic [15:0]  drop_count;
  logic [15:0]  drop_count_next;

  logic [2:0]   read_select;
  logic [2:0]   request_bank;
  logic [127:0] slot_mask;
  logic [127:0] merged_word;
  logic [2:0]   bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_read_data [3];

  // Cross into the core domain
  ldc_async_fifo #(.WIDTH(45)) u_fifo (
    .clk_pix(clk_pix),
    .pix_reset_n(pix_reset_n),
    .pix_core_reset_n(pix_core_reset_n),
    .pix_reset_gate_n(pix_reset_gate_n),
    .pix_core_reset_gate_n(pix_core_reset_gate_n),
    .write_valid(stats_valid),
    .write_ready(stats_ready),
    .write_data({stats_data[45:40], stats_data[38:0]}),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .core_pix_reset_n(core_pix_reset_n),
    .read_valid(fifo_valid),
    .read_enable(fifo_pop),
    .read_data(fifo_data)
  );

  // Clear the pipeline on either reset or a discard
  // A beat that the FIFO takes after a reset is asserted reaches this side
  // later than the reset does, so it never reaches the memory. A discard
  // leaves the beat just popped waiting, to be judged as a new frame's.
  assign domain_clear = !core_reset_n || !core_pix_reset_n;
  assign flush = domain_clear || frame_discard;

  // Classify the waiting beat
  assign beat_inside = beat_column < panel_width && beat_row < panel_height;
  assign beat_origin = beat_column == 7'd0 && beat_row == 6'd0;
  assign beat_end = beat_column == panel_width - 7'd1 && beat_row == panel_height - 6'd1;
  assign beat_write = beat_inside && (synchronized || beat_origin);
  assign beat_last = beat_write && beat_end;
  assign beat_drop = beat_valid && !beat_write;
  assign beat_advance = beat_valid && (!beat_write || difference_accept);

  // Pop until the frame's last zone has been taken
  assign fifo_pop = fifo_valid && !holding && !solving && !(beat_valid && beat_last) && (!beat_valid || beat_advance);

  always_ff @(posedge clk_core) begin
    if (domain_clear) begin
      beat_valid <= 1'b0;
    end else if (fifo_pop) begin
      beat_valid <= 1'b1;
    end else if (beat_advance) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fifo_pop) begin
      beat_mean <= fifo_data[15:0];
      beat_peak <= fifo_data[31:16];
      beat_column <= fifo_data[38:32];
      beat_row <= fifo_data[44:39];
    end
  end

  // Track the frame
  always_ff @(posedge clk_core) begin
    if (flush) begin
      synchronized <= 1'b0;
    end else if (beat_advance && beat_write && beat_origin) begin
      synchronized <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (flush || frame_start) begin
      holding <= 1'b0;
    end else if (beat_advance && beat_last) begin
      holding <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || frame_release) begin
      solving <= 1'b0;
    end else if (frame_start) begin
      solving <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (flush || frame_start) begin
      frame_complete <= 1'b0;
    end else if (access_finish && access_last) begin
      frame_complete <= 1'b1;
    end
  end

  // Count dropped beats
  assign drop_count_next = drop_count + {15'd0, beat_drop};

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      drop_count <= 16'd0;
      drop_count_gray <= 16'd0;
    end else begin
      drop_count <= drop_count_next;
      drop_count_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  // Split the row into bank and row within the bank
  always_comb begin
    if (beat_row >= 6'd36) begin
      beat_bank = 2'd2;
      beat_bank_row = 5'(beat_row - 6'd36);
    end else if (beat_row >= 6'd18) begin
      beat_bank = 2'd1;
      beat_bank_row = 5'(beat_row - 6'd18);
    end else begin
      beat_bank = 2'd0;
      beat_bank_row = beat_row[4:0];
    end
  end

  // Subtract the mean from the peak
  assign difference_accept = !difference_valid || difference_advance;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      difference_valid <= 1'b0;
    end else if (difference_accept) begin
      difference_valid <= beat_valid && beat_write;
    end
  end

  always_ff @(posedge clk_core) begin
    if (difference_accept) begin
      difference <= $signed({1'b0, beat_peak}) - $signed({1'b0, beat_mean});
      difference_mean <= beat_mean;
      difference_bank <= beat_bank;
      difference_row <= beat_bank_row;
      difference_word <= beat_column[6:3];
      difference_slot <= beat_column[2:0];
      difference_last <= beat_last;
    end
  end

  // Scale the difference by the blend
  assign difference_advance = difference_valid && product_accept;
  assign product_accept = !product_valid || product_advance;
  assign product_advance = product_valid && access_accept;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      product_valid <= 1'b0;
    end else if (product_accept) begin
      product_valid <= difference_valid;
    end
  end

  assign weighted = difference * $signed({1'b0, blend});

  always_ff @(posedge clk_core) begin
    if (product_accept) begin
      product <= weighted[23:8];
      product_mean <= difference_mean;
      product_bank <= difference_bank;
      product_address <= {difference_row, 3'b000} + {1'b0, difference_row, 2'b00} + {4'd0, difference_word};
      product_slot <= difference_slot;
      product_last <= difference_last;
    end
  end

  // Read the word, then write it back with the new target
  // A drive-update read takes the memory in any cycle. The access then starts
  // again with its read, because the word read is lost.
  assign access_finish = access_valid && access_write && !target_read_enable;
  assign access_accept = !access_valid || access_finish;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      access_valid <= 1'b0;
    end else if (access_accept) begin
      access_valid <= product_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (flush) begin
      access_write <= 1'b0;
    end else begin
      access_write <= access_valid && !access_write && !target_read_enable;
    end
  end

  // Add the scaled difference to the mean
  // With BLEND below 1.0 the target lies between the peak and the mean, so a
  // sum modulo 2^16 gives it exactly and the clamp can never act.
  always_ff @(posedge clk_core) begin
    if (access_accept) begin
      access_target <= product_mean + product;
      access_bank <= 3'b001 << product_bank;
      access_address <= product_address;
      access_slot <= 8'b0000_0001 << product_slot;
      access_last <= product_last;
    end
  end

  // Drive the macros
  assign request_bank = 3'b001 << target_read_bank;
  assign bank_enable = target_read_enable ? request_bank : access_bank & {3{access_valid}};
  assign bank_write = !target_read_enable && access_write;
  assign bank_address = target_read_enable ? target_read_address : access_address;

  // Select the word read in the previous cycle
  always_ff @(posedge clk_core) begin
    read_select <= target_read_enable ? request_bank : access_bank;
  end

  assign target_read_data = (bank_read_data[0] & {128{read_select[0]}})
                          | (bank_read_data[1] & {128{read_select[1]}})
                          | (bank_read_data[2] & {128{read_select[2]}});

  // Merge the target into its slot
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_mask[16*slot +: 16] = {16{access_slot[slot]}};
    end
  end

  assign merged_word = (target_read_data & ~slot_mask) | ({8{access_target}} & slot_mask);

  ldc_sram_256x128 u_targets_bank0 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(test_enable),
    .enable(bank_enable[0]),
    .write(bank_write),
    .address(bank_address),
    .write_data(merged_word),
    .read_data(bank_read_data[0])
  );

  ldc_sram_256x128 u_targets_bank1 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(test_enable),
    .enable(bank_enable[1]),
    .write(bank_write),
    .address(bank_address),
    .write_data(merged_word),
    .read_data(bank_read_data[1])
  );

  ldc_sram_256x128 u_targets_bank2 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(test_enable),
    .enable(bank_enable[2]),
    .write(bank_write),
    .address(bank_address),
    .write_data(merged_word),
    .read_data(bank_read_data[2])
  );

endmodule
