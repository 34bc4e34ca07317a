#!/usr/bin/env bash
# Sort bench: frc_lane_sort on the lane's memories, with the sort rate check bound into it
#
# RTL_DIR names the RTL folder (default rtl/), so that a changed copy can be run. SEEDS sets the seeds
# (default 1 2 3), SORTS the random buckets of each seed (default 400). A seed passes only on its own
# SORT BENCH PASS line with no failure or simulator error in its log.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$repo/build/sort}
seeds=${SEEDS:-1 2 3}
sorts=${SORTS:-400}

sources=(
  "$rtl/sim/fakeram_256x128.sv"
  "$rtl/frc_sram_256x128.sv"
  "$rtl/frc_lane_pkg.sv"
  "$rtl/frc_key_compare.sv"
  "$rtl/frc_sort_merge.sv"
  "$rtl/frc_lane_sort.sv"
  "$here/frc_sort_rate_check.sv"
  "$here/tb_frc_lane_sort.sv"
)

mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -j 4 \
  --top-module tb_frc_lane_sort -Mdir "$build/verilator" "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "tb_frc_lane_sort: build failed"; exit 1; }

status=0
for seed in $seeds; do
  log="$build/seed_$seed.log"
  "$build/verilator/Vtb_frc_lane_sort" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +seed="$seed" +sorts="$sorts" > "$log" 2>&1 || true
  if grep -q "^SORT BENCH PASS" "$log" && ! grep -q -E "FAIL|Assertion failed|%Error|%Fatal" "$log"; then
    echo "seed $seed: $(grep '^SORT BENCH PASS' "$log"); $(grep '^sort rate:' "$log")"
  else
    grep -m 6 -E "FAIL|Assertion|%Error|%Fatal" "$log" || tail -5 "$log"
    echo "seed $seed: FAIL"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "SORT BENCH PASS"
else
  echo "SORT BENCH FAIL"
fi
exit $status
