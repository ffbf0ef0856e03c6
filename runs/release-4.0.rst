Release 4.0 runs
================

Release 4.0 builds the main product and the derivative ``muskie_sync_512``
from one tree. This record gives the runs made so far. Neither product is
released: the main product's own four-state check fails on its layout
netlist, and the runs on the main product's build that a release needs were
not made.

Runs
----

=================== ========== =====================================================
run                 commit     result
=================== ========== =====================================================
record-512          42d4225    ``make signoff-product DESIGN=designs/muskie_sync_512.json
                               THREADS=4 SIGNOFF_ARGS=--record`` on a clean clone:
                               ``SIGNOFF PASS muskie_sync_512`` (29 passed, record
                               written), own checks pass; final.def 2c4c37d3...,
                               final.gds 66a49aa2...
record-40           4c458c5    ``make signoff-product THREADS=8 SIGNOFF_ARGS=--record``
                               on a clean clone: ``SIGNOFF PASS muskie_sync`` (29
                               passed, record written); own checks fail on four_state
                               (final.v, 3990 unknown outputs after reset), the others
                               pass; final.def 1d8001db..., final.gds 6955f428...
r31-archive         ef4ac4d    ``make signoff-3.1`` after the RTL change: release 3.0
                               rebuilt from its record, 3.1's stage applied, digests of
                               3.1's record matched (final.def 4101f006...,
                               final.gds 0b0fcc9d...); the sign-off step was killed
                               for memory and rerun alone on that build:
                               ``SIGNOFF PASS muskie_sync-r31`` (31 passed), own checks
                               pass
record-r30          ca361fa    ``make signoff-3.0 SIGNOFF_ARGS=--record``:
                               ``SIGNOFF PASS muskie_sync-r30`` (29 passed), own checks
                               pass, digests of 3.0's record
release-512 runs    dca4bbd    on record-512's build, whose final.def the flow made
                               again at dca4bbd with the same digest:
                               ``signoff run --release`` SIGNOFF PASS (30 passed),
                               ``make decks`` only TM2.c open (pending),
                               ``make antenna-strict`` no marker in 31 rules,
                               ``make views`` and ``make view-checks`` pass,
                               ``make fill-margin`` pass, ``make power-corners`` run
ci-40               dca4bbd    ``HOME= bash .ci/run`` on a fresh clone: failed after
                               1,155 s. Both products' function groups passed (1,129
                               and 1,154 s), ci-unit passed (565 s), and the layout
                               chain stopped at port-antenna (scan_in[3] without a
                               diode on CI's routed block)
=================== ========== =====================================================

Figures
-------

Sign-off figures on extracted parasitics with 5% OCV (record-40,
record-512), against release 3.1 (release-31):

=============================== ============= ============= =============
figure                          release 3.1   4.0 main      4.0 derivative
=============================== ============= ============= =============
setup func slow / typ / fast    +0.182 /      +0.310 /      +0.219 /
(ns)                            +0.581 /      +0.662 /      +0.602 /
                                +0.818        +0.856        +0.835
setup shift slow (ns)           +15.955       +16.553       +16.723
hold, worst (fast, ns)          +0.064        +0.061        +0.053
power, typical (mW)             26.57         25.95         26.75
IR drop, worst rail (mV)        0.763         1.069         0.903
hold buffers                    1.73%         1.62% (2,069) own check pass
synthesized cells               58,472        58,743        58,791
placed cells                    73,332        73,659        73,262
utilization                     71.4%         71.3%         73.1%
die (um2)                       3,390,961     3,390,961     3,390,961
acquisition / latency (cycles)  6,686 / 302   6,686 / 302   6,686 / 302
revision                        0x42          0x50          0x50
=============================== ============= ============= =============

The derivative's slot map read keeps +1.069 / +3.447 / +4.784 ns at the
three corners on the sign-off's extraction (floorplan record of the
derivative). The mutant draw on the main product caught 28 of 30 and 15
of 20, with lines at 97.6% and branches at 96.1% (``make function``); the
derivative's draw ran in CI's function group, which passed.

Not run
-------

On the main product's 4.0 build: ``--release``, ``make decks``, ``make
antenna-strict``, ``make fill-margin``, views and their checks, power at
the slow and fast corners, and ``make lef-compare`` between the two
release builds. Release records of both products and the starts rebuilt
from them were not written. The revision trial 0x50 to 0x51 ran on
4-thread builds of f0730e2, not on the release builds, and ended with
``SIGNOFF PASS muskie_sync-eco40`` and ``SIGNOFF PASS
muskie_sync_512-eco40`` (``runs/eco-revision-0x51.rst``).
