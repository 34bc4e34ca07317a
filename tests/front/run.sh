#!/usr/bin/env bash
# Front-end bench: the model's pieces against the edge bus
#
# SIM, when set, names a command that takes the top, a seed and the source
# files and exits non-zero on failure. Without it the bench is built with
# Verilator. SEEDS lists the seeds, LANES the lane count and PLUSARGS any
# options of the bench (+valid=, +ready=, +enable= in percent). MODELS lists
# the simulation models of the macros and the clock gate cell (rtl/sim by
# default).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/front}
seeds=${SEEDS:-"1 2 3"}
lanes=${LANES:-4}
read -r -a plusargs <<< "${PLUSARGS:-}"
read -r -a models <<< "${MODELS:-$(echo "$repo"/rtl/sim/*.sv)}"

mkdir -p "$build/lanes_$lanes"
top=tb_front
if [ "$lanes" != 4 ]; then
  top=tb_front_lanes
  printf 'module tb_front_lanes;\n  tb_front #(.LANES(%s)) bench ();\nendmodule\n' "$lanes" \
    > "$build/lanes_$lanes/tb_front_lanes.sv"
fi

sources=(
  "${models[@]}"
  "$repo/rtl/frc_sram_128x64.sv"
  "$repo/rtl/frc_sram_256x64.sv"
  "$repo/rtl/frc_clock_gate.sv"
  "$repo/rtl/frc_divider.sv"
  "$repo/rtl/frc_front_multiplier.sv"
  "$repo/rtl/frc_front_vertex_reader.sv"
  "$repo/rtl/frc_front_piece_queue.sv"
  "$repo/rtl/frc_shape_rx.sv"
  "$repo/rtl/frc_ref_expander.sv"
  "$repo/rtl/frc_vertex_xform.sv"
  "$repo/rtl/frc_edge_builder.sv"
  "$repo/rtl/frc_front_end.sv"
  "$here/tb_front.sv"
)
if [ "$top" != tb_front ]; then
  sources+=("$build/lanes_$lanes/tb_front_lanes.sv")
fi

if [ -z "${SIM:-}" ]; then
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 4 \
    --top-module "$top" -Mdir "$build/lanes_$lanes/verilator" "${sources[@]}" \
    > "$build/lanes_$lanes/build.log" 2>&1 \
    || { tail -20 "$build/lanes_$lanes/build.log"; echo "tb_front: build failed"; exit 1; }
fi

status=0
for seed in $seeds; do
  case_dir="$build/lanes_$lanes/seed_$seed"
  log="$case_dir/sim.log"
  mkdir -p "$case_dir"
  python3 "$here/front_cases.py" "$case_dir" --seed "$seed" --lanes "$lanes" > "$case_dir/cases.log"
  if [ -n "${SIM:-}" ]; then
    $SIM "$top" "$seed" "${sources[@]}" +case="$case_dir" "${plusargs[@]}" > "$log" 2>&1 || true
  else
    "$build/lanes_$lanes/verilator/V$top" +verilator+seed+"$seed" +verilator+rand+reset+2 \
      +case="$case_dir" "${plusargs[@]}" > "$log" 2>&1 || true
  fi
  if grep -q "all tests passed" "$log" && ! grep -q -E "FAIL|Assertion failed|%Error|%Fatal" "$log"; then
    echo "lanes $lanes seed $seed: $(grep -m 1 "pieces" "$log")"
  else
    grep -m 8 -E "FAIL|Assertion|%Error|%Fatal" "$log" || tail -5 "$log"
    echo "lanes $lanes seed $seed: FAIL"
    status=1
  fi
done

# Piece rate with the stream and the edge bus never stalling
case_dir="$build/lanes_$lanes/rate"
log="$case_dir/sim.log"
mkdir -p "$case_dir"
python3 "$here/front_cases.py" "$case_dir" --rate --lanes "$lanes" > "$case_dir/cases.log"
rate_args=(+case="$case_dir" +valid=100 +ready=100 +enable=100)
if [ -n "${SIM:-}" ]; then
  $SIM "$top" 1 "${sources[@]}" "${rate_args[@]}" > "$log" 2>&1 || true
else
  "$build/lanes_$lanes/verilator/V$top" "${rate_args[@]}" > "$log" 2>&1 || true
fi
if grep -q "all tests passed" "$log" && ! grep -q -E "FAIL|Assertion failed|%Error|%Fatal" "$log"; then
  echo "lanes $lanes rate: $(grep -m 1 "pieces" "$log")"
else
  echo "lanes $lanes rate: FAIL"
  status=1
fi

exit $status
