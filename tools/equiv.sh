#!/usr/bin/env bash
# ===========================================================================
# equiv.sh : eqcheck proof of a placed netlist against its RTL
# ===========================================================================

set -euo pipefail

tools_dir=$(cd "$(dirname "$0")" && pwd -P)

for name in EQUIV_TOP EQUIV_ODB EQUIV_DIR EQUIV_RTL EQUIV_LIBS EQUIV_HINTS \
            EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_REMOVE_PORTS EQUIV_BUDGET_S \
            EQUIV_THREADS SYNTH_EXE PNR_EXE EQUIV_EXE; do
  if [ -z "${!name:-}" ]; then
    echo "equivalence check: $name is not set"
    exit 1
  fi
done

for program in "$SYNTH_EXE" "$PNR_EXE" "$EQUIV_EXE"; do
  if [ ! -x "$program" ]; then
    echo "equivalence check: $program not found"
    exit 1
  fi
done

for input in "$EQUIV_ODB" $EQUIV_LIBS $EQUIV_RTL; do
  if [ ! -f "$input" ]; then
    echo "equivalence check: missing input $input"
    exit 1
  fi
done

if [ ! -f "$EQUIV_HINTS/hints.lec" ]; then
  echo "equivalence check: no synthesis stages in $EQUIV_HINTS"
  exit 1
fi

# ---------------------------------------------------------------------------
# Working folder
# ---------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# working folder, so the folder is resolved and the inputs go one level down.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# ---------------------------------------------------------------------------
# Candidate netlist without scan outputs
# ---------------------------------------------------------------------------

EQUIV_ODB=$(realpath "$EQUIV_ODB") EQUIV_NETLIST="$work/in/net.v" \
  "$PNR_EXE" -threads "$EQUIV_THREADS" -no_init -exit "$tools_dir/equiv_netlist.tcl" \
  > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }

# ---------------------------------------------------------------------------
# Reference from the RTL
# ---------------------------------------------------------------------------

lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$(realpath "$lib")")
done
port_args=()
for port in $EQUIV_REMOVE_PORTS; do
  port_args+=(--remove-port "$port")
done

"$SYNTH_EXE" ref --top "$EQUIV_TOP" "${lib_args[@]}" "${port_args[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_RTL \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

if grep -q "^stop" "$work/in/ref.findings"; then
  grep "^stop" "$work/in/ref.findings"
  exit 1
fi

# ---------------------------------------------------------------------------
# Hints
# ---------------------------------------------------------------------------

cp -r "$(realpath "$EQUIV_HINTS")" "$work/in/stages"

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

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

constants=""
for pair in $EQUIV_CONSTANTS; do
  constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done

clock_count=$(wc -w <<< "$EQUIV_CLOCKS")

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $EQUIV_CLOCKS)"
  echo "constants: {$constants}"
  # Glitches and crossings between clocks are left to the crossing checks
  if [ "$clock_count" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "report_json: 'equiv.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# Only exit 0 is a proof. A difference ends as 1, a run out of budget as 2.
cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict:|Found difference|diagnosis: suspect" run.log || true

if [ "$status" -ne 0 ]; then
  echo "equivalence check of $EQUIV_TOP failed (exit $status), see $work/run.log"
  exit 1
fi
if ! grep -q "Verdict: EQUIVALENT (exit 0)" run.log; then
  echo "equivalence check of $EQUIV_TOP ended without a verdict, see $work/run.log"
  exit 1
fi
echo "equivalence check of $EQUIV_TOP passed"
