#!/bin/sh
# FFT datapath unit test: vectors from the model, then the plain and the stalled run.
set -e
cd "$(dirname "$0")/../.."
# RTL_DIR and BUILD_DIR name another copy of the RTL and another build folder, as a bad case does
build=${BUILD_DIR:-build/datapath}
dir=${RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

rtl="$dir/fft_engine.v $dir/phase_rotator.v $dir/fft64.v $dir/complex_multiplier.v
    $dir/channel_estimator.v $dir/equalizer.v $dir/output_queue.v
    $dir/fft_ram.v $dir/queue_ram.v $dir/clock_gate.v"
models="$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

# Lint of the datapath; the kit's models are read but not linted.
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > $build/lint.vlt
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale-override 1ns/1ps -DFUNCTIONAL \
    --top-module fft_engine $build/lint.vlt $rtl $models

python3 tests/unit/datapath_gen.py

iverilog -g2012 -DFUNCTIONAL -s datapath_tb -o $build/datapath_tb.vvp \
    tests/unit/datapath_tb.v $rtl $models 2>&1 | grep -v "sorry: ifnone" || true
test -f $build/datapath_tb.vvp

status=0
for run in plain stall; do
    vvp -n $build/datapath_tb.vvp +$run > $build/$run.log
    tail -3 $build/$run.log
    if ! grep -q "^DATAPATH PASS" $build/$run.log || grep -q "DATAPATH FAIL" $build/$run.log; then
        echo "run $run failed, see $build/$run.log"
        status=1
    fi
done
exit $status
