# Weisshorn-RNS

Weisshorn-RNS is the base-extension multiply-accumulate engine of a homomorphic-encryption accelerator's key-switching
cluster. It converts tiles of 256 polynomial coefficients from one residue base of L = 6 primes of the form
2^28 - k*2^17 + 1 to another, by the exact base extension with overflow correction ("A high speed coprocessor for
elliptic curve", section Hardware architecture). Each lane is a pipelined 28x28 modular multiplier with a lazy 60-bit
accumulator and two-step Montgomery reduction; a full crossbar carries every lane's scaled residue to every lane in one
cycle. The block is one flat ASAP7 level, `weisshorn_rns`, with seven SRAM macros, a 1.06 GHz core clock (1.25 GHz in
its faster grade), 256-bit load and result streams and an AXI4-Lite port on a 530 MHz fabric clock.

![Final layout, cells coloured by unit: the six data banks and the constant bank along the north edge, lanes 0 to 5 from west to east above their stream slots, the correction unit and the crossbar at the centre](doc/layout.png)

The layout is 220.8 x 139.6 um (core 216.486 x 135.270 um). The picture shows the 1.06 GHz block, drawn from its final
DEF by flow/unit_picture.py (`make unit-picture`); cells with generated names take the unit of the registers that they
feed.

The block comes in two speed grades of the same RTL, outline, pins and abstract: the 1.06 GHz block, which is the
default build, and a 1.25 GHz grade with the core clock at 800 ps (`GRADE=1250`). Release 1.1 is commit b3067ad.
Release 1.0, the 1.06 GHz block alone, is commit c40283c and still builds from it. The figures below come from the
record runs of both grades (`signoff run ... --record`, runs/grade_1250.rst) on the layouts of commit 715d2bf, and the
release runs of both grades from a clean checkout of b3067ad (`make signoff`, runs/release_1_1.rst) rebuilt the same
layouts and gave SIGNOFF PASS with the same figures.

| Target (SS, 0.63 V, 100 C, 5% OCV) | 1.06 GHz block | Measured | 1.25 GHz grade | Measured |
|---|---|---|---|---|
| Core clock, setup | 943 ps, 28 ps uncertainty | met, +40.5 ps worst slack | 800 ps, 28 ps uncertainty | met, +32.6 ps worst slack |
| Fabric clock, setup | 1,887 ps | met | 1,887 ps | met |
| Hold at FF and SS | 10 ps uncertainty | met, +12.1 ps at FF | 10 ps uncertainty | met, +12.1 ps at FF |
| Stream port budgets | 377 ps in and out | met | 320 ps in and out | met |
| AXI4-Lite port budgets | 943 ps in and out | met | 943 ps in and out | met |
| Shift and capture modes | 10 ns, setup and hold | met, +12.1 ps hold at FF | 10 ns, setup and hold | met, +12.1 ps hold at FF |
| SLVT share | at most 28% of cells | 0.3% | at most 28% of cells | 2.9% |
| Bank read to result write | at most L + 15 = 21 cycles | 20 cycles | at most 21 cycles | 20 cycles |
| Sustained rate | L + 1 = 7 cycles per coefficient | 7.0 cycles | 7 cycles per coefficient | 7.0 cycles |
| Static IR drop | at most 3% per rail | 1.93% of 0.7 V (estimate) | at most 3% per rail | 2.13% of 0.7 V (estimate) |
| Workload power | none | 75.0 mW (estimate) | none | 84.4 mW (estimate) |
| Size | about 51,000 cells, 7 macros | 50,138 synthesized, 57,484 placed | same RTL | 52,306 synthesized, 59,501 placed |
| Outline | 1.6:1 from 46% utilization, frozen | 30,822 um2 die, 50.9% routed | the block's | same outline, 51.5% routed |
| Scan | 8 chains | 8 chains of 1,125 and 1,126 flops, flushed | 8 chains | the same, flushed |
| Clock gating | throughout | 88 gates; 8,729 of 9,009 flops (96.9%) | throughout | the same |

The drops are of the 0.7 V typical supply at which sign-off computes the power; against 0.63 V they are 2.1% and 2.4%.
Cell counts are sign-off's: the netlist as synthesized, and the standard cells of the final layout without fill.

## Status

Closed: both grades give SIGNOFF PASS on every check of the installed `signoff` command, with the release bars
(`--release`) and nothing open, and the project's own checks pass for each (scan shift through every chain, clock-tree
slew against the constraints' 70 ps at every corner, port-register offsets within 20 ps of the mean arrival, the
crossbar report, utilization, the hand-off SDC readback, the bad input of each own check, the four-state reset run, the
SLVT share and the bounded proof of the command crossing). RTL is frozen at commit fc34657 for both grades; the outline
was fixed from the block's synthesized area. No sign-off item is pending.

Open or estimated, and listed in the run records and doc/integration.rst:

- Timing, power and drop through the memories rest on their typical-only Liberty, derated by 10%, so those figures
  are estimates. The workload power counts the memories' own Liberty power and the specification's 3 mW and 5 mW on
  top.
- One mutant of the command crossing survives. Its branch is dead at every reset of the specified minimum length, as
  runs/surviving_mutant.rst argues and a bounded proof shows (`make proof-crossing`). The proof models the clocks at
  2:1 and 1:1; the 1.25 GHz grade's 2.36:1 rests on its testbench runs.
- With the core clock slower than about 1.5 fabric periods (outside every mode), a QUEUE command cut by a fabric reset
  can be lost without its drop flag.
- DRC runs the flow's deck on the windows that sign-off samples; the kit has no sign-off deck and no antenna rules.
- The timing models' clock-to-output arcs carry no OCV derate, so the parent applies its own (doc/integration.rst).
- Capture is timed with both clocks pulsed together. The timer does not separate the scan and functional inputs of a
  scan flop by scan_en, so the shift and capture modes time the same paths and give the same slack; scan_en itself is
  timed by no mode, and the tester changes it only in a period without a clock pulse (specification, section 7.1).

## Use

The sign-off command `signoff` is required, besides the synthesis, layout, simulation and equivalence tools that
tools/README.rst lists with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, testbench, coverage and mutants, the flow through placement of both grades with the early sign-off and the floorplan and scan check, and equivalence of the block's placed netlist (about 13 minutes) |
| `make` | every result of the 1.06 GHz block from the committed files: synthesis to GDS, the hand-off views and the crossbar report |
| `make layout` | synthesis to GDS and the hand-off views in build/flow/ |
| `make signoff` | `make layout`, the whole sign-off run with the release bars (`signoff run signoff/weisshorn_rns.toml --release`) and the project's own checks: 28 to 37 minutes for the block and 45 for the grade from a clean checkout on 8 threads (runs/release_1_1.rst) |
| `make sim`, `make sim-xprop` | the testbench runs, and the four-state reset run |
| `make proof-crossing` | the bounded proof of the command crossing under resets (under 2 minutes) |
| `make report-paths`, `report-classes`, `report-cells`, `report-clock-gating`, `report-model-arcs`, `report-scan-enable` | worst paths with sign-off's parasitics, slack by path class of any stage (`STAGE=4_cts`), cells added after synthesis by origin, clock gating, the timing models' port arcs and the scan enable's arrival, in build/flow/reports/ |

Each command takes `GRADE=1250` for the 1.25 GHz grade, which builds in build/flow_1250/ and signs off under
signoff/weisshorn_rns_1250.toml; `make signoff GRADE=1250` takes about as long as the block's.

The hand-off views for the cluster owner are built by `make` into build/flow/ (build/flow_1250/ for the grade), and
doc/integration.rst describes them with the outline, pins, clocks, budgets, power and test:

| View | File in build/flow/ | Committed in views/ |
|---|---|---|
| GDS (memories as empty cells) | final/weisshorn_rns.gds | no |
| Abstract, the same for both grades | views/weisshorn_rns.lef | yes |
| SS and FF timing models (func mode) | views/weisshorn_rns_slow.lib, views/weisshorn_rns_fast.lib | yes, and the grade's as weisshorn_rns_1250_slow.lib and weisshorn_rns_1250_fast.lib |
| Netlist | views/weisshorn_rns.v | no |
| SPEF per corner | views/weisshorn_rns_slow.spef, views/weisshorn_rns_fast.spef | no |
| SDC per mode and corner | views/weisshorn_rns_{func,shift,capture}_{slow,fast}.sdc | no |
| Pin order, the same for both grades | views/weisshorn_rns.pin_order | yes |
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
| tests/ | generated vectors and bad inputs of the own checks (cases/), unit testbenches of the units (unit/), bounded proof of the command crossing under resets (formal/) |
| constraints/ | func, shift and capture mode SDC, and the tester's clocks and ports that the test modes share |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configurations of both grades and their common entries, locked limits and bump points |
| runs/ | table of runs and their records |
| tools/ | make includes, the synthesis script and notes on the tools |
| views/ | committed hand-off views: abstract, timing models of both grades, pin order |
| design.json, design_1250.json | the design's description for sign-off, one for each grade's core period |
