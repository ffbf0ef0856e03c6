#!/bin/sh
# Clock gates of the job scheduler. RTL_DIR names another copy of the RTL, as the bad case does.
set -u
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
build=build/sched/gates
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

fail() {
    echo "gates_scheduler: FAIL, $1"
    exit 1
}

# lint; the kit's models are read but not linted
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$build/lint.vlt"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale-override 1ns/1ps -DFUNCTIONAL \
    --top-module job_scheduler "$build/lint.vlt" "$rtl/job_scheduler.v" "$rtl/clock_gate.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$build/lint.log" 2>&1 \
    || { cat "$build/lint.log"; fail "lint"; }

# Icarus cannot read the whole cell library, so the clock-gate cell is taken out of it.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$build/clock_gate_cell.v"
grep -q '^module sg13g2_slgcp_1 ' "$build/clock_gate_cell.v" || fail "no clock-gate cell in the cell library"

iverilog -g2005 -gno-specify -DFUNCTIONAL -o "$build/gates_scheduler_tb.vvp" \
    tests/unit/gates_scheduler_tb.v "$rtl/job_scheduler.v" "$rtl/clock_gate.v" \
    "$build/clock_gate_cell.v" "$cells/sg13g2_udp.v" > "$build/compile.log" 2>&1 \
    || { cat "$build/compile.log"; fail "does not compile"; }

vvp -n "$build/gates_scheduler_tb.vvp" > "$build/gates_scheduler_tb.log" 2>&1
grep "PASS\|FAIL\|^idle\|^activity\|^bursts\|^drops\|^long\|^held" "$build/gates_scheduler_tb.log"
grep -q '^gates_scheduler_tb PASS$' "$build/gates_scheduler_tb.log" \
    && ! grep -q 'FAIL' "$build/gates_scheduler_tb.log" || fail "log $build/gates_scheduler_tb.log"
echo "gates_scheduler: PASS"
