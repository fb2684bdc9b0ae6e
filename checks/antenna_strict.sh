#!/usr/bin/env bash
# Antenna check of a merged GDS with the kit's deck in its strict form
set -euo pipefail

gds=${1:?usage: checks/antenna_strict.sh GDS TOPCELL OUT}
top=${2:?usage: checks/antenna_strict.sh GDS TOPCELL OUT}
out=${3:?usage: checks/antenna_strict.sh GDS TOPCELL OUT}
limit=${ANTENNA_STAND_RATIO:-220}
fail() {
  echo "CHECK antenna_strict FAIL $*"
  exit 1
}

[ -f "$gds" ] || fail "missing $gds"

# The deck resolves relative paths from the GDS's folder.
gds=$(realpath "$gds")
mkdir -p "$out"
out=$(realpath "$out")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "missing the kit's antenna deck"
mkdir -p "$out"
[ -n "${ANTENNA_REPORT_ONLY:-}" ] || rm -f "$out/antenna.lyrdb"

# Strict deck
# The kit's deck counts a diode anywhere on the net, even one that only a higher metal joins, so
# it passes most nets into a hardened block. This copy counts, at each metal, only a diode that
# is already joined at that metal. The copy lives in the build folder, next to its report.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in '"d" => diode' 'area(d) > 0.16 ? 0 :' "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$out/strict.drc" || fail "the kit's deck changed, the strict edit '$edit' did not apply"
done

if [ -z "${ANTENNA_REPORT_ONLY:-}" ]; then
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  > "$out/klayout.log" 2>&1 || fail "klayout stopped, see $out/klayout.log"
fi
[ -s "$out/antenna.lyrdb" ] || fail "no report written, see $out/klayout.log"

# Markers
# A metal ratio up to the stand limit may stay, with its net listed; any other marker fails.
python3 - "$out/antenna.lyrdb" "$limit" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as tree

report, limit = sys.argv[1], float(sys.argv[2])
root = tree.parse(report).getroot()
items = root.find('items')
if items is None:
    print('CHECK antenna_strict FAIL the report has no items section')
    sys.exit(1)
gates = {}
for item in items.findall('item'):
    category = (item.findtext('category') or '').strip("'")
    values = ' '.join(value.text or '' for value in item.iter('value'))
    polygon = re.search(r'polygon: \(([^)]*)\)', values)
    ratios = [float(number) for number in re.findall(r'(?:ratio|sum_m1_\w+)[^0-9-]*([0-9.]+(?:e[-+]?[0-9]+)?)', values)]
    worst = max(ratios) if ratios else None
    key = polygon.group(1) if polygon else values
    ratio_rule = category.startswith('Ant.b_') and worst is not None
    entry = gates.setdefault(key, {'worst': 0.0, 'rules': set(), 'other': False})
    entry['rules'].add(category)
    if ratio_rule:
        entry['worst'] = max(entry['worst'], worst)
    else:
        entry['other'] = True
standing = 0
failing = 0
for key, entry in sorted(gates.items(), key=lambda pair: -pair[1]['worst']):
    rules = ', '.join(sorted(entry['rules']))
    first = key.split(';')[0]
    if entry['other'] or entry['worst'] > limit:
        failing += 1
        print(f'marker: gate at ({first}) ratio {entry["worst"]:.1f}, {rules}')
    else:
        standing += 1
        print(f'stands: gate at ({first}) ratio {entry["worst"]:.1f}, {rules}')
if failing:
    print(f'CHECK antenna_strict FAIL {failing} gates over ratio {limit:g} or with other markers, {standing} within it')
    sys.exit(1)
print(f'CHECK antenna_strict PASS no gate over ratio {limit:g}, {standing} within it')
PYTHON
