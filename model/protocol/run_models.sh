#!/usr/bin/env bash
# Protocol model checks

set -u

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../.." && pwd)"
work="${MODEL_BUILD:-$repo/build/model/protocol}"
limit="${MODEL_TIME_LIMIT:-300}"
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (install rumur with apt-get install rumur)"
    exit 2
  fi
done

passed=0
failed=0

# Generate, compile and run one model variant
# Arguments: name, source, expected outcome (pass or the assertion text), then
# constant overrides as NAME=VALUE.
check() {
  local name="$1" source="$2" expect="$3"
  shift 3
  local model="$work/$name.m"
  cp "$source" "$model"
  for override in "$@"; do
    local constant="${override%%=*}" value="${override#*=}"
    if ! grep -q "^  $constant: " "$model"; then
      echo "FAIL $name: no constant $constant in $(basename "$source")"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
  done

  echo "== $name: generate and compile"
  if ! rumur --threads 1 --output "$work/$name.c" "$model" >"$work/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the checker"
    cat "$work/$name.gen.log"
    failed=$((failed + 1))
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.log" 2>&1; then
    echo "FAIL $name: the checker did not compile"
    cat "$work/$name.cc.log"
    failed=$((failed + 1))
    return
  fi

  echo "== $name: run (limit ${limit}s)"
  local start end status
  start=$(date +%s)
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
  status=$?
  end=$(date +%s)
  local states
  states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$work/$name.log" | awk '{print $1}')
  echo "   exit $status, ${states:-no} states, $((end - start)) s, log $work/$name.log"
  grep -E 'cover ".*" (hit|not hit)' "$work/$name.log" | sed 's/^[[:space:]]*/   /'

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: did not finish within ${limit}s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log" && ! grep -q 'not hit' "$work/$name.log"; then
      echo "PASS $name"
      passed=$((passed + 1))
    else
      echo "FAIL $name:"
      grep -m3 -E 'Assertion failed|violated|undefined|not hit|deadlock' "$work/$name.log" | sed 's/^[[:space:]]*/   /'
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qE "Assertion failed: .*($expect)" "$work/$name.log"; then
      echo "PASS $name: fails as expected ($expect)"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected the error \"$expect\""
      failed=$((failed + 1))
    fi
  fi
}

# Models as specified
check trie_insert "$here/trie_insert.m" pass
check combine_flush "$here/combine_flush.m" pass

# Broken rules that the checks must catch
check trie_no_bypass "$here/trie_insert.m" "insert overwrites a valid entry" BYPASS=false
check combine_no_flush_rule "$here/combine_flush.m" "at flush done" FLUSH_RULE=false
check combine_early_drain "$here/combine_flush.m" "two writes on one SRAM port|read before its flushed partial landed" FLUSH_RULE=false DONE_CHECK=false
check combine_no_wait "$here/combine_flush.m" "read before the previous partial landed" IN_FLIGHT_WAIT=false

echo "protocol models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
