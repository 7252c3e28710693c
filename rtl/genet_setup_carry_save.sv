// ============================================================
// genet_setup_carry_save.sv  Carry-save reduction of rows to two words
// ============================================================

module genet_setup_carry_save #(
  parameter int WIDTH = 36,
  parameter int ROWS  = 4
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    for (int step = 0; step < ROWS; step++) begin
      if (count > 2) begin
        count  = 2 * (count / 3) + count % 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  // ------------------------------------------------------------
  // Levels of full adders, three rows in and two out
  // ------------------------------------------------------------
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first    = level_rows[level][3*group];
      assign second   = level_rows[level][3*group + 1];
      assign third    = level_rows[level][3*group + 2];

      // The carry out of the top bit is dropped, as the sum is taken modulo 2^WIDTH
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);

      assign level_rows[level + 1][2*group]     = first ^ second ^ third;
      assign level_rows[level + 1][2*group + 1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
      assign level_rows[level + 1][2*GROUPS + rest] = level_rows[level][3*GROUPS + rest];
    end

    for (genvar spare = 2*GROUPS + COUNT % 3; spare < ROWS; spare++) begin : g_spare
      assign level_rows[level + 1][spare] = '0;
    end
  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
