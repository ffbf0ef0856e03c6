#!/bin/sh
# Bad case of the search gate bench: the shift-add's 13I register never reset
cd "$(dirname "$0")/../.."

work=build/search/mutant_multiple_reset_bad
rm -rf $work && mkdir -p $work
cp -r rtl $work/rtl
patch -s -d $work -p1 < tests/cases/mutant_multiple_reset.patch || { echo "mutant_multiple_reset_bad: FAIL, the patch does not apply"; exit 1; }
if RTL=$work/rtl OUT=$work/out sh tests/unit/gates_search_run.sh 4 > $work/run.log 2>&1; then
    echo "mutant_multiple_reset_bad: FAIL, the bench passed with reg_i13 never reset"
    exit 1
fi
grep -q "u_shift_add holds I 00003fe94000000000000000000000000000 Q 0* under reset" $work/run.log \
    || { cat $work/run.log; echo "mutant_multiple_reset_bad: FAIL, no failure of the multiples' reset check"; exit 1; }
echo "mutant_multiple_reset_bad: PASS, the bench failed as it should (log $work/run.log)"
