// Window loader

module ldc_window_loader #(
  parameter int LANES = 12
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_enable,
  input  logic                         enable,
  input  logic                         fill_start,
  input  logic                         fill_read,
  input  logic                         fill_own_row,
  input  logic                         fill_offset,
  input  logic                         fill_set,
  input  logic [1:0]                   fill_bank,
  input  logic [7:0]                   fill_address,
  input  logic [2:0]                   fill_first_word,
  input  logic [2:0]                   fill_last_word,
  input  logic [2:0]                   fill_last_slots,
  output logic                         read_enable,
  output logic                         read_set,
  output logic [1:0]                   read_bank,
  output logic [7:0]                   read_address,
  input  logic [1:0][2:0][127:0]       code_read_data,
  input  logic [2:0][127:0]            gain_read_data,
  input  logic                         code_write_enable,
  input  logic                         code_write_set,
  input  logic [1:0]                   code_write_bank,
  output logic [LANES-1:0][15:0]       window_lanes,
  output logic [LANES-1:0][15:0]       old_codes
);

  // A segment starts one word left of x0, which is a multiple of four
  localparam int ENTRIES = LANES + 14;
  localparam int OFFSET_MAX = (LANES % 8 == 0) ? 0 : 4;
  localparam int SEGMENT_WORDS = (OFFSET_MAX + LANES + 6) / 8 + 2;

  logic loader_clk;
  logic window_clk;

  logic       fetch_active;
  logic [2:0] read_word;
  logic [2:0] fetch_last_word;
  logic [2:0] fetch_last_slots;
  logic       fetch_own_row;
  logic       fetch_offset;
  logic       read_lost;
  logic       read_success;

  logic       return_valid;
  logic [2:0] return_word;
  logic [5:0] return_code_select;
  logic [2:0] return_gain_select;
  logic [7:0] slot_mask;
  logic [127:0] code_candidate [6];
  logic [127:0] code_selected;
  logic [127:0] gain_selected;

  logic         word_valid;
  logic [2:0]   word_index;
  logic         word_own_row;
  logic         word_offset;
  logic [127:0] code_word;
  logic [127:0] gain_word;
  logic         second_half;
  logic [63:0]  code_half;
  logic [63:0]  gain_half;

  logic         light_valid;
  logic [3:0]   light_half_word;
  logic         light_offset;
  logic [3:0][15:0] light;

  logic [1:0]   start_delay;
  logic [SEGMENT_WORDS-1:0] load_copy;

  // Packed, so that synthesis keeps one flip-flop name for each entry's bit
  // and the netlist can be paired with the RTL register by register
  logic [ENTRIES-1:0][15:0] shadow;
  logic [ENTRIES-1:0][15:0] window;

  // Gate the loader and the window while no pass runs
  ldc_clock_gate u_loader_gate (
    .clk(clk),
    .enable(enable || !reset_n),
    .test_enable(test_enable),
    .gated_clk(loader_clk)
  );

  ldc_clock_gate u_window_gate (
    .clk(clk),
    .enable(enable || !reset_n),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  // Issue one read every other cycle
  // With the fill strobe in cycle t, the shadow clears at edge t + 4 and the
  // window takes it at edge t + 19. A read issued at edge e writes the shadow
  // at edges e + 4 and e + 5, and reads start at edge t + 1, so the fifth word
  // lands at edge t + 14. A code write to the same macro goes first and
  // delays the remaining reads by one cycle, so four can be lost. One group
  // writes at most three words, all within 8 + LANES cycles of its end, so no
  // more than three are lost. In practice none is, because a pass first reads
  // the set that the previous pass wrote 90 cycles after its start.
  assign read_lost = read_enable && code_write_enable
                  && (code_write_set == read_set) && (code_write_bank == read_bank);
  assign read_success = read_enable && !read_lost;

  always_ff @(posedge loader_clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      fetch_active <= 1'b0;
    end else if (fill_start) begin
      read_enable <= fill_read;
      fetch_active <= fill_read && (fill_first_word != fill_last_word);
    end else if (read_lost) begin
      read_enable <= 1'b1;
    end else if (read_success) begin
      read_enable <= 1'b0;
    end else if (fetch_active) begin
      read_enable <= 1'b1;
      fetch_active <= (read_word + 3'd1 != fetch_last_word);
    end
  end

  always_ff @(posedge loader_clk) begin
    if (fill_start) begin
      read_set <= fill_set;
      read_bank <= fill_bank;
      read_address <= fill_address;
      read_word <= fill_first_word;
      fetch_last_word <= fill_last_word;
      fetch_last_slots <= fill_last_slots;
      fetch_own_row <= fill_own_row;
      fetch_offset <= fill_offset;
    end else if (!read_enable && fetch_active) begin
      read_address <= read_address + 8'd1;
      read_word <= read_word + 3'd1;
    end
  end

  // Follow the read to the cycle its data returns
  always_ff @(posedge loader_clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_success;
    end
  end

  always_ff @(posedge loader_clk) begin
    return_word <= read_word;
    return_code_select <= 6'b000001 << (3 * read_set + read_bank);
    return_gain_select <= 3'b001 << read_bank;
  end

  // Mask the columns past the panel's last one
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_mask[slot] = (return_word != fetch_last_word) || (fetch_last_slots == 3'd0)
                     || (slot < int'(fetch_last_slots));
    end
  end

  // Select the macro read, with one-hot selects to keep the path short
  for (genvar set = 0; set < 2; set++) begin : code_set
    for (genvar bank = 0; bank < 3; bank++) begin : code_bank
      assign code_candidate[3*set+bank] = code_read_data[set][bank] & {128{return_code_select[3*set+bank]}};
    end
  end

  always_comb begin
    code_selected = '0;
    for (int macro = 0; macro < 6; macro++) begin
      code_selected |= code_candidate[macro];
    end
    for (int slot = 0; slot < 8; slot++) begin
      code_selected[16*slot +: 16] &= {16{slot_mask[slot]}};
    end
  end

  always_comb begin
    gain_selected = '0;
    for (int bank = 0; bank < 3; bank++) begin
      gain_selected |= gain_read_data[bank] & {128{return_gain_select[bank]}};
    end
  end

  // Capture the words in the cycle after the read
  always_ff @(posedge loader_clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      word_valid <= return_valid;
      second_half <= word_valid;
    end
  end

  always_ff @(posedge loader_clk) begin
    if (return_valid) begin
      word_index <= return_word;
      word_own_row <= fetch_own_row;
      word_offset <= fetch_offset;
    end
  end

  // Move the upper half of the words down after the lower half
  // The multipliers then always take the low half, and the half select stays
  // out of their path.
  always_ff @(posedge loader_clk) begin
    if (return_valid) begin
      code_word <= code_selected;
      gain_word <= gain_selected;
    end else if (word_valid) begin
      code_word <= {64'b0, code_word[127:64]};
      gain_word <= {64'b0, gain_word[127:64]};
    end
  end

  // Multiply four codes by their gains in each half of the word
  assign code_half = code_word[63:0];
  assign gain_half = gain_word[63:0];

  always_ff @(posedge loader_clk) begin
    if (!reset_n) begin
      light_valid <= 1'b0;
    end else begin
      light_valid <= word_valid || second_half;
    end
  end

  always_ff @(posedge loader_clk) begin
    light_half_word <= {word_index, second_half};
    light_offset <= word_offset;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : multiplier
    logic [15:0]       code;
    logic [15:0]       gain;
    logic [15:0][31:0] partial_products;
    logic [31:0]       reduced_sum;
    logic [31:0]       reduced_carry;
    logic [31:0]       partial_sum;
    logic [31:0]       partial_carry;
    // Bits 14:0 are the fraction that the shift drops
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]       product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign code = code_half[16*slot +: 16];
    assign gain = gain_half[16*slot +: 16];

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : partial
      assign partial_products[bit_index] = {16'b0, code & {16{gain[bit_index]}}} << bit_index;
    end

    ldc_compressor_tree #(
      .ROWS(16),
      .WIDTH(32)
    ) u_tree (
      .rows(partial_products),
      .sum(reduced_sum),
      .carry(reduced_carry)
    );

    always_ff @(posedge loader_clk) begin
      partial_sum <= reduced_sum;
      partial_carry <= reduced_carry;
    end

    // Saturate the gain-scaled code to 16 bits
    assign product = partial_sum + partial_carry;
    assign light[slot] = product[31] ? 16'hFFFF : product[30:15];
  end

  // Delay the kernel-row strobe to the window load
  always_ff @(posedge loader_clk) begin
    if (!reset_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[0], fill_start};
    end
  end

  // Copy it for each slice of eight shadow and window entries
  for (genvar slice = 0; slice < SEGMENT_WORDS; slice++) begin : load_slice
    (* keep *) logic load;

    (* keep *) always_ff @(posedge loader_clk) begin
      if (!reset_n) begin
        load <= 1'b0;
      end else begin
        load <= start_delay[1];
      end
    end

    assign load_copy[slice] = load;
  end

  // Fill the shadow in window order, clearing it when the window takes it
  // Entry e holds the value at segment position e + 1, or e + 5 where x0 is
  // an odd multiple of four, so each entry takes one multiplier's output and
  // the offset only moves which half word writes it.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : shadow_entry
    localparam int SLOT = (entry + 1) % 4;
    localparam int HALF_WORD = (entry + 1) / 4;

    logic write;

    assign write = light_valid && (light_half_word == 4'(HALF_WORD) + 4'(light_offset));

    always_ff @(posedge loader_clk) begin
      if (write) begin
        shadow[entry] <= light[SLOT];
      end else if (load_copy[entry / 8]) begin
        shadow[entry] <= '0;
      end
    end
  end

  // Load the window from the shadow, else shift it by one
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : window_entry
    logic [15:0] shifted;

    if (entry + 1 < ENTRIES) begin : inner
      assign shifted = window[entry + 1];
    end else begin : outer
      assign shifted = '0;
    end

    always_ff @(posedge window_clk) begin
      if (load_copy[entry / 8]) begin
        window[entry] <= shadow[entry];
      end else begin
        window[entry] <= shifted;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_entry
    assign window_lanes[lane] = window[lane];
  end

  // Keep the group's old codes while its own row is read
  for (genvar lane = 0; lane < LANES; lane++) begin : old_code
    localparam int WORD_PLAIN = (lane + 8) / 8;
    localparam int SLOT_PLAIN = lane % 8;
    localparam int WORD_OFFSET = (lane + 8 + OFFSET_MAX) / 8;
    localparam int SLOT_OFFSET = (lane + OFFSET_MAX) % 8;

    logic [2:0] source_word;
    logic [2:0] source_slot;

    assign source_word = word_offset ? 3'(WORD_OFFSET) : 3'(WORD_PLAIN);
    assign source_slot = word_offset ? 3'(SLOT_OFFSET) : 3'(SLOT_PLAIN);

    always_ff @(posedge loader_clk) begin
      if (fill_start && fill_own_row) begin
        old_codes[lane] <= '0;
      end else if (word_valid && word_own_row && word_index == source_word) begin
        old_codes[lane] <= code_word[16*source_slot +: 16];
      end
    end
  end

endmodule
