# Weisshorn-RNS

Weisshorn-RNS is the base-extension multiply-accumulate engine of a homomorphic-encryption accelerator's key-switching
cluster. It converts tiles of 256 polynomial coefficients from one residue base of L = 6 primes of the form
2^28 - k*2^17 + 1 to another, by the exact base extension with overflow correction ("A high speed coprocessor for
elliptic curve", section Hardware architecture). Each lane is a pipelined 28x28 modular multiplier with a lazy 60-bit
accumulator and two-step Montgomery reduction; a full crossbar carries every lane's scaled residue to every lane in one
cycle. The block is one flat ASAP7 level, `weisshorn_rns`, with seven SRAM macros, a 1.06 GHz core clock, 256-bit load
and result streams and an AXI4-Lite port on a 530 MHz fabric clock.

![Routed layout: six data banks and the constant bank along the north edge, streams on the south edge](doc/layout.png)

The layout above is 220.8 x 139.6 um (core 216.486 x 135.270 um). The figures below come from commit 28742a2, judged by
the whole sign-off run recorded in runs/signoff_pass.rst.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Specification | Measured |
|---|---|---|
| Core clock, setup | 943 ps, 28 ps uncertainty | met, +70.4 ps worst slack (func) |
| Fabric clock, setup | 1,887 ps, 28 ps uncertainty | met (within the worst slack above) |
| Hold at FF and SS | 10 ps uncertainty | met, +10.2 ps at FF |
| Stream port budgets | 377 ps in and out | met |
| AXI4-Lite port budgets | 943 ps in and out | met |
| SLVT share | at most 28% of cells | 1.3% |
| Bank read to result write | at most L + 15 = 21 cycles | 20 cycles |
| Sustained rate | L + 1 = 7 cycles per coefficient | 7.0 cycles |
| Static IR drop | at most 3% per rail | 1.92% (estimate, typical-only memory views) |
| Size | about 51,000 cells, 7 macros | 50,138 synthesized, 61,260 placed, 7 macros |
| Outline | 1.6:1 from 46% utilization | 1.600:1, 46.0% at floorplan, 51.9% routed |
| Scan | 8 chains, clock gating throughout | 8 chains of 1,125 and 1,126 flops, flushed |

## Status

Closed: the block gives SIGNOFF PASS on every check of the installed `signoff` command (28 passed, none open), and
the project's own checks pass (scan shift through every chain, clock-tree slew, port-register skew, the crossbar
report, utilization, SLVT share, four-state reset run). RTL is frozen at commit fc34657; the outline was fixed from its
synthesized area.

Open, and listed in runs/signoff_pass.rst:

- Timing and power through the fakerams rest on their typical-only Liberty, derated by 10%, so those figures are
  estimates.
- One mutant of the command crossing survives; its branch is reached only by a fabric reset shorter than the
  specified minimum.
- With the core clock slower than about 1.5 fabric periods (outside both modes), a QUEUE command cut by a fabric reset
  can be lost without its drop flag.
- DRC runs the flow's deck on the windows that sign-off samples; the kit has no sign-off deck.

## Use

The sign-off command `signoff` is required, besides the synthesis, layout, simulation and equivalence tools that
tools/README.rst lists with their versions and the steps they run.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, testbench, coverage and mutants, the flow through placement with the early sign-off and the floorplan and scan check, and equivalence of the placed netlist (about 9 minutes) |
| `make` | every result from the committed files: synthesis to GDS, the hand-off views and the crossbar report |
| `make layout` | synthesis to GDS and the hand-off views in build/flow/ |
| `make signoff` | `make layout`, the whole sign-off run and the project's own checks |
| `make sim`, `make sim-xprop` | the testbench runs, and the four-state reset run |

The hand-off views for the cluster owner are built by `make` into build/flow/: the GDS
(final/weisshorn_rns.gds), the LEF, SS and FF Liberty, netlist, SPEF per corner and SDC (views/), the pin order
(views/weisshorn_rns.pin_order) and the crossbar report (views/weisshorn_rns_crossbar.rpt, from `make check-crossbar`).

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface (ports, registers, ordering), design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, four-state run, simulation models of the memories and the clock gate |
| model/ | bit-exact Python reference model and the vector generator |
| tests/ | generated vectors (cases/), unit testbenches of the units (unit/) |
| constraints/ | func and shift mode SDC |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and bump points |
| runs/ | table of runs and their records |
| tools/ | make includes, the synthesis script and notes on the tools |
