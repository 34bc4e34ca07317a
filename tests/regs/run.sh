#!/usr/bin/env bash
# Register block and status crossing testbench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/top/regs}
seeds=${SEEDS:-"1 2 3 4"}

sources=(
  "$repo/rtl/frc_sync.sv"
  "$repo/rtl/frc_reset_sync.sv"
  "$repo/rtl/frc_status_cdc.sv"
  "$repo/rtl/frc_ahb_regs.sv"
  "$here/tb_regs.sv"
)

mkdir -p "$build"
status=0

# SIM may name the simulator as a command taking the top, a seed and the
# sources. Without it we build the bench with Verilator.
if [ -z "${SIM:-}" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 4 \
    --top-module tb_regs -Mdir "$build/verilator" "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "tb_regs: build failed"; exit 1; }
fi

for seed in $seeds; do
  log="$build/seed_$seed.log"
  if [ -n "${SIM:-}" ]; then
    $SIM tb_regs "$seed" "${sources[@]}" > "$log" 2>&1 || true
  else
    "$build/verilator/Vtb_regs" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  fi
  # A run passes only on its own PASS line, so a simulator that stops early fails.
  if grep -q "tb_regs PASS" "$log" && ! grep -q "ERROR" "$log"; then
    echo "seed $seed: $(grep 'tb_regs reads' "$log")"
  else
    grep -m 5 -E "ERROR|FAIL|rror" "$log" || tail -5 "$log"
    echo "seed $seed: FAIL"
    status=1
  fi
done

exit $status
