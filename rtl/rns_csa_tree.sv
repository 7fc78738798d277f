// ------------------------------------------------------------------------------
// rns_csa_tree  Carry-save adder tree of full adders
// ------------------------------------------------------------------------------

module rns_csa_tree #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] result
);

  // Each level turns every group of three rows into two and passes the rest.
  // Carries out of the top bit are dropped, so the result is modulo 2^WIDTH.
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      if (count > OUT_ROWS)
        count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    for (int levels = 0; levels < 64; levels++)
      if (rows_after(levels) <= OUT_ROWS)
        return levels;
    return 64;
  endfunction

  localparam int LEVELS = level_count();

  always_comb begin
    logic [WIDTH-1:0] stage [ROWS];
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    int count;
    int groups;

    for (int row = 0; row < ROWS; row++)
      stage[row] = rows[row];

    // Rows move down in place, since row 2g + 1 never passes row 3g
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          a = stage[3*group];
          b = stage[3*group+1];
          c = stage[3*group+2];
          stage[2*group]   = a ^ b ^ c;
          stage[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++)
        if (3 * groups + rest < count)
          stage[2*groups+rest] = stage[3*groups+rest];
      count = count - groups;
    end

    for (int row = 0; row < OUT_ROWS; row++)
      result[row] = (row < count) ? stage[row] : '0;
  end

endmodule
