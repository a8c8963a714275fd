#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh    Landing checks, one line of result each
# ============================================================================
# Every step runs even after a failure, so one landing shows all that is
# wrong. A step that cannot run counts as failed.

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 40 "$log" | sed 's/^/      /'
  fi
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1 | sed 's/^/      /' || true
}

# Sign-off verdicts print OPEN or PARTIAL on success, FAIL or ERROR otherwise
signoff_step() {
  signoff run "$@" && true
  local status=$?
  return $status
}

# Locked limits and run-time views
step sram_views make --no-print-directory sram-views
step lock signoff lock

# RTL, testbench, coverage and mutants
step top_function signoff_step signoff/bin_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/top_function"
step tile_function signoff_step signoff/bin_tile.toml --only lock,design -j 8 --out "$out/tile_function"

# Tile flow to global placement, its checks and equivalence
step tile_flow make --no-print-directory tile-synth tile-gp
step tile_checks make --no-print-directory tile-checks
step tile_equiv make --no-print-directory tile-equiv

# Early sign-off of each level's constraints
step tile_early signoff_step signoff/bin_tile.toml --early build/bin_tile/bin_tile_gp.def --out "$out/tile_early"
step top_synth make --no-print-directory top-synth tile-views
step top_early signoff_step signoff/bin_top.toml --early build/bin_top/synth.v --out "$out/top_early"

# Reference model self-test and the benches beside the locked one
step bench_review make --no-print-directory model-selftest model-selftest-fault bench-review blank-segment-fault \
  bench-lanes done-lanes-fault bench-delivery delivery-mutant-fault bench-reset-terms rec-last-mutant-fault

# The locked bench at the 1.06 GHz grade's core period, and its planted fault
step grade_bench make --no-print-directory bench-grade bench-grade-fault

# Proof of the reader's trailer length mutant, and its planted fault
step mutant_proofs make --no-print-directory reader-tail-equivalence reader-tail-proof-fault

# Taken strobes of the issue stage, and mutant 8 of the top
step issue_held make --no-print-directory bench-issue-held table-taken-mutant-fault

# Resets of the top at their hazards, and each repair taken back
step reset_defects make --no-print-directory bench-reset-defects reset-defects-faults

# Scan shift through the tile's chains and reset from unknown
step sim_checks make --no-print-directory build/bin_tile/final.def sim-scan-tile SCAN_TILE_STAGES="gp final" sim-reset
step tile_sources make --no-print-directory tile-sources-faults

# Own checks and assertions, each seen to fail on its planted fault
step own_check_faults make --no-print-directory cell-units-faults lef-pin-table-faults lef-outline-faults
step assertion_faults make --no-print-directory invariant-faults drain-fault sustained-fault reset-timing-fault done-word-fault broadcast-fault

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
