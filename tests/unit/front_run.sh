#!/bin/sh
# Front-end unit test: vectors against the model, then the testbench in the simulator.
# Takes the RTL folder (default rtl) and FRONT_BUILD for the work folder, as a bad case does.
set -e
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
build=${FRONT_BUILD:-build/front/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

# lint of the detector; the kit's models are read but not linted
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > $build/lint.vlt
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale-override 1ns/1ps -DFUNCTIONAL \
    --top-module coarse_detector $build/lint.vlt $rtl/coarse_detector.v $rtl/clock_gate.v \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v

python3 tests/unit/front_vectors.py $build/cases > /dev/null
diff -r -q tests/cases/front $build/cases

iverilog -g2005 -DFUNCTIONAL -o $build/front_tb.vvp \
    tests/unit/front_tb.v \
    $rtl/reset_sync.v $rtl/sample_capture.v $rtl/sample_history.v $rtl/history_ram.v \
    $rtl/coarse_detector.v $rtl/clock_gate.v $rtl/cordic_vectoring.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v 2>&1 | grep -v "sorry: ifnone" || true
test -f $build/front_tb.vvp
vvp -n $build/front_tb.vvp | tee $build/front_tb.log
grep -q '^front_tb PASS$' $build/front_tb.log
