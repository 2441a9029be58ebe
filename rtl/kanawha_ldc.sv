// Kanawha-LDC local-dimming solver

module kanawha_ldc #(
  parameter int LANES = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        stats_valid,
  output logic        stats_ready,
  input  logic [63:0] stats_data,
  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [63:0] pred_data,
  output logic        drive_valid,
  input  logic        drive_ready,
  output logic [31:0] drive_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  // The chains are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int QUADS = LANES / 4;
  localparam int LANE_BITS = $clog2(LANES + 1);

  // Each output buffer holds two groups' beats, so that a group can start while
  // the one before it drains: a group sends LANES / 2 drive and LANES / 4
  // prediction beats.
  localparam int DRIVE_BEATS = (LANES > 16) ? LANES : 16;
  localparam int PRED_BEATS = (LANES / 2 > 8) ? LANES / 2 : 8;

  // Reset synchronizer outputs
  logic core_reset_gate_n;
  logic core_reset_n;
  logic pix_reset_gate_n;
  logic pix_reset_n;
  logic apb_reset_gate_n;
  logic apb_reset_n;
  logic pix_core_reset_gate_n;
  logic pix_core_reset_n;
  logic core_pix_reset_n;
  logic apb_core_reset_n;
  logic core_apb_reset_n;
  // Only reset_n of these three is used; the gating output serves the ports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_pix_reset_gate_n;
  logic apb_core_reset_gate_n;
  logic core_apb_reset_gate_n;
  /* verilator lint_on UNUSEDSIGNAL */

  // Applied configuration
  logic         config_run;
  logic [6:0]   config_width;
  logic [5:0]   config_height;
  logic [3:0]   config_iterations;
  logic [15:0]  config_step;
  logic [15:0]  config_code_max;
  logic [7:0]   config_blend;
  logic [15:0]  config_column_map;
  logic [107:0] config_row_map;
  logic         commit_request;
  logic         commit_done;
  logic [6:0]   panel_width;
  logic [5:0]   panel_height;
  logic [7:0]   blend;
  logic [15:0]  step;
  logic [15:0]  code_max;

  // Table access
  logic         table_request;
  logic         table_write;
  logic         table_select;
  logic [1:0]   table_bank;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic         table_done;
  logic         table_error;
  logic [127:0] table_read_data;
  logic         table_access;
  logic         table_access_write;
  logic         table_access_select;
  logic [1:0]   table_access_bank;
  logic [7:0]   table_access_address;
  logic [127:0] table_access_data;
  logic [63:0]  weight_read_data;

  // Solve and frame control
  logic         core_busy;
  logic [7:0]   solve_count_gray;
  logic [15:0]  drop_count_gray;
  logic         frame_complete;
  logic         frame_start;
  logic         frame_release;
  logic         frame_discard;
  logic         update_done;
  logic         prediction_done;
  logic         drive_beat_sent;
  logic         pred_beat_sent;

  // Schedule
  logic                   array_enable;
  logic [QUADS-1:0]       quad_enable;
  logic                   kernel_row_start;
  logic                   group_first;
  logic                   group_last;
  logic                   weight_read_enable;
  logic [7:0]             weight_address;
  logic [1:0]             weight_slot;
  logic [QUADS-1:0][15:0] weight;
  logic                   fill_read;
  logic                   fill_own_row;
  logic                   fill_offset;
  logic                   fill_set;
  logic [1:0]             fill_bank;
  logic [7:0]             fill_address;
  logic [2:0]             fill_first_word;
  logic [2:0]             fill_last_word;
  logic [2:0]             fill_last_slots;
  logic                   tag_write_set;
  logic                   tag_last_update;
  logic                   tag_prediction;
  logic                   tag_frame_end;
  logic [1:0]             tag_bank;
  logic [7:0]             tag_address;
  logic                   tag_offset;
  logic [LANE_BITS-1:0]   tag_zones;

  // Array and update
  logic [LANES-1:0][15:0] window;
  logic [LANES-1:0][15:0] old_codes;
  logic                   sums_valid;
  logic [LANES-1:0][15:0] predicted;
  logic                   predicted_valid;
  logic [15:0]            predicted_value;
  logic                   predicted_last;
  logic                   target_read_enable;
  logic [1:0]             target_read_bank;
  logic [7:0]             target_read_address;
  logic [127:0]           target_read_data;

  // Code and gain memories
  logic                   read_enable;
  logic                   read_set;
  logic [1:0]             read_bank;
  logic [7:0]             read_address;
  logic                   code_write_enable;
  logic                   code_write_set;
  logic [1:0]             code_write_bank;
  logic [7:0]             code_write_address;
  logic [127:0]           code_write_data;
  logic [1:0][2:0]        code_enable;
  logic [1:0][2:0]        code_write;
  logic [1:0][2:0][7:0]   code_address;
  logic [1:0][2:0][127:0] code_read_data;
  logic [2:0]             gain_enable;
  logic [2:0]             gain_write;
  logic [2:0][7:0]        gain_address;
  logic [2:0][127:0]      gain_read_data;

  assign scan_out = '0;

  // Reset synchronizers
  ldc_reset_sync u_reset_core (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_gate_n(core_reset_gate_n),
    .reset_n(core_reset_n)
  );

  ldc_reset_sync u_reset_pix (
    .clk(clk_pix),
    .reset_in_n(rst_pix_n),
    .scan_mode(scan_mode),
    .reset_gate_n(pix_reset_gate_n),
    .reset_n(pix_reset_n)
  );

  ldc_reset_sync u_reset_apb (
    .clk(clk_apb),
    .reset_in_n(rst_apb_n),
    .scan_mode(scan_mode),
    .reset_gate_n(apb_reset_gate_n),
    .reset_n(apb_reset_n)
  );

  ldc_reset_sync u_reset_core_to_pix (
    .clk(clk_pix),
    .reset_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_gate_n(pix_core_reset_gate_n),
    .reset_n(pix_core_reset_n)
  );

  ldc_reset_sync u_reset_pix_to_core (
    .clk(clk_core),
    .reset_in_n(rst_pix_n),
    .scan_mode(scan_mode),
    .reset_gate_n(core_pix_reset_gate_n),
    .reset_n(core_pix_reset_n)
  );

  ldc_reset_sync u_reset_core_to_apb (
    .clk(clk_apb),
    .reset_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_gate_n(apb_core_reset_gate_n),
    .reset_n(apb_core_reset_n)
  );

  ldc_reset_sync u_reset_apb_to_core (
    .clk(clk_core),
    .reset_in_n(rst_apb_n),
    .scan_mode(scan_mode),
    .reset_gate_n(core_apb_reset_gate_n),
    .reset_n(core_apb_reset_n)
  );

  // Statistics ingest
  ldc_stats_ingest u_stats_ingest (
    .clk_pix(clk_pix),
    .clk_core(clk_core),
    .pix_reset_n(pix_reset_n),
    .pix_core_reset_n(pix_core_reset_n),
    .pix_reset_gate_n(pix_reset_gate_n),
    .pix_core_reset_gate_n(pix_core_reset_gate_n),
    .core_reset_n(core_reset_n),
    .core_pix_reset_n(core_pix_reset_n),
    .test_enable(scan_en),
    .stats_valid(stats_valid),
    .stats_ready(stats_ready),
    .stats_data(stats_data),
    .panel_width(panel_width),
    .panel_height(panel_height),
    .blend(blend),
    .frame_complete(frame_complete),
    .frame_start(frame_start),
    .frame_release(frame_release),
    .frame_discard(frame_discard),
    .target_read_enable(target_read_enable),
    .target_read_bank(target_read_bank),
    .target_read_address(target_read_address),
    .target_read_data(target_read_data),
    .drop_count_gray(drop_count_gray)
  );

  // APB register bank
  ldc_apb_regs u_apb_regs (
    .clk_apb(clk_apb),
    .clk_core(clk_core),
    .apb_reset_n(apb_reset_n),
    .apb_reset_gate_n(apb_reset_gate_n),
    .apb_core_reset_n(apb_core_reset_n),
    .core_reset_n(core_reset_n),
    .core_apb_reset_n(core_apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .config_run(config_run),
    .config_width(config_width),
    .config_height(config_height),
    .config_iterations(config_iterations),
    .config_step(config_step),
    .config_code_max(config_code_max),
    .config_blend(config_blend),
    .config_column_map(config_column_map),
    .config_row_map(config_row_map),
    .commit_request(commit_request),
    .commit_done(commit_done),
    .table_request(table_request),
    .table_write(table_write),
    .table_select(table_select),
    .table_bank(table_bank),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_error(table_error),
    .table_read_data(table_read_data),
    .core_busy(core_busy),
    .solve_count_gray(solve_count_gray),
    .drop_count_gray(drop_count_gray)
  );

  // Sequencer
  ldc_sequencer #(
    .LANES(LANES),
    .DRIVE_BEATS(DRIVE_BEATS),
    .PRED_BEATS(PRED_BEATS)
  ) u_sequencer (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .config_run(config_run),
    .config_width(config_width),
    .config_height(config_height),
    .config_iterations(config_iterations),
    .config_step(config_step),
    .config_code_max(config_code_max),
    .config_blend(config_blend),
    .config_column_map(config_column_map),
    .config_row_map(config_row_map),
    .commit_request(commit_request),
    .commit_done(commit_done),
    .table_request(table_request),
    .table_write(table_write),
    .table_select(table_select),
    .table_bank(table_bank),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_error(table_error),
    .table_read_data(table_read_data),
    .core_busy(core_busy),
    .solve_count_gray(solve_count_gray),
    .panel_width(panel_width),
    .panel_height(panel_height),
    .blend(blend),
    .step(step),
    .code_max(code_max),
    .frame_complete(frame_complete),
    .frame_start(frame_start),
    .frame_release(frame_release),
    .frame_discard(frame_discard),
    .array_enable(array_enable),
    .quad_enable(quad_enable),
    .kernel_row_start(kernel_row_start),
    .group_first(group_first),
    .group_last(group_last),
    .weight_read_enable(weight_read_enable),
    .weight_address(weight_address),
    .weight_slot(weight_slot),
    .fill_read(fill_read),
    .fill_own_row(fill_own_row),
    .fill_offset(fill_offset),
    .fill_set(fill_set),
    .fill_bank(fill_bank),
    .fill_address(fill_address),
    .fill_first_word(fill_first_word),
    .fill_last_word(fill_last_word),
    .fill_last_slots(fill_last_slots),
    .tag_write_set(tag_write_set),
    .tag_last_update(tag_last_update),
    .tag_prediction(tag_prediction),
    .tag_frame_end(tag_frame_end),
    .tag_bank(tag_bank),
    .tag_address(tag_address),
    .tag_offset(tag_offset),
    .tag_zones(tag_zones),
    .drive_beat_sent(drive_beat_sent),
    .pred_beat_sent(pred_beat_sent),
    .update_done(update_done),
    .prediction_done(prediction_done),
    .table_access(table_access),
    .table_access_write(table_access_write),
    .table_access_select(table_access_select),
    .table_access_bank(table_access_bank),
    .table_access_address(table_access_address),
    .table_access_data(table_access_data),
    .gain_read_data(gain_read_data),
    .weight_read_data(weight_read_data)
  );

  // Weight table
  ldc_weight_table #(
    .LANES(LANES)
  ) u_weight_table (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .read_enable(weight_read_enable),
    .read_address(weight_address),
    .read_slot(weight_slot),
    .table_enable(table_access && table_access_select),
    .table_write(table_access_write),
    .table_address(table_access_address),
    .table_write_data(table_access_data[63:0]),
    .table_read_data(weight_read_data),
    .weight(weight)
  );

  // Window loader
  ldc_window_loader #(
    .LANES(LANES)
  ) u_window_loader (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(array_enable),
    .fill_start(kernel_row_start),
    .fill_read(fill_read),
    .fill_own_row(fill_own_row),
    .fill_offset(fill_offset),
    .fill_set(fill_set),
    .fill_bank(fill_bank),
    .fill_address(fill_address),
    .fill_first_word(fill_first_word),
    .fill_last_word(fill_last_word),
    .fill_last_slots(fill_last_slots),
    .read_enable(read_enable),
    .read_set(read_set),
    .read_bank(read_bank),
    .read_address(read_address),
    .code_read_data(code_read_data),
    .gain_read_data(gain_read_data),
    .code_write_enable(code_write_enable),
    .code_write_set(code_write_set),
    .code_write_bank(code_write_bank),
    .window_lanes(window),
    .old_codes(old_codes)
  );

  // Light-spread array
  ldc_spread_array #(
    .LANES(LANES)
  ) u_spread_array (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .quad_enable(quad_enable),
    .window(window),
    .weight(weight),
    .group_first(group_first),
    .group_last(group_last),
    .sums_valid(sums_valid),
    .predicted(predicted)
  );

  // Drive update
  ldc_drive_update #(
    .LANES(LANES),
    .DRIVE_BEATS(DRIVE_BEATS)
  ) u_drive_update (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .reset_gate_n(core_reset_gate_n),
    .step(step),
    .code_max(code_max),
    .group_finish(group_last),
    .tag_write_set(tag_write_set),
    .tag_last_update(tag_last_update),
    .tag_prediction(tag_prediction),
    .tag_frame_end(tag_frame_end),
    .tag_bank(tag_bank),
    .tag_address(tag_address),
    .tag_offset(tag_offset),
    .tag_zones(tag_zones),
    .sums_valid(sums_valid),
    .predicted(predicted),
    .old_codes(old_codes),
    .target_read_enable(target_read_enable),
    .target_read_bank(target_read_bank),
    .target_read_address(target_read_address),
    .target_read_data(target_read_data),
    .code_write_enable(code_write_enable),
    .code_write_set(code_write_set),
    .code_write_bank(code_write_bank),
    .code_write_address(code_write_address),
    .code_write_data(code_write_data),
    .predicted_valid(predicted_valid),
    .predicted_value(predicted_value),
    .predicted_last(predicted_last),
    .drive_valid(drive_valid),
    .drive_ready(drive_ready),
    .drive_data(drive_data),
    .drive_beat_sent(drive_beat_sent),
    .update_done(update_done)
  );

  // Prediction output
  ldc_pred_output #(
    .PRED_BEATS(PRED_BEATS)
  ) u_pred_output (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .reset_gate_n(core_reset_gate_n),
    .predicted_valid(predicted_valid),
    .predicted_value(predicted_value),
    .predicted_last(predicted_last),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .beat_sent(pred_beat_sent),
    .frame_done(prediction_done)
  );

  // Route each code macro to the writer or the loader, write first
  for (genvar set = 0; set < 2; set++) begin : code_set
    for (genvar bank = 0; bank < 3; bank++) begin : code_bank
      logic write_hit;
      logic read_hit;

      assign write_hit = code_write_enable && (code_write_set == 1'(set)) && (code_write_bank == 2'(bank));
      assign read_hit = read_enable && (read_set == 1'(set)) && (read_bank == 2'(bank));
      assign code_enable[set][bank] = write_hit || read_hit;
      assign code_write[set][bank] = write_hit;
      assign code_address[set][bank] = write_hit ? code_write_address : read_address;
    end
  end

  // Route each gain macro to the table access or the loader
  for (genvar bank = 0; bank < 3; bank++) begin : gain_bank
    logic table_hit;
    logic read_hit;

    assign table_hit = table_access && !table_access_select && (table_access_bank == 2'(bank));
    assign read_hit = read_enable && (read_bank == 2'(bank));
    assign gain_enable[bank] = table_hit || read_hit;
    assign gain_write[bank] = table_hit && table_access_write;
    assign gain_address[bank] = table_hit ? table_access_address : read_address;
  end

  // Code memories
  ldc_sram_256x128 u_codes_set0_bank0 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(code_enable[0][0]),
    .write(code_write[0][0]),
    .address(code_address[0][0]),
    .write_data(code_write_data),
    .read_data(code_read_data[0][0])
  );

  ldc_sram_256x128 u_codes_set0_bank1 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(code_enable[0][1]),
    .write(code_write[0][1]),
    .address(code_address[0][1]),
    .write_data(code_write_data),
    .read_data(code_read_data[0][1])
  );

  ldc_sram_256x128 u_codes_set0_bank2 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(code_enable[0][2]),
    .write(code_write[0][2]),
    .address(code_address[0][2]),
    .write_data(code_write_data),
    .read_data(code_read_data[0][2])
  );

  ldc_sram_256x128 u_codes_set1_bank0 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(code_enable[1][0]),
    .write(code_write[1][0]),
    .address(code_address[1][0]),
    .write_data(code_write_data),
    .read_data(code_read_data[1][0])
  );

  ldc_sram_256x128 u_codes_set1_bank1 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(code_enable[1][1]),
    .write(code_write[1][1]),
    .address(code_address[1][1]),
    .write_data(code_write_data),
    .read_data(code_read_data[1][1])
  );

  ldc_sram_256x128 u_codes_set1_bank2 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(code_enable[1][2]),
    .write(code_write[1][2]),
    .address(code_address[1][2]),
    .write_data(code_write_data),
    .read_data(code_read_data[1][2])
  );

  // Gain memories
  ldc_sram_256x128 u_gains_bank0 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(gain_enable[0]),
    .write(gain_write[0]),
    .address(gain_address[0]),
    .write_data(table_access_data),
    .read_data(gain_read_data[0])
  );

  ldc_sram_256x128 u_gains_bank1 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(gain_enable[1]),
    .write(gain_write[1]),
    .address(gain_address[1]),
    .write_data(table_access_data),
    .read_data(gain_read_data[1])
  );

  ldc_sram_256x128 u_gains_bank2 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .enable(gain_enable[2]),
    .write(gain_write[2]),
    .address(gain_address[2]),
    .write_data(table_access_data),
    .read_data(gain_read_data[2])
  );

endmodule
