Release 4.1 runs
================

Release 4.1 mends faults of release 4.0 in the RTL and reads revision
0x60 on both products. Every mend sits in the base layers, so both
products are laid out again from synthesis on release 4.0's floorplan,
pins, grid and settings. The released layouts are those of ``rel-44``, a
clean clone of 3abdffe, whose RTL, constraints and flow are the tree's;
``rel-45`` (df8ba21, which changes only how releases 3.0 and 3.1 are
signed off) rebuilt them with the same digests in one ``make signoff``.
The earlier layouts of ``rel-43`` and ``rel-43-512`` (927a4f9) lack the
host link's owed abort word and marker and are not released.

Runs
----

============== ========== ===========================================================
run            commit     result
============== ========== ===========================================================
rel-45         df8ba21    ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a clean
                          clone, 8,157 s beside CI and the start checks:
                          ``SIGNOFF PASS muskie_sync`` and ``SIGNOFF PASS
                          muskie_sync_512`` (29 passed each) and ``own-checks:
                          PASS`` on both, with rel-44's digests of final.def,
                          final.gds and final.v; ``lef_compare: PASS``; release
                          3.1 rebuilt to its recorded digests (final.def
                          4101f006..., final.gds 0b0fcc9d...) and signed off in
                          its tree: ``SIGNOFF PASS muskie_sync-r31`` (29 passed;
                          lock not applicable there, 76 nets rerouted, 0 cells
                          added) and ``own-checks: PASS``; ``signoff: PASS, both
                          products and release 3.1``; the rows written equal
                          rel-44's
rel-44         3abdffe    ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a clean
                          clone, 5,350 s: ``SIGNOFF PASS muskie_sync`` (29 passed)
                          and ``own-checks: PASS`` (final.def 1b7a4f4d...,
                          final.gds 0ba02ab5..., final.v a5f1f955...); ``SIGNOFF
                          PASS muskie_sync_512`` (29 passed) and ``own-checks:
                          PASS`` (final.def b03824eb..., final.gds f4840f3b...,
                          final.v 8d7bd384...); views of both and ``lef_compare:
                          PASS`` (outline 2248.32 BY 1508.22, 170 pins with 231
                          shapes, 6 blockages); release 3.1 rebuilt from release
                          3.0's archive to its recorded digests, then ``eco
                          design: ... workload/header.txt differs from
                          tests/cases/workload/header.txt; the bench reads its
                          data from the project's root``, so ``signoff: FAIL:
                          release-3.1`` (the cases changed in release 4.1; fixed
                          in df8ba21)
release-44     3abdffe    on rel-44's main build: ``signoff run --release``
                          SIGNOFF PASS muskie_sync (30 passed), ``make decks`` only TM2.c open (pending, 4
                          threads), ``make antenna-strict`` no marker in 31
                          rules, ``make view-checks`` pass on ``make signoff``'s
                          views, ``make fill-margin`` pass (func slow +0.196 ns,
                          fast hold +0.062 ns at x1.15), ``make power-corners`` 21.76 mW at slow
                          and 32.30 mW at fast
release-44-512 3abdffe    on rel-44's derivative build: ``signoff run --release``
                          SIGNOFF PASS muskie_sync_512 (30 passed), ``make decks``
                          only TM2.c open (pending), ``make antenna-strict`` no
                          marker in 31 rules, ``make view-checks`` pass, ``make
                          fill-margin`` pass (func slow +0.203 ns, fast hold
                          +0.046 ns at x1.15), ``make power-corners`` 21.69 mW at slow
                          and 32.18 mW at fast
r31-tree       df8ba21    release 3.1's sign-off in its tree on rel-44's release
                          3.1 build, before its own case was copied into the
                          tree: every check that ran passed but mutants and
                          gatesim (``no usable case in
                          tests/cases/release31_threshold_defaults/``), stopped at
                          1,569 s when memory ran short; with the case copied,
                          ``--only design,bench`` passed (15 of 15 runs); the
                          tree's limits guard failed on a copy with one line
                          added (``is not the project's copy of the lock``)
start-41       df8ba21    ``make release-start-check`` on each release record
                          (3abdffe, 8 threads): both layouts rebuilt afresh beside
                          other runs and matching their digests (PASS)
ci-46          3b1eb6f    ``HOME= bash .ci/run`` on a fresh clone: passed in 1,408 s
                          beside rel-45 and start-41 (function checks 1,254 and
                          1,258 s, unit group 825 s, layout chain 1,407 s)
ci-45          df8ba21    the same: the unit group's gates-bad stopped at
                          ``mutant_rx_slot_free_bad: FAIL, the patch does not
                          apply`` (its hunk predates the owed marker; fixed in
                          3b1eb6f), stopped by hand
fn-45          3abdffe    ``make function`` on both products in the working copy
                          at 3 threads each: bench 16 of 16 (44 and 46 s of runs
                          under load), coverage 97.7% and 96.3%, mutants 27 of
                          30 and 16 of 20 on each
rel-43         927a4f9    ``make signoff-product DESIGN=design.json
                          SIGNOFF_ARGS=--record THREADS=8`` on a clean clone:
                          ``SIGNOFF PASS muskie_sync`` (29 passed) and
                          ``own-checks: PASS`` (final.def c1f21409..., final.gds
                          068d6767..., final.v 942df067...), setup +0.227 ns,
                          hold +0.048 ns; its rows of runs/signoff.csv were
                          replaced by rel-44's
rel-43-512     927a4f9    ``make signoff-product DESIGN=designs/muskie_sync_512.json
                          SIGNOFF_ARGS=--record THREADS=6`` on a clean clone:
                          ``SIGNOFF PASS muskie_sync_512`` (29 passed) and
                          ``own-checks: PASS`` (final.def a49ae2fc..., final.gds
                          0174173e..., final.v 9fe1bc16...), setup +0.301 ns,
                          hold +0.042 ns, 58,953 synthesized cells, power 26.83
                          mW; its rows were replaced by rel-44's
fn-41          9bcf088    ``make function`` on both products in the working copy:
                          bench 16 of 16, coverage 97.7% of lines and 96.3% of
                          branches, mutants 27 of 30 and 15 of 20 on each
ci-44          dfd91e6    ``HOME= bash .ci/run`` on a fresh clone: passed in 1,033 s
                          beside no other run (function checks 913 and 920 s,
                          unit group 512 s)
int-1          e188759    an earlier build of the main product before the
                          scheduler's mend, signed off in the working copy: every
                          layout check passed (setup +0.435 ns, hold +0.006 ns);
                          the mutant check failed with no mutant on, because the
                          back-off record written at a variable index simulated as
                          0 in the sign-off's reading of the RTL (fixed in 9bcf088)
============== ========== ===========================================================

Figures
-------

Sign-off figures of ``rel-44`` against release 4.0 (``rel-40``) and the
earlier build ``rel-43``:

=============================== ============== ============== ============== ============== ==============
figure                          4.0 main       rel-43 main    4.1 main       4.0 derivative 4.1 derivative
=============================== ============== ============== ============== ============== ==============
func setup slow (ns)            +0.103         +0.227         +0.187         +0.225         +0.387
hold, worst (ns)                +0.012         +0.048         +0.037         +0.066         +0.057
power typical (mW)              26.01          26.51          26.44          26.88          26.35
synthesized cells               58,743         58,862         59,023         58,791         59,135
placed cells, with spares       73,947         n/a            74,604         73,820         73,560
hold buffers                    2,456          n/a            2,395          2,310          2,065
IR drop, worst rail (mV)        0.793 (VDD)    0.864 (VSS)    0.887 (VSS)    1.143 (VSS)    0.759 (VDD)
first-word latency (cycles)     302            298            298            302            298
=============================== ============== ============== ============== ============== ==============

Both products' worst setup path is a chan_* input into ``u_capture`` at
the slow corner (main: chan_tag[3], +0.187 ns; derivative: chan_valid,
+0.387 ns). The host link's owed abort word and marker add two flops to the RTL; the
161 more synthesized cells and the other differences against ``rel-43``
come from synthesis and layout of the changed RTL and were not traced
further.

Not run
-------

Not run on release 4.1's layouts: the metal-only change stage (no change
is released on them), the power table per unit, and a CI run with the
machine to itself. ``make decks`` ran once on each product's ``rel-44``
build at 4 threads.
