CI time
=======

CI ran its parts one after another and took about 25 minutes in the first
full pass, against the 20 that the requirements aim at. We timed each part
in a fresh clone of 19dcda8 at 4 threads, one after another, on the 15-core
build machine while other layout and sign-off runs shared it (21 minutes in
all). The mutant check inside
``function`` is most of the time, and nothing else depends on it.

The parts fall into three groups that share nothing but the checkout: the
sign-off's function checks, the unit benches, and the layout chain
(synthesis, floorplan and placement with their checks, the equivalence
proof, the early sign-off check, the floorplan check and the IR feed point
check). ``make ci`` now runs the three groups side by side with ``make -j 3``,
the function checks at 6 threads and the layout chain at 4, fixed in the
Makefile so that a run repeats exactly. Every part still runs, and a group
that fails does not stop the others (``make -k``). Each group prints its
own time.

=============================== ============ =================================
part                            19dcda8, s   63268ba, s (group)
=============================== ============ =================================
function (lock, design, bench,  828          675 (function, 6 threads; mutants
coverage, mutants)                           alone 673)
unit benches                    129          157 (unit)
ci-flow (synthesis to scan      55           49 (layout, 4 threads)
stitching, constraint checks)
equivalence                     28           37
early sign-off check            197          152
check-floorplan and its bad     23           54
case
IR feed points and bad case     not in CI    5
whole run                       1,260        676
=============================== ============ =================================

Both columns come from this machine under similar load, the second from
``.ci/run`` in a fresh clone of 63268ba with an empty home folder. The run
now ends with the function checks, about 11 minutes, and the layout group
(about 5 minutes) and the unit benches (under 3) finish well inside it.

With the route and the bad cases of the view and antenna checks added to
the layout chain, ``.ci/run`` on a fresh clone of f915a41 took 581 s: the
function checks 538 s, the unit benches 120 s and the layout chain 581 s
(``ci-views``, the route and the slow corner's views, 122 s, and
``view-checks-bad`` 246 s).


Release 1.1 added the bad cases of the revision checks and of the
queue_full run to the unit group and the base-layer comparison of
metal-only changes with its bad case (``ci-base-layers``) to the layout
chain. ``.ci/run`` on a fresh clone of 592dcc5 with an empty home folder
passed in 961 s: the function checks 539 s, the unit group 270 s and the
layout chain 961 s, of which ``ci-base-layers`` took 269 s and
``view-checks-bad`` 268 s. The run shared the machine with the strict
antenna deck on the trial's GDS. The layout chain is now the longest group,
at 16 minutes against the 20 that the requirements aim at.

Release 1.2 added the clock-gate benches, their bad cases and the unit
checks of three mutants to the unit group (``make gates-bad``), and the
gate latency's bad case, the idle-output check and its bad case to the
layout chain. ``.ci/run`` on a fresh clone of 97579a6 with an empty home
folder passed in 900 s: the function checks 641 s, the unit group 379 s
and the layout chain 900 s, of which ``view-checks-bad`` took 201 s,
``ci-base-layers`` 189 s, ``ci-views`` 161 s and the idle outputs with
their bad case 121 s. The run shared the machine with the release run's
``--release`` sign-off, the view checks and the deck run.

Release 2.0: ``.ci/run`` with an empty HOME on a fresh clone of 2a673ac
and an empty build folder passed in 590 s: the function checks 445 s,
the unit group 214 s and the layout chain 590 s. The run shared the
machine with the release build's ``--release`` sign-off and its view
checks.

On the second machine (15 cores, nothing else running), ``.ci/run`` with
an empty HOME on a fresh clone of b168790 passed in 361 s: the function
checks 330 s, the unit group 143 s and the layout chain 360 s. A fresh clone of ce0b196, with the change stage
taking the release's RTL, passed in 405 s (function 371 s, unit 157 s,
layout 405 s).

Release 3.0: ``.ci/run`` with an empty HOME on a fresh clone of 00f8a4d
and an empty build folder passed in 469 s: the function checks 469 s,
the unit group 195 s and the layout chain 397 s, beside the 0x41 change
trial's sign-off at 4 threads. The run before it, on 5713107, failed the
port antenna bad case, which 00f8a4d moved to scan_in[3]; its function and
unit groups had not finished when it was stopped.

Release 3.1: ``.ci/run`` with an empty HOME on a fresh clone of 434d189
and an empty build folder passed in 491 s: the function checks 490 s, the unit group 215 s and
the layout chain 456 s, the unit group with the patched copy's decoder unit bench and
threshold_defaults run (``ci-release31``, 3 s) and the new case's failure
on release 3.0's RTL. It shared the machine with the release build's
strict antenna deck and deck run.

After the views were moved onto a database read from the DEF, a fresh
clone of ed81e3f passed in 468 s (function checks 468 s, unit group 196 s,
layout chain 397 s, its view build and view bad cases on the new database).

Release 4.0: ``.ci/run`` with an empty HOME on a fresh clone of 330eeaa
and an empty build folder passed in 1,061 s: the function checks of the
main product 931 s and of the derivative 946 s (each with its bench,
coverage and mutant draw), the unit group 347 s and the layout chain
1,060 s (both products' placement chains with ``--early``). It shared the
machine with a clean ``make signoff`` at 8 threads and the derivative's
``--release`` sign-off at 8 threads. The run before it on record, on
dca4bbd (``ci-40``), failed in the port antenna bad case after 1,155 s.

With nothing else running, a fresh clone of a4c6c43 (330eeaa with the
release's records and notes) passed in 760 s: the function checks 721 s
and 731 s, the unit group 308 s and the layout chain 759 s.
