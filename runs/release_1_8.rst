.. ===========================================================================
.. release_1_8.rst  Release 1.8: command crossing and all three layouts
.. ===========================================================================

=============================================
Release 1.8: Command Crossing and New Layouts
=============================================

Release 1.8 mends the drop attribution of the command crossing, which changes the RTL of every product, and rebuilds
the layouts of the 1.06 GHz block, the 1.25 GHz grade and the compact derivative from it with the flow of release 1.7.
It also holds two own checks to their targets: the scan chains' balance and the clock-slew and port-skew checks in
every mode that sign-off times.

1 Command Crossing
==================

The core half of the crossing (rns_cmd_core) kept a fifteen-cycle age counter after the core copy of rst_core_n and
gated both ways of setting DROP_FABRIC with it:

::

    assign holding = !core_reset_near & (confirming | (valid_q & !cmd_done) | (idle & fresh));
    else if (fabric_reset_near & !core_reset_near & (withdrawn | (withdrawn_age != 4'd0)))

A QUEUE written in the first fabric cycles after a core reset and answered OKAY was dropped by a fabric reset whose
core copy asserted within that time, and neither flag was set. The gate was also applied in every cycle of the fabric
copy, so a copy that stayed asserted past the counter's end set the flag after all. At the minimum reset length the
fabric copy of rst_core_n clears the request before the core copy ends (specification, section 6.3), so every command
that the core holds after its copy has ended was taken after the core reset, and the gate served no sequence within
the specification. The counter and both gates are removed. The core copy of rst_core_n still clears the flag, so a
reset of both leaves both flags at 0, and a command that a core reset drops stays with DROP_CORE.

The cuts after a core reset at the end of each resets run judge by the mended rule: a taken QUEUE that the core has
not executed must set DROP_FABRIC, an executed one must not, and a write that was never taken leaves STATUS at 0.
They sweep the fabric reset's core copy over the first seventeen core cycles after the core copy of rst_core_n, with
the write taken at the first edge that the interface allows (36 cuts) and 6, 10 and 14 core cycles later (3 x 24),
and take 30 more with the write at the last fabric edge before the fabric pin falls, 0.04 to 0.4 ns before it. A run
fails if a cycle from 1 to 15 is missed, or if either kind drops no command in that span. The table below gives the
outcome of the resets runs in the simulator.

==========================  ==================  ==================================================================
Run                         RTL of release 1.7  RTL of release 1.8
==========================  ==================  ==================================================================
resets, seed 1, 943 ps      fails               passes: 65 dropped with the flag, 37 executed, 6 not taken, 30 late
                                                cuts with the flag
resets, seed 2, 943 ps      fails               passes
resets, seed 1, 800 ps      fails               passes: 69 dropped with the flag, 32 executed, 7 not taken, 30 late
resets, seed 3, 1:1         fails               passes: 57 dropped with the flag, 48 executed, 3 not taken, 30 late
==========================  ==================  ==================================================================

On the release 1.7 RTL each run stops at the first cut that drops a QUEUE with no flag, with the fabric copy in core
cycle 3 (943 ps), 4 (800 ps) or 1 (1:1) after the core copy. With the first kind of cut taken out, the late kind
fails there too, in cycle 4. All twelve bench runs pass on the release 1.8 RTL at 943 ps and at 800 ps, and the
bounded proof of the crossing (``make proof-crossing``) ends as before: every minimum-length task passes, every
short-pulse task fails as expected.

2 Own Checks
============

The floorplan and scan check passed chains that differed by two flops, where the specification (section 7.1) allows
one. It now fails at two. Its bad input, written by tests/cases/flow/unbalance_chains.py, takes flops off the shortest
chain until the longest is two longer, and on the block's placement it fails with:

::

    FAIL  chains balanced within one flop (1124 to 1126 flops)

The mend takes four flops out of the design, so each layout holds 9,004 scan flops in chains of 1,125 and 1,126.

The clock-slew and port-skew checks ran in func, shift and capture. They now run in each mode of the product's sign-off
configuration, with its constraints and variables, at SS, TT and FF: four modes in the block and the derivative (12
sessions each) and five in the 1.25 GHz grade, whose func_1250 at 800 ps and func at 943 ps are both timed (15
sessions). All passed. The worst clock slew is 55.3 ps in the block, against the constraints' 70 ps.

3 Layouts
=========

Each layout was built from a clean build folder with the flow of release 1.7, and its record run gave SIGNOFF PASS
with 30 checks. The abstracts and pin orders equal the committed files byte for byte, and the timing models and spare
maps were committed anew. The table below compares each product with its previous release (1.6 for the grades, 1.7
for the derivative). Cells are the standard cells of the final layout without fill, and hold buffers come from
``make report-cells``.

=============================  ==================  ==================  ==================
Figure                         1.06 GHz block      1.25 GHz grade      Compact derivative
=============================  ==================  ==================  ==================
Setup at SS                    +45.5 (+51.3) ps    +26.2 (+25.7) ps    +56.1 (+60.8) ps
Hold at FF                     +8.1 (+9.2) ps      +9.5 (+9.2) ps      +9.4 (+8.5) ps
Workload power                 50.57 (50.40) mW    55.59 (55.52) mW    50.10 (50.13) mW
Cells synthesized              50,239 (50,244)     52,013 (52,545)     50,239 (50,244)
Cells placed                   56,829 (57,141)     58,920 (58,876)     56,503 (56,888)
Hold buffers                   2,565 (2,779)       3,038 (2,330)       2,507 (2,877)
at bank inputs                 129 (17)            331 (101)           0 (102)
at port registers              713 (698)           913 (757)           913 (1,102)
Root delays in the tree        0 (1)               1 (2)               1 (1)
Registers' mean at SS / FF     283.3 / 173.5 ps    287.8 / 177.4 ps    280.8 / 174.4 ps
Latest bank against its aim    2.7 ps ahead        1.5 ps behind       3.5 ps ahead
SLVT share                     0.7% (1.3%)         3.1% (1.7%)         0.6% (0.7%)
Drop, VDD / VSS                0.88 / 1.21%        0.92 / 1.30%        1.00 / 1.25%
Crossbar worst slack           +364.5 (+433.7) ps  +240.3 (+257.7) ps  +447.6 (+448.5) ps
Crossbar wire, 36 pairs        4,500 (4,161) um    5,146 (4,555) um    4,529 (4,344) um
Bank / slot wire               29,868 / 19,522 um  24,273 / 19,211 um  27,516 / 17,762 um
Spares, reach                  877, 1.18%, 14.4    877, 1.15%, 13.7    811, 1.07%, 11.6
=============================  ==================  ==================  ==================

Previous figures are in parentheses. The registers' means and the bank leads come from ``make report-bank-leads``
with sign-off's parasitics; the crossbar from ``make check-crossbar``; the lanes' wire from ``make report-lanes``. The
lane medians lie in lane order in all three, from 17.3 to 193.9 um in the block, 19.1 to 193.9 um in the grade and
15.1 to 175.4 um in the derivative.

The new netlists place differently, so every figure moves. The grade keeps its setup bar with 1.2 ps to spare. Its
hold buffers rose by 708 to 3,038, within its bar of 3,270: 230 more at the bank inputs, where the banks of lanes 1
and 2 take two trims each and stand 0.6 and 1.5 ps behind their 45 ps aim at FF, and 156 more at the port registers.
The rest lie at other registers. This rise was not traced further. The crossbar's routes are longer in all three, by
4 to 13%, with the worst slack still above +240 ps.

4 Not Run or Not Checked
========================

* The bench's cuts check the drop flags at the register level, without path delays. The reset delay harness
  (``make check-reset-delays``) ran on each new layout with sign-off's parasitics: both faults at 5.7 ns and neither at
  6.7 ns.
* The mutation check of each record run caught 30 of 30 drawn mutants and 20 of 20 control mutants. Three of them lay
  in rns_cmd_core (the idle term, the valid output's reset gate and the acknowledge), none in the term that charges a
  withdrawn request to the fabric reset. That term is reached only by a pulse below the minimum, as the bounded proof
  shows, so no test within the specification can catch a mutant of it.

* The unit benches of the command crossing (tests/unit/run.sh, outside make and CI) were run after the release
  runs. Six pass; the three that model a synchronizer whose first stage may resolve any change one cycle late fail
  (14, 12 and 9 of about 70,300 checks), all on the same check:

  ::

      FAIL 2138750588: both resets: DROP_FABRIC: got 0000000000000001, expected 0000000000000000

  Both pins fall together at the minimum length. A request raised before them and not yet taken is still seen in the
  core after the core copy of rst_core_n ends, while the core copy of rst_fabric_n is asserted, and counts as a
  held command. The fifteen-cycle gate of release 1.7 hid this; on release 1.7's RTL all seven benches pass. Within
  the timing of the specification (section 6.3) the request has fallen in the core before the core copy ends, since
  only a change inside a first stage's setup and hold window resolves late, so the case lies outside it. The reset
  delay harness, which times the layouts, cuts fabric resets alone and does not cover it. The case stays open as
  design review DR-78.

  A trial cleared the request's seen-low flag with the core copy of rst_core_n, so that a request from before a core
  reset is neither taken nor held until it has been seen low. All seven unit benches, the twelve bench runs at
  943 and 800 ps and the bounded proof passed on it. Its layouts, built with the flow of release 1.8 in a clone,
  gave flow estimates of +29.3 ps (grade) and +42.8 ps (derivative) setup at SS, while the block stopped at the
  global-route gate:

  ::

      Global route overflow 1, setup WNS at SS 34.9 ps, floor -20.0 ps

  The overflowing edge lies at (115.7, 70.1) um in the crossbar's trunk, with capacity 13 and usage 14. The trial
  is not in release 1.8, and it is not committed.

5 Release Runs
==============

Release 1.8 is commit 13093ce. Three clean checkouts of it, side by side, each ran ``make signoff`` with its product's
arguments, and CI (``.ci/run`` in a clean clone with an empty HOME) ran beside them. The table below gives the
outcome.

==================  ======================================  ==========  ==================  =========
Product             Sign-off with the release bars          Own checks  Final DEF           Minutes
==================  ======================================  ==========  ==================  =========
1.06 GHz block      SIGNOFF PASS, 31 checks, record 20/20   pass        the record's        73
1.25 GHz grade      SIGNOFF PASS, 31 checks, record 20/20   pass        the record's        84
Compact derivative  SIGNOFF PASS, 31 checks, record 20/20   pass        the record's        72
==================  ======================================  ==========  ==================  =========

CI passed in 855 s. Its placement checks include the new bad input of the chain balance, which failed as it must in
all three layouts.

