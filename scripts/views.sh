#!/usr/bin/env bash
# usage: scripts/views.sh; writes the hand-off views of the final database to build/views
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/antlia_sce/base
views=build/views
flow=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/build/flow" NUM_CORES="${FLOW_CORES:-4}")
mkdir -p "$views"

# timing views, one corner a session
# With several corners loaded, the fast view would take the slow clock-to-output and hide hold misses above.
for corner in slow fast; do
  "${flow[@]}" CORNERS="$corner" do-generate_abstract
  cp "$results/antlia_sce_$corner.lib" "$views/antlia_sce_$corner.lib"
done
cp "$results/antlia_sce.lef" "$views/antlia_sce.lef"

# layout, netlist and constraints
cp "$results/6_final.gds" "$views/antlia_sce.gds"
cp "$results/6_final.v" "$views/antlia_sce.v"
cp constraints/func.sdc "$views/antlia_sce_func.sdc"
cp constraints/shift.sdc "$views/antlia_sce_shift.sdc"

# parasitics from the sign-off extraction
found=0
for spef in build/signoff/full/parasitics/*.spef; do
  if [ -f "$spef" ]; then
    cp "$spef" "$views/"
    found=1
  fi
done
if [ "$found" = 0 ]; then
  echo "views: no extracted parasitics in build/signoff/full/parasitics; run make signoff first" >&2
  exit 1
fi
ls -l "$views"
