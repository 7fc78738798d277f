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
corner.

The block comes in two speed grades of the same RTL, outline, pins and abstract: the 1.06 GHz block (core clock
943 ps) and the 1.25 GHz grade (800 ps). Either grade can be placed in the cluster with the same footprint, pins and
bumps; they differ in their netlist, their timing models and their power. The figures in these notes are those of the
layouts of release 1.8 (section 1.1), which are the product. Sign-off's figures come from the record runs of their
configurations weisshorn_rns and weisshorn_rns_1250, and the others from the project's reports and checks on the same
databases. Where a figure differs between the grades, both are given. The compact derivative of release 1.8, built
from the same commit and RTL, has a footprint, pins and abstract of its own, and section 7 gives its figures.

1.1 Layouts of Release 1.8
--------------------------

Release 1.8 builds the layouts of both grades and of the compact derivative anew, with the flow of release 1.7, from
an RTL that differs from release 1.7's only in the core half of the command crossing. Each grade has one layout,
synthesized from the RTL in rtl/, which contains:

* STATUS bit 5, RESULT_STALL (interface description, section 4.3),
* a clock gate on each bank, enabled by the bank's select (specification, section 14.9),
* clock gates on the lanes' and the correction unit's once-per-coefficient stages (specification, section 15.2),
* a command crossing in which a fabric reset after a core reset sets DROP_FABRIC for every command that it drops
  (interface description, section 9.3).

Latency, rate, clocks, modes, port budgets and limits are those of release 1.2. So are the outline, the pins, the pin
order and the abstract, which are the committed views/weisshorn_rns.lef and views/weisshorn_rns.pin_order in both
grades. The timing models and the spare maps are new, because the new netlists were placed and clocked again
(section 3.1).

``make`` builds the 1.06 GHz block in build/flow/ and ``make GRADE=1250`` the grade in build/flow_1250/.
``make signoff`` and ``make signoff GRADE=1250`` rebuild them and sign them off under signoff/weisshorn_rns.toml and
signoff/weisshorn_rns_1250.toml. The RTL is the 21 files of rtl/, one module each, with rtl/rns_pkg.sv read first
and weisshorn_rns as the top; design.json lists them in that order. The testbench is tb/weisshorn_rns_tb.sv with
tb/rns_bench_pkg.sv and the models in tb/models/.

The make of this release builds these two layouts (LAYOUT=full, the default) and the compact derivative
(LAYOUT=compact, section 7). The layouts of earlier releases build from their own commits, where their views are
committed too. Release 1.7's layouts build from commit 6e8ee60, and release 1.6's grades from commit 99be480. Release
1.7 left both grades' layouts as release 1.6 made them, so 6e8ee60 rebuilds those byte for byte as well. Release 1.5's
layouts build from commit ccd7e31, release 1.4's derivative from commit 8de80a3, and release 1.2's base and changed
layouts from commit f9cf896 (``git checkout f9cf896 && make signoff``, with GRADE=1250 for the grade and LAYOUT=stall
for the changed layout).

The spare map of each grade is committed as views/weisshorn_rns.spares (views/weisshorn_rns_1250.spares for the
grade), written from the final layout by ``make check-spares-final``: each cluster's name and centre, the clock of
each of its flops, and the cells that a change took. Release 1.8 takes none. A later change in metal takes its cells
from the clusters that the map shows free, by the names of specification section 8.4. Its flops are clocked already
and need no clock wiring, and they are on no scan chain.

1.2 Hand-off Views
------------------

``make`` builds the views of the 1.06 GHz block from a clean checkout into build/flow/, the GDS into final/ and the
others into views/, and ``make GRADE=1250`` builds the grade's into build/flow_1250/. The pin order, the abstract and
the timing models of both grades are also committed under views/, and sign-off compares each rebuild with them. The
grade's rebuilt abstract and pin order are compared with the same committed files as the block's. The abstract and the
pin order must be equal, and the Liberty figures must agree within 1%. The views and the checks they have passed are
given in the table below.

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
     - yes, the grade's as views/weisshorn_rns_1250_slow.lib
     - Sign-off's rebuild comparison: no entry differs from the committed file.
   * - Timing model, FF
     - views/weisshorn_rns_fast.lib
     - yes, the grade's as views/weisshorn_rns_1250_fast.lib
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
     - views/weisshorn_rns_MODE_CORNER.sdc, for func, shift, capture and scan_enable at slow and fast
     - no
     - ``make check-sdc``: each func, shift and capture file, read alone on the netlist and SPEF, gives the worst setup
       and hold slack and the slack of all 1,300 port checks within 0.001 ps of the mode's own constraints on the final
       database. The scan_enable files are not read back.
   * - Pin order
     - views/weisshorn_rns.pin_order
     - yes
     - The floorplan check in CI holds the placed pins to the rule of section 2.2. Sign-off's rebuild comparison:
       equal to the committed file.
   * - Spare map
     - views/weisshorn_rns.spares
     - yes, the grade's as views/weisshorn_rns_1250.spares
     - Written by ``make check-spares-final``, which also checks the share and reach of the spares (section 5.2).
       Sign-off does not compare it. The committed maps equal those written from the final layouts.
   * - Crossbar report
     - views/weisshorn_rns_crossbar.rpt
     - no
     - Written by the project's crossbar check (``make check-crossbar``).

The GDS holds the two memories (fakeram_256x64 and fakeram7_64x256) as empty cells of those names, because the kit
has no layout for them. The chip's GDS merge must supply them. final/ also holds the DEF and a netlist with supply pins
(weisshorn_rns_power.v).

The timing models are written in the func mode, each corner in a session of its own, from the func constraints
without their input drivers, so the parent applies its own. The grade's models are written at 800 ps and are named
weisshorn_rns_1250_slow and weisshorn_rns_1250_fast; their cell is weisshorn_rns, as in the block's, so a parent loads
the pair of the grade it places. They replace the models of earlier releases, which stay at those releases' commits.
scan_en and test_mode carry no arcs. The area in the models (14,762 um2 for the block, 14,947 um2 for the grade) is not
the area of the outline, which the abstract gives. Both SPEF files come from the kit's single set of RC rules, and their
parasitics differ only in rounding.

The worst arcs of each model are given in the tables below beside the flat design's worst slack for the same ports,
both in the func mode at the grade's own core period (``make report-model-arcs``). Arcs are read at 0 ps slew, with
the outputs at the loads of section 3.2. Input rows give the largest setup or hold constraint to the clock pin, and
output rows the latest (setup row) or earliest (hold row) delay from it. All of them rest on the typical-only memory
views and are estimates. The first table gives the 1.06 GHz block.

=============  =====  ==========  ========  =========  ========  =========
Ports          Check  Clock       SS arc    SS slack   FF arc    FF slack
=============  =====  ==========  ========  =========  ========  =========
stream in      setup  clk_core    156.1 ps  +82.8 ps   63.5 ps   +291.2 ps
stream in      hold   clk_core    201.1 ps  +48.7 ps   130.9 ps  +19.9 ps
stream out     setup  clk_core    446.1 ps  +327.9 ps  257.3 ps  +434.9 ps
stream out     hold   clk_core    357.0 ps  +53.0 ps   212.2 ps  +18.4 ps
AXI4-Lite in   setup  clk_fabric  284.9 ps  +329.5 ps  135.5 ps  +602.2 ps
AXI4-Lite in   hold   clk_fabric  212.8 ps  +33.9 ps   130.7 ps  +13.6 ps
AXI4-Lite out  setup  clk_fabric  561.8 ps  +603.4 ps  317.4 ps  +748.7 ps
AXI4-Lite out  hold   clk_fabric  394.9 ps  +92.9 ps   227.9 ps  +44.4 ps
=============  =====  ==========  ========  =========  ========  =========

The second table gives the 1.25 GHz grade.

=============  =====  ==========  ========  =========  ========  =========
Ports          Check  Clock       SS arc    SS slack   FF arc    FF slack
=============  =====  ==========  ========  =========  ========  =========
stream in      setup  clk_core    103.1 ps  +47.3 ps   45.2 ps   +223.6 ps
stream in      hold   clk_core    204.7 ps  +50.4 ps   129.8 ps  +21.2 ps
stream out     setup  clk_core    543.8 ps  +143.8 ps  322.7 ps  +274.4 ps
stream out     hold   clk_core    363.8 ps  +53.7 ps   213.5 ps  +20.8 ps
AXI4-Lite in   setup  clk_fabric  318.7 ps  +290.3 ps  156.3 ps  +579.1 ps
AXI4-Lite in   hold   clk_fabric  208.6 ps  +45.1 ps   128.8 ps  +17.6 ps
AXI4-Lite out  setup  clk_fabric  631.2 ps  +534.6 ps  345.5 ps  +719.8 ps
AXI4-Lite out  hold   clk_fabric  392.4 ps  +82.1 ps   225.5 ps  +37.9 ps
=============  =====  ==========  ========  =========  ========  =========

An input arc is a constraint at the block's clock pin, so the flat slack is roughly the period less the uncertainty,
the budget, the mean clock arrival and the arc. The rest of the difference is the input driver, which the model leaves
out. The input arcs carry the 5% derate of the block's constraints. The clock-to-output arcs do not, so the parent must
apply its own 5% cell-delay derate to the block's delay arcs, and not to its checks. The models also leave out the
exceptions that end on an inner pin (the crossings' maximum delays and hold false paths), which makes them tighter
there.

The constraint files stand alone, one for each mode and corner. The port budgets of section 3.2, which the block's
constraints count from the mean clock arrival at the registers, are written in them as plain commands that name the
register nearest that mean with -reference_pin. That register differs between the corners, so each corner has a file
of its own. The header of each file gives the arrival of the reference registers at that corner.

The crossbar report gives the worst setup slack and the routed length of the exchange for each of the 36 lane pairs.
In the block the worst pair is lane 1 to lane 5 at +364.5 ps, with routed lengths from 45.6 to 198.5 um. In the
grade it is lane 4 to lane 0 at +240.3 ps, with lengths from 79.8 to 222.3 um. Global routing has no overflow in the
exchange region of either grade, nor anywhere else on the die.

2 Outline and Pins
==================

2.1 Outline
-----------

The outline is 220.806 x 139.590 um (30,822 um2), with its origin at the south-west corner. The core is a 1.6:1
rectangle of 216.486 x 135.270 um (501 rows of 0.27 um, 4,009 sites of 0.054 um), 2.16 um inside the outline on each
side. The specification (section 8.1) derives it from the block's synthesized area at a starting utilization of 46%.
The routed block holds 56,829 cells at 51.1% utilization, and the grade 58,920 cells at 51.7%.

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
or a handshake whose data are held stable, so the parent needs no phase relation between the two. In the shift and
capture modes the tester drives both at 10 ns from one waveform. The uncertainty is 28 ps for setup and 10 ps for hold.

The insertion delay of each clock is given in the table below. The mean is the average arrival at all registers of the
clock, from the clock pin, which is the reference that the port budgets count from. The offset is the largest distance
of a register behind a port from that mean. Pin capacitance is taken from the SS model.

=====  ==========  ========  =========  ========================  ======================
Grade  Clock       Pin cap   Port regs  Mean SS / TT / FF         Offset SS / TT / FF
=====  ==========  ========  =========  ========================  ======================
1.06   clk_core    5.33 fF   880        282.8 / 212.4 / 172.2 ps  6.6 / 6.1 / 5.7 ps
1.06   clk_fabric  8.11 fF   295        294.3 / 216.7 / 171.6 ps  4.6 / 3.0 / 3.4 ps
1.25   clk_core    5.66 fF   881        287.1 / 216.2 / 176.1 ps  6.7 / 6.7 / 7.1 ps
1.25   clk_fabric  8.73 fF   295        301.3 / 221.9 / 175.8 ps  4.5 / 3.4 / 2.9 ps
=====  ==========  ========  =========  ========================  ======================

The port budgets of section 3.2 count from this mean. The parent's tree must therefore clock the register at the far
end of each port (the scratchpad for the streams, the fabric for AXI4-Lite) at the arrival on the block's clock pin plus
the mean of the table, which it does by giving each block's clock pin that insertion delay when the tree is balanced.
The two grades differ by up to 7.0 ps here, so a parent balanced for one grade must be rebalanced for the other. A
parent clock that arrives late takes the difference from the setup margin at the block's inputs and the hold margin at
its outputs, and an early one the reverse.

The banks are clocked by a branch of their own, tapped at the clk_core pin ahead of the register tree's root: a feed
of repeaters to a hub below the middle of the bank row, and two spines along the row with each bank's clock gate below
its bank (specification, section 16.3). Each bank's clock is aimed 45 ps ahead of the registers' mean arrival at FF,
where hold at the bank inputs binds. The register tree's root carries delay buffers only until the latest bank meets
that aim: none in the block and one in the grade, against one and two in release 1.6. The clk_core pin, which also
drives the feed's first repeater, has 5.33 fF against release 1.6's 4.95 fF (5.66 fF against 5.87 fF in the grade).

Against release 1.6 the block's core clock arrives 3.5 ps later at SS and 0.6 ps later at FF, and its fabric clock
25.7 ps and 13.1 ps later. In the grade the core clock arrives 5.8 ps and 4.0 ps earlier, and the fabric clock 1.0 ps
and 2.8 ps earlier. A parent tree balanced for release 1.6 must be rebalanced for release 1.8, above all for the
block's fabric clock.

The fabric tree starts with delay buffers (six in the block, five in the grade), so that its mean arrival follows the
core's and the test modes, which clock both trees from one waveform, need little hold repair between them. The
constraints of every mode set a clock-path transition of 70 ps, and the largest clock slew at any pin of either tree is
55.3 ps at SS, 46.1 ps at TT and 43.8 ps at FF in the block, and 51.2, 46.3 and 44.0 ps in the grade. In the block the
SS one is at the input of the buffer behind the correction products' clock gate, and the others at the constant bank's
clock pin. In the grade all three are at the constant bank's clock pin. The timing models give the shortest and longest
paths of each tree as clock-tree-path arcs.

3.2 Port Budgets
----------------

Each grade was closed in the func mode against the budgets, drivers and loads given in the table below. Each input is
driven by a BUFx4_ASAP7_75t_L, and each port meets a buffer beside its pin inside the block. A parent that drives an
input more weakly, or loads an output more heavily, must time that port with the views of section 1.2.

=====================================  ==========  =========  ===============  ===============  =====
Ports                                  Clock       Min delay  Max delay 1.06   Max delay 1.25   Load
=====================================  ==========  =========  ===============  ===============  =====
load_valid, load_data, result_ready    clk_core    0 ps       377 ps           320 ps
load_ready, result_valid, result_data  clk_core    0 ps       377 ps           320 ps           4 fF
s_axil_* inputs                        clk_fabric  0 ps       943 ps           943 ps
s_axil_* outputs                       clk_fabric  0 ps       943 ps           943 ps           8 fF
scan_in[6:0]                           clk_core    0 ps       471 ps           400 ps
scan_in[7]                             clk_fabric  0 ps       943 ps           943 ps
scan_out                               clk_core    0 ps       471 ps           400 ps           8 fF
=====================================  ==========  =========  ===============  ===============  =====

The time left in the block after the uncertainty is 538 ps for the streams in the block and 452 ps in the grade, and
916 ps for AXI4-Lite in both. The scan ports are idle in the func mode and carry half a period of their own clock; chain
7 starts in the fabric domain, so scan_in[7] is timed against clk_fabric. The reset pins are given an input delay of 0
on the clock of their domain, and their paths to the synchronizers are bounded by a maximum delay of one core period,
with no hold check. scan_en and test_mode are held at 0 by case analysis. The clock pins have the same driver and no
budget.

In the shift and capture modes each port is budgeted 0 to 4,000 ps of the 10 ns period against its own clock, with the
same drivers and loads. scan_in[7] belongs to clk_fabric, and the other scan inputs and all scan outputs to clk_core.

Both grades meet these budgets at SS, TT and FF in every mode. The block's worst setup slack is +45.5 ps and the
grade's +26.2 ps (SS, func, at 800 ps in the grade), and the worst hold slack is +8.1 ps in the block and +9.5 ps in
the grade (FF). The grade also meets the block's 943 ps clock and 377 ps budgets, with +132.2 ps, so it can stand in
for the block at its clock.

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

Each pin must stay low for at least three cycles of the slower clock and one of the faster, alone or together with the
other; the extra cycle covers the path delays of the crossings. This is 6.7 ns in the func mode of both grades and 41 ns
with both clocks at 10 ns and test_mode at 0. Release 1.1 gave 5.7 ns and 31 ns, which leave too little for those
delays (specification, section 6.3). After a pin rises, each domain takes its first transfer at the
third rising edge of its clock, and a transfer offered earlier waits. The specification (section 6) and the interface
description (section 9) give the detail. In the shift and capture modes test_mode holds each reset copy deasserted, so
the reset pins have no effect there.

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

The static drop of each rail is given in the table below, for each grade at its own workload power. The limit of 3%
per rail is the block's own share, and the drop in the cluster's grid adds to it. All figures are estimates, because
they rest on the memory power below.

=====  ================  ================  ============================================  =====
Rail   1.06 GHz block    1.25 GHz grade    Worst point, both grades                      Limit
=====  ================  ================  ============================================  =====
VDD    0.88% (6.1 mV)    0.92% (6.5 mV)    data bank of lane 5, at (210.3, 116.6) um     3%
VSS    1.21% (8.5 mV)    1.30% (9.1 mV)    data bank of lane 0, at (10.5, 116.2) um      3%
=====  ================  ================  ============================================  =====

The percentages are of the typical 0.7 V at which the power is computed. Against the slow corner's 0.63 V the worst
drops are 1.34% (block) and 1.44% (grade).

The power of the testbench's workload run is given in the table below beside that of release 1.6. The run streams
four back-to-back tiles on alternating constant sets in the func mode, with the core clock at each grade's period, and
the power is computed at TT. Its activity comes from a simulation without cell delays, so glitch power is left out.

=============================  ===============  ===============  ===============  ===============
Group                          1.06 GHz block   1.25 GHz grade   Release 1.6,     Release 1.6,
                                                                 1.06 GHz         1.25 GHz
=============================  ===============  ===============  ===============  ===============
Sequential                     7.3 mW           8.6 mW           7.3 mW           8.6 mW
Combinational                  10.4 mW          12.5 mW          10.3 mW          12.5 mW
Clock tree                     3.5 mW           4.0 mW           3.3 mW           4.0 mW
Memories (estimate)            29.4 mW          30.5 mW          29.4 mW          30.4 mW
Total (estimate)               50.6 mW          55.6 mW          50.4 mW          55.5 mW
=============================  ===============  ===============  ===============  ===============

Leakage accounts for 1.0 mW of each total. The memory figures hold the 23 mW of the specification's estimates (3 mW per
data bank and 5 mW for the constant bank), which sign-off adds to the memories' own Liberty power, and which do not
grow with the clock. The spare cells draw 0.14 mW in the block and 0.17 mW in the grade, nearly all of it at the clock
pins of the 110 spare flops.

Against release 1.2 (75.3 mW and 85.2 mW), most of the saving comes from the bank clock gates. On the workload the
data banks see a clock edge in 18.3% of the core cycles and the constant bank in 73.5% (18.4% and 74.0% in the grade),
where release 1.2 clocked every bank in every cycle. The stage clock gates clock the lanes' once-per-coefficient stages
in 12.6% of the cycles (12.7% in the grade). In both grades the saving rests on the kit's memory view, which charges
every clock edge of a bank, selected or not. A memory whose unselected clock costs less would save less, and a cluster
that takes other memories should not count on it.

5 Test
======

5.1 Modes
---------

Each grade is signed off in four modes, with scan_en and test_mode as given in the table below. The parent must
hold test_mode constant within each mode, and may change scan_en only in a tester period without a clock pulse. The
1.25 GHz grade is also timed in func at the block's 943 ps.

===========  =======  =========  ==========================================================================
Mode         scan_en  test_mode  Clocks
===========  =======  =========  ==========================================================================
func         0        0          clk_core 943 ps (800 ps in the 1.25 GHz grade), clk_fabric 1,887 ps, asynchronous
shift        1        1          both at 10 ns, from one waveform
capture      0        1          both at 10 ns, one pulse on both pins together
scan_enable  free     1          both at 10 ns, from one waveform, scan_en timed from its pin
===========  =======  =========  ==========================================================================

scan_en is also the test enable of all 144 clock gates of the final netlist, the seven bank gates among them.
test_mode holds each reset copy deasserted, so that scan alone sets the state. A pattern is loaded in shift, captured
with one pulse of the tester clock on both clock pins in capture, and unloaded in shift. In capture every flop loads
its functional input and the clock gates follow their enables, and the paths between the two domains are timed as
synchronous and meet setup and hold at SS and FF in both grades. The tester's side of the protocol (pulse position,
input and output windows, shift count, the reset levels and the reset that must follow test) is given in the
specification, section 7.1.

In the shift mode scan_en opens every gate, so each gated register shifts on every pulse. Each bank then sees every
shift pulse as well, with its select, write enable, address and write data taken from the shifting registers, so the
banks are read and written at random and hold undefined contents after a pattern. In the capture mode each gate
follows the enable that the loaded state gives: a lane's stage gate opens only where the pattern sets the age bit of
its stage, and a bank captures only where the pattern selects it. Pattern generation must treat the banks as black
boxes whose outputs are unknown.

The scan_enable mode times scan_en to every scan and test enable with the tester's 4 ns input budget, and it meets
setup and hold at SS and FF in both grades. The tester changes it only in a 10 ns period without a clock pulse, before
and after each capture. It reaches 9,148 pins, the 9,004 scan enables and the 144 test enables. Its last pin (a result
packer register in the block, a multiplier register of lane 5 in the grade) is reached 1.07 ns (block) and 0.91 ns
(grade) after the block's pin at SS, and its first pin 82 ps and 75 ps after it at FF (``make report-scan-enable``).
The timer does not separate a scan flop's functional and scan inputs by scan_en, so the shift and capture modes time
the same paths, and their slacks agree within 0.2 ps in every corner.

5.2 Scan Chains
---------------

The 8 chains are given in the table below. They are stitched by placement, and both ends of each chain lie on the west
edge.

==========  ===================  ====================  ============  ==============================================
Chain       Input                Output                Flops         Domain
==========  ===================  ====================  ============  ==============================================
0, 2, 4, 6  scan_in[n]           scan_out[n]           1,125 each    clk_core
1, 3, 5     scan_in[n]           scan_out[n]           1,126 each    clk_core
7           scan_in[7]           scan_out[7]           1,126         302 clk_fabric, lockup latch, 824 clk_core
==========  ===================  ====================  ============  ==============================================

Chain 7 starts in the fabric domain. A lockup latch (scan_lockup_7, a DLLx1_ASAP7_75t_L) follows its last fabric flop.
It is clocked by clk_fabric and open while that clock is low, so it holds the last fabric value for half a cycle and
absorbs the skew between the two trees. scan_in[7] is timed against clk_fabric, and each scan output against clk_core.
A full load takes 1,126 shift cycles.

Of the 9,012 flops of the product's RTL, 9,004 are on the chains in both grades, the seven of RESULT_STALL among them,
so no register of the function is left out. The eight flops of the four reset copies stay plain flops and lie on no
chain, and so do the 110 spare flops (specification, section 8.4), of which release 1.8 takes none. The spares form 59
clusters of 877 cells, 1.18% of the cell area in the block and 1.15% in the grade, and every register lies within
14.4 um (block) or 13.7 um (grade) of a cluster. A simulation of the final netlist of each grade shifted random bits
through every chain and matched 1,144 of them at scan_out in each chain of 1,125 flops and 1,143 in each chain of
1,126. The equivalence check compares the netlist with scan_en and test_mode at 0 only, so the chains rest on that
simulation.

6 Open Points and Estimates
===========================

The points that remain open or estimated are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Point
     - Effect on the cluster
   * - Memory views
     - Both memories have typical-only Liberty views, in both grades as in release 1.1. Sign-off derates their delays
       and checks by 10%, and the timing of each path into or out of a memory, the memory power, the total power and
       the static drop are estimates. The power saving of the bank clock gates rests on the view's charge for every
       clock edge (section 4.2).
   * - DRC and LVS
     - DRC ran the flow's deck on 65 of the die's 322 windows, because the kit has no sign-off deck. 79,989 markers in
       the block and 79,377 in the grade lie in 14 rules that stock blocks break as well, and were not judged. The kit
       has no antenna rules. LVS traced metal and vias to the cells' pins without device extraction, and took the
       memories as their LEF pins. The chip's checks must cover the whole block with the memory layouts merged.
   * - Command crossing
     - The term that charges a withdrawn request to the fabric reset (DROP_FABRIC) is reached only by a fabric reset
       shorter than the minimum of section 3.3 (6.7 ns in the func mode), as the bounded proof of the crossing shows
       (``make proof-crossing``), and the specification (section 6.4) gives what such a pulse does. The testbench does
       not reach it, and the mutation check of each record run drew no mutant in it. That check caught all 30 mutants
       that it drew (2 more proved equivalent, 1 set aside). The parent must not apply a shorter rst_fabric_n. With
       a synchronizer that resolves a change one cycle late even when it came long before the edge, both resets
       together can leave DROP_FABRIC at 1, which three unit benches show (design review, DR-78). The flag then asks
       software to repeat a command that the resets dropped.
   * - Clock ratio
     - With clk_core slower than about 1.5 fabric periods (about 2.8 ns at 1,887 ps), a QUEUE command cut by a fabric
       reset can be lost without DROP_FABRIC. Every mode lies inside that limit, and the testbench runs at each grade's
       func ratio and at 1:1. A cluster that runs clk_core slower must not assert rst_fabric_n while commands are in
       flight. The bounded proofs of the command crossing and of the RESULT_STALL crossings run the clocks at 2:1, 1:1,
       7:3 and 12:5. The grade's own 2.36:1 lies between the last two and is not among them, so it rests on those two
       and on the grade's testbench runs.
   * - scan_en
     - The scan_enable mode times scan_en with the tester's 4 ns input budget (section 5.1). The tester must still
       change it only in a 10 ns period without a clock pulse, since the mode's hold check counts on that period.
   * - Bank clock leads
     - The leads are set on global routes at FF. A trim adds 10 to 20 ps and goes in only where the bank stays at or
       ahead of its aim, 45 ps before the registers' mean arrival at FF. With sign-off's parasitics every bank of the
       block stands 2.7 to 9.2 ps ahead of the aim. In the grade the banks of lanes 1 and 2 stand 0.6 and 1.5 ps behind
       it, where hold is met, and the others 6.5 to 12.9 ps ahead. An early bank takes the difference from the setup
       margin of its write paths, which sign-off meets in both grades, and it is not seen at the ports.
   * - Setup of the 1.25 GHz grade
     - The grade's worst path runs from lane 2's last result stage into the result packer, at +26.2 ps against the
       +25 ps that the grade is closed to. The block's worst, at +45.5 ps, runs inside lane 0 from the digits of its
       modulus q_j into the first step of its scaling reduction.
   * - Sign-off
     - Nothing is open: no sign-off item is pending, and the record runs of both grades met every check, within their
       workload power goals of 51.1 mW (block) and 56.4 mW (grade). The timing models' clock-to-output arcs carry no
       OCV derate (section 1.2).

7 Compact Derivative
====================

The compact derivative is the 1.06 GHz block on a smaller outline, for cluster floorplans that need the engine in less
area (specification, section 14). It is synthesized from the RTL in rtl/, with the same netlist as the 1.06 GHz block,
so it has the same function, ports, clocks, modes, budgets and limits, the bank clock gates and the stage clock gates,
and its own outline, pins, abstract and timing models. Release 1.3 added it on release 1.2's RTL, and release 1.4
gated its banks' clocks. Since release 1.7 it is built from the same commit as the grades, with their lane regions
and bank clock spines and a density cap on the crossbar's trunk (specification, sections 14.4 and 17).

``make LAYOUT=compact`` builds it in build/flow_compact/, and ``make signoff LAYOUT=compact`` signs it off under
signoff/weisshorn_rns_compact.toml. Its views are committed as views/weisshorn_rns_compact.*. The figures below are
release 1.8's, from its record run and from the project's reports and checks on the same layout.

7.1 Outline and Pins
--------------------

The outline is 193.104 x 122.310 um (23,619 um2, 23.4% less than the block), with the core of 188.784 x 117.990 um
(437 rows, 3,496 sites) 2.16 um inside it on each side. The routed derivative holds 56,503 cells at 66.9%
utilization. The bank row, its order and orientations, the layers and the boundary are those of section 2, with the
banks at the north edge of the smaller core. The pin rule is the block's: slots 0 to 5 take 28.1 um each on the south
edge, the four handshakes sit at x = 86.7 to 87.9 um, and slots 6 and 7 are packed at the east end from
x = 172.6 um. The west edge holds the same 134 pins from y = 73.7 um down. The pin order is committed as
views/weisshorn_rns_compact.pin_order and the abstract as views/weisshorn_rns_compact.lef. Both equal release 1.4's,
and neither equals the block's, so the derivative takes a footprint of its own in the cluster.

7.2 Clocks and Timing Models
----------------------------

The derivative's banks are clocked by a branch of their own, tapped at the clk_core pin ahead of the tree's root
buffer, with a feed to a hub at the middle of the bank row and a spine on each side to the banks' gates
(specification, sections 14.5 and 16.3). The register tree starts behind one root delay. The clk_core pin
capacitance in the SS model is 7.58 fF (5.27 fF in release 1.7); clk_fabric has 9.31 fF (9.77 fF). The mean register
arrival from the clock pins, which the port budgets count from, and the farthest port register from it are given in
the table below.

==========  =========  ========================  ======================
Clock       Port regs  Mean SS / TT / FF         Offset SS / TT / FF
==========  =========  ========================  ======================
clk_core    880        279.0 / 211.1 / 172.5 ps  5.0 / 3.7 / 3.1 ps
clk_fabric  295        280.0 / 206.9 / 164.7 ps  2.3 / 2.4 / 2.4 ps
==========  =========  ========================  ======================

The clk_fabric means lie within 1.6 ps of release 1.7's, and the clk_core means 11.9 ps later at SS and 8.3 ps later
at FF, so a parent tree balanced for release 1.7's derivative must take the core's new latency. The largest clock slew
at any pin of either tree is 52.4 ps at SS, 49.6 ps at TT and 49.1 ps at FF, all at the input of the first buffer behind
the register tree's root (clkbuf_1_0__f_clk_core), against the constraints' 70 ps. The SS and FF timing models of the
func mode are committed as views/weisshorn_rns_compact_slow.lib and views/weisshorn_rns_compact_fast.lib, each written
in a session of its own corner, like the block's (section 1.2). They differ from release 1.7's; the abstract and the
pin order do not.

The derivative meets the block's budgets at SS, TT and FF in every mode. Its worst setup slack is +56.1 ps (SS, func)
and its worst hold slack +9.4 ps (FF).

7.3 Power and Drop
------------------

The grid, the straps and the bump lattice are the block's (section 4.1). On the derivative's die the arrays give 8 VDD
bumps at (25 + 50 i, 25 + 50 j) um, i = 0 to 3, j = 0 to 1, and 6 VSS bumps at (50 + 50 i, 50 + 50 j) um, i = 0 to 2,
j = 0 to 1, listed as source points in signoff/bumps_compact.toml. The workload power is 50.1 mW (release 1.4:
60.0 mW): the memories take 29.4 mW, of which 23.0 mW are the fixed estimates, the lanes and the other logic 17.0 mW,
the clock tree and bank branch 3.0 mW, and the hold, port and spare cells 0.68 mW. The static drop is 1.00% (7.0 mV)
on VDD, at the constant bank, and 1.25% (8.7 mV) on VSS, at the data bank of lane 0. Both rest on the memories'
typical-only views and are estimates. The drop holds only with the bumps on this lattice relative to the derivative's
origin.

The saving against release 1.4 comes from the stage clock gates, and the one against release 1.3 from the bank clock
gates: on the workload the data banks see a clock edge in 18.3% of the core cycles and the constant bank in 73.5%.
The bank gates' saving rests on the kit's memory view, which charges every clock edge of a bank, selected or not. A
memory whose unselected clock costs less would save less, and a cluster that takes other memories should not count on
it.

7.4 Test and Spares
-------------------

The seven registers of RESULT_STALL are on the scan chains, which hold 9,004 flops in 8 chains of 1,125 and 1,126
flops, as in both grades. scan_en reaches 9,148 pins, the test enables of the 144 clock gates among them. In the
shift and capture modes the gates behave as in the grades (section 5.1), and pattern generation treats the banks as
black boxes. The tester's shift count follows from the chain length. The derivative has 55 spare clusters (811 cells,
96 flops on no chain, 1.07% of the cell area) on a 17 um grid, mapped in views/weisshorn_rns_compact.spares, and every
register lies within 11.6 um of a cluster.

7.5 Open Points
---------------

With sign-off's parasitics every bank of the derivative stands 3.5 to 16.9 ps ahead of its aim at FF. The port
registers take 913 hold buffers (release 1.7: 1,102, release 1.4: 627), for which no cause was traced. DRC ran the
flow's deck on 52 of the die's 260 windows, where 61,408 markers lie in 16 rules that stock blocks break as well. The
other points of section 6 hold for the derivative as well.
