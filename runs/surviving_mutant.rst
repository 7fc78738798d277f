.. ===========================================================================
.. surviving_mutant.rst  Surviving mutant of the drop attribution
.. ===========================================================================

========================================
Surviving Mutant of the Drop Attribution
========================================

The mutation check of the passing sign-off run caught 29 of 30 mutants. The survivor sits in the drop flag for fabric
resets of rns_cmd_core:

::

    PASS  mutants      2 of 2 items passed
            note: survivor 10 (all): rtl/rns_cmd_core.sv:165: '!core_reset_near' stuck at 0 ...

    165:  else if (fabric_reset_near & !core_reset_near & (withdrawn | (withdrawn_age != 4'd0)))
    166:    drop_fabric_q <= 1'b1;

With the term stuck at 0 the branch never fires, so a request that a fabric reset withdraws during its confirmation
would go unflagged. The branch turns out to be dead for every reset of the specified minimum length, at any clock ratio,
so no test inside the specification can catch the mutant. The survivor stays listed. The specification now states what
a shorter fabric reset does (section 6.4), and the testbench sweeps the fabric reset across the crossing at both clock
ratios of the modes. That sweep also found a separate fault, which is open (section 5).

1 Reachability
==============

Let cycle k be the core cycle that follows core edge C_k. A two-flop copy gives rst(k) = !pin(C_(k-1)), and the request
synchronizer gives req_seen(k) = cmd_req(C_(k-1)), so the core sees a pin and the request with the same delay.

1. withdrawn(k) needs confirming(k), !req_seen(k) and !clear(k). Both ways into confirming(k), a take or a held
   confirmation, need req_seen(k-1) and !clear(k-1). A withdrawal therefore needs the request high at C_(k-2), low at
   C_(k-1), and both pins high at both edges.
2. The fabric lowers cmd_req only at an edge where it sees ack_seen, or a fabric copy of either pin. ack_seen cannot
   end a confirmation, because the core raises cmd_ack only after it has accepted the command, and a new request rises
   only after ack_seen has fallen. While a copy is asserted no command starts, since the readies are low and the reset
   branch of cmd_req_q comes first. The fall is thus at F3, the first fabric edge that sees the copy asserted. This is
   the third fabric edge after the pin falls at t0, so F3 <= t0 + 3 T_f.
3. The pin is low from t0 to t1 = t0 + W. With W >= 3 T_f, F3 <= t1. From step 1, C_(k-2) < F3 <= C_(k-1). The pin is
   high at C_(k-2) < t1, so C_(k-2) < t0, and high at C_(k-1) > t0, so C_(k-1) > t1. The whole pulse would lie between
   two neighbouring core edges, W < T_c, which contradicts W >= T_c.
4. So withdrawn is never 1. withdrawn_age is cleared by every core reset and loaded only on a withdrawal, so it stays 0
   from the power-up reset on, and the branch of line 165 is never taken, whatever core_reset_near is.

The minimum of release 1.1, three cycles of the slower clock, gives both W >= 3 T_f and W >= T_c, in each mode and for
either pin. In the func mode it exceeded 3 T_f by 39 ps (5.7 ns against 5,661 ps). Without path delays that is
enough; with the routed layouts' delays the request reaches the core's first stage up to 183 ps later than the pin's
own copy there, so release 1.2 adds a cycle of the faster clock (6.7 ns in func, specification section 6.3), and the
argument above holds with that cycle to spare.

2 Bounded Proof
===============

tests/formal/cmd_core_resets.sby checks the same statement on rns_cmd_core, its four reset copies and the fabric's
request rule from rns_axil_regs, with a write allowed at any fabric edge and any cmd_done from the engine. Both pins are
low at power-up, and a pin may rise only after three rising edges of each clock have seen it low. From the first time
that both have been low for three edges of each clock, withdrawn and withdrawn_age must stay 0. The short tasks allow
pulses of one edge and must fail, and the cover tasks show that the assumptions still let a fabric reset drop a
command. Three edges of each clock are the bound of specification section 6.3 without path delays, which the proof
does not model, and every pulse of the 6.7 ns minimum meets it. ``make proof-crossing`` runs the file on four threads
and passes only when every task ends as expected.

2.1 Clock Ratios
----------------

The clocks are placed on a common timebase in which the core clock rises every q units and the fabric clock every p
units, each from a free phase, and the pins may change between any two edges. The timebase, the reset pins' edge
counts and their minimum-length assumptions are one module, tests/formal/clock_timebase.sv, which the RESULT_STALL
proof shares. The ratios are given in the table below.
7:3 and 12:5 lie on either side of the ratio of the 1.25 GHz grade, 1,887 / 800 = 2.36.

=========  ===  ===  =====  ============================================
Tasks      q    p    Ratio  Stands for
=========  ===  ===  =====  ============================================
func       2    4    2.00   func of the 1.06 GHz block (1,887 / 943)
shift      2    2    1.00   both clocks at the tester's period
ratio233   3    7    2.33   func of the 1.25 GHz grade, from below
ratio240   5    12   2.40   func of the 1.25 GHz grade, from above
=========  ===  ===  =====  ============================================

The flops see only the order of the edges, so the harness gives each core cycle two solver steps, one for the core edge
and one for a fabric edge that falls strictly between two core edges, and counts the units to the next fabric edge.
This keeps the order of edges of the plain timebase at every phase, with 24 steps for 12 core cycles at 12:5 instead of
60, and it needs p >= q. A first run on the plain timebase of units took 33 minutes for the cover task at 12:5 alone.
At 2:1 and 1:1 the steps are those of the earlier harness, and the tasks fail and reach their covers at the same steps
as before.

2.2 Depth
---------

The depth covers the power-up reset and its release, one whole command handshake and the confirmation of a second
command, each at its longest. Its terms are given in the table below, in which T_fab and T_core are the two periods.

===================================================  =====================
Span                                                 Longest
===================================================  =====================
both pins low until the checks start                 3 T_fab + T_core
release until a fabric edge can take a write         3 T_fab
request until the next request can rise              6 T_fab + 11 T_core
second request until the end of its confirmation     7 T_core
total                                                12 T_fab + 19 T_core
===================================================  =====================

The handshake counts two core edges through the request synchronizer and one to take the request, four of
confirmation, one to acknowledge, three fabric edges for the acknowledge to clear the request, three core edges for the
request's fall to clear the acknowledge, and three fabric edges for that to reach the fabric half. In steps of half a
core cycle the total is 86 at 2:1, 94 at 7:3 and 96 at 12:5. At 1:1 it is 62, and those tasks keep their earlier 80.

2.3 Results
-----------

The results of one run of ``make proof-crossing`` (smtbmc with Z3, four threads) are given in the table below, with the
solver time of each task from its engine log. The run took 5 minutes 23 seconds on the shared machine, where times
vary by about a third between runs.

================  ======  ===============  ===============================================  ========
Task              Clocks  Pulse            Result                                           Time
================  ======  ===============  ===============================================  ========
func_minimum      2:1     3 edges or more  pass, 86 steps                                   91 s
shift_minimum     1:1     3 edges or more  pass, 80 steps                                   74 s
ratio233_minimum  7:3     3 edges or more  pass, 94 steps                                   199 s
ratio240_minimum  12:5    3 edges or more  pass, 96 steps                                   320 s
func_short        2:1     1 edge or more   fails as expected, withdrawal at step 28         2 s
shift_short       1:1     1 edge or more   fails as expected, withdrawal at step 17         < 1 s
ratio233_short    7:3     1 edge or more   fails as expected, withdrawal at step 32         3 s
ratio240_short    12:5    1 edge or more   fails as expected, withdrawal at step 32         3 s
func_cover        2:1     3 edges or more  command done at step 34, DROP_FABRIC at step 44  17 s
shift_cover       1:1     3 edges or more  command done at step 25, DROP_FABRIC at step 41  8 s
ratio233_cover    7:3     3 edges or more  command done at step 37, DROP_FABRIC at step 45  35 s
ratio240_cover    12:5    3 edges or more  command done at step 38, DROP_FABRIC at step 45  41 s
================  ======  ===============  ===============================================  ========

A copy of the harness outside the repository, with counters of twelve bits, ran the same three tasks at the grade's
own 1,887:800 and a depth of 96. The minimum task passed in 18.7 minutes, the short task failed with a withdrawal at
step 32, and the cover task reached a finished command at step 36 and DROP_FABRIC at step 44.

3 Testbench Runs
================

The bench already has the twelve runs that sign-off allows, so the sweep went into the resets run instead of a new entry.
Its last phase now cuts a QUEUE and a COMMIT crossing with the fabric reset at the minimum length in each quarter core
cycle, 48 steps from a pin that falls before the write is handed to the master to one that falls after the command has
run. Each cut is judged by interface section 9.2. A command that was taken is executed exactly once or flagged
DROP_FABRIC, never both, and a write that was not taken sets no flag. Probe tiles read the cut rows back, and the
phase fails as a bench fault unless each kind has cuts that were not taken, dropped and executed. The third resets run
now sets +core_ns=1.887, so that every reset phase also runs at the 1:1 ratio of the shift mode. The master also starts
no transfer while rst_fabric_n is low, since it is reset with the port.

The outcomes of the quarter-cycle phase are given in the table below.

==============================  =========  =======  ========
Run                             Not taken  Dropped  Executed
==============================  =========  =======  ========
resets, seed 1, QUEUE           8          30       10
resets, seed 1, COMMIT          8          34       6
resets, seed 3, 1:1, QUEUE      4          27       17
resets, seed 3, 1:1, COMMIT     4          31       13
==============================  =========  =======  ========

A first version of the run near_resets cut a QUEUE confirmation with the fabric reset at eight positions and pulsed the
core reset at each of -15 to +15 core periods from it, both at the minimum length. It expected STATUS 0 afterwards,
except where the core reset ended before a command that the fabric reset then cut, which had to be executed or flagged
DROP_FABRIC. It failed on the RTL (section 5). It is now replaced by the last phase of the resets runs (section 6).

The bench was run in Verilator (built with the flags of the sign-off bench) on the RTL and on copies of it outside the
repository, with the results given in the table below. "Quarter phase alone" is a copy of the bench whose resets run
skips to the quarter-cycle phase.

=====================================================  ==============  ===================  ========================
RTL                                                    resets, 3 runs  quarter phase alone  near_resets, 2:1 and 1:1
=====================================================  ==============  ===================  ========================
as frozen                                              pass            pass                 fail at -15 to -10, and
                                                                                            at -15 to -6
line 165, !core_reset_near stuck at 0 (the survivor)   pass            not run              as frozen
line 165, core_reset_near for !core_reset_near         pass            not run              as frozen
line 163, branch removed                               fail            fail                 as frozen
line 158, idle & fresh removed from holding            fail            fail                 as frozen
=====================================================  ==============  ===================  ========================

In the quarter phase alone both broken copies fail first with the same line, 0.099 ns after the write was handed over:

::

    ERROR at 6131.676 ns: QUEUE command cut by a fabric reset 0.099 ns after the write was handed over (write     taken): ENGINE_BUSY 0 but DROP_FABRIC 0

An early version of the phase handed the write over at the fabric edge itself. It had no cut that was not taken, and its
span check failed as a bench fault, which is why the write now starts one fabric period later.

The cost of the change is given in the table below. Times vary by about a third between repeats on the shared machine.

===========================================  ==========  ==========
Figure                                       Before      After
===========================================  ==========  ==========
simulated time of the 12 runs                443 us      651 us
make sim, 12 runs, wall time                 12.4 s      13.4 s
Verilator, 12 runs, CPU time                 5.1 s       5.4 s
===========================================  ==========  ==========

4 Fabric Resets Below the Minimum
=================================

A probe of the crossing alone (rns_axil_regs, rns_cmd_core and the four reset copies, with an engine that answers
cmd_done one cycle after cmd_valid, not kept) cut one QUEUE write with fabric pulses of 0.3 to 5.7 ns, at 452 positions
of 31 ps, five clock phases and both ratios. No withdrawal appeared from 5.0 ns up. The outcomes of all 67,800 pulses are
given in the table below, by the copies that asserted.

==================  ==========================================  ======  ============
Copies asserted     Outcome                                     Pulses  Withdrawn
==================  ==========================================  ======  ============
neither             executed                                    4,680   0
core copy only      dropped, DROP_FABRIC set, CMD_BUSY stuck    3,730   0
core copy only      executed, CMD_BUSY stuck                    955     0
core copy only      executed                                    2,975   0
fabric copy only    lost without a flag, write answered OKAY    1,435   1,435
fabric copy only    executed                                    2,195   0
both                dropped, DROP_FABRIC set                    34,325  5,320
both                executed                                    17,505  0
==================  ==========================================  ======  ============

Line 165 decides the final flag in 605 of the withdrawals, all with pulses of 0.9 to 1.8 ns at 2:1 and 0.9 to 2.5 ns at
1:1, where the request first reaches the core after its copy has ended. In the other withdrawals the branch of line 163
has set the flag already. When a second command follows as soon as the port reopens, line 165 also keeps DROP_FABRIC
set through its acceptance, which the mutant does not, for pulses up to 4.5 ns (2:1, one phase). Section 6.4 of the
specification states these cases.

5 Resets of Both Domains Close Together
========================================

near_resets showed a command lost without a flag although the two pins never overlap:

::

    fabric reset +1.043 ns, core reset -15 core periods from it: taken after the core reset, lost, write taken, STATUS 00 (wrong)
    ERROR at 37953.674 ns: drop flags against the reset rules with the core reset at -15 -14 -13 -12 -11 -10 core periods
    from the fabric reset

A QUEUE write held during a core reset is taken when the core reset ends and answered OKAY. A fabric reset that then
falls 10 to 15 core periods after the core pin fell (6 to 15 at 1:1) drops the command, and STATUS reads 0 with no
tile queued. Interface section 9.2 requires DROP_FABRIC for this. The cause is the term core_reset_near in holding, by
which rns_cmd_core treats resets of the two domains less than fifteen core cycles apart as one reset of both. Neither
document says so. The probe places the loss for fabric pins that fall 2.0 to 10.5 ns after the core pin rises at 2:1, and 2 to 16 ns
at 1:1. The specification now adopts the fifteen-cycle rule (section 6.2, and interface section 9.3), so that software treats
such a pair as a reset of both, and the RTL stays as it is.

6 Fabric Reset After a Core Reset
=================================

The check now follows the fifteen-cycle rule and runs as the last phase of each resets run, so the run list keeps its
twelve entries and the rule is tested at 2:1 (seeds 1 and 2) and at 1:1 (seed 3). Each cut pulses the core reset and
then the fabric reset, both at the minimum length and never low together, around a QUEUE write. The write is offered
during the core reset, so that it is taken as the reset ends, or handed over about 6, 10 or 14 core periods after the
core pin rises. The fabric pin then falls in each half core period over the next 12 core periods, 96 cuts in all.

From its own model of the two-flop copies, the testbench finds the core cycles, counted from the first one after the
core copy ends, in which the core holds the command while the fabric copy is asserted. A command taken before the fabric
copy asserts is held in that cycle only. A request that first reaches the core under the fabric copy is held until it
falls, three fabric edges after the fabric pin. A dropped command must leave both drop flags 0 if every such cycle lies
within cycles 0 to 13, and must set DROP_FABRIC if none lies before cycle 16. Cycles 14 and 15 may go either way,
which covers a clock edge that meets the request's edge. A command may always be executed instead, once, which the
tile queue's free places confirm. The phase fails as a bench fault unless it has drops on both sides of the window.

On the RTL as frozen all twelve runs pass in the simulator and in Verilator, and the model matched the RTL exactly at
the window's end: a command held last in cycle 14 was dropped without a flag, and one held in cycle 15 was flagged.
Both simulators gave the outcomes in the table below.

=====================  =========  ========  ===============  ===============  ===============  ==============
Run                    Not taken  Executed  No flag, within  No flag, at end  Flagged, at end  Flagged, after
=====================  =========  ========  ===============  ===============  ===============  ==============
resets, seed 1         8          20        28               2                12               26
resets, seed 2         8          16        28               2                16               26
resets, seed 3, 1:1    4          35        34               3                2                18
=====================  =========  ========  ===============  ===============  ===============  ==============

The phase adds about 30 us of simulated time to each resets run at 2:1 and 48 us at 1:1. In Verilator the three
resets runs now take 164, 164 and 268 us simulated and 1.2 to 2.3 s of CPU time each over two repeats, and the time
limit of the resets runs was raised from 200 to 250 us.

Two copies of rns_cmd_core outside the repository were broken on purpose. With holding lacking the !core_reset_near
term, the first errors of seeds 1 and 3 come from this phase:

::

    fabric reset 4.00 core periods after the core reset: write taken, held in cycles 6 to 9 after the core copy, STATUS 08,
      dropped, DROP_FABRIC, within the window
    ERROR at 134744.124 ns: QUEUE command held only up to 9 cycles after the core copy ended, within the window, flagged
      DROP_FABRIC

With the branch that sets drop_fabric_q on rst_fabric & holding removed, the resets runs fail earlier, at the waiting
QUEUE cut by a fabric reset (STATUS 10, expected 18).

7 What Was Not Checked
======================

* Synchronizer resolution. The argument, the proof and the bench take ideal two-flop stages. With 39 ps between the
  clearing edge and the pin's rise, a request stage that resolves one core edge late could let the core take a
  request after its copy ends at the minimum length. The flag is then set by line 163 already, and line 165 only keeps
  it through a command accepted within fifteen core cycles.
* The proof is bounded at 80 to 96 steps, reduces the fabric half to its request rule, and places the clocks at four
  exact ratios with phases in steps of one unit. The grade's own ratio was run once outside the repository, and the
  1,887:943 of the 1.06 GHz block not at all.
* The netlists and the mutation check were not run with the new phase. Sign-off runs both.
