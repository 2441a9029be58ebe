// Solve sequencer

module ldc_sequencer #(
  parameter int LANES = 12,
  parameter int LANE_BITS = $clog2(LANES + 1),
  parameter int DRIVE_BEATS = 16,
  parameter int PRED_BEATS = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   config_run,
  input  logic [6:0]             config_width,
  input  logic [5:0]             config_height,
  input  logic [3:0]             config_iterations,
  input  logic [15:0]            config_step,
  input  logic [15:0]            config_code_max,
  input  logic [7:0]             config_blend,
  input  logic [15:0]            config_column_map,
  input  logic [107:0]           config_row_map,
  input  logic                   commit_request,
  output logic                   commit_done,
  input  logic                   table_request,
  input  logic                   table_write,
  input  logic                   table_select,
  input  logic [1:0]             table_bank,
  input  logic [7:0]             table_address,
  input  logic [127:0]           table_write_data,
  output logic                   table_done,
  output logic                   table_error,
  output logic [127:0]           table_read_data,
  output logic                   core_busy,
  output logic [7:0]             solve_count_gray,
  output logic [6:0]             panel_width,
  output logic [5:0]             panel_height,
  output logic [7:0]             blend,
  output logic [15:0]            step,
  output logic [15:0]            code_max,
  input  logic                   frame_complete,
  output logic                   frame_start,
  output logic                   frame_release,
  output logic                   frame_discard,
  output logic                   array_enable,
  output logic [LANES/4-1:0]     quad_enable,
  output logic                   kernel_row_start,
  output logic                   group_first,
  output logic                   group_last,
  output logic                   weight_read_enable,
  output logic [7:0]             weight_address,
  output logic [1:0]             weight_slot,
  output logic                   fill_read,
  output logic                   fill_own_row,
  output logic                   fill_offset,
  output logic                   fill_set,
  output logic [1:0]             fill_bank,
  output logic [7:0]             fill_address,
  output logic [2:0]             fill_first_word,
  output logic [2:0]             fill_last_word,
  output logic [2:0]             fill_last_slots,
  output logic                   tag_write_set,
  output logic                   tag_last_update,
  output logic                   tag_prediction,
  output logic                   tag_frame_end,
  output logic [1:0]             tag_bank,
  output logic [7:0]             tag_address,
  output logic                   tag_offset,
  output logic [LANE_BITS-1:0]   tag_zones,
  input  logic                   drive_beat_sent,
  input  logic                   pred_beat_sent,
  input  logic                   update_done,
  input  logic                   prediction_done,
  output logic                   table_access,
  output logic                   table_access_write,
  output logic                   table_access_select,
  output logic [1:0]             table_access_bank,
  output logic [7:0]             table_access_address,
  output logic [127:0]           table_access_data,
  input  logic [2:0][127:0]      gain_read_data,
  input  logic [63:0]            weight_read_data
);

  localparam int QUADS = LANES / 4;
  localparam int OFFSET_MAX = (LANES % 8 == 0) ? 0 : 4;
  localparam int SEGMENT_WORDS = (OFFSET_MAX + LANES + 6) / 8 + 2;

  // A row position with its memory bank and the word address of column 0.
  // Rows above the panel keep bank and address at 0.
  typedef struct packed {
    logic signed [7:0] row;
    logic [1:0]        bank;
    logic [4:0]        index;
    logic [7:0]        base;
  } location_t;

  localparam location_t KERNEL_TOP = {-8'sd7, 2'd0, 5'd0, 8'd0};
  localparam location_t PANEL_TOP = {8'sd0, 2'd0, 5'd0, 8'd0};

  typedef enum logic [2:0] {
    IDLE,
    PRIME,
    GROUP,
    WAIT,
    DRAIN
  } phase_t;

  // Step one row down
  function automatic location_t advance(location_t here);
    location_t next;
    next.row = here.row + 8'sd1;
    if (here.row < 0) begin
      next.bank = 2'd0;
      next.index = 5'd0;
      next.base = 8'd0;
    end else if (here.index == 5'd17) begin
      next.bank = here.bank + 2'd1;
      next.index = 5'd0;
      next.base = 8'd0;
    end else begin
      next.bank = here.bank;
      next.index = here.index + 5'd1;
      next.base = here.base + 8'd12;
    end
    return next;
  endfunction

  // Distance of a kernel position from the centre
  function automatic logic [2:0] distance(logic [3:0] position);
    return (position >= 4'd7) ? 3'(position - 4'd7) : 3'(4'd7 - position);
  endfunction

  logic         run;
  logic [6:0]   width;
  logic [5:0]   height;
  logic [3:0]   iterations;
  logic [15:0]  column_map;
  logic [107:0] row_map;
  logic [3:0]   last_word_index;

  phase_t      phase;
  logic        start_solve;
  logic        apply_commit;
  logic [3:0]  kernel_step;
  logic [3:0]  kernel_row;
  logic        prime_end;
  logic        group_end;
  logic        boundary;
  logic        start_group;
  logic        credits_cover;
  logic [2:0]  row_distance;
  logic [2:0]  step_distance;

  logic [4:0]   pending_pass;
  logic [5:0]   pending_row;
  logic [6:0]   pending_x0;
  logic [2:0]   pending_group;
  logic [12:0]  pending_raster;
  location_t    pending_start;
  location_t    pending_location;
  logic [7:0]   pending_next_x0;

  logic [LANE_BITS-1:0] pending_zones;
  logic         pending_frame_end;
  logic         pending_exists;
  logic         pending_last_update;
  logic         pending_prediction;
  logic [3:0]   pending_class;
  logic [7:0]   pending_address;
  logic [12:0]  pending_raster_end;
  logic [4:0]   drive_charge;
  logic [3:0]   pred_charge;
  logic [4:0]   drive_need;
  logic [3:0]   pred_need;
  logic [4:0]   drive_credit;
  logic [3:0]   pred_credit;

  logic [4:0]   current_pass;
  logic         current_set;
  logic         codes_valid;
  logic         next_set;
  logic [3:0]   group_class;
  logic                 group_write_set;
  logic                 group_last_update;
  logic                 group_prediction;
  logic                 group_frame_end;
  logic [1:0]           group_bank;
  logic [7:0]           group_address;
  logic                 group_offset;
  logic [LANE_BITS-1:0] group_zones;

  location_t   fill_location;
  logic [6:0]  fill_x0;
  logic [3:0]  fill_x0_word;
  logic [3:0]  segment_end_word;
  logic [3:0]  fill_first_absolute;
  logic [2:0]  fill_first_relative;
  logic [3:0]  fill_last_absolute;

  logic        table_busy;
  logic [2:0]  table_count;
  logic        table_accept;

  logic [7:0]  solve_count;
  logic [7:0]  solve_count_next;

  // Apply a commit between solves
  assign apply_commit = (phase == IDLE) && commit_request && !commit_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      width <= 7'd96;
      height <= 6'd54;
      iterations <= 4'd8;
      step <= 16'h1000;
      code_max <= 16'hFFFF;
      blend <= 8'h80;
      column_map <= '0;
      row_map <= '0;
    end else if (apply_commit) begin
      run <= config_run;
      width <= config_width;
      height <= config_height;
      iterations <= config_iterations;
      step <= config_step;
      code_max <= config_code_max;
      blend <= config_blend;
      column_map <= config_column_map;
      row_map <= config_row_map;
    end
  end

  assign panel_width = width;
  assign panel_height = height;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_done <= 1'b0;
      frame_discard <= 1'b0;
    end else begin
      commit_done <= apply_commit;
      frame_discard <= apply_commit;
    end
  end

  always_ff @(posedge clk) begin
    last_word_index <= 4'((width - 7'd1) >> 3);
  end

  // Start a solve on a complete frame
  // A waiting table access or commit goes first, so neither meets a solve.
  assign start_solve = (phase == IDLE) && run && frame_complete && !commit_request
                    && !table_request && !table_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start <= 1'b0;
      frame_release <= 1'b0;
    end else begin
      frame_start <= start_solve;
      frame_release <= update_done;
    end
  end

  // Step through the kernel rows of the priming row and the groups
  assign prime_end = (phase == PRIME) && (kernel_step == 4'd14);
  assign group_end = (phase == GROUP) && (kernel_row == 4'd14) && (kernel_step == 4'd14);
  assign boundary = prime_end || group_end || (phase == WAIT);
  assign credits_cover = (drive_credit >= drive_need) && (pred_credit >= pred_need);
  assign start_group = boundary && pending_exists && credits_cover;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= IDLE;
    end else if (start_solve) begin
      phase <= PRIME;
    end else if (start_group) begin
      phase <= GROUP;
    end else if (boundary && !pending_exists) begin
      phase <= DRAIN;
    end else if (boundary) begin
      phase <= WAIT;
    end else if ((phase == DRAIN) && prediction_done) begin
      phase <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kernel_step <= '0;
      kernel_row <= '0;
    end else if (start_solve || start_group) begin
      kernel_step <= '0;
      kernel_row <= '0;
    end else if ((phase == PRIME) || (phase == GROUP)) begin
      if (kernel_step == 4'd14) begin
        kernel_step <= '0;
        kernel_row <= kernel_row + 4'd1;
      end else begin
        kernel_step <= kernel_step + 4'd1;
      end
    end
  end

  // Keep the next group to start
  assign pending_next_x0 = {1'b0, pending_x0} + 8'(LANES);

  always_ff @(posedge clk) begin
    if (start_solve) begin
      pending_pass <= '0;
      pending_row <= '0;
      pending_x0 <= '0;
      pending_group <= '0;
      pending_raster <= '0;
      pending_start <= KERNEL_TOP;
      pending_location <= PANEL_TOP;
    end else if (start_group) begin
      if (pending_next_x0 < {1'b0, width}) begin
        pending_x0 <= pending_next_x0[6:0];
        pending_group <= pending_group + 3'd1;
        pending_raster <= pending_raster + 13'(pending_zones);
      end else if (pending_row + 6'd1 < height) begin
        pending_row <= pending_row + 6'd1;
        pending_x0 <= '0;
        pending_group <= '0;
        pending_raster <= pending_raster + 13'(pending_zones);
        pending_start <= advance(pending_start);
        pending_location <= advance(pending_location);
      end else begin
        pending_pass <= pending_pass + 5'd1;
        pending_row <= '0;
        pending_x0 <= '0;
        pending_group <= '0;
        pending_raster <= '0;
        pending_start <= KERNEL_TOP;
        pending_location <= PANEL_TOP;
      end
    end
  end

  // Derive the next group's size, class and charges
  // These settle within three cycles of a change, well before the next
  // group boundary, which comes at least 15 cycles later.
  always_ff @(posedge clk) begin
    pending_zones <= (pending_next_x0 <= {1'b0, width}) ? LANE_BITS'(LANES) : LANE_BITS'(width - pending_x0);
    pending_frame_end <= (pending_next_x0 >= {1'b0, width}) && (pending_row == height - 6'd1);
    pending_exists <= (pending_pass <= {1'b0, iterations});
    pending_last_update <= (pending_pass == {1'b0, iterations} - 5'd1);
    pending_prediction <= (pending_pass == {1'b0, iterations});
    pending_class <= {row_map[2*pending_row +: 2], column_map[2*pending_group +: 2]};
    pending_address <= pending_location.base + 8'(pending_x0 >> 3);
    pending_raster_end <= pending_raster + 13'(pending_zones);
  end

  // Charge a group the beats that it completes, and the padded last beat
  // With v values a beat, n zones of the frame before the group and m zones
  // of the group inside the panel, the charge is floor((n + m) / v) -
  // floor(n / v), plus one if the group holds the frame's last zone and
  // n + m is not a multiple of v. A frame's charges then add up to its beats
  // on any width.
  always_ff @(posedge clk) begin
    drive_charge <= 5'((pending_raster_end >> 1) - (pending_raster >> 1))
                  + 5'(pending_frame_end && pending_raster_end[0]);
    pred_charge <= 4'((pending_raster_end >> 2) - (pending_raster >> 2))
                 + 4'(pending_frame_end && (pending_raster_end[1:0] != 2'd0));
  end

  assign drive_need = pending_last_update ? drive_charge : '0;
  assign pred_need = pending_prediction ? pred_charge : '0;

  // Count the free beats of each output buffer
  // The counts hold up to 31 drive and 15 prediction beats, the buffers of up to 30 lanes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drive_credit <= 5'(DRIVE_BEATS);
      pred_credit <= 4'(PRED_BEATS);
    end else begin
      drive_credit <= drive_credit + 5'(drive_beat_sent) - (start_group ? drive_need : 5'd0);
      pred_credit <= pred_credit + 4'(pred_beat_sent) - (start_group ? pred_need : 4'd0);
    end
  end

  // Swap the code sets after each update pass
  assign next_set = (pending_pass != current_pass) ? !current_set : current_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_set <= 1'b0;
      codes_valid <= 1'b0;
    end else if (apply_commit) begin
      codes_valid <= 1'b0;
    end else if (start_group && (pending_pass != current_pass)) begin
      current_set <= !current_set;
      codes_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_solve) begin
      current_pass <= '0;
    end else if (start_group) begin
      current_pass <= pending_pass;
    end
  end

  // Fix the group's tag at its start
  always_ff @(posedge clk) begin
    if (start_group) begin
      group_class <= pending_class;
      group_write_set <= !next_set;
      group_last_update <= pending_last_update;
      group_prediction <= pending_prediction;
      group_frame_end <= pending_frame_end;
      group_bank <= pending_location.bank;
      group_address <= pending_address;
      group_offset <= pending_x0[2];
      group_zones <= pending_zones;
    end
  end

  // Hand the tag over with the group's last strobe
  always_ff @(posedge clk) begin
    if (group_end) begin
      tag_write_set <= group_write_set;
      tag_last_update <= group_last_update;
      tag_prediction <= group_prediction;
      tag_frame_end <= group_frame_end;
      tag_bank <= group_bank;
      tag_address <= group_address;
      tag_offset <= group_offset;
      tag_zones <= group_zones;
    end
  end

  // Emit the strobes of each cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kernel_row_start <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      weight_read_enable <= 1'b0;
    end else begin
      kernel_row_start <= ((phase == PRIME) || (phase == GROUP)) && (kernel_step == 4'd0);
      group_first <= (phase == GROUP) && (kernel_row == 4'd0) && (kernel_step == 4'd0);
      group_last <= group_end;
      weight_read_enable <= (phase == GROUP);
    end
  end

  assign row_distance = distance(kernel_row);
  assign step_distance = distance(kernel_step);

  always_ff @(posedge clk) begin
    weight_address <= {group_class, row_distance, step_distance[2]};
    weight_slot <= step_distance[1:0];
  end

  // Track the row that the next kernel row fill reads
  // Each fill reads the row one below the previous one, except the fill in
  // the group's last kernel row, which reads the next group's top row.
  always_ff @(posedge clk) begin
    if (start_solve) begin
      fill_location <= KERNEL_TOP;
      fill_x0 <= '0;
    end else if ((phase == GROUP) && (kernel_row == 4'd13) && (kernel_step == 4'd0)) begin
      fill_location <= pending_start;
      fill_x0 <= pending_x0;
    end else if (((phase == PRIME) || (phase == GROUP)) && (kernel_step == 4'd0)) begin
      fill_location <= advance(fill_location);
    end
  end

  // Derive the words of the segment, one left of x0 to the panel's edge
  always_ff @(posedge clk) begin
    fill_x0_word <= 4'(fill_x0 >> 3);
    segment_end_word <= 4'(fill_x0 >> 3) + 4'(SEGMENT_WORDS - 2);
    fill_first_absolute <= (fill_x0_word == 4'd0) ? 4'd0 : fill_x0_word - 4'd1;
    fill_first_relative <= (fill_x0_word == 4'd0) ? 3'd1 : 3'd0;
    fill_last_absolute <= (segment_end_word < last_word_index) ? segment_end_word : last_word_index;
  end

  // Describe the fill at the start of each kernel row
  always_ff @(posedge clk) begin
    fill_read <= (fill_location.row >= 0) && (fill_location.row < signed'({2'b0, height})) && codes_valid;
    fill_own_row <= (phase == GROUP) && (kernel_row == 4'd6);
    fill_offset <= fill_x0[2];
    fill_set <= current_set;
    fill_bank <= fill_location.bank;
    fill_address <= fill_location.base + 8'(fill_first_absolute);
    fill_first_word <= fill_first_relative;
    fill_last_word <= 3'(fill_last_absolute - fill_x0_word + 4'd1);
    fill_last_slots <= (fill_last_absolute == last_word_index) ? width[2:0] : 3'd0;
  end

  // Enable the array's clocks for the whole solve
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      array_enable <= 1'b0;
      quad_enable <= '0;
    end else begin
      array_enable <= (phase != IDLE) || start_solve;
      for (int quad = 0; quad < QUADS; quad++) begin
        quad_enable[quad] <= ((phase != IDLE) || start_solve) && ({1'b0, width} > 8'(4 * quad));
      end
    end
  end

  // Access a table word while no solve runs
  // A gains word returns two cycles after the access and a weights word,
  // through the weight table's registers, four cycles after.
  assign table_accept = table_request && !table_busy && !table_done && !table_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_busy <= 1'b0;
      table_access <= 1'b0;
      table_done <= 1'b0;
      table_error <= 1'b0;
    end else begin
      table_access <= table_accept && (phase == IDLE);
      if (table_accept && (phase == IDLE)) begin
        table_busy <= 1'b1;
      end else if (table_count == 3'd4) begin
        table_busy <= 1'b0;
      end
      table_done <= (table_accept && (phase != IDLE)) || (table_busy && (table_count == 3'd4));
      table_error <= table_accept && (phase != IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (table_accept) begin
      table_count <= '0;
    end else if (table_busy) begin
      table_count <= table_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_accept && (phase == IDLE)) begin
      table_access_write <= table_write;
      table_access_select <= table_select;
      table_access_bank <= table_bank;
      table_access_address <= table_address;
      table_access_data <= table_write_data;
    end else if (table_busy && !table_access_write && !table_access_select && (table_count == 3'd1)) begin
      table_access_data <= gain_read_data[table_access_bank];
    end else if (table_busy && !table_access_write && table_access_select && (table_count == 3'd3)) begin
      table_access_data <= {64'b0, weight_read_data};
    end
  end

  assign table_read_data = table_access_data;

  // Count the finished solves in Gray code
  assign solve_count_next = solve_count + 8'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_busy <= 1'b0;
      solve_count <= '0;
      solve_count_gray <= '0;
    end else if (start_solve) begin
      core_busy <= 1'b1;
    end else if ((phase == DRAIN) && prediction_done) begin
      core_busy <= 1'b0;
      solve_count <= solve_count_next;
      solve_count_gray <= solve_count_next ^ (solve_count_next >> 1);
    end
  end

endmodule
