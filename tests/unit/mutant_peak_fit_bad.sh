#!/bin/sh
# Bad case of the front-end bench: the stored peak's fit test at shift 4 blind to a positive Q
cd "$(dirname "$0")/../.."

work=build/front/mutant_peak_fit_bad
rm -rf $work && mkdir -p $work
cp -r rtl $work/rtl
patch -s -d $work -p1 < tests/cases/mutant_peak_fit.patch || { echo "mutant_peak_fit_bad: FAIL, the patch does not apply"; exit 1; }
if FRONT_BUILD=$work/unit sh tests/unit/front_run.sh $work/rtl > $work/run.log 2>&1; then
    echo "mutant_peak_fit_bad: FAIL, the bench passed with fits_peak[4] blind to a positive Q"
    exit 1
fi
grep -q "got s=10 c=fffffb p=276d0000, want s=10 c=fffffb p=4eda0000" $work/run.log \
    || { cat $work/run.log; echo "mutant_peak_fit_bad: FAIL, no failure of stream 10's scaled peak"; exit 1; }
echo "mutant_peak_fit_bad: PASS, the bench failed as it should (log $work/run.log)"
