// ------------------------------------------------------------------------------
// rns_const_bank  Constant bank, 64 rows of 256 bits
// ------------------------------------------------------------------------------

module rns_const_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The macro's clock runs only in selected cycles, because its view charges
  // every clock edge whether the bank is selected or not.
  logic bank_clk;

  rns_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (bank_clk),
    .ce_in   (ce)
  );

`ifndef SYNTHESIS
  // A gate held open keeps the function, so only its clock shows it
  assert property (@(posedge bank_clk) ce !== 1'b0 || test_enable !== 1'b0)
    else $error("bank clock edge without a select");
`endif

endmodule
