.. ===========================================================================
.. signoff_pass.rst  Whole sign-off run that passed
.. ===========================================================================

=======================
Sign-off pass, L = 6
=======================

The layout of commit 28742a2 was rebuilt by ``make layout`` (8 threads, 2 minutes 18 seconds from synthesis to the
timing views) and judged by ``signoff run signoff/weisshorn_rns.toml -j 8 --record``, which took 20 minutes. The run
ended in SIGNOFF PASS, and its figures are in runs/signoff.csv. Its report lines are excerpted below.

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 48 points of power.sources
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 65 of the die's 322 windows; --seed draws others
            note: 78510 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
            note: survivor 10 (all): rtl/rns_cmd_core.sv:165: '!core_reset_near' stuck at 0 ...
    SIGNOFF PASS weisshorn_rns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1 Figures
=========

The main figures of the run are given in the table below.

==================================  ===================  ==========================================
Figure                              Value                Note
==================================  ===================  ==========================================
setup slack, SS, func               +70.4 ps             shift mode +4,903 ps
hold slack, FF                      +10.2 ps             SS +30.2 ps
clock latency, skew, slew           248, 32, 43 ps       clk_core at SS; slew at TT
port register skew                  15.9 ps              limit 30 ps
power, workload run                 74.7 mW              estimate: memories by the specification's figures
static IR drop                      1.92% (13.5 mV)      limit 3% per rail
placed cells, cell area             61,260, 9,370 um2    synthesis 50,138 cells
utilization                         51.9%                starting 46.0%
wire length                         336,967 um           M2 to M7 only
router violations, DRC              0, 0
line and branch coverage            98.7%, 98.6%
mutants caught                      29 of 30             20 of 20 in control logic
==================================  ===================  ==========================================

The power comes from the testbench's workload run on the final netlist (four back-to-back tiles on alternating sets,
11.9 us). It rests on typical-only memory views and the specification's 3 mW per data bank and 5 mW for the constant
bank, so it and the drop that follows from it are estimates.

2 Own checks
============

``make signoff-own`` ran the project's own checks on the same layout, and each passed. The results are listed below.

* Scan shift: 1,144 bits flushed through each of the 8 chains (1,125 flops each, 1,126 in chain 7) and matched at
  scan_out.
* Clock-tree slew at every tree pin, both modes, slow, typical and fast corners: within the limits (the SDC sets no
  clock-path limit of its own).
* Skew and insertion delay at the port registers, both modes, three corners: within 30 ps of the mean.
* Crossbar: worst setup slack 483.7 ps over the 36 lane pairs (lane 5 to lane 0), no global-routing overflow in its
  region; the per-pair table is written to build/flow/views/weisshorn_rns_crossbar.rpt.
* Utilization 51.9%; SLVT 821 of 61,260 cells, 1.3% (limit 28%).
* Four-state run: every control output known from reset on.

3 What was not checked
======================

* DRC ran the flow's deck on 65 of the 322 windows of the die, as sign-off chooses; the kit has no sign-off deck and
  no antenna rules.
* LVS traced metal and vias to the cells' pins; the kit has no device extraction for it.
* One mutant survives (the reset attribution term of the command crossing). Its branch is reached only by a fabric reset
  pulse shorter than the specification's minimum, which the specification does not decide, so no test can show it.
* The testbench runs only at the func clock ratio in sign-off. With the core clock slower than about 1.5 fabric
  periods, a QUEUE command cut by a fabric reset can be lost without DROP_FABRIC; that ratio is outside both modes.
