// Single-port memory, 256 words of 128 bits

module ldc_sram_256x128 (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic enable_last;
  logic memory_clk;

  // Hold the enable of the last edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_last <= 1'b0;
    end else begin
      enable_last <= enable;
    end
  end

  // Gate the clock between accesses
  // The edge after each access still reaches the macro, so that it samples its
  // enable low and its read data and enable behave as on a free-running clock.
  // The clock runs through a reset, as the other gates do, from the edge at
  // which the synchronous reset falls. The enable changes only on clock edges.
  ldc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable || enable_last || !reset_n),
    .test_enable(test_enable),
    .gated_clk(memory_clk)
  );

  fakeram_256x128 u_macro (
    .clk(memory_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
