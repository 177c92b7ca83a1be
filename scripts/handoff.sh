#!/bin/bash
# usage: scripts/handoff.sh LEVEL DESIGN FLOW_DIR OUT_DIR FUNC_SDC SHIFT_SDC, from the
# repository's root, after the netlist with supplies has been written to OUT_DIR
set -euo pipefail
level=$1
design=$2
flow=$3
out=$4
func_sdc=$5
shift_sdc=$6

commit=$(git describe --always --dirty --abbrev=7)
mkdir -p "$out"
rows=()

add() {
  local source=$1 name=$2 content=$3 which=$4
  if [ ! -s "$source" ]; then
    echo "handoff: $source is missing or empty" >&2
    exit 1
  fi
  if [ "$source" != "$out/$name" ]; then
    cp --reflink=auto "$source" "$out/$name.new"
    mv "$out/$name.new" "$out/$name"
  fi
  rows+=("$name|$content|$which")
}

# layout and abstract
if [ "$level" = engine ]; then
  add "$flow/final.gds" "$design.gds" "final layout, kit cells and the tile's layout merged" -
else
  add "$flow/final.gds" "$design.gds" "final layout, kit cells merged" -
fi
add "$flow/$design.lef" "$design.lef" "abstract: outline, pins, obstructions, supply pins" -

# timing views with the routed clock latency
for corner in ss tt ff; do
  add "$flow/${design}_$corner.lib" "${design}_${corner}_late.lib" "Liberty, late view (setup)" "${corner^^}"
  add "$flow/${design}_${corner}_early.lib" "${design}_${corner}_early.lib" "Liberty, early view (hold)" "${corner^^}"
done

# netlists
add "$flow/final.v" "$design.v" "routed netlist, no supply pins" -
add "$out/${design}_pg.v" "${design}_pg.v" "routed netlist, supply pins of every instance connected" -

# the kit has one set of extraction rules, so each corner's file is the same extraction
for corner in ss tt ff; do
  add "$flow/${design}_$corner.spef" "${design}_$corner.spef" "parasitics of the final layout" "${corner^^}"
done

add "$func_sdc" "${design}_func.sdc" "constraints, functional mode" func
add "$shift_sdc" "${design}_shift.sdc" "constraints, scan shift" shift

{
  printf "# %s hand-off, built at commit %s\n" "$design" "$commit"
  printf "%-28s %-58s %-7s %-14s %s\n" file content corner commit sha256
  for row in "${rows[@]}"; do
    IFS='|' read -r name content which <<< "$row"
    sum=$(sha256sum "$out/$name" | cut -d' ' -f1)
    printf "%-28s %-58s %-7s %-14s %s\n" "$name" "$content" "$which" "$commit" "$sum"
  done
} > "$out/MANIFEST.new"
mv "$out/MANIFEST.new" "$out/MANIFEST"
echo "handoff: $design, ${#rows[@]} files in $out at commit $commit"
