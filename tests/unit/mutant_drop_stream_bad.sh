#!/bin/sh
# Bad case of the scheduler's gate bench: stream 14's drop record counts stream 10's drops
cd "$(dirname "$0")/../.."

work=build/control/mutant_drop_stream_bad
rm -rf $work && mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
patch -s -d $work -p1 < tests/cases/mutant_drop_stream.patch || { echo "mutant_drop_stream_bad: FAIL, the patch does not apply"; exit 1; }
if RTL_DIR=$work/rtl sh tests/unit/gates_scheduler_run.sh > $work/run.log 2>&1; then
    echo "mutant_drop_stream_bad: FAIL, the bench passed with stream 14's drops recorded under stream 10"
    exit 1
fi
grep -q "FAIL error word 00200000e007: stream 14 lost 2 from symbol 0, expected 40 from symbol 0" $work/run.log \
    || { cat $work/run.log; echo "mutant_drop_stream_bad: FAIL, no failure of stream 14's error word"; exit 1; }
echo "mutant_drop_stream_bad: PASS, the bench failed as it should (log $work/run.log)"
