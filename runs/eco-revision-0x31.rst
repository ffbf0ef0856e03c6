Metal-only change trial: revision 0x31 on release 2.0
=====================================================

The metal-only change stage was tried once on release 2.0, as on
releases 1.1 and 1.2. The change moves the revision from 0x30 to 0x31,
with bit 0 routed through the buffer of the spare group nearest the
revision ties. It is judged against the RTL at 0x31 by its own
configuration and is not released.

Change list
-----------

``eco/revision_0x31.txt``:

============================== ==============================================
bit                            edit
============================== ==============================================
0 (0 to 1)                     the tie-high drives a new net
                               ``eco_revision_0`` to the input of
                               ``spare_55_buf_4_14``, whose output drives the
                               bit's net ``_002163_``; the tie-low takes the
                               tie-high's idle net ``_007197_``, and the
                               buffer's input leaves its tie net
                               ``spare_55_tie3``
============================== ==============================================

Spare group 55 is the nearest to the ties on the compact outline, about
55 um away. The list names no net beyond the change's own four.

Configuration
-------------

``signoff/muskie_sync_eco20.toml`` (name ``muskie_sync-eco20``) includes
the main limits, under which release 2.0 was signed off, the block
settings and the release's feed points. Its ``[frozen]`` section keeps
the placement, the layers below Metal1, the pins and their order, the
outline and the clock trees of the start, and the layers TopVia1 to
TopMetal2; two goals allow at most four rerouted nets and no added cell.

Run
---

::

  make eco-signoff ECO=eco/revision_0x31.txt ECO_DEFINES="MUSKIE_REVISION=8'h31" \
      ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h31" ECO_SIGNOFF_CONFIG=signoff/muskie_sync_eco20.toml \
      THREADS=4 SIGNOFF_ARGS=--record

on a fresh clone of 6550631 with an empty build folder (run ``eco-31``).
The stage rebuilt its start from the commit of the release record at its
8 threads and went on because the digests matched::

  eco start: rebuilt in 174 s
  eco start: build/muskie_sync_eco_revision_0x31/start matches release 2.0 (61dbd88, 8 threads)
  eco changes: 8 edits, 1 spare cells, nets named 1, of them new 1
  eco route: 14 keep-outs taken away from the connected pins
  eco route: 70452 nets held with 1158478 shapes
  eco route: 4 nets to route: _002163_ _007197_ eco_revision_0 spare_55_tie3
  eco route: 0 routing violations in the scratch session, 0 on the rerouted nets
  eco splice: 3 nets rewired, 1 added, 0 vias added, 70452 nets as released, 14 keep-outs taken away, 7027 kept
  eco netlist: 0 of 4 rerouted nets with antenna faults
  eco netlist: 0 routing violations, 0 opens or dead ends in the block
  check_base_layers: PASS, 10 layers below Metal1 equal, fill included (35 s)

================================= ============
step                              seconds
================================= ============
start rebuilt from 61dbd88        174
route in the scratch session      7
splice and netlist                4
GDS merge, metal and Activ fill   143
base-layer comparison             35
sign-off at 4 threads              1,844
================================= ============

Sign-off
--------

The sign-off ran beside the release build's sign-off and the deck run on
the 15-core machine::

  PASS  frozen       10 of 10 items passed, 255 s
  PASS  bench        14 of 14 items passed, 441 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS muskie_sync-eco20: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures (written to ``runs/signoff.csv`` under ``muskie_sync-eco20``)
are ``nets_rerouted`` 3 and ``cells_added`` 0 against their goals of at
most 4 and 0, die 3,390,961 um2, power 20.916 mW, setup slack 1.0957 ns
and hold slack 0.0732 ns, 0 DRC violations and 1.258 mV of IR drop. The
bench ran with ``EXPECTED_REVISION`` 0x31 and the RTL at 0x31 (``rtl``
check, 7 of 7), so the new revision word is read at the port. The change
routed only its own nets: the stage held every other net of the start as
it was (70,452 nets), the frozen check found 0 changes to placement, base
layers, pins and their order, outline, clock trees and TopVia1 to
TopMetal2, and the goal counted three rerouted nets. Of the four nets routed, the
new net ``eco_revision_0`` is not in the start's DEF and the other three
are; the count of three matches the nets with changed wiring that were
in the start. This was read from the two DEFs, not from a listing of the
sign-off.

The trial is not released. It was run again on a second machine (run
``eco-31r``, ``release-2.0.rst``, section "Repeat on a second machine"),
with the same start digests, nets and sign-off result, and ``make
eco-checks-bad`` ran on that build: all five bad cases failed as they
should (run ``eco-bad-20``). In CI the stage's base-layer comparison and
its bad case run as ``make ci-base-layers``.

Run again from the tree of release 3.0
--------------------------------------

Release 3.0 moves the main limits, constraints and design file to
140 MHz, so a change to release 2.0 now takes 2.0's own: its configuration
includes ``signoff/muskie_sync_r20.limits.toml``, its modes come from the
release's commit in the change's build (``signoff/muskie_sync_115mhz.modes.toml``,
``start_source/constraints``), and its design file keeps the release's
clocks, so the bench runs at 8.695 ns. From a fresh clone of f41d0c9 the
trial (run ``eco-31-r30``, ``make eco-signoff`` with this configuration at
4 threads) rebuilt the start from the record's commit at 8 threads in
147 s, and the start matched release 2.0's record (``eco start: ... matches
release 2.0 (61dbd88, 8 threads)``). The sign-off ended::

  PASS  frozen       10 of 10 items passed, 189 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS muskie_sync-eco20: 30 passed; not applicable: lock, rebuilt, levels, faults

with ``period_ns`` 8.695, setup slack 1.0957 ns, hold slack 0.0732 ns,
``nets_rerouted`` 3 and ``cells_added`` 0, the figures of the first trial.
