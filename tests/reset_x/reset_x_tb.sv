// Four-state reset bench
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_HALF = 0.561;
  localparam realtime PIX_HALF = 0.8415;
  localparam realtime APB_HALF = 5.0;

  // Minimum reset lengths of the specification
  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime PIX_RESET_NS = 7.0;
  localparam realtime APB_RESET_NS = 40.0;

  localparam realtime WATCH_NS = 300.0;
  localparam int CONTROLS = 32;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic        stats_valid = 1'b0;
  logic        stats_ready;
  logic [63:0] stats_data = '0;
  logic        pred_valid;
  logic        pred_ready = 1'b1;
  logic [63:0] pred_data;
  logic        drive_valid;
  logic        drive_ready = 1'b1;
  logic [31:0] drive_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;

  logic [CONTROLS-1:0] control;
  logic                watching = 1'b0;
  int                  misses = 0;
  int                  samples = 0;
  string               phase = "power-up";

  kanawha_ldc dut (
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
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF) clk_core = !clk_core;
  always #(PIX_HALF) clk_pix = !clk_pix;
  always #(APB_HALF) clk_apb = !clk_apb;

  // Gather the control outputs and the macros' enables
  assign control = {
    stats_ready, pred_valid, drive_valid, apb_pready, apb_pslverr, irq,
    dut.u_stats_ingest.u_targets_bank0.u_macro.ce_in, dut.u_stats_ingest.u_targets_bank0.u_macro.we_in,
    dut.u_stats_ingest.u_targets_bank1.u_macro.ce_in, dut.u_stats_ingest.u_targets_bank1.u_macro.we_in,
    dut.u_stats_ingest.u_targets_bank2.u_macro.ce_in, dut.u_stats_ingest.u_targets_bank2.u_macro.we_in,
    dut.u_gains_bank0.u_macro.ce_in, dut.u_gains_bank0.u_macro.we_in,
    dut.u_gains_bank1.u_macro.ce_in, dut.u_gains_bank1.u_macro.we_in,
    dut.u_gains_bank2.u_macro.ce_in, dut.u_gains_bank2.u_macro.we_in,
    dut.u_codes_set0_bank0.u_macro.ce_in, dut.u_codes_set0_bank0.u_macro.we_in,
    dut.u_codes_set0_bank1.u_macro.ce_in, dut.u_codes_set0_bank1.u_macro.we_in,
    dut.u_codes_set0_bank2.u_macro.ce_in, dut.u_codes_set0_bank2.u_macro.we_in,
    dut.u_codes_set1_bank0.u_macro.ce_in, dut.u_codes_set1_bank0.u_macro.we_in,
    dut.u_codes_set1_bank1.u_macro.ce_in, dut.u_codes_set1_bank1.u_macro.we_in,
    dut.u_codes_set1_bank2.u_macro.ce_in, dut.u_codes_set1_bank2.u_macro.we_in,
    dut.u_weight_table.u_weights.u_macro.ce_in, dut.u_weight_table.u_weights.u_macro.we_in
  };

  function automatic string control_name(input int index);
    string macros [13];
    macros[0] = "u_targets_bank0";
    macros[1] = "u_targets_bank1";
    macros[2] = "u_targets_bank2";
    macros[3] = "u_gains_bank0";
    macros[4] = "u_gains_bank1";
    macros[5] = "u_gains_bank2";
    macros[6] = "u_codes_set0_bank0";
    macros[7] = "u_codes_set0_bank1";
    macros[8] = "u_codes_set0_bank2";
    macros[9] = "u_codes_set1_bank0";
    macros[10] = "u_codes_set1_bank1";
    macros[11] = "u_codes_set1_bank2";
    macros[12] = "u_weights";
    case (CONTROLS - 1 - index)
      0: return "stats_ready";
      1: return "pred_valid";
      2: return "drive_valid";
      3: return "apb_pready";
      4: return "apb_pslverr";
      5: return "irq";
      default: begin
        if ((CONTROLS - 1 - index - 6) % 2 == 0) begin
          return {macros[(CONTROLS - 1 - index - 6) / 2], ".ce_in"};
        end
        return {macros[(CONTROLS - 1 - index - 6) / 2], ".we_in"};
      end
    endcase
  endfunction

  // Check every control on each falling edge
  task automatic check_controls(input string clock_name);
    if (watching) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          misses++;
          if (misses <= 20) begin
            $display("reset_x: MISS %s is %b at %0.3f ns (%s, %s)",
                     control_name(index), control[index], $realtime, clock_name, phase);
          end
        end
      end
    end
  endtask

  always @(negedge clk_core) check_controls("clk_core");
  always @(negedge clk_pix) check_controls("clk_pix");
  always @(negedge clk_apb) check_controls("clk_apb");

  // Read a register over APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    int cycles;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1 && cycles < 100) begin
      cycles++;
      @(posedge clk_apb);
    end
    value = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (cycles >= 100) begin
      misses++;
      $display("reset_x: MISS apb_pready never rose for a read of 0x%03h (%s)", address, phase);
    end
  endtask

  task automatic read_id();
    logic [31:0] value;
    logic error;
    apb_read(12'h000, value, error);
    if (value !== 32'h4C44_4302 || error !== 1'b0) begin
      misses++;
      $display("reset_x: MISS ID reads %h with error %b (%s)", value, error, phase);
    end
  endtask

  // Send statistics beats of row 0
  task automatic send_beats(input int count);
    int cycles;
    for (int column = 0; column < count; column++) begin
      @(posedge clk_pix);
      #0.2;
      stats_valid = 1'b1;
      stats_data = {18'd0, 6'd0, 1'b0, 7'(column), 16'h2000, 16'h1000};
      cycles = 0;
      @(posedge clk_pix);
      while (stats_ready !== 1'b1 && cycles < 100) begin
        cycles++;
        @(posedge clk_pix);
      end
      if (cycles >= 100) begin
        misses++;
        $display("reset_x: MISS stats_ready never rose (%s)", phase);
      end
    end
    #0.2;
    stats_valid = 1'b0;
  endtask

  // Apply one reset of its minimum length and watch what follows
  task automatic pulse_reset(input int domain, input realtime length);
    string names [3];
    names[0] = "rst_core_n";
    names[1] = "rst_pix_n";
    names[2] = "rst_apb_n";
    phase = {names[domain], " alone"};
    $display("reset_x: %s for %0.1f ns at %0.3f ns", phase, length, $realtime);
    if (domain == 0) rst_core_n = 1'b0;
    if (domain == 1) rst_pix_n = 1'b0;
    if (domain == 2) rst_apb_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_apb_n = 1'b1;
    read_id();
    send_beats(2);
    #(WATCH_NS);
  endtask

  initial begin
    $display("reset_x: all state unknown, every reset asserted at 0 ns");

    // Release each power-up reset after its minimum length
    #(PIX_RESET_NS + 0.3);
    rst_pix_n = 1'b1;
    #(CORE_RESET_NS - PIX_RESET_NS);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    watching = 1'b1;
    $display("reset_x: resets released at %0.3f ns, watching %0d controls", $realtime, CONTROLS);
    read_id();
    send_beats(4);
    #(WATCH_NS);

    // Reset each domain alone
    pulse_reset(0, CORE_RESET_NS);
    pulse_reset(1, PIX_RESET_NS);
    pulse_reset(2, APB_RESET_NS);

    if (misses == 0) begin
      $display("reset_x: PASS %0d samples of %0d controls, none unknown", samples, CONTROLS);
    end else begin
      $display("reset_x: FAIL %0d unknown samples in %0d", misses, samples);
    end
    $finish;
  end

endmodule
