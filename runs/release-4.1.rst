Release 4.1 runs
================

Release 4.1 mends six faults of release 4.0 in the RTL and reads revision
0x60 on both products. Every fault sits in the base layers, so both
products are laid out again from synthesis on release 4.0's floorplan,
pins, grid and settings. The RTL, constraints and flow of the layouts are
those of 927a4f9; the later commits change documents and bad cases only.

Runs
----

============ ========== ===========================================================
run          commit     result
============ ========== ===========================================================
rel-43       927a4f9    ``make signoff-product DESIGN=design.json
                        SIGNOFF_ARGS=--record THREADS=8`` on a clean clone:
                        ``SIGNOFF PASS muskie_sync`` (29 passed) and
                        ``own-checks: PASS`` (final.def c1f21409..., final.gds
                        068d6767..., final.v 942df067...), the main product's
                        rows of runs/signoff.csv
rel-43-512   927a4f9    ``make signoff-product DESIGN=designs/muskie_sync_512.json
                        SIGNOFF_ARGS=--record THREADS=6`` on a clean clone:
                        ``SIGNOFF PASS muskie_sync_512`` (29 passed) and
                        ``own-checks: PASS`` (final.def a49ae2fc..., final.gds
                        0174173e..., final.v 9fe1bc16...), setup +0.301 ns,
                        hold +0.042 ns, 58,953 synthesized cells, power 26.83
                        mW, the derivative's rows of runs/signoff.csv
fn-41        9bcf088    ``make function`` on both products in the working copy:
                        bench 16 of 16, coverage 97.7% of lines and 96.3% of
                        branches, mutants 27 of 30 and 15 of 20 on each
ci-44        dfd91e6    ``HOME= bash .ci/run`` on a fresh clone: passed in 1,033 s
                        beside no other run (function checks 913 and 920 s,
                        unit group 512 s)
int-1        e188759    an earlier build of the main product before the
                        scheduler's mend, signed off in the working copy: every
                        layout check passed (setup +0.435 ns, hold +0.006 ns);
                        the mutant check failed with no mutant on, because the
                        back-off record written at a variable index simulated as
                        0 in the sign-off's reading of the RTL (fixed in 9bcf088)
============ ========== ===========================================================

Figures
-------

Sign-off figures of ``rel-43`` against release 4.0's main product
(``rel-40``):

=============================== ============== ==============
figure                          release 4.0    release 4.1
=============================== ============== ==============
func setup slow (ns)            +0.103         +0.227
hold, worst (ns)                +0.012         +0.048
power typical (mW)              26.01          26.51
synthesized cells               58,743         58,862
timed endpoints                 71,352         71,617
excepted endpoints              202            200
IR drop, worst rail (mV)        0.793 (VDD)    0.864 (VSS)
first-word latency (cycles)     302            298
=============================== ============== ==============

Not run
-------

The full ``make signoff`` (views, the abstracts' comparison and release
3.1), ``signoff run --release``, ``make decks``, ``make antenna-strict``,
``make view-checks``, ``make fill-margin`` and ``make power-corners`` were
not run on release 4.1's layouts, and no release record was written. The
README's table of targets still gives release 4.0's figures except where
it names a release 4.1 run.
