#!/usr/bin/env bash
# usage: scripts/layout_picture.sh [RESULTS] [PICTURE]
set -euo pipefail

results=${1:-build/antenna/flow/results/ihp-sg13g2/antlia_sce/base}
export PICTURE_DB=$results/6_final.odb
export PICTURE_PNG=${2:-doc/antlia_sce_layout.png}
export PICTURE_SHAPES=$(mktemp --suffix=.txt)
trap 'rm -f "$PICTURE_SHAPES"' EXIT
test -s "$PICTURE_DB" || { echo "no database $PICTURE_DB" >&2; exit 1; }

openroad -no_init -no_splash -exit "$(dirname "$0")/layout_picture.tcl"
test -s "$PICTURE_SHAPES"
rm -f "$PICTURE_PNG"
timeout 600 klayout -zz -r "$(dirname "$0")/layout_picture.py"
test -s "$PICTURE_PNG"
