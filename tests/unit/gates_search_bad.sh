#!/bin/sh
# Bad case of the gate bench: a copy of the RTL with one gate tied open must fail it
set -e
cd "$(dirname "$0")/../.."
copy=build/search/gates_bad
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/"
patch -s -d "$copy" -p1 < tests/cases/gates_search_bad.patch

if RTL="$copy/rtl" OUT="$copy/out" sh tests/unit/gates_search_run.sh 4 > "$copy/run.log" 2>&1; then
    cat "$copy/run.log"
    echo "gates_search_bad: FAIL, the bench passed with u_wb_state_gate tied open"
    exit 1
fi
if ! grep -q "u_wb_state_gate open while the unit is idle" "$copy/run.log"; then
    cat "$copy/run.log"
    echo "gates_search_bad: FAIL, the bench failed without naming u_wb_state_gate"
    exit 1
fi
grep "FAIL" "$copy/run.log" | tail -3
echo "gates_search_bad: PASS, the bench failed as it should (log $copy/run.log)"
