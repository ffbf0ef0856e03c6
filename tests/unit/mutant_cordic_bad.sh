#!/bin/sh
# Bad case of the CORDIC reset check: the angle register without its reset in a copy of the RTL
cd "$(dirname "$0")/../.."

work=build/front/mutant_cordic_bad
rm -rf $work && mkdir -p $work
cp -r rtl $work/rtl
patch -s -d $work -p1 < tests/cases/mutant_cordic_angle_reset.patch || { echo "mutant_cordic_bad: FAIL, the patch does not apply"; exit 1; }
if GATES_BUILD=$work/build sh tests/unit/gates_front_run.sh $work/rtl > $work/run.log 2>&1; then
    echo "mutant_cordic_bad: FAIL, the bench passed with the angle register never reset"
    exit 1
fi
grep -q "^gates_front_tb: FAIL u_cordic angle 74a9 after a reset with scan_en high, want 2000$" $work/run.log \
    || { cat $work/run.log; echo "mutant_cordic_bad: FAIL, no failure of the CORDIC reset check"; exit 1; }
echo "mutant_cordic_bad: PASS, the bench failed as it should (log $work/run.log)"
