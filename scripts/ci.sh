#!/usr/bin/env bash
# Checks run on every landing; each step is run even if an earlier one failed
set -uo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failed_steps=()

run_step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# signoff exits 0 on PARTIAL and OPEN, 1 on FAIL, 2 on a configuration error
signoff_step() {
  local name=$1
  shift
  run_step "$name" signoff run "$@"
}

run_step lock signoff lock
run_step design_files scripts/design_files.py --check

# Mutants run at the slice alone: the top's mutant check passed in its full sign-off runs but
# took 112 minutes (run 35), far beyond the half hour that CI aims at.
signoff_step function_gather_slice signoff/gather_slice.toml -j "$threads" \
  --only lock,design,bench,coverage,mutants --out "$out/gather_slice.function"
signoff_step function_gather_unit signoff/gather_unit.toml -j "$threads" \
  --only lock,design,bench,coverage --out "$out/gather_unit.function"

run_step flow make flow THREADS="$threads"
run_step power_sources flow/gather_unit/power_sources.sh --check

for level in gather_slice gather_unit; do
  signoff_step "early_$level" "signoff/$level.toml" -j "$threads" \
    --early "build/$level/place.def" --out "$out/$level.early"
done

run_step floorplan make floorplan-check
run_step slack make slack-check
run_step equiv make equiv THREADS="$threads"
run_step netlist make netlist-checks
run_step slvt make slvt-check

echo
if ((failed)); then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
