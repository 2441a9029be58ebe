// Clock-gate monitor for the clock-gate check (scripts/clock_gate_sim.py)
//
// Bound into the bench top, it reads the gated clock of each of the 17
// clock gates, and the enable of each gated memory, through
// ldc_clock_gate_probes, a module that the check writes for the RTL or for a
// netlist, and judges the rules of doc/specification.rst ("Power behaviour",
// rules G1 to G4 and G6) against the bench's own view of the core: the reset
// port, the idle and solve states of its memory-enable monitor, the applied
// and committed configurations and the weights macro's enable. It prints one
// "clock_gate: MISS" line for each breach (the first 20) and a summary line
// for each gate and a verdict at the end; the check reads only those lines
// and the bench's own verdict.

module ldc_clock_gate_monitor;

  localparam int GATES = 17;
  localparam int MEMORIES = 12;
  localparam int FIRST_MEMORY = 5;        // gates from here on gate a memory's clock
  localparam int QUADS = 3;
  localparam int LOADER = 3;
  localparam int WINDOW = 4;
  localparam int RESET_RUN_EDGE = 3;      // G2: gates run from this edge of a core reset
  localparam int IDLE_STOP_EDGE = 3;      // G1: are stopped from this edge of an idle stretch
  localparam int RELEASE_STOP_EDGE = 5;   // G1, G3: and from this edge after a core reset's release
  localparam string GATE_NAME [GATES] = '{
    "u_spread_array.quad_slice[0].u_clock_gate", "u_spread_array.quad_slice[1].u_clock_gate",
    "u_spread_array.quad_slice[2].u_clock_gate", "u_window_loader.u_loader_gate",
    "u_window_loader.u_window_gate",
    "u_stats_ingest.u_targets_bank0.u_clock_gate", "u_stats_ingest.u_targets_bank1.u_clock_gate",
    "u_stats_ingest.u_targets_bank2.u_clock_gate", "u_gains_bank0.u_clock_gate", "u_gains_bank1.u_clock_gate",
    "u_gains_bank2.u_clock_gate", "u_codes_set0_bank0.u_clock_gate", "u_codes_set0_bank1.u_clock_gate",
    "u_codes_set0_bank2.u_clock_gate", "u_codes_set1_bank0.u_clock_gate", "u_codes_set1_bank1.u_clock_gate",
    "u_codes_set1_bank2.u_clock_gate"
  };

  wire [GATES-1:0] gated_clock;
  wire [MEMORIES-1:0] memory_enable;
  ldc_clock_gate_probes u_probes (.gated_clock(gated_clock), .memory_enable(memory_enable));

  bit [GATES-1:0] rose = '0;
  longint running [GATES];
  longint stopped [GATES];
  longint idle_checked [GATES];
  longint reset_checked [GATES];
  longint quad_off_checked [GATES];
  longint pass_checked [GATES];
  longint access_checked [GATES];
  longint between_checked [GATES];
  bit [MEMORIES-1:0] enabled_now = '0;    // enables at this core edge and the one before
  bit [MEMORIES-1:0] enabled_before = '0;
  bit [MEMORIES-1:0] enabled_at_edge = '0;
  longint quiet_edges = 0;
  int misses = 0;
  bit checked = 1'b0;

  for (genvar g = 0; g < GATES; g++) begin : edge_flag
    always @(posedge gated_clock[g]) rose[g] = 1'b1;
  end

  // Sample each memory's enable at the core edge, before the edge updates it
  always @(posedge kanawha_ldc_tb.clk_core) enabled_at_edge <= memory_enable;

  function automatic void miss(string text);
    misses++;
    if (misses <= 20) $display("clock_gate: MISS %s", text);
  endfunction

  function automatic int panel_width(ldc_reference_pkg::ldc_config_t c);
    return ldc_reference_pkg::config_width(c);
  endfunction

  // One picosecond after each falling edge of clk_core, once the bench's own
  // falling-edge monitor has judged the edge before it
  always @(negedge kanawha_ldc_tb.clk_core) begin
    #0.001;
    if (kanawha_ldc_tb.checks_on) begin
      checked = 1'b1;
      quiet_edges = kanawha_ldc_tb.core_quiet ? quiet_edges + 1 : 0;
      enabled_before = enabled_now;
      enabled_now = enabled_at_edge;
      for (int g = 0; g < GATES; g++) begin
        if (rose[g]) running[g]++;
        else stopped[g]++;
        // Idle: stopped
        if (quiet_edges >= IDLE_STOP_EDGE && kanawha_ldc_tb.core_release_edges >= RELEASE_STOP_EDGE) begin
          idle_checked[g]++;
          if (rose[g])
            miss($sformatf("G1: %s runs at core cycle %0d, %0d edges into an idle stretch",
                           GATE_NAME[g], kanawha_ldc_tb.core_cycle, quiet_edges));
        end
        // Reset: running
        if (!kanawha_ldc_tb.rst_core_n && kanawha_ldc_tb.core_reset_edges >= RESET_RUN_EDGE) begin
          reset_checked[g]++;
          if (!rose[g])
            miss($sformatf("G2: %s is stopped at core cycle %0d, %0d edges into a core reset",
                           GATE_NAME[g], kanawha_ldc_tb.core_cycle, kanawha_ldc_tb.core_reset_edges));
        end
        // A group of four lanes with no column in the panel: stopped
        if (g < QUADS && kanawha_ldc_tb.core_release_edges >= RELEASE_STOP_EDGE
            && panel_width(kanawha_ldc_tb.applied_config) <= 4 * g
            && panel_width(kanawha_ldc_tb.committed_config) <= 4 * g) begin
          quad_off_checked[g]++;
          if (rose[g])
            miss($sformatf("G3: %s runs at core cycle %0d with panel widths %0d (applied) and %0d (committed)",
                           GATE_NAME[g], kanawha_ldc_tb.core_cycle, panel_width(kanawha_ldc_tb.applied_config),
                           panel_width(kanawha_ldc_tb.committed_config)));
        end
        // A group cycle (the weights macro is read for a solve): running, for a
        // group of lanes only if it has a column in the panel
        if (kanawha_ldc_tb.rst_core_n && kanawha_ldc_tb.core_solving
            && ldc_macro_probe_pkg::enable[ldc_macro_probe_pkg::MACROS - 1]
            && (g == LOADER || g == WINDOW || (g < QUADS && panel_width(kanawha_ldc_tb.applied_config) > 4 * g))) begin
          pass_checked[g]++;
          if (!rose[g])
            miss($sformatf("G4: %s is stopped at core cycle %0d while the weights macro is read for a group",
                           GATE_NAME[g], kanawha_ldc_tb.core_cycle));
        end
        // A memory's gate: running at its accesses and the edge after each, stopped between them
        if (g >= FIRST_MEMORY) begin
          if (enabled_now[g - FIRST_MEMORY] || enabled_before[g - FIRST_MEMORY]) begin
            access_checked[g]++;
            if (!rose[g])
              miss($sformatf("G6: %s is stopped at core cycle %0d, %0s",
                             GATE_NAME[g], kanawha_ldc_tb.core_cycle,
                             enabled_now[g - FIRST_MEMORY] ? "where its memory is enabled" : "the edge after its memory was enabled"));
          end else if (kanawha_ldc_tb.rst_core_n && kanawha_ldc_tb.core_release_edges >= RELEASE_STOP_EDGE) begin
            between_checked[g]++;
            if (rose[g])
              miss($sformatf("G6: %s runs at core cycle %0d, where its memory was enabled neither at this edge nor at the one before",
                             GATE_NAME[g], kanawha_ldc_tb.core_cycle));
          end
        end
      end
    end
    rose = '0;
  end

  final begin
    for (int g = 0; g < GATES; g++) begin
      if (g < FIRST_MEMORY)
        $display("clock_gate: %-44s running %0d, stopped %0d; judged idle %0d, reset %0d, out of panel %0d, group %0d",
                 GATE_NAME[g], running[g], stopped[g], idle_checked[g], reset_checked[g], quad_off_checked[g], pass_checked[g]);
      else
        $display("clock_gate: %-44s running %0d, stopped %0d; judged idle %0d, reset %0d, access %0d, between accesses %0d",
                 GATE_NAME[g], running[g], stopped[g], idle_checked[g], reset_checked[g], access_checked[g], between_checked[g]);
    end
    if (!checked) $display("clock_gate: FAIL no edge was judged");
    else if (misses > 0) $display("clock_gate: FAIL %0d misses", misses);
    else $display("clock_gate: PASS");
  end

endmodule
