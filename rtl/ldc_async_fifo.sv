// Statistics FIFO

module ldc_async_fifo #(
  parameter int WIDTH = 45
) (
  input  logic             clk_pix,
  input  logic             pix_reset_n,
  input  logic             pix_core_reset_n,
  input  logic             pix_reset_gate_n,
  input  logic             pix_core_reset_gate_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             clk_core,
  input  logic             core_reset_n,
  input  logic             core_pix_reset_n,
  output logic             read_valid,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] storage [8];

  logic       write_clear;
  logic       write_not_full;
  logic       write_push;
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_next;
  logic [3:0] read_gray_synced;

  logic       read_clear;
  logic       read_pop;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_next;
  logic [3:0] write_gray_synced;

  // Cross the pointers
  ldc_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(clk_pix),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  ldc_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(clk_core),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  // Clear both sides while either domain is in reset
  // A reset port reaches both domains, and its minimum length keeps both
  // sides in reset together for longer than a pointer takes to cross. The side
  // released first therefore sees the other's pointer at zero: a write side
  // fills at most eight entries against a read pointer of zero, and a read
  // side sees an empty FIFO until the first write crosses. Neither side can
  // pass the other, whichever is released first.
  assign write_clear = !pix_reset_n || !pix_core_reset_n;
  assign read_clear = !core_reset_n || !core_pix_reset_n;

  // Advance the write pointer
  // The push leaves out the asynchronous reset gates so that no pointer flop
  // sees them. A beat taken while a gate is already low is cleared two edges
  // later with the rest of the FIFO.
  assign write_push = write_valid && write_not_full;
  assign write_binary_next = write_binary + {3'b000, write_push};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge clk_pix) begin
    if (write_clear) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      write_not_full <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_not_full <= write_gray_next != {~read_gray_synced[3:2], read_gray_synced[1:0]};
    end
  end

  // Store the entry
  always_ff @(posedge clk_pix) begin
    if (write_push) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // Drop ready at once on either reset
  assign write_ready = write_not_full && pix_reset_gate_n && pix_core_reset_gate_n;

  // Advance the read pointer
  assign read_pop = read_valid && read_enable;
  assign read_binary_next = read_binary + {3'b000, read_pop};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge clk_core) begin
    if (read_clear) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      read_valid <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_valid <= read_gray_next != write_gray_synced;
    end
  end

  assign read_data = storage[read_binary[2:0]];

endmodule
