// Weight table and broadcast

module ldc_weight_table #(
  parameter int LANES = 12
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     read_enable,
  input  logic [7:0]               read_address,
  input  logic [1:0]               read_slot,
  input  logic                     table_enable,
  input  logic                     table_write,
  input  logic [7:0]               table_address,
  input  logic [63:0]              table_write_data,
  output logic [63:0]              table_read_data,
  output logic [LANES/4-1:0][15:0] weight
);

  localparam int QUADS = LANES / 4;

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  logic        read_issued;
  logic [1:0]  slot_issued;
  logic [1:0]  slot_returned;
  logic [1:0]  slot_held;
  logic [63:0] word;

  // Register the memory inputs, table access first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= table_enable || read_enable;
      memory_write <= table_enable && table_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= table_enable ? table_address : read_address;
    memory_write_data <= table_write_data;
    slot_issued <= read_slot;
  end

  ldc_sram_256x64 u_weights (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // Capture the word in the cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= memory_enable && !memory_write;
    end
  end

  always_ff @(posedge clk) begin
    slot_returned <= slot_issued;
    slot_held <= slot_returned;
    if (read_issued) begin
      word <= memory_read_data;
    end
  end

  assign table_read_data = word;

  // Broadcast one copy for each group of four lanes
  for (genvar quad = 0; quad < QUADS; quad++) begin : copy
    (* keep *) logic [15:0] weight_copy;

    (* keep *) always_ff @(posedge clk) begin
      weight_copy <= word[16*slot_held +: 16];
    end

    assign weight[quad] = weight_copy;
  end

endmodule
