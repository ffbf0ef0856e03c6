#!/bin/sh
# Bad case of the datapath unit test: the scan for the first data position blind to position 57
cd "$(dirname "$0")/../.."

work=build/datapath/mutant_walk_scan_bad
rm -rf $work && mkdir -p $work
cp -r rtl $work/rtl
patch -s -d $work -p1 < tests/cases/mutant_walk_scan.patch || { echo "mutant_walk_scan_bad: FAIL, the patch does not apply"; exit 1; }
if RTL_DIR=$work/rtl BUILD_DIR=$work/unit sh tests/unit/datapath_test.sh > $work/run.log 2>&1; then
    echo "mutant_walk_scan_bad: FAIL, the test passed with the scan never stopping at position 57"
    exit 1
fi
grep -q "DATAPATH FAIL: watchdog" $work/run.log \
    || { cat $work/run.log; echo "mutant_walk_scan_bad: FAIL, the job of the map without data did not hang"; exit 1; }
echo "mutant_walk_scan_bad: PASS, the test failed as it should (log $work/run.log)"
