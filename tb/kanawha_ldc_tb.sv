// Kanawha-LDC top-level testbench

`timescale 1ns / 1ps

module kanawha_ldc_tb;

  import ldc_reference_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PANEL = 12'h008;
  localparam logic [11:0] ADDR_SOLVE = 12'h00C;
  localparam logic [11:0] ADDR_LIMITS = 12'h010;
  localparam logic [11:0] ADDR_COLUMN_MAP = 12'h014;
  localparam logic [11:0] ADDR_ROW_MAP0 = 12'h018;
  localparam logic [11:0] ADDR_ROW_MAP1 = 12'h01C;
  localparam logic [11:0] ADDR_ROW_MAP2 = 12'h020;
  localparam logic [11:0] ADDR_ROW_MAP3 = 12'h024;
  localparam logic [11:0] ADDR_COMMIT = 12'h030;
  localparam logic [11:0] ADDR_STATUS = 12'h034;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h038;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h03C;
  localparam logic [11:0] ADDR_SOLVE_COUNT = 12'h040;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h044;
  localparam logic [11:0] ADDR_TABLE_ADDR = 12'h050;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h054;
  localparam logic [11:0] ADDR_TABLE_DATA0 = 12'h060;
  localparam logic [11:0] ADDR_TABLE_DATA1 = 12'h064;
  localparam logic [11:0] ADDR_TABLE_DATA2 = 12'h068;
  localparam logic [11:0] ADDR_TABLE_DATA3 = 12'h06C;

  // Block identifier, with the layout's revision in bits 7:0
  localparam logic [31:0] BLOCK_ID = 32'h4C44_4302;

  // Status and interrupt bits
  localparam int COMMIT_PENDING = 0;
  localparam int BUSY = 1;
  localparam int CORE_RESET = 2;
  localparam int RESTORED = 3;
  localparam int SOLVE_DONE = 0;
  localparam int DROPPED = 1;

  // Clock phases and the specification's minimum reset lengths, in ns
  localparam real PIX_HIGH_NS = 0.841;
  localparam real PIX_LOW_NS = 0.842;
  localparam real APB_HALF_NS = 5.0;
  localparam real CORE_RESET_NS = 40.0;
  localparam real PIX_RESET_NS = 7.0;
  localparam real APB_RESET_NS = 40.0;

  // Solve time of the full panel
  localparam longint SOLVE_LIMIT_CYCLES = 891000;
  localparam longint PASS_CYCLES = 54 * ((96 + LANES - 1) / LANES) * 225;
  localparam longint SOLVE_MARGIN_CYCLES = 500;

  // Ports
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pix_n = 1'b1;
  logic rst_apb_n = 1'b1;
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real core_period_ns = 1.122;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start the other clocks at unrelated phases
  initial begin
    #0.3;
    forever begin
      clk_pix = 1'b1;
      #(PIX_HIGH_NS);
      clk_pix = 1'b0;
      #(PIX_LOW_NS);
    end
  end

  initial begin
    #0.7;
    forever #(APB_HALF_NS) clk_apb = ~clk_apb;
  end

  // Progress, failures and the watchdog
  string test_name = "workload";
  int seed = 1;
  int failures = 0;
  bit checks_on = 1'b0;
  longint core_cycle = 0;
  real watchdog_us = 100.0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  function automatic void note(string text);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  // Pick a string; a ternary of two literals would pad the shorter one
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void finish_bench();
    report_memory_enables();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("[%9.3f us] BENCH FAIL %s: %s", $realtime / 1000.0, test_name, text);
    if (failures >= 8) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime / 1000.0 > watchdog_us) begin
        fail($sformatf("watchdog: the run is still going after %0.0f us", watchdog_us));
        finish_bench();
      end
    end
  end

  // APB master
  typedef enum int {APB_OK, APB_ERROR, APB_ABORTED} apb_result_t;
  int apb_wait_cycles = 0;

  // Transfer request to the APB driver
  event apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_reply_data;
  apb_result_t apb_reply;
  event apb_reply_event;

  // Start the setup phase at once, so that a request made right after an edge or a
  // reset release puts the transfer in the very next cycle.
  initial begin
    forever begin
      @(apb_request);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_write ? apb_request_data : 32'h0;
      @(posedge clk_apb);
      apb_penable <= 1'b1;
      apb_wait_cycles = 0;
      apb_reply = APB_ABORTED;
      apb_reply_data = '0;
      forever begin
        @(posedge clk_apb);
        apb_wait_cycles++;
        if (apb_pready) begin
          apb_reply_data = apb_prdata;
          apb_reply = apb_pslverr ? APB_ERROR : APB_OK;
          break;
        end
        if (!rst_apb_n) break;
        if (apb_wait_cycles > 5000) begin
          fail($sformatf("APB transfer to %03h never completes", apb_request_address));
          break;
        end
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      -> apb_reply_event;
    end
  end

  // Case files written by model/make_cases.py
  logic [127:0] case_gains [768];
  logic [63:0] case_weights [256];
  logic [31:0] case_config [10];
  logic [63:0] case_stats [5184];
  logic [31:0] case_drive [2592];
  logic [63:0] case_pred [1296];

  // Scoreboard
  class StatsFrame;
    string name;
    logic [63:0] beats [$];
  endclass

  class SolveRecord;
    string name;
    int width = 0;
    logic [31:0] drive [$];
    logic [63:0] pred [$];
    int drive_seen = 0;
    int pred_seen = 0;
    longint last_drive_cycle = 0;
    real last_pred_ns = 0.0;
    longint weight_reads = 0;
  endclass

  LdcModel model = new;
  ldc_config_t applied_config = RESET_CONFIG;
  ldc_config_t committed_config = RESET_CONFIG;
  bit committed_since_apb_reset = 1'b0;
  StatsFrame pending_frames [$];
  SolveRecord solves [$];
  int drive_solve = 0;
  int pred_solve = 0;
  int frame_number = 0;

  function automatic void start_model_solve();
    StatsFrame frame;
    SolveRecord record;
    frame = pending_frames.pop_front();
    model.error = "";
    model.ingest(applied_config, frame.beats);
    model.solve_frame(applied_config);
    if (model.error != "") fail({"reference model: ", model.error});
    record = new;
    record.name = frame.name;
    record.width = config_width(applied_config);
    record.weight_reads = longint'(config_iterations(applied_config) + 1) * config_height(applied_config)
                        * ((config_width(applied_config) + LANES - 1) / LANES) * 225;
    record.drive = model.drive_beats;
    record.pred = model.pred_beats;
    solves.push_back(record);
  endfunction

  function automatic SolveRecord stream_record(bit drive_stream);
    int index;
    index = drive_stream ? drive_solve : pred_solve;
    while (index < solves.size() && (drive_stream ? solves[index].drive_seen == solves[index].drive.size()
                                                  : solves[index].pred_seen == solves[index].pred.size()))
      index++;
    if (index == solves.size()) begin
      if (pending_frames.size() == 0) return null;
      start_model_solve();
    end
    if (drive_stream) drive_solve = index;
    else pred_solve = index;
    return solves[index];
  endfunction

  function automatic string zone_name(int zone, int width);
    return $sformatf("(%0d, %0d)", zone / width, zone % width);
  endfunction

  function automatic void take_drive_beat(logic [31:0] data);
    SolveRecord record;
    int beat;
    record = stream_record(1'b1);
    if (record == null) begin
      fail($sformatf("drive beat %08h arrives with no solve expected", data));
      return;
    end
    beat = record.drive_seen;
    if (data !== record.drive[beat])
      fail($sformatf("%s: drive beat %0d (zone %s): expected %08h, seen %08h", record.name, beat,
                     zone_name(2 * beat, record.width), record.drive[beat], data));
    record.drive_seen++;
    if (record.drive_seen == record.drive.size()) record.last_drive_cycle = core_cycle;
  endfunction

  function automatic void take_pred_beat(logic [63:0] data);
    SolveRecord record;
    int beat;
    record = stream_record(1'b0);
    if (record == null) begin
      fail($sformatf("prediction beat %016h arrives with no solve expected", data));
      return;
    end
    beat = record.pred_seen;
    if (data !== record.pred[beat])
      fail($sformatf("%s: prediction beat %0d (zone %s): expected %016h, seen %016h", record.name, beat,
                     zone_name(4 * beat, record.width), record.pred[beat], data));
    record.pred_seen++;
    if (record.pred_seen == record.pred.size()) record.last_pred_ns = $realtime;
  endfunction

  function automatic bit outputs_done();
    if (pending_frames.size() != 0) return 1'b0;
    foreach (solves[i])
      if (solves[i].drive_seen != solves[i].drive.size() || solves[i].pred_seen != solves[i].pred.size()) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void flush_solves();
    pending_frames.delete();
    solves.delete();
    drive_solve = 0;
    pred_solve = 0;
    model.codes_valid = 1'b0;
  endfunction

  // Statistics source
  logic [63:0] stats_queue [$];
  bit stats_holding = 1'b0;
  int stats_gap_percent = 0;
  longint stats_accepted = 0;
  longint stats_watch = -1;
  event stats_watch_event;
  longint last_stats_cycle = 0;
  real last_stats_ns = 0.0;

  always @(posedge clk_pix) begin
    if (checks_on && stats_ready && (!rst_pix_n || !rst_core_n))
      fail($sformatf("stats_ready is high while %s is low", choose(!rst_pix_n, "rst_pix_n", "rst_core_n")));
    if (stats_holding && stats_ready) begin
      stats_accepted++;
      last_stats_cycle = core_cycle;
      last_stats_ns = $realtime;
      stats_holding = 1'b0;
      if (stats_accepted == stats_watch) -> stats_watch_event;
    end
    if (!stats_holding && stats_queue.size() > 0 && (stats_gap_percent == 0 || random_range(0, 99) >= stats_gap_percent)) begin
      stats_data <= stats_queue.pop_front();
      stats_valid <= 1'b1;
      stats_holding = 1'b1;
    end else if (!stats_holding) begin
      stats_valid <= 1'b0;
    end
  end

  // Output sinks
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_BURSTS, SINK_STOPPED} sink_mode_t;
  sink_mode_t drive_sink = SINK_READY;
  sink_mode_t pred_sink = SINK_READY;
  int drive_sink_left = 0;
  int pred_sink_left = 0;

  // Hold ready low for up to 1500 cycles at a time, long enough to fill either buffer
  always @(posedge clk_core) begin
    case (drive_sink)
      SINK_READY: drive_ready <= 1'b1;
      SINK_STOPPED: drive_ready <= 1'b0;
      SINK_RANDOM: drive_ready <= 1'((random32() >> 7) & 1);
      SINK_BURSTS: begin
        if (drive_sink_left == 0) begin
          drive_ready <= !drive_ready;
          drive_sink_left = drive_ready ? random_range(1, 1500) : random_range(1, 300);
        end else begin
          drive_sink_left--;
        end
      end
    endcase
  end

  always @(posedge clk_core) begin
    case (pred_sink)
      SINK_READY: pred_ready <= 1'b1;
      SINK_STOPPED: pred_ready <= 1'b0;
      SINK_RANDOM: pred_ready <= 1'((random32() >> 9) & 1);
      SINK_BURSTS: begin
        if (pred_sink_left == 0) begin
          pred_ready <= !pred_ready;
          pred_sink_left = pred_ready ? random_range(1, 1500) : random_range(1, 300);
        end else begin
          pred_sink_left--;
        end
      end
    endcase
  end

  // Output monitors
  bit core_reset_event = 1'b0;
  bit drive_waiting = 1'b0;
  bit pred_waiting = 1'b0;
  logic [31:0] drive_waiting_data;
  logic [63:0] pred_waiting_data;

  always @(negedge rst_core_n) core_reset_event = 1'b1;

  always @(posedge clk_core) begin
    if (checks_on) begin
      if (!rst_core_n && (drive_valid || pred_valid))
        fail($sformatf("%s is high while rst_core_n is low", choose(drive_valid, "drive_valid", "pred_valid")));
      if (rst_core_n && drive_valid && drive_ready) take_drive_beat(drive_data);
      if (rst_core_n && pred_valid && pred_ready) take_pred_beat(pred_data);

      // Hold valid and data until the transfer, unless a core reset came between
      if (drive_waiting && rst_core_n && !core_reset_event && (!drive_valid || drive_data !== drive_waiting_data))
        fail($sformatf("drive beat %08h withdrawn or changed before it transferred", drive_waiting_data));
      if (pred_waiting && rst_core_n && !core_reset_event && (!pred_valid || pred_data !== pred_waiting_data))
        fail($sformatf("prediction beat %016h withdrawn or changed before it transferred", pred_waiting_data));
    end
    drive_waiting = rst_core_n && drive_valid && !drive_ready;
    drive_waiting_data = drive_data;
    pred_waiting = rst_core_n && pred_valid && !pred_ready;
    pred_waiting_data = pred_data;
    core_reset_event = 1'b0;
  end

  always @(posedge clk_apb) begin
    if (checks_on && !rst_apb_n && apb_pready) fail("apb_pready is high while rst_apb_n is low");
  end

  // Memory enables: rules M1 to M5 of the specification's "Power behaviour"
  // Each macro model (tb/ldc_macro_models.sv) stores its pins at every clk_core
  // edge in ldc_macro_probe_pkg; this monitor reads them at the falling edge
  // that follows and judges them against the rules, with the core's state taken
  // from the ports alone: the reset ports, the statistics beats accepted, the
  // APB table commands and the beats that the scoreboard still expects.
  //   M1 reset: from edge 4 of a core reset until rst_core_n rises, no macro
  //     is enabled.
  //   M2 idle: no macro is enabled while no solve is expected (the scoreboard
  //     expects no beat), no table command is in its transfer or in the
  //     TABLE_TAIL_CYCLES after it, and no statistics beat was accepted in the
  //     last INGEST_CYCLES.
  //   M3 owners: a gains, codes or weights macro is enabled only while a solve
  //     is expected or a table command is open; a targets macro only while a
  //     solve is expected or within INGEST_CYCLES of an accepted beat.
  //   M4 table command: one that completes without error while no solve is
  //     expected enables the macro that TABLE_ADDR names in exactly one cycle,
  //     writing for a write and reading for a read, and no other macro; one
  //     refused with an error enables none. Commands that a reset meets are
  //     counted and not judged.
  //   M5 weights: since the last core reset, the weights macro is enabled while
  //     solves are expected in exactly 225 cycles of each group of each pass
  //     (a table command is refused while a solve runs).
  localparam int INGEST_CYCLES = 32;
  localparam int TABLE_TAIL_CYCLES = 16;
  localparam int RESET_QUIET_EDGE = 4;
  localparam int WEIGHTS = ldc_macro_probe_pkg::MACROS - 1;

  int core_reset_edges = 0;
  int core_release_edges = 0;
  // The idle and solve states that the rules use, also read by the clock-gate
  // check (scripts/clock_gate_sim.py), which the sign-off bench can't be
  bit core_quiet = 1'b0;
  bit core_solving = 1'b0;
  bit probes_checked = 1'b0;
  longint enabled_cycles [ldc_macro_probe_pkg::MACROS];
  longint write_cycles [ldc_macro_probe_pkg::MACROS];
  longint quiet_cycles = 0;
  longint reset_quiet_cycles = 0;
  longint weight_solve_cycles = 0;
  int weight_counts_compared = 0;
  bit solves_were_done = 1'b1;

  // Table commands as the APB port shows them
  logic [31:0] table_address_written = '0;
  bit table_open = 1'b0;
  bit table_open_core = 1'b0;
  longint table_closed_cycle = -1000;
  bit table_completed_ok = 1'b0;
  bit table_interrupted = 1'b0;
  logic [31:0] table_command = '0;
  logic [31:0] table_command_address = '0;
  int table_enables [ldc_macro_probe_pkg::MACROS];
  int table_writes [ldc_macro_probe_pkg::MACROS];
  bit table_solve_seen = 1'b0;
  bit table_pending_judgement = 1'b0;
  int table_commands_compared = 0;
  int table_commands_not_compared = 0;

  // Sampled at the falling edge, half a cycle before the edge that ends a transfer
  always @(negedge clk_apb) begin
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr && apb_paddr == ADDR_TABLE_ADDR)
      table_address_written = apb_pwdata;
    if (apb_psel && apb_pwrite && apb_paddr == ADDR_TABLE_CMD && !table_open) begin
      table_open = 1'b1;
      table_completed_ok = 1'b0;
      table_interrupted = 1'b0;
      table_command = apb_pwdata;
      table_command_address = table_address_written;
    end
    if (table_open && apb_psel && apb_penable && apb_pready) begin
      table_completed_ok = !apb_pslverr;
      table_open = 1'b0;
    end else if (table_open && !apb_psel) begin
      table_open = 1'b0;
    end
    if (table_open && (!rst_apb_n || !rst_core_n)) table_interrupted = 1'b1;
  end

  // Edges since rst_core_n fell (while it is low) or rose (while it is high)
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      core_release_edges <= core_release_edges + 1;
    end
  end

  function automatic string core_state_name(bit in_reset, bit solving, bit table_window, bit ingesting);
    if (in_reset) return "reset";
    if (solving) return "solve expected";
    if (table_window) return "table command";
    if (ingesting) return "statistics ingest";
    return "idle";
  endfunction

  function automatic int table_macro(logic [31:0] address);
    if (address[12]) return WEIGHTS;
    return 3 + int'(address[9:8]);
  endfunction

  always @(negedge clk_core) begin
    bit in_reset;
    bit solving;
    bit table_window;
    bit ingesting;
    bit quiet;
    longint expected;
    if (checks_on) begin
      // Every macro has exactly one model, and each has seen a clock edge
      // Judge this at edge 5 of the power-up reset, since rule G2 runs a gate
      // only from edge 3 of a core reset and a gated macro may see no edge before.
      if (!probes_checked && (core_reset_edges > RESET_QUIET_EDGE || core_cycle > 64)) begin
        probes_checked = 1'b1;
        for (int m = 0; m < ldc_macro_probe_pkg::MACROS; m++) begin
          if (ldc_macro_probe_pkg::instances[m] != 1 || !ldc_macro_probe_pkg::edge_seen[m])
            fail($sformatf("macro probe: %s has %0d models and %0s a clock edge; the memory rules can't be judged",
                           ldc_macro_probe_pkg::MACRO_NAME[m], ldc_macro_probe_pkg::instances[m],
                           choose(ldc_macro_probe_pkg::edge_seen[m], "has seen", "has not seen")));
        end
      end
      in_reset = !rst_core_n && core_reset_edges >= RESET_QUIET_EDGE;
      solving = !outputs_done();
      if (table_open) table_open_core = 1'b1;
      else if (table_open_core) begin
        table_open_core = 1'b0;
        table_closed_cycle = core_cycle;
        table_pending_judgement = 1'b1;
      end
      table_window = table_open_core || (core_cycle - table_closed_cycle <= TABLE_TAIL_CYCLES);
      ingesting = (core_cycle - last_stats_cycle <= INGEST_CYCLES) && stats_accepted > 0;
      quiet = rst_core_n && !solving && !table_window && !ingesting;
      core_quiet = quiet;
      core_solving = solving;
      if (in_reset) reset_quiet_cycles++;
      if (quiet) quiet_cycles++;
      if (table_window && solving) table_solve_seen = 1'b1;
      if (table_window && !rst_core_n) table_interrupted = 1'b1;

      for (int m = 0; m < ldc_macro_probe_pkg::MACROS; m++) begin
        if (ldc_macro_probe_pkg::enable[m]) begin
          enabled_cycles[m]++;
          if (ldc_macro_probe_pkg::write[m]) write_cycles[m]++;
          if (table_window) begin
            table_enables[m]++;
            if (ldc_macro_probe_pkg::write[m]) table_writes[m]++;
          end
          if (in_reset)
            fail($sformatf("memory enable M1: %s is enabled at core cycle %0d, %0d edges into a core reset",
                           ldc_macro_probe_pkg::MACRO_NAME[m], core_cycle, core_reset_edges));
          else if (!rst_core_n)
            ;  // the first edges of a reset may finish an access
          else if (quiet)
            fail($sformatf("memory enable M2: %s is enabled at core cycle %0d while the core is idle",
                           ldc_macro_probe_pkg::MACRO_NAME[m], core_cycle));
          else if (m >= 3 && !solving && !table_window)
            fail($sformatf("memory enable M3: %s is enabled at core cycle %0d with no solve or table command (core state: %s)",
                           ldc_macro_probe_pkg::MACRO_NAME[m], core_cycle, core_state_name(1'b0, solving, table_window, ingesting)));
          else if (m < 3 && !solving && !ingesting)
            fail($sformatf("memory enable M3: %s is enabled at core cycle %0d with no solve or statistics beat (core state: %s)",
                           ldc_macro_probe_pkg::MACRO_NAME[m], core_cycle, core_state_name(1'b0, solving, table_window, ingesting)));
          if (m == WEIGHTS && solving) weight_solve_cycles++;
        end
      end

      // A table command, once its window has closed
      if (table_pending_judgement && !table_window) begin
        table_pending_judgement = 1'b0;
        if (!table_interrupted && !table_solve_seen && !solving) begin
          int target;
          table_commands_compared++;
          // A refused command (an error response) enables no macro
          target = table_completed_ok ? table_macro(table_command_address) : -1;
          for (int m = 0; m < ldc_macro_probe_pkg::MACROS; m++) begin
            if (table_enables[m] != ((m == target) ? 1 : 0) || table_writes[m] != ((m == target && table_command == 32'd1) ? 1 : 0))
              fail($sformatf("memory enable M4: table command %0d at TABLE_ADDR %05h enabled %s in %0d cycles (%0d writes) up to core cycle %0d; expected %0d (%0d)",
                             table_command, table_command_address, ldc_macro_probe_pkg::MACRO_NAME[m], table_enables[m], table_writes[m], core_cycle,
                             (m == target) ? 1 : 0, (m == target && table_command == 32'd1) ? 1 : 0));
          end
        end else begin
          table_commands_not_compared++;
        end
        foreach (table_enables[m]) begin
          table_enables[m] = 0;
          table_writes[m] = 0;
        end
        table_solve_seen = 1'b0;
      end

      // The weights count, each time every expected beat has been seen
      if (!rst_core_n) begin
        weight_solve_cycles = 0;
      end else if (!solving && !solves_were_done) begin
        expected = 0;
        foreach (solves[i]) expected += solves[i].weight_reads;
        weight_counts_compared++;
        if (weight_solve_cycles != expected)
          fail($sformatf("memory enable M5: u_weights is enabled in %0d solve cycles since the last core reset, expected %0d (225 a group) at core cycle %0d",
                         weight_solve_cycles, expected, core_cycle));
      end
      solves_were_done = !solving;
    end
  end

  function automatic void report_memory_enables();
    note($sformatf("memory enables: %0d idle and %0d reset cycles judged, %0d table commands compared (%0d not, around a reset or a solve), %0d weights counts compared",
                   quiet_cycles, reset_quiet_cycles, table_commands_compared, table_commands_not_compared, weight_counts_compared));
    for (int m = 0; m < ldc_macro_probe_pkg::MACROS; m++)
      note($sformatf("memory enables: %-18s enabled in %0d cycles, %0d of them writes", ldc_macro_probe_pkg::MACRO_NAME[m], enabled_cycles[m], write_cycles[m]));
    if (quiet_cycles == 0) fail("memory enables: no idle cycle was judged");
  endfunction

  // Resets
  longint stats_accepted_at_reset = 0;

  // Reset and scan-mode levels that the tests ask for
  logic core_reset_request_n = 1'b1;
  logic pix_reset_request_n = 1'b1;
  logic apb_reset_request_n = 1'b1;
  logic scan_mode_request = 1'b0;

  // Drive the reset and scan-mode ports from a module process
  // A gate that only these ports feed keeps its first value in the netlist if a
  // class method writes them, since the simulator never re-evaluates logic whose
  // inputs only class methods write.
  initial begin
    forever begin
      @(core_reset_request_n, pix_reset_request_n, apb_reset_request_n, scan_mode_request);
      rst_core_n = core_reset_request_n;
      rst_pix_n = pix_reset_request_n;
      rst_apb_n = apb_reset_request_n;
      scan_mode = scan_mode_request;
    end
  end

  // Resets swept over the phases of a statistics beat and of a commit crossing
  localparam int STATS_PHASES = 24;
  localparam real STATS_PHASE_NS = 0.29;
  localparam int COMMIT_PHASES = 20;
  localparam real COMMIT_PHASE_NS = 2.7;

  // Core reset swept over two clk_apb periods, with stray beats around its release
  // One beat waits at the port from 20 ns into the reset, and none, one or two
  // more follow 2 ns after the release. The count then moves while the APB side
  // may still see the core in reset.
  localparam int IRQ_PHASES = 24;
  localparam real IRQ_PHASE_NS = 0.83;
  localparam real IRQ_HELD_BEAT_NS = 20.0;
  localparam real IRQ_LATE_BEATS_NS = 2.0;

  // Resets swept over a table write; no other word may change
  // The command's access phase starts 20 ns after the request; the core writes a few
  // core cycles later, so the sweep covers 19.5 to 24.3 ns in steps of 0.3 ns.
  localparam int TABLE_PHASES = 16;
  localparam real TABLE_START_NS = 19.5;
  localparam real TABLE_SPAN_NS = 4.8;

  // Stimulus, checks and the tests, as methods so that Verilator keeps each
  // one a single function instead of copying it into every caller.
  class Bench;

    // Sleep through all but the last cycle, which costs far less than waking on every edge
    task wait_core(int cycles);
      if (cycles > 1) #((cycles - 1) * core_period_ns);
      @(posedge clk_core);
    endtask

    task wait_apb(int cycles);
      if (cycles > 1) #((cycles - 1) * 2.0 * APB_HALF_NS);
      @(posedge clk_apb);
    endtask

    task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output apb_result_t result);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = write_data;
      -> apb_request;
      @(apb_reply_event);
      read_data = apb_reply_data;
      result = apb_reply;
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      apb_result_t result;
      apb_transfer(1'b1, address, data, unused, result);
      if (result != APB_OK) fail($sformatf("write of %08h to %03h ends with %s", data, address, result.name()));
    endtask

    task reg_write_refused(input logic [11:0] address, input logic [31:0] data, input string reason);
      logic [31:0] unused;
      apb_result_t result;
      apb_transfer(1'b1, address, data, unused, result);
      if (result != APB_ERROR)
        fail($sformatf("write of %08h to %03h (%s) ends with %s instead of pslverr", data, address, reason, result.name()));
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      apb_result_t result;
      apb_transfer(1'b0, address, 32'h0, data, result);
      if (result != APB_OK) fail($sformatf("read of %03h ends with %s", address, result.name()));
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task read_status(output logic [31:0] status);
      reg_read(ADDR_STATUS, status);
    endtask

    task wait_status_bit(input int index, input bit value, input int apb_cycles, input string what);
      logic [31:0] status;
      for (int polls = 0; polls < apb_cycles / 2; polls++) begin
        read_status(status);
        if (status[index] == value) return;
      end
      fail($sformatf("%s: STATUS bit %0d stays %0d for %0d APB cycles", what, index, !value, apb_cycles));
    endtask

    // Check that no solve starts for a while, after BUSY of an earlier solve has fallen
    task expect_no_solve(input int apb_cycles, input string what);
      logic [31:0] status;
      logic [31:0] count_before;
      logic [31:0] count_after;
      wait_status_bit(BUSY, 1'b0, 40, {what, ": end of the earlier solve"});
      reg_read(ADDR_SOLVE_COUNT, count_before);
      for (int polls = 0; polls < apb_cycles / 8; polls++) begin
        read_status(status);
        if (status[BUSY]) begin
          fail($sformatf("%s: a solve starts", what));
          return;
        end
        wait_apb(6);
      end
      reg_read(ADDR_SOLVE_COUNT, count_after);
      if (count_after != count_before) fail($sformatf("%s: SOLVE_COUNT moves from %0d to %0d", what, count_before, count_after));
    endtask

    task wait_outputs(input real timeout_us, input string what);
      real deadline;
      deadline = $realtime + timeout_us * 1000.0;
      while (!outputs_done()) begin
        if ($realtime > deadline) begin
          fail($sformatf("%s: outputs incomplete after %0.0f us (%0d frames not started, solve %0d of %0d on drive, %0d on prediction)",
                         what, timeout_us, pending_frames.size(), drive_solve, solves.size(), pred_solve));
          return;
        end
        #50;
      end
      note($sformatf("%s: every beat checked", what));
    endtask

    // Wait until the model has a record for the newest solve and the drive stream has reached it
    task wait_drive_beats(input int count, input real timeout_us, input string what);
      real deadline;
      deadline = $realtime + timeout_us * 1000.0;
      while (solves.size() == 0 || drive_solve != solves.size() - 1 || solves[solves.size() - 1].drive_seen < count) begin
        if ($realtime > deadline) begin
          fail($sformatf("%s: %0d drive beats not seen after %0.0f us", what, count, timeout_us));
          return;
        end
        #5;
      end
    endtask

    // Configurations and frames
    function ldc_config_t make_config(int width, int height, int iterations, int step, int code_max, int blend);
      ldc_config_t c;
      c.ctrl = 32'h1;
      c.panel = {18'h0, 6'(height), 1'b0, 7'(width)};
      c.iteration_step = {16'(step), 12'h0, 4'(iterations)};
      c.limits = {8'h0, 8'(blend), 16'(code_max)};
      c.column_map = random32() & 32'h0000_FFFF;
      c.row_map0 = random32();
      c.row_map1 = random32();
      c.row_map2 = random32();
      c.row_map3 = random32() & 32'h0000_0FFF;
      return c;
    endfunction

    function logic [63:0] stats_beat(int y, int x, int mean, int peak);
      logic [63:0] beat;
      beat = {random32(), random32()};
      beat[15:0] = 16'(mean);
      beat[31:16] = 16'(peak);
      beat[38:32] = 7'(x);
      beat[45:40] = 6'(y);
      return beat;
    endfunction

    function int clamp16(int value);
      return value < 0 ? 0 : (value > 65535 ? 65535 : value);
    endfunction

    function StatsFrame make_frame(ldc_config_t c, string what);
      StatsFrame frame;
      int base;
      int slope_x;
      int slope_y;
      int mean;
      frame = new;
      frame_number++;
      frame.name = $sformatf("frame %0d (%s)", frame_number, what);
      base = random_range(1000, 20000);
      slope_x = random_range(-300, 300);
      slope_y = random_range(-500, 500);
      for (int y = 0; y < config_height(c); y++) begin
        for (int x = 0; x < config_width(c); x++) begin
          mean = clamp16(base + slope_x * x + slope_y * y + random_range(-2000, 2000));
          frame.beats.push_back(stats_beat(y, x, mean, clamp16(mean + random_range(-3000, 15000))));
        end
      end
      return frame;
    endfunction

    function StatsFrame case_frame(ldc_config_t c, int index, string what);
      StatsFrame frame;
      frame = new;
      frame.name = $sformatf("%s frame %0d", what, index);
      for (int i = 0; i < config_zones(c); i++) frame.beats.push_back(case_stats[index * config_zones(c) + i]);
      return frame;
    endfunction

    function void send_frame(StatsFrame frame, bit solved);
      foreach (frame.beats[i]) stats_queue.push_back(frame.beats[i]);
      if (solved) pending_frames.push_back(frame);
    endfunction

    task wait_source_idle(input real timeout_us, input string what);
      real deadline;
      deadline = $realtime + timeout_us * 1000.0;
      while (stats_queue.size() > 0 || stats_holding) begin
        if ($realtime > deadline) begin
          fail($sformatf("%s: %0d statistics beats still waiting after %0.0f us", what, stats_queue.size() + stats_holding, timeout_us));
          return;
        end
        #10;
      end
    endtask

    task wait_stats_accepted(input longint count, input real timeout_us, input string what);
      real deadline;
      deadline = $realtime + timeout_us * 1000.0;
      stats_watch = count;
      while (stats_accepted < count) begin
        if ($realtime > deadline) begin
          fail($sformatf("%s: %0d of %0d statistics beats accepted after %0.0f us", what, stats_accepted, count, timeout_us));
          return;
        end
        fork
          @(stats_watch_event);
          #(1000.0);
        join_any
        disable fork;
      end
    endtask

    function void note_core_reset();
      flush_solves();
      applied_config = committed_since_apb_reset ? committed_config : RESET_CONFIG;
    endfunction

    // Assert the chosen resets together and release each after its minimum length
    task pulse_resets(input bit core, input bit pix, input bit apb);
      stats_accepted_at_reset = stats_accepted;
      if (apb) committed_since_apb_reset = 1'b0;
      if (core) begin
        core_reset_request_n = 1'b0;
        note_core_reset();
      end
      if (pix) pix_reset_request_n = 1'b0;
      if (apb) apb_reset_request_n = 1'b0;
      fork
        if (core) #(CORE_RESET_NS) core_reset_request_n = 1'b1;
        if (pix) #(PIX_RESET_NS) pix_reset_request_n = 1'b1;
        if (apb) #(APB_RESET_NS) apb_reset_request_n = 1'b1;
      join
    endtask

    // Wait for the core to leave reset and apply the configuration that it gets back
    task recover_core(input string what);
      logic [31:0] status;
      wait_status_bit(CORE_RESET, 1'b0, 100, what);
      wait_status_bit(COMMIT_PENDING, 1'b0, 200, what);
      read_status(status);
      if (status[RESTORED] != committed_since_apb_reset)
        fail($sformatf("%s: STATUS.RESTORED is %0d after a core reset, expected %0d", what, status[RESTORED], committed_since_apb_reset));
      if (status[RESTORED]) begin
        reg_write(ADDR_STATUS, 32'h1 << RESTORED);
        reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS after RESTORED is cleared"});
      end
    endtask

    // Tables
    task table_access(input bit write, input bit weights, input int bank, input int word,
                                input logic [127:0] data, output logic [127:0] read_data, output apb_result_t result);
      logic [31:0] unused;
      logic [31:0] value;
      reg_write(ADDR_TABLE_ADDR, {19'h0, weights, 2'b00, 2'(bank), 8'(word)});
      if (write) begin
        reg_write(ADDR_TABLE_DATA0, data[31:0]);
        reg_write(ADDR_TABLE_DATA1, data[63:32]);
        if (!weights) begin
          reg_write(ADDR_TABLE_DATA2, data[95:64]);
          reg_write(ADDR_TABLE_DATA3, data[127:96]);
        end
      end
      apb_transfer(1'b1, ADDR_TABLE_CMD, write ? 32'd1 : 32'd2, unused, result);
      read_data = '0;
      if (!write && result == APB_OK) begin
        reg_read(ADDR_TABLE_DATA0, value);
        read_data[31:0] = value;
        reg_read(ADDR_TABLE_DATA1, value);
        read_data[63:32] = value;
        if (!weights) begin
          reg_read(ADDR_TABLE_DATA2, value);
          read_data[95:64] = value;
          reg_read(ADDR_TABLE_DATA3, value);
          read_data[127:96] = value;
        end
      end
    endtask

    task write_gain_word(input int index, input logic [127:0] data);
      logic [127:0] unused;
      apb_result_t result;
      table_access(1'b1, 1'b0, index / 256, index % 256, data, unused, result);
      if (result != APB_OK) fail($sformatf("gain word %0d write ends with %s", index, result.name()));
      model.gain_words[index] = data;
      model.gain_loaded[index] = 1'b1;
    endtask

    task write_weight_word(input int index, input logic [63:0] data);
      logic [127:0] unused;
      apb_result_t result;
      table_access(1'b1, 1'b1, 0, index, {64'h0, data}, unused, result);
      if (result != APB_OK) fail($sformatf("weight word %0d write ends with %s", index, result.name()));
      model.weight_words[index] = data;
      model.weight_loaded[index] = 1'b1;
    endtask

    // Load the gain words of a panel, and every weight word once, so that any class map works
    task load_tables_for(ldc_config_t c);
      int written;
      written = 0;
      for (int y = 0; y < config_height(c); y++) begin
        for (int x = 0; x < config_width(c); x += 8) begin
          if (!model.gain_loaded[gain_index(y, x)]) begin
            write_gain_word(gain_index(y, x), case_gains[gain_index(y, x)]);
            written++;
          end
        end
      end
      for (int word = 0; word < 256; word++) begin
        if (!model.weight_loaded[word]) begin
          write_weight_word(word, case_weights[word]);
          written++;
        end
      end
      note($sformatf("%0d table words loaded for a %0d x %0d panel", written, config_width(c), config_height(c)));
    endtask

    // Configuration
    task write_config(ldc_config_t c);
      reg_write(ADDR_CTRL, c.ctrl);
      reg_write(ADDR_PANEL, c.panel);
      reg_write(ADDR_SOLVE, c.iteration_step);
      reg_write(ADDR_LIMITS, c.limits);
      reg_write(ADDR_COLUMN_MAP, c.column_map);
      reg_write(ADDR_ROW_MAP0, c.row_map0);
      reg_write(ADDR_ROW_MAP1, c.row_map1);
      reg_write(ADDR_ROW_MAP2, c.row_map2);
      reg_write(ADDR_ROW_MAP3, c.row_map3);
    endtask

    // Commit while no solve runs and wait until the core applies it
    task commit_config(ldc_config_t c);
      write_config(c);
      reg_write(ADDR_COMMIT, 32'h1);
      committed_config = c;
      committed_since_apb_reset = 1'b1;
      wait_status_bit(COMMIT_PENDING, 1'b0, 200, "commit");
      applied_config = c;
      model.codes_valid = 1'b0;
      note($sformatf("committed a %0d x %0d panel, %0d iterations, RUN %0d", config_width(c), config_height(c),
                     config_iterations(c), c.ctrl[0]));
    endtask

    function string reset_name(bit core, bit pix, bit apb);
      string names [$];
      string text;
      if (core) names.push_back("core");
      if (pix) names.push_back("pixel");
      if (apb) names.push_back("APB");
      text = names[0];
      for (int i = 1; i < names.size(); i++) text = {text, " and ", names[i]};
      return text;
    endfunction

    function string config_name(ldc_config_t c);
      return $sformatf("%0d x %0d", config_width(c), config_height(c));
    endfunction

    // Power-up
    task power_up();
      #1;
      core_reset_request_n = 1'b0;
      pix_reset_request_n = 1'b0;
      apb_reset_request_n = 1'b0;
      #1;
      checks_on = 1'b1;
      #(CORE_RESET_NS + 10.0);
      core_reset_request_n = 1'b1;
      pix_reset_request_n = 1'b1;
      apb_reset_request_n = 1'b1;
      wait_apb(8);
      note("out of reset");
    endtask

    // Allow the few APB cycles that the counts take to cross from the core
    task expect_counts(input int solve_count, input int drop_count, input string what);
      wait_apb(5);
      reg_expect(ADDR_SOLVE_COUNT, 32'(solve_count & 8'hFF), {what, ": SOLVE_COUNT"});
      reg_expect(ADDR_DROP_COUNT, 32'(drop_count & 16'hFFFF), {what, ": DROP_COUNT"});
    endtask

    // Read one case's files
    task read_case(input string name, output ldc_config_t c, output int frames);
      $readmemh({"tests/cases/", name, "_config.hex"}, case_config);
      $readmemh({"tests/cases/", name, "_stats.hex"}, case_stats);
      $readmemh({"tests/cases/", name, "_drive.hex"}, case_drive);
      $readmemh({"tests/cases/", name, "_pred.hex"}, case_pred);
      frames = int'(case_config[0]);
      c.ctrl = case_config[1];
      c.panel = case_config[2];
      c.iteration_step = case_config[3];
      c.limits = case_config[4];
      c.column_map = case_config[5];
      c.row_map0 = case_config[6];
      c.row_map1 = case_config[7];
      c.row_map2 = case_config[8];
      c.row_map3 = case_config[9];
      note($sformatf("case %s: %0d frames on a %s panel", name, frames, config_name(c)));
    endtask

    // Queue a case's frames, solve them in the model at once and hold the model to the case's expected beats
    task queue_case_frames(ldc_config_t c, int frames, string name);
      StatsFrame frame;
      SolveRecord record;
      int drive_per_frame;
      int pred_per_frame;
      int mismatches;
      drive_per_frame = (config_zones(c) + 1) / 2;
      pred_per_frame = (config_zones(c) + 3) / 4;
      for (int f = 0; f < frames; f++) begin
        frame = case_frame(c, f, name);
        pending_frames.push_back(frame);
        start_model_solve();
        record = solves[solves.size() - 1];
        mismatches = 0;
        foreach (record.drive[i]) if (record.drive[i] !== case_drive[f * drive_per_frame + i]) mismatches++;
        foreach (record.pred[i]) if (record.pred[i] !== case_pred[f * pred_per_frame + i]) mismatches++;
        if (mismatches != 0 || record.drive.size() != drive_per_frame || record.pred.size() != pred_per_frame)
          fail($sformatf("%s: the bench model and the case files differ in %0d beats", frame.name, mismatches));
        else
          note($sformatf("%s: bench model matches the case file (%0d drive and %0d prediction beats)", frame.name,
                         drive_per_frame, pred_per_frame));
        foreach (frame.beats[i]) stats_queue.push_back(frame.beats[i]);
      end
    endtask

    // Full panel, eight iterations, one frame; measures the solve time
    task test_workload();
      ldc_config_t c;
      int frames;
      longint solve_cycles;
      logic [31:0] status;
      watchdog_us = 1500.0;
      read_case("workload", c, frames);
      load_tables_for(c);
      commit_config(c);
      queue_case_frames(c, frames, "workload");
      wait_outputs(1000.0, "workload");
      solve_cycles = solves[0].last_drive_cycle - last_stats_cycle;
      $display("FIGURE solve_cycles %0d", solve_cycles);

      // Mark the solve for the power window
      $display("FIGURE solve_start_ns %0.3f", last_stats_ns);
      $display("FIGURE solve_end_ns %0.3f", solves[0].last_pred_ns);
      note($sformatf("solve time %0d cycles from the last statistic to the last drive beat (8 x %0d = %0d)", solve_cycles,
                     PASS_CYCLES, 8 * PASS_CYCLES));
      if (solve_cycles > SOLVE_LIMIT_CYCLES) fail($sformatf("solve time %0d cycles exceeds %0d", solve_cycles, SOLVE_LIMIT_CYCLES));
      if (solve_cycles > 8 * PASS_CYCLES + SOLVE_MARGIN_CYCLES)
        fail($sformatf("solve time %0d cycles is more than %0d above 8 passes", solve_cycles, SOLVE_MARGIN_CYCLES));
      wait_core(200);
      expect_counts(1, 0, "workload");
      read_status(status);
      if (status[BUSY] || status[COMMIT_PENDING]) fail($sformatf("STATUS %08h after the solve", status));
      reg_expect(ADDR_IRQ_STATUS, 32'h1 << SOLVE_DONE, "IRQ_STATUS after the solve");
    endtask

    // Three frames back to back on the small case, then on a panel of 18 rows
    task test_frames();
      ldc_config_t c;
      int frames;
      watchdog_us = 800.0;
      read_case("frames", c, frames);
      load_tables_for(c);
      commit_config(c);
      queue_case_frames(c, frames, "frames");
      wait_outputs(200.0, "small case back to back");
      expect_counts(frames, 0, "small case");

      c = make_config(96, 18, 1, 32'h0C00, 32'hFFFF, 32'h80);
      load_tables_for(c);
      commit_config(c);
      for (int f = 0; f < 3; f++) send_frame(make_frame(c, "96 x 18 back to back"), 1'b1);
      wait_outputs(400.0, "96 x 18 back to back");
      expect_counts(frames + 3, 0, "96 x 18");
    endtask

    // Long random stalls on both sinks, on a width of 95
    task test_stalls();
      ldc_config_t c;
      watchdog_us = 1200.0;
      c = make_config(95, 20, 1, 32'h0C00, 32'hE000, 32'h60);
      load_tables_for(c);
      commit_config(c);

      send_frame(make_frame(c, "sinks ready"), 1'b1);
      wait_outputs(100.0, "sinks always ready");

      drive_sink = SINK_BURSTS;
      send_frame(make_frame(c, "drive stalls"), 1'b1);
      wait_outputs(300.0, "drive sink in long stalls");

      drive_sink = SINK_READY;
      pred_sink = SINK_BURSTS;
      send_frame(make_frame(c, "prediction stalls"), 1'b1);
      wait_outputs(300.0, "prediction sink in long stalls");

      drive_sink = SINK_RANDOM;
      pred_sink = SINK_RANDOM;
      stats_gap_percent = 30;
      send_frame(make_frame(c, "random stalls"), 1'b1);
      send_frame(make_frame(c, "random stalls"), 1'b1);
      wait_outputs(300.0, "both sinks random, frames back to back");

      drive_sink = SINK_BURSTS;
      pred_sink = SINK_BURSTS;
      send_frame(make_frame(c, "both stall"), 1'b1);
      wait_outputs(400.0, "both sinks in long stalls");
      drive_sink = SINK_READY;
      pred_sink = SINK_READY;
      expect_counts(6, 0, "stalls");
    endtask

    // One row, one column, one zone and odd widths
    task test_panels();
      ldc_config_t c;
      StatsFrame frame;
      int solved;
      int dropped;
      logic [63:0] beat;
      logic [31:0] irq_status;
      watchdog_us = 800.0;
      solved = 0;
      dropped = 0;

      c = make_config(96, 1, 4, 32'h1000, 32'hFFFF, 32'h80);
      load_tables_for(c);
      commit_config(c);
      send_frame(make_frame(c, "one row"), 1'b1);
      send_frame(make_frame(c, "one row"), 1'b1);
      wait_outputs(100.0, "96 x 1");
      solved += 2;

      c = make_config(1, 54, 2, 32'h1800, 32'hC000, 32'hFF);
      load_tables_for(c);
      commit_config(c);
      send_frame(make_frame(c, "one column"), 1'b1);
      send_frame(make_frame(c, "one column"), 1'b1);
      wait_outputs(200.0, "1 x 54");
      solved += 2;

      c = make_config(1, 1, 3, 32'h0800, 32'hFFFF, 32'h00);
      load_tables_for(c);
      commit_config(c);
      send_frame(make_frame(c, "one zone"), 1'b1);
      send_frame(make_frame(c, "one zone"), 1'b1);
      wait_outputs(50.0, "1 x 1");
      solved += 2;

      c = make_config(45, 5, 3, 32'h1400, 32'h8000, 32'h40);
      load_tables_for(c);
      commit_config(c);
      send_frame(make_frame(c, "45 wide"), 1'b1);
      send_frame(make_frame(c, "45 wide"), 1'b1);
      wait_outputs(100.0, "45 x 5");
      solved += 2;

      // Drop beats outside the panel and overwrite a zone inside one frame
      c = make_config(17, 3, 2, 32'h0C00, 32'hFFFF, 32'hC0);
      load_tables_for(c);
      commit_config(c);
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      send_frame(make_frame(c, "17 wide"), 1'b1);
      frame = make_frame(c, "17 wide with stray beats");
      frame.beats.insert(20, stats_beat(1, 17, 1000, 2000));
      frame.beats.insert(30, stats_beat(3, 0, 1000, 2000));
      frame.beats.insert(31, stats_beat(60, 100, 1000, 2000));
      beat = stats_beat(1, 1, 123, 45678);
      frame.beats.insert(40, beat);
      frame.beats.insert(5, stats_beat(1, 1, 9999, 9999));
      send_frame(frame, 1'b1);
      wait_outputs(100.0, "17 x 3");
      solved += 2;
      dropped += 3;
      expect_counts(solved, dropped, "odd panels");
      reg_read(ADDR_IRQ_STATUS, irq_status);
      if (!irq_status[DROPPED] || !irq_status[SOLVE_DONE]) fail($sformatf("IRQ_STATUS %08h after dropped beats", irq_status));
    endtask

    // Commit rules, RUN gating and panels that change between frames
    task test_commit();
      ldc_config_t c;
      ldc_config_t next;
      ldc_config_t grown;
      logic [31:0] value;
      logic [31:0] status;
      int solved;
      watchdog_us = 800.0;
      solved = 0;

      // A complete frame waits while RUN is 0 and tables can still be loaded
      c = make_config(24, 9, 4, 32'h0E00, 32'hF000, 32'h90);
      c.ctrl = 32'h0;
      commit_config(c);
      send_frame(make_frame(c, "under RUN 0"), 1'b0);
      wait_source_idle(20.0, "frame under RUN 0");
      expect_no_solve(400, "RUN 0 with a complete frame");
      load_tables_for(c);
      c.ctrl = 32'h1;
      commit_config(c);
      expect_no_solve(400, "RUN 1 committed after the frame");
      send_frame(make_frame(c, "first under RUN 1"), 1'b1);
      wait_outputs(100.0, "first frame under RUN 1");
      solved++;
      expect_counts(solved, 0, "RUN gating");

      // Commit during a iteration_step: posted, refused writes, applied at the next solve
      send_frame(make_frame(c, "solve with a posted commit"), 1'b1);
      wait_status_bit(BUSY, 1'b1, 400, "solve start");
      next = make_config(24, 9, 2, 32'h1200, 32'hA000, 32'h30);
      write_config(next);
      reg_write(ADDR_COMMIT, 32'h1);
      read_status(status);
      if (!status[COMMIT_PENDING] || !status[BUSY]) fail($sformatf("STATUS %08h after a commit during a solve", status));
      reg_write_refused(ADDR_SOLVE, 32'h0800_0005, "commit pending");
      reg_write_refused(ADDR_PANEL, 32'h0000_0505, "commit pending");
      reg_write_refused(ADDR_ROW_MAP2, 32'h0, "commit pending");
      reg_write_refused(ADDR_CTRL, 32'h0, "commit pending");
      reg_write_refused(ADDR_COMMIT, 32'h1, "commit pending");
      reg_expect(ADDR_SOLVE, next.iteration_step, "SOLVE after a refused write");
      reg_expect(ADDR_PANEL, next.panel, "PANEL after a refused write");
      reg_expect(ADDR_CTRL, next.ctrl, "CTRL after a refused write");
      committed_config = next;
      wait_outputs(100.0, "solve with a posted commit");
      solved++;
      wait_status_bit(COMMIT_PENDING, 1'b0, 200, "posted commit");
      applied_config = next;
      model.codes_valid = 1'b0;
      send_frame(make_frame(c, "after the posted commit"), 1'b1);
      wait_outputs(100.0, "first solve after the posted commit");
      solved++;

      // Grow the panel after smaller solves left codes behind
      grown = make_config(48, 18, 2, 32'h0C00, 32'hFFFF, 32'h80);
      load_tables_for(grown);
      commit_config(grown);
      send_frame(make_frame(grown, "48 x 18"), 1'b1);
      wait_outputs(200.0, "48 x 18");
      commit_config(next);
      send_frame(make_frame(next, "24 x 9 after 48 x 18"), 1'b1);
      send_frame(make_frame(next, "24 x 9 after 48 x 18"), 1'b1);
      wait_outputs(200.0, "24 x 9 after 48 x 18");
      commit_config(grown);
      send_frame(make_frame(grown, "grown to 48 x 18"), 1'b1);
      wait_outputs(200.0, "panel grown back to 48 x 18");
      solved += 4;
      expect_counts(solved, 0, "commits");

      // A complete frame that waits when a commit is applied is never solved
      c = make_config(48, 27, 1, 32'h0C00, 32'hFFFF, 32'h80);
      load_tables_for(c);
      commit_config(c);
      send_frame(make_frame(c, "solved before the commit"), 1'b1);
      send_frame(make_frame(c, "complete when the commit is applied"), 1'b0);
      wait_drive_beats((config_zones(c) + 1) / 2, 200.0, "last update pass");
      wait_source_idle(50.0, "next frame");
      wait_core(100);
      if (outputs_done()) fail("the prediction pass ended before the commit; the case is not reached");
      reg_write(ADDR_PANEL, RESET_CONFIG.panel);
      reg_write(ADDR_COMMIT, 32'h1);
      read_status(status);
      if (!status[COMMIT_PENDING] || !status[BUSY]) fail($sformatf("STATUS %08h after a commit in the prediction pass", status));
      committed_config = c;
      committed_config.panel = RESET_CONFIG.panel;
      wait_outputs(100.0, "solve before the commit");
      solved++;
      wait_status_bit(COMMIT_PENDING, 1'b0, 200, "commit of 96 x 54");
      applied_config = committed_config;
      model.codes_valid = 1'b0;
      expect_no_solve(800, "frame complete before the commit");
      expect_counts(solved, 0, "commit with a complete frame");
      commit_config(c);
      send_frame(make_frame(c, "after the discarded frame"), 1'b1);
      wait_outputs(100.0, "frame after the discarded one");
      solved++;
      expect_counts(solved, 0, "commit with a complete frame");
    endtask

    // Registers, error responses and table accesses
    task test_apb();
      ldc_config_t c;
      logic [31:0] value;
      logic [127:0] word;
      logic [127:0] data;
      apb_result_t result;
      logic [11:0] unmapped [9] = '{12'h028, 12'h02C, 12'h048, 12'h04C, 12'h058, 12'h05C, 12'h070, 12'h100, 12'hFFC};
      watchdog_us = 400.0;

      // Reset values
      reg_expect(ADDR_ID, BLOCK_ID, "ID");
      reg_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
      reg_expect(ADDR_PANEL, 32'h0000_3660, "PANEL reset value");
      reg_expect(ADDR_SOLVE, 32'h1000_0008, "SOLVE reset value");
      reg_expect(ADDR_LIMITS, 32'h0080_FFFF, "LIMITS reset value");
      reg_expect(ADDR_COLUMN_MAP, 32'h0, "COLUMN_MAP reset value");
      reg_expect(ADDR_ROW_MAP0, 32'h0, "ROW_MAP0 reset value");
      reg_expect(ADDR_ROW_MAP1, 32'h0, "ROW_MAP1 reset value");
      reg_expect(ADDR_ROW_MAP2, 32'h0, "ROW_MAP2 reset value");
      reg_expect(ADDR_ROW_MAP3, 32'h0, "ROW_MAP3 reset value");
      reg_expect(ADDR_COMMIT, 32'h0, "COMMIT reads 0");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
      reg_expect(ADDR_SOLVE_COUNT, 32'h0, "SOLVE_COUNT reset value");
      reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT reset value");
      reg_expect(ADDR_TABLE_ADDR, 32'h0, "TABLE_ADDR reset value");
      reg_expect(ADDR_TABLE_CMD, 32'h0, "TABLE_CMD reads 0");
      reg_expect(ADDR_TABLE_DATA0, 32'h0, "TABLE_DATA0 reset value");
      reg_expect(ADDR_TABLE_DATA1, 32'h0, "TABLE_DATA1 reset value");
      reg_expect(ADDR_TABLE_DATA2, 32'h0, "TABLE_DATA2 reset value");
      reg_expect(ADDR_TABLE_DATA3, 32'h0, "TABLE_DATA3 reset value");
      if (irq) fail("irq is high after reset");
      note("reset values checked");

      // Addresses outside the map
      foreach (unmapped[i]) begin
        apb_transfer(1'b0, unmapped[i], 32'h0, value, result);
        if (result != APB_ERROR) fail($sformatf("read of unmapped %03h ends with %s", unmapped[i], result.name()));
        reg_write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped");
      end

      // Read-only registers
      reg_write_refused(ADDR_ID, 32'h0, "ID is read-only");
      reg_write_refused(ADDR_SOLVE_COUNT, 32'hFF, "SOLVE_COUNT is read-only");
      reg_write_refused(ADDR_DROP_COUNT, 32'hFF, "DROP_COUNT is read-only");
      reg_expect(ADDR_ID, BLOCK_ID, "ID after a refused write");
      reg_expect(ADDR_SOLVE_COUNT, 32'h0, "SOLVE_COUNT after a refused write");
      reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a refused write");

      // Writable fields, reserved bits read 0
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      reg_expect(ADDR_CTRL, 32'h1, "CTRL fields");
      reg_write(ADDR_CTRL, 32'h0);
      reg_write(ADDR_PANEL, 32'hFFFF_F6E0);
      reg_expect(ADDR_PANEL, 32'h3660, "PANEL fields");
      reg_write(ADDR_PANEL, 32'h0101);
      reg_expect(ADDR_PANEL, 32'h0101, "PANEL of one zone");
      reg_write(ADDR_PANEL, 32'h2D1B);
      reg_expect(ADDR_PANEL, 32'h2D1B, "PANEL of 27 x 45");
      reg_write(ADDR_SOLVE, 32'hFFFF_FFF1);
      reg_expect(ADDR_SOLVE, 32'hFFFF_0001, "SOLVE fields");
      reg_write(ADDR_SOLVE, 32'h1234_567F);
      reg_expect(ADDR_SOLVE, 32'h1234_000F, "SOLVE of 15 iterations");
      reg_write(ADDR_LIMITS, 32'hFFFF_FFFF);
      reg_expect(ADDR_LIMITS, 32'h00FF_FFFF, "LIMITS fields");
      reg_write(ADDR_LIMITS, 32'h5A3C_1234);
      reg_expect(ADDR_LIMITS, 32'h003C_1234, "LIMITS pattern");
      reg_write(ADDR_COLUMN_MAP, 32'hFFFF_FFFF);
      reg_expect(ADDR_COLUMN_MAP, 32'h0000_FFFF, "COLUMN_MAP fields");
      reg_write(ADDR_COLUMN_MAP, 32'hA5A5_5A5A);
      reg_expect(ADDR_COLUMN_MAP, 32'h0000_5A5A, "COLUMN_MAP pattern");
      reg_write(ADDR_ROW_MAP0, 32'hFFFF_FFFF);
      reg_expect(ADDR_ROW_MAP0, 32'hFFFF_FFFF, "ROW_MAP0 fields");
      reg_write(ADDR_ROW_MAP1, 32'h1234_5678);
      reg_expect(ADDR_ROW_MAP1, 32'h1234_5678, "ROW_MAP1 pattern");
      reg_write(ADDR_ROW_MAP2, 32'h8765_4321);
      reg_expect(ADDR_ROW_MAP2, 32'h8765_4321, "ROW_MAP2 pattern");
      reg_write(ADDR_ROW_MAP3, 32'hFFFF_FFFF);
      reg_expect(ADDR_ROW_MAP3, 32'h0000_0FFF, "ROW_MAP3 fields");
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE fields");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reg_write(ADDR_TABLE_ADDR, 32'hFFFF_FFFF);
      reg_expect(ADDR_TABLE_ADDR, 32'h13FF, "TABLE_ADDR fields");
      reg_write(ADDR_TABLE_DATA0, 32'hDEAD_BEEF);
      reg_write(ADDR_TABLE_DATA1, 32'h0123_4567);
      reg_write(ADDR_TABLE_DATA2, 32'h89AB_CDEF);
      reg_write(ADDR_TABLE_DATA3, 32'hFFFF_0000);
      reg_expect(ADDR_TABLE_DATA0, 32'hDEAD_BEEF, "TABLE_DATA0");
      reg_expect(ADDR_TABLE_DATA1, 32'h0123_4567, "TABLE_DATA1");
      reg_expect(ADDR_TABLE_DATA2, 32'h89AB_CDEF, "TABLE_DATA2");
      reg_expect(ADDR_TABLE_DATA3, 32'hFFFF_0000, "TABLE_DATA3");
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones");
      reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
      note("register fields checked");

      // Values that PANEL and SOLVE refuse
      reg_write(ADDR_PANEL, 32'h3660);
      reg_write(ADDR_SOLVE, 32'h1000_0008);
      reg_write_refused(ADDR_PANEL, 32'h3600, "WIDTH 0");
      reg_write_refused(ADDR_PANEL, 32'h3661, "WIDTH 97");
      reg_write_refused(ADDR_PANEL, 32'h367F, "WIDTH 127");
      reg_write_refused(ADDR_PANEL, 32'h0060, "HEIGHT 0");
      reg_write_refused(ADDR_PANEL, 32'h3760, "HEIGHT 55");
      reg_write_refused(ADDR_PANEL, 32'h3F01, "HEIGHT 63");
      reg_write_refused(ADDR_SOLVE, 32'h1000_0000, "ITERATIONS 0");
      reg_expect(ADDR_PANEL, 32'h3660, "PANEL after refused writes");
      reg_expect(ADDR_SOLVE, 32'h1000_0008, "SOLVE after refused writes");

      // Table commands that are refused
      reg_write(ADDR_TABLE_ADDR, 32'h0000_0000);
      reg_write_refused(ADDR_TABLE_CMD, 32'h0, "command 0");
      reg_write_refused(ADDR_TABLE_CMD, 32'h3, "command 3");
      reg_write_refused(ADDR_TABLE_CMD, 32'hFFFF_FFFF, "command FFFFFFFF");
      reg_write(ADDR_TABLE_ADDR, 32'h0000_0305);
      reg_write_refused(ADDR_TABLE_CMD, 32'h1, "gains write to bank 3");
      reg_write_refused(ADDR_TABLE_CMD, 32'h2, "gains read of bank 3");
      note("error responses checked");

      // Table writes and reads of both tables
      for (int i = 0; i < 6; i++) begin
        int index;
        index = (i % 3) * 256 + (i < 3 ? i * 100 : 255 - i);
        word = {random32(), random32(), random32(), random32()};
        write_gain_word(index, word);
      end
      write_weight_word(0, case_weights[0]);
      write_weight_word(255, case_weights[255]);
      write_weight_word(77, case_weights[77]);
      for (int index = 0; index < 768; index++) begin
        if (model.gain_loaded[index]) begin
          table_access(1'b0, 1'b0, index / 256, index % 256, '0, data, result);
          if (result != APB_OK || data !== model.gain_words[index])
            fail($sformatf("gain word %0d reads %032h (%s), expected %032h", index, data, result.name(), model.gain_words[index]));
        end
      end
      reg_write(ADDR_TABLE_DATA2, 32'h5555_5555);
      reg_write(ADDR_TABLE_DATA3, 32'hAAAA_AAAA);
      foreach (model.weight_loaded[index]) begin
        if (model.weight_loaded[index]) begin
          table_access(1'b0, 1'b1, 0, index, '0, data, result);
          if (result != APB_OK || data[63:0] !== model.weight_words[index])
            fail($sformatf("weight word %0d reads %016h (%s), expected %016h", index, data[63:0], result.name(), model.weight_words[index]));
        end
      end
      reg_expect(ADDR_TABLE_DATA2, 32'h0, "TABLE_DATA2 after a weights read");
      reg_expect(ADDR_TABLE_DATA3, 32'h0, "TABLE_DATA3 after a weights read");

      // A weights access ignores BANK
      reg_write(ADDR_TABLE_ADDR, 32'h0000_134D);
      apb_transfer(1'b1, ADDR_TABLE_CMD, 32'h2, value, result);
      if (result != APB_OK) fail($sformatf("weights read with BANK 3 ends with %s", result.name()));
      reg_expect(ADDR_TABLE_DATA0, model.weight_words[77][31:0], "weights read with BANK 3");
      note("table accesses checked");

      // Interrupts and counters
      c = make_config(4, 2, 1, 32'h1000, 32'hFFFF, 32'h80);
      load_tables_for(c);
      commit_config(c);
      send_frame(make_frame(c, "interrupt"), 1'b1);
      wait_outputs(20.0, "interrupt frame");
      wait_apb(4);
      reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a solve");
      if (irq) fail("irq is high while IRQ_ENABLE is 0");
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      wait_apb(1);
      if (!irq) fail("irq stays low with SOLVE_DONE enabled");
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      wait_apb(1);
      if (irq) fail("irq stays high after SOLVE_DONE is cleared");
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      stats_queue.push_back(stats_beat(2, 0, 100, 100));
      wait_source_idle(5.0, "stray beat");
      wait_apb(10);
      reg_expect(ADDR_DROP_COUNT, 32'h1, "DROP_COUNT after a stray beat");
      reg_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a stray beat");
      if (!irq) fail("irq stays low with DROPPED enabled");
      reg_write(ADDR_IRQ_STATUS, 32'h2);
      wait_apb(1);
      if (irq) fail("irq stays high after DROPPED is cleared");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      expect_counts(1, 1, "interrupts");

      // Table access and configuration writes during a long solve
      c = make_config(16, 2, 15, 32'h0400, 32'hFFFF, 32'h80);
      load_tables_for(c);
      commit_config(c);
      send_frame(make_frame(c, "long solve"), 1'b1);
      wait_status_bit(BUSY, 1'b1, 200, "long solve start");
      reg_write(ADDR_TABLE_ADDR, 32'h0);
      reg_write(ADDR_TABLE_DATA0, 32'h0);
      reg_write_refused(ADDR_TABLE_CMD, 32'h1, "a solve runs");
      reg_write_refused(ADDR_TABLE_CMD, 32'h2, "a solve runs");
      reg_write(ADDR_COMMIT, 32'h1);
      reg_write_refused(ADDR_LIMITS, 32'h0, "commit pending");
      reg_write_refused(ADDR_TABLE_CMD, 32'h2, "a solve runs and a commit is pending");
      committed_config = c;
      wait_outputs(50.0, "long solve");
      wait_status_bit(COMMIT_PENDING, 1'b0, 200, "commit after the long solve");
      model.codes_valid = 1'b0;
      table_access(1'b0, 1'b0, 0, 0, '0, data, result);
      if (result != APB_OK || data !== model.gain_words[0]) fail("gain word 0 changed by a refused write");

      // Accesses while the core is in reset
      core_reset_request_n = 1'b0;
      note_core_reset();
      wait_apb(6);
      read_status(value);
      if (!value[CORE_RESET]) fail($sformatf("STATUS %08h while the core is in reset", value));
      reg_write_refused(ADDR_COMMIT, 32'h1, "core in reset");
      reg_write_refused(ADDR_TABLE_CMD, 32'h2, "core in reset");
      reg_write(ADDR_IRQ_ENABLE, 32'h3);
      reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE while the core is in reset");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      core_reset_request_n = 1'b1;
      recover_core("core reset held 120 ns");
      expect_counts(0, 0, "after a core reset");
      note("accesses while the core is in reset checked");

      // Core enters reset while a table access waits
      reg_write(ADDR_TABLE_ADDR, 32'h0000_1005);
      reg_write(ADDR_TABLE_DATA0, 32'h1111_2222);
      reg_write(ADDR_TABLE_DATA1, 32'h3333_4444);
      fork
        apb_transfer(1'b1, ADDR_TABLE_CMD, 32'h1, value, result);
        begin
          do @(posedge clk_apb); while (!(apb_psel && apb_penable && apb_paddr == ADDR_TABLE_CMD && !apb_pready));
          #0.2;
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      if (result != APB_ERROR) fail($sformatf("table write interrupted by a core reset ends with %s", result.name()));
      recover_core("core reset during a table access");
      table_access(1'b0, 1'b1, 0, 5, '0, data, result);
      if (data[63:0] !== 64'h3333_4444_1111_2222 && data[63:0] !== model.weight_words[5])
        fail($sformatf("weight word 5 reads %016h after an interrupted write", data[63:0]));
      note("table write cut by a core reset checked");
    endtask

    // Each reset alone in mid-traffic, all together, and accesses in the first cycle after each
    task test_reset_alone();
      ldc_config_t c;
      ldc_config_t written;
      logic [31:0] value;
      logic [31:0] drops;
      apb_result_t result;
      int accepted_after;
      longint first_beat;
      real released;
      watchdog_us = 800.0;
      c = make_config(40, 6, 3, 32'h0E00, 32'hF000, 32'h70);
      load_tables_for(c);
      commit_config(c);

      // Core reset while drive beats flow
      send_frame(make_frame(c, "abandoned by a core reset"), 1'b1);
      wait_drive_beats(20, 100.0, "drive stream");
      pulse_resets(1'b1, 1'b0, 1'b0);
      recover_core("core reset in the drive stream");
      expect_counts(0, 0, "core reset in the drive stream");
      send_frame(make_frame(c, "after a core reset"), 1'b1);
      wait_outputs(100.0, "frame after a core reset");

      // Core reset with a configuration written but not committed
      // Every field differs from the committed set, each row and column band
      // included, so a re-sent commit that took any live register shows.
      written = make_config(24, 5, 1, 32'h0600, 32'h9000, 32'h20);
      written.ctrl = 32'h0;
      written.column_map = ~c.column_map & 32'h0000_FFFF;
      written.row_map0 = ~c.row_map0;
      written.row_map1 = ~c.row_map1;
      written.row_map2 = ~c.row_map2;
      written.row_map3 = ~c.row_map3 & 32'h0000_0FFF;
      write_config(written);
      pulse_resets(1'b1, 1'b0, 1'b0);
      recover_core("core reset with a configuration written but not committed");
      reg_expect(ADDR_PANEL, written.panel, "PANEL after the core reset");
      reg_expect(ADDR_ROW_MAP0, written.row_map0, "ROW_MAP0 after the core reset");
      send_frame(make_frame(c, "committed set after a core reset"), 1'b1);
      wait_outputs(100.0, "committed set after a core reset");
      write_config(c);

      // Core reset while the FIFO holds zones 0 to 7 of the next frame
      first_beat = stats_accepted;
      send_frame(make_frame(c, "solving when the core resets"), 1'b1);
      send_frame(make_frame(c, "eight zones in the FIFO"), 1'b0);
      wait_stats_accepted(first_beat + config_zones(c) + 8, 50.0, "eight zones");
      wait_core(60);
      if (stats_accepted != first_beat + config_zones(c) + 8)
        fail($sformatf("the ingest takes %0d beats of the next frame before the release", stats_accepted - first_beat - config_zones(c)));
      pulse_resets(1'b1, 1'b0, 1'b0);
      wait_source_idle(50.0, "rest of the frame");
      recover_core("core reset with zones in the FIFO");
      wait_core(100);
      expect_no_solve(800, "frame cut by a core reset");
      expect_counts(0, config_zones(c) - 8, "frame cut by a core reset");
      send_frame(make_frame(c, "after the cut frame"), 1'b1);
      wait_outputs(100.0, "frame after the cut frame");

      // Pixel reset in the middle of a frame
      reg_read(ADDR_DROP_COUNT, drops);
      send_frame(make_frame(c, "cut by a pixel reset"), 1'b0);
      wait_stats_accepted(stats_accepted + 100, 20.0, "first 100 zones");
      pulse_resets(1'b0, 1'b1, 1'b0);
      wait_source_idle(50.0, "rest of the frame");
      accepted_after = int'(stats_accepted - stats_accepted_at_reset);
      wait_core(100);
      expect_no_solve(400, "frame cut by a pixel reset");
      expect_counts(1, drops + accepted_after, "frame cut by a pixel reset");
      send_frame(make_frame(c, "after a pixel reset"), 1'b1);
      wait_outputs(100.0, "frame after a pixel reset");

      // Pixel reset while a solve runs and the next frame is complete
      send_frame(make_frame(c, "solving across a pixel reset"), 1'b1);
      send_frame(make_frame(c, "complete at a pixel reset"), 1'b0);
      wait_drive_beats((config_zones(c) + 1) / 2, 100.0, "last update pass");
      wait_source_idle(20.0, "complete frame");
      wait_core(100);
      if (outputs_done()) fail("the prediction pass ended before the pixel reset; the case is not reached");
      pulse_resets(1'b0, 1'b1, 1'b0);
      wait_outputs(100.0, "solve across a pixel reset");
      expect_no_solve(800, "complete frame at a pixel reset");
      send_frame(make_frame(c, "after the discarded frame"), 1'b1);
      wait_outputs(100.0, "frame after the discarded frame");

      // APB reset during a solve; the core keeps its configuration
      send_frame(make_frame(c, "solving across an APB reset"), 1'b1);
      wait_drive_beats(10, 100.0, "drive stream");
      pulse_resets(1'b0, 1'b0, 1'b1);
      reg_expect(ADDR_PANEL, RESET_CONFIG.panel, "PANEL after an APB reset");
      reg_expect(ADDR_CTRL, RESET_CONFIG.ctrl, "CTRL after an APB reset");
      reg_expect(ADDR_SOLVE, RESET_CONFIG.iteration_step, "SOLVE after an APB reset");
      wait_outputs(100.0, "solve across an APB reset");
      send_frame(make_frame(c, "after an APB reset"), 1'b1);
      wait_outputs(100.0, "frame after an APB reset");

      // Core reset with no commit since the APB reset: nothing is re-sent
      pulse_resets(1'b1, 1'b0, 1'b0);
      recover_core("core reset after an APB reset");
      commit_config(c);

      // All three together in mid-traffic
      send_frame(make_frame(c, "abandoned by all resets"), 1'b1);
      wait_drive_beats(5, 100.0, "drive stream");
      pulse_resets(1'b1, 1'b1, 1'b1);
      recover_core("all resets together");
      reg_expect(ADDR_PANEL, RESET_CONFIG.panel, "PANEL after all resets");
      commit_config(c);
      send_frame(make_frame(c, "after all resets"), 1'b1);
      wait_outputs(100.0, "frame after all resets");

      // APB transfer in the first cycle after each reset
      for (int kind = 0; kind < 3; kind++) begin
        pulse_resets(kind == 0, kind == 1, kind == 2);
        apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h2, value, result);
        if (result != APB_OK || apb_wait_cycles > 10)
          fail($sformatf("first APB write after reset %0d ends with %s after %0d cycles", kind, result.name(), apb_wait_cycles));
        reg_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written in the first cycle after a reset");
        if (kind == 0) recover_core("core reset before an APB transfer");
        if (kind == 2) commit_config(c);
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h0);

      // Statistics beat in the first cycle after a pixel reset, held through the reset
      pix_reset_request_n = 1'b0;
      send_frame(make_frame(c, "first beat after a pixel reset"), 1'b1);
      #(PIX_RESET_NS);
      pix_reset_request_n = 1'b1;
      released = $realtime;
      wait_stats_accepted(stats_accepted + 1, 1.0, "first beat after a pixel reset");
      if ($realtime - released > 10.0 * (PIX_HIGH_NS + PIX_LOW_NS) + 0.5)
        fail($sformatf("first beat after a pixel reset waits %0.3f ns", $realtime - released));
      wait_outputs(100.0, "frame after a pixel reset");

      // Statistics beat in the first cycle after a core reset; the re-sent commit discards that frame
      core_reset_request_n = 1'b0;
      note_core_reset();
      send_frame(make_frame(c, "started before the re-sent commit"), 1'b0);
      #(CORE_RESET_NS);
      core_reset_request_n = 1'b1;
      released = $realtime;
      wait_stats_accepted(stats_accepted + 1, 1.0, "first beat after a core reset");
      if ($realtime - released > 10.0 * (PIX_HIGH_NS + PIX_LOW_NS) + 0.5)
        fail($sformatf("first beat after a core reset waits %0.3f ns", $realtime - released));
      wait_source_idle(20.0, "frame after a core reset");
      recover_core("core reset with the source waiting");
      expect_no_solve(400, "frame started before the re-sent commit");
      send_frame(make_frame(c, "after the re-sent commit"), 1'b1);
      wait_outputs(100.0, "frame after the re-sent commit");

      // All three resets in scan mode, where the reset ports drive the registers directly
      scan_mode_request = 1'b1;
      wait_apb(2);
      send_frame(make_frame(c, "abandoned by resets in scan mode"), 1'b1);
      wait_drive_beats(5, 100.0, "drive stream");
      fork
        pulse_resets(1'b1, 1'b1, 1'b1);
        begin
          #0.1;
          if (stats_ready || drive_valid || pred_valid || apb_pready)
            fail("a handshake output stays high after the resets are asserted in scan mode");
        end
      join
      stats_queue.delete();
      wait_source_idle(5.0, "held beat");
      reg_expect(ADDR_PANEL, RESET_CONFIG.panel, "PANEL after the resets in scan mode");
      wait_apb(6);
      scan_mode_request = 1'b0;
      wait_apb(6);
      recover_core("resets in scan mode");
      commit_config(c);
      send_frame(make_frame(c, "after resets in scan mode"), 1'b1);
      wait_outputs(100.0, "frame after resets in scan mode");
    endtask

    task test_reset_sweep();
      ldc_config_t c;
      ldc_config_t next;
      logic [31:0] drops;
      logic [31:0] value;
      apb_result_t result;
      int accepted_after;
      bit core;
      string what;
      int dropped_followed;
      int solved_followed;
      watchdog_us = 1000.0;
      c = make_config(16, 4, 1, 32'h1000, 32'hFFFF, 32'h80);
      load_tables_for(c);
      load_tables_for(make_config(12, 5, 2, 32'h0C00, 32'hFFFF, 32'h40));
      commit_config(c);

      // Reset near the twentieth beat of a frame
      for (int kind = 0; kind < 2; kind++) begin
        core = kind == 1;
        for (int phase = 0; phase < STATS_PHASES; phase++) begin
          reg_read(ADDR_DROP_COUNT, drops);
          send_frame(make_frame(c, "cut"), 1'b0);
          wait_stats_accepted(stats_accepted + 20, 5.0, "twenty beats");
          #(0.05 + phase * STATS_PHASE_NS);
          stats_queue.delete();
          pulse_resets(core, !core, 1'b0);
          wait_source_idle(5.0, "held beat");
          accepted_after = int'(stats_accepted - stats_accepted_at_reset);
          if (core) recover_core("core reset near a beat");
          wait_core(60);
          reg_expect(ADDR_DROP_COUNT, core ? accepted_after : drops + accepted_after,
                     $sformatf("DROP_COUNT after a %s reset at phase %0d", reset_name(core, !core, 1'b0), phase));
          send_frame(make_frame(c, $sformatf("after a %s reset at phase %0d", reset_name(core, !core, 1'b0), phase)), 1'b1);
          wait_outputs(20.0, $sformatf("%s reset at %0.2f ns after a beat", reset_name(core, !core, 1'b0), 0.05 + phase * STATS_PHASE_NS));
        end
      end

      // Reset during a commit crossing
      for (int kind = 0; kind < 2; kind++) begin
        core = kind == 0;
        for (int phase = 0; phase < COMMIT_PHASES; phase++) begin
          next = phase % 2 == 0 ? make_config(12, 5, 2, 32'h0C00, 32'hFFFF, 32'h40) : make_config(16, 4, 1, 32'h1000, 32'hFFFF, 32'h80);
          write_config(next);
          @(posedge clk_apb);
          fork
            apb_transfer(1'b1, ADDR_COMMIT, 32'h1, value, result);
            begin
              #(3.0 + phase * COMMIT_PHASE_NS);
              pulse_resets(core, 1'b0, !core);
            end
          join
          note($sformatf("%s reset %0.1f ns into a commit: the COMMIT write ends with %s", reset_name(core, 1'b0, !core),
                         3.0 + phase * COMMIT_PHASE_NS, result.name()));
          if (core) begin
            if (result == APB_OK) committed_config = next;
            committed_since_apb_reset = 1'b1;
            applied_config = committed_config;
            recover_core("core reset during a commit");
          end else begin
            wait_apb(4);
            commit_config(next);
          end
          send_frame(make_frame(applied_config, $sformatf("after a %s reset at phase %0d of a commit", reset_name(core, 1'b0, !core), phase)), 1'b1);
          wait_outputs(30.0, $sformatf("%s reset at %0.1f ns into a commit", reset_name(core, 1'b0, !core), 3.0 + phase * COMMIT_PHASE_NS));
        end
      end

      // Interrupts across a core reset with stray beats
      // Every beat after a core reset is dropped and counted until zone (0, 0)
      // comes, and DROPPED must follow the count. The reset finishes no solve,
      // and SOLVE_DONE must stay clear until the next frame's solve ends.
      commit_config(c);
      reg_write(ADDR_IRQ_ENABLE, 32'h3);
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      dropped_followed = 0;
      solved_followed = 0;
      for (int phase = 0; phase < IRQ_PHASES; phase++) begin
        what = $sformatf("core reset %0.2f ns after a clk_apb edge", 0.1 + phase * IRQ_PHASE_NS);
        @(posedge clk_apb);
        #(0.1 + phase * IRQ_PHASE_NS);
        fork
          pulse_resets(1'b1, 1'b0, 1'b0);
          begin
            #(IRQ_HELD_BEAT_NS);
            stats_queue.push_back(stats_beat(1, 3, 100, 200));
            #(CORE_RESET_NS - IRQ_HELD_BEAT_NS + IRQ_LATE_BEATS_NS);
            for (int i = 0; i < phase % 3; i++) stats_queue.push_back(stats_beat(3 - i, 15 - i, 100, 200));
          end
        join
        recover_core(what);
        wait_source_idle(5.0, "stray beats");
        accepted_after = int'(stats_accepted - stats_accepted_at_reset);

        // Check DROPPED and irq once the count has crossed
        expect_counts(0, accepted_after, what);
        reg_read(ADDR_IRQ_STATUS, value);
        if (value !== 32'h1 << DROPPED || irq !== 1'b1)
          fail($sformatf("%s: DROP_COUNT went from 0 to %0d after the reset, but IRQ_STATUS reads %08h and irq is %0d (expected %08h and 1)",
                         what, accepted_after, value, irq, 32'h1 << DROPPED));
        else
          dropped_followed++;
        reg_write(ADDR_IRQ_STATUS, 32'h3);

        // Check SOLVE_DONE and irq after the next frame's solve
        send_frame(make_frame(c, $sformatf("after a %s", what)), 1'b1);
        wait_outputs(20.0, what);
        expect_counts(1, accepted_after, what);
        reg_read(ADDR_IRQ_STATUS, value);
        if (value !== 32'h1 << SOLVE_DONE || irq !== 1'b1)
          fail($sformatf("%s: SOLVE_COUNT went from 0 to 1, but IRQ_STATUS reads %08h and irq is %0d (expected %08h and 1)",
                         what, value, irq, 32'h1 << SOLVE_DONE));
        else
          solved_followed++;
        reg_write(ADDR_IRQ_STATUS, 32'h3);
        wait_apb(1);
        if (irq) fail($sformatf("%s: irq stays high after IRQ_STATUS is cleared", what));
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      note($sformatf("interrupts across a core reset: DROPPED and irq followed DROP_COUNT in %0d of %0d phases, SOLVE_DONE and irq followed SOLVE_COUNT in %0d of %0d",
                     dropped_followed, IRQ_PHASES, solved_followed, IRQ_PHASES));
    endtask

    task check_weight_table(input string what);
      logic [127:0] data;
      apb_result_t result;
      int wrong;
      wrong = 0;
      for (int index = 0; index < 256; index++) begin
        table_access(1'b0, 1'b1, 0, index, '0, data, result);
        if (result != APB_OK || data[63:0] !== model.weight_words[index]) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: weight word %0d reads %016h (%s), expected %016h", what, index, data[63:0], result.name(), model.weight_words[index]));
        end
      end
      if (wrong == 0) note($sformatf("%s: all 256 weight words intact", what));
    endtask

    task check_gain_table(input string what);
      logic [127:0] data;
      apb_result_t result;
      int wrong;
      wrong = 0;
      for (int index = 0; index < 768; index++) begin
        table_access(1'b0, 1'b0, index / 256, index % 256, '0, data, result);
        if (result != APB_OK || data !== model.gain_words[index]) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: gain word %0d reads %032h (%s), expected %032h", what, index, data, result.name(), model.gain_words[index]));
        end
      end
      if (wrong == 0) note($sformatf("%s: all 768 gain words intact", what));
    endtask

    // Write one word while a reset lands at a given delay, then learn which value the word kept
    task interrupted_table_write(input bit weights, input int index, input real delay_ns, input bit core, input bit apb);
      logic [127:0] old_word;
      logic [127:0] new_word;
      logic [127:0] data;
      logic [31:0] unused;
      apb_result_t result;
      apb_result_t read_result;
      old_word = weights ? {64'h0, model.weight_words[index]} : model.gain_words[index];
      new_word = {random32(), random32(), random32(), random32()};
      if (weights) new_word[127:64] = '0;
      reg_write(ADDR_TABLE_ADDR, {19'h0, weights, 2'b00, 2'(index / 256), 8'(index % 256)});
      reg_write(ADDR_TABLE_DATA0, new_word[31:0]);
      reg_write(ADDR_TABLE_DATA1, new_word[63:32]);
      reg_write(ADDR_TABLE_DATA2, new_word[95:64]);
      reg_write(ADDR_TABLE_DATA3, new_word[127:96]);
      fork
        apb_transfer(1'b1, ADDR_TABLE_CMD, 32'h1, unused, result);
        begin
          #(delay_ns);
          pulse_resets(core, 1'b0, apb);
        end
      join
      if (core) recover_core("reset during a table write");
      else wait_apb(4);
      table_access(1'b0, weights, index / 256, index % 256, '0, data, read_result);
      if (weights) data[127:64] = '0;
      if (read_result != APB_OK || (data !== old_word && data !== new_word))
        fail($sformatf("word %0d written across a reset reads %032h (%s), neither %032h nor %032h", index, data,
                       read_result.name(), old_word, new_word));
      else
        note($sformatf("reset %0.2f ns after the command: the write ends with %s and the word %s", delay_ns, result.name(),
                       choose(data === new_word, "changes", "keeps its value")));

      // A core reset while the command waits must end it with an error
      if (core && !apb && result != APB_ERROR)
        fail($sformatf("table write cut by a core reset %0.2f ns after the command ends with %s", delay_ns, result.name()));
      if (weights) model.weight_words[index] = data[63:0];
      else model.gain_words[index] = data;
    endtask

    task test_reset_table();
      int phases;
      real step;
      watchdog_us = 2500.0;
      for (int index = 0; index < 256; index++) write_weight_word(index, case_weights[index]);
      note("weight table loaded");

      // Sweep the core reset finely across the command's write, the others coarsely
      for (int kind = 0; kind < 3; kind++) begin
        phases = kind == 0 ? TABLE_PHASES : TABLE_PHASES / (2 * kind);
        step = TABLE_SPAN_NS / phases;
        for (int phase = 0; phase < phases; phase++) begin
          @(posedge clk_apb);
          interrupted_table_write(1'b1, random_range(0, 255), TABLE_START_NS + phase * step, kind != 1, kind != 0);
          check_weight_table($sformatf("%s reset %0.2f ns into a weights write", reset_name(kind != 1, 1'b0, kind != 0),
                                       TABLE_START_NS + phase * step));
        end
      end

      for (int index = 0; index < 768; index++) write_gain_word(index, case_gains[index]);
      note("gain table loaded");
      for (int kind = 0; kind < 2; kind++) begin
        @(posedge clk_apb);
        interrupted_table_write(1'b0, random_range(0, 767), TABLE_START_NS + 0.4 * TABLE_SPAN_NS, kind == 0, kind == 1);
        check_gain_table($sformatf("%s reset during a gains write", reset_name(kind == 0, 1'b0, kind == 1)));
      end
    endtask

    // Random traffic interrupted by random resets
    task test_reset_random();
      ldc_config_t c;
      StatsFrame frames [$];
      int kind;
      int frame_count;
      int target_frame;
      int target_beat;
      longint first_beat;
      bit core;
      bit pix;
      bit apb;
      watchdog_us = 1500.0;
      for (int episode = 0; episode < 6; episode++) begin
        c = make_config(random_range(8, 40), random_range(2, 8), random_range(1, 3), random_range(32'h0400, 32'h1800),
                        random_range(32'h8000, 32'hFFFF), random_range(0, 255));
        load_tables_for(c);
        commit_config(c);
        drive_sink = sink_mode_t'(random_range(0, 2));
        pred_sink = sink_mode_t'(random_range(0, 2));
        stats_gap_percent = random_range(0, 40);

        // Pick the resets and the beat of the frame at which they land
        kind = random_range(1, 7);
        core = kind[0];
        pix = kind[1];
        apb = kind[2];
        frame_count = random_range(2, 4);
        target_frame = random_range(0, frame_count - 1);
        target_beat = random_range(16, config_zones(c) - 1);
        note($sformatf("episode %0d: %s panel, %0d frames, %s reset at beat %0d of frame %0d", episode, config_name(c), frame_count,
                       reset_name(core, pix, apb), target_beat, target_frame));

        frames.delete();
        first_beat = stats_accepted;
        for (int f = 0; f < frame_count; f++) begin
          frames.push_back(make_frame(c, $sformatf("episode %0d", episode)));
          send_frame(frames[f], 1'b1);
        end
        wait_stats_accepted(first_beat + target_frame * config_zones(c) + target_beat, 400.0, "reset point");
        #(0.1 + 0.001 * random_range(0, 1500));

        // A pixel reset discards the frame that it cuts; the frames before it have started
        if (pix && !core) begin
          repeat (frame_count - target_frame) void'(pending_frames.pop_back());
          stats_queue.delete();
        end
        if (core) stats_queue.delete();
        pulse_resets(core, pix, apb);
        if (core) recover_core($sformatf("episode %0d", episode));
        wait_source_idle(50.0, "held beat");
        wait_outputs(400.0, $sformatf("episode %0d", episode));
        drive_sink = SINK_READY;
        pred_sink = SINK_READY;
        stats_gap_percent = 0;

        // Configure again where the APB bank lost the configuration
        if (apb || !committed_since_apb_reset) commit_config(c);
        send_frame(make_frame(c, $sformatf("after episode %0d", episode)), 1'b1);
        wait_outputs(100.0, $sformatf("frame after episode %0d", episode));
      end
    endtask

  endclass

  Bench bench = new;

  // Run the test named by +test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    note($sformatf("seed %0d, clk_core %0.3f ns", seed, core_period_ns));
    $readmemh("tests/cases/gains.hex", case_gains);
    $readmemh("tests/cases/weights.hex", case_weights);
    bench.power_up();
    case (test_name)
      "workload": bench.test_workload();
      "frames": bench.test_frames();
      "stalls": bench.test_stalls();
      "panels": bench.test_panels();
      "commit": bench.test_commit();
      "apb": bench.test_apb();
      "reset_alone": bench.test_reset_alone();
      "reset_sweep": bench.test_reset_sweep();
      "reset_table": bench.test_reset_table();
      "reset_random": bench.test_reset_random();
      default: fail({"unknown test ", test_name});
    endcase
    bench.wait_core(200);
    if (!outputs_done()) fail("beats still expected at the end of the run");
    finish_bench();
  end

endmodule
