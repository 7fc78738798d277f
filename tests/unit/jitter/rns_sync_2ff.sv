// ------------------------------------------------------------------------------
// rns_sync_2ff  Synchronizer with random late resolution, for benches
// ------------------------------------------------------------------------------

module rns_sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] sampled;

  // An input that changed since the last edge may settle to its old value in the first stage,
  // which delays it by one cycle
  always_ff @(posedge clk) begin
    sampled <= d;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      if ((d[bit_index] != sampled[bit_index]) && $urandom_range(1, 0))
        stage1[bit_index] <= sampled[bit_index];
      else
        stage1[bit_index] <= d[bit_index];
    q <= stage1;
  end

endmodule
