// Output stream buffer

module ldc_stream_buffer #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_gate_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             beat_sent
);

  // The output register holds one beat and the store the others
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        store [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [STORE-1:0]        read_select;
  logic [WIDTH-1:0]        store_head;
  logic [COUNT_BITS-1:0]   count;
  logic                    head_valid;
  logic                    transfer;
  logic                    head_load;
  logic                    take_store;
  logic                    bypass;
  logic                    store_push;

  // Drop valid at once when the core enters reset
  assign out_valid = head_valid && reset_gate_n;
  assign transfer = out_valid && out_ready;

  assign head_load = !head_valid || transfer;
  assign take_store = head_load && (count != '0);
  assign bypass = head_load && (count == '0) && push;
  assign store_push = push && !bypass;

  // Select the oldest stored beat
  // The read pointer is one-hot, so the select is an AND-OR with no decoder
  // in the path to the output register.
  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      store_head |= store[entry] & {WIDTH{read_select[entry]}};
    end
  end

  // Refill the output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      out_data <= '0;
    end else if (take_store) begin
      head_valid <= 1'b1;
      out_data <= store_head;
    end else if (bypass) begin
      head_valid <= 1'b1;
      out_data <= push_data;
    end else if (head_load) begin
      head_valid <= 1'b0;
    end
  end

  // Keep the other beats in order
  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_select <= STORE'(1);
      count <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take_store) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end
      count <= count + COUNT_BITS'(store_push) - COUNT_BITS'(take_store);
    end
  end

  // Report each beat that leaves, for the sequencer's credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= transfer;
    end
  end

endmodule
