.. ===========================================================================
.. grade_1250.rst  Closure of the 1.25 GHz speed grade
.. ===========================================================================

=====================================
1.25 GHz grade: closure
=====================================

The 1.25 GHz grade is the block's RTL, outline, pins and abstract with clk_core at 800 ps and the stream budgets at
320 ps (specification, section 5). It is built by ``make layout GRADE=1250`` into build/flow_1250/ and signed off under
signoff/weisshorn_rns_1250.toml. The flow alone closed it at the first attempt: the only input that differs from the
1.06 GHz block is the core period that the functional constraints give to synthesis, to every layout stage and to
sign-off. No RTL, floorplan or flow script was changed for the grade, and the first changes that the closure record
of release 1.0 had named for a faster clock (SLVT in the reductions' adder chains, a split of the digit registers'
fan-out) were not needed and were not tried.

1 Slack by path class
=====================

``make report-classes GRADE=1250 STAGE=...`` (scripts/path_classes.tcl) timed each stage's database in the func mode,
setup at SS and hold at FF, with the parasitics that the stage had: placement estimates with ideal clocks at
placement, placement estimates with the built tree after it, and global routes from then on. Each timed endpoint falls
in one class: memory (a path from or to a bank), ports, crossbar (the exchange), correction, reduction (the Montgomery
reductions, their digit registers and the exchange register), accumulate (multiplier and accumulator) and control. The
worst setup slack of each class, in ps, is given in the table below for both grades, from the layouts that the record
runs of section 3 judged.

==========  =========  ======  ======  ======  ======  =========  ======  ======  ======  ======
Class       Endpoints  1.06 GHz block                  Endpoints  1.25 GHz grade
----------  ---------  ------------------------------  ---------  ------------------------------
..                     placed  tree    global  final              placed  tree    global  final
==========  =========  ======  ======  ======  ======  =========  ======  ======  ======  ======
memory      2,078      +211.5  +112.3  +148.4  +130.6  2,078      +155.2  +10.8   +23.7   +23.8
ports       1,250      +218.4  +67.4   +54.6   +54.6   1,250      +133.2  +39.9   +36.4   +36.5
crossbar    335        +466.2  +469.7  +468.0  +468.1  336        +299.9  +296.4  +288.6  +289.1
correction  607        +157.8  +89.4   +82.1   +82.1   607        +90.7   +58.8   +63.8   +63.7
reduction   4,089      +59.8   +33.8   +32.7   +32.4   4,088      +32.4   +25.1   +20.2   +20.2
accumulate  7,505      +65.9   +44.0   +37.8   +37.8   7,504      +59.9   +27.4   +30.0   +29.8
control     3,032      +68.2   +39.0   +36.6   +36.6   3,033      +99.3   +47.5   +39.5   +30.9
all         18,896     +59.8   +33.8   +32.7   +32.4   18,896     +32.4   +10.8   +20.2   +20.2
==========  =========  ======  ======  ======  ======  =========  ======  ======  ======  ======

The final column is timed from the global routes, as the other stages are. Sign-off's own extraction of the final
layout gave +40.5 ps for the block and +32.6 ps for the grade (section 3). Endpoints within 100 ps of the worst setup
slack were 752, 1,241, 1,311 and 1,310 in the block, and 946, 1,744, 1,961 and 1,947 in the grade, with the scan inputs
of the same registers counted as endpoints of their own. The SLVT share and the hold buffers at each step are given in
the table below.

=================  =============  =============  =============  =============
Step               SLVT 1.06      Hold buf 1.06  SLVT 1.25      Hold buf 1.25
=================  =============  =============  =============  =============
placed             3.0%           0              5.5%           0
tree built         0.5%           2,198          3.0%           2,571
global route       0.3%           3,933          2.9%           4,061
final              0.3%           4,520          2.9%           4,541
=================  =============  =============  =============  =============

2 What closed it
================

Synthesis at 800 ps, in LVT alone, mapped the datapath for the tighter clock: 52,313 cells and 13,559 um2 against
50,145 cells and 13,335 um2 at 943 ps. Its estimate met 800 ps with 21 ps to spare. The placement repair's slack-driven
threshold swaps put 5.5% of the placed logic in SLVT against 3.0% in the block, and placement with ideal clocks left
+32.4 ps, on the same reduction path as the block (lane 4's u_result_reduce). The tree step's repair then swapped most
of that SLVT back to LVT where it had slack, leaving 2.9%, far under the 28% allowed. The tree cost the grade 21.6 ps of setup at the memory inputs, where the bank clocks are aimed 60 ps ahead
of the registers, and the routed repair recovered 9.4 ps of it. The grade's netlist starts at 46.7% of the common
outline and is placed at 49.6%, against the block's 46.0% and 49.0%.

The reduction is the limit in both grades. At 800 ps the worst path runs from lane 2's q digit register to its
scaling reduction's first carry register (u_q_digits.q[6] to u_scale_reduce.low_carries1[0]), and the memory class
follows at +23.8 ps by the flow's own timing. The crossbar keeps +289 ps of its 800 ps, so the exchange across the middle
band is not near the limit at either clock.

3 Sign-off
==========

The grade's first sign-off run (configuration of commit af2de5b) failed two checks, and every other check passed:

::

    fail unmatched: 2 tighter limits bind nothing (optional = true where only some variants have it):
         [[timing.clock]] func matches no mode, [[timing.port]] func matches no mode
    SIGNOFF FAIL weisshorn_rns_1250 (not signed off): 28 passed; failed: sdc, record

The locked limits give the clock and port entries of the mode named func, and a configuration must have a mode that
each of them binds. The grade therefore also signs off func at the block's 943 ps and 377 ps budgets, beside its own
func_1250, which stays the main mode so that the power is taken at 800 ps. The record failed because the grade had no
rows in runs/signoff.csv yet. Both record runs (``signoff run ... --record``) then judged the layouts of commit
715d2bf, whose flow inputs are those of the release, and the grade's gave SIGNOFF PASS with 29 checks passed. The figures that differ between the grades are given in the table below. Power is at TT on the
testbench's workload run, which sign-off runs at each grade's core period, and the drop at that power. Both rest on the
typical-only memory views and are estimates.

================================  ==================  ==================
Figure                            1.06 GHz block      1.25 GHz grade
================================  ==================  ==================
core period (func)                943 ps              800 ps
setup slack, SS, func             +40.5 ps            +32.6 ps
hold slack, FF                    +12.1 ps            +12.1 ps
setup in func at 943 ps           +40.5 ps            +135.0 ps
SLVT share                        0.3%                2.9%
placed cells                      57,484              59,501
synthesized cells (sign-off)      50,138              52,306
power, workload (estimate)        75.0 mW             84.4 mW
static drop VDD / VSS (estimate)  1.44% / 1.93%       1.56% / 2.13%
================================  ==================  ==================

4 Not tried or not checked
==========================

The grade closed at the first attempt, so no second or third attempt was made, and no grade-specific flow setting
exists. The bounded proof of the command crossing models the clocks at 2:1 and 1:1 only; the grade's 2.36:1 ratio is
covered by its 12 bench runs at 800 ps (resets runs included), not by the proof. The timing models of the grade, like the
block's, rest on the typical-only memory views.
