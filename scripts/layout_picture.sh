#!/usr/bin/env bash
# usage: scripts/layout_picture.sh DATABASE PICTURE
set -euo pipefail

lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
export TECH_LEF=$lef/sg13g2_tech.lef
export SC_LEF=$lef/sg13g2_stdcell.lef
export SRAM_LEF=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
export PICTURE_DB=$1
export PICTURE_PNG=$2
export PICTURE_DEF=$(mktemp --suffix=.def)
trap 'rm -f "$PICTURE_DEF"' EXIT

openroad -no_init -exit "$(dirname "$0")/layout_picture.tcl" >/dev/null
timeout 600 klayout -zz -r "$(dirname "$0")/layout_picture.py"
test -s "$PICTURE_PNG"
