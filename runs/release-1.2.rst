Release 1.2 sign-off
====================

Release 1.2 cuts the power of the workload run with clock gates and is
closed again on the frozen outline (``runs/power-recovery.rst``). The
changes from release 1.1 are the gates in the RTL, the RAMs' read enables,
the revision 0x20, the flow's early gate clocks and gate-enable reports,
the keep-outs over idle outputs, one soft placement blockage and
``sg13g2_buf_2`` among the clock buffers.

``make signoff`` ran on a fresh clone of a0cfaba with an empty build
folder at 8 threads (run ``release-12``). It rebuilt the block from the
RTL to the filled GDS and ran the whole sign-off and the project's own
checks, in 2,745 seconds on the shared 15-core machine, beside the change
trial and the deck run. The clone lies beside the project's own folder, so
the lock check ran against the locked limits and the locked testbench::

  SIGNOFF PASS muskie_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
  scan_shift: PASS, 6 chains, 13209 flops, 2250 shifts
  four_state: PASS, final.v: 0 unknown outputs in 4025 core and 1750 host checks
  hold_buffers: PASS, 2.22% of standard-cell area (31480 of 1419897 um2, 2615 buffers) in final.def, limit 8%
  cell_list: PASS, final.def and final.v: no instance off the approved list
  port registers: 381 flops in 13 banks, 0 behind a clock gate
  spares: 80 groups, 1600 cells, 80 flops, 18434 um2 (1.30% of the function's cell area)
  check_floorplan: pass
  idle_outputs: PASS
  own-checks: PASS

Its figures include ``power_mw`` 23.118 against the goal of at most 38.5,
and the record check passed against ``runs/signoff.csv``, written by
``signoff --record`` on the build of 88e6133. The clone's ``final.def``,
``final.v`` and ``final.gds`` are equal byte for byte to that build's (8 threads) and to those of a build at 4 threads from
the same RTL and flow but for one comment, and their digests are those of
``runs/release_record.toml``.

Runs on the release build
-------------------------

=============================== ===============================================
run on the clean build          result
=============================== ===============================================
``signoff run --release``       ``SIGNOFF PASS muskie_sync`` (30 passed, the
(its own ``--out``)             extra rules and density left to ``make
                                decks``), 3,045 s at 5 threads
``make views``                  written in 163 s
``make view-checks``            PASS, 1,208 s
``make antenna-strict``         no marker in 31 rules, 1,855 s
``make fill-margin``            PASS: func slow setup 1.021 to 0.759 ns, fast
                                hold 0.071 to 0.074 ns with every capacitance
                                x1.15
``make power-corners``          19.00 mW (slow), 28.22 mW (fast), beside
                                23.12 mW (typical) of the sign-off
=============================== ===============================================

``make decks`` ran on the build of 88e6133, whose DEF, netlist and GDS are
the release build's byte for byte (run ``decks-12``, 6,501 s at 4
threads): the extra rules gave no marker, and of the density rules only
TM2.c, the TopMetal2 global minimum, is open, as in ``signoff/pending``::

  OPEN  drc          3 of 4 items passed, 6501 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1243.20, 833.49) in muskie_sync [open: ...]

The metal-only change stage's bad cases (``make eco-checks-bad``) ran on
the trial's build of this release and each failed as it should. The
antenna case first named function cells of release 1.1, which release 1.2
does not have; it now uses two spare NAND2 inputs, which keep their names.
A first try with inputs 1,650 um apart spliced with two Metal3 shorts
against released nets, which the scratch session had not reported and the
change's own netlist check caught, so the case now joins inputs 206 um
apart. Why the scratch session missed those shorts was not found.

Release 1.1 against 1.2
-----------------------

Worst slack of the sign-off timing on extracted parasitics, in ns (1.1 from
``release-11``, 1.2 from ``release-12``):

============ ================= ========= ========= ========= =========
mode         corner            setup     setup     hold      hold
                               1.1       1.2       1.1       1.2
============ ================= ========= ========= ========= =========
func         slow_1p08V_125C   1.240     1.021     0.272     0.252
func         typ_1p20V_25C     1.905     1.936     0.163     0.142
func         fast_1p32V_m40C   2.239     2.236     0.058     0.071
shift        slow_1p08V_125C   15.813    16.429    0.272     0.252
shift        typ_1p20V_25C     18.778    19.116    0.163     0.142
shift        fast_1p32V_m40C   20.388    20.595    0.058     0.071
============ ================= ========= ========= ========= =========

=============================== ============== ==============
figure                          release 1.1    release 1.2
=============================== ============== ==============
power, workload, typical        55.06 mW       23.12 mW
power, slow and fast corners    44.70, 67.32   19.00, 28.22
clock gates                     50             240
function flops behind a gate    5,965          11,396
synthesized cells               60,689         55,997
placed cells, with spares       76,091         72,154
cell area, with spares          1,467,048 um2  1,438,347 um2
hold buffers (own check)        2.01%          2.22%
clock skew, port skew           0.19, 0.07 ns  0.19, 0.10 ns
static IR drop                  0.77 mV        1.21 mV
coverage, lines and branches    97.06, 95.07%  97.01, 95.42%
mutants, all and control        29/30, 18/20   29/30, 17/20
revision                        0x11           0x20
=============================== ============== ==============
