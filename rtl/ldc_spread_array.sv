// Light-spread array

module ldc_spread_array #(
  parameter int LANES = 12
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_enable,
  input  logic [LANES/4-1:0]       quad_enable,
  input  logic [LANES-1:0][15:0]   window,
  input  logic [LANES/4-1:0][15:0] weight,
  input  logic                     group_first,
  input  logic                     group_last,
  output logic                     sums_valid,
  output logic [LANES-1:0][15:0]   predicted
);

  localparam int QUADS = LANES / 4;

  logic [5:0] first_delay;
  logic [7:0] last_delay;

  // Delay the group strobes to the accumulator stage
  // A product reaches the accumulator seven cycles after the sequencer's
  // strobe: three through the weight memory, two through the copy and operand
  // registers and two through the multiplier.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[4:0], group_first};
      last_delay <= {last_delay[6:0], group_last};
    end
  end

  assign sums_valid = last_delay[7];

  for (genvar quad = 0; quad < QUADS; quad++) begin : quad_slice
    logic gated_clk;
    (* keep *) logic first_copy;

    // Gate the quad while no pass runs
    ldc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(quad_enable[quad] || !reset_n),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    // Copy the first-product strobe for the four lanes
    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n) begin
        first_copy <= 1'b0;
      end else begin
        first_copy <= first_delay[5];
      end
    end

    for (genvar lane = 4 * quad; lane < 4 * quad + 4; lane++) begin : lane_slice
      ldc_lane u_lane (
        .clk(gated_clk),
        .light(window[lane]),
        .weight(weight[quad]),
        .first(first_copy),
        .predicted(predicted[lane])
      );
    end
  end

endmodule
