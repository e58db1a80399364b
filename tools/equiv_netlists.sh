#!/usr/bin/env bash
# ===========================================================================
# equiv_netlists.sh : eqcheck proof of two gatesyn netlists
# ===========================================================================

set -euo pipefail

for name in EQUIV_TOP EQUIV_GOLDEN EQUIV_CANDIDATE EQUIV_DIR EQUIV_LIBS \
            EQUIV_CLOCKS EQUIV_BUDGET_S EQUIV_THREADS EQUIV_EXE; do
  if [ -z "${!name+set}" ]; then
    echo "netlist equivalence: $name is not set"
    exit 1
  fi
done

if [ ! -x "$EQUIV_EXE" ]; then
  echo "netlist equivalence: $EQUIV_EXE not found"
  exit 1
fi
for input in "$EQUIV_GOLDEN" "$EQUIV_CANDIDATE" $EQUIV_LIBS; do
  if [ ! -f "$input" ]; then
    echo "netlist equivalence: missing input $input"
    exit 1
  fi
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# working folder
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
cp "$EQUIV_GOLDEN" "$work/in/golden.v"
cp "$EQUIV_CANDIDATE" "$work/in/candidate.v"

quoted() {
  local item list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}

libs=()
for lib in $EQUIV_LIBS; do
  libs+=("$(realpath "$lib")")
done

# Hardened blocks are compared at their pins, as cells of their timing views
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "registers: paired"
  echo "clock: $(quoted $EQUIV_CLOCKS)"
  if [ "$(wc -w <<< "$EQUIV_CLOCKS")" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "report_json: 'equiv.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof
cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict:|Found difference|registers" run.log | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" run.log; then
  echo "netlist equivalence of $EQUIV_TOP failed (exit $status), see $work/run.log"
  exit 1
fi
echo "netlist equivalence of $EQUIV_TOP passed: $EQUIV_CANDIDATE equals $EQUIV_GOLDEN, registers paired"
