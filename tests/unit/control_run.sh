#!/bin/sh
# Control unit testbenches: decoder, tracker, scheduler, host link
set -u
cd "$(dirname "$0")/../.."

# RTL_DIR and BUILD_DIR name another copy of the RTL and another build folder, and an argument
# runs that testbench alone, as a bad case does:
# RTL_DIR=COPY BUILD_DIR=FOLDER sh tests/unit/control_run.sh control_link_tb
# SLOTS=32 runs the decoder and tracker benches on the derivative muskie_sync_512 (MUSKIE_SLOTS_32),
# with its cases in tests/cases/control_512/.
rtl=${RTL_DIR:-rtl}
slots=${SLOTS:-16}
case "$slots" in
    16) build=${BUILD_DIR:-build/control/sim}; slots_define=""; slot_ram=RM_IHPSG13_1P_256x64_c2_bm_bist ;;
    32) build=${BUILD_DIR:-build/control/sim_512}; slots_define="-DMUSKIE_SLOTS_32"; slot_ram=RM_IHPSG13_1P_512x64_c2_bm_bist ;;
    *) echo "SLOTS must be 16 or 32"; echo "0 passed, 1 failed"; exit 1 ;;
esac
only=${1:-}
mkdir -p "$build"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Icarus cannot read the whole cell library, so the clock-gate and tie cells are taken out
# of it into the build folder.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$build/clock_gate_cell.v"
awk '/^module sg13g2_tie(hi|lo) /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$build/tie_cells.v"
if [ "$(grep -c '^module sg13g2_tie' "$build/tie_cells.v")" -ne 2 ]; then
    echo "tie cells not found in the cell library"
    echo "0 passed, 1 failed"
    exit 1
fi

# A run at another revision: REVISION=12 sh tests/unit/control_run.sh sets both the RTL and
# the expected status words. RTL_DEFINES names a file of defines read ahead of the decoder's
# RTL alone, which the bad case of the revision check uses.
revision_define=""
revision_option=""
if [ -n "${REVISION:-}" ]; then
    revision_define="-DMUSKIE_REVISION=8'h$REVISION"
    revision_option="--revision $REVISION"
fi
rtl_defines=${RTL_DEFINES:-}

python3 tests/unit/control_cases.py $revision_option --slots "$slots" > "$build/cases.log" \
    || { cat "$build/cases.log"; echo "case generation failed"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0

run() {
    name=$1
    shift
    if [ -n "$only" ] && [ "$only" != "$name" ]; then
        return
    fi
    if ! iverilog -g2005 -gno-specify -DFUNCTIONAL $revision_define $slots_define -o "$build/$name.vvp" "$@" > "$build/$name.compile.log" 2>&1; then
        echo "$name: does not compile"
        cat "$build/$name.compile.log"
        failed=$((failed + 1))
        return
    fi
    vvp -n "$build/$name.vvp" $plusargs > "$build/$name.log" 2>&1
    if grep -q "^1 passed, 0 failed" "$build/$name.log" && ! grep -q "FAIL" "$build/$name.log"; then
        passed=$((passed + 1))
        echo "$name: pass"
    else
        failed=$((failed + 1))
        echo "$name: FAIL"
        grep FAIL "$build/$name.log" | head -20
    fi
}

plusargs=""
run control_decoder_tb tests/unit/control_decoder_tb.v $rtl_defines "$rtl/config_decoder.v" "$rtl/revision_bit.v" \
    "$rtl/clock_gate.v" "$build/clock_gate_cell.v" "$build/tie_cells.v" "$cells/sg13g2_udp.v"
run control_tracker_tb tests/unit/control_tracker_tb.v "$rtl/slot_tracker.v" "$rtl/slot_ram.v" \
    "$srams/$slot_ram.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$rtl/clock_gate.v" "$build/clock_gate_cell.v" "$cells/sg13g2_udp.v"

# The scheduler and the link are the same in both products.
if [ "$slots" = 16 ]; then
    run control_scheduler_tb tests/unit/control_scheduler_tb.v "$rtl/job_scheduler.v" "$rtl/clock_gate.v" \
        "$build/clock_gate_cell.v" "$cells/sg13g2_udp.v"
    for seed in 7 11 23; do
        plusargs="+seed=$seed"
        run control_link_tb tests/unit/control_link_tb.v "$rtl/host_link.v" "$rtl/async_fifo.v" "$rtl/sync_cell.v" \
            "$rtl/reset_sync.v" "$rtl/clock_gate.v" "$build/clock_gate_cell.v" "$cells/sg13g2_udp.v"
    done
fi

if [ $((passed + failed)) -eq 0 ]; then
    echo "no testbench named $only"
    failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
