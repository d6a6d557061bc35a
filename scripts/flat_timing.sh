#!/usr/bin/env bash
# Flat timing of every mode and corner
set -uo pipefail

cd "$(dirname "$0")/.."
signoff_dir=${FLAT_SIGNOFF_DIR:-build/signoff}
top_dir=${FLAT_TOP_DIR:-$signoff_dir/gbe_top}
out=${FLAT_OUT:-build/flat_timing}
mkdir -p "$out"
failures=0

# Time each mode at its slow and fast corner
for mode in func shift; do
  for corner in SS FF; do
    log="$out/$mode.$corner.log"
    echo "flat timing of $mode at $corner, log in $log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SIGNOFF_DIR=$signoff_dir FLAT_TOP_DIR=$top_dir \
      sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
    line=$(grep '^FLAT ' "$log" || true)
    if [ -z "$line" ]; then
      echo "FAIL $mode $corner: no result, see $log"
      failures=$((failures + 1))
      continue
    fi
    echo "  $line"
    read -r _ _ _ _ setup _ _ _ hold <<< "$line"
    # Judge setup and hold at every corner, as sign-off does
    if awk "BEGIN {exit !($setup < 0)}"; then
      echo "FAIL $mode $corner: setup slack $setup ps"
      failures=$((failures + 1))
    fi
    if awk "BEGIN {exit !($hold < 0)}"; then
      echo "FAIL $mode $corner: hold slack $hold ps"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "flat timing: FAIL ($failures)"
  exit 1
fi
echo "flat timing: PASS"
