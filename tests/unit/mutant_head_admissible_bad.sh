#!/bin/sh
# Bad case of the scheduler's gate bench: the head job admissible while its stream owes an error word
cd "$(dirname "$0")/../.."

work=build/control/mutant_head_admissible_bad
rm -rf $work && mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
patch -s -d $work -p1 < tests/cases/mutant_head_admissible.patch || { echo "mutant_head_admissible_bad: FAIL, the patch does not apply"; exit 1; }
if RTL_DIR=$work/rtl sh tests/unit/gates_scheduler_run.sh > $work/run.log 2>&1; then
    echo "mutant_head_admissible_bad: FAIL, the bench passed with the drop record left out of head_admissible"
    exit 1
fi
grep -q "FAIL error word of stream 6 29 cycles ahead of stream 9's acquisition job, whose head job could not be admitted" $work/run.log \
    || { cat $work/run.log; echo "mutant_head_admissible_bad: FAIL, no failure of the held acquisition job"; exit 1; }
echo "mutant_head_admissible_bad: PASS, the bench failed as it should (log $work/run.log)"
