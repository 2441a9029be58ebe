// Multiply-accumulate lane

module ldc_lane (
  input  logic        clk,
  input  logic [15:0] light,
  input  logic [15:0] weight,
  input  logic        first,
  output logic [15:0] predicted
);

  logic [15:0] light_operand;
  logic [15:0] weight_operand;
  logic [15:0][31:0] partial_products;
  logic [31:0] reduced_sum;
  logic [31:0] reduced_carry;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] product;
  logic [31:0] sum;

  // Register the operands
  always_ff @(posedge clk) begin
    light_operand <= light;
    weight_operand <= weight;
  end

  // Form one partial product for each weight bit
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : partial
    assign partial_products[bit_index] = {16'b0, light_operand & {16{weight_operand[bit_index]}}} << bit_index;
  end

  // Reduce to carry-save form
  ldc_compressor_tree #(
    .ROWS(16),
    .WIDTH(32)
  ) u_tree (
    .rows(partial_products),
    .sum(reduced_sum),
    .carry(reduced_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum <= reduced_sum;
    partial_carry <= reduced_carry;
  end

  // Add the two rows
  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry;
  end

  // Accumulate, loading the first product of a group
  always_ff @(posedge clk) begin
    if (first) begin
      sum <= product;
    end else begin
      sum <= sum + product;
    end
  end

  assign predicted = sum[31:16];

endmodule
