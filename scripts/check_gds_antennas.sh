#!/usr/bin/env bash
# Antenna check on the GDS, with the metal and gates inside the SRAM macros, which the router's
# check_antennas does not see.
#
# The deck is the kit's antenna deck, copied at run time into FOLDER with three edits. The kit's deck
# counts a net as protected when any diffusion joins its gates through any layer, so a driver that only a
# higher metal joins protects the lower layers too. In the copy a diode or driver counts only for the
# layers whose metal, with those below it, joins it to the gates: the ratio of such a layer is zero, and
# of every other layer it is the layer's area over the gate area, summed up the layers against the
# limit of 200 (Ant.b). Every rule of the deck that reports a shape fails the check.
#
# Usage: check_gds_antennas.sh GDS TOP FOLDER [THREADS]
set -euo pipefail

gds=$1
top=$2
folder=$3
threads=${4:-4}

fail() { echo "GDS ANTENNA FAIL $*"; exit 1; }

deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
[ -s "$gds" ] || fail "no GDS $gds"
command -v klayout >/dev/null || fail "no klayout on PATH"
mkdir -p "$folder"
# KLayout takes a relative report path from the input's folder, so both are made absolute.
gds=$(realpath "$gds")
folder=$(realpath "$folder")
deck=$folder/strict_antenna.drc
report=$folder/antenna.lyrdb
log=$folder/antenna.log
rm -f "$deck" "$report" "$log"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$deck"
# Each edit must have taken; a kit deck of another shape is not checked by a copy that missed one.
grep -q "put('has_diode', 0)" "$deck" || fail "the diode flag edit did not take in $deck"
grep -q '{ "d" => diode, var =>' "$deck" || fail "the diode layer edit did not take in $deck"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$deck" || fail "the layer ratio edit did not take in $deck"
grep -q "script_dir = '$deck_dir'" "$deck" || fail "the rule file edit did not take in $deck"

start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
  -rd log="$log.deck" > "$log" 2>&1 || { tail -5 "$log"; fail "klayout exited with $? on $gds"; }
grep -q "Executing rule Ant.i" "$log" || { tail -5 "$log"; fail "the deck did not reach its last rule on $gds"; }
[ -s "$report" ] || fail "no report $report"

python3 - "$report" "$gds" "$(( $(date +%s) - start ))" <<'PY'
import re
import sys
import xml.etree.ElementTree as ElementTree

report, gds, seconds = sys.argv[1], sys.argv[2], sys.argv[3]
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    print(f"GDS ANTENNA FAIL report {report} does not parse: {error}")
    sys.exit(1)
categories = [c.findtext("name") for c in root.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in categories):
    print(f"GDS ANTENNA FAIL report {report} has no Ant.b category")
    sys.exit(1)
items = root.find("items")
counts = {}
shown = 0
for item in (items if items is not None else []):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    if shown < 50:
        value = " ".join((item.findtext("values/value") or "").split())
        points = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", value)]
        xs, ys = points[0::2], points[1::2]
        where = f"({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f})" if xs and ys else value
        print(f"GDS ANTENNA FAIL {category} at {where}")
        shown += 1
total = sum(counts.values())
for category in sorted(counts):
    print(f"{category}: {counts[category]}")
print(f"FIGURE gds_antenna_violations {total}")
print(f"check_gds_antennas: {total} shapes over the deck's limits in {gds} ({len(categories)} rules, {seconds} s)")
sys.exit(1 if total else 0)
PY
