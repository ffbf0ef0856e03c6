Release 4.0 runs
================

Release 4.0 builds the main product ``muskie_sync`` and the derivative
``muskie_sync_512`` from one tree, at commit 3c2b4cb. Its last change of
an input to the main product's layout is 9d15315; 3c2b4cb changes only the
derivative's Metal2 fill (the main product's ``final.gds`` keeps its
digest there). Commit 330eeaa adds the record rows to 3c2b4cb, and the
release commit adds the release records and this record. The figures
below are from run ``rel-40`` unless a row names another run; ``rel-42``
rebuilt both layouts with the same ``final.def`` digests.

Runs
----

The runs on the main product's build were made on the build of 9d15315
(``release-main``), whose ``final.def``, ``final.gds`` and ``final.v`` are
those of 3c2b4cb, and again on ``rel-42``'s build of the main product
(``release-main-42``). The derivative's decks of 9d15315 failed
M2.j, so its release runs were made again on its build of 3c2b4cb
(``release-512``).

=================== ========== =====================================================
run                 commit     result
=================== ========== =====================================================
rel-42              330eeaa    ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a
                               clean clone beside the lock: ``SIGNOFF PASS
                               muskie_sync`` (29 passed) and ``own-checks: PASS``
                               (final.def 28ffda5d..., final.gds 174b21d5...,
                               final.v 5df3ce2c...); ``SIGNOFF PASS muskie_sync_512``
                               (29 passed) and ``own-checks: PASS`` (final.def
                               77e8b846..., final.gds 70dc7295..., final.v
                               df293cbd...); views of both and ``lef_compare: PASS``
                               (outline 2248.32 BY 1508.22, 170 pins with 231
                               shapes, 6 blockages); release 3.1 from release 3.0's
                               archive: release 3.0 rebuilt in 204 s, 3.1's stage
                               matched its record (final.def 4101f006..., final.gds
                               0b0fcc9d...), ``SIGNOFF PASS muskie_sync-r31`` (30
                               passed, record written) and ``own-checks: PASS``;
                               ``signoff: PASS, both products and release 3.1`` in
                               5,599 s; the rows written equal those committed
rel-40              9d15315    ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a
                               clean clone beside the lock: ``SIGNOFF PASS
                               muskie_sync`` (29 passed) and ``own-checks: PASS``
                               (final.def 28ffda5d..., final.gds 174b21d5...);
                               ``SIGNOFF PASS muskie_sync_512`` (29 passed) and
                               ``own-checks: PASS`` (final.def 77e8b846..., final.gds
                               160c1f7d...); views of both and ``lef_compare:
                               PASS``; release 3.1 rebuilt from release 3.0's archive
                               to its recorded digests (final.def 4101f006...,
                               final.gds 0b0fcc9d...), whose sign-off was killed by
                               the kernel's out-of-memory handler while other runs
                               filled the machine, so ``make signoff`` ended ``FAIL:
                               release-3.1``
release-main        9d15315    on the main product's build, made again in the working
                               copy at 8 threads with rel-40's digests: ``signoff run
                               --release`` SIGNOFF PASS (30 passed), ``make decks``
                               only TM2.c open (pending), ``make antenna-strict`` no
                               marker in 31 rules, ``make fill-margin`` pass, ``make
                               views`` and ``make view-checks`` pass, ``make
                               power-corners``
release-main-42     330eeaa    on rel-42's main build in its clean clone: ``signoff run
                               --release`` SIGNOFF PASS (30 passed), ``make decks``
                               only TM2.c open (pending, 2,089 s at 4 threads), ``make
                               antenna-strict`` no marker in 31 rules, ``make
                               view-checks`` pass on ``make signoff``'s views, ``make
                               fill-margin`` pass (func slow +0.105 ns at x1.15),
                               ``make power-corners`` 21.42 mW at slow and 31.74 mW
                               at fast
decks-512a          9d15315    ``make decks`` on the derivative's rel-40 layout:
                               FAIL, M2.j (Metal2 global density 34.96% against a
                               minimum of 35%) besides the pending TM2.c; fixed by the
                               derivative's Metal2 fill gap in 3c2b4cb
rel-41-512          3c2b4cb    ``make signoff-product DESIGN=designs/muskie_sync_512.json
                               SIGNOFF_ARGS=--record THREADS=8`` on a clean clone:
                               ``SIGNOFF PASS muskie_sync_512`` (29 passed) and
                               ``own-checks: PASS`` (final.def 77e8b846..., final.gds
                               70dc7295...), the rows of runs/signoff.csv
release-512         3c2b4cb    on the derivative's build, made again in the working
                               copy at 8 threads with rel-41-512's digests: ``make
                               decks`` only TM2.c open (pending); at 330eeaa
                               ``signoff run --release`` SIGNOFF PASS (30 passed),
                               ``make antenna-strict`` no marker in 31 rules, ``make
                               views`` and ``make view-checks`` pass, ``make
                               fill-margin`` pass (func slow +0.109 ns at x1.15),
                               ``make power-corners`` 22.12 mW at slow and 32.85 mW
                               at fast
start-40            330eeaa    ``make release-start-check`` on each release record
                               (3c2b4cb, 8 threads): the main product rebuilt in 226
                               s, the derivative in 268 s, both matching (PASS)
eco-51r             330eeaa    revision trial 0x50 to 0x51 of the metal-only stage on
                               the main product's release layout (the start check's
                               rebuild, 4 threads for the stage and sign-off):
                               ``SIGNOFF PASS muskie_sync-eco40`` (30 passed, record
                               written), 3 nets rerouted, 0 cells added, 2,341 s
eco-51r-512         330eeaa    the same on the derivative's release build: ``SIGNOFF
                               PASS muskie_sync_512-eco40`` (30 passed, record
                               written), 3 nets rerouted, 0 cells added, 2,490 s
ci-42               330eeaa    ``HOME= bash .ci/run`` on a fresh clone: passed in
                               1,061 s beside other runs (``runs/ci-time.rst``)
ci-43               a4c6c43    the same, alone on the machine: passed in 760 s
record-512          42d4225    earlier build of the derivative, before the scan_out
                               gate: ``SIGNOFF PASS muskie_sync_512``, own checks pass
record-40           4c458c5    earlier build of the main product: ``SIGNOFF PASS
                               muskie_sync``, own four-state check failed on the
                               layout netlist (3,990 unknown outputs after reset)
ci-40               dca4bbd    ``HOME= bash .ci/run`` on a fresh clone: failed after
                               1,155 s in the port antenna check's bad case
=================== ========== =====================================================

What changed after the earlier builds
-------------------------------------

*Four-state run of the main layout.* In ``record-40``, ``scan_out`` was
unknown from about 30 cycles after reset to the end of the run. Scan
chain 4 of that layout ended on ``u_history.g_bank[2].read_data[23]``, a
read register of a history RAM, which takes the RAM's data, unknown in
simulation until the entry is written. The chain ends follow placement
(``reports/scan_chains.rpt``), so another layout could end a chain on any
such register. The stitch now passes each chain's last flop to its
``scan_out`` through an AND with ``test_mode`` (``scan_out_gate_N``), so
in functional mode the six ports stay at 0, as the RTL ties them. With
``test_mode`` held at 0 in the functional constraints, no path reaches
``scan_out`` there: the false path to ``scan_out`` and the crossing entry
of ``scan_out`` matched nothing and failed the sign-off's exception and
crossing checks, so both are gone, and the functional timing models carry
no ``scan_out`` arc (the model check now requires that). The first
placement of the gate, at the pin, left the slow shift model's
clock-to-output 12.6 ps from flat timing, over the views' 10 ps, because
the gate's input took the long wire's slow slew; beside the chain's last
flop the worst is 7.3 ps. The floorplan check follows a chain through the
gate at any drive strength (repair gave two of the six the 2x AND).

*Port antenna bad case.* CI's failure in ``ci-40`` was the bad case, not
the block: the copy without ``scan_in[3]``'s diode failed the check as it
should, but its wire on CI's 4-thread route had a metal ratio of 43.0,
under the margin of 100, and the expected ratio fault did not show. The
bad case now judges the copy with the block held to 5% of the kit's
limit, and both faults show.

Figures
-------

Sign-off figures on extracted parasitics with 5% OCV (``rel-40``), against
release 3.1 (``release-31``, whose timing, cells and placement are release
3.0's with 0 cells added). The class rows (chan_* inputs, history reads,
slot map read) are the worst path of each class with the flow's
constraints on the sign-off's SPEF of each corner, without the OCV
(``scripts/path_classes.tcl`` on the routed database; release 3.1's from
``runs/release-3.0.rst``).

=============================== ============== ============== ==============
figure                          release 3.1    4.0 main       4.0 derivative
=============================== ============== ============== ==============
func setup slow, typ, fast (ns) +0.182,        +0.103,        +0.225,
                                +0.581,        +0.524,        +0.615,
                                +0.818         +0.777         +0.833
func hold slow, typ, fast (ns)  +0.171,        +0.276,        +0.272,
                                +0.110,        +0.143,        +0.155,
                                +0.064         +0.048         +0.066
shift setup slow, typ, fast     +15.955,       +16.492,       +16.701,
(ns)                            +18.902,       +19.205,       +19.343,
                                +20.520        +20.684        +20.789
shift hold, fast (ns)           +0.064         +0.012         +0.066
chan_* in, slow, typ, fast (ns) +0.182,        +0.093,        +0.271,
                                +0.581,        +0.503,        +0.640,
                                +0.819         +0.740         +0.841
history read, slow (ns)         +0.517 to      +0.548 to      +0.580 to
                                +0.713         +0.780         +0.768
history read, typ, fast (ns)    not measured   +3.110, +4.548 +3.121, +4.551
slot map read, slow, typ, fast  not measured   +1.895,        +1.051,
(ns)                                           +3.959,        +3.443,
                                               +5.108         +4.787
power typical, slow, fast (mW)  26.57, 21.84,  26.01, 21.42,  26.88, 22.12,
                                32.46          31.74          32.85
IR drop, worst rail (mV)        0.763 (VSS)    0.793 (VDD)    1.143 (VSS)
hold buffers, share             2,225, 1.73%   2,456, 1.90%   2,310, 1.75%
synthesized cells               58,472         58,743         58,791
size check cells (at most       55,694         55,943         56,082
93,000)
placed cells, with spares       73,332         73,947         73,820
utilization, with spares        71.4%          71.4%          73.4%
die (um2)                       3,390,961      3,390,961      3,390,961
acquisition, latency,           6,686, 302,    6,686, 302,    6,686, 302,
contended latency (cycles)      6,073          6,073          6,073
revision                        0x42           0x50           0x50
=============================== ============== ============== ==============

The main product's worst setup path is the input ``chan_data[8]`` to its
port register ``u_capture.pin_data[8]`` (+0.103 ns at slow), 79 ps below
release 3.1's chan_* margin, and its worst hold is the shift-mode crossing
``u_host_link.u_tx_fifo.memory[14]`` to ``tx_word_host[14]`` at fast
(+0.012 ns). ``make fill-margin`` with every capacitance raised by 15%
keeps func slow setup at +0.105 ns on the main product (+0.104 ns as
extracted) and +0.109 ns on the derivative (+0.226 ns as extracted). The
RAM clock leads over their read registers at slow are 1.07 to 1.28 ns for
the history RAMs of the main product and 1.42 ns for its slot map, and
1.10 to 1.27 ns and 1.43 ns on the derivative.

Pass and report record
----------------------

*Worst case.* Up to release 3.1 an ageing pass took 4 cycles an entry and
5 for an evicted one. Over 512 entries with every entry evicted (a
``max_age`` of 0, or a seeded map that ages out at once) that is about
2,560 cycles, against acquisitions about every 418 cycles in the 16-burst
slot, so up to seven acquisitions would wait behind one pass against a
queue of four.

*Choice.* The pass takes 2 cycles an entry, reads and write-backs
interleaved on the single port, and an eviction adds no cycle: 514 cycles
in the age states for 256 entries and 1,026 for 512 (515 and 1,027 with
the idle cycle that starts it), measured by the tracker unit bench on both
products with and without evictions. At most three acquisitions then
arrive during a pass, and the acquisition queue of four and the
scheduler's order queue of eight keep their sizes. An acquired report that
finds too little room in the tx FIFO waits up to 64 core cycles; evicted
reports stay whole-or-drop and never stall the pass.

*The pass case.* ``test=ageing_pass`` puts frame ends among the
acquisitions of the 16-burst slot, once with no entry evicted and once
with every valid entry evicted. Runs in the working copy at 9d15315's RTL,
``make bench-run BENCH_TEST=ageing_pass`` on 4.0's RTL (with
``DESIGN=designs/muskie_sync_512.json`` for the derivative) and ``make
ageing-pass-r31-bad`` on release 3.1's:

============================== ======================== ==========================
run                            main product             derivative
============================== ======================== ==========================
4.0 RTL                        BENCH PASS: frame ends 1 BENCH PASS: frame ends 1
                               and 2 with 11 reports    and 2 with 12 reports
                               before and 5 after, 18   before and 4 after, 18
                               evictions reported, 0    evictions reported, 0
                               lost, 158,773 cycles     lost, 158,773 cycles
release 3.1's RTL              BENCH FAIL: bursts 15    not run (release 3.1 has
                               and 16 never reported,   no derivative)
                               status word 1 counts 2
                               dropped reports
============================== ======================== ==========================

Not run
-------

The revision trial 0x50 to 0x51 ran on both release layouts (runs
``eco-51r`` and ``eco-51r-512``, ``runs/eco-revision-0x51.rst``, On the
release layouts); the project's own checks, the decks, the strict antenna
deck and the views were not run on either changed layout, which is not
released. The derivative has no power table per unit.
