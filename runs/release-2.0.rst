Release 2.0 sign-off
====================

Release 2.0 puts the design of release 1.2 on the compact outline: a die
of 2,248.32 x 1,508.22 um (3,390,961 um2, goal at most 3,400,000) in
place of 2,486.40 x 1,666.98 um (4,144,779 um2), with the pins in release
1.2's order along the same edges. The floorplan and its reworks are in
``floorplan-2.0.rst``. The other changes from release 1.2 are the eight
output-queue clock gates (``output-queue-gates.rst``), the port diodes,
the placement density of 0.75, the IR sources of the new core, the spare
grid of the new core (65 groups), and the revision 0x30.

Record and release commits
--------------------------

The first record of 2.0 (b3153fd) was written by ``signoff --record`` on
a build of 4ada753, which did not yet keep the pin order. A clean build of
b3153fd (pin order kept) then passed every check but ``record``: its
power (20.916 mW) and setup slack (1.0957 ns) lay outside the tolerances
of the recorded 21.521 mW and 0.716 ns. The record was written again by
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
af68bb3 (run ``record-20``, ``SIGNOFF PASS muskie_sync``, 29 passed, and
``own-checks: PASS``) and committed as 61dbd88. The release record
``release_record.toml`` names 61dbd88 at 8 threads (6550631); its
``final.def`` and ``final.gds`` digests are those of the earlier record,
since only the sign-off figures and documents changed.

``make signoff THREADS=8`` on a fresh clone of 6550631 beside the locked
limits and testbench, with an empty build folder (run ``release-20``):

  SIGNOFF PASS muskie_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
  scan_shift: PASS, 6 chains, 13194 flops, 2247 shifts
  hold_buffers: PASS, 1.97% of standard-cell area (27742 of 1409798 um2, 2236 buffers) in final.def, limit 8%
  ir_share: PASS, worst rail VDD at 1.258 mV, within the block's share of 0.25 % of the supply (3.00 mV at 1.20 V)
  port_antenna: PASS
  own-checks: PASS

The record check passed against the committed figures, and the build's
``final.def``, ``final.v`` and ``final.gds`` have the same sha256 as those
of ``record-20`` and of the release record.

Figures of the release build
----------------------------

Worst slack of the sign-off timing on extracted parasitics with 5% OCV,
in ns (1.2 from ``release-12``, 2.0 from ``record-20``, whose layout is
the release build's byte for byte):

============ ================= ========= ========= ========= =========
mode         corner            setup     setup     hold      hold
                               1.2       2.0       1.2       2.0
============ ================= ========= ========= ========= =========
func         slow_1p08V_125C   1.021     1.096     0.252     0.294
func         typ_1p20V_25C     1.936     1.792     0.142     0.162
func         fast_1p32V_m40C   2.236     2.178     0.071     0.073
shift        slow_1p08V_125C   16.429    16.034    0.252     0.294
shift        typ_1p20V_25C     19.116    18.930    0.142     0.162
shift        fast_1p32V_m40C   20.595    20.489    0.071     0.073
============ ================= ========= ========= ========= =========

=============================== ================ ================
figure                          release 1.2      release 2.0
=============================== ================ ================
die                             4,144,779 um2    3,390,961 um2
core                            2,466.24 x       2,228.16 x
                                1,644.30 um      1,485.54 um
utilization, routed, spares in  56.9%            69.3%
power, workload, typical        23.12 mW         20.92 mW
power, slow and fast corners    19.00, 28.22 mW  17.22, 25.57 mW
clock gates                     240              248
synthesized cells               55,997           55,824
placed cells, with spares       72,154           70,933
cell area, with spares          1,438,347 um2    1,425,189 um2
spares                          80 groups,       65 groups,
                                18,434 um2       14,978 um2
hold buffers (own check)        2.22%, 2,615     1.97%, 2,236
clock skew, port skew           0.19, 0.10 ns    0.18, 0.08 ns
static IR drop, VDD             0.771 mV         1.258 mV
static IR drop, VSS             1.205 mV         0.802 mV
wire length                     3,939,040 um     3,547,487 um
coverage, lines and branches    97.01, 95.42%    97.25, 95.72%
mutants, all and control        29/30, 17/20     30/30, 17/20
revision                        0x20             0x30
=============================== ================ ================

The mutant figures are those of the sign-off's own mutant check in the
release run with the locked testbench (``mutants_percent`` 100,
``control_mutants_percent`` 85); both bars of the limits held.

The setup slack at the slow corner grew by 75 ps on the smaller die, the
wire length fell by 10% (3.94 to 3.55 m, 1.2's from its record) and the
power by 2.2 mW, of which clock power is 7.83 mW in 2.0. Hold buffers fell
from 2,615 to 2,236, and the clock skew from 0.19 to 0.18 ns. The 173 fewer
synthesized cells come with the eight output-queue gates; where they went
was not traced. The IR drop is discussed in ``ir-drop.rst`` (Release 2.0
build): the worst point of each rail is one clock buffer of about 50 uW
on a short rail piece, and 1.258 mV is 42% of the block's share.

Runs on the release build
-------------------------

=============================== ===============================================
run                             result
=============================== ===============================================
``signoff run --release``       ``SIGNOFF PASS muskie_sync`` (30 passed), about
(its own ``--out``, -j 6)       22 minutes
``make views``                  written in 61 s
``make view-checks``            PASS, 652 s
``make fill-margin``            PASS: func slow setup 1.097 to 0.949 ns, fast
                                hold 0.073 to 0.078 ns with every capacitance
                                x1.15 (225 s)
``make power-corners``          17.22 mW (slow), 25.57 mW (fast), beside
                                20.92 mW (typical) of the sign-off (429 s)
=============================== ===============================================

``make decks`` (run ``decks-20``, 2,107 s at 4 threads) and ``make
antenna-strict`` (run ``antenna-20``) ran on the ``record-20`` build, whose
DEF, netlist and GDS have the release build's digests. The extra rules
gave no marker, and of the density rules only TM2.c is open, as in
``signoff/pending``::

  OPEN  drc          3 of 4 items passed, 2107 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1124.16, 754.11) in muskie_sync [open: ...]
  antenna_strict: PASS, no marker in 31 rules

CI (``.ci/run`` with an empty HOME on a fresh clone of 2a673ac, whose
RTL, constraints and flow are the release's) passed in 590 s.

Layer density
-------------

``make layer-density`` (``scripts/layer_density.py``) merges the drawing
and fill shapes of each layer over the die of the filled GDS. On the
release build it gave Activ 37.7%, GatPoly 21.0%, Metal1 41.5%, Metal2
36.3%, Metal3 39.2%, Metal4 44.0%, Metal5 48.2%, TopMetal1 39.2% and
TopMetal2 0% (3 min 10 s). It is a report: the kit's density rules in
``make decks`` give the verdict. It was seen to fail on a missing top
cell, on a missing file, and on a GDS with Activ alone (``no shape on
Metal1`` and the other layers, exit status 1).

Repeat on a second machine
--------------------------

The build was made again from committed files on a new 15-core machine
with empty build folders, from a clean clone of f6a67fa, whose RTL,
constraints, flow and configurations are those of 6550631.

=============== ===============================================================
run             command and result
=============== ===============================================================
``repeat-20``   ``make signoff THREADS=8`` from an empty build folder, about 18
                minutes: ``SIGNOFF PASS muskie_sync`` (30 passed),
                ``own-checks: PASS``; ``final.def`` c6ccb3c5... and
                ``final.gds`` f0579d4e..., the digests of the release record;
                setup 1.0957 ns, hold 0.0732 ns, power 20.916 mW, as recorded
``views-20r``   ``make views`` (26 s) and ``make view-checks`` (PASS, 8 min
                53 s) at 8 threads on that build. The integration notes' view
                figures (arrivals, model against flat timing, check table) are
                taken from this run
``eco-31r``     the 0x31 trial (``make eco-signoff`` as in
                ``eco-revision-0x31.rst``, 4 threads, no ``--record``): start
                rebuilt from 61dbd88 in 155 s and matching the record; the
                same four nets routed, 0 violations; ``SIGNOFF PASS
                muskie_sync-eco20`` (31 passed, the record compared this
                time), ``nets_rerouted`` 3
``eco-bad-20``  ``make eco-checks-bad`` on the ``eco-31r`` build, 4 threads,
                48 s: all five bad cases failed as they should (start against
                a wrong record, a moved Activ fill piece, a floating Metal2
                stub, a keep-out not in the start, the scratch session without
                the released patches)
=============== ===============================================================

The 0x21 trial on release 1.2, run in the same way from this tree
(``eco-21-tree``), failed equivalence on 48 output-queue registers because
the change stage took the tree's RTL. The stage now takes the release's
own RTL, and both trials pass with it (``eco-21-rtl``, ``eco-31-rtl``,
``eco-revision-0x21.rst``, section "Run again from the tree of release
2.0").

The port antenna table of the integration notes was also taken from
``repeat-20`` (``make port-antenna`` within ``make signoff``); its figures
are those of the release build.
