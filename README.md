# Weisshorn-RNS

Weisshorn-RNS is the base-extension multiply-accumulate engine of a homomorphic-encryption accelerator's key-switching
cluster. It converts tiles of 256 polynomial coefficients from one residue base of L = 6 primes of the form
2^28 - k*2^17 + 1 to another, by the exact base extension with overflow correction ("A high speed coprocessor for
elliptic curve", section Hardware architecture). Each lane is a pipelined 28x28 modular multiplier with a lazy 60-bit
accumulator and two-step Montgomery reduction; a full crossbar carries every lane's scaled residue to every lane in one
cycle. The block is one flat ASAP7 level, `weisshorn_rns`, with seven SRAM macros, a 1.06 GHz core clock (1.25 GHz in
its faster grade), 256-bit load and result streams and an AXI4-Lite port on a 530 MHz fabric clock.

![Final layout of the 1.06 GHz block, cells coloured by unit: the six data banks and the constant bank along the north edge, lanes 0 to 5 from west to east above their stream slots, the correction unit and the crossbar at the centre](doc/layout.png)

## Products

The table below gives each product, the command that builds and judges it from a clean checkout, its release and
commit, its sign-off state and its main figures. Every `make signoff` builds the layout from RTL to GDS with its
hand-off views, runs the installed `signoff` command with the release bars (`--release`) and then the project's own
checks. All three build from commit 13093ce, and from 0c9cc11, which adds the testbench's runs at the other lane
counts and gave the same final layouts and SIGNOFF PASS for each from clean checkouts (runs/README.rst, note 22).

| Product | Command | Release | Commit | Sign-off | Setup at SS | Hold | Workload power | Hold buffers |
|---|---|---|---|---|---|---|---|---|
| 1.06 GHz block, 943 ps, 30,822 um2 | `make signoff` | 1.8 | 13093ce | SIGNOFF PASS, own checks pass | +45.5 ps (bar +40) | +8.1 ps | 50.57 mW (goal 51.1) | 2,565 (bar 2,840) |
| 1.25 GHz grade, 800 ps, 30,822 um2 | `make signoff GRADE=1250` | 1.8 | 13093ce | SIGNOFF PASS, own checks pass | +26.2 ps (bar +25) | +9.5 ps | 55.59 mW (goal 56.4) | 3,038 (bar 3,270) |
| Compact derivative, 943 ps, 23,619 um2 | `make signoff LAYOUT=compact` | 1.8 | 13093ce | SIGNOFF PASS, own checks pass | +56.1 ps (bar +40) | +9.4 ps | 50.10 mW (goal 50.9) | 2,507 (bar 3,190) |

All three share one RTL, rtl/, with STATUS bit 5 RESULT_STALL, a clock gate on each bank and clock gates on the lanes'
once-per-coefficient stages (specification, sections 14.9, 15 and 16), and tb/ holds the testbench that checks them.
The block and the derivative share one netlist. Both grades share one outline, pin order and abstract
(views/weisshorn_rns.lef, views/weisshorn_rns.pin_order); the derivative has its own
(views/weisshorn_rns_compact.lef, views/weisshorn_rns_compact.pin_order). Release 1.8 mends the command crossing: a
fabric reset after a core reset has ended sets DROP_FABRIC for every command that it drops (interface description,
section 9.3). All three layouts are built anew from that RTL with release 1.7's flow, on unchanged outlines, pins and
abstracts. Release 1.7's layouts build from 6e8ee60, release 1.5's from ccd7e31, release 1.4's derivative from
8de80a3, release 1.2's (base and metal change of each grade) from f9cf896, and releases 1.3, 1.1 and 1.0 from
922575a, b3067ad and c40283c; runs/README.rst gives the history. The scripts of release 1.2's metal change, which no
current layout needs, are kept in eco/ and run at f9cf896.

The figures below come from the record runs of release 1.8 (`signoff run ... --record`, runs/signoff.csv and
runs/release_1_8.rst), against release 1.6's records for the grades and release 1.7's for the derivative. The release
runs from clean checkouts at 13093ce rebuilt the same final layouts and gave SIGNOFF PASS with the same figures.

| Target (SS, 0.63 V, 100 C, 5% OCV) | 1.06 GHz | Release 1.8 | Release 1.6 | 1.25 GHz | Release 1.8 | Release 1.6 |
|---|---|---|---|---|---|---|
| Core clock, setup | 943 ps, 28 ps uncertainty, at least +40 ps | +45.5 ps | +51.3 ps | 800 ps, at least +25 ps | +26.2 ps | +25.7 ps |
| Fabric clock, setup | 1,887 ps | met | met | 1,887 ps | met | met |
| Hold at FF and SS, all four modes | 10 ps uncertainty | +8.1 ps | +9.2 ps | 10 ps uncertainty | +9.5 ps | +9.2 ps |
| Stream, AXI4-Lite and test-mode budgets | 377 ps streams, 943 ps AXI4-Lite | met | met | 320 ps streams | met | met |
| Workload power (TT) | at most 51.1 mW | 50.6 mW | 50.4 mW | at most 56.4 mW | 55.6 mW | 55.5 mW |
| Core clock insertion, registers' mean at SS / FF | | 282.8 / 172.2 ps | 279.3 / 171.6 ps | | 287.1 / 176.1 ps | 292.9 / 180.1 ps |
| Root delays in the register tree | | 0 | 1 | | 1 | 2 |
| SLVT share | at most 28% of cells | 0.7% | 1.3% | at most 28% | 3.1% | 1.7% |
| Static IR drop | at most 3% per rail | 0.88% VDD, 1.21% VSS | 0.89%, 1.22% | at most 3% | 0.92%, 1.30% | 0.92%, 1.29% |
| Bank read to result write | at most L + 15 = 21 cycles | 20 | 20 | the same | 20 | 20 |
| Sustained rate | L + 1 = 7 cycles per coefficient | 7.0 | 7.0 | the same | 7.0 | 7.0 |
| Die, abstract, pin order | 30,822 um2, release 1.2's views | unchanged | unchanged | the block's | unchanged | unchanged |
| Cells | about 51,000, 7 macros | 50,239 synthesized, 56,829 placed | 50,244, 57,141 | same RTL | 52,013 synthesized, 58,920 placed | 52,545, 58,876 |
| Hold buffers | at most 2,840 / 3,270 (release 1.5 + 10%) | 2,565 (129 at bank inputs, 713 at port registers) | 2,779 (17, 698) | at most 3,270 | 3,038 (331, 913) | 2,330 (101, 757) |
| Lane medians, west to east | each between its bank and slot, in lane order | 17.3 to 193.9 um, in order | 18.6 to 191.9 um | the same | 19.1 to 193.9 um, in order | 19.4 to 195.8 um |
| Spare cells | 1 to 2% of cell area, within about 15 um of every register | 877 cells, 1.18%, 14.4 um | 1.17%, 13.7 um | the same | 877 cells, 1.15%, 13.7 um | 1.15%, 14.1 um |
| Scan | every functional flop on one of 8 chains, lengths within one flop | 9,004 flops, 1,125 and 1,126 | 9,008, 8 x 1,126 | the same | 9,004 flops | 9,008 |
| Crossbar, worst slack and longest route | | +364.5 ps, 198.5 um, no overflow | +433.7 ps, 173.8 um | | +240.3 ps, 222.3 um | +257.7 ps, 200.9 um |

The derivative's targets are the block's, on its own outline, with its own goals.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Compact derivative | Release 1.8 | Release 1.7 |
|---|---|---|---|
| Core clock, setup | 943 ps, at least +40 ps | +56.1 ps | +60.8 ps |
| Hold at FF and SS, all four modes | 10 ps uncertainty | +9.4 ps | +8.5 ps |
| Stream, AXI4-Lite and test-mode budgets | the block's | met | met |
| Workload power (TT) | at most 50.9 mW | 50.1 mW | 50.1 mW |
| Core clock insertion, registers' mean at SS / FF | | 280.8 / 174.4 ps | 266.2 / 164.0 ps |
| Bank leads at FF, root delays | aim 45 ps | 48.5 to 61.9 ps, 1 | 39.6 to 52.6 ps, 1 |
| SLVT share | at most 28% of cells | 0.6% | 0.7% |
| Static IR drop | at most 3% per rail | 1.00% VDD, 1.25% VSS | 0.99%, 1.25% |
| Latency and rate | 20 cycles, 7 cycles per coefficient | 20, 7.0 | 20, 7.0 |
| Die, abstract, pin order | 23,619 um2 (goal at most 24,000), release 1.4's views | unchanged | unchanged |
| Cells | the block's netlist | 50,239 synthesized, 56,503 placed | 50,244, 56,888 |
| Hold buffers | at most 3,190 (release 1.4 + 10%) | 2,507 (0 at bank inputs, 913 at port registers) | 2,877 (102, 1,102) |
| Lane medians, west to east | each between its bank and slot, in lane order | 15.1 to 175.4 um, in order | 15.4 to 172.6 um, in order |
| Global-route overflow | none before detailed routing | 0 | 0 |
| Spare cells | 1 to 2%, within about 15 um | 811 cells, 1.07%, 11.6 um | 811, 1.07%, 11.6 um |
| Scan | 8 chains, lengths within one flop | 9,004 flops, 1,125 and 1,126 | 9,008, 8 x 1,126 |
| Gates held open, caught | all | 8 of 8 | 8 of 8 |
| Crossbar, worst slack and longest route | | +447.6 ps, 180.7 um, no overflow | +448.5 ps, 183.4 um |

![Final layout of the 1.25 GHz grade, cells coloured by unit: the same bank row and pins, with lanes 0 to 5 in order](doc/layout_1250.png)

![Final layout of the compact derivative, cells coloured by unit: the same bank row on the smaller outline, lanes 0 to 5 in order, and the crossbar's trunk along the top of the lanes under the constant bank](doc/layout_compact.png)

The pictures are drawn from each layout's final DEF by flow/unit_picture.py (`make unit-picture`, `GRADE=1250`,
`LAYOUT=compact`); cells
with generated names take the unit of the registers that they feed, and the spare cells are black. The drops are of
the 0.7 V typical supply at which sign-off computes the power. Cell counts are sign-off's: the netlist
as synthesized, and the standard cells of the final layout without fill. Hold buffers are counted by origin
(`make report-cells`). The power, the drop and every path through a memory rest on the memories' typical-only views
and are estimates. The power saving against release 1.2 rests on the kit's memory view, which charges 1.345 pJ on
every clock edge of a bank whether it is selected or not, so a memory whose unselected clock costs less would save
less.

## Status

Closed: all three products of release 1.8, built from 13093ce and again from 0c9cc11, give SIGNOFF PASS on every check of the installed
`signoff` command with the release bars, their power goals and the eight faults that hold a clock gate open, directly
or through its test enable; their abstracts and pin orders equal the committed ones. The project's own checks pass for
each: scan shift through every chain, clock-tree slew against the constraints' 70 ps and port-register offsets within
20 ps of the mean arrival, both in every mode that the product's sign-off configuration times and at SS, TT and FF,
the crossbar report, utilization, the hand-off SDC readback, the spare clusters' reach and share, the bad input of
each own check, the four-state reset run, the SLVT share, the floorplan and scan check with the lanes in data-flow
order and the chains within one flop of each other, the bounded proofs of the crossings and the reset delay harness.
The testbench's twelve runs pass on rtl/ built with 4, 5, 7 and 8 lanes as well (`make sim-lanes`, in CI), each
against the ID register's lane and set counts (specification, section 2). No sign-off item is pending.

Open or estimated, and listed in the run records and doc/integration.rst:

- Timing, power and drop through the memories rest on their typical-only Liberty, derated by 10%, so those figures
  are estimates.
- The term of the command crossing that charges a withdrawn request to a fabric reset is reached only by a fabric
  reset shorter than the minimum, as runs/surviving_mutant.rst argues and the bounded proof shows at the clock ratios
  1:1, 2:1, 7:3 and 12:5 (`make proof-crossing`), so no test within the specification can catch a mutant of it.
  Release 1.8's mutation draws took no mutant in that term.
- Three unit benches of the command crossing (tests/unit/run.sh), whose synchronizer model lets any change resolve one
  cycle late, fail on one check: after both resets together at the minimum length, DROP_FABRIC can read 1 (14, 12
  and 9 of about 70,300 checks). The case needs a late resolution that the specification's timing excludes (section
  6.3). A fix that clears the request's seen-low flag at a core reset passes them, but its block layout overflowed
  the global route by 1, so it is not in release 1.8 (design review DR-78, runs/release_1_8.rst, section 4).
- The minimum reset length is 6.7 ns in func (specification, section 6.3). The bench and the bounded proofs have no
  path delays; the reset delay harness (`make check-reset-delays`) simulates the crossings with each routed layout's
  delays, and both faults appear at 5.7 ns and neither at 6.7 ns in all three layouts.
- With the core clock slower than about 1.5 fabric periods (outside every mode), a QUEUE command cut by a fabric reset
  can be lost without its drop flag.
- At 4, 5, 7 and 8 lanes only the testbench's runs on the RTL are made (`make sim-lanes`); coverage, mutation draws,
  netlist runs and layouts are of the product's six lanes.
- DRC runs the flow's deck on the windows that sign-off samples; the kit has no sign-off deck and no antenna rules.
- The timing models' clock-to-output arcs carry no OCV derate, so the parent applies its own (doc/integration.rst).
- The grade meets its +25 ps setup bar with 1.2 ps to spare. Its hold buffers rose from 2,330 to 3,038 with the new
  layout, within its bar of 3,270: 331 at the bank inputs, where the banks of lanes 1 and 2 stand 0.6 and 1.5 ps
  behind their 45 ps aim at FF with sign-off's parasitics (hold is met), and 913 at the port registers. The rise was
  not traced further (runs/release_1_8.rst, section 3).
- The derivative's timing models carry the block's library names (weisshorn_rns_slow, weisshorn_rns_fast), so a parent
  must not load both products' models in one session.
- The crossbar's routes are longer than in the previous layouts (the 36 pairs add up to 4,500, 5,146 and 4,529 um
  against 4,161, 4,555 and 4,344 um), with the worst slack at +364.5, +240.3 and +447.6 ps.

## Use

The sign-off command `signoff` is required, besides the synthesis, layout, simulation and equivalence tools that
tools/README.rst lists with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, the function checks of rtl/ (design, testbench, coverage and mutants), the testbench in the simulator in four states, the testbench on rtl/ built with 4, 5, 7 and 8 lanes with the bad inputs of those runs, the flow through placement of both grades and the derivative with the early sign-off and the floorplan (lane order included), spare and scan checks, and equivalence of the 1.06 GHz grade's placed netlist, the function checks and the layouts side by side (15 minutes at 0c9cc11, beside the three sign-off runs) |
| `make` | every result of the 1.06 GHz block from the committed files: synthesis to GDS, the hand-off views and the crossbar report |
| `make check-fold` | rtl/ and tb/ against release 1.5's patched sources (from the history), and equivalence of the synthesized netlist with them |
| `make layout` | synthesis to GDS and the hand-off views in build/flow/ |
| `make signoff` | the layout, the whole sign-off run with the release bars (`signoff run signoff/weisshorn_rns.toml --release`) and the project's own checks (from clean checkouts at 0c9cc11, three side by side beside CI: 74 minutes for the block, 84 for the grade and 72 for the derivative) |
| `make sim`, `make sim-xprop` | the testbench runs on rtl/, and the four-state reset run |
| `make sim-lanes`, `make check-lanes-bad` | the testbench's twelve runs on rtl/ built with 4, 5, 7 and 8 lanes (sign-off's bench check runs the product's six), and the two bad inputs that must fail them: nine constant sets at four lanes (tests/lanes/sets_limit.patch) and a design left at six lanes |
| `make check-reset-delays` | the reset delay harness on the routed layout, with sign-off's parasitics |
| `make proof-crossing`, `make proof-stall` | the bounded proofs of the command crossing and of the RESULT_STALL crossings under resets |
| `make report-paths`, `report-classes`, `report-cells`, `report-clock-gating`, `report-model-arcs`, `report-scan-enable`, `report-bank-leads`, `report-lanes` | worst paths with sign-off's parasitics, slack by path class of any stage (`STAGE=4_cts`), cells added after synthesis by origin, clock gating, the timing models' port arcs, the scan enable's arrival, each bank's clock lead, and each lane's place and wires, in build/flow/reports/ |
| `make report-power-units`, `report-gate-duty` | after a sign-off run: workload power by unit, and each clock gate's enable duty on the workload |

Each command takes `GRADE=1250` for the 1.25 GHz grade, which builds in build/flow_1250/ and signs off under
signoff/weisshorn_rns_1250.toml, or `LAYOUT=compact` for the derivative, which builds in build/flow_compact/ and signs
off under signoff/weisshorn_rns_compact.toml.

The hand-off views for the cluster owner are built by `make layout` into build/flow/ (build/flow_1250/ for the grade,
build/flow_compact/ for the derivative).
doc/integration.rst describes them with the outline, pins, clocks, budgets, power, test and the spare map:

| View | File in build/flow/ | Committed in views/ |
|---|---|---|
| GDS (memories as empty cells) | final/weisshorn_rns.gds | no |
| Abstract, the same for both grades | views/weisshorn_rns.lef | yes, and the derivative's as weisshorn_rns_compact.lef |
| SS and FF timing models (func mode) | views/weisshorn_rns_slow.lib, views/weisshorn_rns_fast.lib | yes, as weisshorn_rns_1250_{slow,fast}.lib for the grade and weisshorn_rns_compact_{slow,fast}.lib for the derivative |
| Spare map | views/weisshorn_rns.spares (`make check-spares-final`) | yes, and the grade's and the derivative's as weisshorn_rns_1250.spares and weisshorn_rns_compact.spares |
| Netlist | views/weisshorn_rns.v | no |
| SPEF per corner | views/weisshorn_rns_slow.spef, views/weisshorn_rns_fast.spef | no |
| SDC per mode and corner | views/weisshorn_rns_{func,shift,capture,scan_enable}_{slow,fast}.sdc | no |
| Pin order, the same for both grades | views/weisshorn_rns.pin_order | yes, and the derivative's as weisshorn_rns_compact.pin_order |
| Crossbar report | views/weisshorn_rns_crossbar.rpt (`make check-crossbar`) | no |

Sign-off compares each committed view with the one just built, in every product. The committed files are generated:
the abstract, pin order and models name flow/views.tcl in their first line, the spare maps scripts/check_spares.py.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface (ports, registers, ordering), integration notes, design review, layout pictures of both grades and of the derivative |
| rtl/ | the block's SystemVerilog, one module per file |
| tb/ | top-level testbench, four-state run, simulation models of the memories and the clock gate |
| model/ | bit-exact Python reference model and the vector generator |
| tests/ | generated vectors and bad inputs of the own checks (cases/), unit testbenches of the units (unit/), bounded proofs of the crossings under resets with their shared clock timebase (formal/), the reset delay harness (reset_delays/), the faults that sign-off plants (faults/), the second top that builds the testbench's design at another lane count and the bad input of those runs (lanes/) |
| constraints/ | func, shift, capture and scan_enable mode SDC, and the tester's clocks and ports that the test modes share |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configurations of both grades and the derivative, their modes and common entries, locked limits and bump points |
| runs/ | table of runs, their records and the release history |
| tools/ | make includes, the synthesis script and notes on the tools |
| views/ | committed hand-off views: abstracts, timing models of every product, pin orders, spare maps |
| design.json, design_1250.json | the design's description for sign-off, one for each grade's core period, over rtl/ and tb/ |
