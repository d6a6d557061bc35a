#!/bin/sh
# Stage restart by content
set -e
results=$1
netlist=$2
sdc=$3
level=$4
flow=$(dirname "$0")/..
mkdir -p "$results"

# Copy an input only when its content changed, and drop the stage that reads it
update() {
  if ! cmp -s "$1" "$2"; then
    cp "$1" "$2"
    rm -f "$results/$3"
    echo "stage inputs: $1 changed, $3 will be redone"
  fi
}

for file in "$netlist" "$sdc"; do
  if [ ! -f "$file" ]; then
    echo "stage inputs: $file is missing" >&2
    exit 1
  fi
done
update "$netlist" "$results/1_2_yosys.v" 1_synth.odb
update "$sdc" "$results/1_2_yosys.sdc" 1_synth.odb

# The SDC sources its neighbours from its own folder
for file in "$(dirname "$sdc")"/*.sdc; do
  update "$file" "$results/$(basename "$file")" 1_synth.odb
done

# The final revision's top reads the base top's settings with its own
base=$level
level_files="$flow/$level/*"
level_make=""
if [ "$level" = gbe_top_final ]; then
  base=gbe_top
  level_files="$flow/gbe_top/* $flow/gbe_top_final/*"
  level_make="$flow/../tools/final.mk"
fi

# Hash the hooks and settings of each stage group
route_files="route.mk partition_rc.tcl cts_post.tcl scan_reorder.tcl"
floorplan_files=$(ls "$flow"/common/*.tcl "$flow"/common/*.mk $level_files | grep -v -e scan_stitch.tcl -e connect_supplies.tcl -e report_place.tcl -e abstract.tcl -e draw_place.tcl -e write_def.tcl -e write_netlist.tcl \
  -e report_stage.tcl -e hold_causes.tcl -e feed_points.tcl -e port_ties.tcl -e post_global_place.tcl -e spares.tcl -e spare_report.tcl -e write_sdc.tcl -e read_sdc_back.tcl $(printf -- ' -e %s' $route_files))
cat $floorplan_files | md5sum > "$results/.floorplan.new"
place_files="$flow/common/scan_stitch.tcl $flow/common/connect_supplies.tcl $flow/common/post_global_place.tcl $flow/common/spares.tcl"
if grep -q '^export PORT_TIES = 1' "$flow/$base/config.mk"; then
  place_files="$place_files $flow/common/port_ties.tcl"
fi
if [ "$level" = gbe_top_final ]; then
  place_files="$place_files $flow/../build/gbe_top/results/asap7/gbe_top/base/3_2_place_iop.tcl"
fi
cat $place_files | md5sum > "$results/.place.new"
groups="floorplan:2_1_floorplan.odb place:3_1_place_gp_skip_io.odb"

# Hash the clock tree and routing settings that the level uses, its own
# included, with the layout hooks and make rules that pass the tree limits
cts_files=""
if grep -q 'common/route.mk' "$flow/$base/config.mk"; then
  cts_files=$(printf "$flow/common/%s " $route_files)
fi
for file in "$flow/$base/route.mk" "$flow/$base/cts_post.tcl"; do
  if [ -f "$file" ]; then
    cts_files="$cts_files $file"
  fi
done
cat $cts_files "$flow/common/scan_reorder.tcl" "$flow"/../tools/hooks/*.tcl "$flow/../tools/layout.mk" $level_make | md5sum > "$results/.cts.new"
groups="$groups cts:4_1_cts.odb"
for group in $groups; do
  name=${group%%:*}
  update "$results/.$name.new" "$results/.$name.md5" "${group#*:}"
done

# The final top reads the partitions' views in their own folders, and
# restarts when their content changes
if [ "$level" = gbe_top_final ]; then
  cat "$flow"/../build/trie_bank/blocks/* "$flow"/../build/aggregator/blocks/* | md5sum > "$results/.views.new"
  update "$results/.views.new" "$results/.views.md5" 1_synth.odb
fi

# Partition views at the top
if [ "$level" = gbe_top ]; then
  mkdir -p "$results/../../../../blocks"
  for view in "$results"/../../../../../trie_bank/blocks/* "$results"/../../../../../aggregator/blocks/*; do
    update "$view" "$results/../../../../blocks/$(basename "$view")" 1_synth.odb
  done
fi
