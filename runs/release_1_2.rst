.. ===========================================================================
.. release_1_2.rst  Release 1.2: spare cells and STATUS bit 5 in metal
.. ===========================================================================

=====================================
Release 1.2
=====================================

Release 1.2 puts spare cells into the base layers of both grades and then makes one functional change, STATUS bit 5
RESULT_STALL, in metal alone on each grade's routed base. Each grade therefore has two layouts: the base, which is
release 1.1's RTL, constraints and flow with the spare stage added, and the changed layout, which is the product of
release 1.2. The runs that decided the base, the change and the records are given below.

1 Spare cells in the base
=========================

flow/spares.tcl runs between scan stitching and detailed placement. It places a cluster of spare cells at the centre of
every cell of a 20 um grid over the core (specification, section 8.4), ties every input to the cluster's TIELO, and
hangs each spare flop on the clock of the registers near it, so that the tree builder takes it in.

The first base placed the clusters whose grid point fell on a macro at the nearest free point, which for most of them
was a channel of the macro row. Its record run of the block passed sign-off (+36.6 ps setup, +11.4 ps hold), but the
cells added after synthesis showed 6,318 hold buffers against 4,520 in release 1.1, 2,239 of them at bank inputs
against 652 (``make report-cells``). The tree step's log gave the cause:

::

    Mean register clock arrival at SS 265.9 ps, banks aimed 60 ps ahead
      u_engine.u_lane\[2\].u_bank.u_macro      fed from clknet_leaf_34_clk_core      arrival  348.0 ps, slew  37.1 ps
      u_engine.u_lane\[5\].u_bank.u_macro      fed from clknet_leaf_3_clk_core       arrival  203.4 ps, slew  63.2 ps

Each bank's clock buffer takes its feed from the one of the twelve nearest tree nets that clocks the bank closest to
60 ps before the registers' mean arrival. The spare flops in the channels had their own leaves there, which were
nearest and late, so the banks were clocked from 60 ps early to 82 ps late, and hold repair paid for it at every bank
input. Two other layouts were tried on the tree step alone: without flops in the row just below the macros, the banks
were clocked early but their buffers saw up to 109 ps of slew, over the 70 ps clock-path limit; with 24 candidate nets
in place of 12, three banks stayed within 25 ps of the mean. Neither was kept. The base now moves a grid point that
falls on a macro south to just below it or drops it, and the clusters in the channels hold gates alone. The cost of
the spares against release 1.1 is given in section 4.

2 The change
============

2.1 RTL and bench
-----------------

eco/result_stall.patch holds the RTL and testbench change, which make applies to a copy of rtl/ and tb/. It adds a
fabric toggle (stall_clear_q) per write of 1 to STATUS bit 5, a two-flop synchronizer and an edge register into the
core, the flag result_stall_q in the result packer, and the flag's way back through the widened status synchronizer.
The testbench checks the field in the existing twelve runs (interface section 4.3 gives what it checks).

The first structure masked the clear edge with the core copy of the fabric reset alone. A review of the change found
that a fabric reset of the minimum length then cleared the flag in 4 of 32 reset phases at 943 ps, 8 of 32 at 800 ps and
20 of 32 at 1,887 ps: the toggle returns to 0 in the reset, and its edge can reach the core in the last cycle of the
core copy and act once the mask is gone. The edge register is now held at 0 while the core copy is asserted
(``clear_last <= clear_seen & !rst_fabric``), and the bench's sweep keeps the flag in every phase at every period.

2.2 The change in metal
-----------------------

eco/result_stall.tcl copies the base's final database, finds the signals it needs from registers and ports by the logic
they must contain, takes the nearest unused spare of each kind, connects them, removes the wiring of every net whose
pins changed and routes those nets again. The signals differ in shape between the grades, since each grade's netlist is
synthesized at its own period: the write of STATUS meets write_data[2] in a five-input AND in the block and a
four-input AND in the grade, so the change builds its AND tree from whatever terms it finds. The spares taken are
given in the table below (the script's log lists each with its place).

==============  ==========  ==========  =============================================================
Grade           Flops       Gates       Clusters used
==============  ==========  ==========  =============================================================
1.06 GHz block  7           32          c00_r02 to r04, c01_r04, c02_r03, c02_r04, c03_r03, c04_r00, c05_r00
1.25 GHz grade  7           30          c01_r03, c01_r04, c02_r03, c02_r04, c03_r03, c04_r00, c05_r00
==============  ==========  ==========  =============================================================

The gates are INVx2 (12 in the block, 11 in the grade), NOR2x1 (8), NAND2x1 (3 and 2), BUFx2 (4), XOR2x2 (2), and
one each of OAI21x1, AOI21x1 and AOI22x1. The nets routed again were 62 and 57: the new nets, the tie nets of the clusters used and the base
nets that gained a pin (the reset copies, the STATUS decodes, the staging bit, the read strobe and the result handshake).

Three of the first trials on the layers and on hold decided the final script:

* With the global routes of the new nets limited to M2 to M4, the detailed router still used M5 to M7 for them. With
  its top layer set to M4 as well, it took the upper wiring of the base as faults (27,929 violations at the first
  iteration, 71,961 at the second) and rerouted thousands of nets, which moved the block's setup from +30.1 to +20.5 ps
  at the flow's extraction. The change therefore uses M1 to M7, and the grid layers V7, M8, V8 and M9 are held.
* In the grade, the toggle reached the core's first synchronizer stage with 3.5 ps of hold in the test modes, where
  one tester clock times the crossing. A spare buffer on the toggle gave 42 ps.
* result_ready reaches the flag's flop with no clock latency to match the flop's. One spare buffer left 9.5 ps of hold
  at FF in the grade; two give 31.7 ps.

The worst slack of the new logic at the flow's extraction is given in the table below, setup at SS and hold at FF in
func, for the flops of the change.

================  ======================  ======================
Flop              1.06 GHz setup / hold   1.25 GHz setup / hold
================  ======================  ======================
stall_clear_q     +332.4 / +43.5 ps       +373.8 / +46.8 ps
result_stall_q    +256.9 / +51.7 ps       +209.3 / +31.7 ps
clear_last        +703.7 / +21.4 ps       +590.5 / +39.0 ps
clear_seen (q)    +768.7 / +29.9 ps       +595.0 / +43.7 ps
stall seen (q)    +1,729.9 / +24.1 ps     +1,714.8 / +21.2 ps
================  ======================  ======================

The first stages of the two synchronizers have no func path, since the clocks are asynchronous. Both changed layouts
have the worst setup and hold of their bases.

2.3 Sign-off of the change
--------------------------

Each changed layout has its own configuration (signoff/weisshorn_rns_stall.toml and
signoff/weisshorn_rns_1250_stall.toml) with the grade's modes and a [frozen] table against its base. Two first runs of
the frozen check failed on the configuration:

::

    fail layer/M1: 57 changes: _004591_ (VIA12 new at 11.637 88.911), ...
    fail listed: 38 frozen.except names that match no change: spare_c00_r03_flop_1, ...

The first listed M1 to M7 as the layers that the change may use, where the table names the layers that must stay; it
now names V7, M8, V8 and M9. The second listed every spare cell taken, where an exception must name a change; the
table now keeps register logic and excepts the seven spare flops and r_data_q[5], whose input the change rewires. With
both, structure, equivalence with the resynthesized patched RTL, crossings (two new synchronizer entries, named by the
nets that the change gave the flops' outputs) and frozen passed on both grades. Equivalence matched the spare flops to
the RTL's registers by their logic, without any name in common.

3 Other points of the release
=============================

* scan_en is timed in a mode of its own (constraints/scan_enable.sdc, test_mode at 1, scan_en free with the tester's
  4 ns budget against both clock pins). On the release 1.1 layouts it met setup by 4.58 ns (block) and 4.48 ns (grade)
  and hold by 16.9 and 31.0 ps, from sign-off's per-endpoint report over all 9,089 scan and test enable pins. The other
  paths of the mode time as in shift and capture. The record runs below give 4.55 and 4.58 ns of setup on the bases.
* The corner Liberty list is one procedure in flow/settings.tcl, which the flow and every report script share.
* The bounded proofs of the crossings now model the clocks at 7:3 and 12:5 besides 2:1 and 1:1, and the RESULT_STALL
  crossings have a proof of their own (runs/stall_crossing.rst, runs/surviving_mutant.rst). The duplicates tool shows
  that the two harnesses repeat the same clock timebase (about 40 lines); it was left in both files, so that the proofs
  of the release runs stay as run.
* A review of the change (design review DR-26 to DR-33) found, besides the fault of section 2.1, that the minimum reset
  length of 5.7 ns held only without path delays. With the routed layouts' delays the RESULT_STALL toggle and the
  command request reach the core's first stages 120 to 183 ps later than the reset's own copy there, and a delay
  harness of the review (not kept in the project) cleared the flag in 109 of 50,000 resets of 5.7 ns at SS in the
  block and 154 in the grade. The minimum is now 6.7 ns in func (41 ns at the tester's clock), where the harness
  cleared it in none of 50,000 (SS) and 100,000 (FF) trials in either grade. The testbench resets at 6.7 ns, and its
  RESULT_STALL sweep keeps 5.7 ns to reach the core copy's last cycle. The command request's case at 5.7 ns was
  computed from the static timing and not simulated.

4 What the spares cost
======================

The bases' record runs are compared with release 1.1's in the table below. Cells are sign-off's placed standard cells
without fill, leakage is at TT (sign-off's power corner) on the workload, and the hold buffers come from
``make report-cells``. SLVT is the flow's share at the final stage.

=======================  ==================  ==================  ==================  ==================
Figure                   1.06 GHz, 1.1       1.06 GHz, base      1.25 GHz, 1.1       1.25 GHz, base
=======================  ==================  ==================  ==================  ==================
Placed cells             57,484              59,642              59,501              61,490
Cell area                9,058 um2           9,254 um2           9,253 um2           9,496 um2
Routed utilization       50.9%               51.5%               51.5%               52.4%
Setup, SS                +40.5 ps            +58.4 ps            +32.6 ps            +37.2 ps
Hold, FF                 +12.1 ps            +11.7 ps            +12.1 ps            +12.2 ps
Hold buffers             4,520               5,718               4,541               5,562
SLVT share               0.3%                1.1%                2.9%                0.5%
Leakage                  0.970 mW            0.975 mW            0.982 mW            0.976 mW
Workload power           75.0 mW             75.3 mW             84.4 mW             85.2 mW
Static drop, VSS         1.93%               1.93%               2.13%               2.13%
=======================  ==================  ==================  ==================  ==================

The spares themselves are 877 cells and 107 um2 (1.2% of the base's cell area), and draw 0.14 mW on the workload,
almost all of it the 110 spare flops' clock pins, with 0.9 uW of leakage. The rest of the growth is hold buffers: the
tree with the spare flops clocks the banks from 69 ps ahead of the registers' mean to 6 ps after it (block), against
41 to 63 ps ahead in release 1.1, and 1,947 of the block's hold buffers sit at bank inputs against 652. Setup improved
in both grades, which the spares did not aim at; the tree and placement came out differently.

5 Record and release runs
=========================

The record runs (``signoff run ... --record``) judged the four layouts of commit 370642a: the bases of both grades
and the grade's changed layout in separate checkouts side by side (four threads each), and the block's changed layout
in the working tree. Two attempts at the last were stopped by the machine running out of memory, with four sign-off
runs and other jobs side by side; the third, with two others beside it, passed. All four gave SIGNOFF PASS. The frozen
check of each changed layout reported no cell added, removed, resized or moved, with 63 nets rerouted in the block and
58 in the grade. runs/signoff.csv holds their figures.

The release runs rebuilt each layout from a clean checkout with an empty build folder and ran
``make signoff-layout GRADE=... LAYOUT=...`` (the layout, ``signoff run ... --release`` and the project's own checks):
the bases from commit 1f167e0 and the grade's changed layout from 547ae2e side by side on six sign-off threads each,
and the block's changed layout from f9cf896 once its record had been committed, on eight. Between the record and
release commits only records, documents, the testbench's reset length, the bounded proofs, the own checks' make rules
and a comment of the change's script moved, and the rebuilt layouts had the record runs' figures.

The release runs are given in the table below. The record check compared each run's main figures with
runs/signoff.csv and found all 20 within 2%. The lock check is N/A in a checkout with no locked copy beside it; a
checkout of the release commit placed beside the lock passed ``--only lock`` for all four configurations.

================  ========  ==================================  ==================  ============================
Layout            Commit    Sign-off                            Own checks          Time
================  ========  ==================================  ==================  ============================
1.06 GHz base     1f167e0   SIGNOFF PASS, 29 checks             passed              53.1 min
1.25 GHz base     1f167e0   SIGNOFF PASS, 29 checks             passed              60.8 min
1.25 GHz changed  547ae2e   SIGNOFF PASS, 30 checks (frozen)    passed at a615243   61.2 min, own checks 8.1 min
1.06 GHz changed  f9cf896   SIGNOFF PASS, 30 checks (frozen)    passed              42.5 min, own checks included
================  ========  ==================================  ==================  ============================

The grade's changed layout stopped in its own checks after SIGNOFF PASS: the crossbar check found no global-route
overflow report, because the change routes its nets incrementally and writes none. The check now takes the base's
report for a changed layout (commit a615243), and the own checks were run again at that commit on the same checkout's
layout, which make did not rebuild.
