#!/usr/bin/env bash
# Back-end bench with behavioural lanes
#
# SIM, when set, names a command that takes the top, a seed and the source
# files and exits non-zero on failure. Without it the bench is built with
# Verilator. SEEDS lists the seeds to run and LANES the lane count (3 to 5).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/back}
seeds=${SEEDS:-"1 2 3"}
lanes=${LANES:-4}

mkdir -p "$build"
echo "\`define BENCH_LANES $lanes" > "$build/bench_lanes.sv"

sources=(
  "$build/bench_lanes.sv"
  "$repo/rtl/sim/fakeram_256x128.sv"
  "$repo/rtl/frc_sram_256x128.sv"
  "$repo/rtl/frc_trap_merge.sv"
  "$repo/rtl/frc_swath_ctrl.sv"
  "$repo/rtl/frc_back_end.sv"
  "$here/back_script_pkg.sv"
  "$here/lane_standin.sv"
  "$here/tb_back.sv"
)

status=0

if [ -z "${SIM:-}" ]; then
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 4 \
    --top-module tb_back -Mdir "$build/verilator" "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "tb_back: build failed"; exit 1; }
fi

for seed in $seeds; do
  log="$build/seed_$seed.log"
  rc=0
  if [ -n "${SIM:-}" ]; then
    $SIM tb_back "$seed" "${sources[@]}" +seed="$seed" > "$log" 2>&1 || rc=$?
  else
    "$build/verilator/Vtb_back" +verilator+seed+"$seed" +verilator+rand+reset+2 \
      +seed="$seed" > "$log" 2>&1 || rc=$?
  fi
  # A failed assertion shows only in the exit status of some simulators.
  if [ "$rc" -eq 0 ] && grep -q "all tests passed" "$log" && ! grep -q -E "FAIL|Assertion failed|%Error|%Fatal" "$log"; then
    echo "seed $seed: $(grep -c '^TEST' "$log") tests passed"
  else
    grep -m 8 -E "FAIL|Assertion|%Error|%Fatal" "$log" || tail -5 "$log"
    echo "seed $seed: FAIL (exit status $rc)"
    status=1
  fi
done

exit $status
