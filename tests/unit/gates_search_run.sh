#!/bin/sh
# Clock gates of the search unit: builds the gate bench with Verilator at the given lane counts.
# RTL names the folder of the search sources (rtl by default, a patched copy for the bad case).
set -e
cd "$(dirname "$0")/../.."
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
RTL=${RTL:-rtl}
OUT=${OUT:-build/search/gates}
status=0
for lanes in ${*:-4}; do
    mkdir -p "$OUT"
    log="$OUT/lanes$lanes.log"
    rm -f "$log"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -GLANES="$lanes" \
        --top-module gates_search_tb -Mdir "$OUT/lanes$lanes" \
        tests/unit/gates_search_tb.v tests/unit/search_tb.v \
        "$RTL/search_control.v" "$RTL/shift_add.v" "$RTL/correlator_lane.v" "$RTL/peak_search.v" "$RTL/clock_gate.v" \
        "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" > "$OUT/lanes$lanes.build.log" 2>&1; then
        tail -20 "$OUT/lanes$lanes.build.log"
        echo "gates_search: FAIL, the bench did not build at LANES = $lanes"
        status=1
        continue
    fi
    "$OUT/lanes$lanes/Vgates_search_tb" > "$log" 2>&1 || true
    echo "LANES = $lanes"
    grep "^ERROR" "$log" | head -5
    grep "^BENCH " "$log" || true
    grep "^gates_search: " "$log" | grep -v " open in " | tail -25
    if ! grep -q "^gates_search: PASS" "$log" || grep -q "FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
        echo "gates_search: FAIL at LANES = $lanes (log $log)"
        status=1
    fi
done
exit $status
