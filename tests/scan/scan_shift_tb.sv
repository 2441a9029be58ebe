// Scan shift testbench

module scan_shift_tb #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1024
);
  timeunit 1ns;
  timeprecision 1ps;
  logic clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [DEPTH];
  int cycles;
  int trace;
  string pattern_file;
  string trace_file;

  // Connect the netlist with every clock on one shift clock
  `include "scan_shift_dut.svh"

  always #5 clock = ~clock;

  // Shift the pattern in and record scan_out before each rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: +cycles, +pattern and +trace are required");
      $fatal(1);
    end
    if (cycles > DEPTH) begin
      $display("scan_shift_tb: %0d cycles exceed the pattern depth %0d", cycles, DEPTH);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    $display("scan_shift_tb: shifting %0d cycles through %0d chains", cycles, WIDTH);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 256 == 255) begin
        $display("scan_shift_tb: %0d cycles done", cycle + 1);
      end
    end
    $fclose(trace);
    $display("scan_shift_tb: done");
    $finish;
  end
endmodule
