# Weisshorn-RNS

Weisshorn-RNS is the base-extension multiply-accumulate engine of a homomorphic-encryption accelerator's key-switching
cluster. It converts tiles of 256 polynomial coefficients from one residue base of L = 6 primes of the form
2^28 - k*2^17 + 1 to another, by the exact base extension with overflow correction ("A high speed coprocessor for
elliptic curve", section Hardware architecture). Each lane is a pipelined 28x28 modular multiplier with a lazy 60-bit
accumulator and two-step Montgomery reduction; a full crossbar carries every lane's scaled residue to every lane in one
cycle. The block is one flat ASAP7 level, `weisshorn_rns`, with seven SRAM macros, a 1.06 GHz core clock (1.25 GHz in
its faster grade), 256-bit load and result streams and an AXI4-Lite port on a 530 MHz fabric clock.

![Final layout, cells coloured by unit: the six data banks and the constant bank along the north edge, lanes 0 to 5 from west to east above their stream slots, the correction unit and the crossbar at the centre](doc/layout.png)

The layout is 220.8 x 139.6 um (core 216.486 x 135.270 um). The picture shows release 1.2's product in the 1.06 GHz
grade, the changed layout, drawn from its final DEF by flow/unit_picture.py (`make unit-picture LAYOUT=stall`); cells
with generated names take the unit of the registers that they feed, and the spare cells are black.

Release 1.3 adds a compact derivative of the 1.06 GHz block (`LAYOUT=compact`, section below): release 1.2's product,
RESULT_STALL included, synthesized from RTL on a die 23.4% smaller. Release 1.4 gates the derivative's bank clocks by
their selects, which takes its workload power from 74.8 mW to 60.0 mW on the same outline, pins and abstract.

The block comes in two speed grades of the same RTL, outline, pins and abstract: the 1.06 GHz block, which is the
default build, and a 1.25 GHz grade with the core clock at 800 ps (`GRADE=1250`). Each grade has two layouts in
release 1.2. The base is release 1.1's block with spare cells in its base layers. The changed layout adds STATUS bit 5,
RESULT_STALL, in metal alone on the routed base (`LAYOUT=stall`), and is the product of release 1.2. Release 1.4 is
commit 8de80a3 and changes only the derivative; release 1.3 is commit 922575a, release 1.2 commit f9cf896, release 1.1
commit b3067ad and release 1.0, the 1.06 GHz block alone, commit c40283c. Release 1.3's derivative builds from its own
commit: built again from 922575a during release 1.4, its final DEF equals that of release 1.3's release run. The
layouts of releases 1.0 and 1.1 were built again from their own commits during release 1.3.

The figures below come from the record runs of the four layouts (`signoff run ... --record`, runs/release_1_2.rst):
the bases and changed layouts of commit 370642a. The release runs of release 1.2 from clean checkouts rebuilt the same
layouts and gave SIGNOFF PASS with the same figures, and so did those of release 1.3 at commit 922575a (base and
changed layout of each grade in turn, with the derivative beside them). Release 1.4 changed flow scripts that these
layouts share, behind settings that only the derivative sets: at release 1.4's commit the four layouts were built
again, and their final DEFs are byte for byte those that release 1.3 signed off. They were not signed off again at
that commit.

| Target (SS, 0.63 V, 100 C, 5% OCV) | 1.06 GHz | Base | Changed | 1.25 GHz | Base | Changed |
|---|---|---|---|---|---|---|
| Core clock, setup | 943 ps, 28 ps uncertainty | +58.4 ps | +58.4 ps | 800 ps, 28 ps uncertainty | +37.2 ps | +37.2 ps |
| Fabric clock, setup | 1,887 ps | met | met | 1,887 ps | met | met |
| Hold at FF and SS | 10 ps uncertainty | +11.7 ps | +11.7 ps | 10 ps uncertainty | +12.2 ps | +12.2 ps |
| Stream port budgets | 377 ps in and out | met | met | 320 ps in and out | met | met |
| AXI4-Lite port budgets | 943 ps in and out | met | met | 943 ps in and out | met | met |
| Test modes | 10 ns, setup and hold; scan_en timed | met | met | the same | met | met |
| SLVT share | at most 28% of cells | 1.1% | 1.1% | at most 28% | 0.5% | 0.5% |
| Bank read to result write | at most L + 15 = 21 cycles | 20 | 20 | at most 21 cycles | 20 | 20 |
| Sustained rate | L + 1 = 7 cycles per coefficient | 7.0 | 7.0 | 7 cycles per coefficient | 7.0 | 7.0 |
| Static IR drop | at most 3% per rail | 1.93% | 1.93% | at most 3% per rail | 2.13% | 2.13% |
| Workload power | none | 75.3 mW | 75.3 mW | none | 85.2 mW | 85.2 mW |
| Size | about 51,000 cells, 7 macros | 50,138 synthesized, 59,642 placed | 50,292 synthesized, 59,642 placed | same RTL | 52,306 synthesized, 61,490 placed | 52,011 synthesized, 61,490 placed |
| Outline | 1.6:1 from 46% utilization, frozen | 51.5% routed | 51.5% routed | the block's | 52.4% routed | 52.4% routed |
| Spare cells | about 1 to 2% of the cell area, within about 15 um of every register | 877 cells, 1.2%, 14.0 um at worst | 39 taken | the same | 877 cells, 1.1%, 13.7 um | 37 taken |
| Scan | 8 chains | 9,001 flops on 8 chains, flushed | the same; the change's 7 flops on no chain | 8 chains | the same | the same |
| Clock gating | throughout | 88 gates; 8,729 of 9,009 flops | the same | throughout | the same | the same |

The drops are of the 0.7 V typical supply at which sign-off computes the power. Cell counts are sign-off's: the
netlist as synthesized, and the standard cells of the final layout without fill. The changed layouts' synthesized
count is that of the patched RTL, which is the reference of their equivalence check. The IR drop and power figures
rest on the memories' typical-only views and are estimates.

## Compact derivative

![Compact derivative's layout, cells coloured by unit: the same bank row on the narrower north edge, lanes 0 to 5 from west to east between their banks and their slots, the correction unit and the crossbar at the centre](doc/layout_compact.png)

The derivative is 193.104 x 122.310 um (core 188.784 x 117.990 um), sized from 60% of the frozen area instead of
46%, with narrower bank channels, a bank clock branch aimed by design, a finer spare grid and its own pin order and
abstract (specification, section 14; design review DR-34 to DR-41; runs/compact.rst). Release 1.4 gates each bank's
clock by its select in the branch (specification, section 14.9; design review DR-42 to DR-47; runs/power_recovery.rst).
The picture is drawn from its final DEF by `make unit-picture LAYOUT=compact`. Release 1.4's figures come from the
record run of the layout of commit a6c59b4's flow. The release run from a clean checkout at commit 8de80a3 rebuilt
the same final DEF and gave SIGNOFF PASS with the release bars and the same figures, and its own checks passed.
Release 1.3's figures come from its record run at commit 3f4b575, equal to its release run at 922575a.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Release 1.4 | Release 1.3 | Block's base, release 1.2 |
|---|---|---|---|
| Die area, at most 24,000 um2 (block: 30,823) | 23,619 um2, abstract and pin order unchanged | 23,619 um2 | 30,822 um2 |
| Outline: 1.6:1 from 60% of the frozen 13,341 um2 | 188.784 x 117.990 um core, 66.7% routed | the same | 216.486 x 135.270 um core from 46%, 51.5% routed |
| Workload power, at most 63.5 mW (release 1.4's goal) | 60.0 mW | 74.8 mW | 75.3 mW |
| Core clock 943 ps, setup, 28 ps uncertainty | +50.4 ps | +54.8 ps | +58.4 ps |
| Hold at FF and SS, 10 ps uncertainty | +8.8 ps | +7.3 ps | +11.7 ps |
| Stream, AXI4-Lite and test-mode budgets | met | met | met |
| SLVT, at most 28% of cells | 0.8% | 0.2% | 1.1% |
| Bank read to result write, at most 21 cycles | 20 | 20 | 20 |
| Sustained rate, 7 cycles per coefficient | 7.0 | 7.0 | 7.0 |
| Static IR drop, at most 3% per rail | 1.33% (VSS) | 2.00% (VSS) | 1.93% (VSS) |
| Cells | 50,025 synthesized, 56,361 placed | 50,292 synthesized, 56,881 placed | 50,138 synthesized, 59,642 placed |
| Hold buffers, at most release 1.3's 3,069 | 2,901 (762 at bank inputs, 627 at port registers) | 3,069 (484, 1,154) | 5,718 |
| Bank clock edges on the workload | 18.3% of cycles (data), 73.5% (constant) | every cycle | every cycle |
| Lanes west to east | in lane order, each between its bank and slot | lanes 4 and 5 swapped | in order |
| Spares, 1 to 2% of cell area within about 15 um | 811 cells, 1.1%, 11.5 um at worst | the same | 877 cells, 1.2%, 14.0 um |
| Scan, 8 chains | 9,008 flops, RESULT_STALL included | the same | 9,001 flops |
| Crossbar worst slack and longest route | +462.5 ps, 179.4 um, no overflow | +472.4 ps, 132.8 um, no overflow | +475.5 ps, 219.5 um, no overflow |

The power saving rests on the kit's memory view, which charges every clock edge of a bank whether it is selected or
not; a memory whose unselected clock costs less would save less. Hold buffers are counted by release 1.4's classes,
in which a chain that ends on the write-data mux counts as a bank input.

## Status

Closed: the compact derivative of release 1.4 gives SIGNOFF PASS with the release bars, its power goal of 63.5 mW
and the two faults that hold a bank's clock gate open, and its own checks pass (the floorplan check with the
derivative's outline rule and lane order and the checks listed below, the bounded proofs and the reset delay
harness). All four layouts of release 1.2 give SIGNOFF PASS on every check of the installed `signoff` command, with the release bars
(`--release`) and nothing open; each changed layout also passes its [frozen] comparison with its base (base layers,
pins, pin order, outline, register logic but for the change's seven spare flops and r_data_q[5], and the grid layers
V7 to M9). The project's own checks pass for each layout: scan shift through every chain, clock-tree slew against the
constraints' 70 ps at every corner, port-register offsets within 20 ps of the mean arrival, the crossbar report,
utilization, the hand-off SDC readback, the spare clusters' reach and share, the bad input of each own check, the
four-state reset run, the SLVT share and the bounded proofs of the crossings. No sign-off item is pending.

Open or estimated, and listed in the run records and doc/integration.rst:

- Timing, power and drop through the memories rest on their typical-only Liberty, derated by 10%, so those figures
  are estimates.
- One mutant of the command crossing survives. Its branch is dead at every reset of the specified minimum length, as
  runs/surviving_mutant.rst argues and the bounded proof shows at the clock ratios 1:1, 2:1, 7:3 and 12:5
  (`make proof-crossing`).
- The minimum reset length is 6.7 ns in func since release 1.2 (5.7 ns before), so that the crossings' path delays fit
  (specification, section 6.3). The bench and the bounded proofs have no path delays. The reset delay harness
  (`make check-reset-delays`, runs/reset_delays.rst) simulates the crossings with each routed layout's delays: both
  faults appear at 5.7 ns and neither at 6.7 ns, in both grades and the derivative. It models the engine and the
  core-to-fabric crossings without delays.
- In the changed layouts the seven flops of RESULT_STALL are spare flops on no scan chain, so the field has no scan
  coverage there; the derivative has them on its chains.
- With the core clock slower than about 1.5 fabric periods (outside every mode), a QUEUE command cut by a fabric reset
  can be lost without its drop flag.
- DRC runs the flow's deck on the windows that sign-off samples; the kit has no sign-off deck and no antenna rules.
- The timing models' clock-to-output arcs carry no OCV derate, so the parent applies its own (doc/integration.rst).
- The spare flops changed the clock tree, and the base has 5,718 hold buffers in the block against 4,520 in release
  1.1, most of the rise at bank inputs (runs/release_1_2.rst, section 4). The derivative's designed bank clocks bring
  its count to 2,901. The block's tree step repairs the hold of its test modes without wires, a flow fault that
  release 1.4 mends for the derivative alone, so the block's released layout stays as it is (runs/power_recovery.rst,
  section 4).
- In the derivative the bank gates add a stage to the bank clock branch, and the banks at the ends of the row are
  clocked up to 15 ps after their aim at FF, which leaves 762 hold buffers at the bank inputs against release 1.3's 484.
- The derivative's power saving rests on the kit's memory view, which charges every clock edge. A gate held open
  through its test enable in the RTL is seen by no test (design review DR-45); in a netlist, equivalence sees it.
- The derivative's lanes lie in lane order as the placer draws them; no fence forces it, and the floorplan check
  fails if a later netlist draws them otherwise. Gating the lanes' once-per-coefficient stages saved a further 9.7 mW
  in a trial that did not pass global routing from a clean start, and was not kept (runs/power_recovery.rst,
  section 6).

## Use

The sign-off command `signoff` is required, besides the synthesis, layout, simulation and equivalence tools that
tools/README.rst lists with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, testbench, coverage and mutants, the flow through placement of both grades and the compact derivative with the early sign-off and the floorplan, spare and scan checks, equivalence of the block's placed netlist, and the testbenches of the changed design and of the derivative, the function checks and the layouts side by side (14 minutes at cf8c56c, 15 minutes at 8de80a3 beside a sign-off run) |
| `make` | every result of the 1.06 GHz block from the committed files: synthesis to GDS, the hand-off views and the crossbar report |
| `make layout` | synthesis to GDS and the hand-off views in build/flow/ |
| `make layout LAYOUT=compact` | the compact derivative: the patched RTL's synthesis to GDS and its views, in build/flow_compact/ |
| `make layout LAYOUT=stall` | the changed layout: the base's layout, the patched RTL's synthesis (the equivalence reference) and the change in metal (eco/result_stall.tcl), with its views, in build/flow/stall/ |
| `make signoff` | for the base and then the changed layout: the layout, the whole sign-off run with the release bars (`signoff run signoff/weisshorn_rns.toml --release`, then weisshorn_rns_stall.toml) and the project's own checks. `make signoff-layout LAYOUT=base` or `LAYOUT=stall` judges one layout; each took 53 to 61 minutes from a clean checkout with four running side by side (runs/release_1_2.rst) |
| `make signoff LAYOUT=compact` | the derivative's layout, its whole sign-off with the release bars (signoff/weisshorn_rns_compact.toml) and its own checks (64 minutes from a clean checkout at 8de80a3) |
| `make sim`, `make sim-xprop` | the testbench runs, and the four-state reset run |
| `make check-reset-delays LAYOUT=stall` or `compact` | the reset delay harness on the routed layout, with sign-off's parasitics |
| `make proof-crossing`, `make proof-stall` | the bounded proofs of the command crossing and of the RESULT_STALL crossings under resets |
| `make report-paths`, `report-classes`, `report-cells`, `report-clock-gating`, `report-model-arcs`, `report-scan-enable` | worst paths with sign-off's parasitics, slack by path class of any stage (`STAGE=4_cts`), cells added after synthesis by origin, clock gating, the timing models' port arcs and the scan enable's arrival, in build/flow/reports/ |
| `make report-power-units`, `report-gate-duty` | after a sign-off run: workload power by unit, and each clock gate's enable duty on the workload |

Each command takes `GRADE=1250` for the 1.25 GHz grade, which builds in build/flow_1250/ and signs off under
signoff/weisshorn_rns_1250.toml (weisshorn_rns_1250_stall.toml for its changed layout).

The hand-off views for the cluster owner are those of the changed layout, built by `make layout LAYOUT=stall` into
build/flow/stall/ (build/flow_1250/stall/ for the grade); the base's are built by `make` into build/flow/. doc/integration.rst
describes them with the outline, pins, clocks, budgets, power, test and the spare map:

| View | File in build/flow/ | Committed in views/ |
|---|---|---|
| GDS (memories as empty cells) | final/weisshorn_rns.gds | no |
| Abstract, the same for both grades | views/weisshorn_rns.lef | yes |
| SS and FF timing models (func mode) | views/weisshorn_rns_slow.lib, views/weisshorn_rns_fast.lib | yes: the changed layouts' as weisshorn_rns_stall_{slow,fast}.lib and weisshorn_rns_1250_stall_{slow,fast}.lib, the bases' as weisshorn_rns_{slow,fast}.lib and weisshorn_rns_1250_{slow,fast}.lib |
| Spare map | views/weisshorn_rns.spares (`make check-spares-final`) | yes, of the changed layouts, as weisshorn_rns_stall.spares and weisshorn_rns_1250_stall.spares |
| Netlist | views/weisshorn_rns.v | no |
| SPEF per corner | views/weisshorn_rns_slow.spef, views/weisshorn_rns_fast.spef | no |
| SDC per mode and corner | views/weisshorn_rns_{func,shift,capture,scan_enable}_{slow,fast}.sdc | no |
| Pin order, the same for both grades | views/weisshorn_rns.pin_order | yes |
| Derivative's abstract, pin order, SS and FF models, spare map | the same names in build/flow_compact/views/ | yes, as weisshorn_rns_compact.lef, weisshorn_rns_compact.pin_order, weisshorn_rns_compact_{slow,fast}.lib and weisshorn_rns_compact.spares |
| Crossbar report | views/weisshorn_rns_crossbar.rpt (`make check-crossbar`) | no |

Sign-off compares each committed view with the one just built, in both grades. The committed files are generated, and
their first line names flow/views.tcl.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface (ports, registers, ordering), integration notes, design review, layout picture |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, four-state run, simulation models of the memories and the clock gate |
| model/ | bit-exact Python reference model and the vector generator |
| tests/ | generated vectors and bad inputs of the own checks (cases/), unit testbenches of the units (unit/), bounded proofs of the crossings under resets with their shared clock timebase (formal/), the reset delay harness (reset_delays/), the faults that sign-off plants in the derivative (faults/) |
| constraints/ | func, shift, capture and scan_enable mode SDC, and the tester's clocks and ports that the test modes share |
| eco/ | the change of release 1.2: the RTL and testbench patch, and the script that makes it in metal on the routed base; the compact derivative's bank clock gates, a patch applied after it |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configurations of both grades' bases and changed layouts and of the compact derivative, their modes and common entries, locked limits and bump points |
| runs/ | table of runs and their records |
| tools/ | make includes, the synthesis script and notes on the tools |
| views/ | committed hand-off views: abstract, timing models of both grades' layouts, pin order, spare maps |
| design.json, design_1250.json | the design's description for sign-off, one for each grade's core period, and design_stall.json, design_1250_stall.json and design_compact.json for the patched sources |
