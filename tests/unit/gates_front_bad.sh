#!/bin/sh
# Bad case of the front-end gate check: tests/cases/gates_front_bad.patch on a copy of the RTL
# must make gates_front_run.sh fail on the landing gates.
cd "$(dirname "$0")/../.."

work=build/front/gates_bad
rm -rf $work && mkdir -p $work
cp -r rtl $work/rtl
if ! patch -s -p1 -d $work < tests/cases/gates_front_bad.patch; then
    echo "gates_front_bad: FAIL, the patch does not apply"
    exit 1
fi

if GATES_BUILD=$work/build tests/unit/gates_front_run.sh $work/rtl > $work/run.log 2>&1; then
    echo "gates_front_bad: FAIL, the bench passed with the landing gates tied open"
    exit 1
fi
for bank in 0 1 2 3; do
    if ! grep -q "^gates_front_tb: FAIL u_history.g_bank\[$bank\].u_landing_gate open in 800 of 800 idle cycles" $work/run.log; then
        cat $work/run.log
        echo "gates_front_bad: FAIL, no failure of the landing gate of bank $bank"
        exit 1
    fi
done
grep "FAIL" $work/run.log | tail -1
echo "gates_front_bad: PASS, the check failed as it should (log $work/run.log)"
