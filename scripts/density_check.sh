#!/bin/bash
# Kit density deck on a GDS, failing on any violated rule but TM2.c
# usage: scripts/density_check.sh GDS REPORT_DIR [THREADS]
set -uo pipefail

gds=${1:?usage: density_check.sh GDS REPORT_DIR [THREADS]}
report_dir=${2:?usage: density_check.sh GDS REPORT_DIR [THREADS]}
threads=${3:-1}
drc_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc
python=${PYTHON_EXE:-python3}

fail() {
    echo "density_check: $*" >&2
    echo "result FAIL"
    exit 1
}

for file in "$gds" "$drc_dir/run_drc.py"; do
    [ -r "$file" ] || fail "cannot read $file"
done
for tool in klayout "$python"; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

# Density run
# run_drc.py names its report after the GDS and the top cell, so an old
# report is removed first to avoid reading a stale one.
report=$report_dir/$(basename "$gds" .gds)_ipp_density.lyrdb
log=$report_dir/density.log
mkdir -p "$report_dir"
rm -f "$report" "$log"
"$python" "$drc_dir/run_drc.py" --path="$gds" --topcell=ipp --run_dir="$report_dir" \
    --density_only --density_thr="$threads" >"$log" 2>&1
status=$?
grep -q "Total DRC Run time" "$log" || fail "the run stopped (status $status), see $log"
[ -s "$report" ] || fail "no report $report"
grep -q '</report-database>' "$report" || fail "the report $report is incomplete"
grep -q "Density % =" "$log" || fail "the log $log has no density figures"

# Global figures
echo "gds $gds"
echo "report $report"
sed -n 's/.* : \([A-Za-z0-9]*\) *Density % = *\([0-9.]*%\) *\(.*\)$/density \1 \2 \3/p' "$log"

# Violations by rule
# TopMetal2 and its fill belong to the chip, so the block's own TM2.c miss is
# reported and left out of the result.
rules=$(awk '/<items>/{on=1} on && /<category>/{gsub(/.*<category>|<\/category>.*/, ""); gsub(/\047/, ""); print}' "$report" \
    | sort | uniq -c)
violated=0
while read -r count rule; do
    [ -n "$rule" ] || continue
    if [ "$rule" = "TM2.c" ]; then
        echo "rule TM2.c $count left to the chip, because TopMetal2 is the chip's layer"
    else
        echo "rule $rule $count"
        violated=$((violated + 1))
    fi
done <<<"$rules"

if [ "$status" -ne 0 ] && [ "$violated" -eq 0 ] && ! grep -q "Violated rules are : {'TM2.c'}" "$log"; then
    fail "run_drc.py failed with status $status and no rule in the report, see $log"
fi
echo "violated $violated"
if [ "$violated" -gt 0 ]; then
    echo "result FAIL"
    exit 1
fi
echo "result PASS"
