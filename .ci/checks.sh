#!/usr/bin/env bash
# The block's checks in order, with a count of those that passed and failed
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Reference model
step model python3 -m pytest -q -p no:cacheprovider model

# The routed-design gate on small reports that must fail it
step gate-test make route_check_test

# Function on the RTL. Releases 1.1 to 1.3 fail the bench runs that their
# rows of signoff/pending list; coverage and mutants are judged on release
# 1.4, whose RTL is release 1.3's with the patch status_busy.
step function-1.1 signoff run signoff/aoa.toml --only lock,design,bench -j "$threads" --out build/signoff/ci-frozen
step sources bash -c 'make eco_src ECO=register_reset && make eco_src ECO=spare_cells && make eco_src'
step function-1.2 signoff run signoff/aoa_register_reset.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci-function-1.2
step function-1.3 signoff run signoff/aoa_spare_cells.toml --only lock,design,bench -j "$threads" \
  --out build/signoff/ci-function-1.3
step function signoff run signoff/aoa_status_busy.toml --only lock,design,bench,coverage,mutants -j "$threads" \
  --out build/signoff/ci-function

# The bench's runs again in four states, with the block's assertions, on the patched RTL
step four-state make four_state_bench

# The reset runs again with synchronizers of random latency, 16 seeds each,
# and the register-port units alone from forced start states
step sync-jitter make sync_jitter
step reg-units make reg_units

# Flow at full size: the frozen design's stages and final database, then
# the ECOs of releases 1.2, 1.3 and 1.4, each on the one before
step flow make place NUM_THREADS="$threads"
step early signoff run signoff/aoa.toml --early build/aoa/3_3_detail_place.def -j "$threads" --out build/signoff/ci-early
step route make final scan_sim NUM_THREADS="$threads"
step floorplan make check NUM_THREADS="$threads"
step routed-gate make route_check NUM_THREADS="$threads"
step equivalence make equivalence NUM_THREADS="$threads"
step xcheck make xcheck NUM_THREADS="$threads"

# The own checks' runs on planted faults (bad_inputs, equivalence_fault) show
# that the checks can fail, which their inputs do not change; they run under
# make signoff.

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
