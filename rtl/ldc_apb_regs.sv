// APB register bank

module ldc_apb_regs (
  input  logic         clk_apb,
  input  logic         clk_core,
  input  logic         apb_reset_n,
  input  logic         apb_reset_gate_n,
  input  logic         apb_core_reset_n,
  input  logic         core_reset_n,
  input  logic         core_apb_reset_n,
  input  logic         apb_psel,
  // A transfer starts on apb_psel alone and is answered in its access cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_pwrite,
  // Bits 1:0 of the byte address select nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  output logic         config_run,
  output logic [6:0]   config_width,
  output logic [5:0]   config_height,
  output logic [3:0]   config_iterations,
  output logic [15:0]  config_step,
  output logic [15:0]  config_code_max,
  output logic [7:0]   config_blend,
  output logic [15:0]  config_column_map,
  output logic [107:0] config_row_map,
  output logic         commit_request,
  input  logic         commit_done,
  output logic         table_request,
  output logic         table_write,
  output logic         table_select,
  output logic [1:0]   table_bank,
  output logic [7:0]   table_address,
  output logic [127:0] table_write_data,
  input  logic         table_done,
  input  logic         table_error,
  input  logic [127:0] table_read_data,
  input  logic         core_busy,
  input  logic [7:0]   solve_count_gray,
  input  logic [15:0]  drop_count_gray
);

  localparam logic [9:0] ID_WORD          = 10'h000;
  localparam logic [9:0] CTRL_WORD        = 10'h001;
  localparam logic [9:0] PANEL_WORD       = 10'h002;
  localparam logic [9:0] SOLVE_WORD       = 10'h003;
  localparam logic [9:0] LIMITS_WORD      = 10'h004;
  localparam logic [9:0] COLUMN_MAP_WORD  = 10'h005;
  localparam logic [9:0] ROW_MAP0_WORD    = 10'h006;
  localparam logic [9:0] ROW_MAP1_WORD    = 10'h007;
  localparam logic [9:0] ROW_MAP2_WORD    = 10'h008;
  localparam logic [9:0] ROW_MAP3_WORD    = 10'h009;
  localparam logic [9:0] COMMIT_WORD      = 10'h00C;
  localparam logic [9:0] STATUS_WORD      = 10'h00D;
  localparam logic [9:0] IRQ_STATUS_WORD  = 10'h00E;
  localparam logic [9:0] IRQ_ENABLE_WORD  = 10'h00F;
  localparam logic [9:0] SOLVE_COUNT_WORD = 10'h010;
  localparam logic [9:0] DROP_COUNT_WORD  = 10'h011;
  localparam logic [9:0] TABLE_ADDR_WORD  = 10'h014;
  localparam logic [9:0] TABLE_CMD_WORD   = 10'h015;
  localparam logic [9:0] TABLE_DATA0_WORD = 10'h018;
  localparam logic [9:0] TABLE_DATA1_WORD = 10'h019;
  localparam logic [9:0] TABLE_DATA2_WORD = 10'h01A;
  localparam logic [9:0] TABLE_DATA3_WORD = 10'h01B;

  // ID: bits 31:8 name the block ("LDC"), bits 7:0 give the layout's revision
  // (0x01 for the first layout, 0x02 from ECO 1 on)
  localparam logic [31:0] BLOCK_ID = 32'h4C44_4302;

  logic [9:0]   word;
  logic         responding;
  logic         start;
  logic         access_error;
  logic         access_write;
  logic [31:0]  read_value;
  logic         ready;

  logic         run;
  logic [6:0]   width;
  logic [5:0]   height;
  logic [3:0]   iterations;
  logic [15:0]  step;
  logic [15:0]  code_max;
  logic [7:0]   blend;
  logic [15:0]  column_map;
  logic [107:0] row_map;

  logic         committed_once;
  logic         commit_start;
  logic         commit_pending;
  logic         commit_applied;
  logic         core_running_before;
  logic         core_released;
  logic         restored;

  logic         table_start;
  logic         table_pending;
  logic         table_finished;
  logic         table_refused;
  logic         table_core_done;

  logic         busy;
  logic [7:0]   solve_count_synced;
  logic [7:0]   solve_count_seen;
  logic [7:0]   solve_count;
  logic [15:0]  drop_count_synced;
  logic [15:0]  drop_count_seen;
  logic [15:0]  drop_count;
  logic [1:0]   irq_status;
  logic [1:0]   irq_enable;
  logic [1:0]   irq_event;

  // Synchronize the core status
  ldc_sync u_busy_sync (
    .clk(clk_apb),
    .data_in(core_busy),
    .data_out(busy)
  );

  ldc_sync #(.WIDTH(8)) u_solve_count_sync (
    .clk(clk_apb),
    .data_in(solve_count_gray),
    .data_out(solve_count_synced)
  );

  ldc_sync #(.WIDTH(16)) u_drop_count_sync (
    .clk(clk_apb),
    .data_in(drop_count_gray),
    .data_out(drop_count_synced)
  );

  // Convert the counts to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      solve_count[i] = ^(solve_count_synced >> i);
    end
    for (int i = 0; i < 16; i++) begin
      drop_count[i] = ^(drop_count_synced >> i);
    end
  end

  // Start a transfer in its first cycle
  // A transfer whose setup cycle fell inside the reset starts in its access
  // cycle instead, one cycle later.
  assign word = apb_paddr[11:2];
  assign responding = ready || table_pending;
  assign start = apb_psel && !responding;
  assign access_write = start && apb_pwrite && !access_error;

  // Decode the address
  always_comb begin
    access_error = 1'b0;
    read_value = 32'd0;
    case (word)
      ID_WORD: begin
        read_value = BLOCK_ID;
        access_error = apb_pwrite;
      end
      CTRL_WORD: begin
        read_value = {31'd0, run};
        access_error = apb_pwrite && commit_pending;
      end
      PANEL_WORD: begin
        read_value = {18'd0, height, 1'b0, width};
        access_error = apb_pwrite && (commit_pending
                                      || apb_pwdata[6:0] == 7'd0 || apb_pwdata[6:0] > 7'd96
                                      || apb_pwdata[13:8] == 6'd0 || apb_pwdata[13:8] > 6'd54);
      end
      SOLVE_WORD: begin
        read_value = {step, 12'd0, iterations};
        access_error = apb_pwrite && (commit_pending || apb_pwdata[3:0] == 4'd0);
      end
      LIMITS_WORD: begin
        read_value = {8'd0, blend, code_max};
        access_error = apb_pwrite && commit_pending;
      end
      COLUMN_MAP_WORD: begin
        read_value = {16'd0, column_map};
        access_error = apb_pwrite && commit_pending;
      end
      ROW_MAP0_WORD: begin
        read_value = row_map[31:0];
        access_error = apb_pwrite && commit_pending;
      end
      ROW_MAP1_WORD: begin
        read_value = row_map[63:32];
        access_error = apb_pwrite && commit_pending;
      end
      ROW_MAP2_WORD: begin
        read_value = row_map[95:64];
        access_error = apb_pwrite && commit_pending;
      end
      ROW_MAP3_WORD: begin
        read_value = {20'd0, row_map[107:96]};
        access_error = apb_pwrite && commit_pending;
      end
      COMMIT_WORD: begin
        access_error = apb_pwrite && (commit_pending || !apb_core_reset_n);
      end
      STATUS_WORD: begin
        read_value = {28'd0, restored, !apb_core_reset_n, busy, commit_pending};
      end
      IRQ_STATUS_WORD: begin
        read_value = {30'd0, irq_status};
      end
      IRQ_ENABLE_WORD: begin
        read_value = {30'd0, irq_enable};
      end
      SOLVE_COUNT_WORD: begin
        read_value = {24'd0, solve_count};
        access_error = apb_pwrite;
      end
      DROP_COUNT_WORD: begin
        read_value = {16'd0, drop_count};
        access_error = apb_pwrite;
      end
      TABLE_ADDR_WORD: begin
        read_value = {19'd0, table_select, 2'd0, table_bank, table_address};
      end
      TABLE_CMD_WORD: begin
        access_error = apb_pwrite && ((apb_pwdata != 32'd1 && apb_pwdata != 32'd2)
                                      || (!table_select && table_bank == 2'd3)
                                      || busy || commit_pending || !apb_core_reset_n);
      end
      TABLE_DATA0_WORD: begin
        read_value = table_write_data[31:0];
      end
      TABLE_DATA1_WORD: begin
        read_value = table_write_data[63:32];
      end
      TABLE_DATA2_WORD: begin
        read_value = table_write_data[95:64];
      end
      TABLE_DATA3_WORD: begin
        read_value = table_write_data[127:96];
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // Respond in the next cycle, or when the table access ends
  always_ff @(posedge clk_apb) begin
    if (!apb_reset_n) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (start) begin
      ready <= !table_start;
      apb_pslverr <= access_error;
      apb_prdata <= read_value;
    end else if (table_pending) begin
      ready <= table_finished || !apb_core_reset_n;
      apb_pslverr <= table_refused || !apb_core_reset_n;
    end else begin
      ready <= 1'b0;
    end
  end

  // Stop accepting transfers at once on reset
  assign apb_pready = ready && apb_reset_gate_n;

  // Write the live configuration
  always_ff @(posedge clk_apb) begin
    if (!apb_reset_n) begin
      run <= 1'b0;
      width <= 7'd96;
      height <= 6'd54;
      iterations <= 4'd8;
      step <= 16'h1000;
      code_max <= 16'hFFFF;
      blend <= 8'h80;
      column_map <= 16'd0;
      row_map <= 108'd0;
    end else if (access_write) begin
      case (word)
        CTRL_WORD: begin
          run <= apb_pwdata[0];
        end
        PANEL_WORD: begin
          width <= apb_pwdata[6:0];
          height <= apb_pwdata[13:8];
        end
        SOLVE_WORD: begin
          iterations <= apb_pwdata[3:0];
          step <= apb_pwdata[31:16];
        end
        LIMITS_WORD: begin
          code_max <= apb_pwdata[15:0];
          blend <= apb_pwdata[23:16];
        end
        COLUMN_MAP_WORD: begin
          column_map <= apb_pwdata[15:0];
        end
        ROW_MAP0_WORD: begin
          row_map[31:0] <= apb_pwdata;
        end
        ROW_MAP1_WORD: begin
          row_map[63:32] <= apb_pwdata;
        end
        ROW_MAP2_WORD: begin
          row_map[95:64] <= apb_pwdata;
        end
        ROW_MAP3_WORD: begin
          row_map[107:96] <= apb_pwdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Copy the committed set
  assign commit_applied = access_write && word == COMMIT_WORD && apb_pwdata[0];

  always_ff @(posedge clk_apb) begin
    if (!apb_reset_n) begin
      config_run <= 1'b0;
      config_width <= 7'd96;
      config_height <= 6'd54;
      config_iterations <= 4'd8;
      config_step <= 16'h1000;
      config_code_max <= 16'hFFFF;
      config_blend <= 8'h80;
      config_column_map <= 16'd0;
      config_row_map <= 108'd0;
    end else if (commit_applied) begin
      config_run <= run;
      config_width <= width;
      config_height <= height;
      config_iterations <= iterations;
      config_step <= step;
      config_code_max <= code_max;
      config_blend <= blend;
      config_column_map <= column_map;
      config_row_map <= row_map;
    end
  end

  // Send the committed set again when the core leaves a reset
  assign core_released = apb_core_reset_n && !core_running_before;
  assign commit_start = commit_applied || (core_released && committed_once);

  always_ff @(posedge clk_apb) begin
    if (!apb_reset_n) begin
      core_running_before <= 1'b1;
      committed_once <= 1'b0;
      restored <= 1'b0;
    end else begin
      core_running_before <= apb_core_reset_n;
      committed_once <= committed_once || commit_applied;
      if (core_released && committed_once) begin
        restored <= 1'b1;
      end else if (access_write && word == STATUS_WORD && apb_pwdata[3]) begin
        restored <= 1'b0;
      end
    end
  end

  // The commit is posted, so its completion pulse is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  ldc_cdc_handshake u_commit_handshake (
    .clk_apb(clk_apb),
    .apb_reset_n(apb_reset_n),
    .apb_core_reset_n(apb_core_reset_n),
    .apb_start(commit_start),
    .apb_pending(commit_pending),
    .apb_done(),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .core_apb_reset_n(core_apb_reset_n),
    .core_request(commit_request),
    .core_done(commit_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Stage the table access
  assign table_start = access_write && word == TABLE_CMD_WORD;

  always_ff @(posedge clk_apb) begin
    if (!apb_reset_n) begin
      table_select <= 1'b0;
      table_bank <= 2'd0;
      table_address <= 8'd0;
      table_write <= 1'b0;
      table_write_data <= 128'd0;
    end else begin
      if (access_write && word == TABLE_ADDR_WORD) begin
        table_select <= apb_pwdata[12];
        table_bank <= apb_pwdata[9:8];
        table_address <= apb_pwdata[7:0];
      end
      if (table_start) begin
        table_write <= apb_pwdata[0];
      end
      if (access_write && word == TABLE_DATA0_WORD) begin
        table_write_data[31:0] <= apb_pwdata;
      end else if (table_finished && !table_refused && !table_write) begin
        table_write_data[31:0] <= table_read_data[31:0];
      end
      if (access_write && word == TABLE_DATA1_WORD) begin
        table_write_data[63:32] <= apb_pwdata;
      end else if (table_finished && !table_refused && !table_write) begin
        table_write_data[63:32] <= table_read_data[63:32];
      end
      if (access_write && word == TABLE_DATA2_WORD) begin
        table_write_data[95:64] <= apb_pwdata;
      end else if (table_finished && !table_refused && !table_write) begin
        table_write_data[95:64] <= table_read_data[95:64] & {32{!table_select}};
      end
      if (access_write && word == TABLE_DATA3_WORD) begin
        table_write_data[127:96] <= apb_pwdata;
      end else if (table_finished && !table_refused && !table_write) begin
        table_write_data[127:96] <= table_read_data[127:96] & {32{!table_select}};
      end
    end
  end

  ldc_cdc_handshake u_table_handshake (
    .clk_apb(clk_apb),
    .apb_reset_n(apb_reset_n),
    .apb_core_reset_n(apb_core_reset_n),
    .apb_start(table_start),
    .apb_pending(table_pending),
    .apb_done(table_finished),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .core_apb_reset_n(core_apb_reset_n),
    .core_request(table_request),
    .core_done(table_core_done)
  );

  // Hold the refusal for the APB side
  // The flag changes with the acknowledge's rise and stays until the next
  // access, so it is stable whenever the APB side samples it.
  assign table_core_done = table_done || table_error;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || !core_apb_reset_n) begin
      table_refused <= 1'b0;
    end else if (table_request && table_core_done) begin
      table_refused <= table_error;
    end
  end

  // Raise the interrupt on new counts
  // A core reset clears both counts, and the events are masked while this
  // side holds the core in reset (apb_core_reset_n low). The core side
  // leaves reset up to four clk_apb edges before the mask lifts, so a count
  // can already have left zero by then: a beat dropped after the release is
  // counted at once. The seen copies are therefore held at zero, the count
  // of a reset core, while the mask is on, and the first comparison after it
  // lifts raises the event for any count that has changed since the reset.
  assign irq_event[0] = solve_count_synced != solve_count_seen;
  assign irq_event[1] = drop_count_synced != drop_count_seen;

  always_ff @(posedge clk_apb) begin
    if (!apb_core_reset_n) begin
      solve_count_seen <= 8'd0;
      drop_count_seen <= 16'd0;
    end else begin
      solve_count_seen <= solve_count_synced;
      drop_count_seen <= drop_count_synced;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (!apb_reset_n) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
    end else begin
      if (access_write && word == IRQ_ENABLE_WORD) begin
        irq_enable <= apb_pwdata[1:0];
      end
      if (access_write && word == IRQ_STATUS_WORD) begin
        irq_status <= (irq_status & ~apb_pwdata[1:0]) | (irq_event & {2{apb_core_reset_n}});
      end else begin
        irq_status <= irq_status | (irq_event & {2{apb_core_reset_n}});
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

endmodule
