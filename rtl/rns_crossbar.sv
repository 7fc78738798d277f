// ------------------------------------------------------------------------------
// rns_crossbar  Full exchange of scaled residues between lanes
// ------------------------------------------------------------------------------

module rns_crossbar #(
  parameter int LANES = 6
) (
  input  logic [LANES-1:0][27:0]      exchange,
  input  logic [LANES-1:0][LANES-1:0] select,
  output logic [LANES-1:0][27:0]      operand
);

  // One-hot AND-OR select only, so the exchange stays one register-to-register cycle
  always_comb
    for (int target = 0; target < LANES; target++) begin
      operand[target] = '0;
      for (int source = 0; source < LANES; source++)
        operand[target] = operand[target] | ({28{select[target][source]}} & exchange[source]);
    end

endmodule
