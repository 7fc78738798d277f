.. ===========================================================================
.. release_1_7.rst  release 1.7: compact derivative on the product RTL
.. ===========================================================================

==============================================
Release 1.7: Compact Derivative on One RTL
==============================================

Release 1.7 builds the compact derivative again, from the RTL in rtl/ and with the flow of release 1.6, so that one
commit builds and signs off all three products (specification, sections 14 and 17). The derivative takes the stage
clock gates, the lane regions and the bank clock feed and spines; its outline, bank row, channels, pins and abstract
are release 1.4's. The runs below decided the one floorplan change that the derivative needed, a density cap on the
crossbar's trunk, and then judge the derivative against release 1.4. Two points of release 1.6 were traced as well:
the 1.25 GHz grade's setup margin and the 1.06 GHz block's hold buffers. Neither grade's layout changes. Each layout
takes 7 to 8 minutes from synthesis to the hand-off views.

1 Global-Route Blocker
======================

Release 1.4's trial with the stage gates stopped at the flow's global-route gate, which allows no overflow, with one
track too many at the constant bank. The derivative on the current flow, with release 1.4's settings unchanged, stopped
in the same way:

::

    Global route overflow 1, setup WNS at SS 32.2 ps, floor -20.0 ps
    # x0 y0 x1 y1 capacity usage
    106.590 57.000 107.160 57.570 16 17
    # total overflow 1

The edge is horizontal (build/flow_compact/reports/global_route_overflow.txt and the router's congestion report),
and the router still found free tracks beyond its adjusted capacity there. It lies under the constant bank, 5 um below the top of the lane regions, not at the bank's pins. Its 17 nets are
exchange bits of lanes 0, 3, 4 and 5 on their way to the crossbar's selection cells (OA332 and their rebuffering
inverters), one correction product on its way to lane 2, and local nets of those cells. No net of the constant bank
and none of the bank clock branch crosses it. A second global route of the same tree step put the one excess track at
(124.8, 57.0) um, in the same band. The selection cells, about 335 OA332 cells, gather in a band 8 um tall along the
top of the lane regions (y 52 to 60 um), where every lane's exchange bits run west to east past them. The block has
the same band (y 66 to 76 um) with the same number of nets across it, at a placement density of 0.62 against the
derivative's 0.74. The band's own cell density was 0.67, no higher than the rest of the region.

The fix gives the trunk's wires the band's tracks. The timing-driven placement keeps the cell density at most 25% in
the top 12 um of the lane regions, from one lane column west of the constant bank to one east of it (x 52.8 to
149.0 um, y 50.3 to 62.3 um), and the cap is removed before detailed placement. The selection cells then gather just
below the band (166 of them at y 48 to 50 um), and the exchange nets cross the nearly empty band above them. The trials
below were judged at global route. The first placed the cap in the floorplan, where the detailed placer takes it as a
hard blockage and stopped on the taps under it.

=====================================================  ===============  ========  ==============  ====================
Trial                                                  Band density     Overflow  Setup at GR     Result
=====================================================  ===============  ========  ==============  ====================
release 1.4's settings                                 0.67             1         +32.2 ps        stops at the gate
cap in the floorplan, 60%                              (not placed)     n/a       n/a             detailed placement
                                                                                                  stops on the taps
cap of 60% in both global placements                   0.40             0         +38.8 ps        dropped
cap of 25% in both global placements                   0.17             0         +46.4 ps        dropped (review)
cap of 25% in the timing-driven placement (kept)       0.17             0         +52.3 ps        kept
=====================================================  ===============  ========  ==============  ====================

The review (section 4) found that the cap in the first placement, inside the regions of lanes 2 to 4, raised lane 4's
region to 0.95, so it acts in the timing-driven placement alone. The layout then routed with no overflow, and the
crossbar report gives no overflow over its region (section 8). The channels keep release 1.4's widths, since a wider
constant-bank channel would move the bank more than the floorplan check's 5 um from the lanes' centre.

2 Lane Order
============

The derivative's lanes start from the regions of release 1.6 (specification, section 16.2). Its regions of lanes 0, 1
and 4 are narrower than their cells need at 0.74, and the placer raises their target for the first placement, which
is by wire length alone. The timing-driven placement spreads them at 0.74, and the flow's order check and the
floorplan check (``--lane-order`` in the derivative's own checks and CI) hold the order. The table below gives each
lane's median x (from the core's west edge) and its bank and slot wire on the final layouts (``make report-lanes
LAYOUT=compact STAGE=6_final``), release 1.4's rebuilt from a clean checkout of 8de80a3.

=====  ==========  ==========================  ==========================
Lane   Bank x      Release 1.4: median, wires  Release 1.7: median, wires
=====  ==========  ==========================  ==========================
0      8.4 um      16.1 um, 5,143 / 2,510 um   15.4 um, 3,775 / 2,704 um
1      31.1 um     46.3 um, 5,188 / 2,660 um   42.6 um, 4,839 / 2,484 um
2      53.8 um     82.1 um, 5,168 / 2,669 um   76.0 um, 4,782 / 2,624 um
3      129.8 um    116.6 um, 5,200 / 3,481 um  110.7 um, 4,532 / 3,369 um
4      152.5 um    146.4 um, 5,159 / 3,318 um  146.1 um, 4,300 / 3,306 um
5      180.4 um    172.3 um, 5,160 / 3,427 um  172.6 um, 4,474 / 3,395 um
all                31,017 / 18,066 um          26,703 / 17,882 um
=====  ==========  ==========================  ==========================

Wires are the routed lengths of each lane's 138 bank nets and 64 slot nets. Release 1.4's placement was unfenced and
already in order. The regions pull each lane a few um toward its slot and shorten the bank wires by 14%, most in lane
0, whose bank stands at the core's west edge.

3 Bank Clocks
=============

The derivative takes the feed, hub and spines of section 16.3 of the specification with the block's cells: BUFx12f
feed repeaters, BUFx16f hub, west spine and bank buffers, and ICGx4 gates. The flow places them from the row's
geometry, so in the derivative's shorter row the hub stands at (96.6, 62.3) um, the feed takes two repeaters by its
100 um spacing, and the row, which spans the core, is an eighth shorter than the block's. The west spine drives the
constant bank and lanes 0 to 2, the east spine lanes 3 to 5. No other cell size was tried: the worst clock slew of the
branch, at lane 3's bank clock pin, is 55.8 ps at SS against the 70 ps limit, and the latest bank needed one root
delay (lane 5 came 5.5 ps behind its aim with none and 4.2 ps ahead with one). Lanes 0 to 2 took one trim each. The
tree step's figures on the global route were:

::

    Bank clock feed to the hub at 96.6 62.3 um, 2 repeaters, west spine 4 banks, east spine 3 banks
    Root delay 0: registers' mean at fast 166.2 ps, latest bank 5.5 ps behind its aim (u_engine.u_lane\[5\].u_bank.u_macro)
    Root delay 1: registers' mean at fast 176.2 ps, latest bank -4.2 ps behind its aim (u_engine.u_lane\[5\].u_bank.u_macro)

The table below gives each bank's lead over the registers' mean arrival with sign-off's parasitics (``make
report-bank-leads LAYOUT=compact``), release 1.4's from a clean checkout of 8de80a3 timed in the same way. Release
1.4's branch ended in one BUFx24 at the hub, whose gates drove legs back along the row, and no bank was early enough
for a trim.

=============================  ==================  ==================  ==================  ==================
Figure                         Release 1.4, FF     Release 1.4, SS     Release 1.7, FF     Release 1.7, SS
=============================  ==================  ==================  ==================  ==================
registers' mean arrival        160.8 ps            263.4 ps            164.0 ps            266.2 ps
constant bank                  43.2 ps             80.4 ps             52.6 ps             91.3 ps
lane 0                         29.7 ps             62.3 ps             39.7 ps             65.8 ps
lane 1                         35.9 ps             70.0 ps             41.1 ps             66.8 ps
lane 2                         39.1 ps             75.3 ps             39.6 ps             65.7 ps
lane 3                         41.0 ps             77.3 ps             43.2 ps             81.3 ps
lane 4                         39.0 ps             74.3 ps             43.7 ps             80.8 ps
lane 5                         33.4 ps             66.8 ps             42.2 ps             79.3 ps
root delays, trims             none, none                              1, 3
=============================  ==================  ==================  ==================  ==================

Every bank stands closer to its aim of 45 ps at FF than in release 1.4 (latest 5.4 ps behind, against 15.3 ps), and
the bank inputs take 102 hold buffers against 762. Six banks still stand behind the aim with sign-off's parasitics,
where the global route put them 2.6 to 8.7 ps ahead: the registers' mean at FF falls by 12.2 ps from the global
route (176.2 ps) to sign-off (164.0 ps), the banks by 4 to 10 ps. Hold is met at every bank input. Lane 3's bank
buffer was placed 1.2 um into the constant bank's halo, and legalization moved it 1.3 um east into the channel's rows.
The clock slew at lane 3's clock pin, the worst of either tree, is 55.8 ps at SS against the constraints' 70 ps.

4 Review
========

Before the derivative's first layout, its settings on the current flow, its sign-off configuration and its views were
read against the specification (design review, section 7, DR-65 to DR-72). The review put the known overflow at the
constant bank's pins; a global route of the unchanged settings placed it in the trunk instead (section 1). A second
reading covered the trunk cap, the grade's trials and the scan hop repair (DR-73 to DR-77). Neither found a function
fault.

5 Sign-off
==========

The record run (``signoff run signoff/weisshorn_rns_compact.toml --record``) judged the layout that the flow of
850d92b builds, in its working tree with the new timing models and spare map in views/, which 6e8ee60 commits with the
record's figures. It gave SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels and record had nothing to judge.
The goals (die area 23,619 um2 against 24,000, power 50.13 mW against 50.9 mW, latency and rate) and all eight faults
passed; the mutants caught 29 of 30 and 20 of 20 in control logic, with the surviving mutant of rns_cmd_core.sv line
165 as before; coverage was 98.7% of lines and 98.6% of branches. The run took 67 minutes.

::

    PASS  slack        72 of 72 items passed, 1605 s
    PASS  faults       8 of 8 items passed, 1183 s
    figures: ... power_mw=50.131 period_ns=0.943 setup_slack_ns=0.060791 hold_slack_ns=0.008464 ...
    SIGNOFF PASS weisshorn_rns_compact: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks (``make signoff-own LAYOUT=compact``) passed on the same layout: scan shift through all 8
chains, clock slew, port-register offsets, the crossbar, utilization (67.1%), the hand-off SDC readback, the bad
inputs, the four-state reset run, SLVT (0.7%), spares, the floorplan check with the lane order, both proofs and the
reset delay harness (at 5.7 ns the flag and the command request failed in 189 and 155 of 50,000 trials at SS and 19
and 13 of 100,000 at FF, and at 6.7 ns in none).

Both grades were built from a clean start with the flow of 850d92b. Their files equal release 1.6's record files, as
the table below gives by the first 16 digits of each file's SHA-256.

=============================  ====================  ====================
File                           1.06 GHz              1.25 GHz
=============================  ====================  ====================
synth/weisshorn_rns.v          ecbd3fef09c82c0c      94b9abfc6e41bcd8
3_5_detail_place.def           6d4f1b21a9026728      0ed3ab39270b956f
final/weisshorn_rns.def        800b290bf636d19d      9765b15378b43e4c
views/weisshorn_rns_slow.lib   906960555d913d6f      969c8562ae55e37e
views/weisshorn_rns_fast.lib   4ecbb8a51136ad14      9ffbb80c6bd4c1ee
=============================  ====================  ====================

CI (``.ci/run`` in a clean clone with an empty HOME) passed at 850d92b in 763 s, with the derivative placed beside
both grades, beside the record run and the own checks, and at 84f47e0, which changes only documents and records, in
736 s with no other run beside it.

The release runs built all three products from clean checkouts of 6e8ee60 beside the lock (``make signoff
LAYOUT=compact``, ``make signoff`` and ``make signoff GRADE=1250``, build/ linked to an empty folder, three side by
side with six, four and six sign-off jobs). Each gave SIGNOFF PASS with the release bars: 31 checks passed, the lock
and the record check (20 of 20 figures equal) among them, and frozen, antenna and levels had nothing to judge. The
own checks passed in each. The derivative's final DEF equals its record layout, and the grades' final DEFs equal
release 1.6's record layouts, byte for byte.

==================  ======================  ========  ========  ===========  ===========  ==========
Product             Final DEF               Layout    Sign-off  Own checks   Faults       Power
==================  ======================  ========  ========  ===========  ===========  ==========
compact derivative  1cf263dfa730ec3d        7 min     61 min    13 min       8 of 8       50.13 mW
1.06 GHz block      800b290bf636d19d        8 min     82 min    12 min       8 of 8       50.40 mW
1.25 GHz grade      9765b15378b43e4c        8 min     79 min    13 min       8 of 8       55.52 mW
==================  ======================  ========  ========  ===========  ===========  ==========

::

    PASS  faults       8 of 8 items passed, 738 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS weisshorn_rns_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS weisshorn_rns: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS weisshorn_rns_1250: 31 passed; not applicable: frozen, antenna, levels

The reset delay harness failed at 5.7 ns and passed at 6.7 ns in all three, as in release 1.6.

6 The Grade's Setup Margin
==========================

Release 1.6's 1.25 GHz grade meets setup by +25.7 ps against its +25 ps bar, where release 1.5 had +32.8 ps. Its worst
path runs from lane 4's last result stage (``u_result_reduce.u_reduced.q[2]``) through the final subtraction into the
result packer's head register (``u_packer.head_value[138]``). The path was timed again in both releases with sign-off's
SS parasitics (within 0.6 ps of sign-off's report):

=======================================  ==============  ==============
Figure                                   Release 1.5     Release 1.6
=======================================  ==============  ==============
slack                                    +95.9 ps        +25.7 ps
data arrival, cell / wire                612.9 / 3.6 ps  704.7 / 3.4 ps
routed length of the path's nets         41.1 um         31.4 um
logic cells, of them SLVT                21, 14          22, 0
hold buffer before the head register     none            22.4 ps
launch / capture clock                   338.2 / 285.6   314.0 / 268.6
=======================================  ==============  ==============

The path did not grow with the lanes in order: its cells stand within 1 to 3 um of release 1.5's places, the launch
flop inside lane 4's region and the packer's slot logic in the band below it, and its wires take 3.4 ps. It lost its
SLVT cells (about 50 ps; the tree step's repair, which first barred SLVT and resized for slack and area, made 1,035
threshold swaps against 133, and its SLVT pass acts only below 10 ps of margin, while its estimate stood at +16 to
+19 ps) and took a hold buffer on the head register's D pin (22 ps), which the tree step's repair put on 27 of lane
4's 28 head bits and 26 of lane 5's. Sign-off finds 31 to 39 ps of hold at those pins. Every lane's reducer-to-packer
path lost 11 to 42 ps.

Three trials changed the grade's tree-step repair, each a full layout judged at global route and after the routed
round:

=========================================================  ========  ===========  ============  ===================
Trial                                                      Overflow  Setup at GR  Hold buffers  Result
=========================================================  ========  ===========  ============  ===================
release 1.6                                                0         +20.7 ps     2,330         signed off
repair margin 25 ps at the tree step (the bar)             1         +43.7 ps     2,116 at the  stops at the gate
                                                                                  tree step
margin 25 ps and the trunk cap of section 1 in both        0         +29.6 ps     3,303         over the 3,270 bar
global placements
sizing margin 25 ps, SLVT margin 10 ps, trunk cap in the   1         +32.3 ps     2,977 at the  stops at the gate
timing-driven placement                                                           tree step
=========================================================  ========  ===========  ============  ===================

The margin of 25 ps gave the grade 23 ps more setup at global route, but moved the trunk's congestion over the gate,
and every placement with the cap took 850 to 1,000 more hold buffers. None is kept, the grade's layout stays release
1.6's, and its margin is listed. The flow's final estimate of the second trial was +33.7 ps (release 1.6: +20.9 ps).
The fourth trial first stopped in the tree step, where the chain walk met a placement repair buffer (``load_slew3981``)
on a hop of chain 7; the step now takes such a buffer out before reordering.

7 The Block's Hold Buffers
==========================

Release 1.6's block took 2,779 hold buffers against release 1.5's 2,585. By endpoint class the rise is 383 at
registers other than bank inputs, port registers and shift paths, less 139 at bank inputs and 70 at port registers.
Each buffer chain was followed to its register ends, and the worst hold path into them gave the launching flop and
its clock branch (the gate above its clock pin):

=======================  ===========================  ==========================  ===========  ===========
Endpoints                Launch branch                Capture branch              Release 1.5  Release 1.6
=======================  ===========================  ==========================  ===========  ===========
u_cmd_core (cmd\_*)      u_regs byte gates, fabric    u_cmd_core.u_capture_gate   466          776
u_packer.head_value      u_packer.g_entry gates       u_packer.u_head_gate        1            119
lane accumulators        lane gate                    accumulator gate            105          131
lane result reducers     lane result gates            lane result gates           2            25
u_regs                   input port                   fabric registers            137          107
u_unpacker pairs         input port                   unpacker gates              80           51
=======================  ===========================  ==========================  ===========  ===========

The cause is the fabric tree's delay step. Release 1.6 cut the core tree's root delays from four to one, which moved
the core registers' mean 42.9 ps earlier at SS. The step adds BUFx4 delays ahead of the fabric root until the fabric
mean lies closest to the core's, and it went from 7 to 5 buffers, leaving the fabric 10.2 ps ahead of the core at SS
where release 1.5 left it 10.6 ps behind (``Fabric tree delay`` in both tree step logs). The command crossing from
the fabric registers into the core, timed as synchronous in the capture and shift modes, then lost about 20 ps of hold
before repair (median +6.6 to -12.6 ps), and its 192 chains grew from 2.4 to 4.0 buffers each. A smaller part (+118)
is the packer: its entry gates and head gate hung on one leaf of the tree in release 1.5 and split at the first level
in release 1.6, which cut their common-path credit from 16.0 to 8.8 ps.

A rule that stops at the first step putting the fabric at or after the core gives 6 buffers in the block and changes
no other layout. Tried at the tree step on release 1.6's database, it took the block from 2,591 to 2,293 hold buffers
there (787 to 519 at u_cmd_core). It was not taken: it adds 24 ps of fabric insertion delay at SS, which changes the
block's timing models and needs the block signed off again, and it raised the bank-input buffers from 3 to 40 in the
trial, which is not explained. The derivative's fabric lands 9.2 ps after its core with the present rule.

8 Release 1.4 and 1.7
=====================

The table below gives the derivative of release 1.7 against release 1.4's record. Power by unit comes from sign-off's
power run (``make report-power-units``), release 1.4's from a power run of a clean checkout of 8de80a3, which gave
60.04 mW. Hold buffers are counted by origin (``make report-cells``), the crossbar by ``make check-crossbar``.

========================================  ===========================  ===========================
Figure                                    Release 1.4                  Release 1.7
========================================  ===========================  ===========================
setup at SS, func                         +50.4 ps                     +60.8 ps
hold at FF, all modes; at SS, func        +8.8 ps; +28.8 ps            +8.5 ps; +25.7 ps
workload power (TT)                       60.0 mW (goal 63.5 mW)       50.13 mW (goal 50.9 mW)
  data banks, constant bank               3.97, 2.48 mW                3.96, 2.48 mW
  fixed memory estimates                  23.00 mW                     23.00 mW
  lanes' named cells                      10.52 mW                     6.58 mW
  cells with generated names              14.30 mW                     9.74 mW
  correction unit, packer, unpacker       0.36, 0.22, 0.18 mW          0.10, 0.10, 0.18 mW
  sequencer and crossings                 0.28 mW                      0.28 mW
  clock tree, bank clock branch           3.98, 0.10 mW                2.84, 0.11 mW
  hold, port and spare cells              0.64 mW                      0.75 mW
hold buffers                              2,901                        2,877 (bar 3,190)
  bank inputs, port registers             762, 627                     102, 1,102
  shift, synchronizers, outputs, others   511, 10, 0, 991              723, 15, 1, 934
registers' mean at SS / FF                263.4 / 160.8 ps             266.2 / 164.0 ps
bank leads at FF (aim 45 ps)              29.7 to 43.2 ps              39.6 to 52.6 ps
root delays, trims                        none                         1, 3
lane medians, west to east                16.1 to 172.3 um, in order   15.4 to 172.6 um, in order
lanes' bank / slot wire                   31,017 / 18,066 um           26,703 / 17,882 um
static drop VDD / VSS                     1.03 / 1.33%                 0.99 / 1.25%
signal wire length                        305,268 um                   317,378 um
SLVT share                                0.8%                         0.7%
cells, synthesized and placed             50,025 and 56,361            50,244 and 56,888
utilization                               66.7%                        67.1%
crossbar worst slack, longest, sum        +462.5 ps, 179.4 um,         +448.5 ps, 183.4 um,
                                          3,460 um                     4,344 um
crossbar region overflow                  0                            0
global-route overflow                     0                            0 (1 without the trunk cap)
clock slew, worst at SS                   55.7 ps                      55.8 ps
spares                                    811 cells, 1.08%, 11.5 um    811 cells, 1.07%, 11.6 um
scan                                      9,008 flops, 8 x 1,126       9,008 flops, 8 x 1,126
clock gates, scan enable pins             102, 9,103                   144, 9,152
faults held open, caught                  2 of 2                       8 of 8
die, abstract, pin order                  23,619 um2                   unchanged ([[rebuilt]] passed)
========================================  ===========================  ===========================

The stage gates take 9.9 mW off the workload power, most of it in the lanes (3.9 mW in their named cells, 4.6 mW in
the cells with generated names, which are mostly the lanes' logic) and in the clock tree (1.1 mW). Setup gains 10.4
ps, and the worst path now runs in lane 5 from its scaling reducer's output register to its exchange register. The
bank inputs' hold buffers fall with the banks' leads, while the port registers take 475 more; the sum stays within the
bar. These port-register buffers were not traced. The crossbar's routes are longer in sum (the lanes stand further
from the trunk under the constant bank), and its worst slack falls by 14 ps.

9 Open Points
=============

* The grade's setup margin stays at +25.7 ps against its +25 ps bar. Three trials of a wider repair margin after the
  tree (section 6) missed the global-route gate or the grade's hold-buffer bar.
* The block's hold buffers stay at 2,779 of its 2,840. The fabric delay rule that would save about 300 of them changes
  the block's timing models and was not taken (section 7).
* With sign-off's parasitics six of the derivative's banks stand 1.3 to 5.4 ps behind their aim at FF, where hold is
  met: the global route puts the registers' mean 12 ps later than sign-off does, and the banks 4 to 10 ps.
* The derivative's port registers take 1,102 hold buffers against release 1.4's 627, which was not traced.
* The crossbar's routes in the derivative add up to 4,344 um against 3,460 um, and its worst slack falls to +448.5 ps.
* The memory views are typical only, so the power, the drop and every path through a memory are estimates.
* The surviving mutant of the command crossing stays as before (runs/surviving_mutant.rst).
