#!/bin/bash
# Kit antenna deck on a GDS, made stricter: a protection diode counts on a
# layer only where that layer or a lower one joins it, not through a higher
# metal alone. The deck is edited at run time into REPORT_DIR (the kit's file
# is only read). Fails on any marker, a missing tool or file, a run that
# stops, or a report that cannot be read. It takes about 7 minutes on the
# block's GDS and is run by make antenna-strict, which make signoff runs.
# usage: scripts/antenna_strict.sh GDS REPORT_DIR
set -uo pipefail

gds=${1:?usage: antenna_strict.sh GDS REPORT_DIR}
report_dir=${2:?usage: antenna_strict.sh GDS REPORT_DIR}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

fail() {
    echo "antenna_strict: $*" >&2
    echo "result FAIL"
    exit 1
}

for file in "$gds" "$decks/antenna.drc"; do
    [ -r "$file" ] || fail "cannot read $file"
done
for tool in klayout "$python"; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

mkdir -p "$report_dir"
deck=$report_dir/antenna_strict.drc
report=$report_dir/antenna_strict.lyrdb
log=$report_dir/antenna_strict.log
rm -f "$deck" "$report" "$log"

# The three edits: the diode's own area no longer enters every layer's test,
# each ratio is given the diode's region, and a layer's ratio counts the
# diode only where it is joined at that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$deck"
for edit in '"d" => diode' 'area(d) > 0.16 ? 0 :' "script_dir = '$decks'"; do
    grep -qF "$edit" "$deck" || fail "the kit's antenna deck no longer takes the edit '$edit'"
done

klayout -b -r "$deck" -rd input="$gds" -rd topcell=ipp -rd report="$report" >"$log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "klayout stopped with status $status, see $log"
grep -q '</report-database>' "$report" 2>/dev/null || fail "no complete report $report"

# Markers by rule, with each marker's cumulative ratio on its layer. A net
# gives one ratio, so the distinct ratios stand for the nets.
"$python" - "$report" <<'EOF'
import sys
import xml.etree.ElementTree as ET

key = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
       "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
       "TopMetal2": "sum_m1_tm2"}
rules = {}
try:
    items = ET.parse(sys.argv[1]).getroot().find("items")
except ET.ParseError as error:
    sys.exit(f"antenna_strict: cannot parse the report: {error}")
for item in (items if items is not None else []):
    rule = item.findtext("category", "").strip("'")
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("[#"):
            name, _, number = text[2:].partition("] float: ")
            values[name] = float(number)
    if not rule:
        sys.exit("antenna_strict: a marker without its rule")
    ratio = None
    if rule.startswith("Ant.b_"):
        layer = rule.split("_", 1)[1]
        if key.get(layer) not in values:
            sys.exit(f"antenna_strict: marker of rule {rule} without its ratio")
        ratio = values[key[layer]]
    rules.setdefault(rule, []).append(ratio)
nets = set()
for rule, ratios in sorted(rules.items()):
    distinct = sorted({round(r, 1) for r in ratios if r is not None}, reverse=True)
    nets.update(distinct)
    shown = " ratios " + " ".join(f"{r:.1f}" for r in distinct) if distinct else ""
    print(f"rule {rule} markers {len(ratios)}{shown}")
print(f"markers {sum(len(r) for r in rules.values())}")
print(f"distinct ratios {len(nets)}" + (f", from {min(nets):.1f} to {max(nets):.1f}" if nets else ""))
print("result " + ("FAIL" if rules else "PASS"))
sys.exit(1 if rules else 0)
EOF
