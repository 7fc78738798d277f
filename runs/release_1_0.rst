.. ===========================================================================
.. release_1_0.rst  Release run of 1.0 from a clean checkout
.. ===========================================================================

=====================================
Release 1.0
=====================================

Commit c40283c was cloned into an empty folder, with build/ linked to an empty folder, and ``make signoff
NUM_THREADS=8`` was run there. The target rebuilt the layout from synthesis to GDS and the hand-off views, ran
``signoff run signoff/weisshorn_rns.toml -j 8 --release``, and then the project's own checks. It took 28 minutes in
all, as given in the table below.

=============================================  ========  ==========================================
Step                                           Time      Result
=============================================  ========  ==========================================
synthesis to GDS, hand-off views               3 min     56,813 placed cells, views written
sign-off with the release bars                 22 min    SIGNOFF PASS, 30 checks, nothing open
own checks, bad inputs, proof of the crossing  3 min     all passed
=============================================  ========  ==========================================

The report's last lines are excerpted below.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  bench        16 of 16 items passed, 914 s
    PASS  coverage     3 of 3 items passed, 1017 s
    PASS  mutants      2 of 2 items passed, 1307 s
            note: survivor 10 (all): rtl/rns_cmd_core.sv:165: '!core_reset_near' stuck at 0 in
            'fabric_reset_near & !core_reset_near', in the logic of u_cmd_core.drop_fabric_q
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS weisshorn_rns: 30 passed; not applicable: frozen, antenna, levels, faults

The layout was rebuilt exactly: every figure equals the closure pass of runs/closure_pass.rst (setup +55.0 ps at SS,
hold +9.9 ps at FF, 56,813 placed cells, 8,988 um2 of cells, 328,067 um of wire, 74.3 mW, 1.92% drop), and the record
check passed all 20 items against runs/signoff.csv. The committed LEF, pin order and both timing models equal the
rebuilt ones. The bench, with the near-reset sweep in each resets run, passed all 12 runs on the RTL and the netlists,
with 98.7% of lines and 98.6% of branches covered and 29 of 30 mutants caught (20 of 20 in control logic).

The own checks gave: 1,144 bits through each of chains 0 to 6 and 1,143 through chain 7, clock-tree slew and port-register skew within their
limits in both modes at three corners, the crossbar at +506.4 ps with no overflow, 50.6% utilization, each hand-off
SDC equal to the mode's own timing within 0.001 ps, each own check failing on its bad input, the four-state reset run,
795 SLVT cells (1.4%), and the bounded proof of the command crossing (both minimum-length tasks to 80 steps, both short
tasks failing as expected, both cover tasks reached).

The hand-off constraints were read back by ``make check-sdc``: each file alone, on the netlist and SPEF of its corner,
against the flow's own timing of the mode's constraints on the final database (flow extraction). The figures are
given in the table below.

=======================  ==============  ==============  ==============  ==============  ================
Hand-off SDC             Setup, flow     Setup, SDC      Hold, flow      Hold, SDC       Port checks
=======================  ==============  ==============  ==============  ==============  ================
func, slow               +47.892 ps      +47.892 ps      +31.112 ps      +31.112 ps      1,300, 0.000 ps
func, fast               +238.723 ps     +238.723 ps     +10.083 ps      +10.083 ps      1,300, 0.000 ps
shift, slow              +4,850.736 ps   +4,850.736 ps   +31.112 ps      +31.112 ps      1,300, 0.001 ps
shift, fast              +4,920.034 ps   +4,920.034 ps   +10.083 ps      +10.083 ps      1,300, 0.001 ps
=======================  ==============  ==============  ==============  ==============  ================

The last column gives the number of port slacks compared and the largest difference among them. These are the flow's
extraction figures, so they differ from sign-off's by a few ps (+55.0 ps setup and +9.9 ps hold there).

1 What Was Not Checked
======================

* DRC ran the flow's deck on 65 of the die's 322 windows, as sign-off draws them; the kit has no sign-off deck and no
  antenna rules.
* LVS traced metal and vias to the cells' pins, with the memories as their LEF pins; the kit has no device extraction.
* Timing, power and drop through the memories rest on their typical-only Liberty and are estimates.
* Equivalence and the RTL check compared the netlist with scan_en and test_mode at 0 only; the chains rest on the scan
  shift simulation.
* No capture mode (scan_en 0 with test_mode 1) is timed.
