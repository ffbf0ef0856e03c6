#!/bin/sh
# Bad case of the scheduler's gate bench: the release gate tied open in a copy of the RTL
cd "$(dirname "$0")/../.."

work=build/control/gates_scheduler_bad
rm -rf $work && mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
patch -s -d $work -p1 < tests/cases/gates_scheduler_bad.patch || { echo "gates_scheduler_bad: FAIL, the patch does not apply"; exit 1; }
if RTL_DIR=$work/rtl sh tests/unit/gates_scheduler_run.sh > $work/run.log 2>&1; then
    echo "gates_scheduler_bad: FAIL, the bench passed with the release gate tied open"
    exit 1
fi
grep -q "FAIL u_release_gate: enable 1 in idle cycle" $work/run.log || { cat $work/run.log; echo "gates_scheduler_bad: FAIL, no failure of the release gate"; exit 1; }
echo "gates_scheduler_bad: PASS, the bench failed as it should (log $work/run.log)"
