.. ===========================================================================
.. reset_delays.rst  fabric resets with the routed layouts' path delays
.. ===========================================================================

=====================================
Reset Delay Harness
=====================================

Release 1.2 raised the minimum reset length from 5.7 to 6.7 ns in func (specification, section 6.3), because the
crossings' path delays let a fabric reset of three fabric cycles clear RESULT_STALL. That finding rested on a delay
harness that was not kept, and the command request's case at 5.7 ns was computed from static timing. The harness is now
a test, ``make check-reset-delays``, and both cases are simulated on every layout with RESULT_STALL.

1 Method
========

scripts/reset_delays.tcl reads the final database in the router with sign-off's parasitics of the corner and writes,
at SS (late arrivals) and FF (early arrivals), each with the 5% derate of the func constraints: the delays of
rst_fabric_n and rst_core_n to the first stage of each reset copy, the clock arrivals of those stages, of the core's
first stages and of u_regs.stall_clear_q and u_regs.cmd_req_q, the clock-to-output and wire delays of those two
registers to the core's first stages, and the setup and hold of every first stage. The file names the layout, the
parasitics and the command that wrote it. On the changed layouts the toggle and its first stage are spare flops, found
by the nets that the change gave them; on the compact derivative they have their RTL names.

tests/reset_delays/ runs the patched registers, the command half, the result packer and the four reset copies,
connected as in the block. Each first stage captures at its own clock arrival and settles at random when its input
changes inside its setup and hold window. Crossings from the core to the fabric carry no delay. Each trial resets the
fabric at a random phase of both clocks, with RESULT_STALL set after one clear (the worst case, with the toggle at 1)
or with a QUEUE write taken around the fall of the pin. The target passes only when every run at 6.7 ns passes and,
for each case, a run at 5.7 ns fails at one corner or more, so each run of the check also shows that it catches the
fault. It also fails on the base, which has no RESULT_STALL, on a missing database and on a run without a verdict.
With the minimum set to 5.6 ns, or the short length to 6.3 ns, it failed as it must.

2 Results
=========

The failures per trial at seed 1 are given in the table below: 50,000 trials at SS and 100,000 at FF for each case.
A flag failure is RESULT_STALL cleared by the reset; a command failure is the core taking a request after its copy has
ended and then seeing it withdrawn, which sets DROP_FABRIC (specification, section 6.4, third case).

==========================  ========  ===========  ===========  ==============  ==============
Layout                      Corner    Flag 6.7 ns  Flag 5.7 ns  Command 6.7 ns  Command 5.7 ns
==========================  ========  ===========  ===========  ==============  ==============
1.06 GHz, changed           SS        0            160          0               80
1.06 GHz, changed           FF        0            19           0               4
1.25 GHz, changed           SS        0            118          0               257
1.25 GHz, changed           FF        0            8            0               24
compact derivative          SS        0            124          0               156
compact derivative          FF        0            8            0               16
==========================  ========  ===========  ===========  ==============  ==============

At 6.7 ns the smallest margin, from the fall's arrival at a core first stage with its setup to the core edge that ends
the copy, was 842 ps (the grade at SS, command). Seed 2 gave the same verdicts on the changed layouts. The command
request's case of design review DR-28 is therefore confirmed by simulation. Each grade's run took under a minute.

The delays of the changed layouts (1.06 GHz and 1.25 GHz) and the compact derivative at SS are given in the table
below, in ps. Latency is the clock arrival at the clock pin, and a delay runs from the pin, or from the launching
register's clock pin, to the first stage's D.

============================================  =========  =========  =========
Item                                          1.06 GHz   1.25 GHz   Compact
============================================  =========  =========  =========
rst_fabric_n to the fabric copy, fall         134.6      143.8      131.0
rst_fabric_n to the core copy, fall           230.7      175.3      198.7
toggle clock-to-output and wire, fall         190.8      129.5      160.3
request clock-to-output and wire, fall        153.3      154.3      184.9
stall clear first stage, setup                24.7       22.1       22.7
request first stage, setup                    37.5       34.9       22.3
============================================  =========  =========  =========

3 Limits
========

The engine is a stand-in that finishes each command in the cycle it is shown, and the packer is fed directly. The
core-to-fabric crossings (acknowledge and status) carry no delay. Metastability is modelled as a random old or new
value inside the window, without late resolution. The earlier review's trial mix is not known, so its counts (109 of
50,000 at SS in the block) are not directly comparable with these.
