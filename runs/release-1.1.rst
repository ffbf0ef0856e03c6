Release 1.1 sign-off
====================

Release 1.1 adds a revision field of tie cells (0x11), 80 spare groups and
a metal-only change stage, and is closed again on the frozen outline. Its
one RTL change is the revision field, for the review finding R6-1 of
release 1.0 (no metal-programmable revision), in 636d7d2.

``make signoff`` ran on a fresh clone of 96a0638 with an empty build
folder at 8 threads (run ``release-11``). It rebuilt the block from the RTL
to the filled GDS and ran the whole sign-off and the project's own checks,
in 2,694 seconds on the shared 15-core machine, beside the change trial.
The clone lies beside the project's own folder, so the lock check ran::

  SIGNOFF PASS muskie_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
  scan_shift: PASS, 6 chains, 13209 flops, 2250 shifts
  four_state: PASS, final.v: 0 unknown outputs in 4025 core and 1750 host checks
  hold_buffers: spares 1600 cells, 18434 um2, apart from the function's area; 0 spare buffers in use counted as hold buffers
  hold_buffers: PASS, 2.01% of standard-cell area (29127 of 1448608 um2, 2352 buffers) in final.def, limit 8%
  cell_list: PASS, final.def and final.v: no instance off the approved list
  revision ties: row at 1281.42 um, 1.14 um from the centre of the status bits, the farthest bit 43.38 um away
  spares: 80 groups, 1600 cells, 80 flops, 18434 um2 (1.27% of the function's cell area)
  check_floorplan: pass
  own-checks: PASS

The clone's ``final.def``, ``final.v`` and ``final.gds`` are equal byte for
byte to those of the build on which the record was written (``r11a``,
``signoff --record`` on the working copy of the same commits), so the runs
on that build stand for the release build too:

=============================== ===============================================
run on r11a                     result
=============================== ===============================================
``make decks`` (decks-11)       extra rules 0 markers; density open only on
                                TM2.c, TopMetal2 (pending), 5,915 s at 4
                                threads
``make antenna-strict``         no marker in 31 rules, 31 minutes
(antenna-11)
``make fill-margin``            PASS: func slow setup 1.240 to 1.121 ns, fast
                                hold 0.058 to 0.089 ns with every capacitance
                                x1.15
``make views``, ``view-checks`` PASS, 18 minutes for the checks
``make own-checks``             PASS, with the spare line and the revision
                                tie positions
=============================== ===============================================

``signoff run --release`` on the same build (its own ``--out``, 2,875 s at 6
threads beside the trial) ended with ``SIGNOFF PASS muskie_sync`` (30
passed; it leaves the extra rules and density to ``make decks``)::

  SIGNOFF PASS muskie_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

On the clean build itself, with the views written again (equal byte for
byte to those of r11a)::

  view-checks: PASS
  antenna_strict: PASS, no marker in 31 rules
  fill_margin: func slow_1p08V_125C capacitance x1.15 setup 1.121 ns hold 0.253 ns
  fill_margin: func fast_1p32V_m40C capacitance x1.15 setup 2.201 ns hold 0.089 ns
  fill_margin: PASS

``make power-corners`` on the same build gave 44.70 mW (slow) and 67.32 mW
(fast), beside 55.06 mW (typical) of the sign-off.

Release 1.0 against 1.1
-----------------------

Worst slack of the sign-off timing on extracted parasitics, in ns (1.0 from
its release run on ddfe392, 1.1 from ``release-11``):

============ ================= ========= ========= ========= =========
mode         corner            setup     setup     hold      hold
                               1.0       1.1       1.0       1.1
============ ================= ========= ========= ========= =========
func         slow_1p08V_125C   1.158     1.240     0.313     0.272
func         typ_1p20V_25C     1.954     1.905     0.156     0.163
func         fast_1p32V_m40C   2.247     2.239     0.067     0.058
shift        slow_1p08V_125C   15.845    15.813    0.313     0.272
shift        typ_1p20V_25C     18.793    18.778    0.156     0.163
shift        fast_1p32V_m40C   20.398    20.388    0.067     0.058
============ ================= ========= ========= ========= =========

=================================== ================= =================
figure                              1.0               1.1
=================================== ================= =================
synthesized cells                   61,069            60,689
placed cells, with spares           75,092            76,091
placed cells, without spares        75,092            74,491
spares (80 groups)                  none              1,600 cells,
                                                      18,434 um2
cell area, sign-off (with spares)   1,452,707 um2     1,467,048 um2
function's cell area (own check)    1,452,701 um2     1,448,608 um2
hold buffers (own check)            2,458, 2.04%      2,352, 2.01%
utilization, sign-off               57.2%             57.6%
power, typical workload             54.98 mW          55.06 mW
IR drop, worst rail                 0.90 mV, 0.075%   0.77 mV, 0.064%
scan chains                         2,189 + 5 x 2,188 3 x 2,202 +
                                                      3 x 2,201
=================================== ================= =================

Synthesis gives 380 fewer cells for the same logic and the revision field,
a spread of the mapper over the whole netlist. The spares take 1.3% of the
function's area, as the plan's Late changes section counts them.

Setup at the slow corner is 82 ps better. Hold at the fast corner is 9 ps
lower, and the worst hold path moved: in 1.0 it was a register-to-register
path of the sample capture, in 1.1 it is a write-data input of history bank
0, where the RAM clock is tapped ahead of the registers for its read path
and the RAM asks for 0.347 ns of hold. The flow repairs hold to its 0.1 ns
margin on its own estimate, and this input lands 42 ps under that on
extracted parasitics. Nothing was given up for it: the margin is what the
same repair gives on a placement that the spares and the revision ties have
moved, and fill capacitance (x1.15) raises this hold figure to 0.089 ns.
The typical-corner setup is 49 ps lower on the same kind of path in
both releases, a channelizer input (``chan_tag``) into its capture
register. Its input delay counts from the mean register arrival of
``core_clk``, which rose from 1.20 to 1.26 ns at that corner with the
tree's 80 more flops and the moved placement, while the capture register's
own arrival stayed. The slow-corner setup path is an FFT multiplier path
in both.

The function's cell area and hold buffers are the own checks' figures,
without the spares. The sign-off's placed-cell, cell-area and utilization
figures include them.
