.. ===========================================================================
.. release_1_5.rst  release 1.5: both grades gated, from RTL
.. ===========================================================================

=======================================
Release 1.5: Gated Grades from RTL
=======================================

Release 1.5 builds both speed grades from RTL with RESULT_STALL, the bank clock gates of release 1.4 and new clock
gates on the lanes' once-per-coefficient stages, on release 1.2's outline, pins and abstract (specification, section
15). The workload power falls from 75.3 mW to 50.6 mW in the 1.06 GHz block and from 85.2 mW to 55.9 mW in the
1.25 GHz grade, against goals of 57.0 mW and 64.0 mW. The runs below decided the bank clocks, the flow's fixes and the
logic measures, and they end with the record and release runs and a comparison with release 1.2. Release 1.2's
figures come from its base layouts built again from commit f9cf896 for this record, with sign-off's power and slack
checks: 75.272 mW, +58.4 ps and +11.7 ps for the block and 85.214 mW, +37.2 ps and +12.2 ps for the grade, the
figures that release 1.2 recorded. Each layout takes about 6 minutes from synthesis to GDS.

1 Where the Power Goes
======================

Of release 1.2's 75.3 mW, 23.0 mW are the specification's fixed memory estimates, which stay. The memories' own
Liberty power is 21.2 mW, nearly all of it their clock pins, which the view charges 1.345 pJ on every edge, selected or
not. The lanes' registers and logic take most of the rest. The duty of every clock gate on the workload, from the
sign-off power run's activity (``make report-gate-duty``), is given in the table below for the 1.06 GHz grade. The
1.25 GHz grade's duties are within 0.7 points of these.

==============================================  =====  ==============  ==============
Gate                                            Count  Release 1.2     Release 1.5
==============================================  =====  ==============  ==============
each lane (u_lane_gate)                         6      85.9%           85.9%
accumulator (u_acc_gate)                        6      73.6%           73.6%
exchange (u_exchange_gate)                      6      12.6%           12.6%
input stage (u_input_gate)                      6      free            12.6%
scaling stages (g_scale_gate)                   18     free            12.6%
result stages (g_result_gate)                   24     free            12.6%
data banks (u_bank.u_gate)                      6      free            18.3%
constant bank (u_const.u_gate)                  1      free            73.5%
correction unit (u_correction.u_gate)           1      85.9%           24.8%
correction products (u_product_gate)            1      85.9%           12.6%
constants' shadow copies                        36     0.4%            0.4%
result packer head and entries                  4      12.6%, 0.3%     12.6%, 0.3%
load unpacker                                   4      3.4%            3.4%
configuration registers                         24     0.3%            0.3%
capture register                                1      0.5%            0.5%
==============================================  =====  ==============  ==============

"Free" means clocked by the gate above it: the lane's gate for the lane's stages, the clock tree for the banks. A
coefficient is read in 12.6% of the cycles, and every stage that loads one value per coefficient now runs at that
duty. The design has 144 gates, against 88 in release 1.2.

2 Sources, Review and Faults
============================

Both grades are synthesized from rtl/ and tb/ with eco/result_stall.patch, eco/bank_clock_gate.patch and
eco/lane_clock_gate.patch applied in order (``make sources``, build/src). The last patch is release 1.4's trial of
the stage gates in the derivative (runs/power_recovery.rst, section 6), with its enables unchanged, and with
assertions that read each gate's enable, the reset and the scan_en of the level that owns the gate. The bench passes
all twelve runs on the patched sources, and the block's RTL passes them under the testbench in tb/.

The changes were reviewed against the requirements and the specification before the first layout (design review,
section 5). The review found no function fault: every stage loads in the cycle before its only read, with
back-to-back coefficients, gaps, backpressure and the last coefficient of a tile. It found two gates that no test
caught held open (DR-49, DR-50), which the patch now checks, a likely setup risk in the grade (DR-48) and stale
documents (DR-51).

Sign-off plants eight faults in each grade's configuration, and the bench must fail on each. Each was first run here
with the directed run alone, which failed on the assertion named below.

=======================  ==========================================================  ====================================
Fault                    Change                                                      First assertion that fails
=======================  ==========================================================  ====================================
bank_gate_open           data banks' gate enable tied high                           the lane's bank check
bank_gate_test_open      the lane's bank test enable tied high (DR-45)               the lane's bank check
const_gate_open          constant bank's gate enable tied high                       the engine's constant bank check
stage_gate_open          the lanes' input stage gate enable tied high                the lane's input stage check
stage_gate_test_open     the lanes' result stage gates' test enable tied high        the lane's result stage check
product_gate_open        correction products' gate enable tied high                  the engine's product check
unit_gate_open           correction unit's gate enable tied high (DR-49)             the engine's correction check
correction_test_open     the correction unit's scan_en tied high at the engine       the engine's correction check
                         (DR-50)
=======================  ==========================================================  ====================================

The record runs' faults check passed 8 of 8 in both grades.

Sign-off's slack check times every gate's enable in every mode and corner. The worst enable of each kind on the
record layouts, with sign-off's parasitics in func (``make report-gate-enables``), is given in the table below, setup
at SS and hold at FF.

=====================  =====  ==================  ==================  ==================  ==================
Gates                  Count  1.06 GHz, setup     1.06 GHz, hold      1.25 GHz, setup     1.25 GHz, hold
=====================  =====  ==================  ==================  ==================  ==================
data banks             6      +88.7 ps            +211.9 ps           +97.0 ps            +173.3 ps
constant bank          1      +154.8 ps           +165.6 ps           +115.7 ps           +159.8 ps
input stages           6      +439.1 ps           +135.5 ps           +238.0 ps           +139.1 ps
scaling stages         18     +472.9 ps           +113.9 ps           +225.0 ps           +114.8 ps
result stages          24     +341.2 ps           +95.0 ps            +205.9 ps           +88.9 ps
correction products    1      +387.9 ps           +102.7 ps           +285.9 ps           +103.0 ps
correction unit        1      +451.1 ps           +116.7 ps           +344.1 ps           +132.0 ps
=====================  =====  ==================  ==================  ==================  ==================

Reset opens every stage gate, as it opens the lanes' other gates, and the four-state reset run and the bench's reset
runs pass. scan_en opens them in shift, and sign-off's scan_enable mode times it to each test enable. Synthesis of the
patched sources is the reference for equivalence, which passed on both grades' final netlists (``equiv`` and
``rtl`` of the record runs).

3 Bank Clocks
=============

Release 1.4 left the derivative's end banks up to 15 ps behind their aim of 45 ps ahead of the registers' mean at FF.
``make report-bank-leads`` (scripts/bank_leads.tcl) splits each bank's arrival into the branch up to its gate (hub),
the gate, the leg to the bank buffer, the buffer and the wire up the bank's pin edge, with sign-off's parasitics. On
release 1.4's record layout it gives:

==================  =====  =====  =====  ======  =====  ========  =====
Bank                Hub    Gate   Leg    Buffer  Pin    Arrival   Lead
==================  =====  =====  =====  ======  =====  ========  =====
constant            71.3   12.2   2.2    12.1    19.7   117.6     43.2
lane 0              74.5   12.8   10.2   15.5    18.1   131.1     29.7
lane 1              73.4   12.6   6.9    14.4    17.5   124.8     35.9
lane 2              74.9   12.5   3.8    13.0    17.5   121.7     39.1
lane 3              74.2   12.6   3.0    12.7    17.2   119.8     41.0
lane 4              73.1   12.5   5.0    13.7    17.5   121.8     39.0
lane 5              73.8   12.7   8.6    15.0    17.3   127.4     33.4
==================  =====  =====  =====  ======  =====  ========  =====

All figures are in ps at FF, against a registers' mean of 160.8 ps. The branch's fixed part (hub chain 71 to 75 ps, of
which 25 ps are the hub's BUFx24 driving seven gate clock pins of 6.8 fF, the gate, the buffer and the pin's wire) is
about 115 ps, so even a bank with no leg met its aim only just, and each um of leg came on top. The trims, which only
add delay, were judged on the placement estimate, which puts the branch 30 to 40 ps late, so none went in. The lead is
thus set by the branch's fixed delay against the registers' tree, and the legs of the end banks decide which miss.

In the block's wider row the first layout of release 1.5 put the latest bank 31.3 ps behind its aim on global routes.
The tree step now sets the leads on a global route of the whole layout: delay buffers (BUFx12f) go in at the register
tree's root until the latest bank meets its aim, and trims then go in ahead of each earlier bank's gate. The first
trial kept a trim where it brought a bank closer to its aim, which left lane 0 of the block 9.5 ps late at the global
route (one trim of 20 ps); the second keeps a bank at its aim or ahead of it. The table below gives each run.

==============================  =========  ==========  =============  ============  =========
Layout                          Root       Trims       Latest bank    Bank-input    All hold
                                delays                 at FF (ps)     hold buffers  buffers
==============================  =========  ==========  =============  ============  =========
1.06 GHz, release 1.2           none       none        52.1 late      2,238         5,718
1.06 GHz, closest trim          4          12          0.2 late       318           2,933
1.06 GHz, trims ahead (record)  4          10          4.8 early      156           2,585
1.25 GHz, release 1.2           none       none        61.1 late      2,530         5,562
1.25 GHz, closest trim          2          8           2.6 late       418           3,194
1.25 GHz, trims ahead (record)  2          4           5.7 early      32            2,971
==============================  =========  ==========  =============  ============  =========

Release 1.2's banks hang on nearby nets of the register tree, and their lateness is against the aim of release 1.5.
The four root delays add about 40 ps to the block's insertion delay at FF and 65 ps at SS; the port budgets count from
the mean and move with it, and the fabric tree's delay follows the core's. The record layouts' leads at FF are given
below, from sign-off's parasitics.

===========  ===================  ===================
Bank         1.06 GHz lead        1.25 GHz lead
===========  ===================  ===================
constant     52.5 ps              52.4 ps
lane 0       65.1 ps              54.1 ps
lane 1       55.6 ps              69.3 ps
lane 2       51.6 ps              50.8 ps
lane 3       54.0 ps              54.6 ps
lane 4       49.8 ps              50.7 ps
lane 5       51.2 ps              64.6 ps
===========  ===================  ===================

A bank ahead of its aim by up to a trim's step costs setup at its inputs at SS, where the leads are 83 to 122 ps. No
bank input path is among the worst setup paths of either grade.

4 Flow Faults Mended for Every Layout
=====================================

Release 1.4 found four faults in the flow and mended them behind the derivative's settings (runs/power_recovery.rst,
section 4). They are now the flow of every layout: the repairs after the tree work on global routes, the test-mode
scenes are estimated and their budgets read again before hold repair, the scan_enable mode is timed in every stage
after the tree, and the routed round keeps 5 ps of hold margin. With them the port registers take 768 and 945 hold
buffers (release 1.2: 872 and 472, by the same classes), and the routed round found nothing to repair in either
grade (hold +8.6 and +9.0 ps at FF by the flow's own timing).
Release 1.2's four layouts, which the flow no longer builds as they were, build from f9cf896; the base layouts were
built from there for this record and gave release 1.2's figures.

The first record run of the 1.06 GHz grade failed sign-off's crossings check:

::

    fail synchroniser/u_packer.result_stall_q: u_packer.result_stall_q to u_regs.u_sync_status.stage1[3]: stage 1 of
    2 (u_regs.u_sync_status.stage1[3]) must feed one flip-flop of its own clock and nothing else, and feeds
    scan_lockup_7, u_regs.u_sync_status.q[3]

The RESULT_STALL flag's first stage had come last in chain 7's fabric segment, so it fed the lockup latch. The
stitching kept first stages off the chains' ends only. It now ends every segment on the nearest flop that is not a
first stage, and the floorplan check fails where the lockup latch follows one; it failed on that placement. The
grade's chain was not affected and its layout did not change.

5 Other Logic Power
===================

The unit table and the gate duties were read for units that toggle in cycles whose results nobody uses. The
multiplier fills all L + 1 slots of a coefficient, so the lanes' main registers use every load. The candidates are
given in the table below, with their power on the 1.06 GHz grade's first layout and the best gain that removing the
unused toggling could give.

==================================  ==================================  =========  =========  ==========================
Candidate                           Toggling against use                Power      Best gain  Verdict
==================================  ==================================  =========  =========  ==========================
scaling reducer, first step         input changes 7 times, read once    1.09 mW    0.80 mW    tried, dropped: setup
result resolve adder                input changes 6 times, read once    0.68 mW    0.45 mW    not tried: the copy
                                                                                              register costs 0.33 mW
multiplier's low step logic         7 changes, 1 use                    0.19 mW    0.16 mW    not tried: below 0.5 mW
accumulator tree                    7 input changes, 6 loads            0.69 mW    0.10 mW    not tried: below 0.5 mW
crossbar operand and select         operand falls to 0 in the free      0.75 mW    0.15 mW    not tried: below 0.5 mW
                                    slot and comes back
correction unit                     2 edges, 1 use                      0.09 mW    0.03 mW    not tried: below 0.5 mW
==================================  ==================================  =========  =========  ==========================

The trial loaded a copy of the product's upper bits (498 flops) on the scaling stage's gate, so that the reducer's
first step saw a new input once per coefficient. The power run gave 49.86 mW against 50.61 mW (-0.75 mW), with setup
at +35.4 ps against +45.2 ps, below the +40 ps bar: the copy's flops moved the two stage gates apart in the tree and
cost 14 ps of reconvergence credit on the worst path, which runs between them. It was not kept. The bench passed all
twelve runs on it; no other check ran. Two memory measures were noted and not tried, since they change the
architecture: reading each data bank's pair word once for both coefficients (about 1.1 mW, but the second
coefficient's read would come 27 cycles before its write against the 21-cycle bound) and holding the constant bank's
diagonals in registers for the tile (up to 2 mW, about 1,000 flops).

6 The Derivative
================

The compact derivative does not take the stage gates. Its goal of 63.5 mW is met at 60.0 mW, and the trial with the
gates stopped at the global-route gate with an overflow of 1 from a clean start at its 60% utilization
(runs/power_recovery.rst, section 6). Its sources are unchanged, so the README builds it from 8de80a3, where it was
signed off; HEAD's make builds the two grades only.

7 Record Runs and Before and After
==================================

The record runs (``signoff run ... --record``) ran on the layouts that the flow of commit 0781624 builds (the
1.25 GHz grade's was built before that commit's scan change, which does not alter it), and ccd7e31 holds their
runs/signoff.csv. They gave SIGNOFF PASS with 30 checks in both grades, the power goals met and 8 of 8 faults. The own
checks of ``make signoff-own`` passed on both: scan shift through 8 chains of 1,126 flops, clock slew, port-register
offsets, the crossbar, utilization, SDC readback, the bad inputs, the four-state reset run, SLVT, spares, floorplan,
both proofs and the reset delay harness (flag and command: 155 and 149 of 50,000 fail at 5.7 ns at SS and 13 and 10
of 100,000 at FF in the block, 325, 392, 33 and 47 in the grade, none at 6.7 ns). The table below compares them with release 1.2.

====================================  ==============  ==============  ==============  ==============
Figure                                1.06, rel. 1.2  1.06, rel. 1.5  1.25, rel. 1.2  1.25, rel. 1.5
====================================  ==============  ==============  ==============  ==============
Setup at SS                           +58.4 ps        +44.5 ps        +37.2 ps        +32.8 ps
Hold, all modes, FF and SS            +11.7 ps        +8.1 ps         +12.2 ps        +8.4 ps
Workload power                        75.27 mW        50.59 mW        85.21 mW        55.90 mW
  memories with fixed estimates       44.16 mW        29.43 mW        47.77 mW        30.46 mW
  clock network                       4.31 mW         3.51 mW         5.24 mW         4.16 mW
  registers                           11.62 mW        7.32 mW         13.75 mW        8.60 mW
  logic                               15.18 mW        10.33 mW        18.45 mW        12.67 mW
  leakage                             0.98 mW         0.97 mW         0.98 mW         0.99 mW
Static drop, VDD and VSS              1.93% (VSS)     0.91%, 1.22%    2.13% (VSS)     0.93%, 1.28%
SLVT share                            1.1%            0.8%      0.5%            4.1%
Cells, synthesized and placed         50,138, 59,642  50,244, 56,770  52,306, 61,490  52,545, 59,110
Wire length                           335,225 um      332,286 um      336,757 um      336,185 um
Hold buffers                          5,718           2,585           5,562           2,971
  bank inputs                         2,238           156             2,530           32
  scan inputs (shift paths)           871             704             851             693
  port registers                      872             768             472             945
  synchronizers                       8               11              6               15
  output ports                        1               0               1               1
  other registers                     1,728           946             1,702           1,285
Clock gates                           88              144             88              144
Crossbar worst slack                  +476.1 ps       +475.6 ps       +332.0 ps       +319.2 ps
Crossbar longest route                208.8 um        165.8 um        183.6 um        180.8 um
====================================  ==============  ==============  ==============  ==============

The power groups are sign-off's, the memories' line with the 23.0 mW of fixed estimates. Release 1.2's hold buffers
are counted by release 1.4's classes on the layouts built again from f9cf896, and its crossbar figures come from that
commit's own crossbar report on them. The power by unit (``make report-power-units``) is given in the next table.

========================  ==============  ==============  ==============  ==============
Unit                      1.06, rel. 1.2  1.06, rel. 1.5  1.25, rel. 1.2  1.25, rel. 1.5
========================  ==============  ==============  ==============  ==============
data banks                17.92 mW        3.97 mW         20.98 mW        4.57 mW
constant bank             3.24 mW         2.48 mW         3.79 mW         2.93 mW
lanes, named cells        10.50 mW        6.63 mW         12.44 mW        7.80 mW
correction unit           0.36 mW         0.09 mW         0.43 mW         0.11 mW
sequencer                 0.16 mW         0.16 mW         0.19 mW         0.19 mW
result packer             0.22 mW         0.10 mW         0.26 mW         0.12 mW
load unpacker             0.18 mW         0.18 mW         0.21 mW         0.21 mW
registers, crossings      0.12 mW         0.12 mW         0.12 mW         0.13 mW
bank clock branch         0.15 mW         0.12 mW         0.18 mW         0.13 mW
clock tree                4.10 mW         3.23 mW         4.99 mW         3.86 mW
hold buffers              0.58 mW         0.30 mW         0.57 mW         0.45 mW
port buffers              0.14 mW         0.15 mW         0.18 mW         0.19 mW
spares                    0.14 mW         0.14 mW         0.17 mW         0.17 mW
generated names           14.45 mW        9.91 mW         17.70 mW        12.04 mW
fixed macro estimates     23.00 mW        23.00 mW        23.00 mW        23.00 mW
total                     75.27 mW        50.59 mW        85.21 mW        55.90 mW
========================  ==============  ==============  ==============  ==============

The bank gates take 14.7 mW (block) and 17.3 mW (grade), and the stage gates, through the lanes' registers and logic,
the correction unit and the smaller tree, most of the rest. The savings rest on the kit's memory view, which charges
every clock edge, and on the workload's activity.

The worst setup paths of both grades run between registers on two stage gates (DR-48). In the grade they run from
result stage 2 (u_p_digits) to the result reducer's first step, between the gates of stages 2 and 3: +32.8 ps, above
the +25 ps bar, with the two gates' own delays and derate against the path and 32.7 ps of reconvergence credit for
it. In the block the worst runs from the result reducer's last stage to the result packer (+44.5 ps), and the
u_p_digits paths follow at +45.3 ps. The crossbar's figures per lane pair are given in the table below, at SS in func with sign-off's
parasitics: worst slack and the longest route of the pair's nets.

======  ======  ===================  ===================  ===================  ===================
Source  Target  1.06 GHz, rel. 1.2   1.06 GHz, rel. 1.5   1.25 GHz, rel. 1.2   1.25 GHz, rel. 1.5
======  ======  ===================  ===================  ===================  ===================
0       0       +497.7 ps, 200.3 um  +494.6 ps, 160.3 um  +332.0 ps, 178.4 um  +388.1 ps, 112.4 um
0       1       +556.6 ps, 131.2 um  +495.5 ps, 153.2 um  +346.1 ps, 144.0 um  +355.0 ps, 142.0 um
0       2       +559.1 ps, 124.3 um  +549.2 ps, 113.5 um  +411.0 ps, 89.6 um   +410.2 ps, 87.5 um
0       3       +559.9 ps, 124.6 um  +534.8 ps, 107.2 um  +411.6 ps, 85.5 um   +416.9 ps, 76.2 um
0       4       +556.2 ps, 126.1 um  +511.7 ps, 121.7 um  +361.2 ps, 113.9 um  +389.3 ps, 99.2 um
0       5       +498.2 ps, 208.8 um  +478.4 ps, 165.8 um  +377.4 ps, 109.4 um  +356.7 ps, 153.9 um
1       0       +476.1 ps, 146.0 um  +485.3 ps, 129.0 um  +349.2 ps, 183.6 um  +399.9 ps, 143.8 um
1       1       +538.3 ps, 69.6 um   +475.6 ps, 109.1 um  +377.3 ps, 156.3 um  +363.9 ps, 162.6 um
1       2       +540.3 ps, 67.7 um   +533.9 ps, 75.8 um   +415.3 ps, 101.7 um  +443.0 ps, 102.0 um
1       3       +538.7 ps, 69.5 um   +525.0 ps, 75.5 um   +400.9 ps, 105.7 um  +433.2 ps, 118.7 um
1       4       +531.5 ps, 73.8 um   +500.4 ps, 96.1 um   +349.4 ps, 166.7 um  +400.4 ps, 141.0 um
1       5       +484.4 ps, 139.0 um  +482.6 ps, 129.0 um  +367.4 ps, 117.0 um  +346.0 ps, 180.8 um
2       0       +503.5 ps, 103.3 um  +518.4 ps, 113.7 um  +372.6 ps, 135.2 um  +364.4 ps, 95.1 um
2       1       +556.1 ps, 44.6 um   +522.1 ps, 91.0 um   +382.7 ps, 88.7 um   +357.1 ps, 102.8 um
2       2       +566.6 ps, 42.8 um   +572.3 ps, 54.0 um   +432.0 ps, 53.4 um   +408.9 ps, 71.8 um
2       3       +565.8 ps, 43.5 um   +575.0 ps, 54.2 um   +426.1 ps, 51.2 um   +403.9 ps, 54.0 um
2       4       +552.0 ps, 46.5 um   +550.9 ps, 72.0 um   +372.8 ps, 117.8 um  +383.9 ps, 84.0 um
2       5       +523.6 ps, 71.6 um   +506.2 ps, 106.6 um  +394.9 ps, 74.6 um   +365.9 ps, 136.0 um
3       0       +563.8 ps, 78.8 um   +553.3 ps, 115.6 um  +373.3 ps, 163.5 um  +413.4 ps, 95.9 um
3       1       +586.1 ps, 79.5 um   +490.3 ps, 107.6 um  +374.8 ps, 139.9 um  +384.4 ps, 143.8 um
3       2       +631.5 ps, 41.3 um   +567.0 ps, 64.5 um   +433.5 ps, 81.5 um   +463.2 ps, 67.2 um
3       3       +632.3 ps, 42.2 um   +565.5 ps, 68.0 um   +433.7 ps, 77.9 um   +464.6 ps, 64.0 um
3       4       +619.9 ps, 44.7 um   +538.8 ps, 85.7 um   +386.1 ps, 145.3 um  +422.1 ps, 92.1 um
3       5       +577.0 ps, 108.9 um  +515.8 ps, 95.4 um   +412.2 ps, 88.4 um   +400.4 ps, 129.7 um
4       0       +540.5 ps, 120.8 um  +487.6 ps, 137.7 um  +345.1 ps, 176.8 um  +390.1 ps, 112.4 um
4       1       +566.5 ps, 98.8 um   +490.7 ps, 122.0 um  +358.3 ps, 150.5 um  +374.3 ps, 133.3 um
4       2       +593.9 ps, 62.0 um   +540.3 ps, 76.2 um   +415.9 ps, 98.7 um   +425.8 ps, 88.4 um
4       3       +596.3 ps, 62.6 um   +535.5 ps, 79.6 um   +419.0 ps, 95.5 um   +444.6 ps, 77.3 um
4       4       +587.0 ps, 67.1 um   +521.3 ps, 97.6 um   +381.6 ps, 159.8 um  +410.4 ps, 98.2 um
4       5       +541.2 ps, 143.1 um  +483.9 ps, 136.6 um  +388.2 ps, 117.7 um  +394.5 ps, 152.6 um
5       0       +512.9 ps, 125.5 um  +504.5 ps, 139.1 um  +355.8 ps, 159.2 um  +338.1 ps, 133.6 um
5       1       +568.9 ps, 66.0 um   +507.8 ps, 116.9 um  +360.6 ps, 129.0 um  +319.2 ps, 168.4 um
5       2       +570.4 ps, 65.8 um   +552.5 ps, 82.5 um   +422.6 ps, 77.3 um   +392.3 ps, 106.4 um
5       3       +571.4 ps, 66.4 um   +547.6 ps, 84.7 um   +415.1 ps, 81.2 um   +391.2 ps, 104.6 um
5       4       +564.0 ps, 68.9 um   +536.8 ps, 101.5 um  +377.7 ps, 145.0 um  +376.9 ps, 132.1 um
5       5       +539.1 ps, 95.0 um   +495.6 ps, 134.8 um  +383.5 ps, 100.7 um  +356.8 ps, 162.3 um
======  ======  ===================  ===================  ===================  ===================

In the 1.25 GHz grade the placer put lane 1's logic west of lane 0's (medians 27.1 and 54.7 um on the final layout); the 1.06 GHz grade's
lanes lie in order. Every budget is met, and the lane-order check of the floorplan script applies to the derivative
only.

8 Release Runs
==============

Each grade was judged from a clean checkout of ccd7e31 beside the lock with ``make signoff`` (and ``GRADE=1250``):
synthesis to GDS and the views, the whole sign-off run with the release bars, then the project's own checks. The two
ran side by side, with CI beside them for 13 minutes.

=========  ============================================  =============  =========================================
Grade      Sign-off (--release)                          Own checks     Time
=========  ============================================  =============  =========================================
1.06 GHz   SIGNOFF PASS, 31 checks, lock and record      passed         87 minutes
           20 of 20 included
1.25 GHz   SIGNOFF PASS, 31 checks, lock and record      passed         98 minutes
           20 of 20 included
=========  ============================================  =============  =========================================

Both final DEFs are byte for byte those of the record layouts, every figure equals its record, and the faults check
passed 8 of 8 in each. The own checks gave the record's results, the reset delay harness included (flag and
command at 5.7 ns: 155, 149, 13 and 10 failures in the block, 325, 392, 33 and 47 in the grade; none at 6.7 ns).
Release 1.4's derivative, built again from 8de80a3 in this release, gave a final DEF equal to its release run's.

9 Not Checked
=============

The memory views are typical only, so power, drop and every path through a memory are estimates. The trial of
section 5 ran the bench, power and slack alone. The 1.25 GHz grade's lane order was not corrected. Release 1.2's
changed layouts were not built again; their bases were, with power and slack alone.
