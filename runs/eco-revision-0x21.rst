Metal-only change trial: revision 0x21 on release 1.2
=====================================================

The metal-only change stage was tried once on release 1.2, as on release
1.1. The change moves the revision from 0x20 to 0x21, with bit 0 routed
through the buffer of the nearest spare group. It is judged against the
RTL at 0x21 and is not released.

Change list
-----------

``eco/revision_0x21.txt``:

============================== ==============================================
bit                            edit
============================== ==============================================
0 (0 to 1)                     the tie-high drives a new net
                               ``eco_revision_0`` to the input of
                               ``spare_68_buf_4_14``, whose output drives the
                               bit's net ``_002239_``; the tie-low takes the
                               tie-high's idle net ``_007438_``, and the
                               buffer's input leaves its tie net
                               ``spare_68_tie3``
============================== ==============================================

In release 1.1 a clock leaf wire ran over bit 0's idle tie-low, and that
trial had to route the clock net anew as well (review finding R7-5). In
release 1.2 every idle output of the revision ties and spare gates lies
under keep-outs on Metal1 and Metal2, and the stage took away exactly the
14 keep-outs of the three pins that the change connects. The list names
no net beyond the change's own four.

Run
---

::

  make eco-signoff ECO=eco/revision_0x21.txt ECO_START=build/eco21/start ECO_BUILD=build/eco21 \
      ECO_DEFINES="MUSKIE_REVISION=8'h21" ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h21" \
      ECO_SIGNOFF_CONFIG=signoff/muskie_sync_eco12.toml SIGNOFF_ARGS=--record THREADS=4

The start was a copy of the build of 88e6133, whose DEF, netlist and GDS
equal those of the clean release build of a0cfaba, and the stage went on
because its digests matched ``runs/release_record.toml``::

  eco start: build/eco21/start matches release 1.2 (a0cfaba, 8 threads)
  eco route: 14 keep-outs taken away from the connected pins
  eco route: 71521 nets held with 1087451 shapes
  eco route: 4 nets to route: _002239_ _007438_ eco_revision_0 spare_68_tie3
  eco route: 0 routing violations on the rerouted nets
  eco splice: 3 nets rewired, 1 added, 0 vias added, 71521 nets as released, 14 keep-outs taken away, 8645 kept
  eco netlist: 0 of 4 rerouted nets with antenna faults
  eco netlist: 0 routing violations, 0 opens or dead ends in the block
  check_base_layers: PASS, 10 layers below Metal1 equal, fill included (77 s)

================================= ============
step                              seconds
================================= ============
route in the scratch session      14
splice and netlist                8
GDS merge                         15
metal fill                        276
Activ fill copy                   12
base-layer comparison             77
whole eco-signoff target at 4     4,264
threads, beside the release run
================================= ============

Sign-off
--------

``signoff/muskie_sync_eco12.toml`` freezes the released layout and bounds
the rerouted nets at the change's four. It ran with ``--record`` at once,
so that its figures went into ``runs/signoff.csv`` (rows
``muskie_sync-eco12``)::

  SIGNOFF PASS muskie_sync-eco12: 30 passed; not applicable: rebuilt, levels, faults, record

============================ ==============================================
check                        result
============================ ==============================================
frozen                       placement, base layers, pins, pin order,
                             outline, clock trees, TopVia1 to TopMetal2:
                             0 changes each
goals                        ``nets_rerouted`` 3 (at most 4), ``cells_added``
                             0, ``power_mw`` 23.12
bench                        all ten runs at the expected revision 0x21
slack                        setup +1.021 ns, hold +0.071 ns, equal to the
                             release's
============================ ==============================================

Three of the four listed nets carry changed wiring; the tie-high's idle
net has none. The strict antenna deck was not run on the trial's GDS.

Run again from main, on release 1.2's own limits
------------------------------------------------

Once main moved to the compact outline, the main limits carry the die goal
of release 2.0 (at most 3,400,000 um2), which the outline of release 1.2
(4,144,779 um2) cannot meet. The lock now keeps the limits each release
was signed off under, and ``signoff/muskie_sync_eco12.toml`` includes
``signoff/muskie_sync_r12.limits.toml`` and the frozen outline's feed
points (``signoff/muskie_sync_outline1.power.toml``). The trial ran again
from a clone of main at c5e60e1 (run ``eco-21-main``, 4 threads)::

  make eco-signoff ECO=eco/revision_0x21.txt ECO_DEFINES="MUSKIE_REVISION=8'h21" \
    ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h21" ECO_SIGNOFF_CONFIG=signoff/muskie_sync_eco12.toml \
    RELEASE_RECORD=runs/release_record_1.2.toml THREADS=4

The start was rebuilt from a0cfaba at 8 threads in 354 s and matched the
record (``eco start: ... matches release 1.2 (a0cfaba, 8 threads)``). The
stage routed the same four nets with no violation, and the sign-off ended
``SIGNOFF PASS muskie_sync-eco12: 31 passed; not applicable: rebuilt,
levels, faults`` in 88 minutes beside other runs, the record check among
the 31. Its figures equal the first trial's: ``nets_rerouted`` 3,
``cells_added`` 0, ``die_area_um2`` 4,144,779, ``power_mw`` 23.12, setup
+1.021 ns and hold +0.071 ns.

After the change stage's scratch session was mended to hold the released
patches (``runs/eco-scratch-shorts.rst``), ``make eco`` ran again on the
same start from main at ad8d190's stage: its ``final.def``, ``final.v``
and ``final.gds`` are equal byte for byte to those that were signed off,
so the sign-off above stands for the mended stage too.

Run again from the tree of release 2.0
--------------------------------------

From the tree of release 2.0 the trial failed (run ``eco-21-tree``,
1ebe22c with the change stage of that commit, 8 threads). The start
matched the record and the same four nets routed clean, but two checks
failed::

  FAIL  equiv        5 of 6 items passed, 708 s
        fail registers: 48 of 13129 registers' next states differ from the synthesised netlist: u_fft_engine.u_queue.read_data[0], ...
  FAIL  rtl          5 of 6 items passed, 923 s
        fail registers: 48 of 13129 registers' next states differ from the RTL: u_fft_engine.u_queue.read_data[0], ...

The stage synthesized the reference netlist from the tree's RTL and named
the tree's RTL in the change's design file. The tree holds release 2.0's
output queue, whose eight clock gates are not in release 1.2's layout, so
the queue's read registers differ. The run at c5e60e1 passed only because
the tree then still held release 1.2's RTL.

The stage now takes the RTL and its synthesis script from the release's
commit, which it unpacks from the record into ``start_source`` of the
build folder, and the change's design file names that RTL. A design file
that names a missing RTL file stops it (``make eco-design-bad``, in
``make eco-checks-bad``). With the change (1b781d2), both trials ran from
fresh clones at 7 threads side by side:

================ ============================================= ===============================================
run              revision 0x21 on release 1.2 (``eco-21-rtl``) revision 0x31 on release 2.0 (``eco-31-rtl``)
================ ============================================= ===============================================
start            rebuilt from a0cfaba in 152 s, matches record rebuilt from 61dbd88 in 149 s, matches record
design file      RTL of a0cfaba, 0x21                          RTL of 61dbd88, 0x31
nets routed      4, 0 violations                               4, 0 violations
sign-off         ``SIGNOFF PASS muskie_sync-eco12``, 31 passed ``SIGNOFF PASS muskie_sync-eco20``, 31 passed
nets_rerouted    3                                             3
cells_added      0                                             0
setup, hold      +1.021 ns, +0.071 ns                          +1.096 ns, +0.073 ns
power            23.12 mW                                      20.92 mW
time             26 min                                        25 min
eco-checks-bad   6 of 6 bad cases failed as they should, 57 s  6 of 6 bad cases failed as they should, 51 s
================ ============================================= ===============================================

The record check compared each run's figures with its row in
``runs/signoff.csv`` and passed.

Release 1.1's trial (revision 0x12, ``eco-revision-0x12.rst``) ran the
same way from a fresh clone of ce0b196 with ``RELEASE_RECORD=
runs/release_record_1.1.toml`` at 8 threads (run ``eco-12-rtl``): the
start rebuilt from 96a0638 in 156 s and matched the record, the seven
nets of the change routed with no violation, and the sign-off ended
``SIGNOFF PASS muskie_sync-eco: 31 passed`` with ``nets_rerouted`` 5 and
``cells_added`` 0, in 22 minutes.
