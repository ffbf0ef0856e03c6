Release 1.0 sign-off
====================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of ddfe392 with
an empty build folder at 8 threads. It rebuilt the block from the RTL to
the filled GDS and ran the whole sign-off and the project's own checks, in
2,776 seconds on the shared 15-core machine. The release build's DEF and
netlist are equal byte for byte to those of r1, and its GDS differs from
r1's only in the fill. The lock check is not applicable in a clone away
from the project's own folder, as in CI.

::

  SIGNOFF PASS muskie_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  scan_shift: PASS, 6 chains, 13129 flops, 2237 shifts
  four_state: PASS, rtl: 0 unknown outputs in 4025 core and 1750 host checks
  four_state: PASS, final.v: 0 unknown outputs in 4025 core and 1750 host checks
  hold_buffers: PASS, 2.04% of standard-cell area (29685 of 1452701 um2, 2458 buffers) in final.def, limit 8%
  cell_list: PASS, final.def and final.v: no instance off the approved list
  FAIL chain 0 does not reach scan_out[0]
  FAIL chain lengths 2 128 209 2188 1261 1509 differ by more than one flop
  own-checks: FAIL: check-floorplan-final

The floorplan check's chain walk followed buffers only, and at most 16 of
them. Timing repair had put inverter pairs on some chain links and strings
of over 16 hold buffers on others, so the walk stopped early while the
scan shift simulation passed through all six chains. The walk now follows
inverters as well, counts them, and fails on a link that arrives inverted
(577b1a8). On the same build::

  chain 0: 2189 flops, clocks core_clk
  chain 5: 2188 flops, clocks core_clk to host_clk
  check_floorplan: pass

``signoff run --release`` on the same build (its own ``--out``):

::

  SIGNOFF PASS muskie_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

It took 3,206 s beside the other runs on the same machine.

================================ ============================================
figure                           release run
================================ ============================================
setup, func, slow / typ / fast   +1.158 / +1.954 / +2.247 ns
setup, shift, slow / typ / fast  +15.845 / +18.793 / +20.398 ns
hold, func and shift, worst      +0.067 ns (fast)
clock skew / port skew           0.25 / 0.10 ns
synthesized cells, registers     61,069, 13,129
placed cells, cell area          75,092, 1,452,707 um2
utilization                      57.2%
router violations, DRC markers   0, 0 (main rules, with fill)
LVS, antennas                    clean, 0
power (workload, typical)        54.98 mW
IR drop, worst rail              0.90 mV (0.075%)
die                              4,144,779 um2 (goal at most 4,144,800)
bench                            acq 6,444, latency 269, contended 5,808,
                                 search 465 cycles
coverage, mutants                97.0% and 95.0%; 29 of 30 and 16 of 20
================================ ============================================

The run wrote ``runs/signoff.csv`` afresh, since the select register moved
the power and the number of timed endpoints past the 2% of the old record.

Beside it, on the same build: ``make decks`` (``decks-rel``, record
``decks.rst``), ``make antenna-strict`` (``antenna-rel``), ``make views``
and ``make view-checks``, and ``make fill-margin`` on the SPEF of this run.

::

  views rc=0
  view-checks: PASS
  antenna_strict: PASS, no marker in 31 rules
  fill_margin: func slow_1p08V_125C capacitance x1.15 setup 1.015 ns hold 0.310 ns
  fill_margin: func fast_1p32V_m40C capacitance x1.15 setup 2.225 ns hold 0.066 ns
  fill_margin: PASS

The kit's extra DRC rules and density rules on the same build
(``decks-rel``, 109 minutes at 6 threads) found no extra-rule marker and one
density marker, TM2.c, which is open in ``signoff/pending``.

A second clean checkout, of 577b1a8 with the corrected floorplan check,
rebuilt the same DEF, netlist and GDS byte for byte::

  SIGNOFF PASS muskie_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  scan_shift: PASS, 6 chains, 13129 flops, 2237 shifts
  hold_buffers: PASS, 2.04% of standard-cell area (29685 of 1452701 um2, 2458 buffers) in final.def, limit 8%
  check_floorplan: pass
  own-checks: PASS
