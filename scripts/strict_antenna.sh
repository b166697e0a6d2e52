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
# The deck resolves relative paths against its own folder, so both are made absolute.
gds=$(realpath -m "$1")
out=$(realpath -m "$2")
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

# A gate over the kit's ratio of 200 but at most 220 may stand, as the closing guide allows; above 220 fails.
standing = 220.0
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL no readable report: {error}")
    sys.exit(1)
categories = [c.findtext("name") for c in root.iter("category")]
if not categories:
    print("FAIL the report lists no rule")
    sys.exit(1)
gates = {}
for item in root.iter("item"):
    values = [v.text or "" for v in item.iter("value")]
    if not values or not values[0].startswith("polygon"):
        print(f"FAIL an item without a polygon: {values[:1]}")
        sys.exit(1)
    ratios = [float(v.split(":")[-1]) for v in values[1:] if v.startswith("[#sum_")]
    if not ratios:
        print(f"FAIL an item without a cumulative ratio: {values[0]}")
        sys.exit(1)
    rule = (item.findtext("category") or "?").strip("'")
    gate = gates.setdefault(values[0], {"ratio": 0.0, "rules": set()})
    gate["ratio"] = max(gate["ratio"], max(ratios))
    gate["rules"].add(rule.split("_")[0])
print(f"strict antenna deck: {len(categories)} rules, {len(gates)} gates over the kit's ratio")
for polygon, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
    verdict = "FAIL" if gate["ratio"] > standing else "stands"
    print(f"  {verdict} ratio {gate['ratio']:.1f} ({', '.join(sorted(gate['rules']))}) at {polygon[9:60]}")
sys.exit(1 if any(gate["ratio"] > standing for gate in gates.values()) else 0)
PY
