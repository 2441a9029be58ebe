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

  // The output register and the skid register hold two beats and the store the others.
  // The store moves a beat on only while the skid register is empty, so out_ready
  // reaches the output register and two flags, never the store.
  localparam int STORE = DEPTH - 2;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(STORE + 1);

  logic [WIDTH-1:0]        store [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [STORE-1:0]        read_select;
  logic [WIDTH-1:0]        store_head;
  logic [COUNT_BITS-1:0]   count;
  logic                    head_valid;
  logic                    skid_valid;
  logic [WIDTH-1:0]        skid_data;
  logic                    transfer;
  logic                    head_open;
  logic                    feed_valid;
  logic [WIDTH-1:0]        feed_data;
  logic                    take_store;
  logic                    bypass;
  logic                    store_push;

  // Drop valid at once when the core enters reset
  // The transfer leaves out the asynchronous reset gate, so that no register
  // samples it; a beat taken inside the buffer while the port shows valid low
  // is one of the beats that the reset loses, and reset_n clears the buffer
  // two edges later.
  assign out_valid = head_valid && reset_gate_n;
  assign transfer = head_valid && out_ready;
  assign head_open = !head_valid || transfer;

  // Feed the output stage from the store, or straight from the input when the store is empty
  assign feed_valid = !skid_valid && ((count != '0) || push);
  assign take_store = !skid_valid && (count != '0);
  assign bypass = !skid_valid && (count == '0) && push;
  assign store_push = push && !bypass;
  assign feed_data = (count != '0) ? store_head : push_data;

  // Select the oldest stored beat
  // The read pointer is one-hot, so the select is an AND-OR with no decoder.
  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      store_head |= store[entry] & {WIDTH{read_select[entry]}};
    end
  end

  // Refill the output register, from the skid register first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      out_data <= '0;
    end else if (head_open) begin
      if (skid_valid) begin
        head_valid <= 1'b1;
        out_data <= skid_data;
      end else if (feed_valid) begin
        head_valid <= 1'b1;
        out_data <= feed_data;
      end else begin
        head_valid <= 1'b0;
      end
    end
  end

  // Park a fed beat that the output register can't take
  always_ff @(posedge clk) begin
    if (feed_valid) begin
      skid_data <= feed_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || feed_valid) && !head_open;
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
