#!/bin/bash
# ------------------------------------------------------------------------------
# run.sh  Builds and runs the control unit benches in the simulator
# ------------------------------------------------------------------------------
# usage: tests/unit/run.sh [output folder], from the repository root

set -u
out=${1:-build/control/unit}
mkdir -p "$out"

rtl=${RTL:-rtl}
models=tb/models/ICGx1_ASAP7_75t_L.v
flags="--binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SYMRSVDWORD"
common="$rtl/rns_reset_sync.sv $rtl/rns_clock_gate.sv $models"

passed=0
failed=0

# name, top module, design files, synchronizer file, run options
run() {
  local name=$1 top=$2 files=$3 sync=$4 options=$5
  if ! verilator $flags $sync $common $files tests/unit/$top.sv --top-module $top -Mdir "$out/$name" \
       > "$out/$name.build.log" 2>&1; then
    echo "FAIL  $name: build, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$out/$name/V$top" $options > "$out/$name.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  if [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary#*passed, }" = "0 failed" ]; then
    echo "pass  $name: $summary"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: ${summary:-no summary} (exit $status), see $out/$name.log"
    failed=$((failed + 1))
  fi
}

crossing="$rtl/rns_axil_regs.sv $rtl/rns_cmd_core.sv"

run load_unpacker     tb_load_unpacker     $rtl/rns_load_unpacker.sv  $rtl/rns_sync_2ff.sv ""
run result_packer     tb_result_packer     $rtl/rns_result_packer.sv  $rtl/rns_sync_2ff.sv ""
run crossing          tb_command_crossing  "$crossing"                $rtl/rns_sync_2ff.sv "+engine_style=0"
run crossing_late     tb_command_crossing  "$crossing"                $rtl/rns_sync_2ff.sv "+engine_style=1"
for seed in 1 2 3; do
  run crossing_jitter_$seed tb_command_crossing "$crossing -DSYNC_JITTER" tests/unit/jitter/rns_sync_2ff.sv \
      "+verilator+seed+$seed +engine_style=$((seed % 2))"
done

echo "$passed passed, $failed failed"
test $failed -eq 0
