=======================================
Weisshorn-RNS Integration Notes
=======================================

1 Block
=======

Weisshorn-RNS is the base-extension engine of the key-switching cluster, which places 16 of them. Each is one flat
ASAP7 block, ``weisshorn_rns``, of 220.806 x 139.590 um. It holds seven memories (six 256 x 64 data banks and one
64 x 256 constant bank) and has two asynchronous clocks, the 256-bit load and result streams on its south edge and an
AXI4-Lite port on its west edge. Its function, ports and registers are given in the specification and the interface
description. The block is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and for hold also at the fast
corner. The figures in these notes are those of the signed-off layout of commit 7466c79, which release 1.0 builds
unchanged.

1.1 Hand-off Views
------------------

``make`` builds the views from a clean checkout into build/flow/, the GDS into final/ and the others into views/. The
pin order, the abstract and both timing models are also committed under views/, and sign-off compares each rebuild with
them. The abstract and the pin order must be equal, and the Liberty figures must agree within 1%. The views and the
checks they have passed are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - View
     - File in build/flow/
     - Committed
     - Checked by
   * - GDS
     - final/weisshorn_rns.gds
     - no
     - Sign-off DRC and LVS (section 6). Its wires, vias, pins, cells and 650 port labels match the final database.
   * - Abstract
     - views/weisshorn_rns.lef
     - yes
     - Sign-off's rebuild comparison: equal to the committed file.
   * - Timing model, SS
     - views/weisshorn_rns_slow.lib
     - yes
     - Sign-off's rebuild comparison: no entry differs from the committed file.
   * - Timing model, FF
     - views/weisshorn_rns_fast.lib
     - yes
     - Sign-off's rebuild comparison: no entry differs from the committed file.
   * - Netlist
     - views/weisshorn_rns.v
     - no
     - Written from the final database, which sign-off proved equivalent to the synthesized netlist and simulated with
       all 12 testbench runs. The scan shift simulation ran on the same netlist (section 5.2).
   * - Parasitics
     - views/weisshorn_rns_slow.spef, views/weisshorn_rns_fast.spef
     - no
     - Extracted by the flow. They are not compared with the extraction that sign-off makes for itself.
   * - Constraints
     - views/weisshorn_rns_MODE_CORNER.sdc, for func and shift at slow and fast
     - no
     - ``make check-sdc``: each file, read alone on the netlist and SPEF, gives the worst setup and hold slack and the
       slack of all 1,300 port checks within 0.001 ps of the mode's own constraints on the final database.
   * - Pin order
     - views/weisshorn_rns.pin_order
     - yes
     - The floorplan check in CI holds the placed pins to the rule of section 2.2. Sign-off's rebuild comparison:
       equal to the committed file.
   * - Crossbar report
     - views/weisshorn_rns_crossbar.rpt
     - no
     - Written by the project's crossbar check (``make check-crossbar``).

The GDS holds the two memories (fakeram_256x64 and fakeram7_64x256) as empty cells of those names, because the kit
has no layout for them. The chip's GDS merge must supply them. final/ also holds the DEF and a netlist with supply pins
(weisshorn_rns_power.v).

The timing models are written in the func mode, one corner at a time, from the func constraints without their input
drivers, so the parent applies its own. scan_en and test_mode carry no arcs. The area in the models (14,633 um2) is
not the area of the outline, which the abstract gives. Both SPEF files come from the kit's single set of RC rules, and
their parasitics differ only in rounding.

The worst arcs of each model are given in the table below beside the flat design's worst slack for the same ports,
both in the func mode (``make report-model-arcs``). Arcs are read at 0 ps slew, with the outputs at the loads of
section 3.2. Input rows give the largest setup or hold constraint to the clock pin, and output rows the latest (setup
row) or earliest (hold row) delay from it. All of them rest on the typical-only memory views and are estimates.

=============  =====  ==========  ========  =========  ========  =========
Ports          Check  Clock       SS arc    SS slack   FF arc    FF slack
=============  =====  ==========  ========  =========  ========  =========
stream in      setup  clk_core    201.3 ps  +72.4 ps   93.6 ps   +282.0 ps
stream in      hold   clk_core    165.4 ps  +47.6 ps   109.4 ps  +18.0 ps
stream out     setup  clk_core    481.5 ps  +259.9 ps  285.9 ps  +379.3 ps
stream out     hold   clk_core    325.3 ps  +50.7 ps   191.8 ps  +19.1 ps
AXI4-Lite in   setup  clk_fabric  373.8 ps  +297.3 ps  179.7 ps  +588.2 ps
AXI4-Lite in   hold   clk_fabric  152.1 ps  +46.8 ps   102.7 ps  +16.0 ps
AXI4-Lite out  setup  clk_fabric  544.1 ps  +568.2 ps  308.4 ps  +732.8 ps
AXI4-Lite out  hold   clk_fabric  339.7 ps  +91.4 ps   197.3 ps  +45.7 ps
=============  =====  ==========  ========  =========  ========  =========

An input arc is a constraint at the block's clock pin, so the flat slack is roughly the period less the uncertainty,
the budget, the mean clock arrival and the arc. The rest of the difference is the input driver, which the model leaves
out. The input arcs carry the 5% derate of the block's constraints. The clock-to-output arcs do not: they are 24 to
27 ps shorter (latest) and about 16 ps longer (earliest) than the derated flat timing, so the parent must apply its
own 5% cell-delay derate to the block's delay arcs, and not to its checks. The models also leave out the exceptions
that end on an inner pin (the crossings' maximum delays and hold false paths), which makes them tighter there.

The constraint files stand alone, one for each mode and corner. The port budgets of section 3.2, which the block's
constraints count from the mean clock arrival at the registers, are written in them as plain commands that name the
register nearest that mean with -reference_pin. That register differs between the corners, so each corner has a file
of its own. The header of each file gives the arrival of the reference registers at that corner.

The crossbar report gives the worst setup slack and the routed length of the exchange for each of the 36 lane pairs.
The worst pair is lane 1 to lane 5 at +506.4 ps, the routed lengths lie between 33.8 and 178.1 um, and the global
route has no overflow in the exchange region.

2 Outline and Pins
==================

2.1 Outline
-----------

The outline is 220.806 x 139.590 um (30,822 um2), with its origin at the south-west corner. The core is a 1.6:1
rectangle of 216.486 x 135.270 um (501 rows of 0.27 um, 4,009 sites of 0.054 um), 2.16 um inside the outline on each
side. The specification (section 8.1) derives it from the synthesized area at a starting utilization of 46%. The
routed block holds 56,813 cells at 50.6% utilization.

The memories form one row along the north edge of the core, with the constant bank at the centre. The block must be
placed in orientation N, so that its south edge faces the scratchpad and lane 0 lies at the west end. A mirrored block
reverses the order of the south edge and moves its bumps off the lattice of section 4.1.

2.2 Pins
--------

The 650 signal pins lie on the south and west edges, as given in the table below. Each pin is a 0.024 x 0.084 um
shape on the outline.

=====  =====  ====  ======================================================  ==========================================
Edge   Layer  Pins  Ports                                                   Pitch
=====  =====  ====  ======================================================  ==========================================
south  M5     516   load_data, result_data, the four stream handshakes      0.51 um in slots 0 to 5, 0.384 um at the
                                                                            handshakes, 0.144 um in slots 6 and 7
west   M4     134   s_axil_*, clocks, resets, scan_en, test_mode, scan      0.384 um, 1.92 um on each side of a clock
=====  =====  ====  ======================================================  ==========================================

The south edge follows the scratchpad port. Slots follow one another from slot 0 at the west end, each with the 32
load_data bits of its lane and then the 32 result_data bits of the same lane, both in ascending bit order. Slots 0 to
5 take 32.7 um each. load_valid, load_ready, result_valid and result_ready sit in that order in a gap between slots 2
and 3, at x = 100.6 to 101.8 um, because load_valid and result_ready reach all lanes. Slots 6 and 7 carry no data and
are packed at the east end from x = 200.3 um. Bits 31:28 of each slot, and the whole of slots 6 and 7, are unread on
load_data and driven 0 on result_data (interface description, section 3.1).

The west edge holds, from y = 90.1 um down: scan_in[7] and scan_out[7], the AXI4-Lite channels AW, W, B, AR and R
(valid and ready, then each field from bit 0), clk_fabric, rst_fabric_n, clk_core, rst_core_n, test_mode and scan_en.
Chains 6 to 0 are spread over the rest of the edge down to y = 4.3 um, each with scan_in above scan_out. The edge stays
clear of the data bank in the north-west corner.

views/weisshorn_rns.pin_order lists one pin a line, with its edge, its index along the edge, its port, its layer and
its centre in um from the block origin. South pins are indexed from west to east and west pins from south to north. The
file is written from the final database.

2.3 Layers and Boundary
-----------------------

The signals of the block use M1 to M7 (the router uses M2 to M7, and M1 only inside the cells). M8 and M9 carry its
power mesh (section 4.1). The abstract obstructs M1 to M9 over the whole outline, so the parent routes nothing over
the block and reaches each pin from outside.

The cells and the power grid of the block stay inside its core, and only the pins and the routes to them enter the
2.16 um margin. The parent therefore needs no halo around the block. Its cells may be placed up to the outline, and
the scratchpad abuts the south edge.

3 Clocks, Budgets and Resets
============================

3.1 Clocks
----------

clk_core and clk_fabric are asynchronous in the func mode. Each crossing between them passes a two-flop synchronizer
or a handshake whose data are held stable, so the parent needs no phase relation between the two. In the shift mode
the tester drives both at 10 ns in phase. The uncertainty is 28 ps for setup and 10 ps for hold.

The insertion delay of each clock at the port registers is given in the table below. The mean is the average arrival
at the registers behind the ports, from the clock pin. The offset is the largest distance of one of those registers
from the mean. Pin capacitance is taken from the SS model.

==========  ============  ======  ========  =========  ========================  ======================
Clock       Period func   Shift   Pin cap   Port regs  Mean SS / TT / FF         Offset SS / TT / FF
==========  ============  ======  ========  =========  ========================  ======================
clk_core    943 ps        10 ns   2.98 fF   878        247.6 / 186.6 / 152.3 ps  16.2 / 11.8 / 9.6 ps
clk_fabric  1,887 ps      10 ns   8.09 fF   293        242.7 / 179.7 / 143.3 ps  3.6 / 3.5 / 3.5 ps
==========  ============  ======  ========  =========  ========================  ======================

The port budgets of section 3.2 count from this mean. The parent's tree must therefore clock the register at the far
end of each port (the scratchpad for the streams, the fabric for AXI4-Lite) at the arrival on the block's clock pin plus
the mean of the table, which it does by giving each block's clock pin that insertion delay when the tree is balanced.
A parent clock that arrives late takes the difference from the setup margin at the block's inputs and the hold margin
at its outputs, and an early one the reverse.

The fabric tree starts with four delay buffers, so that its mean arrival matches the core's and the shift mode, which
clocks both trees from one waveform, needs little hold repair between them. Over the whole tree of clk_core the skew
is 30 ps at SS, and the clock slew is at most 43.1 ps at TT against a limit of 60 ps. The timing models give the shortest and longest paths of each tree as clock-tree-path arcs.

3.2 Port Budgets
----------------

The block was closed in the func mode against the budgets, drivers and loads given in the table below. Each input is
driven by a BUFx4_ASAP7_75t_L, and each port meets a buffer beside its pin inside the block. A parent that drives an
input more weakly, or loads an output more heavily, must time that port with the views of section 1.1.

=====================================  ==========  =========  =========  =====  ===============
Ports                                  Clock       Min delay  Max delay  Load   Left in block
=====================================  ==========  =========  =========  =====  ===============
load_valid, load_data, result_ready    clk_core    0 ps       377 ps            538 ps
load_ready, result_valid, result_data  clk_core    0 ps       377 ps     4 fF   538 ps
s_axil_* inputs                        clk_fabric  0 ps       943 ps            916 ps
s_axil_* outputs                       clk_fabric  0 ps       943 ps     8 fF   916 ps
scan_in                                clk_core    0 ps       471 ps            held static
scan_out                               clk_core    0 ps       471 ps     8 fF   held static
=====================================  ==========  =========  =========  =====  ===============

The reset pins are given an input delay of 0 on the clock of their domain, and their paths to the synchronizers are
bounded by a maximum delay of 943 ps, with no hold check. scan_en and test_mode are held at 0 by case analysis. The
clock pins have the same driver and no budget.

In the shift mode each port is budgeted 0 to 4,000 ps of the 10 ns period against its own clock, with the same drivers
and loads. scan_in[7] belongs to clk_fabric, and the other scan inputs and all scan outputs to clk_core.

The block meets these budgets at SS, TT and FF in both modes. Its worst setup slack is +55.0 ps (SS, func), and its
worst hold slack +9.9 ps (FF).

3.3 Resets
----------

rst_core_n and rst_fabric_n are asserted low and asynchronous to both clocks. Each is synchronized into both domains by
two-flop copies, so the parent needs no timing relation between a reset pin and either clock. The effect of each reset
is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_core_n alone
     - The core domain and the command crossing are cleared. load_ready, result_valid and the AXI4-Lite ready outputs
       stay low while it lasts. The data banks keep their contents but count as empty, so tiles that had not finished
       must be loaded and queued again. A command in flight is dropped and DROP_CORE is set. The registers and the
       constant bank are kept.
   * - rst_fabric_n alone
     - The registers, the staging register and the AXI4-Lite port are cleared, and all AXI4-Lite outputs are low. The
       core domain and the streams carry on. A command that the core had not yet executed is dropped and DROP_FABRIC is
       set.
   * - Both
     - The block returns to its power-up state, except that the constant bank keeps its contents. Both drop flags
       read 0.

Each pin must stay low for at least three cycles of the slower clock, alone or together with the other. This is 5.7 ns
in the func mode and 30 ns with both clocks at 10 ns. After a pin rises, each domain takes its first transfer at the
third rising edge of its clock, and a transfer offered earlier waits. The specification (section 6) and the interface
description (section 9) give the detail. In the shift mode test_mode holds each reset copy deasserted, so the reset
pins have no effect there.

4 Power
=======

4.1 Supplies and Bumps
----------------------

The block has one supply domain, VDD and VSS. Rails run on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9.
The mesh straps are 1.6 um wide, horizontal on M8 and vertical on M9, with each net at an 8 um pitch and VDD and VSS
4 um apart. Power enters from bumps directly above the block, which has no supply pins at its edge. The bump arrays
are given in the table below, with centres in um from the block origin.

=====  ==========================  =====  ===========
Net    Bump centres (um)           Pitch  Bumps
=====  ==========================  =====  ===========
VDD    (25 + 50 i, 25 + 50 j)      50 um  12 (4 x 3)
VSS    (50 + 50 i, 50 + 50 j)      50 um  8 (4 x 2)
=====  ==========================  =====  ===========

The VSS array is offset from the VDD array by 25 um in both directions. Each pad is 16 um square and lies over two M9
straps of its net. Sign-off took each pad as six source points on those straps (72 for VDD, 48 for VSS), as listed in
signoff/bumps.toml. The drop of section 4.2 holds only with the cluster's bumps at these positions relative to each
block's origin, and a block placed off this lattice must have its drop analysed again.

4.2 Drop and Power
------------------

The static drop of each rail is given in the table below. The limit of 3% per rail is the block's own share, and the
drop in the cluster's grid adds to it. Both figures are estimates, because they rest on the memory power below.

=====  ================  ============================================  =====
Rail   Static drop       Worst point                                   Limit
=====  ================  ============================================  =====
VDD    1.43% (10.0 mV)   data bank of lane 5, at (210.3, 116.6) um     3%
VSS    1.92% (13.5 mV)   data bank of lane 0, at (10.5, 116.2) um      3%
=====  ================  ============================================  =====

The percentages are of the typical 0.7 V at which the power is computed. Against the slow corner's 0.63 V the two
drops are 1.6% and 2.1%.

The power of the testbench's workload run is given in the table below. The run streams four back-to-back tiles on
alternating constant sets for 11.9 us in the func mode, and the power is computed at TT. Its activity comes from a
simulation without cell delays, so glitch power is left out.

=============================  =======
Group                          Power
=============================  =======
Sequential                     11.5 mW
Combinational                  14.9 mW
Clock tree                     3.8 mW
Memories (estimate)            44.2 mW
Total (estimate)               74.3 mW
=============================  =======

Leakage accounts for 1.0 mW of the total. The memory figure is 21.2 mW from their typical-only Liberty views plus the
23 mW of the specification's estimates (3 mW per data bank and 5 mW for the constant bank), which sign-off adds to it.

5 Test
======

5.1 Modes
---------

The block is signed off in two modes, with scan_en and test_mode as given in the table below. The parent must hold
both pins constant within each mode, because neither is timed.

=====  =======  =========  ===================================================
Mode   scan_en  test_mode  Clocks
=====  =======  =========  ===================================================
func   0        0          clk_core 943 ps, clk_fabric 1,887 ps, asynchronous
shift  1        1          both at 10 ns, in phase
=====  =======  =========  ===================================================

scan_en is also the test enable of the clock gates, so each gated register shifts. test_mode holds each reset copy
deasserted, so that scan alone sets the state. No capture mode (scan_en at 0 with test_mode at 1) is timed.

5.2 Scan Chains
---------------

The 8 chains are given in the table below. They are stitched by placement, and both ends of each chain lie on the west
edge.

=======  ===================  ====================  ============  ==============================================
Chain    Input                Output                Flops         Domain
=======  ===================  ====================  ============  ==============================================
0 to 6   scan_in[0] to [6]    scan_out[0] to [6]    1,125 each    clk_core
7        scan_in[7]           scan_out[7]           1,126         299 clk_fabric, lockup latch, 827 clk_core
=======  ===================  ====================  ============  ==============================================

Chain 7 starts in the fabric domain. A lockup latch (scan_lockup_7, a DLLx1_ASAP7_75t_L) follows its last fabric flop.
It is clocked by clk_fabric and open while that clock is low, so it holds the last fabric value for half a cycle and
absorbs the skew between the two trees. scan_in[7] is timed against clk_fabric, and each scan output against clk_core.
A full load takes 1,126 shift cycles, set by chain 7.

Of the 9,009 flops, 9,001 are on the chains. The eight flops of the four reset copies stay plain flops and lie on no
chain. A simulation of the final netlist shifted 1,144 bits through each chain and matched them at scan_out. The
equivalence check compares the netlist with scan_en and test_mode at 0 only, so the chains rest on that simulation.

6 Open Points and Estimates
===========================

The points that remain open or estimated are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Point
     - Effect on the cluster
   * - Memory views
     - Both memories have typical-only Liberty views. Sign-off derates their delays and checks by 10%, and the timing of
       each path into or out of a memory, the memory power, the total power and the static drop are estimates.
   * - DRC and LVS
     - DRC ran the flow's deck on 65 of the die's 322 windows, because the kit has no sign-off deck. 78,184 markers lie
       in 14 rules that stock blocks break as well, and were not judged. The kit has no antenna rules. LVS traced
       metal and vias to the cells' pins without device extraction, and took the memories as their LEF pins. The chip's
       checks must cover the whole block with the memory layouts merged.
   * - Command crossing
     - One mutant survives, in the term that attributes a dropped command to the fabric reset (DROP_FABRIC). Its branch
       is reached only by a fabric reset shorter than the minimum of section 3.3, as a bounded proof shows, and the
       specification (section 6.4) gives what such a pulse does. The parent must not apply a shorter rst_fabric_n.
       A fabric reset that reaches the core within fifteen core cycles after a core reset ends counts as a reset of
       both, and a command held then is dropped without a flag (interface description, section 9.3).
   * - Clock ratio
     - With clk_core slower than about 1.5 fabric periods (about 2.8 ns at 1,887 ps), a QUEUE command cut by a fabric
       reset can be lost without DROP_FABRIC. Both modes lie inside that limit, and the testbench runs only at the func
       ratio. A cluster that runs clk_core slower must not assert rst_fabric_n while commands are in flight.
   * - Sign-off
     - Nothing is open: signoff/pending is empty, and the release run gave SIGNOFF PASS with the release bars. The
       timing models' clock-to-output arcs carry no OCV derate (section 1.1).
