#!/bin/sh
# Front-end clock gates: shut while the units idle, open under traffic. Takes the RTL folder
# (default rtl) and GATES_BUILD for the work folder.
set -e
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
build=${GATES_BUILD:-build/front/gates}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build
rm -f $build/gates_front_tb.vvp $build/gates_front_tb.log

iverilog -g2005 -DFUNCTIONAL -o $build/gates_front_tb.vvp \
    tests/unit/gates_front_tb.v \
    $rtl/reset_sync.v $rtl/sample_capture.v $rtl/sample_history.v $rtl/history_ram.v \
    $rtl/coarse_detector.v $rtl/clock_gate.v $rtl/cordic_vectoring.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v 2>&1 | grep -v "sorry: ifnone" || true
test -f $build/gates_front_tb.vvp
vvp -n $build/gates_front_tb.vvp | tee $build/gates_front_tb.log
grep -q '^gates_front_tb PASS$' $build/gates_front_tb.log
