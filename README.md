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
commit, and its sign-off state. Every `make signoff` builds the layout from RTL to GDS with its hand-off views, runs the
installed `signoff` command with the release bars (`--release`) and then the project's own checks.

| Product | Command | Release | Commit | Sign-off |
|---|---|---|---|---|
| 1.06 GHz block, 943 ps | `make signoff` | 1.5 | ccd7e31 | SIGNOFF PASS, power goal 57.0 mW met, own checks pass |
| 1.25 GHz grade, 800 ps | `make signoff GRADE=1250` | 1.5 | ccd7e31 | SIGNOFF PASS, power goal 64.0 mW met, own checks pass |
| Compact derivative, 943 ps, 23,619 um2 | `make signoff LAYOUT=compact` at that commit | 1.4 | 8de80a3 | SIGNOFF PASS at 8de80a3, power goal 63.5 mW met |

Both grades of release 1.5 share one RTL, outline, pin order and abstract (views/weisshorn_rns.lef,
views/weisshorn_rns.pin_order), and differ in their netlists, timing models and power. They are synthesized from the
block's RTL in rtl/ with three patches applied in order: STATUS bit 5 RESULT_STALL, the bank clock gates and the stage
clock gates (specification, section 15). `make sources` writes these sources to build/src, and `make sources
SOURCES_OUT=dir` copies them to another folder. Release 1.2's layouts (base and metal change of each grade) build from
f9cf896, and releases 1.3, 1.1 and 1.0 from 922575a, b3067ad and c40283c; runs/README.rst gives the history.

The figures below come from the record runs of both grades (`signoff run ... --record`, runs/signoff.csv at commit
ccd7e31, runs/release_1_5.rst), against release 1.2's records. Release 1.2's base layouts, whose figures its changed
layouts share, were built again from f9cf896 for this comparison and gave their recorded power and slack. The release
runs from clean checkouts at ccd7e31 rebuilt the same final layouts byte for byte and gave SIGNOFF PASS with the same
figures. Later commits change only documents, records, the committed spare maps, and report scripts with the session
script that they share with the reset delay harness, whose results are unchanged.

| Target (SS, 0.63 V, 100 C, 5% OCV) | 1.06 GHz | Release 1.5 | Release 1.2 | 1.25 GHz | Release 1.5 | Release 1.2 |
|---|---|---|---|---|---|---|
| Core clock, setup | 943 ps, 28 ps uncertainty, at least +40 ps | +44.5 ps | +58.4 ps | 800 ps, at least +25 ps | +32.8 ps | +37.2 ps |
| Fabric clock, setup | 1,887 ps | met | met | 1,887 ps | met | met |
| Hold at FF and SS, all four modes | 10 ps uncertainty | +8.1 ps | +11.7 ps | 10 ps uncertainty | +8.4 ps | +12.2 ps |
| Stream, AXI4-Lite and test-mode budgets | 377 ps streams, 943 ps AXI4-Lite | met | met | 320 ps streams | met | met |
| Workload power (TT) | at most 57.0 mW | 50.6 mW | 75.3 mW | at most 64.0 mW | 55.9 mW | 85.2 mW |
| SLVT share | at most 28% of cells | 0.8% | 1.1% | at most 28% | 4.1% | 0.5% |
| Static IR drop | at most 3% per rail | 0.91% VDD, 1.22% VSS | 1.93% VSS | at most 3% | 0.93%, 1.28% | 2.13% VSS |
| Bank read to result write | at most L + 15 = 21 cycles | 20 | 20 | the same | 20 | 20 |
| Sustained rate | L + 1 = 7 cycles per coefficient | 7.0 | 7.0 | the same | 7.0 | 7.0 |
| Die, abstract, pin order | 30,822 um2, release 1.2's views | unchanged | | the block's | unchanged | |
| Cells | about 51,000, 7 macros | 50,244 synthesized, 56,770 placed | 50,138, 59,642 | same RTL | 52,545, 59,110 | 52,306, 61,490 |
| Hold buffers | at most 4,000 | 2,585 (156 at bank inputs) | 5,718 (2,238) | at most 4,000 | 2,971 (32) | 5,562 (2,530) |
| Spare cells | 1 to 2% of cell area, within about 15 um of every register | 877 cells, 1.18%, 13.6 um | 1.2%, 14.0 um | the same | 877 cells, 1.15%, 13.7 um | 1.1%, 13.7 um |
| Scan | every functional flop on one of 8 chains | 9,008 flops, 8 x 1,126 | 9,001; RESULT_STALL's 7 on no chain | the same | 9,008 flops | 9,001 |
| Crossbar, worst slack and longest route | | +475.6 ps, 165.8 um, no overflow | +476.1 ps, 208.8 um | | +319.2 ps, 180.8 um | +332.0 ps, 183.6 um |

![Final layout of the 1.25 GHz grade, cells coloured by unit: the same bank row and pins, with lane 1's logic placed west of lane 0's](doc/layout_1250.png)

The pictures are drawn from each grade's final DEF by flow/unit_picture.py (`make unit-picture`, `GRADE=1250`); cells
with generated names take the unit of the registers that they feed, and the spare cells are black. The drops are of
the 0.7 V typical supply at which sign-off computes the power. Cell counts are sign-off's: the netlist
as synthesized, and the standard cells of the final layout without fill. Hold buffers are counted by origin
(`make report-cells`). The power, the drop and every path through a memory rest on the memories' typical-only views
and are estimates. The power saving rests on the kit's memory view, which charges 1.345 pJ on every clock edge of a
bank whether it is selected or not: the bank clock gates take 14.7 mW of the saving in the block and 17.3 mW in the
grade, and a memory whose unselected clock costs less would save less.

## Status

Closed: both grades of release 1.5 give SIGNOFF PASS on every check of the installed `signoff` command with the release
bars, their power goals and the eight faults that hold a clock gate open, directly or through its test enable; their
abstract and pin order equal the committed ones. The project's own checks pass for each grade: scan shift through
every chain, clock-tree slew against the constraints' 70 ps at every corner, port-register offsets within 20 ps of the
mean arrival, the crossbar report, utilization, the hand-off SDC readback, the spare clusters' reach and share, the
bad input of each own check, the four-state reset run, the SLVT share, the floorplan and scan check, the bounded proofs
of the crossings and the reset delay harness. No sign-off item is pending.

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
- The bank clocks are set at FF on global routes. The trims come in steps of 10 to 20 ps and stop at the aim, so
  banks are clocked up to 20 ps (block) and 24 ps (grade) ahead of their 45 ps aim (runs/release_1_5.rst, section 3).
- In the 1.25 GHz grade the placer puts lane 1's logic west of lane 0's; every budget is met. The floorplan check can
  hold the lane order (`--lane-order`, as in release 1.4's derivative), but the grades do not ask it.
- A copy of the product bits for the scaling reduction saved a further 0.75 mW in the 1.06 GHz grade but left setup at
  +35.4 ps, below the +40 ps bar, and was not kept (runs/release_1_5.rst, section 5).

## Use

The sign-off command `signoff` is required, besides the synthesis, layout, simulation and equivalence tools that
tools/README.rst lists with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, the function checks of the product's sources (design, testbench, coverage and mutants), the block's RTL under the testbench in tb/, the flow through placement of both grades with the early sign-off and the floorplan, spare and scan checks, and equivalence of the 1.06 GHz grade's placed netlist, the function checks and the layouts side by side (11 minutes at ef52240, and 13 at c57979e beside both grades' release runs) |
| `make` | every result of the 1.06 GHz block from the committed files: the sources, synthesis to GDS, the hand-off views and the crossbar report |
| `make sources` | the product's sources in build/src (`SOURCES_OUT=dir` also copies them to dir) |
| `make layout` | synthesis to GDS and the hand-off views in build/flow/ |
| `make signoff` | the layout, the whole sign-off run with the release bars (`signoff run signoff/weisshorn_rns.toml --release`) and the project's own checks (87 minutes for the block and 98 for the grade from clean checkouts at ccd7e31, the two side by side from a clean checkout) |
| `make sim`, `make sim-xprop` | the testbench runs on the product's sources, and the four-state reset run |
| `make check-reset-delays` | the reset delay harness on the routed layout, with sign-off's parasitics |
| `make proof-crossing`, `make proof-stall` | the bounded proofs of the command crossing and of the RESULT_STALL crossings under resets |
| `make report-paths`, `report-classes`, `report-cells`, `report-clock-gating`, `report-model-arcs`, `report-scan-enable`, `report-bank-leads` | worst paths with sign-off's parasitics, slack by path class of any stage (`STAGE=4_cts`), cells added after synthesis by origin, clock gating, the timing models' port arcs, the scan enable's arrival and each bank's clock lead, in build/flow/reports/ |
| `make report-power-units`, `report-gate-duty` | after a sign-off run: workload power by unit, and each clock gate's enable duty on the workload |

Each command takes `GRADE=1250` for the 1.25 GHz grade, which builds in build/flow_1250/ and signs off under
signoff/weisshorn_rns_1250.toml.

The hand-off views for the cluster owner are built by `make layout` into build/flow/ (build/flow_1250/ for the grade).
doc/integration.rst describes them with the outline, pins, clocks, budgets, power, test and the spare map:

| View | File in build/flow/ | Committed in views/ |
|---|---|---|
| GDS (memories as empty cells) | final/weisshorn_rns.gds | no |
| Abstract, the same for both grades | views/weisshorn_rns.lef | yes |
| SS and FF timing models (func mode) | views/weisshorn_rns_slow.lib, views/weisshorn_rns_fast.lib | yes, and the grade's as weisshorn_rns_1250_{slow,fast}.lib |
| Spare map | views/weisshorn_rns.spares (`make check-spares-final`) | yes, and the grade's as weisshorn_rns_1250.spares |
| Netlist | views/weisshorn_rns.v | no |
| SPEF per corner | views/weisshorn_rns_slow.spef, views/weisshorn_rns_fast.spef | no |
| SDC per mode and corner | views/weisshorn_rns_{func,shift,capture,scan_enable}_{slow,fast}.sdc | no |
| Pin order, the same for both grades | views/weisshorn_rns.pin_order | yes |
| Crossbar report | views/weisshorn_rns_crossbar.rpt (`make check-crossbar`) | no |

Sign-off compares each committed view with the one just built, in both grades. The committed files are generated:
the abstract, pin order and models name flow/views.tcl in their first line, the spare maps scripts/check_spares.py.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface (ports, registers, ordering), integration notes, design review, layout pictures of both grades and of release 1.4's derivative |
| rtl/ | the block's SystemVerilog, one module per file |
| eco/ | the patches that make the product's sources from rtl/ and tb/: RESULT_STALL, the bank clock gates and the stage clock gates |
| tb/ | top-level testbench, four-state run, simulation models of the memories and the clock gate |
| model/ | bit-exact Python reference model and the vector generator |
| tests/ | generated vectors and bad inputs of the own checks (cases/), unit testbenches of the units (unit/), bounded proofs of the crossings under resets with their shared clock timebase (formal/), the reset delay harness (reset_delays/), the faults that sign-off plants (faults/) |
| constraints/ | func, shift, capture and scan_enable mode SDC, and the tester's clocks and ports that the test modes share |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configurations of both grades, their modes and common entries, locked limits and bump points |
| runs/ | table of runs, their records and the release history |
| tools/ | make includes, the synthesis script and notes on the tools |
| views/ | committed hand-off views: abstract, timing models of both grades, pin order, spare maps |
| design.json, design_1250.json | the design's description for sign-off, one for each grade's core period, over the product's sources |
