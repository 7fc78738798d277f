.. ===========================================================================
.. power_recovery.rst  release 1.4: the compact derivative's workload power
.. ===========================================================================

=====================================
Release 1.4: Compact Derivative Power
=====================================

Release 1.4 takes the compact derivative's workload power from 74.8 mW to 60.0 mW on the same outline, pins and
abstract, with the same function cycle for cycle. Each bank's clock is gated by its select (specification, section
14.9). The runs below decided the gates' place in the bank clock branch, the repairs after the tree, the lane order
and the logic measures, and they end with the record and release runs and a comparison with release 1.3. Each trial
ran the whole flow in 4 to 5 minutes and was judged with sign-off's timing and power checks alone
(`signoff run ... --only slack,power`), since the flow's own figures at FF differ from sign-off's by a few ps.

1 Where the Power Goes
======================

Release 1.3's 74.8 mW hold 23.0 mW that sign-off adds as the specification's memory estimates (3 mW a data bank and
5 mW for the constant bank), and these stay. Of the rest, 21.2 mW are the memories' own Liberty power, and 20.0 mW of
that is their clock pins: the view charges 1.345 pJ on every rising and every falling edge, whatever ce_in holds, so
each bank drew 2.855 mW at 943 ps, selected or not. The workload selects the data banks in 18.3% of the core cycles
(one read per coefficient and one write per loaded pair) and the constant bank in 73.5% (the diagonal reads of a
running tile, the prefetch and the commits), as the sign-off run's activity gives them (`make report-gate-duty`).
Gating each bank's clock by its select therefore takes about 6 x 2.33 + 0.76 = 14.7 mW away.

The power by unit below is `make report-power-units` on the sign-off power runs. Cells that synthesis and repair
named freely (gates, adders, repair buffers) keep no unit, and they stand together on one line.

========================  ================  ================
Unit                      Release 1.3       Release 1.4
========================  ================  ================
data banks                17.92 mW          3.97 mW
constant bank             3.23 mW           2.48 mW
lanes, named cells        10.56 mW          10.52 mW
correction unit           0.36 mW           0.36 mW
sequencer                 0.16 mW           0.16 mW
result packer             0.23 mW           0.22 mW
load unpacker             0.18 mW           0.18 mW
registers, crossings      0.12 mW           0.12 mW
bank clock branch         0.28 mW           0.10 mW
clock tree                3.72 mW           3.98 mW
hold buffers              0.37 mW           0.29 mW
port buffers              0.23 mW           0.23 mW
spares                    0.12 mW           0.12 mW
generated names           14.32 mW          14.30 mW
fixed macro estimates     23.00 mW          23.00 mW
total                     74.80 mW          60.04 mW
========================  ================  ================

2 Bank Clock Gates
==================

The gate is the design's own clock gate (``rns_clock_gate``, ICGx1) in each bank wrapper, enabled by the bank's ce and
with scan_en as its test enable, added by eco/bank_clock_gate.patch after the RESULT_STALL patch to the copy of the
sources that the derivative is built from. The block's RTL, the locked bench and the RESULT_STALL bench stay as they
are. The bank's ce pin keeps the select, so a bank that sees an edge does what it did with a free clock, and the bench
passes unchanged on every run (`make sim LAYOUT=compact`).

With the gates at the hub (section 3) the selects reach them well ahead of the hub's early edge. With sign-off's
parasitics of the record run, the worst enable setup slack at SS is +197.1 ps at the data banks' gates and +259.7 ps
at the constant bank's, and the worst enable hold slack at FF +188.2 ps and +166.6 ps. Sign-off's gating checks pass
in every mode and corner.

A gate held open keeps the function, so the bench's results cannot show it. Each wrapper asserts that the bank's clock
rises only with its select or scan_en high. Sign-off plants a gate held open in the data banks and in the constant bank
(tests/faults/) and requires the bench to fail: both faults are caught (faults 2 of 2, 634 s), and in the simulator
every one of the twelve runs fails on either. The review of the change (design review, section 4, DR-42 to DR-47)
found no fault in the design, and its corrections to the specification are made. A gate held open through its test
enable stays out of the assertion's reach (DR-45).

3 Gates in the Bank Clock Branch
================================

Release 1.3's branch reaches each bank through a hub below the middle of the row, a leg repeater at the hub and a
bank buffer below the bank, aimed 45 ps ahead of the registers' mean arrival at FF. A gate adds a stage, and the banks'
lead at FF sets the hold buffers on their inputs. The trials are given in the table below. Lead is the registers'
mean arrival less the bank's clock arrival at FF with sign-off's parasitics, and hold buffers are counted by
`make report-cells`; the bank inputs' share is counted by the classes of release 1.3 (chains that end at a bank pin).

=====  ==================================================  ===============  ==========================================
Trial  Change                                              Lead at FF       Result
=====  ==================================================  ===============  ==========================================
1      ICGx1 beside each bank buffer, fed by the leg       28.4 to 37.4 ps  4,163 hold buffers, 1,362 at bank inputs
2      (1) with double width and spacing on the branch     27.0 to 37.3 ps  the router tapered every segment to the
                                                                            default width; no change
3      gate at the hub, sized to ICGx8DC, as the leg's     21.3 to 45.8 ps  4,417 hold buffers; repair put a BUFx3 in
       first stage; hub chain ending at the hub                             lane 0's leg (18.5 ps)
4      (3) with the branch's nets held from repair and a   n/a              4,434 hold buffers, 1,706 at bank inputs
       BUFx24 as the hub's last repeater
5      (4) without hold repair in the tree step            n/a              3,365 hold buffers
6      (4) with the tree step's repairs on a global route  n/a              3,675 hold buffers; the routed round added
                                                                            763 for 2 ends
7      (6) with the routed round at 5 ps and the test      n/a              2,938 hold buffers; scan_en hold -29.0 ps
       modes estimated before hold repair                                   at SS on one scan enable
8      (7) with the scan_enable mode timed in the flow     29.7 to 43.2 ps  2,901 hold buffers, setup +50.4 ps, hold
                                                                            +8.8 ps
=====  ==================================================  ===============  ==========================================

Trial 1 showed the cost of a gate beside each bank: the leg's repeater, the gate and the bank buffer in series left
every bank 8 to 17 ps after its aim. Putting the gate at the hub in place of the leg's first repeater, sized to drive
the leg (ICGx8DC, which the equivalence proof accepts as the same function), and ending the hub chain in a repeater at
the hub took a stage and most of the hub wire out again (trial 3). The long hub net of release 1.3's chain (66 um to
seven loads) had cost 20 ps. A slew buffer that the repair put in lane 0's leg made the branch's nets dont_touch
(trial 4).

The hold buffers did not follow the banks' real lead. The tree step's placement estimate gave the banks' clock 30 to
40 ps later at FF than sign-off found it (lane 5 in trial 3: 165 ps against 124 ps), while the registers' mean agreed within
8 ps, so hold repair there paid about 1,700 buffers at the bank inputs that sign-off does not need. Neither a wire
resistance set from M6 and M7 nor the clock layers changed the estimate by more than 4 ps, and a global route put the
banks within 10 ps of sign-off. The derivative's tree step therefore repairs on a global route of the whole layout
(trial 6). Two faults of the flow showed up on the way. The test-mode scenes were made after the parasitics were
estimated, so their hold was repaired without wires (release 1.3's tree step added 807 port-register buffers for
them); they are now estimated before the repair. And the routed round, which keeps 10 ps of hold in hand, brought every
end under 10 ps up to it when one routed end missed it: 763 buffers for two ends. It now keeps the 5 ps of the
global-route round. Trial 7 then missed hold by 29 ps on one scan enable in the scan_enable mode, which the flow did
not time: a rebuffered scan_en net had put that flop beside the port buffer. The flow now times the scan_enable mode
too.

In the final layout the banks' lead at FF is 29.7 to 43.2 ps against the aim of 45 ps: the constant bank 43.2 ps and
lanes 0 to 5 29.7, 36.0, 39.1, 41.0, 39.0 and 33.4 ps. The banks at the ends of the row, whose legs are longest, are
the latest, and no bank is early enough for a trim. The placement estimate still places every bank after its aim, so
the trims, which are decided on it, stay out.

4 Hold Buffers at the Port Registers
====================================

Release 1.3 had 1,154 hold buffers at the port registers against the block's 872. Nearly all (1,086) were on
load_data, each path from the pin's buffer to four value registers of the load unpacker behind their own clock
gates, at FF in func, shift and capture alike. The budget is the specification's (0 ps from the mean clock arrival),
and sign-off finds +20 ps at those registers in every mode of release 1.3. The cause was the flow: the tree step made
the shift and capture scenes after estimating the parasitics, so it repaired their hold with no wire delay at all, and
added 807 of the 1,154 buffers (a summed deficit of 16,400 ps against 5,073 ps in func at FF). The derivative's port
registers also stand closer to their pins than the block's (83 um median against 98 um), which leaves less wire
delay, and that part comes with the outline. With the test modes estimated before the repair, the derivative has
627 buffers at the port registers. The block has the same fault, and its layout is left as released.

5 Lanes in Data-Flow Order
==========================

Release 1.3 placed lane 5's logic between lanes 3 and 4 and lane 4's at the east end. Three ways to force the order
were judged at global route, on release 1.3's netlist. The figures are from the flow's gate line and from the global
routes; the crossbar figures are the worst slack and the sum of the 36 pairs' path lengths.

=========================================  ======  =======  =====  =======  =========  =========  ======================
Attempt                                    Order   Place    GR     GR WNS   GR wire    Crossbar   Crossbar sum
=========================================  ======  =======  =====  =======  =========  =========  ======================
release 1.3 (unfenced)                     no      +53.5    0      +41.1    304,691    +461.2     3,546 um
A1: each lane's registers seeded in a      yes     +54.0    0      +36.2    315,178    +457.0     4,091 um
band from slot to bank, then incremental
A2: a first placement's lane positions     yes     +47.3    1      +44.2    310,227    +446.2     4,274 um
handed out in bank order
A3: an exclusive fence per lane between    yes     +70.0    0      +41.6    311,056    +470.7     4,040 um
bank and slot, then unfenced incremental
=========================================  ======  =======  =====  =======  =========  =========  ======================

A3 was the best of the three, but routed it lost 7.5 ps of setup (+39.9 against +47.4 ps in the flow) for 2.4% more
wire. On the gated netlist it gave 3,756 hold buffers (1,236 at bank inputs and 919 at the port registers, since the
fences pull each lane's registers toward its bank and slot) with setup +46.8 ps at sign-off, over the release's
3,069. The lanes' bank routes do not grow with the swap: the bank read nets are about 1,000 um a lane in every
layout, and the order lengthens the crossbar, because lane 5 then stands at the east end. Without fences the placer
also drew the lanes in order with two of three seeds on release 1.3's netlist, so the swap was a draw of its start.
On release 1.4's netlist the unfenced placement puts every lane in order, each between its bank and its slot:

=====  =========  =========  ===================  ===================
Lane   Bank       Slot       Release 1.3 cells    Release 1.4 cells
=====  =========  =========  ===================  ===================
0      10.5 um    16.2 um    18.2 um              17.6 um
1      33.3 um    44.3 um    46.3 um              47.7 um
2      55.9 um    72.3 um    80.6 um              83.5 um
3      131.9 um   102.3 um   119.0 um             118.1 um
4      154.6 um   130.4 um   173.3 um             147.9 um
5      182.6 um   158.5 um   148.7 um             173.9 um
=====  =========  =========  ===================  ===================

The table gives the median x of each lane's cells against the middles of its bank and its slot, on the placed DEF.
The order is not forced, so the floorplan check now holds it (`--lane-order`): it fails on release 1.3's placement
and on the placed DEF with lane 5 moved 60 um west (`make check-bad LAYOUT=compact`), and passes on release 1.4's.

6 Logic Power
=============

Every clock gate's enable duty on the workload is given in the table below (`make report-gate-duty`): the share of
core cycles with the enable high, and the gated clock's rising edges per core clock edge (the configuration
registers run on the fabric clock at half the rate).

================================================  =====  ===========  ===========  ===========
Gate                                              Gates  Enable       Edges        Edges, 1.3
================================================  =====  ===========  ===========  ===========
u_cmd_core.u_capture_gate                         1      0.5%         0.5%         0.5%
u_engine.u_const.u_gate                           1      73.5%        73.5%        none
u_engine.u_correction.u_gate                      1      85.9%        85.9%        85.9%
u_engine.u_lane[*].g_copy[*].u_correction_gate    12     0.4%         0.4%         0.4%
u_engine.u_lane[*].g_copy[*].u_moduli_gate        12     0.4%         0.4%         0.4%
u_engine.u_lane[*].g_copy[*].u_scale_gate         12     0.4%         0.4%         0.4%
u_engine.u_lane[*].u_acc_gate                     6      73.6%        73.6%        73.6%
u_engine.u_lane[*].u_bank.u_gate                  6      18.3%        18.3%        none
u_engine.u_lane[*].u_exchange_gate                6      12.6%        12.6%        12.6%
u_engine.u_lane[*].u_lane_gate                    6      85.9%        85.9%        85.9%
u_packer.g_entry[*].u_gate                        3      0.3%         0.3%         0.3%
u_packer.u_head_gate                              1      12.6%        12.6%        12.6%
u_regs.g_slot[*].g_byte[*].u_gate                 24     0.6%         0.3%         0.3%
u_unpacker.g_pair[*].g_half[*].u_gate             4      3.4%         3.4%         3.4%
================================================  =====  ===========  ===========  ===========

The lane gates are open whenever a tile runs (85.9%), with 793 flops each behind them. The stages that carry one
value per coefficient (the input register, the scaling reduction, the result path) load on that clock in every
cycle, while the multiplier and the accumulator are busy in 7 and 6 cycles of 7. An estimate from release 1.3's power
by instance and the stages' toggle counts in the simulator put about 10 mW in those stages' loads that nobody uses,
and gates on the stages' ages (as the exchange register has) would save most of it. One trial gated seven such stages of each lane on their ages
(49 gates) and the correction unit on its load ages, as a third patch on the derivative's sources. The bench passed on
every run. Its sign-off power run gave 50.35 mW, 9.7 mW below release 1.4's layout, with setup +41.1 ps (the worst paths
now run between sibling gates, with about 43 ps of skew against them), hold +9.1 ps and 2,825 hold buffers. A clean
build stops at the global-route gate with an overflow of 1 at the constant bank's pin edge and setup +24.2 ps there,
and the trial reached detailed routing only from that route. The change was not kept: its layout does not pass the
flow from a clean start, its setup margin over the bar is 1 ps, and it would need a review of its own.

A threshold swap of 39,910 cells from LVT to RVT, timed on release 1.3's layout, left setup at +41.0 ps and saved
1.2 mW; downsizing 6,133 cells saved 0.1 mW at +38.4 ps. Neither was taken: the first spends the setup margin that the
gates' path changes need, and the second misses the setup bar.

7 Record and Release
====================

The record run (`signoff run signoff/weisshorn_rns_compact.toml --record`) judged the layout that the flow of commit
a6c59b4 builds, in the working tree at commit caf16b5, whose changes since are documents and own reports. It gave
SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels and record had nothing to judge. The goals (die area and
the power goal of 63.5 mW) and both faults passed; the mutants caught 29 of 30 and 20 of 20 in control logic, with
the surviving mutant of rns_cmd_core.sv line 165 as before; coverage was 98.7% of lines and 98.7% of branches. The
run took 41 minutes. The project's own checks (`make signoff-own LAYOUT=compact`) passed on the same layout: scan
shift through all 8 chains, clock slew, port-register skew, the crossbar, utilization, the hand-off SDC readback, the
bad inputs, the four-state reset run, SLVT, spares, both proofs and the reset delay harness (at 5.7 ns the flag and
the command request failed in 239 and 221 of 50,000 trials at SS and 24 and 7 of 100,000 at FF, and at 6.7 ns in
none).

The release run rebuilt the derivative from a clean checkout of commit 8de80a3 (`make signoff LAYOUT=compact`, with
build/ linked to an empty folder). The final DEF equalled the record run's byte for byte. `signoff run ... --release`
gave SIGNOFF PASS: 30 checks passed, the record check found all 20 recorded figures equal, and lock, frozen, antenna
and levels had nothing to judge (the lock in a clone with no locked copy beside it; a clone of the same commit beside
the lock passed `--only lock`). The own checks passed with the figures above, and the whole target took 64 minutes.
CI (`.ci/run` from a clean clone with an empty HOME) passed at the same commit in 900 s, beside the release run.

The figures of release 1.3's record run (commit 3f4b575) and release 1.4's are given in the table below. Hold buffers
are counted by release 1.4's classes (section 3).

=========================================  ===========================  ===========================
Figure                                     Release 1.3                  Release 1.4
=========================================  ===========================  ===========================
Workload power, TT, core at 943 ps         74.8 mW                      60.0 mW (goal 63.5 mW)
Internal, switching, leakage               37.9, 12.9, 1.0 mW           23.3, 12.8, 1.0 mW
Sequential, combinational, clock tree      11.7, 14.9, 4.1 mW           11.6, 14.8, 4.2 mW
Memories, with the fixed 23.0 mW           44.2 mW                      29.4 mW
Workload energy                            888 nJ                       713 nJ
Clock edges at the data banks              100% of cycles               18.3%
Clock edges at the constant bank           100% of cycles               73.5%
Setup at SS, func                          +54.8 ps                     +50.4 ps
Hold at FF (func; scan_enable)             +10.7 ps; +7.3 ps            +8.8 ps; +8.8 ps
Hold at SS                                 +26.1 ps                     +28.8 ps
Hold buffers                               3,069                        2,901
  bank inputs                              484                          762
  scan inputs (shift paths)                536                          511
  port registers                           1,154                        627
  synchronizers                            18                           10
  other registers                          877                          991
SLVT share                                 0.2%                         0.8%
Static drop, VDD and VSS                   1.51% and 2.00%              1.03% and 1.33%
Clock slew, worst at SS                    63.4 ps                      55.7 ps
Cells, synthesized and placed              50,292 and 56,881            50,025 and 56,361
Cell area, utilization                     9,048.4 um2, 66.7%           9,034.4 um2, 66.7%
Signal wire length                         302,485 um                   305,268 um
Crossbar worst slack, longest, sum         +472.4 ps, 132.8 um,         +462.5 ps, 179.4 um,
                                           2,966 um                     3,460 um
Crossbar region overflow                   0                            0
Lanes west to east                         0, 1, 2, 3, 5, 4             0, 1, 2, 3, 4, 5
Spares                                     811 cells, 1.08%, 11.5 um    811 cells, 1.08%, 11.5 um
Scan                                       9,008 flops, 8 x 1,126       9,008 flops, 8 x 1,126
Die, abstract, pin order                   23,619 um2                   unchanged ([[rebuilt]] passed)
=========================================  ===========================  ===========================

The crossbar's pairs are given in the table below, worst slack and routed length of the worst path's nets, from
`make check-crossbar` on the final layout. The lanes in order put lane 5 at the east end, so the pairs that join the
two ends of the row grow, while every pair keeps over 460 ps of slack.

======  ======  ================  ================  ================  ================
Source  Target  1.3 slack         1.3 wire          1.4 slack         1.4 wire
======  ======  ================  ================  ================  ================
0       0       +488.7 ps         132.8 um          +462.5 ps         173.6 um
0       1       +561.7 ps         92.7 um           +561.8 ps         107.5 um
0       2       +561.5 ps         81.4 um           +553.7 ps         103.4 um
0       3       +560.0 ps         81.6 um           +542.2 ps         113.2 um
0       4       +502.7 ps         128.3 um          +553.0 ps         108.7 um
0       5       +560.7 ps         82.2 um           +480.4 ps         179.4 um
1       0       +472.4 ps         119.1 um          +491.7 ps         131.7 um
1       1       +528.5 ps         70.3 um           +572.8 ps         70.2 um
1       2       +528.4 ps         66.7 um           +560.7 ps         72.8 um
1       3       +527.4 ps         67.0 um           +556.6 ps         75.4 um
1       4       +486.8 ps         114.6 um          +561.6 ps         73.4 um
1       5       +486.1 ps         101.5 um          +499.0 ps         133.1 um
2       0       +492.2 ps         93.5 um           +501.6 ps         122.4 um
2       1       +568.3 ps         44.3 um           +611.8 ps         52.0 um
2       2       +575.9 ps         43.4 um           +610.4 ps         50.8 um
2       3       +582.4 ps         40.0 um           +596.2 ps         60.3 um
2       4       +522.2 ps         84.9 um           +629.2 ps         50.3 um
2       5       +541.1 ps         76.8 um           +567.5 ps         103.0 um
3       0       +519.8 ps         98.1 um           +548.7 ps         105.7 um
3       1       +576.9 ps         52.2 um           +655.6 ps         41.8 um
3       2       +585.0 ps         50.4 um           +652.7 ps         42.6 um
3       3       +591.2 ps         47.6 um           +641.9 ps         50.6 um
3       4       +554.2 ps         86.9 um           +659.6 ps         42.6 um
3       5       +553.0 ps         78.1 um           +566.6 ps         116.6 um
4       0       +513.3 ps         130.6 um          +502.2 ps         135.2 um
4       1       +554.1 ps         78.8 um           +578.5 ps         64.5 um
4       2       +566.2 ps         68.4 um           +572.0 ps         66.0 um
4       3       +570.6 ps         64.9 um           +620.3 ps         79.7 um
4       4       +530.8 ps         112.6 um          +626.5 ps         76.1 um
4       5       +513.6 ps         103.8 um          +561.3 ps         138.3 um
5       0       +515.7 ps         114.1 um          +480.3 ps         145.8 um
5       1       +560.7 ps         63.3 um           +552.6 ps         105.3 um
5       2       +575.2 ps         52.2 um           +552.0 ps         104.3 um
5       3       +573.4 ps         52.5 um           +547.8 ps         109.8 um
5       4       +533.0 ps         100.5 um          +555.0 ps         106.3 um
5       5       +529.4 ps         90.1 um           +512.6 ps         147.4 um
======  ======  ================  ================  ================  ================

8 Open Points
=============

* The saving rests on the kit's memory view, which charges every clock edge. A memory whose unselected clock costs
  less would save less.
* The banks at the ends of the row are clocked up to 15 ps after their aim at FF, and the bank inputs carry
  762 hold buffers against release 1.3's 484 (both counted by release 1.4's classes).
* The lane order comes from the placer, not from a fence, and the floorplan check holds it.
* The assertion does not see a gate held open through its test enable (DR-45).
* The block keeps the flow fault of section 4 in its released layout.
