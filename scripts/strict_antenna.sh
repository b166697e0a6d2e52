#!/usr/bin/env bash
# usage: scripts/strict_antenna.sh GDS OUT_DIR
# The kit's antenna deck counts a driver that only a higher metal joins, so it passes most nets that cross the edge
# of a hardened block. This stricter run-time copy of the deck counts no diffusion as a diode unless it is an antenna
# diode of more than 0.16 um2, and reports every net over the ratio limit.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 GDS OUT_DIR" >&2
  exit 2
fi
gds=$1
out=$2
test -s "$gds" || { echo "FAIL no GDS $gds"; exit 1; }
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$out/strict_antenna.drc"
for edit in 'area(d) > 0.16 ? 0 : area(' '"d" => diode, '; do
  grep -qF "$edit" "$out/strict_antenna.drc" || { echo "FAIL the deck's text changed; edit not applied: $edit"; exit 1; }
done

if ! klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell=antlia_sce \
    -rd report="$out/antenna.lyrdb" >"$out/klayout.log" 2>&1; then
  echo "FAIL klayout ended with an error (see $out/klayout.log)"
  exit 1
fi
"${PYTHON_EXE:-python3}" - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET

try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL no readable report: {error}")
    sys.exit(1)
counts = {}
for item in root.iter("item"):
    category = (item.findtext("category") or "?").strip("'")
    counts[category] = counts.get(category, 0) + 1
categories = [c.findtext("name") for c in root.iter("category")]
print(f"strict antenna deck: {len(categories)} rules, {sum(counts.values())} items")
for category, count in sorted(counts.items()):
    print(f"  {category}: {count}")
if not categories:
    print("FAIL the report lists no rule")
    sys.exit(1)
sys.exit(1 if counts else 0)
PY
