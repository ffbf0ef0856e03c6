Integration notes
=================

``muskie_sync`` is a hard block with its supply pins on TopMetal1. The chip
owns TopMetal2 and everything above the block's straps. These notes give
what the chip needs to place, clock, supply and time the block.

Pins by edge
------------

============ ===============================================================
edge         pins
============ ===============================================================
west         chan_data, chan_tag, chan_valid, chan_ready, at mid-height of
             the history stack
east         dm_data, dm_valid, dm_ready
north, west  host_rx_*, host_tx_*, host_clk, host_rst_n
north, east  core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out
============ ===============================================================

Signal pins are on Metal3 (east and west edges) and Metal4 (north edge).
The placement script gives the exact positions.

Clocks and modes
----------------

============ ============ ============ =====================================
clock        func         shift        notes
============ ============ ============ =====================================
core_clk     8.695 ns     40 ns        all but the host side of the link
host_clk     20 ns        40 ns        asynchronous to core_clk in func
============ ============ ============ =====================================

In scan shift both clock ports must be driven from one tester clock, and
the two ports may differ in phase by at most 1 ns. The shift constraints
give every path between the domains 1 ns of extra hold uncertainty for it.
The only scan path between the domains is the link from the last core flop
to the first host flop of the host chain. The functional crossings (FIFO
words, Gray pointers into their synchronizers, status levels) are timed in
shift as well, because a scan flop keeps its setup and hold checks at the
functional data pin (D) while ``scan_en`` selects the scan data pin. Shift
does not use those paths, but the layout repairs their hold like any other,
and about 2,000 of the block's hold buffers sit on them (shift hold record
in ``runs/``). An exception that takes them off would save that area, and it
is left for a later release with its own reason and run.

``test_mode`` and ``scan_en`` are static: both 0 in operation, both 1 in
shift. ``test_mode`` routes the raw reset ports to every reset pin.

The clock trees are built inside the block, with every net at fanout 8
or less. The host tree starts with a chain of buffers at the ``host_clk``
port that brings it to the latency of the core tree, because both ports
are driven from one tester clock in shift. The mean arrival at the
registers is from the sign-off timing on extracted parasitics:

============ ============== ============== ====================
clock        mean, slow     mean, fast     sinks
============ ============== ============== ====================
core_clk     1.95 ns        0.87 ns        12,459 registers
host_clk     2.11 ns        0.91 ns        354 registers
============ ============== ============== ====================

The core tree's registers lie within 0.14 ns of each other at the slow
corner on placement estimates, and the sign-off measures 0.21 ns of
clock skew over all paths.

The RAM clock pins are not part of the register tree. They hang on their
own chains of inverters from a buffer at the ``core_clk`` port, so every
RAM is clocked at least 0.9 ns (slow) and 0.38 ns (fast) before the
registers that drive its inputs. A chip that builds its own clock to the
ports sees only their loads.

Port budgets
------------

The block is timed with these external delays, counted from the mean clock
arrival at the registers:

============ ============== =============== =====================================
ports        input          output          note
============ ============== =============== =====================================
chan_*       5.65 ns        5.65 ns         channelizer, core_clk (65%)
dm_*         3.9 ns         3.9 ns          demapper, core_clk
host_*       8 ns           8 ns            host link, host_clk
every port   16 ns          16 ns           shift, 40% of 40 ns
============ ============== =============== =====================================

Every input is modelled as driven by ``sg13g2_buf_2``, and every output
drives 20 fF.

Power
-----

The supply pins are the vertical TopMetal1 straps (VDD and VSS). Static IR
drop was analysed with sources where the chip's TopMetal2 straps cross
them. We assume horizontal TopMetal2 straps every 150 um for each rail,
with the VDD and VSS straps 75 um apart (361 VDD and 363 VSS feed points).
The block's share of the drop is at most 3% per rail; the chip's own grid
above the block must be counted on top.

The points are generated from the power grid by ``make power-sources``
into ``signoff/muskie_sync.power.toml``, which the sign-off configuration
includes. The assumed chip grid is set at the head of
``scripts/power_sources.tcl``. Any change to the straps or to that grid
needs the file generated again, and ``make check-power-sources`` fails
until it is.

============================== ==========================================
figure                         sign-off, functional workload
============================== ==========================================
power at typical corner        53.3 mW (13.6 mW of it in the clock trees)
static IR drop, worst rail     0.76 mV, 0.063% of 1.2 V
============================== ==========================================

Cell list
---------

The block uses only the approved cells. Removed from the installed library
by don't-use: ``sg13g2_and4_*``, ``sg13g2_or4_*``, ``sg13g2_nand4_*``,
``sg13g2_nor4_*``, ``sg13g2_mux4_*``, ``sg13g2_buf_1``, ``sg13g2_inv_1``,
``sg13g2_dlygate4sd*``, ``sg13g2_ebufn_*``, ``sg13g2_einvn_*``,
``sg13g2_dlh*`` and ``sg13g2_dll*``. The clock gates ``sg13g2_lgcp_1`` and
``sg13g2_slgcp_1`` stay. Hold is fixed with ``sg13g2_buf_2`` and larger.

Views
-----

The block is handed over as these files. ``make views`` writes all but
the GDS into ``views/`` of the build folder from the routed database
(``9_route.odb``), in about a minute.

============================== ===============================================
file                           contents
============================== ===============================================
``final.gds``                  layout, in the build folder itself
``muskie_sync.lef``            abstract: outline, pins, obstructions
``muskie_sync_CORNER.lib``     timing model of the functional mode
``muskie_sync_CORNER.spef``    parasitics of every routed net
``muskie_sync.v``              routed netlist (``final.v``, without fill)
``muskie_sync_func.sdc``       functional constraints, as signed off
``muskie_sync_shift.sdc``      scan shift constraints, as signed off
============================== ===============================================

============================== ================ ================= ===========
corner                         cell library     RAM library       capacitance
============================== ================ ================= ===========
``slow_1p08V_125C``            slow_1p08V_125C  slow_1p08V_125C   x 1.12
``typ_1p20V_25C``              typ_1p20V_25C    typ_1p20V_25C     x 1.00
``fast_1p32V_m40C``            fast_1p32V_m40C  fast_1p32V_m55C   x 0.88
============================== ================ ================= ===========

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``,
so Metal1 to TopMetal1 are obstructed over the whole block. VDD and VSS
are pins made of their TopMetal1 straps, and the chip joins them from
TopMetal2 with vias alone. The signal pins keep their antenna figures.

The platform has one set of extraction rules, at nominal. Each SPEF is
extracted with it, and the capacitance is scaled for the corner by the
header's ``*C_UNIT`` (1.12 pF at slow, 0.88 pF at fast), because those are
the RC corners of the sign-off timing. Resistance is not scaled. The 160
nets with a single pin carry no wire and are not in the SPEF.

Each Liberty model is written in a session of its own with only that
corner's libraries loaded, on that corner's SPEF. With several corners in
one session the fast model would get the slow corner's clock-to-output,
which hides hold misses at the chip. The models are timed with the
functional constraints minus the ``set_driving_cell`` lines, because the
model would count the clock ports' driver into every arc. The chip must
therefore time its own drivers into the ports. Note what the functional
mode leaves in the model:

* ``scan_en`` and ``test_mode`` have no arcs, since they are held at 0.
* ``core_rst_n`` and ``host_rst_n`` have a setup arc to their clock (the
  one-period bound on their spread) and no hold arc.
* ``scan_out`` has clock-to-output arcs although it is a false path in
  func, because ``write_timing_model`` leaves out exceptions with ``-to``.
  The model is tighter there than the sign-off.

Scan shift has no model. The chip times it on the netlist, the SPEF and
the shift constraints.

``make view-checks`` reads every view back. ``make view-checks-bad`` runs
each check on a broken view from ``tests/cases/`` (``view_bad.lef``,
``view_bad.lib``, ``view_bad.spef``), and each must fail.

============== ========================================== ======================
check          compares                                   result on the block
============== ========================================== ======================
``view-lef``   outline against the die; every DEF pin     2,486.40 x 1,666.98
               present, on the same edge and layer;       um; 168 signal pins
               VDD and VSS with every TopMetal1 strap of  (30 west, 88 north,
               the DEF; obstructions on Metal1 to         50 east); 37 VDD and
               Metal5; nothing on TopMetal2               33 VSS straps
``view-lib``   every input other than the clocks and the  164 ports in each of
               static pins has setup and hold arcs from   the three models
               its clock of ``interface.rst`` (resets
               setup only), every output a clock-to-
               output arc; that arc of ``dm_valid``
               shorter at each faster corner              2.29, 1.43, 0.95 ns
``view-spef``  design name, capacitance unit, one net     74,690 nets at each
               for each routed net of the DEF, none       corner
               without capacitance
============== ========================================== ======================

Not checked: the models' delays against flat timing of the netlist with
the SPEF, the abstract's antenna figures, and the abstract against the
GDS.
