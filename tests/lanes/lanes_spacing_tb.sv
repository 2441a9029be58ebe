// Group spacing bench

`timescale 1ns / 1ps

module ldc_lanes_spacing_tb #(
  parameter int LANES = 12,
  parameter int WIDTH = 48,
  parameter int HEIGHT = 2,
  parameter int ITERATIONS = 1
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PANEL = 12'h008;
  localparam logic [11:0] ADDR_SOLVE = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT = 12'h030;
  localparam logic [11:0] ADDR_STATUS = 12'h034;

  localparam int ZONES = WIDTH * HEIGHT;
  localparam int DRIVE_BEATS = (ZONES + 1) / 2;
  localparam int PRED_BEATS = (ZONES + 3) / 4;
  localparam int APB_WAIT_LIMIT = 5000;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic stats_valid = 1'b0;
  logic stats_ready;
  logic [63:0] stats_data = '0;
  logic pred_valid;
  logic pred_ready = 1'b1;
  logic [63:0] pred_data;
  logic drive_valid;
  logic drive_ready = 1'b1;
  logic [31:0] drive_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [15:0] scan_out;

  kanawha_ldc #(
    .LANES(LANES)
  ) dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .stats_valid(stats_valid),
    .stats_ready(stats_ready),
    .stats_data(stats_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .drive_valid(drive_valid),
    .drive_ready(drive_ready),
    .drive_data(drive_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // Clocks
  real core_period_ns = 1.010;
  real watchdog_us = 100.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.3;
    forever #0.8415 clk_pix = ~clk_pix;
  end

  initial begin
    #0.7;
    forever #5.0 clk_apb = ~clk_apb;
  end

  longint core_cycle = 0;
  int drive_count = 0;
  int pred_count = 0;
  longint last_drive_cycle = -1;
  longint last_pred_cycle = -1;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Stop on a hang
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: no end after %0.1f us (drive beats %0d of %0d, prediction beats %0d of %0d)",
             watchdog_us, drive_count, DRIVE_BEATS, pred_count, PRED_BEATS);
    $finish;
  end

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'h0;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_apb);
      waited++;
      if (apb_pready) break;
      if (waited > APB_WAIT_LIMIT) begin
        $display("ERROR apb: transfer to %03h never completes", address);
        $finish;
      end
    end
    read_data = apb_prdata;
    if (apb_pslverr) $display("ERROR apb: %s of %03h ends with apb_pslverr", write ? "write" : "read", address);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  // Statistics source
  logic [63:0] stats_queue [$];
  int stats_count = 0;
  longint last_stats_cycle = -1;

  always @(posedge clk_pix) begin
    if (stats_valid && stats_ready) begin
      stats_count++;
      last_stats_cycle = core_cycle;
    end
    if ((!stats_valid || stats_ready) && stats_queue.size() > 0) begin
      stats_data <= stats_queue.pop_front();
      stats_valid <= 1'b1;
    end else if (!stats_valid || stats_ready) begin
      stats_valid <= 1'b0;
    end
  end

  // Count the beats at the always-ready sinks
  always @(posedge clk_core) begin
    if (rst_core_n && drive_valid && drive_ready) begin
      drive_count++;
      last_drive_cycle = core_cycle;
    end
    if (rst_core_n && pred_valid && pred_ready) begin
      pred_count++;
      last_pred_cycle = core_cycle;
    end
  end

  // Record each group start and end from the sequencer
  // Sampled at the falling edge, so that each line names the cycle in which
  // the strobe is high; the group starts at the rising edge that ends it.
  int group_count = 0;

  always @(negedge clk_core) begin
    if (rst_core_n && dut.u_sequencer.start_group) begin
      $display("GROUP cycle=%0d pass=%0d prediction=%0d last_update=%0d", core_cycle,
               dut.u_sequencer.pending_pass, dut.u_sequencer.pending_prediction,
               dut.u_sequencer.pending_last_update);
      group_count++;
    end
    if (rst_core_n && dut.u_sequencer.group_end) $display("GROUP_END cycle=%0d", core_cycle);
  end

  // Configure, send one frame and wait for both streams
  initial begin
    logic [31:0] value;
    int polls;
    $display("CONFIG lanes=%0d width=%0d height=%0d iterations=%0d period_ns=%0.3f", LANES, WIDTH, HEIGHT,
             ITERATIONS, core_period_ns);

    // Reset all three domains together
    #100;
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (4) @(posedge clk_apb);

    apb_read(ADDR_ID, value);
    $display("NOTE ID %08h", value);
    apb_write(ADDR_PANEL, 32'((HEIGHT << 8) | WIDTH));
    apb_write(ADDR_SOLVE, 32'h1000_0000 | 32'(ITERATIONS));
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_COMMIT, 32'h1);

    // Wait for the commit to be applied
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
      if (polls > 1000) begin
        $display("ERROR commit: COMMIT_PENDING still set after %0d reads", polls);
        $finish;
      end
    end while (value[0]);
    $display("NOTE commit applied at cycle %0d", core_cycle);

    // Send the frame in raster order
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        logic [15:0] mean;
        mean = 16'(16'h2000 + 64 * (y * WIDTH + x));
        stats_queue.push_back({18'h0, 6'(y), 1'b0, 7'(x), 16'(mean + 16'h0100), mean});
      end
    end

    wait (drive_count >= DRIVE_BEATS && pred_count >= PRED_BEATS);

    // Watch for extra beats or groups after the solve
    repeat (500) @(posedge clk_core);
    $display("STATS count=%0d last_cycle=%0d", stats_count, last_stats_cycle);
    $display("DRIVE count=%0d expected=%0d last_cycle=%0d", drive_count, DRIVE_BEATS, last_drive_cycle);
    $display("PRED count=%0d expected=%0d last_cycle=%0d", pred_count, PRED_BEATS, last_pred_cycle);
    $display("END cycle=%0d groups=%0d", core_cycle, group_count);
    $finish;
  end

endmodule
