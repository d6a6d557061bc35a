#!/usr/bin/env bash
# Collect the hand-off views
set -euo pipefail

cd "$(dirname "$0")/.."
out=$1

# Copy each level's layout, netlist, parasitics, abstract, timing views and constraints
for level in trie_bank aggregator gbe_top; do
  results=build/$level/results/asap7/$level/base
  target=$out/$level
  mkdir -p "$target"
  echo "hand-off views of $level in $target"
  cp "$results/6_final.gds" "$target/$level.gds"
  cp "$results/6_final.v" "$target/$level.v"
  cp "$results/6_final.spef" "$target/$level.spef"
  cp constraints/$level.func.sdc constraints/$level.shift.sdc "$target/"
  if [ -d build/$level/blocks ]; then
    cp build/$level/blocks/$level.lef build/$level/blocks/${level}_*.lib "$target/"
  fi
  for corner in SS TT FF; do
    spef=build/signoff/$level/parasitics/$corner.spef
    if [ -f "$spef" ]; then
      cp "$spef" "$target/${level}_$corner.spef"
    fi
  done
done
echo "hand-off views written"
