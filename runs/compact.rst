.. ===========================================================================
.. compact.rst  Release 1.3: the compact derivative of the 1.06 GHz block
.. ===========================================================================

=====================================
Compact Derivative
=====================================

The compact derivative is the 1.06 GHz block with RESULT_STALL, synthesized from the patched RTL, on an outline sized
from 60% of the frozen area instead of 46% (specification, section 14). Its die is 193.104 x 122.310 um, 23,619 um2,
23.4% less than the block's. The runs that decided its floorplan, its bank clocks and its spares are given below, with
the record and release runs and a comparison with the block's base of release 1.2. Every trial ran the whole flow in 2
to 5 minutes, so each was judged at global route and after the tree step, and detailed routing was started only from
a global route without overflow and with setup met.

1 Floorplan
===========

The plan keeps the block's bank row, pin rule and regions, and narrows everything that the width allows. The row of
seven banks takes 133.6 um of the 188.8 um core. With the block's 4 um halos a pin edge beside a back edge keeps 8 um,
and the row would need 191.6 um, so the halos are 3 um, the data channels 6 um and the constant bank's 12 um at first
(design review DR-34).

The first trials gave the faults below, each found in the stage's own report.

=====  ===========================================  ==================================================================
Trial  Change                                       Result
=====  ===========================================  ==================================================================
1      block's spare grid of 20 um                  42 clusters, 0.90% of the cell area: the spare check fails
2      spare grid 17 um                             62 clusters, 1.23%, every register within 11.5 um
3      banks fed from the tree's inner nets         no net early enough near the constant bank: the tree step stops
4      own bank branch, BUFx8 every 30 um           banks clocked 217 to 284 ps at SS against an aim of 206 ps
5      BUFx12f every 100 um                         banks within -12 to +9 ps of the aim at SS
6      (5) to global route                          overflow 1 at (84.4, 83.8) um, at the constant bank's pin edge
7      constant channel 14 um                       no overflow, setup +31.2 ps at global route
=====  ===========================================  ==================================================================

The overflow of trial 6 was one gcell edge beside the constant bank's pins, where its 521 pins and bank 2's 139 turn
into the shared channel:

::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (84.3600, 83.7900) - (84.9300, 84.3600) on Layer -

Widening the constant bank's channel by 2 um, out of the 7.2 um that the row had left, removed it, and the remaining
5.2 um went to the channel of bank 5. Trial 7 routed with no DRC violation, setup +41.7 ps and hold +10.0 ps in the
flow's own report.

2 Bank Clocks
=============

The block feeds each bank's clock buffer from the nearby tree net that clocks it closest to 60 ps ahead of the
registers at SS, so its banks were clocked between 6 ps late and 69 ps early in release 1.2. Trial 3 showed that the
derivative's denser tree has no net near the constant bank that is early enough. The derivative therefore has a
branch of its own (specification, section 14.5): repeaters to a hub below the middle of the row, a leg to each bank's
buffer and delay buffers that bring each bank to its aim.

With the branch tapped at the root buffer's net and aimed 60 ps ahead at SS (trial 7), the tree step gave the banks
-12 to +9 ps about the aim, and the final layout had 3,972 hold buffers, 1,169 of them at bank inputs. The review of
the plan (DR-36) showed why so many remain: the branch is mostly wire and the register tree mostly cells, so 60 ps at
SS leaves only 10 to 25 ps at FF, where the banks' 55 ps of derated hold binds. A trial with the aim at 90 ps at SS
could not reach it from the root buffer's net (the branch alone arrived 174 to 202 ps against 169 ps) and moved the
buffers from the bank inputs to other endpoints (804 at bank inputs, 3,960 in all), so it was dropped. The kept branch
is tapped at the clock pin, ahead of the root buffer, and aimed 45 ps ahead of the registers' mean at FF. The tree
step of the final layout reports:

::

    Mean register clock arrival at fast 174.6 ps, banks aimed 45 ps ahead
      u_engine.u_const.u_macro                 1 trim buffers, arrival  131.7 ps, aim  129.6 ps
      u_engine.u_lane\[0\].u_bank.u_macro      0 trim buffers, arrival  130.9 ps, aim  129.6 ps
      u_engine.u_lane\[4\].u_bank.u_macro      0 trim buffers, arrival  134.7 ps, aim  129.6 ps
      u_engine.u_lane\[5\].u_bank.u_macro      0 trim buffers, arrival  143.9 ps, aim  129.6 ps

Six banks lie within 5 ps of the aim at FF. Bank 5, the farthest from the hub, arrives 14 ps late even without a
delay buffer, since its leg needs two repeaters, so its lead at FF is 31 ps. Hold buffers at the bank inputs fell from
1,169 to 19, and all hold buffers from 3,972 to 3,069, within release 1.1's 4,520 (table in section 5). The line of
the same log that gives the mean at SS with the bank lead is the block's report and does not apply to this plan.

3 Spares and Scan
=================

On the 17 um grid three sites of the derivative fell in the shared channel, where rows stop short, and were legalized
onto the cluster at its mouth (DR-38). A site must now lie on a row, which leaves 55 clusters, 811 cells and 97.5 um2,
1.08% of the cell area, with every register within 11.5 um of a cluster. The seven registers of RESULT_STALL are on
the chains: the scan check flushed 9,008 flops on 8 chains of 1,126, and the 96 spare flops are on no chain.

4 Record and Release Runs
=========================

The record run (``signoff run signoff/weisshorn_rns_compact.toml --record``) judged the layout of commit 3f4b575 and
gave SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and record had nothing to judge. Its last
lines were:

::

    PASS  clocks       32 of 32 items passed, 2387 s
    PASS  constrained  33 of 33 items passed, 2388 s
    PASS  sdc          39 of 39 items passed, 2388 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS weisshorn_rns_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The die area goal holds with 23,619 um2 against 24,000 um2. Sign-off's core area figure (13,762 um2) counts the rows
alone, which stop below the bank row, and is not the core of the outline (22,275 um2). The project's own checks passed
on the same layout: the floorplan and scan check with the derivative's outline rule, scan shift through the 8 chains,
clock-path slew (63.4 ps at worst against 70 ps), port-register offsets (5.7 ps at worst against 20 ps), the crossbar
report, utilization (66.7%), the hand-off SDC readback, the spares, the bad input of each check, the four-state reset
run, the SLVT share (0.2%), both bounded proofs and the reset delay harness (runs/reset_delays.rst).

The release run cloned commit 922575a into an empty folder, with build/ linked to an empty folder under /var/cache,
and ran ``make signoff LAYOUT=compact``: the layout from synthesis, ``signoff run signoff/weisshorn_rns_compact.toml
--release`` and the own checks. It gave SIGNOFF PASS with the release bars (29 checks passed, record within 2% of
runs/signoff.csv; lock, frozen, antenna, levels and faults had nothing to judge), and every figure of its report
equalled the record run's but the simulator's run time. The own checks all passed, the bad input of each included, and
the whole run took 54 minutes beside two other sign-off runs. The lock check, which needs the locked files beside the
checkout, passed for all five configurations in a separate ``--only lock`` run at the same sign-off files.

::

    SIGNOFF PASS weisshorn_rns_compact: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    utilization: fails on its bad input, as it must
    XPROP PASS: every control output known from reset on, 331 core and 166 fabric edges
    PASS check-reset-delays GRADE=1060 LAYOUT=compact

Release 1.3 changed flow and check scripts that the four layouts of release 1.2 also read (the settings, the tree
step, the spare step and the checks) and the RESULT_STALL patch, from which a stray copy of the bench was taken out.
Their scripts keep the block's behaviour under its settings, and each grade's base rebuilt to the same final DEF as
release 1.2's. Each grade was then judged again from a clean checkout of 922575a with ``make signoff GRADE=1060`` and
``GRADE=1250``, base and changed layout in turn, beside the derivative's run: SIGNOFF PASS for all four with the release
bars (29 checks for the bases, 30 with frozen for the changed layouts), every main figure equal to release 1.2's, and
the own checks passed, the reset delay harness included on the changed layouts. Each grade took 112 to 125 minutes.
A first pair of these runs at f994c73 was stopped by hand before its own checks, because the derivative's own checks
had shown that the utilization check's bad input no longer failed (fixed in 88dad4f). Releases 1.0 and 1.1 still build
their layouts from their own commits (c40283c and b3067ad, ``make layout``: 56,820 and 57,491 instances with the
macros, as recorded).

5 Against the Block
===================

The table below compares the derivative's record run with the block's base of release 1.2 (record run at 370642a).
Hold buffers come from ``make report-cells``, the crossbar figures from ``make check-crossbar``, and SLVT from the
flow's final stage. Power and drop rest on the memories' typical-only views and are estimates.

=============================  ==========================  ==========================
Figure                         Block, 1.2 base             Compact derivative
=============================  ==========================  ==========================
Die                            220.806 x 139.590 um        193.104 x 122.310 um
Die area                       30,822 um2                  23,619 um2 (-23.4%)
Core area                      29,284 um2                  22,275 um2
Starting utilization           46% (frozen area)           60% (frozen area)
Routed utilization             51.5%                       66.7%
Synthesized cells              50,138                      50,292 (with RESULT_STALL)
Placed cells                   59,642                      56,881
Cell area                      9,254 um2                   9,048 um2
Hold buffers                   5,718                       3,069
- at bank inputs               1,947                       19
- at scan inputs (shift)       896                         615
- at port registers            872                         1,154
- at synchronizers             8                           18
- at other registers           1,994                       1,263
Setup, SS                      +58.4 ps                    +54.8 ps
Hold                           +11.7 ps                    +7.3 ps (+10.7 ps in func)
SLVT share                     1.1%                        0.2%
Workload power (estimate)      75.3 mW                     74.8 mW
IR drop, VDD / VSS (estimate)  1.44% / 1.93%               1.51% / 2.00%
Wire length                    335,225 um                  302,485 um
Crossbar worst slack           +475.5 ps (lane 1 to 5)     +472.4 ps (lane 1 to 0)
Crossbar longest route         219.5 um (lane 0 to 5)      132.8 um (lane 0 to 0)
Global-route overflow          0 (crossbar region and die) 0 (crossbar region and die)
=============================  ==========================  ==========================

Release 1.1's block had 4,520 hold buffers, 652 of them at bank inputs. The derivative's hold slack is taken at FF in
the scan_enable mode, where sign-off times the scan enable from its pin. The crossbar report of each layout gives the
worst setup slack and the routed length of every lane pair at SS in func, as given in the table below. The region is
the bounding box of the exchange and operand registers: 24.6 to 205.2 um by 50.8 to 75.3 um in the block and 19.9 to 154.0 um by
33.5 to 65.9 um in the derivative.

======  ======  ================  ================  ================  ================
Source  Target  Block slack       Block route       Compact slack     Compact route
======  ======  ================  ================  ================  ================
0       0       +510.4 ps         185.6 um          +488.7 ps         132.8 um
0       1       +563.5 ps         130.2 um          +561.7 ps         92.7 um
0       2       +559.4 ps         110.4 um          +561.5 ps         81.4 um
0       3       +558.3 ps         110.7 um          +560.0 ps         81.6 um
0       4       +554.6 ps         112.3 um          +502.7 ps         128.3 um
0       5       +499.4 ps         219.5 um          +560.7 ps         82.2 um
1       0       +485.1 ps         144.8 um          +472.4 ps         119.1 um
1       1       +524.1 ps         62.9 um           +528.5 ps         70.3 um
1       2       +526.0 ps         62.7 um           +528.4 ps         66.7 um
1       3       +524.3 ps         62.8 um           +527.4 ps         67.0 um
1       4       +517.7 ps         66.7 um           +486.8 ps         114.6 um
1       5       +475.5 ps         140.3 um          +486.1 ps         101.5 um
2       0       +512.6 ps         104.3 um          +492.2 ps         93.5 um
2       1       +555.3 ps         44.5 um           +568.3 ps         44.3 um
2       2       +560.6 ps         42.7 um           +575.9 ps         43.4 um
2       3       +557.9 ps         43.6 um           +582.4 ps         40.0 um
2       4       +552.8 ps         46.4 um           +522.2 ps         84.9 um
2       5       +520.3 ps         71.7 um           +541.1 ps         76.8 um
3       0       +567.1 ps         96.7 um           +519.8 ps         98.1 um
3       1       +567.8 ps         79.4 um           +576.9 ps         52.2 um
3       2       +612.5 ps         41.1 um           +585.0 ps         50.4 um
3       3       +616.2 ps         41.9 um           +591.2 ps         47.6 um
3       4       +610.6 ps         44.4 um           +554.2 ps         86.9 um
3       5       +562.0 ps         121.0 um          +553.0 ps         78.1 um
4       0       +535.3 ps         121.8 um          +513.3 ps         130.6 um
4       1       +545.8 ps         98.2 um           +554.1 ps         78.8 um
4       2       +576.8 ps         62.4 um           +566.2 ps         68.4 um
4       3       +581.6 ps         63.2 um           +570.6 ps         64.9 um
4       4       +576.2 ps         67.6 um           +530.8 ps         112.6 um
4       5       +530.6 ps         142.9 um          +513.6 ps         103.8 um
5       0       +517.2 ps         126.2 um          +515.7 ps         114.1 um
5       1       +564.1 ps         65.5 um           +560.7 ps         63.3 um
5       2       +565.6 ps         65.5 um           +575.2 ps         52.2 um
5       3       +570.9 ps         66.2 um           +573.4 ps         52.5 um
5       4       +566.3 ps         68.5 um           +533.0 ps         100.5 um
5       5       +524.1 ps         140.5 um          +529.4 ps         90.1 um
======  ======  ================  ================  ================  ================

The routes of all 36 pairs add up to 3,275 um in the block and 2,966 um in the derivative.

6 Open Points
=============

* In release 1.3's layout, placement is not fenced, and lane 5's logic lies between lanes 3 and 4, with lane 4's at the
  east end: the used slots take only the western 170 um of the south edge, while the bank columns span the whole
  width. Both lanes meet timing, and the crossbar's pairs are within the table's figures. Release 1.4's layout has
  every lane between its bank and its slot, in lane order, and the floorplan check now holds that order
  (runs/power_recovery.rst, section 5).
* Bank 5 is clocked 14 ps after its aim at FF, since the trims can only add delay. With release 1.4's bank gates the
  banks at both ends of the row are the late ones (runs/power_recovery.rst, section 3).
* The drop and power figures rest on the memories' typical-only views.
