#!/bin/sh
# Bad cases of the decoder and tracker benches: each patch in tests/cases/ puts one fault into a
# copy of the RTL, and its bench must fail there with the message given. A patch that does not
# apply, a bench that passes and a bench that fails for another reason all fail this script.
set -u
cd "$(dirname "$0")/../.."

build=build/control/bad
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

# patch, slots a frame, bench, message expected in the bench's log
expect_failure() {
    name=$1
    slots=$2
    bench=$3
    message=$4
    copy="$build/$name"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if ! patch -s -p1 --no-backup-if-mismatch --fuzz=0 -d "$copy" < "tests/cases/$name.patch" > "$copy/patch.log" 2>&1; then
        echo "$name: FAIL, the patch does not apply"
        failed=$((failed + 1))
        return
    fi
    if RTL_DIR="$copy/rtl" BUILD_DIR="$copy/sim" SLOTS="$slots" sh tests/unit/control_run.sh "$bench" > "$copy/run.log" 2>&1; then
        echo "$name: FAIL, $bench passed on the bad RTL"
        failed=$((failed + 1))
    elif grep -q -- "$message" "$copy/sim/$bench.log"; then
        echo "$name: PASS, $bench failed as it should: $(grep -m 1 -- "$message" "$copy/sim/$bench.log")"
        passed=$((passed + 1))
    else
        echo "$name: FAIL, $bench failed without '$message' (log $copy/sim/$bench.log)"
        failed=$((failed + 1))
    fi
}

expect_failure control_pass_length_bad 16 control_tracker_tb "ageing passes of 514 to 516 cycles, 514 expected"
expect_failure control_evict_overwrite_bad 16 control_tracker_tb "FAIL report [0-9]* word 1: "
expect_failure control_hold_limit_bad 16 control_tracker_tb "33 cycles in REPORT (65 expected)"
expect_failure control_hold_order_bad 16 control_tracker_tb "FAIL acquired report with room after 40 cycles"
expect_failure control_drop_count_bad 16 control_tracker_tb "FAIL reports and drops of a pass"
expect_failure control_acquired_layout_bad 32 control_tracker_tb "word 4: "
expect_failure control_frame_length_bad 32 control_tracker_tb "FAIL report"
expect_failure control_seed_index_bad 16 control_decoder_tb "FAIL seed"
expect_failure control_capability_bad 16 control_decoder_tb "FAIL status 0: got 8400000341600001"
expect_failure control_ratio_floor_bad 16 control_decoder_tb "FAIL state after line"
expect_failure control_reset_values_bad 16 control_decoder_tb "FAIL state after line 0:"
expect_failure control_marker_bad 16 control_decoder_tb "FAIL state after line 513:"

echo "$passed bad cases failed as they should, $failed did not"
[ "$failed" -eq 0 ]
