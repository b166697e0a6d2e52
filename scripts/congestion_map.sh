#!/usr/bin/env bash
# usage: scripts/congestion_map.sh ODB PNG [TXT]
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 ODB PNG [TXT]" >&2
  exit 2
fi
scripts=$(dirname "$0")
export CONGESTION_DB=$1
export CONGESTION_PNG=$2
export CONGESTION_TEXT=${3:-${2%.png}.txt}
export CONGESTION_GRID=$(mktemp --suffix=.txt)
trap 'rm -f "$CONGESTION_GRID"' EXIT
test -s "$CONGESTION_DB" || { echo "no database $CONGESTION_DB" >&2; exit 1; }

mkdir -p "$(dirname "$CONGESTION_PNG")" "$(dirname "$CONGESTION_TEXT")"
openroad -threads 1 -exit -no_init -no_splash "$scripts/congestion_map.tcl"
rm -f "$CONGESTION_PNG" "$CONGESTION_TEXT"
"${PYTHON_EXE:-python3}" "$scripts/congestion_map.py"
test -s "$CONGESTION_PNG"
test -s "$CONGESTION_TEXT"
