.. ===========================================================================
.. release_1_6.rst  release 1.6: one RTL, lane order, bank clock spines
.. ===========================================================================

=============================================
Release 1.6: One RTL, Lane Order, Bank Clocks
=============================================

Release 1.6 makes rtl/ and tb/ the product's sources, places both grades' lanes in data-flow order by the floorplan,
and shortens the bank clock branch so that the registers' tree needs fewer delays at its root (specification, section
16). The runs below decided each change, and they end with the record and release runs and a comparison with
release 1.5's records. Each layout takes 7 to 8 minutes from synthesis to the hand-off views.

1 One RTL
=========

rtl/ and tb/ now hold release 1.5's product sources: ccd7e31's rtl/ and tb/ with eco/result_stall.patch,
eco/bank_clock_gate.patch and eco/lane_clock_gate.patch applied in order. tb/weisshorn_rns_tb.sv equals the locked
testbench. Synthesis, the simulator, both proofs, the reset delay harness, CI and the fault patches read rtl/ and tb/
directly, and the patch step is gone. Two checks show that the fold changes nothing:

* ``make check-fold`` (and ``GRADE=1250``) rebuilds ccd7e31's product sources from the history, finds rtl/ and tb/
  equal to them (``diff -r``), and proves the synthesized netlist of rtl/ equivalent to a reference of them:
  ``Verdict: EQUIVALENT (exit 0)``, mode settled, registers free, in both grades.
* Built with release 1.5's flow (a clean checkout of 4b4bf6f, ``make layout``), the 1.06 GHz block gave release 1.5's
  record files byte for byte, as the table below gives. The GDS has the same size, and its 1,208 differing bytes are
  the creation dates of its structures. The 1.25 GHz grade's synthesized netlist from rtl/ equals its record too.

===========================  ====================  ====================
File                         Release 1.5 record    Folded rtl/
===========================  ====================  ====================
synth/weisshorn_rns.v        ecbd3fef09c82c0c      ecbd3fef09c82c0c
3_5_detail_place.def         e91372365b51b367      e91372365b51b367
final/weisshorn_rns.def      03267ac2df5bb63b      03267ac2df5bb63b
1.25 GHz synth netlist       94b9abfc6e41bcd8      94b9abfc6e41bcd8
===========================  ====================  ====================

The checksums are the first 16 digits of each file's SHA-256. On the folded sources sign-off's design, bench and faults
checks passed (14, 16 and 8 of 8 items), and both bounded proofs ended as expected.

2 Lane Order
============

In release 1.5's 1.25 GHz grade the placer put lane 1's logic west of lane 0's. A lane reaches its bank by 138 nets
and its slot by 64, against some 7,000 cells of its own, and global placement spreads the cells from a start in which
the lanes overlap near the middle, so the order of the lanes follows that start. Swapping lanes 0 and 1 costs little
wire, since both lie near the west edge. The 1.06 GHz block drew them in order.

The fix gives each lane a region for a first placement by wire length (specification, section 16.2), then drops the
regions for the timing-driven placement. On release 1.5's grade the flow's order check stops at the old placement
(``lanes placed out of order: medians 54.8 27.0 92.0 132.7 159.4 191.8 um``) and passes on the block's. The trials
below were judged at global placement on release 1.5's grade, against its HPWL of 270,174 um and worst slack of
+22.4 ps.

=========================================================  ===========  ===========  ======================
Trial                                                      HPWL         Worst slack  Lanes in order
=========================================================  ===========  ===========  ======================
regions through the timing-driven placement (fences)       323,506 um   +36.5 ps     yes
regions of equal sixths in a first placement, then free    273,675 um   +37.5 ps     yes
regions between bank and slot, nets of 6 pins (kept)       275,017 um   +40.2 ps     yes
=========================================================  ===========  ===========  ======================

The fences squeezed the shared logic (packer, unpacker, correction unit, sequencer) into the bands outside them and
cost a fifth more wire. The kept regions are centred between each lane's bank and slot, and the membership search no
longer crosses the 7-pin exchange nets or takes cells beside another unit's registers: 7,426 to 7,806 cells a lane,
7,246 free. No lane cell lay outside its region after the first placement, in every run. At placement densities of
0.58 and 0.66 instead of 0.62 the lanes stayed in order in both grades (block medians 21.7 to 196.3 um and 21.1 to
192.1 um, grade 21.3 to 198.8 um and 21.3 to 195.1 um).

The table below gives each lane on the final layouts, x from the core's west edge (``make report-lanes``): the median
of the lane's named cells, and the routed wire of its 138 bank nets and of its 64 slot bits, each followed through
the port buffers to the port register. The bank centres are 8.4, 36.7, 61.3, 143.3, 170.7 and 208.1 um.

=====  ======================  ======================  ======================  ======================
Lane   1.06 GHz, rel. 1.5      1.06 GHz, rel. 1.6      1.25 GHz, rel. 1.5      1.25 GHz, rel. 1.6
=====  ======================  ======================  ======================  ======================
0      24.2 um, 5,320/3,166    18.6 um, 5,046/2,980    53.2 um, 4,611/2,988    19.4 um, 4,373/2,932
1      58.3 um, 5,151/2,887    49.5 um, 5,122/2,783    25.6 um, 4,559/4,094    50.4 um, 4,099/2,862
2      90.3 um, 4,841/3,315    87.6 um, 5,430/2,745    90.5 um, 4,061/3,068    87.9 um, 2,854/2,986
3      130.2 um, 5,405/3,872   122.6 um, 5,342/3,723   131.4 um, 4,977/4,055   121.8 um, 4,931/3,681
4      164.8 um, 5,226/3,783   160.9 um, 5,130/3,569   158.1 um, 4,987/3,733   161.2 um, 4,906/3,713
5      190.7 um, 5,399/4,144   191.9 um, 5,406/3,725   190.6 um, 5,006/3,915   195.8 um, 4,907/3,666
all    31,341/21,167 um        31,476/19,525 um        28,201/21,853 um        26,070/19,839 um
=====  ======================  ======================  ======================  ======================

Each entry gives the median, then bank and slot wire in um. The grade's lanes are now in order, every lane of both
grades lies between its bank and its slot by the floorplan check, and the slot wire falls by 8% and 9%. The block's
bank wire is unchanged and the grade's falls by 8%.

3 Bank Clock Branch
===================

``make report-bank-leads`` on release 1.5's record layout (FF, sign-off's parasitics) split the latest bank's arrival
into the feed up to the hub (68 ps, of which the hub's BUFx24 with seven 6.8 fF gate clock pins took 21 ps), the gate
(11 ps), a leg back along the row (up to 21 ps for lane 0), the bank buffer (13 ps) and the wire up the bank's pin edge
to its clock pin (18 ps). The registers' mean at FF was 161 ps before the root delays, so only a bank without a leg met
the 45 ps aim. The trials below ran the tree step on one placement and read the global routes at FF. The first block
ran on release 1.5's placement of the 1.06 GHz block; the last two ran on release 1.6's placements. "Behind" is the
latest bank's distance from its aim before any root delay; hold buffers are those of the tree step.

==============================================================  ===========  ======  ======  =========  ======  =======
Trial                                                           Behind       Root    Mean    Hold: all  Bank    Ports
                                                                             delays  at FF   buffers    inputs
==============================================================  ===========  ======  ======  =========  ======  =======
release 1.5's branch (hub, ICGx8DC)                             30.2 ps      4       204 ps  2,432      110     744
release 1.5's branch with ICGx4 gates                           29.6 ps      3       194 ps  2,353      37      737
spine from the pin along the row, ICGx4, BUFx16f, 100 um        25.3 ps      3       193 ps  2,396      27      710
spine with repeaters every 50 um / 70 um                        45.8 / 33.3  5 / 4
spine with a 3x wide rule on spine and legs                     -1.0 ps      0       163 ps  1,940      0       562
gate driving its bank directly (ICGx8DC)                        51.7 ps
1.06 GHz, release 1.5's branch                                  31.8 ps      4       212 ps  2,786      42      870
1.06 GHz, feed, hub and two spines (kept)                       9.4 ps       1       181 ps  2,542      12      610
1.25 GHz, release 1.5's branch                                  36.8 ps      4       209 ps  2,890      0       1,144
1.25 GHz, feed, hub and two spines (kept)                       14.4 ps      2       189 ps  2,121      8       708
==============================================================  ===========  ======  ======  =========  ======  =======

The wide rule looked best on global routes, but the router tapered every segment of the branch to the default width
(``TAPER`` on every segment of bank_clock_buffer_spine_net_0 in the routed DEF), as it did in release 1.4. That layout's
banks then came late, and the routed round added 863 hold buffers (release 1.5: none). More repeaters only added
delay, since the spine's wire resistance and not its drive set the delay. Two trials on the whole layout were also
dropped:

* Turning the banks (R180 and MX) so that their clock pins sit at the bottom of the pin edge, next to the bank
  buffers, saved 16 ps on every bank (one root delay in the block, none in the grade). It changed the abstract's
  VDD and VSS shapes over the banks and moved the west pins by one M4 pitch, so the abstract and pin order no longer
  equalled the committed views.
* Trims that leave each bank 5 ps ahead of its aim, a half-density placement blockage below the constant bank and a
  12 um column for the correction unit between the lanes' regions each left the 1.25 GHz grade's global route with
  one to four gcell edges over their adjusted capacity (all with free tracks), which the flow does not route.

The kept branch is no worse than release 1.5's on the same placement in the block. In the grade it has fewer root
delays (two against four), an earlier mean (189 against 209 ps at FF), 436 fewer port-register hold buffers and 769
fewer in all, and 8 bank-input hold buffers against none. Its setup at the tree step is 2.3 ps lower (+19.2 against
+21.5 ps); the worst paths of both run between lane registers through the stage gates (DR-48), which the branch does
not touch. Against release 1.5's record the grade keeps its two root delays, but its registers' tree is 11 ps faster
in the new placement, so the mean at FF falls from 200 to 189 ps.

The record layouts' leads, from sign-off's parasitics (``make report-bank-leads``), are given in the table below
against release 1.5's, first at FF, where the aim is set, then at SS.

===========  ==================  ==================  ==================  ==================
Bank         1.06 GHz, rel. 1.5  1.06 GHz, rel. 1.6  1.25 GHz, rel. 1.5  1.25 GHz, rel. 1.6
===========  ==================  ==================  ==================  ==================
constant     52.5 / 89.1 ps      45.8 / 78.7 ps      52.4 / 89.3 ps      54.5 / 91.5 ps
lane 0       65.1 / 116.6 ps     46.6 / 79.3 ps      54.1 / 97.6 ps      53.6 / 89.7 ps
lane 1       55.6 / 95.6 ps      48.2 / 80.5 ps      69.3 / 121.5 ps     45.6 / 73.4 ps
lane 2       51.6 / 86.0 ps      46.7 / 78.5 ps      50.8 / 85.5 ps      44.1 / 71.2 ps
lane 3       54.0 / 90.0 ps      51.6 / 94.1 ps      54.6 / 91.2 ps      59.9 / 106.8 ps
lane 4       49.8 / 83.3 ps      47.1 / 89.4 ps      50.7 / 85.7 ps      56.2 / 103.0 ps
lane 5       51.2 / 89.3 ps      44.8 / 87.0 ps      64.6 / 115.1 ps     54.0 / 100.8 ps
registers    197.0 / 321.4 ps    171.6 / 279.3 ps    192.1 / 311.3 ps    180.1 / 292.9 ps
===========  ==================  ==================  ==================  ==================

The last row is the registers' mean arrival from sign-off's figures, the insertion delay that the port budgets count from: 25.4 ps earlier at
FF and 42.1 ps at SS in the block, and 12.0 and 18.4 ps in the grade. The leads lie closer to the aim than in release
1.5, but two banks now stand just behind it at FF: lane 5's in the block by 0.2 ps and lane 2's in the grade by
0.9 ps, which global routes put 4.3 and 1.8 ps ahead. The bank gates' enables meet setup at SS by +112.5 ps in the
block and +59.6 ps in the grade (release 1.5: +88.7 and +97.0 ps), and hold at FF by at least +202.4 ps.

4 Review
========

The fold and the flow changes were read against the requirements and the specification before the first layout of
the release (design review, section 6). The review found no function fault. It confirmed that the fault patches and
the proofs read the same text as before, and its findings on the lane regions, the membership search, the wide
routing rule and the thin margin of the root delays changed the flow before the release runs (DR-52 to DR-64).

5 Sign-off
==========

The record runs (``signoff run ... --record``) judged the working tree's layouts at 99be480. Each passed 29 checks and
wrote runs/signoff.csv. Their rebuilt check failed, because it read the committed timing models before the models of
these layouts were committed; it passes on them (``--only rebuilt``), and so it does in the release runs.

Each grade was then judged from a clean checkout of 99be480 beside the lock with ``make signoff`` (and
``GRADE=1250``): synthesis to GDS and the views, the whole sign-off run with the release bars, then the project's own
checks. Both clones rebuilt final DEFs byte for byte equal to the record runs' (800b290bf636d19d and
9765b15378b43e4c). Two runs were stopped by the machine and not by the design:

* The block's first sign-off run was killed by the kernel for want of memory two minutes in, with both release runs,
  the grade's record run, CI and two report runs side by side. Its sign-off ran again in the same clone, whose layout
  stamps matched, so the layout was not built again.
* The grade's first sign-off run passed 30 checks, the record check included, but its faults check could not copy the
  project for six of its eight faults (``No space left on device`` in /var/tmp), which the machine's disk ran out of.
  Trial layouts were deleted, and the grade's sign-off ran again on the clone's layout, beside its own checks
  (passed in 938 s, reset delay harness 431/445 and 73/82 failures at 5.7 ns, none at 6.7 ns).

==========  ========================================================  ================  ================
Grade       Sign-off (--release)                                      Own checks        Time
==========  ========================================================  ================  ================
1.06 GHz    SIGNOFF PASS, 31 checks, lock and record 20 of 20         passed            12 + 79 min
1.25 GHz    SIGNOFF PASS, 31 checks, record 20 of 20, second run      passed            12 + 71 min
==========  ========================================================  ================  ================

CI (.ci/run from a clean clone with an empty HOME) passed at 99be480 in 963 s, beside both release runs.

6 Release 1.5 and 1.6
=====================

The table below gives each grade's figures on the record layouts against release 1.5's records. Hold buffers are
counted by origin (``make report-cells``), the crossbar by ``make check-crossbar``.

==============================  ==================  ==================  ==================  ==================
Figure                          1.06 GHz, rel. 1.5  1.06 GHz, rel. 1.6  1.25 GHz, rel. 1.5  1.25 GHz, rel. 1.6
==============================  ==================  ==================  ==================  ==================
setup at SS, func               +44.5 ps            +51.3 ps            +32.8 ps            +25.7 ps
hold at FF, all modes           +8.1 ps             +9.2 ps             +8.4 ps             +9.2 ps
workload power (TT)             50.59 mW            50.40 mW            55.90 mW            55.52 mW
registers' mean, SS / FF        321.4 / 197.0 ps    279.3 / 171.6 ps    311.3 / 192.1 ps    292.9 / 180.1 ps
root delays, trims              4, 10               1, 4                2, 4                2, 6
hold buffers                    2,585               2,779               2,971               2,330
at bank inputs                  156                 17                  32                  101
at port registers               768                 698                 945                 757
at shift paths                  704                 727                 693                 600
static drop VDD / VSS           0.91 / 1.22%        0.89 / 1.22%        0.93 / 1.28%        0.92 / 1.29%
wire length                     332,286 um          337,326 um          336,185 um          338,192 um
SLVT share                      0.8%                1.3%                4.1%                1.7%
placed cells                    56,770              57,141              59,110              58,876
crossbar, worst slack           +475.6 ps           +433.7 ps           +319.2 ps           +257.7 ps
crossbar, 36 routes             3,774 um            4,161 um            4,126 um            4,555 um
==============================  ==================  ==================  ==================  ==================

Setup improved by 6.8 ps in the block and fell by 7.1 ps in the grade. In both the worst path now runs from a lane's
last result stage into the result packer (lane 3's in the block, lane 4's in the grade, at +25.7 ps against the
+25 ps bar), where release 1.5's grade had its worst path between two stage gates of a lane (DR-48). The grade's power fell
by 0.38 mW and the block's by 0.19 mW, mostly in the clock tree, which lost its root delays. The block takes 194 more
hold buffers, within its bar of 2,840, all of them and more at the other registers (not bank inputs, port
registers or shift paths), for which no cause was traced; the grade takes 641 fewer. The
lanes' order lengthens the crossbar, whose margin stays above 250 ps.

7 Open Points
=============

* Two banks stand just behind their aim at FF with sign-off's parasitics: lane 5's in the block by 0.2 ps and lane 2's
  in the grade by 0.9 ps, where global routes put them 4.3 and 1.8 ps ahead. Hold at their inputs is met.
* The grade's bank inputs take 101 hold buffers (release 1.5: 32). The global-route repair pads inputs that meet hold
  narrowly, and the two trimmed western banks of the grade come within 2 ps of their aim. Keeping trims 5 ps short of
  the aim took the padding away but left the grade's global route one gcell edge over its adjusted capacity.
* The branch's long wires run on M6 and M7 at the default width. Turning the banks would save 16 ps on every bank
  but changes the abstract.
* The crossbar's routes grow with the lane order; the grade's crossbar slack falls by 61.5 ps to +257.7 ps.
* The memory views are typical only, so the power, the drop and every path through a memory are estimates.
* The surviving mutant of the command crossing stays as before (runs/surviving_mutant.rst).
