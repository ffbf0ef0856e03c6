#!/bin/sh
# Bad case of the link bench: the rx output register free only while rx_ready is high
cd "$(dirname "$0")/../.."

work=build/control/mutant_rx_slot_free
rm -rf $work && mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
patch -s -d $work -p1 < tests/cases/mutant_rx_slot_free.patch || { echo "mutant_rx_slot_free_bad: FAIL, the patch does not apply"; exit 1; }
if RTL_DIR=$work/rtl BUILD_DIR=$work/sim sh tests/unit/control_run.sh control_link_tb > $work/run.log 2>&1; then
    echo "mutant_rx_slot_free_bad: FAIL, the link bench passed with rx_slot_free waiting for rx_ready"
    exit 1
fi
stalls=$(grep -c "FAIL [0-9]*: rx_valid waits for rx_ready" $work/run.log)
[ "$stalls" -eq 3 ] || { cat $work/run.log; echo "mutant_rx_slot_free_bad: FAIL, rx_valid stalled at $stalls of 3 seeds"; exit 1; }
grep "rx_valid waits" $work/run.log
echo "mutant_rx_slot_free_bad: PASS, the bench failed as it should (log $work/run.log)"
