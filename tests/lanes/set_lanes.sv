// ============================================================================
// set_lanes.sv  The testbench's design at another lane count
// ============================================================================
// Compiled as a second top beside weisshorn_rns_tb, with BENCH_LANES defined
// to a lane count from 4 to 8 (specification, section 2). The design under
// test is built with that count, and the run fails if the ID register's L
// field reads another one, so that an override that did not take effect
// cannot pass as a run at that count. BENCH_LANES_BUILT builds another count
// than the one expected; it exists only for the check's bad input.

`ifndef BENCH_LANES
  `error "BENCH_LANES is not defined"
`endif
`ifndef BENCH_LANES_BUILT
  `define BENCH_LANES_BUILT `BENCH_LANES
`endif

module set_lanes;
  defparam weisshorn_rns_tb.dut.LANES = `BENCH_LANES_BUILT;

  // the bench sets lanes from the ID register once, at the start of a run
  always @(weisshorn_rns_tb.lanes)
    if (weisshorn_rns_tb.lanes != 0 && weisshorn_rns_tb.lanes != `BENCH_LANES)
      $error("ID register reads L = %0d, the run is for L = %0d", weisshorn_rns_tb.lanes, `BENCH_LANES);

  initial $display("design built with LANES = %0d", weisshorn_rns_tb.dut.LANES);
endmodule
