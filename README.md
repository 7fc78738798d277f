# Weisshorn-RNS

Weisshorn-RNS is the base-extension multiply-accumulate engine of a homomorphic-encryption accelerator's key-switching
cluster. It converts tiles of 256 polynomial coefficients from one residue base of L = 6 primes of the form
2^28 - k*2^17 + 1 to another, by the exact base extension with overflow correction ("A high speed coprocessor for
elliptic curve", section Hardware architecture). Each lane is a pipelined 28x28 modular multiplier with a lazy 60-bit
accumulator and two-step Montgomery reduction; a full crossbar carries every lane's scaled residue to every lane in one
cycle. The block is one flat ASAP7 level, `weisshorn_rns`, with seven SRAM macros, a 1.06 GHz core clock, 256-bit load
and result streams and an AXI4-Lite port on a 530 MHz fabric clock.

![Final layout, cells coloured by unit: the six data banks and the constant bank along the north edge, lanes 0 to 5 from west to east above their stream slots, the correction unit and the crossbar at the centre](doc/layout.png)

The layout is 220.8 x 139.6 um (core 216.486 x 135.270 um). The picture is drawn from the final DEF by
flow/unit_picture.py (`make unit-picture`); cells with generated names take the unit of the registers that they feed.

Release 1.0 is commit c40283c. The figures below come from the layout of commit 7466c79, judged by the whole sign-off
run recorded in runs/closure_pass.rst, and the release run of c40283c from a clean checkout (`make signoff`,
runs/release_1_0.rst) rebuilt the same layout and gave SIGNOFF PASS with the same figures.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Specification | Measured |
|---|---|---|
| Core clock, setup | 943 ps, 28 ps uncertainty | met, +55.0 ps worst slack (func) |
| Fabric clock, setup | 1,887 ps, 28 ps uncertainty | met (within the worst slack above) |
| Hold at FF and SS | 10 ps uncertainty | met, +9.9 ps at FF |
| Stream port budgets | 377 ps in and out | met |
| AXI4-Lite port budgets | 943 ps in and out | met |
| SLVT share | at most 28% of cells | 1.4% |
| Bank read to result write | at most L + 15 = 21 cycles | 20 cycles |
| Sustained rate | L + 1 = 7 cycles per coefficient | 7.0 cycles |
| Static IR drop | at most 3% per rail | 1.92% of the 0.7 V typical supply, 2.1% of 0.63 V (estimate, typical-only memory views) |
| Size | about 51,000 cells, 7 macros | 50,138 synthesized, 56,813 placed, 7 macros |
| Outline | 1.6:1 from 46% utilization, frozen | 1.600:1 core, 30,822 um2 die (at most 30,823), 50.6% routed |
| Scan | 8 chains | 8 chains of 1,125 and 1,126 flops, flushed |
| Clock gating | throughout | 88 gates; 8,729 of 9,009 flops (96.9%) behind one |

## Status

Closed: the block gives SIGNOFF PASS on every check of the installed `signoff` command, with the release bars
(`--release`) and nothing open, and the project's own checks pass (scan shift through every chain, clock-tree slew,
port-register skew, the crossbar report, utilization, the hand-off SDC readback, the bad input of each own check, the
four-state reset run, the SLVT share and the bounded proof of the command crossing). RTL is frozen at commit fc34657;
the outline was fixed from its synthesized area. No sign-off item is pending.

Open or estimated, and listed in runs/closure_pass.rst and doc/integration.rst:

- Timing, power and drop through the memories rest on their typical-only Liberty, derated by 10%, so those figures
  are estimates. The workload power (74.3 mW) counts the memories' own Liberty power and the specification's 3 mW and
  5 mW on top.
- One mutant of the command crossing survives. Its branch is dead at every reset of the specified minimum length, as
  runs/surviving_mutant.rst argues and a bounded proof shows (`make proof-crossing`).
- With the core clock slower than about 1.5 fabric periods (outside both modes), a QUEUE command cut by a fabric reset
  can be lost without its drop flag.
- DRC runs the flow's deck on the windows that sign-off samples; the kit has no sign-off deck and no antenna rules.
- The timing models' clock-to-output arcs carry no OCV derate, so the parent applies its own (doc/integration.rst).

## Use

The sign-off command `signoff` is required, besides the synthesis, layout, simulation and equivalence tools that
tools/README.rst lists with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, testbench, coverage and mutants, the flow through placement with the early sign-off and the floorplan and scan check, and equivalence of the placed netlist (about 9 minutes) |
| `make` | every result from the committed files: synthesis to GDS, the hand-off views and the crossbar report |
| `make layout` | synthesis to GDS and the hand-off views in build/flow/ |
| `make signoff` | `make layout`, the whole sign-off run with the release bars (`signoff run signoff/weisshorn_rns.toml --release`) and the project's own checks (28 minutes from a clean checkout on 8 threads) |
| `make sim`, `make sim-xprop` | the testbench runs, and the four-state reset run |
| `make proof-crossing` | the bounded proof of the command crossing under resets (under 2 minutes) |
| `make report-paths`, `report-cells`, `report-clock-gating`, `report-model-arcs` | worst paths with sign-off's parasitics, cells added after synthesis by origin, clock gating, and the timing models' port arcs, in build/flow/reports/ |

The hand-off views for the cluster owner are built by `make` into build/flow/, and doc/integration.rst describes
them with the outline, pins, clocks, budgets, power and test:

| View | File in build/flow/ | Committed in views/ |
|---|---|---|
| GDS (memories as empty cells) | final/weisshorn_rns.gds | no |
| Abstract | views/weisshorn_rns.lef | yes |
| SS and FF timing models (func mode) | views/weisshorn_rns_slow.lib, views/weisshorn_rns_fast.lib | yes |
| Netlist | views/weisshorn_rns.v | no |
| SPEF per corner | views/weisshorn_rns_slow.spef, views/weisshorn_rns_fast.spef | no |
| SDC per mode and corner | views/weisshorn_rns_{func,shift}_{slow,fast}.sdc | no |
| Pin order | views/weisshorn_rns.pin_order | yes |
| Crossbar report | views/weisshorn_rns_crossbar.rpt (`make check-crossbar`) | no |

Sign-off compares each committed view with the one just built. The committed files are generated, and their first
line names flow/views.tcl.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface (ports, registers, ordering), integration notes, design review, layout picture |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, four-state run, simulation models of the memories and the clock gate |
| model/ | bit-exact Python reference model and the vector generator |
| tests/ | generated vectors and bad inputs of the own checks (cases/), unit testbenches of the units (unit/), bounded proof of the command crossing under resets (formal/) |
| constraints/ | func and shift mode SDC |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits and bump points |
| runs/ | table of runs and their records |
| tools/ | make includes, the synthesis script and notes on the tools |
| views/ | committed hand-off views: abstract, timing models, pin order |
