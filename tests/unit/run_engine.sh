#!/bin/sh
# ------------------------------------------------------------------------------
# run_engine.sh  Build and run the engine unit testbench in Verilator
# ------------------------------------------------------------------------------
# Usage: tests/unit/run_engine.sh LANES TEST [SEED]   (from the repository root)

set -e

lanes=${1:-6}
test=${2:-sequence}
seed=${3:-1}
build=build/engine/unit_l${lanes}

mkdir -p "$build"

if [ ! -x "$build/obj/rns_engine_tb" ] || [ -n "$(find rtl tb/models tests/unit -newer "$build/obj/rns_engine_tb" -name '*.sv' -o -newer "$build/obj/rns_engine_tb" -name '*.v')" ]; then
  verilator --binary --timing -j 4 -Wall -Wno-fatal \
    -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-INITIALDLY -Wno-SYMRSVDWORD \
    --top-module rns_engine_tb -GLANES="$lanes" \
    --Mdir "$build/obj" -o rns_engine_tb \
    rtl/rns_pkg.sv rtl/rns_csa_tree.sv rtl/rns_booth_encode.sv rtl/rns_booth_rows.sv \
    rtl/rns_row_register.sv rtl/rns_mul28.sv rtl/rns_mont_reduce.sv rtl/rns_lane.sv rtl/rns_crossbar.sv \
    rtl/rns_correction.sv rtl/rns_data_bank.sv rtl/rns_const_bank.sv rtl/rns_engine.sv \
    rtl/rns_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v \
    tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv \
    tests/unit/rns_engine_tb.sv > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
fi

"$build/obj/rns_engine_tb" +cases=tests/cases/lanes"$lanes" +test="$test" +seed="$seed"
