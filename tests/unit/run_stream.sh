#!/bin/sh
# ------------------------------------------------------------------------------
# run_stream.sh  Build and run the engine with unpacker and packer
# ------------------------------------------------------------------------------
# Usage: tests/unit/run_stream.sh LANES TEST [SEED]   (from the repository root)

set -e

lanes=${1:-6}
test=${2:-steady}
seed=${3:-1}
build=build/engine/stream_l${lanes}

mkdir -p "$build"
verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  -Wno-INITIALDLY --top-module rns_stream_tb -GLANES="$lanes" --Mdir "$build/obj" -o rns_stream_tb \
  rtl/rns_pkg.sv rtl/rns_row_register.sv rtl/rns_csa_tree.sv rtl/rns_booth_encode.sv rtl/rns_booth_rows.sv \
  rtl/rns_mul28.sv rtl/rns_mont_reduce.sv rtl/rns_lane.sv rtl/rns_crossbar.sv rtl/rns_correction.sv \
  rtl/rns_data_bank.sv rtl/rns_const_bank.sv rtl/rns_engine.sv rtl/rns_clock_gate.sv \
  rtl/rns_load_unpacker.sv rtl/rns_result_packer.sv tb/models/ICGx1_ASAP7_75t_L.v \
  tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv \
  tests/unit/rns_stream_tb.sv > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/obj/rns_stream_tb" +cases=tests/cases/lanes"$lanes" +test="$test" +seed="$seed"
