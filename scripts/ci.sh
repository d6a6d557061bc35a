#!/usr/bin/env bash
# Landing checks
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one named step and count its outcome
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$(date +%s)
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED in $(( $(date +%s) - start )) s, last lines of $log:"
    tail -20 "$log" | sed 's/^/   | /'
  fi
  grep -h -E '^(PASS|FAIL|SIGNOFF)|figures:' "$log" | sed 's/^/   /' || true
}

# Start the bench, coverage and mutants in the background, since they take longest
function_log="$out/function.log"
echo "== function: bench, coverage and mutants of the top, in the background"
signoff run signoff/gbe_top.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/function" > "$function_log" 2>&1 &
function_pid=$!

step reset-order make --no-print-directory reset-order reset-order-fault
step partition-designs-bank signoff run signoff/trie_bank.toml --only lock,design --out "$out/design-trie_bank"
step partition-designs-aggregator signoff run signoff/aggregator.toml --only lock,design --out "$out/design-aggregator"
step place-trie_bank make --no-print-directory ci-place
step equivalence-trie_bank make --no-print-directory equivalence-trie_bank NETLIST=build/trie_bank/gp/trie_bank.v
step early-trie_bank signoff run signoff/trie_bank.toml --early build/trie_bank/results/asap7/trie_bank/base/3_3_place_gp.def --out "$out/early-trie_bank"
step synth-aggregator make --no-print-directory synth-aggregator
step early-aggregator signoff run signoff/aggregator.toml --early build/aggregator/synth/aggregator.v --out "$out/early-aggregator"
step synth-gbe_top make --no-print-directory synth-gbe_top
step early-gbe_top signoff run signoff/gbe_top.toml --early build/gbe_top/synth/gbe_top.v --out "$out/early-gbe_top"

# Collect the background run
echo "== function: waiting for the bench, coverage and mutants"
if wait "$function_pid"; then
  passed=$((passed + 1))
  echo "   passed"
else
  failed=$((failed + 1))
  failures="$failures function"
  echo "   FAILED, last lines of $function_log:"
  tail -30 "$function_log" | sed 's/^/   | /'
fi
grep -h -E '^(PASS|FAIL|SIGNOFF)|figures:' "$function_log" | sed 's/^/   /' || true

if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
