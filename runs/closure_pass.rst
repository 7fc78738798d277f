.. ===========================================================================
.. closure_pass.rst  Whole sign-off run under the renewed limits
.. ===========================================================================

=====================================
Closure pass under the renewed limits
=====================================

The renewed limits hold the outline to the frozen die area (a goal of at most 30,823 um2). After the changes below, the
layout of commit 7466c79 was rebuilt by ``make layout`` (8 threads) and judged by
``signoff run signoff/weisshorn_rns.toml -j 8 --record``, which took 24 minutes and ended in SIGNOFF PASS.
Its figures are in runs/signoff.csv. The testbench of that run was an earlier state of the near-reset sweep of
section 7, and the release run (release_1_0.rst) judged the final one. The report's lines are excerpted below.

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        36 of 36 items passed, 451 s
    PASS  clocks       16 of 16 items passed, 1002 s
    PASS  drc          3 of 3 items passed, 1418 s
    PASS  ir           2 of 2 items passed, 1431 s
    PASS  mutants      2 of 2 items passed, 1480 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS weisshorn_rns: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed on the same layout: the scan shift through all 8 chains, the clock-tree slew and the
port-register skew in both modes at three corners, the crossbar report, utilization (50.6%), the hand-off SDC
readback at both corners of both modes, the bad input of each own check, the four-state reset run, the SLVT share
(795 of 56,813 cells, 1.4%) and the bounded proof of the command crossing.

The first whole run on the new tree step (commit db4d846) ended in SIGNOFF FAIL. Six checks could not read the final
netlist, and the parasitics check found four nets without parasitics:

::

    ERROR rtl          0 of 1 items passed, 17 s
            error run: yosys exited with 1: .../layout/final.v:230000: ERROR: Cannot add cell `\fabric_clock_delay_0'
            because a signal with the same name was already created at .../layout/final.v:58825.7-58825.27!
    FAIL  parasitics   0 of 3 items passed, 648 s
            fail SS: 4 of 65275 loaded nets have no or partial parasitics (unrouted or open?): fabric_clock_delay_0,
            fabric_clock_delay_1, fabric_clock_delay_2, fabric_clock_delay_3

The fabric delay buffers and their output nets had the same names. The nets were renamed (commit 7466c79), with the
layout otherwise unchanged, and the run below passed.

1 Figures Before and After
==========================

The main figures of the sign-off pass of commit 28742a2 and of this run are given in the table below.

==================================  ===================  ===================  ======================================
Figure                              28742a2              this run             Cause of the change
==================================  ===================  ===================  ======================================
setup slack, SS, func               +70.4 ps             +55.0 ps             setup repair in lane 5 (section 3)
hold slack, FF                      +10.2 ps             +9.9 ps              repaired to the same 10 ps margin
placed cells                        61,260               56,813               hold buffers 8,398 to 3,942
cell area                           9,370 um2            8,988 um2
utilization                         51.9%                50.6%
wire length                         336,967 um           328,067 um
clock latency, skew (clk_core, SS)  248, 32 ps           248, 30 ps
clk_fabric mean arrival, SS         148.0 ps             242.7 ps             four delay buffers at the fabric root
port register skew                  15.9 ps              16.2 ps              limit 47.2 ps (5% of the period)
power, workload run                 74.7 mW              74.3 mW              estimate (typical-only memory views)
static IR drop                      1.92%                1.92%                estimate, limit 3%
die area                            30,822 um2           30,822 um2           goal at most 30,823 um2
==================================  ===================  ===================  ======================================

2 Cell Growth After Placement
=============================

The cells that the flow adds after synthesis were counted by origin on the final database (``make report-cells``).
Hold buffers were 8,398 of them, and the largest class was the scan shift paths (4,722). The cause was the chain
order, stitched by location before the tree existed, so that half of the hops joined flops on different clock leaves.
The second cause was the shift mode's timing of the two clocks as one waveform against a fabric tree about 100 ps
shallower than the core tree. The tree step now reorders the chains leaf by leaf, delays the fabric root to the core
tree's mean arrival, and repairs hold to the routed round's 10 ps margin. Hold buffers fell to 3,942 and placed cells
to 56,813. runs/hold_buffers.rst gives the diagnosis, the counts by origin and endpoint class before and after, and
the experiment on the bank clock buffers that was dropped.

3 Worst Paths
=============

``make report-paths`` timed the final database with sign-off's parasitics (scripts/path_report.tcl). Its worst
figures agree with sign-off's within 0.4 ps in func. The five worst setup paths at SS in func for each capture clock
are given in the table below. The memory access share of each is 0 ps, and the wire share is under 18 ps.

==========  ==========  ========  ========  ========  ======================================================
Capture     Launch      Slack     Path      Cell      Start and end
==========  ==========  ========  ========  ========  ======================================================
clk_core    clk_core    54.9 ps   829.0 ps  824.8 ps  lane 5 u_q_digits.q[0] to u_scale_reduce.low_negated1[13]
clk_core    clk_core    58.3 ps   824.6 ps  820.5 ps  lane 5 u_q_digits.q[0] to u_scale_reduce.low_negated1[14]
clk_core    clk_core    58.5 ps   840.2 ps  835.9 ps  lane 2 u_q_digits.q[6] to u_scale_reduce.low_carries1[0]
clk_core    clk_core    59.5 ps   822.8 ps  818.5 ps  lane 5 u_q_digits.q[0] to u_scale_reduce.low_negated1[16]
clk_core    clk_core    59.7 ps   819.8 ps  814.8 ps  lane 5 u_p_digits.q[4] to u_result_reduce.low_negated1[16]
clk_fabric  clk_core    73.4 ps   113.2 ps  112.8 ps  scan_in[7] to u_regs.aw_addr_q[7] (SI), idle in func
clk_fabric  clk_fabric  297.9 ps  476.3 ps  459.1 ps  s_axil_awaddr[2] to the slot 3 byte 2 clock gate enable
clk_fabric  clk_fabric  300.9 ps  473.6 ps  459.4 ps  s_axil_awaddr[2] to the slot 2 byte 2 clock gate enable
clk_fabric  clk_fabric  306.7 ps  469.0 ps  453.1 ps  s_axil_awaddr[2] to the slot 3 byte 1 clock gate enable
clk_fabric  clk_fabric  307.8 ps  467.4 ps  452.9 ps  s_axil_awaddr[2] to the slot 3 byte 3 clock gate enable
==========  ==========  ========  ========  ========  ======================================================

In the shift mode the worst setup slack is +4,851 ps, from the lockup latch of chain 7 into the first core flop, and
the clk_core ports to the packer's and unpacker's gate enables follow at +5,507 ps and more. The worst hold path at
FF is the same in both modes: +9.9 ps, the shift hop from u_correction.g_product[5].u_product.q[3] to q[2] (SI).

The worst path moved from lane 0 (+70.4 ps in 28742a2) to lane 5. There the setup repair left the launching digit
register u_q_digits.q[0] driving three gates beside the inverter that was its only load in 28742a2, and its worst
path lost at least 21 ps (it was not among the five worst there, the fifth of which had +76.5 ps). The scan reorder added a 1.4 um hop to a neighbour's SI on the same net.

Every core path above is the lanes' Montgomery reduction: about 19 cells with six full-adder stages, nearly all LVT,
and cell delay is 99% of each. The launching digit register drives five loads (4.9 fF) and takes 95 ps from clock to
output. Another 111 core endpoints lie within 100 ps of the worst. To run the core clock faster, the first change
would be the reduction itself: swap the adder chains of u_scale_reduce and u_result_reduce to SLVT (1.4% of the cells
are SLVT against the 28% allowed) and split the fan-out of the digit registers, before any retiming of the reduction
into the accumulate stage. The memories and the crossbar are not near the limit: the worst path out of a memory has
about 276 ps of slack and the crossbar 506 ps.

4 Crossbar
==========

``make check-crossbar`` (scripts/crossbar_report.tcl, func mode at SS, flow extraction) wrote the table below from the
routed database. The crossbar region is 19.1 to 207.4 um by 51.0 to 75.1 um, and global routing has no overflow on
any of its gcell edges, nor anywhere on the die. For each pair, slack is the worst setup slack from the source lane's
exchange register to the target lane's operand register, and wire and nets are the routed length and the number of
the nets on that worst path.

======  ======  ========  ========  ====    ======  ======  ========  ========  ====
Source  Target  Slack ps  Wire um   Nets    Source  Target  Slack ps  Wire um   Nets
======  ======  ========  ========  ====    ======  ======  ========  ========  ====
0       0       542.2     150.5     5       3       0       582.3     121.2     4
0       1       563.5     105.1     5       3       1       598.0     80.7      3
0       2       559.7     105.2     5       3       2       630.4     33.8      5
0       3       563.1     105.2     5       3       3       638.7     34.7      5
0       4       561.9     106.5     5       3       4       637.1     37.0      5
0       5       519.8     178.1     5       3       5       587.4     120.1     4
1       0       541.2     68.1      5       4       0       538.3     125.5     5
1       1       544.5     62.3      5       4       1       579.1     65.1      5
1       2       543.2     61.8      5       4       2       586.8     63.1      5
1       3       544.1     62.4      5       4       3       595.8     64.0      5
1       4       538.9     66.3      5       4       4       593.7     66.2      5
1       5       506.4     129.2     5       4       5       561.2     101.9     5
2       0       515.2     107.8     5       5       0       520.4     126.9     5
2       1       556.1     47.4      5       5       1       566.2     65.4      5
2       2       563.4     45.4      5       5       2       569.9     65.1      5
2       3       563.8     46.4      5       5       3       578.5     66.5      5
2       4       562.2     48.6      5       5       4       577.5     68.1      5
2       5       529.3     84.2      5       5       5       543.1     104.3     5
======  ======  ========  ========  ====    ======  ======  ========  ========  ====

The worst pair is lane 1 to lane 5 at +506.4 ps, and the routed lengths lie between 33.8 and 178.1 um. In the sign-off
pass of commit 28742a2 the worst pair was lane 5 to lane 0 at +483.7 ps.

5 Outline Formula
=================

Section 8.1 of the specification gave the area as A_macros + A_cells / 0.46, which yields about 22,200 um2 from its
own figures, while the flow and the text used (A_cells + A_macros) / 0.46 = 29,002 um2. The specification now states
the flow's formula. The outline is unchanged.

6 Simulator
===========

``make sim`` and the scan shift simulation now run on the team's simulator, which neither step was seen to fail on.
The 12 testbench runs take about 9 s in its four-state simulation, against 155 s of Verilator build and 6 s of runs.
The scan shift builds the final netlist with the simulator's Verilator-compatible front end in about 10 s for the 8
chains, against 250 s in Verilator. Both pass, and the scan shift still fails on its bad input (chain 3 with one scan
enable tied low). Sign-off's own bench runs stay in Verilator. tools/README.rst names the tool and its commands for
each step.

7 Surviving Mutant
==================

The survivor of the mutation check, '!core_reset_near' stuck at 0 on line 165 of rtl/rns_cmd_core.sv, cannot be
reached inside the specification. A withdrawal during the confirmation needs a fabric reset shorter than three fabric
periods, which the specified minimum (three cycles of the slower clock) excludes, so the branch is dead at every reset
of the minimum length. runs/surviving_mutant.rst gives the argument cycle by cycle, and a bounded proof
(tests/formal/cmd_core_resets.sby, ``make proof-crossing``, smtbmc with z3) holds it to 80 steps at 2:1 and at 1:1,
fails as it must with pulses of one edge, and covers a drop by a fabric reset. The specification now derives that
bound (section 6.3) and states what a fabric reset below the minimum does (section 6.4). The survivor stays listed, and
the RTL is unchanged.

The testbench's resets runs now end with two sweeps at the minimum length: the fabric reset in each quarter core cycle
across a QUEUE and a COMMIT, and the fabric reset after a core reset across a QUEUE. The second found a QUEUE dropped
without a flag by a fabric reset 10 to 15 core periods after a core reset. The RTL counts such a pair as a reset of
both on purpose, and the documents did not say so. The specification and the interface description now state the
fifteen-cycle rule (DR-16), and the sweep checks it in each resets run, at 2:1 and 1:1.

8 Clock Gating
==============

``make report-clock-gating`` counts, in the final database, the clock gates and the flops whose clock pin lies behind
one. The counts are given in the table below.

==========  ===========  =====  ======  ======
Domain      Clock gates  Flops  Gated   Share
==========  ===========  =====  ======  ======
clk_core    64           8,706  8,537   98.1%
clk_fabric  24           303    192     63.4%
all         88           9,009  8,729   96.9%
==========  ===========  =====  ======  ======

The ungated flops are control state: the sequencer's counters and flags, the unpacker's and packer's pointers, the
command crossing, the reset copies and the synchronizers, and in the fabric domain the AXI4-Lite channel registers
(address, write data, read data, strobes and handshakes).

9 What Was Not Checked
======================

* DRC ran the flow's deck on 65 of the 322 windows of the die, as sign-off chooses; the kit has no sign-off deck and
  no antenna rules.
* LVS traced metal and vias to the cells' pins; the kit has no device extraction for it.
* Timing, power and drop through the memories rest on their typical-only Liberty, derated by 10%, and are estimates.
* The testbench runs at the func clock ratio and at equal clocks; a core clock slower than about 1.5 fabric periods
  is outside both modes and untested.
