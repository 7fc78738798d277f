=======================================
Weisshorn-RNS Design Review
=======================================

1 Findings
==========

The table below lists each fault found by reviewing the plan against its own cases, with the fix that was made and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - At L = 6 with the scaling multiply in slot 0, the scaled residue of coefficient n + 2 overwrites the exchange
       register while diagonal 5 of n + 1 still reads it. Holding it instead costs two cycles, and the latency becomes
       22 cycles against 21 (26 against 23 at L = 8).
     - high
     - The scaling multiply takes slot L - 5 (ahead of diagonal 0 at L = 4 and 5), the exchange register is rewritten
       at the end of its last read, M spans L + 3 cycles and R4 writes the result FIFO. Bank read to result write is
       L + 14 cycles.
     - RTL assertion on every coefficient's latency, testbench figure latency_cycles and its sign-off goal
     - passed: assertion held in all 12 runs, 20 cycles measured, goal met in the sign-off pass
   * - DR-2
     - One bank read serving coefficients 2n and 2n + 1 makes the odd one wait a period for its scaling slot, and it is
       written 27 cycles after its read against 21.
     - high
     - The pair word is read once for each coefficient, one read in L + 1 cycles, and load writes take the other cycles.
     - the latency assertion on both halves of every word, and a testbench run with loading during computation
     - passed: assertion held in all runs, with loading during computation in the workload and random runs
   * - DR-3
     - With result_ready low from the start of a tile, four reads reserve four FIFO entries but launch eight
       coefficients, so results five to eight are written into a full FIFO and lost.
     - medium
     - One bank read and one reserved entry per coefficient. The FIFO holds ceil((L + 15)/(L + 1)) + 1 entries.
     - testbench runs with result_ready low for longer than a tile and with random backpressure, every coefficient
       accounted for by the scoreboard
     - passed: backpressure runs, seeds 1 and 2
   * - DR-4
     - A core reset clears the commit acknowledge before the fabric side has seen it, so the commit runs twice. A fabric
       reset during a waiting commit writes the next commit's data under the old request. AXI4-Lite accepts a commit
       while the core is in reset.
     - high
     - Each reset is synchronized into both domains and clears both halves of every handshake. Drop flags are kept in
       the domain that was not reset. The AXI4-Lite readies are low while the core is in reset. The minimum reset is
       three cycles of the slower clock.
     - testbench runs with each reset alone in mid-traffic and in each cycle of a command handshake, both resets
       together, at the minimum length, from a random start state, and an access in the first cycle after each reset
     - passed: resets runs, seeds 1 to 3
   * - DR-5
     - With back-to-back tiles on different sets, the last coefficients of tile A still need A's correction word and
       k_p while tile B's first coefficient needs B's scaling word, so a single shadow copy corrupts A's last results.
       A commit to a queued tile's set passes a check made only against the running tile.
     - high
     - Two shadow copies, selected by a bit in each coefficient's tag. A set is busy from queueing until its tile's last
       coefficient leaves R4, and a commit to a busy set waits.
     - testbench run alternating sets on back-to-back tiles, with commits aimed at the running and the queued set
     - passed: commits runs and the workload run
   * - DR-6
     - A configuration register behind a clock gate enabled by its write strobe is never cleared by a synchronous reset.
       load_ready is still high at the first edge of reset, so the scratchpad counts a beat that the unpacker drops.
     - medium
     - The synchronized reset is ORed into every clock-gate enable and gates load_ready, result_valid and the AXI4-Lite
       ready and valid outputs directly.
     - four-state simulation with no control output unknown after reset, and a testbench assertion that no transfer
       completes while its domain is in reset
     - passed: four-state run and the in-reset assertions
   * - DR-7
     - At L = 8 with k from 947 to 1023 and every scaled residue at q_i - 1, the true count is 7 and the estimate 8,
       which wraps in a 3-bit field.
     - medium
     - alpha is ceil(log2(L + 1)) bits wide. The specification gives the exact range x < Q/2 and the result above it.
     - model and testbench cases with every scaled residue at q_i - 1 and at both edges of the exact range
     - passed: directed run and the model's self-check
   * - DR-8
     - Six 12 x 12 bit products summed with the offset take about 1,290 ps at the slow corner in LVT, and about
       1,040 ps in SLVT, against 943 ps.
     - high
     - The correction unit takes three stages: the products in each lane during X, the adder tree, and the final
       carry with the broadcast. alpha is needed at R1, at least L + 2 cycles after X.
     - slow-corner timing of the placed trial netlist, in its run record
     - passed: +55.2 ps placed (trial record), +70.4 ps routed
   * - DR-9
     - About 90 mW over 225 x 140 um is 2.9 W/mm2. With one source point per bump at a 50 um pitch, the static drop
       comes to about 5% against 3%.
     - high
     - M9 straps under each 16 um pad, each pad given to sign-off as several source points, the grid sized from an
       early power estimate and idle lanes clock gated.
     - the IR check of sign-off, with the power and drop figures in the record of the first full run
     - passed: 1.92% drop in the sign-off pass (estimate)
   * - DR-10
     - At L = 6, slots at fixed eighths of the south edge put all lane logic into the west three quarters, which
       starts at 62% cell density instead of 46% and exceeds 70% after repair.
     - medium
     - Slots 0 to L - 1 share the south edge equally, and unused slots are packed at the east end.
     - the floorplan check in CI (pin sides and order) and the density map of the trial placement
     - passed: floorplan check in CI, density map runs/placed.png
   * - DR-11
     - The plan's own figures give 50,800 synthesized cells at L = 8, which matches 51,000 but comes to about 60,000
       placed cells and nine macros.
     - medium
     - L is chosen by the placed cell count of a trial placement.
     - the trial run record, with synthesized and placed counts for each L tried
     - passed: runs/trial_lanes.rst
   * - DR-12
     - A tile queued after a commit that waits on a busy set ran with the old constants, and a STAGE write could change
       the staging register under the waiting commit.
     - high
     - Commands execute in the order of their AXI4-Lite writes, and STAGE, COMMIT and QUEUE writes are held while a
       command is busy.
     - testbench run with a commit to a busy set followed at once by STAGE writes and a QUEUE on that set
     - passed: commits runs
   * - DR-13
     - A reset copy asserted asynchronously could drop an AXI4-Lite ready or valid in mid-cycle and hang the port, or
       clear one half of a handshake at an edge the other half never sees.
     - high
     - Every reset copy is a two-flop synchronizer of the pin, so assertion is synchronized as well as release.
     - testbench runs with each reset asserted in each cycle of an AXI4-Lite transfer and of a command handshake
     - passed: resets runs and the sign-off crossings check
   * - DR-14
     - rst_fabric_n alone left queued and loaded tiles undefined, so the tile data and the queued sets could lose step.
     - medium
     - A fabric reset leaves the core domain untouched. Queued tiles and full or partly loaded buffers survive and pair
       in order with later QUEUE writes.
     - testbench run with a fabric reset between QUEUE writes while tiles are loaded and partly loaded
     - passed: resets runs
   * - DR-15
     - With test_mode passing each reset pin around its synchronizers, synthesis merged the bypass into the logic, and
       in func mode the raw rst_core_n still reached 555 clock-gate enables and memory pins past the copies (sign-off
       crossings check on the placed netlist).
     - medium
     - test_mode now holds every reset copy deasserted, so a reset pin reaches only its two synchronizers in any mode.
     - sign-off crossings check, and the test-mode case of the resets runs
     - passed: crossings 7 of 7 in the sign-off pass
   * - DR-16
     - A QUEUE written while the core was in reset is taken as the core copy ends, and a fabric reset 10 to 15 core
       periods after the core pin fell drops it with both drop flags 0, although the pins never overlap. The RTL
       counts such a pair as one reset of both, and the specification did not say so.
     - low
     - The core half of the crossing charges such a drop to the fabric reset. A fabric reset after a core reset has
       ended sets DROP_FABRIC for every command that it drops before execution (specification, section 6.2).
     - the cuts after a core reset at the end of each resets run, with the fabric copy swept over the first fifteen
       core cycles after the core copy, at the ratios of both grades and at 1:1
     - passed: resets runs, 138 cuts each. The same runs fail on the core half of release 1.7.

One further point was not a fault. The plan first called for a final subtraction of 0, q or 2q after the Montgomery
steps, but the result of the two steps is below 1.5 q (specification, section 3.2), so 0 or q is enough.

2 Speed Grade and Capture Mode
==============================

The 1.25 GHz grade, the capture mode, the clock-path transition target, the port-register bound and the scan port
clocks changed the clock plan, and the plan was reviewed again against its own cases. The findings are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-17
     - Capture times the paths between the domains as synchronous, but the plan bounded only the skew within each tree.
       A crossing with 30 ps of data delay and a core tree 80 ps later than the fabric tree would miss hold by about
       65 ps at FF.
     - medium
     - Section 7.1 states that these paths are timed and hold-repaired in the capture mode at both corners. The fabric
       tree's delay buffers bring its mean arrival to the core's, and the func mode's one-period bound on the same
       paths is timed with the hold buffers in place.
     - sign-off hold in the capture mode at SS, TT and FF, and the maximum delays of the func mode, in both grades
     - passed in both grades: capture hold +12.1 ps at FF
   * - DR-18
     - scan_en is held constant in every mode, so no mode times it, although it changes between the last shift pulse
       and the capture pulse.
     - medium
     - The tester changes scan_en only in a period without a clock pulse (section 7.1). Its arrival at every scan and
       test enable is measured.
     - ``make report-scan-enable`` on the final layout of each grade
     - latest 1.40 ns at SS, earliest 78 ps at FF (1.25 GHz grade), inside the 10 ns period
   * - DR-19
     - The plan gave the tester only the period and the budgets: no pulse position, input window, shift count, reset
       levels, or rule for leaving test.
     - medium
     - Section 7.1 has a table of the tester's protocol, including the reset of both domains after test_mode falls.
     - the scan shift simulation of each grade's final netlist (1,126-cycle chain 7)
     - passed in both grades
   * - DR-20
     - Section 6.3 defined T_f as the faster period but used 3 T_f for three fabric periods. Read as defined, the bound
       is 2.4 ns in the 1.25 GHz grade against the true 5.661 ns, and a testbench built from section 6.4 would expect
       the wrong outcome for a 4 ns pulse.
     - medium
     - The second bound is written with T_fab and the first stage's setup time t_su, in sections 6.3 and 6.4.
     - resets runs at the minimum length, at 2:1 and 1:1, in both grades' bench runs
     - passed in both grades
   * - DR-21
     - The 30 ns minimum at the tester's clock left no margin for the first stage's setup window, and was stated for
       the shift mode, in which test_mode holds every reset copy deasserted.
     - medium
     - The minimum at the tester's clock is 31 ns with test_mode at 0. Both test modes are stated as leaving the reset
       pins without effect.
     - resets run at 1:1 with both clocks at 1,887 ps, which has the same ratio. No run applies 10 ns clocks.
     - passed at 1:1; the 10 ns case is not simulated
   * - DR-22
     - The grid was sized from a power estimate at 1.06 GHz. The logic's power grows with the core clock, and so does
       the drop.
     - medium
     - Each grade's drop is judged at its own workload power with the bench at its own core period.
     - sign-off power and IR drop of each grade
     - passed: 2.13% at 84.4 mW in the grade, 1.93% at 75.0 mW in the block (estimates)
   * - DR-23
     - The interface description listed only the 943 ps clock and the func and shift modes.
     - low
     - Its port table and mode paragraph give both grades and the capture mode.
     - reading
     - fixed
   * - DR-24
     - Section 6.3 gave the spare of the first reset bound only at 943 ps.
     - low
     - It gives 800 ps for the 1.25 GHz grade too.
     - reading
     - fixed
   * - DR-25
     - The plan gave no utilization figure for the 1.25 GHz grade on the common outline.
     - low
     - The floorplan check holds the placed utilization of both grades to the same ceiling of 60%.
     - the floorplan check of each grade in CI
     - passed in both grades
   * - DR-26
     - RESULT_STALL: a fabric reset returns the clear toggle to 0, and with the edge masked only while the core copy of
       the reset is asserted, the toggle's fall reached the core in the copy's last cycle and cleared the flag once the
       mask was gone: 4 of 32 reset phases at 943 ps, 8 of 32 at 800 ps, 20 of 32 at 1,887 ps.
     - medium
     - The edge register clear_last is held at 0 while the core copy is asserted.
     - the resets runs' sweep of 32 phases at each grade's period and at 1,887 ps, and a mutant of the unfixed line
     - passed: flag kept in every phase; the unfixed line fails three runs
   * - DR-27
     - With the routed layouts' path delays (toggle 213 ps, fabric reset pin 137 ps to the fabric copy and 218 ps to
       the core copy at SS in the block), a fabric reset of 5.7 ns still cleared RESULT_STALL in 109 of 50,000 random
       trials at SS and 22 of 100,000 at FF in the block, and 154 and 27 in the grade. The bench and the bounded proof
       have no path delays and cannot show it.
     - medium
     - The minimum reset length is three cycles of the slower clock and one of the faster: 6.7 ns in func, 41 ns at
       the tester's clock (specification, section 6.3). The bench resets at 6.7 ns, and its RESULT_STALL sweep keeps
       5.7 ns, the bound without delays, to reach the copy's last cycle.
     - the delay harness (make check-reset-delays) with each layout's delays: 0 of 50,000 (SS) and 0 of 100,000 (FF)
       trials cleared the flag at 6.7 ns in both grades and the compact derivative; the testbench of both grades
     - passed
   * - DR-28
     - The command request has the same margin: request to the core's first stage 163 ps plus 38 ps setup at SS, a
       difference of 120 ps (block) and 183 ps (grade) against the 39 ps that the old minimum left, so a fabric reset
       of 5.7 ns could give the third case of specification section 6.4 (DROP_FABRIC set and not cleared by the next
       command).
     - medium
     - The same minimum of 6.7 ns, which leaves a cycle of the faster clock for these delays.
     - the delay harness (make check-reset-delays): the core took a request and saw it withdrawn at 5.7 ns (80 and 257
       of 50,000 trials at SS, block and grade) and never at 6.7 ns
     - fixed by the minimum
   * - DR-29
     - The specification and integration notes said that only the eight reset-copy flops are off the scan chains. The
       spare flops and the seven that RESULT_STALL takes are off them too, and r_data_q[5] loads one of those in
       capture, unknown to a pattern.
     - medium
     - Specification 7.1 and integration notes 5.2 list them and tell pattern generation to treat the seven as
       non-scan registers; RESULT_STALL has no scan coverage.
     - the scan check, which counts the spare flops apart (110, of which 7 taken)
     - fixed
   * - DR-30
     - The interface gave the clear's cycle and lag without the toggle's path delay, up to 238 ps at SS in the block.
     - low
     - The interface gives t_path and the edge it can move, and writes the bound as 3 T_core + t_path.
     - static timing of both layouts: the fourth fabric edge holds with about 470 ps (block) and 980 ps (grade) to spare
     - fixed
   * - DR-31
     - The set lag of a STATUS read lacked the case of a clear or core reset acting between the stall and the read.
     - low
     - The interface states it.
     - reading
     - fixed
   * - DR-32
     - Specification 8.4 gave the first base's spare clusters (65 clusters, blocked sites moved to the nearest point).
     - low
     - It gives the final base's rule and figures.
     - reading
     - fixed
   * - DR-33
     - A comment of the change's script said that its routes stay on M2 to M4.
     - low
     - The comment says that the change uses M1 to M7, as the specification does.
     - reading
     - fixed

3 Compact Derivative
====================

The compact derivative's floorplan (specification, section 14) changes the architecture, so its plan was reviewed
again against its own cases: channel widths against the bank pins, the crossbar's wiring at the new width, the grid and
drop at the higher density, the bank clock plan and the spares' reach. The findings are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-34
     - Compact derivative (specification, section 14): with the block's 4 um halos the bank row needs 191.6 um of the
       188.8 um width, since a pin edge beside a back edge keeps two halos (8 um) against a 6 um channel.
     - high
     - Halos of 3 um in the derivative; every gap is then its channels, 183.6 um in all.
     - the floorplan check of the derivative (bank row, order, orientations, pin edges in their columns)
     - passed
   * - DR-35
     - The plan gave no layer to the bank clock wires. A BUFx12f below the halo drives 47 um up the pin edge to the
       clock pin (25 fF) at the top of the bank: about 71 ps on M5 and 116 ps on M3 at SS, over the 70 ps target.
     - high
     - None in the plan: the router takes the clock nets on M4 to M7, and the first repeater of the branch stands at
       the pin and each leg's first at the hub, so no repeater drives a stub.
     - the clock slew check on the derivative's final layout, every clock pin at every corner in func, shift and
       capture
     - passed: 63.4 ps at worst (a register), the bank branch 58.7 ps at worst
   * - DR-36
     - An aim of 60 ps ahead at SS leaves 10 to 25 ps at FF after OCV, since the branch is mostly wire and the register
       tree mostly cells. Hold at the bank inputs (55 ps with the derate and 10 ps of uncertainty) then needs two or
       three buffers on most of the 708 bank inputs. A branch from the root buffer's net can also be too late for its
       aim, and trims only add delay.
     - medium
     - The branch is tapped at the clock pin ahead of the root buffer and aimed 45 ps ahead of the registers' mean at FF.
     - the clock tree step's report of each bank's arrival at SS and FF, and the hold buffers by origin
     - passed: hold buffers at bank inputs 1,169 with the SS aim, 19 with the FF aim; all hold buffers 3,972 and 3,069
   * - DR-37
     - With 6 VSS bumps on the smaller die and the block's M8 and M9 straps, a sheet estimate of the mesh gives 19.0 mV
       of VSS drop at 75 mW against the 3% limit of 18.9 mV, at the corner farthest from a bump.
     - high
     - None, since sign-off's analysis of the grid with the pads' footprints shows margin; denser M8 and M9 straps or
       bump arrays shifted to 12 VDD and 8 VSS are the fixes if a later layout needs them.
     - sign-off's static drop analysis of the derivative
     - passed: VDD 1.51%, VSS 2.00% (14.0 mV) at 74.8 mW in the record run
   * - DR-38
     - On the 17 um spare grid, three sites fall in the channel between bank 2 and the constant bank, where the rows stop
       short, and their clusters are legalized onto the one at the channel's mouth.
     - low
     - A site of the derivative must lie on a row (spare_need_row), and is dropped otherwise.
     - the spare check of the derivative (reach, mix, share)
     - passed: 55 clusters, 1.1% of the cell area, every register within 15 um
   * - DR-39
     - The plan said that every channel keeps half its vertical tracks free; the shared channel uses 51%. The crossbar's
       count left out the products into the correction unit, about 340 nets at the centre cut against 170.
     - low
     - Specification sections 14.3 and 14.4 give the corrected counts and the tracks over the banks.
     - global route of the derivative
     - passed: no overflow
   * - DR-40
     - The south pin pitch of 0.44 um is off the M5 track grid, and the bank origins put each M4 pin 12 nm off a track.
     - low
     - None: pins are placed on the nearest track, and the bank origins are the block's since release 1.0.
     - the floorplan check (pin order, equal slot shares) and the router's DRC on the final layout
     - passed: 0 violations
   * - DR-41
     - Specification section 7.1 gives RESULT_STALL's seven flops as off the chains, which is wrong for the derivative.
     - low
     - Section 14.7 gives the derivative's chains.
     - the scan shift check of the derivative
     - passed: 9,008 flops on 8 chains of 1,126

4 Bank Clock Gates
==================

The bank clock gates of the compact derivative (specification, section 14.9) change its RTL and its bank clock
branch, so the change was reviewed against the requirements and the specification before its record layout: test
modes, enable timing, hold, reset, crossings, equivalence and the assertion that stands for the gates in simulation.
The review worked each case on the patched sources, the flow scripts and a routed layout of the series. It found no
fault in the design; its findings are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-42
     - Section 14.9 asked the select to be stable from the falling edge to the rising one. On the routed layout the
       worst select path arrives at 745.9 ps at SS, about 180 ps after the gate's clock falls, which the gate's latch
       allows.
     - low
     - The section now asks the select to settle one setup time of the gate ahead of the rising edge.
     - sign-off's gating checks in every mode and corner
     - passed
   * - DR-43
     - Section 6.1 gave the reset as ORed into every clock-gate enable, while the bank gates take the select alone,
       which section 14.9's reset row relies on.
     - low
     - Section 6.1 now limits the rule to the gates of registers and names the bank gates.
     - the bench's reset runs with the bank assertion, and the four-state reset run
     - passed
   * - DR-44
     - Section 7.1 gives scan_en 9,089 pins, the block's count. The derivative has 9,008 scan flops and 95 gates.
     - low
     - Section 14.7 gives 9,103 pins for the derivative.
     - sign-off's scan_enable mode
     - passed
   * - DR-45
     - The assertion in each bank wrapper cannot see a gate held open through its test enable (for example the
       lane's connection tied high): every edge then comes with the test enable high.
     - low
     - From release 1.5 the lane and the engine check their banks' clocks against their own scan_en (specification,
       section 15.2), and sign-off plants the lane's connection tied high.
     - sign-off's fault bank_gate_test_open in both grades' configurations
     - passed: the bench fails on it in both grades
   * - DR-46
     - The tree step takes a bank's gate off the tree only where the gate drives the bank directly. A buffer between
       them would leave that bank ungated in the branch, with only the count in the log to show it.
     - low
     - The tree step stops when it finds gates ahead of some banks and not of all.
     - the tree step's log of every layout: 7 of 7 banks
     - fixed
   * - DR-47
     - The project's own layout checks in the review's folder dated from before the gated layout.
     - low
     - They run after every layout in `make signoff`.
     - the own checks of the derivative's release run
     - passed

5 Gated Grades
==============

The changes of release 1.5 (specification, section 15) were read against the requirements and the specification before
the first layout of either grade: the stage clock gates and their enables, the assertions, the RESULT_STALL and bank
gate patches that both grades now take, and the flow changes that every layout takes. The review worked each stage's
load and read ages at L = 6 through back-to-back coefficients, gaps, backpressure and the last coefficient of a tile,
simulated the bench on the patched sources and planted the mutants below. It found no function fault; its findings are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-48
     - The grade's worst path at 800 ps (u_p_digits to u_result_reduce in each lane, +32.6 ps at release 1.1's
       sign-off) now runs between two gates, result stages 2 and 3, whose own delays and derate count against it. In
       the derivative's trial with these gates the worst paths had about 43 ps of skew between such gates, more than
       the +32.6 ps.
     - medium
     - None in the RTL until a layout shows a miss. Each grade is judged with the gates in.
     - sign-off's setup of the 1.25 GHz grade at SS, func_1250
     - passed: +32.8 ps in the record run, +44.5 ps in the block
   * - DR-49
     - The correction unit's own gate, whose enable the patch narrowed to ages 8 and 9, has no assertion: held open,
       it passes all twelve runs, because the sum is read only at age 9.
     - low
     - An assertion on the unit's clock, and a planted fault unit_gate_open in both configurations.
     - sign-off's faults check
     - passed: 8 of 8 faults in both grades
   * - DR-50
     - The correction unit's scan_en tied high at the engine opens both of its gates, and the unit's own checks see
       scan_en high at every edge, so no run fails.
     - low
     - The engine checks the unit's two clocks against its own scan_en, and sign-off plants correction_test_open.
     - sign-off's faults check
     - passed: 8 of 8 faults in both grades
   * - DR-51
     - The documents do not describe the stage gates: the power goals cite sections that do not exist, section 7.2
       lists the gated groups without them, and section 7.1 gives the block's scan_en pin count.
     - low
     - Section 15 of the specification, and sections 7.1 and 7.2 point to it.
     - reading of the specification; sign-off's scan_enable mode gives the pin count
     - fixed

6 One RTL, Lane Order and Bank Clock Spine
==========================================

The changes of release 1.6 (specification, section 16) were read against the requirements and the specification before
the first layout of the release: the fold of the three patches into rtl/ and tb/, the lane regions of the first
placement and the bank clock spine. The review compared rtl/ and tb/ with ccd7e31's patched sources, applied the eight
fault patches to the new rtl/, replayed the lane membership search on release 1.5's netlist and placement, and read
the flow changes for commands outside OpenROAD's. It found no function fault. Its findings are given in the table
below, with the runs that settled them (runs/release_1_6.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-52
     - The fold check compared rtl/ alone and recorded nothing, so a difference in tb/ or in one grade's netlist would
       pass unseen.
     - medium
     - ``make check-fold`` compares rtl/ and tb/ with ccd7e31's patched sources and proves the synthesized netlist;
       both grades' netlists and the block's final DEF are compared with release 1.5's records by checksum.
     - ``make check-fold``, ``GRADE=1250``; runs/release_1_6.rst, section 1
     - passed: rtl/ and tb/ equal, EQUIVALENT in both grades; the block's netlist and final DEF equal release 1.5's
   * - DR-53
     - The tools notes, the README, the integration notes and the specification still described the patch step and
       ``make sources``, and the power goals cited a section that did not exist.
     - medium
     - Every document describes rtl/ as the product's RTL; the goals cite section 16.
     - ``git grep`` for the patch step outside runs/ and the history sections
     - fixed
   * - DR-54
     - CI's second function step runs the same testbench as sign-off's bench check.
     - low
     - Kept: the simulator runs it in four states, sign-off's bench in two, so an X that only four states carry is
       seen in CI.
     - ``make ci-sim``
     - kept, with its reason in tools/README.rst
   * - DR-55
     - Fences per lane were tried in release 1.4 and lost 7.5 ps of routed setup with 919 hold buffers at the port
       registers, and the specification says placement is not fenced. A fence through the whole placement would repeat
       that.
     - high
     - The regions serve only a first placement by wire length. They are dropped before the timing-driven placement,
       which starts from those places with every cell free; the specification's sections 8.3 and 14.4 say so.
     - both grades' sign-off runs, hold buffers by origin
     - bars met: hold buffers 2,779 and 2,330 (bars 2,840 and 3,270), 698 and 757 at the port registers (release 1.5:
       768 and 945); setup +51.3 and +25.7 ps, the grade's 7.1 ps below release 1.5's
   * - DR-56
     - Equal sixths of the core put bank 2's pin edge and slot 5 outside their lanes' columns, against the band that
       the floorplan check accepts.
     - medium
     - Each region is centred between the middle of its lane's bank and of its slot, and ends halfway to the next.
     - the flow's log of the regions; ``check_floorplan.py --lane-order``
     - fixed
   * - DR-57
     - The membership search ran across the 7-pin exchange nets and claimed logic of the packer and the constant bank
       for the lanes.
     - medium
     - Nets of more than six pins carry no membership, and a made-up cell beside a named cell of another unit stays
       free. The counts by step go to the log.
     - the flow's log of global placement
     - fixed
   * - DR-58
     - Nothing showed that the placer keeps the regions, that the second placement is timing driven, or that the order
       holds against a different start; a region left in the layout would fence the repairs.
     - high
     - The flow stops if a lane cell lies outside its region after the first placement, or if the medians are out of
       order after the second. The floorplan check fails on a region or group left in the layout, and is seen to fail
       on one. The order is judged at two more densities.
     - the flow's log; ``make check-bad``; runs/release_1_6.rst, section 2
     - passed: no cell outside its region in any run, order held at densities 0.58 and 0.66 in both grades, the check failed on a left region
   * - DR-59
     - A wide routing rule on the branch was seen tapered to the default width by the router in release 1.4, while the
       leads are set on global routes that assume the rule.
     - high
     - Tried again, and the routed layout showed every segment tapered; the routed round then took 863 hold buffers.
       The rule is not used.
     - routed DEF of the trial; runs/release_1_6.rst, section 3
     - confirmed, rule dropped
   * - DR-60
     - With the latest bank 1 ps ahead of its aim at global route, the count of root delays rests on one layout.
     - medium
     - Without the wide rule the global routes agree with sign-off for the branch; each bank's lead is reported at
       global route and at sign-off for both grades.
     - ``make report-bank-leads``
     - open: at sign-off one bank of each grade stands 0.2 ps (block, lane 5) and 0.9 ps (grade, lane 2) behind its aim at FF, 4.3 and 1.8 ps ahead at global route
   * - DR-61
     - Fewer root delays change the insertion delay, the fabric tree's delay and the clock port's load, so the timing
       models and the integration notes change.
     - medium
     - The timing models are committed again from the release layouts, and the integration notes give the new
       insertion delays.
     - sign-off's rebuilt check
     - passed: models committed again from the record layouts; rebuilt passes in both grades
   * - DR-62
     - The bank gates now stand below their banks, not at one hub, so the specification's enable-timing rule and the
       release 1.5 margins no longer hold.
     - medium
     - The specification's sections 14.9 and 15.3 describe the spine; the enable margins are measured again.
     - ``make report-gate-enables``
     - passed: bank gates +112.5 ps (block) and +59.6 ps (grade) setup at SS, hold at FF at least +202.4 ps
   * - DR-63
     - The bank gates are swapped to ICGx4 in the tree step, after CI's equivalence of the placed netlist.
     - low
     - None; sign-off's equivalence reads the final netlist.
     - sign-off's equiv check in both grades
     - passed: equiv and rtl checks of both grades' record runs
   * - DR-64
     - Fed from the west pin, the spine makes the western banks early, and each needs a stack of trims.
     - low
     - None; the trims stop at the aim, and an early bank costs only setup at its inputs.
     - the tree step's log, ``make report-bank-leads``
     - one or two trims on the constant bank and the western banks, none on the eastern; no bank behind its aim at
       global route

7 Compact Derivative on One RTL
===============================

The changes of release 1.7 (specification, sections 14 and 17) were read against the requirements and the
specification before the derivative's first layout: the derivative's settings on the current flow, its sign-off
configuration and the views it keeps. The review worked the bank row, the channels, the lane regions, the spine and
the bank buffers through the derivative's outline, and ran one global placement of the block's netlist with the
derivative's regions. A second reading covered the changes that the first layouts led to: the crossbar trunk's density
cap, the repair margin and variant settings of the grade's trials, and the removal of repair buffers from scan hops.
Neither found a function fault. The findings are given in the table below, with the runs that settled them
(runs/release_1_7.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-65
     - The settings keep release 1.4's halos, channels, grid and router adjustments, so the global-route overflow of
       release 1.4's trial with the stage gates stays. The review put it at the constant bank's read pins, where M6 is
       the only horizontal layer over the bank.
     - high
     - A global route of the unchanged settings put the overflow in the crossbar's trunk below the constant bank, not
       at its pins. The timing-driven placement caps the cell density there (specification, section 14.4).
     - the flow's global-route gate; runs/release_1_7.rst, section 1
     - fixed: overflow 0 (was 1), setup at global route +52.3 ps (was +32.2 ps)
   * - DR-66
     - A wider constant-bank channel, release 1.3's cure, would move the constant bank more than the 5 um that the
       floorplan check allows from the lanes' centre (4.4 um used).
     - medium
     - None needed: the overflow lay elsewhere, and the channels keep release 1.4's widths.
     - ``make check-floorplan LAYOUT=compact``
     - passed
   * - DR-67
     - At the derivative's density the narrow lane regions (lanes 0, 1 and 4) hold their cells at 0.83 to 0.93, above
       the placement density of 0.74, and the flow does not stop on it.
     - medium
     - None: the regions serve only the first placement by wire length, where the placer raises the regions' target;
       the timing-driven placement spreads every cell at 0.74, and the medians are checked.
     - the flow's log of global placement; ``--lane-order`` in the derivative's own checks and CI
     - passed: medians in lane order, between bank and slot
   * - DR-68
     - The sign-off configuration names timing models that the tree does not hold, and release 1.4's would not match
       the new RTL.
     - medium
     - The timing models and the spare map are built from the derivative's record layout and committed.
     - sign-off's rebuilt check
     - passed: 4 of 4 in the record run
   * - DR-69
     - CI places neither the derivative nor its settings file.
     - medium
     - CI places the derivative with its floorplan, SLVT, spare and bad-input checks and early sign-off.
     - ``make ci``
     - passed: all three layouts placed and checked, CI in 763 s
   * - DR-70
     - The power goal of 50.9 mW and the hold-buffer bar of 3,190 stand in no document, and the goal's comment cites a
       section that gives 60.0 mW.
     - low
     - The specification's section 14 gives both with their sources.
     - the record run's goals; ``make report-cells LAYOUT=compact``
     - fixed
   * - DR-71
     - The derivative's bank gates change from ICGx8DC at the hub to ICGx4 on the spines without a note, and the
       specification still describes the hub, the legs and the gate cell of release 1.4.
     - low
     - The specification's sections 14.5 and 14.9 describe the spines and the gate cell.
     - sign-off's equiv and clocks checks
     - fixed in the documents
   * - DR-72
     - Lane 3's bank buffer is placed 1.2 um into the constant bank's halo, so legalization moves it.
     - low
     - None: the move stays within the channel's rows, and each bank's lead is measured after it.
     - ``make report-bank-leads LAYOUT=compact``
     - moved 1.3 um east; lane 3's lead 43.2 ps at FF, 1.8 ps behind the aim, hold met
   * - DR-73
     - A settings file for the 1.25 GHz grade would change its layout, timing models and record before its trial met
       the grade's bars.
     - medium
     - The grade's trials were not kept, and the grade has no settings file of its own.
     - rebuild of both grades, final DEFs compared with release 1.6's
     - passed: netlists, final DEFs and timing models equal release 1.6's byte for byte
   * - DR-74
     - A FLOW_VARIANT set in the shell reaches the grades' stages, whose stamps do not hash it.
     - low
     - The Makefile clears FLOW_VARIANT for the grades.
     - ``make -n`` with FLOW_VARIANT set in the shell
     - fixed
   * - DR-75
     - The trunk setting was described as a share held back, while the placer reads it as the band's highest
       density, and the band was said to lie below the lane regions instead of inside their top.
     - low
     - The setting, its comment and the log line describe a density cap inside the regions' top.
     - the flow's log against the band's density in the placed DEF
     - fixed: 25% cap, density 0.17 in the band
   * - DR-76
     - The cap during the first placement, inside the regions of lanes 2 to 4, pushes lane 4's region to 0.95.
     - low
     - The cap acts in the timing-driven placement only.
     - the flow's log of global placement
     - fixed: overflow 0 and setup +52.3 ps at global route
   * - DR-77
     - No document covers the trunk cap or the grade's trials.
     - low
     - The specification's sections 8.3, 14.4 and 17 and the run record describe them.
     - this review's reading of the documents
     - fixed

8 Command Crossing of Release 1.8
=================================

The mended drop attribution of release 1.8 (specification, section 6.2) was run against every bench of the command
crossing after the layouts of the release had been signed off: the testbench, the bounded proofs, the reset delay
harness on each layout and the unit benches of tests/unit. The finding is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Action
     - Test or run
     - Result
   * - DR-78
     - The unit benches' synchronizer model lets every input that changed since the last edge resolve one cycle late.
       With it, both pins low together at the minimum length can leave DROP_FABRIC at 1: a request raised before the
       resets and not yet taken is still seen in the core after the core copy of rst_core_n ends, while the core copy
       of rst_fabric_n is asserted, and counts as a held command. The fifteen-cycle gate of release 1.7 hid the case.
       With path delays inside the extra cycle of the minimum (section 6.3), the request has fallen in the core
       before the core copy ends, so the case needs a late resolution of a change made long before the edge.
     - low
     - Open. Clearing the request's seen-low flag with the core copy of rst_core_n passes every unit bench, the
       testbench and the bounded proof. Its trial layouts of the grade and the derivative completed, and the block's
       stopped at the global-route gate on an overflow of 1 in the crossbar's trunk, so it is not in release 1.8
       (runs/release_1_8.rst, section 4).
     - tests/unit/run.sh: crossing_jitter_1 to 3
     - fail: 14, 12 and 9 of about 70,300 checks
