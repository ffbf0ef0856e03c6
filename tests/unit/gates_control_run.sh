#!/bin/sh
# Clock gates of the control units. "sh tests/unit/gates_control_run.sh bad" runs the bench on a
# copy of the RTL with tests/cases/gates_control_bad.patch applied and passes only if it fails there.
# SLOTS=32 runs it on the derivative muskie_sync_512 (MUSKIE_SLOTS_32).
set -u
cd "$(dirname "$0")/../.."

case "${SLOTS:-16}" in
    16) build=build/control/gates; slots_define=""; slot_ram=RM_IHPSG13_1P_256x64_c2_bm_bist ;;
    32) build=build/control/gates_512; slots_define="-DMUSKIE_SLOTS_32"; slot_ram=RM_IHPSG13_1P_512x64_c2_bm_bist ;;
    *) echo "gates_control: FAIL, SLOTS must be 16 or 32"; exit 1 ;;
esac
mkdir -p "$build"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$build/clock_gate_cell.v"
awk '/^module sg13g2_tie(hi|lo) /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$build/tie_cells.v"
if [ "$(grep -c '^module sg13g2_' "$build/clock_gate_cell.v" "$build/tie_cells.v" | awk -F: '{ n += $2 } END { print n }')" -ne 3 ]; then
    echo "gates_control: FAIL, clock gate or tie cells not found in the cell library"
    exit 1
fi

# bench on the RTL in $1, log in $2; the verdict is the bench's last line
run_bench() {
    rtl=$1
    log=$2
    if ! iverilog -g2005 -gno-specify -DFUNCTIONAL $slots_define -o "$build/gates_control_tb.vvp" tests/unit/gates_control_tb.v \
        "$rtl/slot_tracker.v" "$rtl/slot_ram.v" "$rtl/config_decoder.v" "$rtl/revision_bit.v" \
        "$rtl/host_link.v" "$rtl/async_fifo.v" "$rtl/sync_cell.v" "$rtl/reset_sync.v" "$rtl/clock_gate.v" \
        "$build/clock_gate_cell.v" "$build/tie_cells.v" "$cells/sg13g2_udp.v" \
        "$srams/$slot_ram.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$log" 2>&1; then
        echo "gates_control_tb: FAIL, does not compile" >> "$log"
        return 1
    fi
    vvp -n "$build/gates_control_tb.vvp" >> "$log" 2>&1
    grep -q "^gates_control_tb: PASS" "$log" && ! grep -q "FAIL" "$log"
}

if [ "${1:-}" = "bad" ]; then
    copy=$(mktemp -d "$PWD/$build/bad.XXXXXX")
    cp -r rtl "$copy/rtl"
    if ! patch -s -p1 -d "$copy" < tests/cases/gates_control_bad.patch; then
        echo "gates_control bad case: FAIL, the patch does not apply"
        rm -rf "$copy"
        exit 1
    fi
    if run_bench "$copy/rtl" "$build/gates_control_bad.log"; then
        echo "gates_control bad case: FAIL, the bench passed on the bad RTL"
        rm -rf "$copy"
        exit 1
    fi
    rm -rf "$copy"
    grep "FAIL" "$build/gates_control_bad.log"
    if grep -q "^FAIL u_config.u_report_gate: enable not low" "$build/gates_control_bad.log"; then
        echo "gates_control bad case: PASS, the bench failed as it should (log $build/gates_control_bad.log)"
        exit 0
    fi
    echo "gates_control bad case: FAIL, the bench failed for another reason"
    exit 1
fi

if run_bench rtl "$build/gates_control_tb.log"; then
    grep -c "^PASS " "$build/gates_control_tb.log" | sed 's/$/ gates checked/'
    echo "gates_control_tb: pass"
    exit 0
fi
grep "FAIL" "$build/gates_control_tb.log" | head -40
exit 1
