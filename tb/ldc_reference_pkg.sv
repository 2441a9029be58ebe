// Kanawha-LDC reference model for the testbench

package ldc_reference_pkg;

  localparam int LANES = 12;
  localparam int MAX_WIDTH = 96;
  localparam int MAX_HEIGHT = 54;
  localparam int RADIUS = 7;
  localparam int BANK_ROWS = 18;
  localparam int ROW_WORDS = 12;

  // Configuration as software writes it
  typedef struct packed {
    logic [31:0] ctrl;
    logic [31:0] panel;
    logic [31:0] iteration_step;
    logic [31:0] limits;
    logic [31:0] column_map;
    logic [31:0] row_map3;
    logic [31:0] row_map2;
    logic [31:0] row_map1;
    logic [31:0] row_map0;
  } ldc_config_t;

  localparam ldc_config_t RESET_CONFIG = '{
    ctrl: 32'h0,
    panel: 32'h0000_3660,
    iteration_step: 32'h1000_0008,
    limits: 32'h0080_FFFF,
    column_map: 32'h0,
    row_map3: 32'h0,
    row_map2: 32'h0,
    row_map1: 32'h0,
    row_map0: 32'h0
  };

  // Pseudo-random numbers, independent of the simulator's own
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Configuration fields
  function automatic int config_width(ldc_config_t c);
    return int'(c.panel[6:0]);
  endfunction

  function automatic int config_height(ldc_config_t c);
    return int'(c.panel[13:8]);
  endfunction

  function automatic int config_iterations(ldc_config_t c);
    return int'(c.iteration_step[3:0]);
  endfunction

  function automatic int config_zones(ldc_config_t c);
    return config_width(c) * config_height(c);
  endfunction

  function automatic int zone_class(ldc_config_t c, int y, int x);
    logic [127:0] row_map;
    int row_band;
    int column_band;
    row_map = {c.row_map3, c.row_map2, c.row_map1, c.row_map0};
    row_band = int'(row_map[2 * y +: 2]);
    column_band = int'(c.column_map[2 * (x / LANES) +: 2]);
    return 4 * row_band + column_band;
  endfunction

  // Zone arithmetic
  function automatic int target_of(int mean, int peak, int blend);
    longint value;
    value = longint'(mean) + ((longint'(peak - mean) * longint'(blend)) >>> 8);
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return int'(value);
  endfunction

  function automatic int light_of(int code, int gain);
    longint value;
    value = (longint'(code) * longint'(gain)) >>> 15;
    return value > 65535 ? 65535 : int'(value);
  endfunction

  function automatic int new_code_of(int code, int error, int step, int code_max);
    longint value;
    value = longint'(code) + ((longint'(error) * longint'(step)) >>> 12);
    if (value < 0) value = 0;
    if (value > longint'(code_max)) value = longint'(code_max);
    return int'(value);
  endfunction

  // Table address maps
  function automatic int gain_index(int y, int x);
    return (y / BANK_ROWS) * 256 + (y % BANK_ROWS) * ROW_WORDS + x / 8;
  endfunction

  function automatic int weight_index(int zone, int dx, int dy);
    return zone * 16 + dy * 2 + dx / 4;
  endfunction

  // Tables, targets and codes of the block, and the solve arithmetic
  class LdcModel;

    // Tables as loaded over APB
    logic [127:0] gain_words [768];
    logic [63:0] weight_words [256];
    bit gain_loaded [768];
    bit weight_loaded [256];

    // Solver state
    int codes [MAX_HEIGHT][MAX_WIDTH];
    bit codes_valid;
    int targets [MAX_HEIGHT][MAX_WIDTH];
    bit target_written [MAX_HEIGHT][MAX_WIDTH];
    int emitted [MAX_HEIGHT + 2 * RADIUS][MAX_WIDTH + 2 * RADIUS];
    int predicted [MAX_HEIGHT][MAX_WIDTH];
    int zone_weights [16][RADIUS + 1][RADIUS + 1];
    logic [31:0] drive_beats [$];
    logic [63:0] pred_beats [$];
    string error;

    // Clear the state explicitly, since a gate-level run may fill variables at random
    function new();
      foreach (gain_loaded[i]) gain_loaded[i] = 1'b0;
      foreach (weight_loaded[i]) weight_loaded[i] = 1'b0;
      codes_valid = 1'b0;
      error = "";
    endfunction

    function int gain_of(int y, int x);
      int index;
      index = gain_index(y, x);
      if (!gain_loaded[index]) error = $sformatf("gain word %0d of zone (%0d, %0d) was never loaded", index, y, x);
      return int'(gain_words[index][16 * (x % 8) +: 16]);
    endfunction

    function int weight_of(int zone, int dx, int dy);
      int index;
      index = weight_index(zone, dx, dy);
      if (!weight_loaded[index]) error = $sformatf("weight word %0d of class %0d was never loaded", index, zone);
      return int'(weight_words[index][16 * (dx % 4) +: 16]);
    endfunction

    // Write the targets of one frame under the applied configuration
    function void ingest(ldc_config_t c, logic [63:0] beats [$]);
      int x;
      int y;
      foreach (target_written[row, column]) target_written[row][column] = 0;
      foreach (beats[i]) begin
        x = int'(beats[i][38:32]);
        y = int'(beats[i][45:40]);
        if (x < config_width(c) && y < config_height(c)) begin
          targets[y][x] = target_of(int'(beats[i][15:0]), int'(beats[i][31:16]), int'(c.limits[23:16]));
          target_written[y][x] = 1;
        end
      end
      for (int row = 0; row < config_height(c); row++)
        for (int column = 0; column < config_width(c); column++)
          if (!target_written[row][column]) error = $sformatf("frame has no beat for zone (%0d, %0d)", row, column);
    endfunction

    // Predicted luminance of every zone from the current codes
    function void predict(ldc_config_t c);
      int width;
      int height;
      int zone;
      longint sum;
      width = config_width(c);
      height = config_height(c);

      // Form the emitted light, dark outside the panel
      foreach (emitted[row, column]) emitted[row][column] = 0;
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          emitted[y + RADIUS][x + RADIUS] = codes_valid ? light_of(codes[y][x], gain_of(y, x)) : 0;

      // Sum the kernel of each zone's class
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          zone = zone_class(c, y, x);
          sum = 0;
          for (int dy = -RADIUS; dy <= RADIUS; dy++)
            for (int dx = -RADIUS; dx <= RADIUS; dx++)
              sum += longint'(emitted[y + dy + RADIUS][x + dx + RADIUS]) * longint'(zone_weights[zone][dx < 0 ? -dx : dx][dy < 0 ? -dy : dy]);
          predicted[y][x] = int'((sum % 64'h1_0000_0000) >> 16);
        end
      end
    endfunction

    // Solve a frame and pack both output streams
    function void solve_frame(ldc_config_t c);
      int width;
      int height;
      int step;
      int code_max;
      int value_count;
      logic [63:0] beat;
      width = config_width(c);
      height = config_height(c);
      step = int'(c.iteration_step[31:16]);
      code_max = int'(c.limits[15:0]);
      drive_beats.delete();
      pred_beats.delete();

      // Cache the weights of the classes in use
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x += LANES)
          for (int dy = 0; dy <= RADIUS; dy++)
            for (int dx = 0; dx <= RADIUS; dx++)
              zone_weights[zone_class(c, y, x)][dx][dy] = weight_of(zone_class(c, y, x), dx, dy);

      // Run the update passes from the warm or zero codes
      for (int pass = 0; pass < config_iterations(c); pass++) begin
        predict(c);
        for (int y = 0; y < height; y++)
          for (int x = 0; x < width; x++)
            codes[y][x] = new_code_of(codes_valid ? codes[y][x] : 0, targets[y][x] - predicted[y][x], step, code_max);
        codes_valid = 1;
      end
      predict(c);

      // Pack the final codes, two a beat
      value_count = 0;
      beat = 0;
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          beat[16 * (value_count % 2) +: 16] = 16'(codes[y][x]);
          value_count++;
          if (value_count % 2 == 0) begin
            drive_beats.push_back(beat[31:0]);
            beat = 0;
          end
        end
      end
      if (value_count % 2 != 0) drive_beats.push_back(beat[31:0]);

      // Pack the predicted luminance, four a beat
      value_count = 0;
      beat = 0;
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          beat[16 * (value_count % 4) +: 16] = 16'(predicted[y][x]);
          value_count++;
          if (value_count % 4 == 0) begin
            pred_beats.push_back(beat);
            beat = 0;
          end
        end
      end
      if (value_count % 4 != 0) pred_beats.push_back(beat);
    endfunction

  endclass

endpackage
