#!/usr/bin/env bash
# Collect the hand-off views
set -euo pipefail

cd "$(dirname "$0")/.."
out=$1
missing=0

# Copy one view, or count it as missing
take() {
  if [ -f "$1" ]; then
    cp "$1" "$2"
  else
    echo "handoff: missing $1" >&2
    missing=$((missing + 1))
  fi
}

# Layout, abstract, netlist, timing views, parasitics and constraints of each level
for level in trie_bank aggregator gbe_top; do
  results=build/$level/results/asap7/$level/base
  target=$out/$level
  rm -rf "$target"
  mkdir -p "$target"
  echo "handoff: $level in $target"
  take "build/$level/final/$level.gds" "$target/$level.gds"
  take "build/$level/blocks/$level.lef" "$target/$level.lef"
  for corner in slow typical fast; do
    take "build/$level/blocks/${level}_$corner.lib" "$target/${level}_$corner.lib"
  done
  take "$results/6_final.v" "$target/$level.v"
  for corner in SS TT FF; do
    take "build/signoff/$level/parasitics/$corner.spef" "$target/${level}_$corner.spef"
  done
  for mode in func shift; do
    take "build/$level/handoff/$level.$mode.sdc" "$target/$level.$mode.sdc"
  done
done

if [ "$missing" -gt 0 ]; then
  echo "handoff: FAIL, $missing views missing (the parasitics come from make signoff)" >&2
  exit 1
fi
echo "handoff: PASS, every view written"
