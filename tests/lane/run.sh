#!/usr/bin/env bash
# Lane testbench: named scenes and random ones, four lanes in lockstep
#
# SIM, when set, names a command that takes the top, a seed and the source
# files and exits non-zero on failure. Without it the bench is built with
# Verilator. RANDOM_SCENES sets how many random scenes run (default 20).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/lane}
randoms=${RANDOM_SCENES:-20}

sources=(
  "$repo/rtl/sim/fakeram_256x128.sv"
  "$repo/rtl/frc_sram_256x128.sv"
  "$repo/rtl/frc_lane_pkg.sv"
  "$repo/rtl/frc_key_compare.sv"
  "$repo/rtl/frc_lane_sort_compare.sv"
  "$repo/rtl/frc_insert_select.sv"
  "$repo/rtl/frc_order_window.sv"
  "$repo/rtl/frc_sort_merge.sv"
  "$repo/rtl/frc_lane_sort.sv"
  "$repo/rtl/frc_lane_bucket_queue.sv"
  "$repo/rtl/frc_lane_emitter.sv"
  "$repo/rtl/frc_lane.sv"
  "$repo/tests/sort/frc_sort_rate_check.sv"
  "$here/tb_frc_lane.sv"
)

mkdir -p "$build/cases"

if [ -z "${SIM:-}" ]; then
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 4 \
    --top-module tb_frc_lane -Mdir "$build/verilator" "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "tb_frc_lane: build failed"; exit 1; }
fi

# name, seed, percent of cycles with rec_ready, percent of load gaps, and the pass in
# which a reset comes before the swath is run again (-1 for none)
runs=(
  "square 1 100 0 -1"
  "crossing 1 100 0 -1"
  "two_places 1 100 0 -1"
  "long_move 1 100 0 -1"
  "full 1 100 0 -1"
  "partner_change 1 100 0 -1"
  "insert_twenty 1 100 0 -1"
  "crossing_overflow 1 100 0 -1"
  "boundary 1 100 0 -1"
  "crossing 2 30 50 -1"
  "partner_change 2 20 0 -1"
  "insert_twenty 2 25 30 -1"
  "full 2 10 20 -1"
  "closing_burst 1 100 0 -1"
  "closing_burst 2 8 0 -1"
  "dense 1 100 0 -1"
  "dense 2 40 10 -1"
  "dense 3 15 0 -1"
  "dense 4 70 30 -1"
  "swath_edges 1 100 0 -1"
  "dense 5 60 10 6"
  "full 3 100 0 20"
  "crossing 3 30 20 0"
)
for ((i = 1; i <= randoms; i++)); do
  runs+=("random $i $(( i % 3 == 0 ? 100 : 15 + (i * 37) % 80 )) $(( (i * 13) % 40 )) $(( i % 5 == 0 ? i : -1 ))")
done

status=0
for run in "${runs[@]}"; do
  read -r scene seed ready gap abort <<< "$run"
  case_dir="$build/cases/${scene}_$seed"
  python3 "$here/lane_expect.py" "$scene" "$case_dir" --seed "$seed" > "$case_dir.info"
  log="$case_dir.log"
  plusargs=(+case="$case_dir" +seed="$seed" +ready="$ready" +gap="$gap" +abort="$abort")
  if [ "$scene" = square ]; then
    plusargs+=(+overflow)
  fi
  if [ -n "${SIM:-}" ]; then
    $SIM tb_frc_lane "$seed" "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1 || true
  else
    "$build/verilator/Vtb_frc_lane" +verilator+seed+"$seed" +verilator+rand+reset+2 \
      "${plusargs[@]}" > "$log" 2>&1 || true
  fi
  # A run passes only on its own PASS line, so a simulator that stops early fails.
  if grep -q "^PASS" "$log" && ! grep -q -E "FAIL|Assertion failed|%Error|%Fatal|ERROR" "$log"; then
    echo "$scene $seed (ready $ready%, gaps $gap%, reset in pass $abort): $(grep '^pieces' "$log"), $(grep '^longest landing' "$log")"
  else
    grep -m 8 -E "FAIL|Assertion|%Error|%Fatal|ERROR|rror" "$log" || tail -5 "$log"
    echo "$scene $seed: FAIL"
    status=1
  fi
done

exit $status
