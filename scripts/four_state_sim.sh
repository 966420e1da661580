#!/bin/bash
# Four-state simulation of ipp in Icarus, on the RTL or on a netlist
set -euo pipefail

usage="usage: four_state_sim.sh BUILD_DIR [NETLIST]"
build=${1:?$usage}
netlist=${2:-}
time_limit=${FOUR_STATE_TIME_LIMIT:-900}

fail() {
    echo "FOUR_STATE FAIL $*"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

harness=tests/four_state/ipp_four_state_tb.v
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams="$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
       $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
       $sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
mkdir -p "$build"

# sources
if [ -z "$netlist" ]; then
    [ -f rtl/files.txt ] || fail "missing rtl/files.txt"
    sources="tb/models/sg13g2_slgcp_1.v $srams $(cat rtl/files.txt)"
else
    [ -f "$cell_dir/sg13g2_stdcell.v" ] || fail "missing $cell_dir/sg13g2_stdcell.v"
    [ -f "$cell_dir/sg13g2_udp.v" ] || fail "missing $cell_dir/sg13g2_udp.v"

    # The kit's flops and latches have no delay, and Icarus then lets a flop
    # behind a longer clock path take its neighbour's new Q. We give every
    # sequential primitive 100 ps, in a build copy of the models.
    sed -E 's/^([[:space:]]*ihp_(dff|latch)[a-z0-9_]*)[[:space:]]*\(/\1 #(0.1) (/' \
        "$cell_dir/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_delayed.v"
    delayed=$(grep -cE '^[[:space:]]*ihp_(dff|latch)[a-z0-9_]* #\(0\.1\) \(' "$build/sg13g2_stdcell_delayed.v" || true)
    [ "$delayed" -gt 0 ] || fail "no sequential primitive found in $cell_dir/sg13g2_stdcell.v"
    sources="$build/sg13g2_stdcell_delayed.v $cell_dir/sg13g2_udp.v $srams $netlist"
fi
for file in $harness $sources; do
    [ -f "$file" ] || fail "missing $file"
done

# compile
if ! iverilog -g2012 -DFUNCTIONAL -s ipp_four_state_tb -o "$build/four_state.vvp" \
        $harness $sources > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    fail "iverilog stopped, see $build/compile.log"
fi

# run
status=0
timeout "$time_limit" vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$status" -eq 0 ] || fail "vvp exit status $status, see $build/run.log"

# Every line of the log must be one that the harness writes, so that a model
# warning or a failed assertion cannot pass unread.
unparsed=$(grep -vE '^(resets released at [0-9.]+ ns, checking from [0-9.]+ ns|unknown [a-z_]+ [01xz]+ at [0-9.]+ ns|axi (write|read) 0x[0-9a-fx]{3}( 0x[0-9a-fxzXZ]{8})? resp [01xz]{2}|axi time-out on (write|read) 0x[0-9a-f]{3}|checked [0-9]+ cycles, [0-9]+ unknown|FOUR_STATE (PASS|FAIL))$' "$build/run.log" || true)
if [ -n "$unparsed" ]; then
    echo "$unparsed" | head -n 10
    fail "unparsed lines in $build/run.log"
fi

cat "$build/run.log"
[ "$(tail -n 1 "$build/run.log")" = "FOUR_STATE PASS" ] || fail "see $build/run.log"
