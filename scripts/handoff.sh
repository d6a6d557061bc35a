#!/usr/bin/env bash
# Collect the hand-off views of both revisions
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

# Layout, abstract, netlist, timing views, parasitics and constraints of one level
# $1 revision, $2 level, $3 its build folder, $4 its sign-off folder
collect() {
  local revision=$1 level=$2 work=$3 signoff_dir=$4
  local target=$out/$revision/$level
  rm -rf "$target"
  mkdir -p "$target"
  echo "handoff: $revision $level in $target"
  take "$work/final/$level.gds" "$target/$level.gds"
  take "$work/blocks/$level.lef" "$target/$level.lef"
  for corner in slow typical fast; do
    take "$work/blocks/${level}_$corner.lib" "$target/${level}_$corner.lib"
  done
  take "$work/results/asap7/$level/base/6_final.v" "$target/$level.v"
  for corner in SS TT FF; do
    take "$signoff_dir/parasitics/$corner.spef" "$target/${level}_$corner.spef"
  done
  for mode in func shift; do
    take "$work/handoff/$level.$mode.sdc" "$target/$level.$mode.sdc"
  done
}

# The final revision keeps the base partitions, so both revisions hand over the same ones
for revision in base final; do
  for level in trie_bank aggregator; do
    collect $revision $level build/$level build/signoff/$level
  done
done
collect base gbe_top build/gbe_top build/signoff/gbe_top
collect final gbe_top build/final/gbe_top build/signoff/gbe_top_final

if [ "$missing" -gt 0 ]; then
  echo "handoff: FAIL, $missing views missing (the parasitics come from make signoff)" >&2
  exit 1
fi
echo "handoff: PASS, every view of both revisions written"
