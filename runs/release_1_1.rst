.. ===========================================================================
.. release_1_1.rst  Release 1.1: constraint changes and the release runs
.. ===========================================================================

=====================================
Release 1.1
=====================================

Release 1.1 adds the 1.25 GHz grade (runs/grade_1250.rst) and changes the constraints and own checks of both grades:
a clock-path transition target, a capture mode, the scan ports' clocks and the port-register bound of the own check.
Each change, the run that judged it and its effect are given below, followed by the record runs and the release runs.

1 Clock-path transition target
==============================

Every mode's constraints now set ``set_max_transition 70 -clock_path [all_clocks]``, and the own clock slew check
(scripts/check_clock_slew.tcl) measures every pin of both trees against it at SS, TT and FF in each mode, and fails
where a mode sets none. It no longer applies a bar of its own at TT. ``make check-clock-slew`` gave, at SS, TT and FF:

================  ======================  ======================
Grade             clk_core worst          clk_fabric worst
================  ======================  ======================
1.06 GHz block    62.0 / 56.2 / 53.9 ps   36.9 / 25.5 / 21.3 ps
1.25 GHz grade    58.2 / 53.7 / 52.7 ps   40.0 / 28.3 / 23.1 ps
================  ======================  ======================

The worst pin of clk_core is the input of a bank clock buffer in each case, fed over a long wire from the tree. The check
failed on its bad input (a limit of 20 ps) at 35.6 ps on a clock gate's output.

The limit also binds the tree builder, which aims below it. A build of the same commit with the two constraint lines
removed gave release 1.0's tree exactly, as the table below shows (func, slow corner, tree step's log).

=================================  ====================  ====================
Tree of clk_core, 1.06 GHz block   without the limit     with the limit
=================================  ====================  ====================
clock buffers                      508                   650
levels                             6 to 7                7 to 9
largest slew at a register         60.0 ps               45.9 ps
mean register arrival, SS          256.6 ps              285.1 ps
setup after the tree, SS (flow)    +40.1 ps              +33.8 ps
=================================  ====================  ====================

The deeper tree is the main reason why the block's sign-off setup slack moved from +55.0 ps (release 1.0) to +40.5 ps
and its hold buffers from 3,942 to 4,520. The limit was kept, because it is the design's constraint on its trees at
every corner and both grades meet it.

2 Capture mode
==============

constraints/capture.sdc (scan_en 0, test_mode 1) shares the tester's clocks and ports with shift through
constraints/tester.sdc. Both clocks take one 10 ns waveform, so the paths between the domains are timed as synchronous,
and the tree and routed repairs of the flow load the mode with the others. Sign-off times it at SS, TT and FF in both
grades (``[[mode]] capture``, with its own clock and port entries in signoff/weisshorn_rns.common.toml). The first run
of the block with the mode failed one crossings item, since the reset pins' [[crossing]] entry named the func mode only:

::

    fail unlisted/capture: 2 crossings with no [[crossing]] entry: rst_core_n (clk_core) to
         u_reset_core_fabric.u_sync.stage1 (clk_fabric), rst_fabric_n (clk_fabric) to
         u_reset_fabric_core.u_sync.stage1 (clk_core).

A reset entry for the capture mode was added, and crossings then passed 10 of 10 items. Capture met setup and hold at
every corner in both grades, with hold +12.1 ps at FF and setup +4,847 ps (block) and +4,839 ps (grade) at SS. The
slacks of the shift and capture modes are equal at every corner. A flow session timed the worst hold paths of both modes
on the block's final layout and listed the same endpoints with the same slack, among them the fabric-to-core command
capture (u_cmd_core.cmd_data[89], +25.3 ps at FF with two hold buffers). The timer does not separate a scan flop's D and
SI inputs by scan_en, so the shift mode had already timed the functional paths between the domains, and the hold
buffers on them were in place before this release. The capture mode states that timing as its own.

scan_en itself is timed by no mode. ``make report-scan-enable`` times it as data from its pin with test_mode at 1: it
reaches its last scan or test enable 1.33 ns (block) and 1.40 ns (grade) after the pin at SS, and its first after 75 ps
and 78 ps at FF. The protocol in the specification (section 7.1) changes it only in a 10 ns period without a pulse.

3 Scan port clocks
==================

In func, scan_in[7] is now timed against clk_fabric with half the fabric period (943 ps), because chain 7 starts in
the fabric domain. The other scan inputs and every scan output stay on clk_core at half the core period, because every
chain ends in the core domain. In the block's record run the worst path captured by clk_fabric in func is the
AXI4-Lite address into a staging clock gate (s_axil_awaddr[2] to u_regs.g_slot[3].g_byte[1].u_gate, +354.8 ps), and
no longer a path from scan_in[7].

4 Port-register offsets
=======================

scripts/check_port_skew.tcl held port registers to 30 ps from the mean of the port registers themselves. It now holds
them to 20 ps, the skew bound that the tree is built to, and takes the offset from the mean over all registers of the
clock, which is the reference that the port budgets count from (specification, section 5.2). The first run of the new
bound still took the port registers' own mean, and failed the grade at SS:

::

    clk_core 880 registers insertion 253.8 ps skew 26.9 ps farthest 22.3 ps from the mean (bound 20.0)
         at u_unpacker.fill_pos[3]$_DFFE_PP_/CLK
    FAIL port_skew, mode func, corner slow

The reference was corrected, not the bound. From the budgets' reference the farthest port register of the grade is
16.4 ps off at SS (12.4 at TT, 9.7 at FF) and the block's 15.2 ps (10.5, 8.1). Sign-off's own port skew check passed in
both grades. The check failed on its bad input, a result_valid register clocked four buffers late (66.2 ps off in the
grade).

5 Run times
===========

The times of ``make signoff`` from a clean checkout on 8 threads (``NUM_THREADS=8``, ``-j 8`` in sign-off) are given in
section 7 with the release runs: 37 minutes for the block and 45 minutes for the grade, which sign-off times in four
modes. Two runs of release 1.0 on the same settings took 28 and 31.6 minutes, before the capture mode was added. The
README gives the range.

6 Record runs
=============

The record runs (``signoff run ... -j 8 --record``) judged the layouts of commit 715d2bf and renewed runs/signoff.csv:
the block's figures moved (setup +55.0 to +40.5 ps, hold +9.9 to +12.1 ps, 12 exceptions and 56,686 timed endpoints
with the capture mode), and the grade's were new. Both gave SIGNOFF PASS with 29 checks passed, the grade in 2,005 s
and the block in 1,935 s at 8 jobs, with the own checks running beside them for part of the time. runs/grade_1250.rst
gives their figures.

CI's early run of the grade, which make starts with the grade's CORE_PERIOD_PS in its environment, then failed sdc on
the func mode: that mode inherited the 800 ps period and wrote 320 ps budgets against the locked 377 ps. The record
runs had been started from a shell without the variable. Each func mode now sets its period in its own vars, and the
block's build clears the variable (commit b7b4a44); the grade's early run then passed sdc 39 of 39.

7 Release runs
==============

Commit b3067ad was cloned into an empty folder, with build/ linked to an empty folder, and ``make signoff
NUM_THREADS=8`` was run there, then ``make signoff NUM_THREADS=8 GRADE=1250`` in the same clone. Each target rebuilt its
grade's layout from synthesis to GDS and the hand-off views, ran ``signoff run signoff/NAME.toml -j 8 --release`` and
then the project's own checks. The times are given in the table below.

=============================================  ==============  ==============
Step                                           1.06 GHz block  1.25 GHz grade
=============================================  ==============  ==============
synthesis to GDS, hand-off views               4.5 min         4.5 min
sign-off with the release bars                 28 min          35.5 min
own checks, bad inputs, proof of the crossing  4 min           4.5 min
in all                                         36.7 min        44.6 min
=============================================  ==============  ==============

The report's last lines are excerpted below, block first.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        54 of 54 items passed, 359 s
    PASS  mutants      2 of 2 items passed, 1692 s
            note: survivor 10 (all): rtl/rns_cmd_core.sv:165: '!core_reset_near' stuck at 0 in
            'fabric_reset_near & !core_reset_near', in the logic of u_cmd_core.drop_fabric_q
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS weisshorn_rns: 29 passed; not applicable: lock, frozen, antenna, levels, faults

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS weisshorn_rns_1250: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Both layouts were rebuilt exactly: every figure equals the record run's (block +40.5 ps setup, +12.1 ps hold, 57,484
placed cells, 75.0 mW, 1.93% drop; grade +32.6 ps, +12.1 ps, 59,501 cells, 84.4 mW, 2.13%), and the record check
passed all 20 items of each against runs/signoff.csv. The committed LEF and pin order equal both rebuilds, and each
grade's timing models equal its own. The bench passed all 12 runs on the RTL and the netlists of each grade, with
98.7% of lines and 98.6% of branches covered and 29 of 30 mutants caught (20 of 20 in control logic).

The lock check is not applicable in the clone, because its folder has no locked copy beside it. A clean clone of
b3067ad placed beside the locked copy passed ``--only lock`` for both configurations (3 of 3 and 2 of 2 items).

The own checks of both grades passed: 1,125 flops through each of chains 0 to 6 and 1,126 through chain 7 with the
shift simulation, clock slew and port-register offsets in all three modes at three corners, the crossbar (+475.5 ps
and +297.8 ps, no overflow), utilization (50.9% and 51.5%), the hand-off SDC readback of every mode and corner, each
own check failing on its bad input, the four-state reset run, the SLVT share (0.3% and 2.9%) and the bounded proof of
the command crossing (both minimum-length tasks to 80 steps, both short tasks failing as expected, both cover tasks
reached).

8 What Was Not Checked
======================

* DRC ran the flow's deck on the windows that sign-off draws; the kit has no sign-off deck and no antenna rules.
* LVS traced metal and vias to the cells' pins, with the memories as their LEF pins; the kit has no device extraction.
* Timing, power and drop through the memories rest on their typical-only Liberty and are estimates.
* Equivalence and the RTL check compared the netlists with scan_en and test_mode at 0 only; the chains rest on the scan
  shift simulation.
* scan_en is timed by no mode; its arrival is reported, and the protocol keeps clock pulses away from its changes.
* The bounded proof models the clocks at 2:1 and 1:1 only; the grade's 2.36:1 rests on its bench runs.
* The reset minimum of 31 ns at the tester's clock with test_mode at 0 is derived and not simulated.

9 CI
====

``.ci/run`` passed from a clean clone of commit 73b4918 with an empty HOME in 785 s: the function checks, the block's
flow through placement with its early sign-off, floorplan and scan check and equivalence, and the grade's flow through
placement with its own early sign-off and checks.
