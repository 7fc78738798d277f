.. ===========================================================================
.. stall_crossing.rst  Bounded proof of the RESULT_STALL crossings
.. ===========================================================================

===========================================
Bounded proof of the RESULT_STALL crossings
===========================================

The metal change of release 1.2 keeps RESULT_STALL in the core domain (u_packer.result_stall_q). A write of 1 to STATUS
bit 5 flips the fabric toggle u_regs.stall_clear_q, which the fabric reset returns to 0. The core domain takes the
toggle through u_sync_stall_clear and clear_last, and the edge between them clears the flag unless the core copy of
the fabric reset masks it or a beat stalls in the same cycle. clear_last is held at 0 while that copy is asserted, so
that the toggle's return is never taken as a clear. The flag reaches STATUS through u_sync_status.

tests/formal/stall_crossing.sby proves these crossings to a bound at the four clock ratios of the command crossing's
proof (runs/surviving_mutant.rst, section 2), with the same timebase and reset assumptions. The proof takes no path
delays, and its pulses of three edges of each clock are the bound of specification section 6.3 without them, which
every pulse of the 6.7 ns minimum meets. ``make proof-stall`` copies
rtl/ and tb/ to build/formal/stall_src, applies eco/result_stall.patch and runs the file on four threads. It passes only
when every task ends as expected.

1 Harness
=========

stall_crossing_design.sv holds the patched rns_axil_regs and rns_result_packer at one lane and the four reset copies,
connected as in weisshorn_rns. It is read by the SystemVerilog frontend (read_slang), because the proof tool's own
Verilog reader does not parse rns_axil_regs, and the design's immediate checks are dropped, since the engine's strobes
are free here. stall_crossing.sv adds a reference and the properties, and takes the clocks and the resets from
tests/formal/clock_timebase.sv, which the command crossing's proof shares. Its inputs are given in
the table below.

==========================================================  ================================================
Inputs                                                      Driven
==========================================================  ================================================
rst_core_n, rst_fabric_n                                    low at power-up, then pulses of three edges of
                                                            each clock or longer (one edge in the short tasks)
AXI4-Lite inputs                                            free at every step, with no protocol rule
cmd_ack, engine_busy, drop_fabric                           free
res_reserve, res_write, result_ready                        free, res_data 0
==========================================================  ================================================

The reference takes the writes of 1 from the port. A write takes effect at the fabric edge that takes the later of its
AW and W transfers, and it counts when its address is STATUS and its data bit 5 is 1. A reference toggle flips on each
such write and is cleared by the fabric copy of the fabric reset. A core edge that meets a fabric edge samples the
value from before it. The checks start when both pins have been low for three edges of each clock.

2 Claims and Bounds
===================

The claims are given in the table below. The third core edge after a write is counted from the fabric edge that takes
it. The minimum and short tasks check all six together.

====  ===================================================================================  ===========================
No.   Claim                                                                                Bound
====  ===================================================================================  ===========================
1     stall_clear_q equals the reference toggle at every step                              at the write's edge
2     a stall (result_valid high, result_ready low) sets the flag at the end of its        one core cycle
      cycle, also in the cycle of a clear, and the flag rises after no other cycle
3     at the third core edge after a write of 1 the flag is 0, unless that cycle had a     3 T_core + t_path
      stall or a reset copy of either domain in the core
4     the clear pulse is high in the cycle that ends with the third core edge after        exactly one pulse
      each write of 1 and in no other cycle, outside the core copy of the fabric reset
      and the cycle in which a return of the toggle by that reset would act
5     the flag falls only at the third core edge after a write of 1 or under the core      none
      reset copy, so a fabric reset never clears it
6     a read whose AR transfer is taken at the third fabric edge or later after the        bit 5 follows within
      flag's last change returns the flag in bit 5                                         2 T_fab + t_su
====  ===================================================================================  ===========================

The bounds follow from the stages. The first core edge after the write's edge loads the first stage of
u_sync_stall_clear, the second loads clear_seen, and the pulse lies in the cycle that ends with the third. In the
other direction the first fabric edge after the flag changes loads the first stage of u_sync_status, the second loads
STATUS bit 5, and the third loads the read data. A write is answered before the next is taken, so the toggle holds
each value for two fabric cycles at least, and since T_fab >= T_core at every ratio, a core edge samples each value.
The exception in claim 3 for the core copy of the fabric reset is the lost write of interface section 4.3. For a pulse
of the minimum length that copy covers the acting cycle exactly when the pin falls before the first core edge after
the write's edge. The path delay t_path of that section is 0 in the proof.

3 Depth
=======

The depth covers the power-up reset and its release (6 T_fab + T_core), a write of 1 with its clear and a read that
shows it (4 T_fab + 3 T_core), a fabric reset from its fall to its release (6 T_fab), and a second write with its
clear (T_fab + 3 T_core), 17 T_fab + 7 T_core in all. In steps of half a core cycle this is 82 at 2:1, 48 at 1:1, 94
at 7:3 and 96 at 12:5. The deepest cover is reached at step 43, and the short tasks fail by step 32.

4 Results
=========

The results of one run of ``make proof-stall`` (smtbmc with Yices, four threads) are given in the table below, with the
solver time of each task from its engine log. The run took 1 minute 19 seconds on the shared machine. The cover lines
are numbered in the order of the file: a clear that acts (c1), a read after it that shows 0 (c2), a clear that a stall
holds off (c3), a return of the toggle to 0 that acts after the core copy has ended and leaves the flag set (c4), and a
read that shows 1 (c5).

================  ======  ===============  ===========================================================  ========
Task              Clocks  Pulse            Result                                                       Time
================  ======  ===============  ===========================================================  ========
func_minimum      2:1     3 edges or more  pass, 82 steps                                               31 s
shift_minimum     1:1     3 edges or more  pass, 48 steps                                               7 s
ratio233_minimum  7:3     3 edges or more  pass, 94 steps                                               60 s
ratio240_minimum  12:5    3 edges or more  pass, 96 steps                                               74 s
func_short        2:1     1 edge or more   fails as expected, claim 4 at step 28                        2 s
shift_short       1:1     1 edge or more   fails as expected, claim 5 at step 19                        1 s
ratio233_short    7:3     1 edge or more   fails as expected, claim 4 at step 31                        3 s
ratio240_short    12:5    1 edge or more   fails as expected, claim 4 at step 32                        2 s
func_cover        2:1     3 edges or more  c1 26, c2 37, c3 26, c4 30, c5 25                            6 s
shift_cover       1:1     3 edges or more  c1 17, c2 22, c3 17, c4 19, c5 18                            2 s
ratio233_cover    7:3     3 edges or more  c1 29, c2 43, c3 29, c4 34, c5 29                            10 s
ratio240_cover    12:5    3 edges or more  c1 30, c2 40, c3 30, c4 34, c5 29                            9 s
================  ======  ===============  ===========================================================  ========

In the short tasks a fabric pulse that only one or two edges see asserts the core copy for one or two cycles near a
write of 1. The held clear_last then moves the write's clear one core cycle past its third edge, or a toggle that falls
after the copy has ended clears the flag, as section 6.3 of the specification states for pulses below the minimum.

5 What Failed First
===================

The first runs read the version of the patch in which clear_last followed clear_seen under the fabric reset. Claim 5
failed with pulses of three edges of each clock at every ratio, at 2:1 at step 30: a write of 1 was taken at the fabric edge at which the
fabric copy asserted, its clear was held off by a stall, and the toggle fell at the next fabric edge, at which the pin
rose. The core copy ended at the edge that brought the fall to clear_seen, so the edge detector cleared the flag in the
next cycle. The patch now holds clear_last at 0 under the core copy, and with it every minimum task passes.

A fault of the harness showed in the same runs. The reference toggle did not start from the toggle's free value at
power-up, so the return to 0 in the power-up reset was taken for a write's pulse. Every change of the toggle before the
checks start now counts as made by the reset.

The file first ran on Z3, as the command crossing's proof does. func_minimum then took 16 minutes against 22 s on
Yices, and the ratio233 and ratio240 tasks more than 40 minutes each. No sum in this harness is wider than four bits,
so the file runs on Yices. Z3 was run once on every task of the final file, with the results given in the table below.

================  ============================================  =========
Task              Result on Z3                                  Time
================  ============================================  =========
func_minimum      pass, 82 steps                                21.5 min
shift_minimum     pass, 48 steps                                9.5 min
ratio233_minimum  pass, 94 steps                                51.7 min
ratio240_minimum  pass, 96 steps                                90.7 min
func_short        fails, claim 4 at step 28                     54 s
shift_short       fails, claim 4 at step 19                     11 s
ratio233_short    fails, claims 4 and 5 at step 31              58 s
ratio240_short    fails, claims 4 and 5 at step 32              130 s
func_cover        all five covers at the steps of Yices         41 s
shift_cover       all five covers at the steps of Yices         5 s
ratio233_cover    all five covers at the steps of Yices         105 s
ratio240_cover    all five covers at the steps of Yices         131 s
================  ============================================  =========

The Z3 run took 1 hour 31 minutes on four threads.

6 Checks of the Proof
=====================

Six edits of the patched copy, outside the repository, were each run on func_minimum with Yices, and each was caught,
as given in the table below.

============================================================  ===================  =======
Edit                                                          Fails                Step
============================================================  ===================  =======
no mask, stall_clear without & !rst_fabric                    claim 5              28
clear_last follows clear_seen under the fabric reset          claim 5              30
clear before stall in result_stall_q                          claim 2              26
stall_clear = clear_seen & !rst_fabric, a level               claims 4 and 5       28
STATUS bit 5 through one more fabric flop                     claim 6              25
stall_clear_q kept in the fabric reset                        claim 1              10
============================================================  ===================  =======

7 What Is Not Covered
=====================

* The proof is bounded at 48 to 96 steps and takes ideal two-flop stages. A first stage that resolves one edge late
  moves a clear or a STATUS change one edge past the bounds above.
* There are no path delays. The cycle of the faster clock that the 6.7 ns minimum adds for them (specification
  section 6.3) is not exercised, and neither are the t_path of the toggle and the pin's delays to its copies.
* The clocks run at four exact ratios with phases in steps of one unit. The 2.36 of the 1.25 GHz grade lies between
  7:3 and 12:5 and was not run itself.
* The design is at one lane, and the rest of the engine is replaced by free strobes. The AXI4-Lite inputs follow no
  protocol rule, which admits more than a master can do. Writes come no closer than the registers allow, two fabric
  cycles apart, so the toggle never changes at consecutive fabric edges.
* test_mode is 0, so the shift and capture modes, in which the copies are held off, are not covered.
* The netlist and the metal change on the routed base are not checked here.
