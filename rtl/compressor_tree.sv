module compressor_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] result
);

  function automatic int next_count(int count);
    return count <= OUTPUTS ? count : (count / 3) * 2 + count % 3;
  endfunction

  function automatic int count_at(int depth);
    int count;
    count = ROWS;
    for (int step = 0; step < depth; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (count_at(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL = count_at(LEVELS);

  wire [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  // one row of full adders for every three rows, so each level keeps two thirds of them
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = count_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = next_count(COUNT);

    for (genvar group = 0; group < GROUPS; group++) begin : adders
      wire [WIDTH-1:0] a = level_rows[level][3 * group];
      wire [WIDTH-1:0] b = level_rows[level][3 * group + 1];
      wire [WIDTH-1:0] c = level_rows[level][3 * group + 2];
      wire [WIDTH-1:0] carry = (a & b) | (a & c) | (b & c);

      assign level_rows[level + 1][2 * group] = a ^ b ^ c;
      assign level_rows[level + 1][2 * group + 1] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : passes
      assign level_rows[level + 1][row - GROUPS] = level_rows[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : unused
      assign level_rows[level + 1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : outputs
    if (row < FINAL) begin : used
      assign result[row] = level_rows[LEVELS][row];
    end else begin : empty
      assign result[row] = '0;
    end
  end

endmodule
