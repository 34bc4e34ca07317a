#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, or a check that a broken netlist is refuted (refute) or not passed (no-pass)
set -euo pipefail

mode=${1:?mode}
work=${2:?work folder}
netlist=${3:?netlist}
budget=${EQUIV_BUDGET:-600}
threads=${THREADS:-4}
top=${DESIGN_TOP:?}
read -r -a drop_ports <<< "${EQUIV_DROP_PORTS:-}"
read -r -a held <<< "${EQUIV_HOLD:-}"
read -r -a resets <<< "${EQUIV_RESET:-}"
read -r -a clocks <<< "${EQUIV_CLOCKS:?}"

case $mode in
  prove|refute|no-pass) ;;
  *) echo "EQUIVALENCE FAIL: unknown mode $mode"; exit 1 ;;
esac

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the resolved
# folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
inputs=$work/in
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"
cp "$netlist" "$inputs/netlist.v"

# Hints from the same synthesis run as the netlist
if [ ! -f "$SYNTH_OUT/stages/hints.lec" ]; then
  echo "EQUIVALENCE FAIL: no synthesis stages in $SYNTH_OUT/stages"
  exit 1
fi
cp -r "$SYNTH_OUT/stages" "$inputs/stages"

# Libraries
# Layout repair can bring in SLVT cells, so both flavors are read. The macros come last because the first
# library sets the time unit.
libs=()
for flavor in LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=("$ASAP7_LIB_DIR"/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*)
  done
done
libs+=($MACRO_LIBS)
for lib in "${libs[@]}"; do
  if [ ! -f "$lib" ]; then
    echo "EQUIVALENCE FAIL: library $lib is missing"
    exit 1
  fi
done

# Reference
# Read with the include folders and defines of synthesis, and without the ports that the netlist copy lacks.
reference_args=(--top "$top" --threads "$threads" -o "$inputs/reference.v" --findings "$work/reference_findings.txt")
for lib in "${libs[@]}"; do reference_args+=(--lib "$lib"); done
for port in "${drop_ports[@]}"; do reference_args+=(--remove-port "$port"); done
for dir in ${DESIGN_INC:-}; do reference_args+=(-I "$dir"); done
for define in ${DESIGN_DEFINES:-}; do reference_args+=(-D "$define"); done
if ! gatesyn ref "${reference_args[@]}" $DESIGN_FILES > "$work/reference.log" 2>&1; then
  tail -20 "$work/reference.log"
  echo "EQUIVALENCE FAIL: the reference could not be written"
  exit 1
fi

# Job
quoted() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
constants=""
for pair in "${held[@]}"; do constants+="${constants:+, }${pair%%=*}: ${pair#*=}"; done
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  # Several clocks: glitches and crossings are left to the crossing checks of sign-off.
  echo "control_rule: off"
  if [ -n "$constants" ]; then echo "constants: {$constants}"; fi
  # A proof from reset holds the named resets for four cycles first. Registers without a reset may then take
  # any value that serves.
  if [ ${#resets[@]} -gt 0 ]; then
    pairs=""
    for pair in "${resets[@]}"; do pairs+="${pairs:+, }${pair%%=*}: ${pair#*=}"; done
    echo "reset: {$pairs}"
    echo "reset_cycles: 4"
    echo "unset_registers: chosen_after_reset"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Proof
# The outer limit catches a run that overstays its own wall budget.
start=$(date +%s)
status=0
(cd "$work" && timeout $(( budget + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))

# A refutation needs a difference with a trace, at the expected point where one is given.
summary=$(python3 - "$work/report.json" "${EQUIV_EXPECT_POINT:-}" <<'EOF'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    print("not refuted: no report")
    sys.exit()
comparison = report.get("comparison", {})
differences = comparison.get("differences") or []
points = [d.get("golden") for d in differences if d.get("frames")]
refuted = report.get("verdict") == "NOT-EQUIVALENT" and comparison.get("difference_kind") == "refuted" and points
if refuted and sys.argv[2]:
    refuted = sys.argv[2] in points
why = report.get("why") or report.get("claim") or ""
print(f"{'refuted' if refuted else 'not refuted'}: {report.get('verdict', '?')}, "
      f"{comparison.get('compare_points_compared', 0)} of {comparison.get('compare_points_comparable', 0)} "
      f"points compared: {why}")
EOF
)
refuted=${summary%%:*}
summary=${summary#*: }

case $mode:$status in
  prove:0)
    echo "EQUIVALENCE PASS: $netlist equals the RTL in ${seconds} s ($summary)"
    exit 0 ;;
  prove:*)
    echo "EQUIVALENCE FAIL (exit $status) in ${seconds} s: $summary; see $work/eqcheck.out"
    exit 1 ;;
  refute:1)
    if [ "$refuted" = refuted ]; then
      echo "EQUIVALENCE REFUTED, as expected (exit 1) in ${seconds} s: $summary"
      exit 0
    fi
    echo "EQUIVALENCE FAIL without a trace${EQUIV_EXPECT_POINT:+ at $EQUIV_EXPECT_POINT} (exit 1) in ${seconds} s:" \
      "$summary; see $work/report.json"
    exit 1 ;;
  refute:*)
    echo "EQUIVALENCE NOT REFUTED (exit $status) in ${seconds} s, so the test fails: $summary; see $work/eqcheck.out"
    exit 1 ;;
  # A change deep in a datapath often ends without an answer, because with free registers the search finds no
  # trace within a minute. Either end shows that the netlist is not passed.
  no-pass:1|no-pass:2)
    echo "EQUIVALENCE NOT PASSED, as expected (exit $status) in ${seconds} s: $summary"
    exit 0 ;;
  no-pass:0)
    echo "EQUIVALENCE PASS on a netlist that should fail: $netlist"
    exit 1 ;;
  no-pass:*)
    echo "EQUIVALENCE ENDED WITHOUT A VERDICT (exit $status), so the test shows nothing: $summary; see $work/eqcheck.out"
    exit 1 ;;
esac
