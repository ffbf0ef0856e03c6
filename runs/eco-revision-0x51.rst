Metal-only change trial: revision 0x51 on both products of release 4.0
======================================================================

Release 4.0 builds two layouts from one tree, ``muskie_sync`` from
``design.json`` and ``muskie_sync_512`` from
``designs/muskie_sync_512.json``, and both read revision 0x50. We tried
the metal-only change stage once on each of them. The change moves the
revision to 0x51, with bit 0 routed through the buffer of the spare group
nearest the revision ties, as in the 0x41 trial on release 3.0. Each
product is judged against the RTL at 0x51 by a configuration of its own.
Neither trial is released.

The stage for either product
----------------------------

Until now the stage knew only the main product. A release record now
carries the design file that the release was built with (``design``).
Records without it, which are all those in ``runs/``, are read as
``design.json``. ``flow/eco_start.py`` rebuilds a start with that file as
``DESIGN`` and stops before any edit when the stage runs with another
``DESIGN``. ``make release-record`` and ``make eco-release-record`` write
the field from ``DESIGN``. In ``flow/eco.mk`` the base design file and
the release's RTL follow ``DESIGN``, the reference synthesis gets
``DESIGN`` too, and a start given with ``ECO_START`` is linked as the
build's ``start``, where the frozen check of the sign-off reads it. The
build folder, the GDS steps and the base-layer comparison take the top
from the design file.

The rebuild of release 3.0 from its unchanged record still matches
(``make release-start-check RELEASE_RECORD=runs/release_record_3.0.toml``,
8 threads as the record pins, run alone)::

  eco start: rebuilt in 152 s
  eco start: build/muskie_sync_start_check/start matches release 3.0 (e88cbc2, 8 threads)
  release-start-check: PASS, runs/release_record_3.0.toml

The new bad case ``make eco-record-design-bad`` runs the start check with
the other product's ``DESIGN``. It failed as it should both ways,
the derivative's record with the main product's ``DESIGN`` and the main
record with the derivative's::

  eco start: release 4.0-trial was built from designs/muskie_sync_512.json
  (build/record_muskie_sync_512.toml), the stage runs with DESIGN=design.json. No edit was made.

The first derivative run stopped at the design file of the change.
``flow/eco_design.py`` read the RTL paths of the release's design file
from that file's own folder, which for ``designs/muskie_sync_512.json``
is ``designs/`` (``start_source/designs/rtl/sync_cell.v, ... not
found``). Design files name their paths from the project's root, so the
stage now passes the release's tree as ``--root``. The main product's
design file came out byte for byte as before, and ``make eco-design-bad``
still fails as it should.

Change lists
------------

Both lists are those of the 0x41 trial with the group changed. The
revision ties of the derivative stand 220 um east and 76 um north of the
main product's, so another group is the nearest there.

========================= ========================= =============================
                          ``eco/revision_0x51.txt`` ``eco/revision_0x51_512.txt``
========================= ========================= =============================
revision tie-high, bit 0  (1637.76, 1137.78) um     (1857.60, 1213.38) um
spare buffer              ``spare_55_buf_4_14``     ``spare_56_buf_4_14``
buffer from the tie-high  86 um east, 42 um north   69 um east, 34 um south
bit 0's net               ``_002224_``              ``_002262_``
tie-high's idle net       ``_009787_``              ``_010793_``
tie net the buffer leaves ``spare_55_tie3``         ``spare_56_tie3``
========================= ========================= =============================

In each list the tie-high drives the new net ``eco_revision_0`` to the
buffer's input, the buffer drives bit 0's net, and the tie-low takes the
tie-high's idle net. The groups were picked from
``reports/spares.rpt`` of each placed layout. The next nearest groups are 54 on
the main product and 55 on the derivative, whose corners lie 166 and
184 um from the tie-high along x and y, against 112 and 94 um for the
groups used.

Configurations
--------------

``signoff/muskie_sync_eco40.toml`` (``muskie_sync-eco40``) includes the
main product's locked limits, block, modes and feed points, and
``signoff/muskie_sync_512_eco40.toml`` (``muskie_sync_512-eco40``) the
derivative's limits, block and feed points with the main modes, as
``signoff/muskie_sync_512.toml`` does. Both follow
``signoff/muskie_sync_eco30.toml``: ``[frozen]`` keeps placement, layers
below Metal1, pins and their order, outline and clock trees, and
TopVia1 to TopMetal2, and the goals allow at most the stage's four nets
rerouted and no added cell.

Runs
----

Each start was built in the working copy at f0730e2 with ``make gds
THREADS=4`` (about 3 minutes each), and a scratch release record of it
was written into the build folder with ``RELEASE=4.0-trial`` and
``RELEASE_THREADS=4``. The records are not committed. The main product's
trial then ran::

  make eco-signoff ECO=eco/revision_0x51.txt ECO_DEFINES="MUSKIE_REVISION=8'h51" \
      ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h51" ECO_SIGNOFF_CONFIG=signoff/muskie_sync_eco40.toml \
      RELEASE_RECORD=build/record_muskie_sync.toml ECO_START=build/muskie_sync THREADS=4

and the derivative's::

  make eco-signoff DESIGN=designs/muskie_sync_512.json ECO=eco/revision_0x51_512.txt \
      ECO_DEFINES="MUSKIE_REVISION=8'h51 MUSKIE_SLOTS_32=1" ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h51" \
      ECO_SIGNOFF_CONFIG=signoff/muskie_sync_512_eco40.toml RELEASE_RECORD=build/record_muskie_sync_512.toml \
      ECO_START=build/muskie_sync_512 THREADS=4 SIGNOFF_ARGS=--record

The defines of the change replace those of the design file in the
reference synthesis, so the derivative's must name ``MUSKIE_SLOTS_32``,
or the top ``muskie_sync_512`` is not found. The stage gave, main product
first::

  eco start: build/muskie_sync matches release 4.0-trial (f0730e2, 4 threads)
  eco route: 72693 nets held with 1212922 shapes
  eco route: 4 nets to route: _002224_ _009787_ eco_revision_0 spare_55_tie3
  eco route: 0 routing violations in the scratch session, 0 on the rerouted nets
  eco netlist: 0 routing violations, 0 opens or dead ends in the block
  check_base_layers: PASS, 10 layers below Metal1 equal, fill included (31 s)

  eco start: build/muskie_sync_512 matches release 4.0-trial (f0730e2, 4 threads, designs/muskie_sync_512.json)
  eco route: 72647 nets held with 1211783 shapes
  eco route: 4 nets to route: _002262_ _010793_ eco_revision_0 spare_56_tie3
  eco route: 0 routing violations in the scratch session, 0 on the rerouted nets
  eco netlist: 0 routing violations, 0 opens or dead ends in the block
  check_base_layers: PASS, 10 layers below Metal1 equal, fill included (27 s)

Each took 14 keep-outs away from the connected pins and spliced three
rewired nets and one new one. Route, splice and netlist took about 10 s,
and the GDS merge with both fills about 115 s.

Crossings on the main layout
----------------------------

The first sign-off of the main product passed every check but one::

  FAIL  crossings    5 of 7 items passed, 59 s
        fail qualified/*_fifo.memory*: scan_out[5] takes u_host_link.u_rx_fifo.memory with no
        select, enable or clock gate that follows from a listed synchroniser out of host_clk
        fail other/*: *, scan_out*: matches no crossing that an earlier entry has not taken

Scan chain 5 of this build ends on ``u_host_link.u_rx_fifo.memory[263]``
(``reports/scan_chains.rpt``), so the path from that flop to
``scan_out[5]`` matched the entry of the FIFO words before the entry of
the scan output, and the first entry that matches takes a crossing. The
change did not cause it. ``signoff/muskie_sync.toml --only crossings`` on
the unchanged start failed with the same two items. The derivative's
chain 5 ends on ``u_host_link.tx_word_host[23]``. In both block files
the scan output's entry now stands ahead of the FIFO words, and the
crossings check of both unchanged starts then passed (7 of 7, lock 2 of
2).

================================ ============================ ============================
main product, muskie_sync-eco40  first run                    after the entries swapped
================================ ============================ ============================
crossings                        FAIL, 5 of 7                 PASS, 7 of 7
frozen, goals                    PASS, 10 of 10 and 6 of 6    PASS, 10 of 10 and 6 of 6
record                           N/A, 17 figures written      PASS, 19 of 19
verdict                          SIGNOFF FAIL, 29 passed      SIGNOFF PASS, 31 passed
================================ ============================ ============================

The first run had ``SIGNOFF_ARGS=--record``, so the rows of
``muskie_sync-eco40`` in ``runs/signoff.csv`` come from it. Its figures
equal those of the passing run, whose record check compared them. Two runs in between were
killed by the kernel's out-of-memory handler while other sign-offs filled
the machine. The passing run was ``make eco-signoff-only`` with the same
variables, on the stage's output of the last of them.

Sign-off
--------

The passing runs are ``eco-51`` and ``eco-51-512`` in the run table,
and the first main run is ``eco-51a``::

  SIGNOFF PASS muskie_sync-eco40: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS muskie_sync_512-eco40: 30 passed; not applicable: rebuilt, levels, faults, record

======================== ================== ==================
figure                   muskie_sync-eco40  muskie_sync_512-eco40
======================== ================== ==================
nets_rerouted (goal 4)   3                  3
cells_added (goal 0)     0                  0
frozen                   10 of 10           10 of 10
setup slack, slow        +0.376 ns          +0.252 ns
hold slack, fast         +0.039 ns          +0.057 ns
power, typical           26.278 mW          25.811 mW
synthesized cells        58,761             58,621
die                      3,390,961 um2      3,390,961 um2
sign-off time, 4 threads 28.5 min           28.6 min
======================== ================== ==================

The new net is not in the start's DEF, so three of the four routed nets
count as rerouted, as in the 0x41 trial. The benches ran with
``EXPECTED_REVISION`` 0x51 against the netlist and the RTL at 0x51
(bench 16 of 16, rtl 7 of 7 on each product), so the new revision is read
at the port. Setup and hold are the figures that ``floorplan-512.rst``
(Last run) gives for the working RTL of release 4.0 on each product.

Not run
-------

The starts were built at 4 threads and are not the release builds of
4.0, which are not made yet, and their records were not rebuilt with
``make release-start-check``. ``make eco-checks-bad`` was not run on
these builds, apart from ``eco-design-bad`` and the new
``eco-record-design-bad``. The project's own checks, the decks, the
strict antenna deck and the views were not run on either changed layout,
and the derivative's sign-off was not repeated to compare its recorded
figures. The crossings fix was checked with the crossings check alone on
both unchanged starts and by the whole sign-off of the main trial. The
whole sign-off of either product itself was not run.

On the release layouts
----------------------

The trial was repeated on both layouts of release 4.0 (3c2b4cb, 8
threads), with the same change lists and configurations and the committed
release records as the start's record. The main product's start was the
rebuild of ``make release-start-check RELEASE_RECORD=runs/release_record_4.0.toml``
(``build/muskie_sync_start_check/start``), the derivative's its release
build in the working copy; both matched their records' digests before any
edit. The stage and the sign-off ran at 4 threads in the working copy at
330eeaa, with ``SIGNOFF_ARGS=--record``::

  make eco-signoff ECO=eco/revision_0x51.txt ECO_DEFINES="MUSKIE_REVISION=8'h51" \
      ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h51" ECO_SIGNOFF_CONFIG=signoff/muskie_sync_eco40.toml \
      RELEASE_RECORD=runs/release_record_4.0.toml ECO_START=build/muskie_sync_start_check/start \
      THREADS=4 SIGNOFF_ARGS=--record

  make eco-signoff DESIGN=designs/muskie_sync_512.json ECO=eco/revision_0x51_512.txt \
      ECO_DEFINES="MUSKIE_REVISION=8'h51 MUSKIE_SLOTS_32=1" ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h51" \
      ECO_SIGNOFF_CONFIG=signoff/muskie_sync_512_eco40.toml RELEASE_RECORD=runs/release_record_4.0_512.toml \
      ECO_START=build/muskie_sync_512 THREADS=4 SIGNOFF_ARGS=--record

The lists name cells and pins, which the release layouts share with the
f0730e2 builds; the synthesized nets have other numbers there. The stage
gave, main product first::

  eco start: build/muskie_sync_start_check/start matches release 4.0 (3c2b4cb, 8 threads)
  eco route: 73466 nets held with 1202026 shapes
  eco route: 4 nets to route: _002603_ _011093_ eco_revision_0 spare_55_tie3
  eco netlist: 0 routing violations, 0 opens or dead ends in the block
  check_base_layers: PASS, 10 layers below Metal1 equal, fill included (34 s)

  eco start: build/muskie_sync_512 matches release 4.0 (3c2b4cb, 8 threads, designs/muskie_sync_512.json)
  eco route: 73339 nets held with 1199621 shapes
  eco route: 4 nets to route: _002180_ _010185_ eco_revision_0 spare_56_tie3
  eco route: 0 routing violations in the scratch session, 0 on the rerouted nets
  eco netlist: 0 routing violations, 0 opens or dead ends in the block
  check_base_layers: PASS, 10 layers below Metal1 equal, fill included (42 s)

and the sign-offs (runs ``eco-51r`` and ``eco-51r-512``)::

  SIGNOFF PASS muskie_sync-eco40: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS muskie_sync_512-eco40: 30 passed; not applicable: rebuilt, levels, faults, record

======================== ================== =====================
figure                   muskie_sync-eco40  muskie_sync_512-eco40
======================== ================== =====================
nets_rerouted (goal 4)   3                  3
cells_added (goal 0)     0                  0
frozen, goals            10 of 10, 6 of 6   10 of 10, 6 of 6
bench, rtl               16 of 16, 7 of 7   16 of 16, 7 of 7
setup slack, slow        +0.103 ns          +0.225 ns
hold slack, fast         +0.012 ns          +0.066 ns
power, typical           26.008 mW          26.883 mW
synthesized cells        58,743             58,791
whole make, 4 threads    2,341 s            2,490 s
======================== ================== =====================

Setup and hold are those of the release layouts within 0.1 ps. The rows of ``muskie_sync-eco40`` and
``muskie_sync_512-eco40`` in ``runs/signoff.csv`` now come from these
runs. The project's own checks, the decks, the strict antenna deck and the
views were not run on either changed layout, and neither is released.
