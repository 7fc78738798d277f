#!/bin/sh
# ------------------------------------------------------------------------------
# run_reduce.sh  Build and run the multiplier and reducer unit testbench
# ------------------------------------------------------------------------------
# Usage: tests/unit/run_reduce.sh [SEED]   (from the repository root)

set -e

seed=${1:-1}
build=build/engine/unit_reduce

mkdir -p "$build"
verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module rns_reduce_tb --Mdir "$build/obj" -o rns_reduce_tb \
  rtl/rns_pkg.sv rtl/rns_csa_tree.sv rtl/rns_booth_encode.sv rtl/rns_booth_rows.sv \
  rtl/rns_row_register.sv rtl/rns_mul28.sv rtl/rns_mont_reduce.sv tests/unit/rns_reduce_tb.sv > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

"$build/obj/rns_reduce_tb" +verilator+seed+"$seed"
