#!/bin/sh
# Bad case of the scheduler's gate bench: bit 5 of stream 1's drop count lost in its increment
cd "$(dirname "$0")/../.."

work=build/control/mutant_drop_count_bad
rm -rf $work && mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
patch -s -d $work -p1 < tests/cases/mutant_drop_count.patch || { echo "mutant_drop_count_bad: FAIL, the patch does not apply"; exit 1; }
if RTL_DIR=$work/rtl sh tests/unit/gates_scheduler_run.sh > $work/run.log 2>&1; then
    echo "mutant_drop_count_bad: FAIL, the bench passed with stream 1's drop count cut at 32"
    exit 1
fi
grep -q "FAIL error word 008000001007: stream 1 lost 8 from symbol 0, expected 40 from symbol 0" $work/run.log \
    || { cat $work/run.log; echo "mutant_drop_count_bad: FAIL, no failure of stream 1's error word"; exit 1; }
echo "mutant_drop_count_bad: PASS, the bench failed as it should (log $work/run.log)"
