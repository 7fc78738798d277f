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
checks. All three build from commit 6e8ee60.

| Product | Command | Release | Commit | Sign-off | Setup at SS | Hold | Workload power | Hold buffers |
|---|---|---|---|---|---|---|---|---|
| 1.06 GHz block, 943 ps, 30,822 um2 | `make signoff` | 1.7 | 6e8ee60 (release 1.6's layout) | SIGNOFF PASS, own checks pass | +51.3 ps (bar +40) | +9.2 ps | 50.40 mW (goal 51.1) | 2,779 (bar 2,840) |
| 1.25 GHz grade, 800 ps, 30,822 um2 | `make signoff GRADE=1250` | 1.7 | 6e8ee60 (release 1.6's layout) | SIGNOFF PASS, own checks pass | +25.7 ps (bar +25) | +9.2 ps | 55.52 mW (goal 56.4) | 2,330 (bar 3,270) |
| Compact derivative, 943 ps, 23,619 um2 | `make signoff LAYOUT=compact` | 1.7 | 6e8ee60 | SIGNOFF PASS, own checks pass | +60.8 ps (bar +40) | +8.5 ps | 50.13 mW (goal 50.9) | 2,877 (bar 3,190) |

All three share one RTL, rtl/, with STATUS bit 5 RESULT_STALL, a clock gate on each bank and clock gates on the lanes'
once-per-coefficient stages (specification, sections 14.9, 15 and 16), and tb/ holds the testbench that checks them.
The block and the derivative share one netlist. Both grades share one outline, pin order and abstract
(views/weisshorn_rns.lef, views/weisshorn_rns.pin_order); the derivative has its own
(views/weisshorn_rns_compact.lef, views/weisshorn_rns_compact.pin_order). Release 1.7 brings the derivative onto rtl/
and the grades' flow with one floorplan change of its own, a density cap on the crossbar's trunk (specification,
section 17), and leaves both grades' layouts as release 1.6 made them: the make of 6e8ee60 rebuilds their final DEFs
and views byte for byte. Release 1.5's layouts build from ccd7e31, release 1.4's derivative from 8de80a3, release
1.2's (base and metal change of each grade) from f9cf896, and releases 1.3, 1.1 and 1.0 from 922575a, b3067ad and
c40283c; runs/README.rst gives the history.

The grades' figures below come from their record runs of release 1.6 (`signoff run ... --record`, runs/signoff.csv and
runs/release_1_6.rst), against release 1.5's records. The derivative's come from its record run of release 1.7
(runs/release_1_7.rst), against release 1.4's. The release runs from clean checkouts at 6e8ee60 rebuilt the same final
layouts and gave SIGNOFF PASS with the same figures. Later commits change only documents and records.

| Target (SS, 0.63 V, 100 C, 5% OCV) | 1.06 GHz | Release 1.6 | Release 1.5 | 1.25 GHz | Release 1.6 | Release 1.5 |
|---|---|---|---|---|---|---|
| Core clock, setup | 943 ps, 28 ps uncertainty, at least +40 ps | +51.3 ps | +44.5 ps | 800 ps, at least +25 ps | +25.7 ps | +32.8 ps |
| Fabric clock, setup | 1,887 ps | met | met | 1,887 ps | met | met |
| Hold at FF and SS, all four modes | 10 ps uncertainty | +9.2 ps | +8.1 ps | 10 ps uncertainty | +9.2 ps | +8.4 ps |
| Stream, AXI4-Lite and test-mode budgets | 377 ps streams, 943 ps AXI4-Lite | met | met | 320 ps streams | met | met |
| Workload power (TT) | at most 51.1 mW | 50.4 mW | 50.6 mW | at most 56.4 mW | 55.5 mW | 55.9 mW |
| Core clock insertion, registers' mean at SS / FF | | 279.3 / 171.6 ps | 321.4 / 197.0 ps | | 292.9 / 180.1 ps | 311.3 / 192.1 ps |
| Root delays in the register tree | | 1 | 4 | | 2 | 2 |
| SLVT share | at most 28% of cells | 1.3% | 0.8% | at most 28% | 1.7% | 4.1% |
| Static IR drop | at most 3% per rail | 0.89% VDD, 1.22% VSS | 0.91%, 1.22% | at most 3% | 0.92%, 1.29% | 0.93%, 1.28% |
| Bank read to result write | at most L + 15 = 21 cycles | 20 | 20 | the same | 20 | 20 |
| Sustained rate | L + 1 = 7 cycles per coefficient | 7.0 | 7.0 | the same | 7.0 | 7.0 |
| Die, abstract, pin order | 30,822 um2, release 1.2's views | unchanged | unchanged | the block's | unchanged | unchanged |
| Cells | about 51,000, 7 macros | 50,244 synthesized, 57,141 placed | 50,244, 56,770 | same RTL | 52,545 synthesized, 58,876 placed | 52,545, 59,110 |
| Hold buffers | at most 2,840 / 3,270 (release 1.5 + 10%) | 2,779 (17 at bank inputs, 698 at port registers) | 2,585 (156, 768) | at most 3,270 | 2,330 (101, 757) | 2,971 (32, 945) |
| Lane medians, west to east | each between its bank and slot, in lane order | 18.6 to 191.9 um, in order | in order | the same | 19.4 to 195.8 um, in order | lanes 0 and 1 swapped |
| Spare cells | 1 to 2% of cell area, within about 15 um of every register | 877 cells, 1.17%, 13.7 um | 1.18%, 13.6 um | the same | 877 cells, 1.15%, 14.1 um | 1.15%, 13.7 um |
| Scan | every functional flop on one of 8 chains | 9,008 flops, 8 x 1,126 | 9,008 | the same | 9,008 flops | 9,008 |
| Crossbar, worst slack and longest route | | +433.7 ps, 173.8 um, no overflow | +475.6 ps, 165.8 um | | +257.7 ps, 200.9 um | +319.2 ps, 180.8 um |

The derivative's targets are the block's, on its own outline, with its own goals.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Compact derivative | Release 1.7 | Release 1.4 |
|---|---|---|---|
| Core clock, setup | 943 ps, at least +40 ps | +60.8 ps | +50.4 ps |
| Hold at FF and SS, all four modes | 10 ps uncertainty | +8.5 ps | +8.8 ps |
| Stream, AXI4-Lite and test-mode budgets | the block's | met | met |
| Workload power (TT) | at most 50.9 mW | 50.1 mW | 60.0 mW |
| Core clock insertion, registers' mean at SS / FF | | 266.2 / 164.0 ps | 263.4 / 160.8 ps |
| Bank leads at FF, root delays | aim 45 ps | 39.6 to 52.6 ps, 1 | 29.7 to 43.2 ps, none |
| SLVT share | at most 28% of cells | 0.7% | 0.8% |
| Static IR drop | at most 3% per rail | 0.99% VDD, 1.25% VSS | 1.03%, 1.33% |
| Latency and rate | 20 cycles, 7 cycles per coefficient | 20, 7.0 | 20, 7.0 |
| Die, abstract, pin order | 23,619 um2 (goal at most 24,000), release 1.4's views | unchanged | 23,619 um2 |
| Cells | the block's netlist | 50,244 synthesized, 56,888 placed | 50,025, 56,361 |
| Hold buffers | at most 3,190 (release 1.4 + 10%) | 2,877 (102 at bank inputs, 1,102 at port registers) | 2,901 (762, 627) |
| Lane medians, west to east | each between its bank and slot, in lane order | 15.4 to 172.6 um, in order | 16.1 to 172.3 um, in order |
| Global-route overflow | none before detailed routing | 0 | 0 (1 in the trial with the stage gates) |
| Spare cells | 1 to 2%, within about 15 um | 811 cells, 1.07%, 11.6 um | 811, 1.08%, 11.5 um |
| Scan | 8 chains | 9,008 flops, 8 x 1,126 | the same |
| Gates held open, caught | all | 8 of 8 | 2 of 2 |
| Crossbar, worst slack and longest route | | +448.5 ps, 183.4 um, no overflow | +462.5 ps, 179.4 um |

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

Closed: the compact derivative of release 1.7 and both grades of release 1.6, built from 6e8ee60, give SIGNOFF PASS on
every check of the installed `signoff` command with the release bars, their power goals and the eight faults that hold
a clock gate open, directly or through its test enable; their abstracts and pin orders equal the committed ones. The
project's own checks pass for each: scan shift through every chain, clock-tree slew against the constraints' 70 ps at
every corner, port-register offsets within 20 ps of the mean arrival, the crossbar report, utilization, the hand-off
SDC readback, the spare clusters' reach and share, the bad input of each own check, the four-state reset run, the SLVT
share, the floorplan and scan check with the lanes in data-flow order, the bounded proofs of the crossings and the
reset delay harness. The RTL in rtl/ is release 1.5's product sources, proved equivalent to them (`make check-fold`).
No sign-off item is pending.

Open or estimated, and listed in the run records and doc/integration.rst:

- Timing, power and drop through the memories rest on their typical-only Liberty, derated by 10%, so those figures
  are estimates.
- One mutant of the command crossing survives. Its branch is dead at every reset of the specified minimum length, as
  runs/surviving_mutant.rst argues and the bounded proof shows at the clock ratios 1:1, 2:1, 7:3 and 12:5
  (`make proof-crossing`).
- The minimum reset length is 6.7 ns in func (specification, section 6.3). The bench and the bounded proofs have no
  path delays; the reset delay harness (`make check-reset-delays`) simulates the crossings with each routed layout's
  delays, and both faults appear at 5.7 ns and neither at 6.7 ns in both grades.
- With the core clock slower than about 1.5 fabric periods (outside every mode), a QUEUE command cut by a fabric reset
  can be lost without its drop flag.
- DRC runs the flow's deck on the windows that sign-off samples; the kit has no sign-off deck and no antenna rules.
- The timing models' clock-to-output arcs carry no OCV derate, so the parent applies its own (doc/integration.rst).
- The bank clocks are set at FF on global routes. With sign-off's parasitics one bank of each grade stands just behind
  its 45 ps aim at FF (lane 5's by 0.2 ps in the block, lane 2's by 0.9 ps in the grade), and hold is met there.
  Others stand up to 7 ps (block) and 15 ps (grade) ahead (runs/release_1_6.rst, section 3).
- The grade's bank inputs take 101 hold buffers against release 1.5's 32, most of them added by the global-route
  repair where two trimmed banks meet hold narrowly; its hold buffers in all fall from 2,971 to 2,330.
- With the lanes in order the crossbar's routes are longer (the 36 pairs add up to 4,161 um against 3,774 um in the
  block, and 4,555 um against 4,126 um in the grade); its worst slack falls from +475.6 to +433.7 ps and from
  +319.2 to +257.7 ps.
- The grade's worst setup path runs from lane 4's last result stage into the result packer, at +25.7 ps against the
  +25 ps bar (release 1.5: +32.8 ps, between two stage gates). The path lost its SLVT cells in the repair after the
  tree and took a hold buffer that sign-off does not need; three trials of a wider repair margin either overflowed
  the global route or took more hold buffers than the grade's bar (runs/release_1_7.rst, section 6).
- The block's hold buffers rose by 194 in release 1.6 at the command crossing, timed in the test modes, because the
  fabric tree's delay step now leaves the fabric clock 10.2 ps ahead of the core's. A rule that keeps it behind saves
  about 300 buffers but changes the block's timing models, and is not taken (runs/release_1_7.rst, section 7).
- With sign-off's parasitics six of the derivative's banks stand 1.3 to 5.4 ps behind their 45 ps aim at FF (release
  1.4: up to 15.3 ps), where hold is met. Its port registers take 1,102 hold buffers against release 1.4's 627,
  which was not traced.

## Use

The sign-off command `signoff` is required, besides the synthesis, layout, simulation and equivalence tools that
tools/README.rst lists with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, the function checks of rtl/ (design, testbench, coverage and mutants), the testbench in the simulator in four states, the flow through placement of both grades and the derivative with the early sign-off and the floorplan (lane order included), spare and scan checks, and equivalence of the 1.06 GHz grade's placed netlist, the function checks and the layouts side by side (13 minutes at 850d92b, beside the derivative's record run) |
| `make` | every result of the 1.06 GHz block from the committed files: synthesis to GDS, the hand-off views and the crossbar report |
| `make check-fold` | rtl/ and tb/ against release 1.5's patched sources (from the history), and equivalence of the synthesized netlist with them |
| `make layout` | synthesis to GDS and the hand-off views in build/flow/ |
| `make signoff` | the layout, the whole sign-off run with the release bars (`signoff run signoff/weisshorn_rns.toml --release`) and the project's own checks (from clean checkouts at 6e8ee60, three side by side: 103 minutes for the block, 100 for the grade and 82 for the derivative, of which 7 to 8 for the layout and the views and 12 to 13 for the own checks) |
| `make sim`, `make sim-xprop` | the testbench runs on rtl/, and the four-state reset run |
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
| tests/ | generated vectors and bad inputs of the own checks (cases/), unit testbenches of the units (unit/), bounded proofs of the crossings under resets with their shared clock timebase (formal/), the reset delay harness (reset_delays/), the faults that sign-off plants (faults/) |
| constraints/ | func, shift, capture and scan_enable mode SDC, and the tester's clocks and ports that the test modes share |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configurations of both grades and the derivative, their modes and common entries, locked limits and bump points |
| runs/ | table of runs, their records and the release history |
| tools/ | make includes, the synthesis script and notes on the tools |
| views/ | committed hand-off views: abstracts, timing models of every product, pin orders, spare maps |
| design.json, design_1250.json | the design's description for sign-off, one for each grade's core period, over rtl/ and tb/ |
