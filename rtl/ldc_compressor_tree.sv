// Carry-save compressor tree

module ldc_compressor_tree #(
  parameter int ROWS = 16,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Count the levels down to two rows
  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] tree [LEVELS+1];

  assign tree[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int INPUTS = rows_after(level);
    localparam int TRIPLES = INPUTS / 3;
    localparam int OUTPUTS = rows_after(level + 1);

    // Compress each triple into a sum row and a carry row one place up
    for (genvar triple = 0; triple < TRIPLES; triple++) begin : compress
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = tree[level][3*triple];
      assign second = tree[level][3*triple+1];
      assign third = tree[level][3*triple+2];
      assign tree[level+1][2*triple] = first ^ second ^ third;
      assign tree[level+1][2*triple+1] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                          | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                          | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
    end

    // Pass the rows left over
    for (genvar row = 3 * TRIPLES; row < INPUTS; row++) begin : pass
      assign tree[level+1][row-TRIPLES] = tree[level][row];
    end

    // Clear the rows no longer used
    for (genvar row = OUTPUTS; row < ROWS; row++) begin : clear
      assign tree[level+1][row] = '0;
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
