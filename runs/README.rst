.. ===========================================================================
.. README.rst  table of the layout and sign-off runs
.. ===========================================================================

====
Runs
====

Each run that decided something is listed in the table below, with a record of its own where the table is not enough.
WNS is the setup slack at SS in func (in func_1250, at 800 ps, for the 1.25 GHz grade), hold the slack at FF, area the
standard-cell area without fill, and cells the standard cells without fill, taps aside. Figures marked (flow) come
from the layout's own report, the others from the sign-off run. Timing through the fakerams rests on their
typical-only Liberty, derated by 10%, and is an estimate.

========================  =======  =============  =========  ===  =========  ========  ===  ========  =============
Run                       Commit   Stage reached  WNS ps     TNS  Hold ps    Overflow  DRC  Area um2  Cells
========================  =======  =============  =========  ===  =========  ========  ===  ========  =============
trial L = 5               (1)      placement      met (1)    0    n/a        n/a       n/a  n/a       43,627
trial L = 6               (1)      placement      +55.2      0    n/a        n/a       n/a  8,575     51,839
trial L = 7               (1)      placement      met (1)    0    n/a        n/a       n/a  n/a       60,864
first full pass           c434748  sign-off FAIL  +70.4      0    +10.2      0         0    9,369     61,108
full pass after port fix  28742a2  SIGNOFF PASS   +70.4      0    +10.2      0         0    9,370     61,260
leaf order, fabric delay  (2)      slack only     +51.1      0    +12.0      0         n/a  n/a       57,232 (flow)
bank clocks legal first   (2)      layout         +41.0 (f)  0    +10.1 (f)  0         n/a  n/a       56,961 (flow)
tree margin 10 ps         db4d846  sign-off FAIL  +55.0      0    +9.9       0         0    8,988     56,813
closure pass              7466c79  SIGNOFF PASS   +55.0      0    +9.9       0         0    8,988     56,813
release 1.0               c40283c  SIGNOFF PASS   +55.0      0    +9.9       0         0    8,988     56,813
capture, first run        60a2b34  sign-off FAIL  +40.5      0    +12.1      0         0    9,058     57,484
1.25 GHz, first run       af2de5b  sign-off FAIL  +32.6      0    +12.1      0         0    9,253     59,501
1.25 GHz, record          715d2bf  SIGNOFF PASS   +32.6      0    +12.1      0         0    9,253     59,501
1.06 GHz, record          715d2bf  SIGNOFF PASS   +40.5      0    +12.1      0         0    9,058     57,484
release 1.1, 1.06 GHz     b3067ad  SIGNOFF PASS   +40.5      0    +12.1      0         0    9,058     57,484
release 1.1, 1.25 GHz     b3067ad  SIGNOFF PASS   +32.6      0    +12.1      0         0    9,253     59,501
first base, 1.06 GHz (3)  afc0b9d  SIGNOFF PASS   +36.6      0    +11.4      0         0    9,320     60,240
base, 1.06 GHz, record    370642a  SIGNOFF PASS   +58.4      0    +11.7      0         0    9,254     59,642
base, 1.25 GHz, record    370642a  SIGNOFF PASS   +37.2      0    +12.2      0         0    9,496     61,490
changed, 1.25 GHz, rec.   370642a  SIGNOFF PASS   +37.2      0    +12.2      0         0    9,496     61,490
changed, 1.06 GHz (4)     370642a  stopped        n/a        n/a  n/a        n/a       n/a  9,254     59,642
changed, 1.06 GHz, rec.   370642a  SIGNOFF PASS   +58.4      0    +11.7      0         0    9,254     59,642
release 1.2, 1.06 base    1f167e0  SIGNOFF PASS   +58.4      0    +11.7      0         0    9,254     59,642
release 1.2, 1.25 base    1f167e0  SIGNOFF PASS   +37.2      0    +12.2      0         0    9,496     61,490
release 1.2, 1.25 chg.    547ae2e  SIGNOFF PASS   +37.2      0    +12.2      0         0    9,496     61,490
release 1.2, 1.06 chg.    f9cf896  SIGNOFF PASS   +58.4      0    +11.7      0         0    9,254     59,642
compact, channel 12 (5)   (5)      global route   +31.2 (f)  0    n/a        1         n/a  n/a       n/a
compact, SS aim (5)       (5)      layout         +41.7 (f)  0    +10.0 (f)  0         0    9,103     57,531 (flow)
compact, FF aim, record   3f4b575  SIGNOFF PASS   +54.8      0    +7.3       0         0    9,048     56,881
release 1.3, compact      922575a  SIGNOFF PASS   +54.8      0    +7.3       0         0    9,048     56,881
release 1.3, 1.06 base    922575a  SIGNOFF PASS   +58.4      0    +11.7      0         0    9,254     59,642
release 1.3, 1.06 chg.    922575a  SIGNOFF PASS   +58.4      0    +11.7      0         0    9,254     59,642
release 1.3, 1.25 base    922575a  SIGNOFF PASS   +37.2      0    +12.2      0         0    9,496     61,490
release 1.3, 1.25 chg.    922575a  SIGNOFF PASS   +37.2      0    +12.2      0         0    9,496     61,490
gates by the banks (6)    (6)      slack, power   +50.5      0    +10.1      0         n/a  n/a       n/a
gates at the hub (6)      (6)      slack          +44.1      0    +9.6       0         n/a  n/a       n/a
repair on routes (6)      (6)      slack FAIL     +40.3      0    -29.0      0         n/a  n/a       n/a
scan_enable in flow (6)   (6)      slack          +50.4      0    +8.8       0         n/a  n/a       n/a
lane fences (6)           (6)      slack, power   +46.8      0    +7.0       0         n/a  n/a       n/a
compact 1.4, record       caf16b5  SIGNOFF PASS   +50.4      0    +8.8       0         0    9,034     56,361
release 1.4, compact      8de80a3  SIGNOFF PASS   +50.4      0    +8.8       0         0    9,034     56,361
1.06, closest trim (7)    (7)      slack, power   +45.2      0    +9.6       0         n/a  n/a       57,033 (flow)
1.25, closest trim (7)    (7)      slack, power   +31.4      0    +8.1       0         n/a  n/a       n/a
1.06 GHz, lockup (8)      06c8bed  sign-off FAIL  n/a        n/a  n/a        0         n/a  n/a       n/a
scaling input copy (7)    (7)      slack, power   +35.4      0    +8.6       0         n/a  n/a       n/a
rel. 1.2 base, 1.06 (9)   f9cf896  slack, power   +58.4      0    +11.7      0         n/a  n/a       n/a
rel. 1.2 base, 1.25 (9)   f9cf896  slack, power   +37.2      0    +12.2      0         n/a  n/a       n/a
1.06 GHz 1.5, record      0781624  SIGNOFF PASS   +44.5      0    +8.1       0         0    9,114     56,770
1.25 GHz 1.5, record      0781624  SIGNOFF PASS   +32.8      0    +8.4       0         0    9,328     59,110
release 1.5, 1.06 GHz     ccd7e31  SIGNOFF PASS   +44.5      0    +8.1       0         0    9,114     56,770
release 1.5, 1.25 GHz     ccd7e31  SIGNOFF PASS   +32.8      0    +8.4       0         0    9,328     59,110
fold, 1.06 GHz (10)       4b4bf6f  layout         n/a        n/a  n/a        0         n/a  n/a       56,770
wide branch rule (11)     (11)     layout         +28.3 (f)  0    +3.6 (f)   0         n/a  n/a       n/a
turned banks (11)         (11)     layout         n/a        n/a  n/a        0         n/a  n/a       n/a
1.25, trims 5 ps (11)     (11)     global route   +21.5 (f)  0    n/a        1         n/a  n/a       n/a
1.25, keep-out (11)       (11)     global route   +22.0 (f)  0    n/a        3         n/a  n/a       n/a
1.25, centre column (11)  (11)     global route   +27.6 (f)  0    n/a        4         n/a  n/a       n/a
1.06 GHz 1.6, rec. (12)   99be480  sign-off FAIL  +51.3      0    +9.2       0         0    9,126     57,141
1.25 GHz 1.6, rec. (12)   99be480  sign-off FAIL  +25.7      0    +9.2       0         0    9,283     58,876
release 1.6, 1.06 (13)    99be480  SIGNOFF PASS   +51.3      0    +9.2       0         0    9,126     57,141
release 1.6, 1.25 (13)    99be480  SIGNOFF PASS   +25.7      0    +9.2       0         0    9,283     58,876
compact, 1.4 values (14)  (14)     global route   +32.2 (f)  0    n/a        1         n/a  n/a       n/a
compact, plan cap (14)    (14)     placement      n/a        n/a  n/a        n/a       n/a  n/a       n/a
compact, cap 60 (14)      (14)     global route   +38.8 (f)  0    n/a        0         n/a  n/a       n/a
compact, cap 25 (14)      (14)     slack only     +56.2      0    +8.1       0         n/a  n/a       56,835 (flow)
1.25, margin 25 (15)      (15)     global route   +43.7 (f)  0    n/a        1         n/a  n/a       n/a
1.25, margin, cap (15)    (15)     layout         +33.7 (f)  0    +9.9 (f)   0         n/a  n/a       60,042 (flow)
1.25, sizing, cap (15)    (15)     global route   +32.3 (f)  0    n/a        1         n/a  n/a       n/a
grades rebuilt (16)       850d92b  layout         n/a        n/a  n/a        0         n/a  n/a       n/a
compact 1.7, rec. (17)    850d92b  SIGNOFF PASS   +60.8      0    +8.5       0         0    9,126     56,888
rel. 1.7, compact (18)    6e8ee60  SIGNOFF PASS   +60.8      0    +8.5       0         0    9,126     56,888
rel. 1.7, 1.06 GHz (18)   6e8ee60  SIGNOFF PASS   +51.3      0    +9.2       0         0    9,126     57,141
rel. 1.7, 1.25 GHz (18)   6e8ee60  SIGNOFF PASS   +25.7      0    +9.2       0         0    9,283     58,876
1.06 GHz 1.8, rec. (19)   72a2414  SIGNOFF PASS   +45.5      0    +8.1       0         0    9,116     56,829
1.25 GHz 1.8, rec. (19)   72a2414  SIGNOFF PASS   +26.2      0    +9.5       0         0    9,301     58,920
compact 1.8, rec. (19)    72a2414  SIGNOFF PASS   +56.1      0    +9.4       0         0    9,084     56,503
rel. 1.8, 1.06 GHz (20)   13093ce  SIGNOFF PASS   +45.5      0    +8.1       0         0    9,116     56,829
rel. 1.8, 1.25 GHz (20)   13093ce  SIGNOFF PASS   +26.2      0    +9.5       0         0    9,301     58,920
rel. 1.8, compact (20)    13093ce  SIGNOFF PASS   +56.1      0    +9.4       0         0    9,084     56,503
seen-low fix, 1.06 (21)   (21)     global route   +34.9 (f)  0    n/a        1         n/a  n/a       n/a
seen-low fix, 1.25 (21)   (21)     layout         +29.3 (f)  0    +10.2 (f)  0         n/a  n/a       n/a
seen-low fix, comp. (21)  (21)     layout         +42.8 (f)  0    +9.8 (f)   0         n/a  n/a       n/a
lane runs, 1.06 GHz (22)  0c9cc11  SIGNOFF PASS   +45.5      0    +8.1       0         0    9,116     56,829
lane runs, 1.25 GHz (22)  0c9cc11  SIGNOFF PASS   +26.2      0    +9.5       0         0    9,301     58,920
lane runs, compact (22)   0c9cc11  SIGNOFF PASS   +56.1      0    +9.4       0         0    9,084     56,503
========================  =======  =============  =========  ===  =========  ========  ===  ========  =============

(1) The trial placements ran on RTL from before RTL freeze, and their commits were not kept. At five and
seven lanes they met the clock with ideal clocks; that slack was not kept either.

(2) Experiments on the tree step that were judged on the layout and not committed as such: the first two changes of
runs/hold_buffers.rst with the old 5 ps tree margin, and bank clock buffers legalized before they were timed, which
was dropped. Figures marked (f) are the flow's own.

(3) Superseded: its spare flops in the macro row's channels clocked the banks late, which cost 1,798 more hold
buffers than release 1.1 (runs/release_1_2.rst, section 1).

(4) Stopped twice by the machine running out of memory with four sign-off runs and other jobs side by side, after 19
and 10 of its checks had passed; the third run, with two others beside it, passed.

(5) Trials of the compact derivative that were judged on the layout and not committed as such (runs/compact.rst): the
constant bank's channel at 12 um, which overflowed at global route, and the bank branch aimed 60 ps ahead at SS from
the root buffer's net, whose 3,972 hold buffers led to the aim at FF. Figures marked (f) are the flow's own.

(6) Trials of release 1.4's bank clock gates that were judged with sign-off's slack and power checks alone and not
committed as such (runs/power_recovery.rst, sections 3 and 5): the gates beside the bank buffers (4,163 hold
buffers), the gates at the hub (4,417), the tree step's repairs on a global route with the routed round at 5 ps
(its hold fault at one scan enable led to the scan_enable mode in the flow), and lane fences (3,756). The record's
layout is that of the scan_enable trial.

(7) Trials of release 1.5 judged with sign-off's slack and power checks alone and not committed as such
(runs/release_1_5.rst, sections 3 and 5): the bank leads with the trim that comes closest to the aim, in both grades,
and a copy of the product's upper bits for the scaling reducer (49.86 mW against 50.61 mW, setup below the +40 ps bar).

(8) The first record run of the 1.06 GHz grade, stopped after sign-off's crossings check failed on the RESULT_STALL
flag's first stage ahead of chain 7's lockup latch (runs/release_1_5.rst, section 4).

(9) Release 1.2's base layouts built again from their commit for release 1.5's comparison, with sign-off's power and
slack checks: 75.272 and 85.214 mW, the recorded figures.

(10) The 1.06 GHz block built from the folded rtl/ with release 1.5's flow: synthesized netlist and final DEF equal
to release 1.5's record byte for byte (runs/release_1_6.rst, section 1).

(11) Trials of release 1.6 judged on the layout or at global route and not committed as such (runs/release_1_6.rst,
sections 2 and 3): a routing rule of three times width and spacing on the bank clock branch, which the router tapered
(the routed round then added 863 hold buffers), the banks turned so that their clock pins face their buffers (the
abstract and pin order changed), and three variants of the grade's layout whose global routes exceeded the adjusted
capacity of one to four gcell edges. Figures marked (f) are the flow's own.

(12) The record runs of release 1.6 (``--record``) on the working tree at 99be480: 29 checks passed in each, and the
rebuilt check failed because it read the committed timing models before the models of these layouts were committed.
It passed on them afterwards (``--only rebuilt``).

(13) From a clean checkout of 99be480. The block's first sign-off run was killed for want of memory with five runs
side by side, and ran again in the same clone on the same layout. The grade's first sign-off run passed 30 checks, the record check included, but its faults check could not copy the
project when the machine's disk ran full; its second run on the same layout passed every check.

(14) Trials of release 1.7's derivative judged at global route or with sign-off's slack check and not committed as
such (runs/release_1_7.rst, section 1): release 1.4's settings on the current flow, the trunk's density cap in the
floorplan (the detailed placer stopped on the taps under it), caps of 60% and 25% in both global placements. Figures
marked (f) are the flow's own.

(15) Trials of the 1.25 GHz grade's repair margin after the tree, judged at global route or on the flow's final
report and not committed as such (runs/release_1_7.rst, section 6): the second took 3,303 hold buffers against the
grade's bar of 3,270. Figures marked (f) are the flow's own.

(16) Both grades built from a clean start with the flow of 850d92b: synthesized netlists, placed and final DEFs and
timing models equal to release 1.6's record files byte for byte.

(17) The record run of the derivative (``--record``) on the working tree at 850d92b with its new timing models and
spare map in views/, which 6e8ee60 then committed with its figures in runs/signoff.csv: 30 checks passed.

(18) From clean checkouts of 6e8ee60, three runs side by side: 31 checks passed in each, the lock and the record
(20 of 20 figures) included, and the own checks passed. The final DEFs equal the derivative's record layout and both
grades' release 1.6 layouts byte for byte.

(19) The record runs of release 1.8 (``--record``), three side by side on the working tree at 72a2414, with the RTL of
the mended command crossing, new timing models and spare maps in views/: 30 checks passed in each, and the own checks
passed. 13093ce committed their figures in runs/signoff.csv (runs/release_1_8.rst).

(20) From clean checkouts of 13093ce, three runs side by side with CI beside them: 31 checks passed in each, the lock
and the record (20 of 20 figures) included, and the own checks passed. The final DEFs equal the record layouts byte
for byte.

(21) A trial after release 1.8 that clears the command request's seen-low flag at a core reset, for the unit benches
that resolve synchronizers late (design review DR-78), built in a clone and not committed (runs/release_1_8.rst,
section 4). Figures marked (f) are the flow's own.

(22) From clean checkouts of 0c9cc11, which keeps release 1.8's RTL, flow and views and adds the testbench's runs at
4, 5, 7 and 8 lanes with a watchdog that grows with L above six lanes, three runs side by side with CI beside them
(900 s): 31 checks passed in each, the lock and the record (20 of 20 figures) and the faults (8 of 8) included, and
the own checks passed (74, 84 and 72 minutes). The final DEFs equal release 1.8's byte for byte.

Releases are listed in the table below, with the commit that builds each product. Every product was judged from a
clean checkout of its commit with ``make signoff`` and its release bars.

=======  ========  ====================================================================================================
Release  Commit    Products
=======  ========  ====================================================================================================
1.0      c40283c   the 1.06 GHz block
1.1      b3067ad   the 1.06 GHz block and the 1.25 GHz grade, with the capture mode and the clock-path limit
1.2      f9cf896   each grade's base with spare cells, and STATUS bit 5 RESULT_STALL in metal alone on it
                   (``LAYOUT=base``, ``LAYOUT=stall``), judged again at 922575a
1.3      922575a   the compact derivative (``LAYOUT=compact``) on a die 23.4% smaller
1.4      8de80a3   the compact derivative with its bank clocks gated, 60.0 mW against 74.8 mW
1.5      ccd7e31   both grades from RTL with RESULT_STALL, bank and stage clock gates: 50.6 mW and 55.9 mW
                   against release 1.2's 75.3 mW and 85.2 mW
1.6      99be480   both grades from rtl/ as the product's RTL, lanes in data-flow order by the floorplan, bank
                   clock feed and spines with one and two root delays: 50.4 mW and 55.5 mW
1.7      6e8ee60   the compact derivative from rtl/ with the grades' flow and a density cap on the crossbar's
                   trunk, 50.1 mW against 60.0 mW, beside both grades' release 1.6 layouts, which it rebuilds
                   byte for byte
1.8      13093ce   all three products from the mended command crossing (a fabric reset after a core reset flags
                   every command that it drops), with release 1.7's flow
=======  ========  ====================================================================================================

The layouts of releases 1.0 and 1.1 were built again from their commits during release 1.3, release 1.3's derivative
during release 1.4 (its final DEF equal to that release run's), and release 1.2's bases during release 1.5 (their
recorded power and slack).

The records are:

* trial_lanes.rst: the choice of L from the placed cell counts.
* first_full_pass.rst: the first whole sign-off run, its six failures from one netlist fault, and the fix.
* signoff_pass.rst: the whole sign-off run that passed, with the project's own checks.
* hold_buffers.rst: the cells added after placement by origin, the cause of the hold buffers, and the fix in the tree
  step.
* closure_pass.rst: the whole sign-off run under the renewed limits, with the worst paths, the crossbar table, the clock
  gating and the failed run before it.
* surviving_mutant.rst: why the surviving mutant of the command crossing cannot be reached, the bounded proof, and the
  reset sweeps of the testbench.
* release_1_0.rst: the release run of 1.0 from a clean checkout.
* grade_1250.rst: the closure of the 1.25 GHz grade, with the slack by path class at each step of both grades, the SLVT
  share, the hold buffers, power and drop.
* release_1_1.rst: the clock-path limit, the capture mode, the scan port clocks and the port-register check of release
  1.1, the first runs that failed on them, and the record and release runs of both grades.
* release_1_2.rst: the spare cells of the bases, the change of STATUS bit 5 in metal, its review, the reset minimum,
  what the spares cost, and the record and release runs of the four layouts.
* stall_crossing.rst: the bounded proof of the RESULT_STALL crossings.
* compact.rst: the compact derivative of release 1.3, its floorplan trials, bank clocks, spares, the record and release
  runs, and a comparison with the block's base.
* reset_delays.rst: the reset delay harness and its results on the changed layouts and the derivative.
* release_1_8.rst: release 1.8's mended drop attribution of the command crossing and its test, the own checks held to
  their targets, and the three layouts against their previous releases.
* release_1_7.rst: release 1.7's derivative on rtl/, the global-route blocker's cause and the trunk's density cap,
  its lanes and bank clocks against release 1.4, the grade's setup margin and its trials, the block's hold buffers by
  endpoint and clock branch, and the record and release runs.
* release_1_6.rst: release 1.6's fold of the patches into rtl/ and its checks, the lane regions and their trials, the
  bank clock branch's cause, trials and leads, and the record and release runs against release 1.5.
* release_1_5.rst: release 1.5's gated grades, where their power goes, the stage gates and their faults, the bank
  clock leads and their cause, the flow's fixes for every layout, the logic measures tried, and the record and release
  runs against release 1.2.
* power_recovery.rst: release 1.4's bank clock gates in the compact derivative, where its power goes, the trials of the
  gates in the bank clock branch and of the repairs after the tree, the port registers' hold buffers, the lane order,
  the logic measures, and the record and release runs against release 1.3.

The first route of the real design stopped in detailed routing with DRT-0073 on every bank pin; its cause and fix are in
first_full_pass.rst. runs/signoff.csv holds the figures of the record runs of both grades and the derivative, written by ``--record``.
