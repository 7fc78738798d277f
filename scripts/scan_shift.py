#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  shift simulation through every scan chain
# ============================================================================

import argparse
import gzip
import os
import random
import re
import shlex
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="weisshorn_rns")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", default="verilator")
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--break-chain", type=int, default=-1,
                    help="chain whose middle flop gets its scan enable tied low, to see the check fail")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The final netlist is flat: one module with ports, wires and cell instances.
# Physical cells without pins are dropped, since they carry no logic.
text = open(args.netlist).read()
module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule", text, re.S)
if not module:
    fail(f"no module {args.top} in {args.netlist}")
body = module.group(1)

identifier = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
instance_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + identifier + r"\s*\((.*?)\)\s*;", re.S | re.M)
pin_pattern = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
keywords = {"input", "output", "inout", "wire", "assign", "reg", "module"}

instances = {}
kept = []
last = 0
header_end = None
for match in instance_pattern.finditer(body):
    cell, name, pins = match.group(1), match.group(2), match.group(3)
    if cell in keywords:
        continue
    if header_end is None:
        header_end = match.start()
    connections = dict(pin_pattern.findall(pins))
    if not connections:
        continue
    instances[name] = (cell, connections)
    kept.append(match.group(0))
if header_end is None:
    fail("no cell instances found in the netlist")
assigns = re.findall(r"^\s*assign\s+.*?;", body, re.M | re.S)

# Loads of each net: (instance, pin); a plain assign counts as a buffer
loads = {}
for name, (cell, connections) in instances.items():
    for pin, net in connections.items():
        loads.setdefault(net, []).append((name, pin))
aliases = {}
for assign in assigns:
    match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", assign)
    if match:
        aliases.setdefault(match.group(2), []).append(match.group(1))


def is_scan_flop(cell):
    return cell.startswith("SDF")


def trace(start):
    """Flops and inversions from a scan input to its scan output.

    From each net, buffers and inverters are followed until a scan input pin
    or the scan output port is met; there must be exactly one of these.
    """
    flops = []
    inversions = 0
    net = start
    ends = {f"scan_out[{index}]" for index in range(args.chains)}
    while True:
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ends:
                found.append(("port", current, parity))
            for alias in aliases.get(current, []):
                frontier.append((alias, parity))
            for name, pin in loads.get(current, []):
                cell, connections = instances[name]
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, parity))
                elif pin == "A" and (cell.startswith("BUF") or cell.startswith("INV") or cell.startswith("HB")):
                    output = connections.get("Y")
                    if output:
                        frontier.append((output, parity ^ cell.startswith("INV")))
                elif cell.startswith("DLL") and pin == "D":
                    frontier.append((connections["Q"], parity))
        if len(found) != 1:
            fail(f"chain from {start}: {len(found)} next stages after {net} ({found[:4]})")
        kind, name, parity = found[0]
        inversions += parity
        if kind == "port":
            return flops, name, inversions
        flops.append(name)
        inversions += 1
        net = instances[name][1]["QN"]
        if len(flops) > len(instances):
            fail(f"chain from {start} loops")


chains = []
for index in range(args.chains):
    source = f"scan_in[{index}]"
    if source not in loads:
        fail(f"{source} drives nothing")
    flops, end, inversions = trace(source)
    if end != f"scan_out[{index}]":
        fail(f"chain {index} ends at {end}")
    chains.append((len(flops), inversions % 2))
    if index == args.break_chain:
        broken = flops[len(flops) // 2]
        instances[broken][1]["SE"] = "1'b0"
        print(f"chain {index}: scan enable of {broken} tied low")
    print(f"chain {index}: {len(flops):5d} flops, {'inverting' if inversions % 2 else 'non-inverting'}")

# Spare flops stay off the chains, with scan enable and scan input tied low.
# A change in metal that takes one leaves it off a chain too, so they are
# counted apart: taken ones have their output wired.
spare_pattern = re.compile(r"^\\?spare_c\d+_r\d+_")
spares = [(name, connections) for name, (cell, connections) in instances.items()
          if is_scan_flop(cell) and spare_pattern.match(name)]
taken = [name for name, connections in spares if connections.get("QN")]
scan_flops = sum(1 for name, (cell, _) in instances.items() if is_scan_flop(cell) and not spare_pattern.match(name))
on_chains = sum(length for length, _ in chains)
print(f"scan flops {scan_flops}, on chains {on_chains}")
print(f"spare flops {len(spares)}, on no chain, {len(taken)} of them taken by a change in metal")
if on_chains != scan_flops:
    fail(f"{scan_flops - on_chains} scan flops are on no chain")

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Logic and flops come from the Liberty functions. The clock gate has none
# there (a state table), so its model is written here: the enable is latched
# while the clock is low and gates the clock while it is high.
libraries = []
for path in args.liberty:
    target = os.path.join(args.out, os.path.basename(path).removesuffix(".gz"))
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source, open(target, "w") as copy:
        shutil.copyfileobj(source, copy)
    libraries.append(target)
script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in libraries] +
                   [f"write_verilog -noattr {args.out}/cells.v"])
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    fail("cell models: " + result.stderr.strip()[-400:])

modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", open(f"{args.out}/cells.v").read(), re.M))
for path in args.model:
    modelled |= set(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", open(path).read(), re.M))

own = []
for cell in sorted({cell for cell, _ in instances.values()} - modelled):
    if cell.startswith("ICG"):
        own.append(f"""module {cell} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    else:
        fail(f"no model for cell {cell}")
with open(f"{args.out}/own_cells.v", "w") as file:
    file.write("".join(own))

# ----------------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------------
with open(f"{args.out}/netlist.v", "w") as file:
    file.write(f"module {args.top}" + body[:header_end])
    for assign in assigns:
        file.write(assign + "\n")
    for name, (cell, connections) in instances.items():
        pins = ", ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in connections.items())
        file.write(f" {cell} {name} ({pins});\n")
    file.write("endmodule\n")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# Both clocks run in phase at 10 ns with scan_en and test_mode high. A random
# pattern enters every scan input on the falling edge and is compared at the
# scan output once it has passed the chain's flops, inverted where the chain
# has an odd number of inversions (SDFH has only QN).
random.seed(1)
cycles = 2 * max(length for length, _ in chains) + 16
inputs = re.findall(r"^\s*input\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;", body, re.M)
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
for width, name in inputs:
    lines.append(f"  reg {width or ''}{name};")
lines.append(f"  wire [{args.chains - 1}:0] scan_out;")
outputs = re.findall(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;", body, re.M)
for width, name in outputs:
    if name != "scan_out":
        lines.append(f"  wire {width or ''}{name};")
ports = ", ".join(f".{name}({name})" for _, name in inputs + outputs)
lines.append(f"  {args.top} dut ({ports});")
lines.append(f"  reg [{cycles - 1}:0] pattern [{args.chains}];")
lines.append(f"  reg [{cycles - 1}:0] seen [{args.chains}];")
lines.append(f"  integer length [{args.chains}];")
lines.append(f"  integer invert [{args.chains}];")
lines.append("  integer cycle, chain, errors, first_error;")
lines.append("  initial begin")
for width, name in inputs:
    if name not in ("clk_core", "clk_fabric", "scan_en", "test_mode", "rst_core_n", "rst_fabric_n", "scan_in"):
        lines.append(f"    {name} = 0;")
lines.append("    clk_core = 0; clk_fabric = 0; scan_en = 1; test_mode = 1; rst_core_n = 1; rst_fabric_n = 1; scan_in = 0;")
for index, (length, inversion) in enumerate(chains):
    bits = "".join(random.choice("01") for _ in range(cycles))
    lines.append(f"    pattern[{index}] = {cycles}'b{bits}; length[{index}] = {length}; invert[{index}] = {inversion};")
lines.append(f"""    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      for (chain = 0; chain < {args.chains}; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];
      #5 clk_core = 1; clk_fabric = 1;
      #2;
      for (chain = 0; chain < {args.chains}; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
      #3 clk_core = 0; clk_fabric = 0;
    end
    errors = 0;
    for (chain = 0; chain < {args.chains}; chain = chain + 1) begin
      first_error = -1;
      for (cycle = length[chain] - 1; cycle < {cycles}; cycle = cycle + 1)
        if (seen[chain][cycle] !== (pattern[chain][cycle - length[chain] + 1] ^ invert[chain][0])) begin
          if (first_error < 0) first_error = cycle;
        end
      if (first_error < 0)
        $display("PASS chain %0d: %0d bits through %0d flops", chain, {cycles} - length[chain] + 1, length[chain]);
      else begin
        $display("FAIL chain %0d: first wrong bit at cycle %0d", chain, first_error);
        errors = errors + 1;
      end
    end
    if (errors) $display("FAIL: %0d chains", errors);
    else $display("PASS: all chains");
    $finish;
  end
endmodule""")
with open(f"{args.out}/scan_shift_tb.v", "w") as file:
    file.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
build = f"{args.out}/obj"
command = shlex.split(args.simulator)
command += ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
            "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
            "-j", str(args.jobs), "--build-jobs", str(args.jobs), "-Mdir", build, "-o", "scan_shift",
            f"{args.out}/scan_shift_tb.v", f"{args.out}/netlist.v", f"{args.out}/cells.v",
            f"{args.out}/own_cells.v"] + args.model
result = subprocess.run(command, capture_output=True, text=True)
if result.returncode != 0:
    fail("simulator build: " + (result.stderr or result.stdout).strip()[-800:])
result = subprocess.run([f"{build}/scan_shift", "+verilator+rand+reset+2", "+verilator+seed+1"],
                        capture_output=True, text=True, timeout=1800)
print(result.stdout.strip())
if result.returncode != 0 or "PASS: all chains" not in result.stdout:
    fail("shift simulation")
