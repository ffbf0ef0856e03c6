Integration notes
=================

``muskie_sync`` and its derivative ``muskie_sync_512`` are hard blocks with their supply pins on TopMetal1. The chip
owns TopMetal2 and everything above the block's straps. These notes give
what the chip needs to place, clock, supply and time the block.

Release 4.1 has two products from one tree, both at revision 0x60.
``muskie_sync`` is the main product on release 3.0's floorplan at 140 MHz,
with release 3.1's function in plain RTL (the ratio floor, and
``thr_coarse`` 192, ``thr_timing`` 20, ``thr_freq`` 20 and
``energy_floor`` 90 after a core reset), the ageing pass of 2 cycles an
entry and acquired reports that wait for room in the tx FIFO, as in
release 4.0. ``muskie_sync_512`` is its derivative with a slot map of 512
entries, for 32 slots a frame, on the same outline, pins and power grid,
so that a chip with room for one takes the other. Release 4.1 mends faults
of release 4.0 in the RTL (release notes, Release 4.1) and is laid out
again from synthesis; the outline, pins, clocks, supply and port budgets
are unchanged. They are release 3.0's for both products unless a section
says otherwise, and the figures of release 4.1 are in the release notes
(Release 4.1).

The derivative differs from the main product in these points. The
function rows are given in the interface specification; the power, IR
drop and utilization rows are the sign-off's figures on each product's
release build (typical power from run ``rel-44``, the slow and fast
corners from ``make power-corners`` on the same layouts,
``runs/release-4.1.rst``):

==================== ============================== ================================
item                 muskie_sync                    muskie_sync_512
==================== ============================== ================================
slot map             256 entries in the 256x64 RAM  512 entries in the 512x64 RAM
slot, frame          T[slot_shift+3:slot_shift],    T[slot_shift+4:slot_shift],
                     16 * 2^slot_shift samples      32 * 2^slot_shift samples
seed index           [7:0], bit 8 set is a bad      [8:0]
                     field
acquired report      3 words                        4 words, the whole slot in w4
evicted report       w2 [31:12] zero                the whole slot in w2 [16:12]
status word 1 [24]   0                              1
host_rx_tready after 256-cycle sweep                512-cycle sweep, about 91 host
a core reset                                        cycles later
top and GDS cell     muskie_sync                    muskie_sync_512
power, typical, slow 26.44, 21.76, 32.30 mW         26.35, 21.69, 32.18 mW
and fast
static IR drop,      0.887 mV (VSS)                 0.759 mV (VDD)
worst rail
utilization          71.8%                          73.2%
views (make views)   ``muskie_sync.*`` in           ``muskie_sync_512.*`` in
                     ``build/muskie_sync/views``    ``build/muskie_sync_512/views``,
                                                    its LEF abstract the same
                                                    outline, pins, layers and
                                                    positions (make lef-compare)
==================== ============================== ================================

A host that serves both reads status word 1 first. Both products put a
report whole into the tx FIFO or drop it and count it. From release 4.0
an acquired report may wait up to 64 core cycles for room, so a host that
reads at full rate loses none, while one that holds ``host_tx_tready`` low
still sees reports dropped and counted.

Outline and pins
----------------

From release 2.0 the block stands on a compact outline: a die of
2,248.32 x 1,508.22 um (3,390,960 um2) with its origin at 0,0, and a core
of 2,228.16 x 1,485.54 um inside margins of 10.08 um (east and west) and
11.34 um (north and south). Releases 1.0 to 1.2 had a die of
2,486.40 x 1,666.98 um. The long edges are north and south. The history
banks and the FFT pair stand on the west edge, the slot map on the north
edge and the output queue on the south edge near the east corner.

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
Along each edge the pins keep the order of release 1.2, so that a chip
route to the block's edges keeps its crossings; only the positions along
the edges moved with the outline. The positions on the release build
(``make pin-table``, from its final DEF; each bus gives the range of its
bits) are:

===== ============== ==== ====== ==================
edge  port           pins layer  position (um)
===== ============== ==== ====== ==================
east  dm_data        48   Metal3 172.20 to 211.68
east  dm_valid       1    Metal3 212.52
east  dm_ready       1    Metal3 213.36
north host_tx_tvalid 1    Metal4 816.96
north host_tx_tready 1    Metal4 817.92
north host_tx_tlast  1    Metal4 818.88
north host_tx_tdata  32   Metal4 819.84 to 849.60
north host_rx_tvalid 1    Metal4 850.56
north host_rx_tready 1    Metal4 851.52
north host_rx_tlast  1    Metal4 852.48
north host_rx_tdata  32   Metal4 853.44 to 883.20
north host_rst_n     1    Metal4 884.16
north host_clk       1    Metal4 885.12
north core_rst_n     1    Metal4 1815.36
north test_mode      1    Metal4 1816.32
north core_clk       1    Metal4 1817.28
north scan_en        1    Metal4 1818.24
north scan_out       6    Metal4 1819.20 to 1824.00
north scan_in        6    Metal4 1824.96 to 1829.76
west  chan_data      24   Metal3 941.64 to 966.00
west  chan_ready     1    Metal3 948.36
west  chan_tag       4    Metal3 950.04 to 953.40
west  chan_valid     1    Metal3 954.24
===== ============== ==== ====== ==================

The exact positions and shapes are those of the LEF abstract in the views.

Clocks and modes
----------------

============ ============ ============ =====================================
clock        func         shift        notes
============ ============ ============ =====================================
core_clk     7.142 ns     40 ns        all but the host side of the link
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
in ``runs/``). They are also what a scan capture across the domains needs,
so they stay (Scan, capture).

``test_mode`` and ``scan_en`` are static: both 0 in operation, both 1 in
shift. ``test_mode`` routes the raw reset ports to every reset pin.

The clock trees are built inside the block, with every net at fanout 8
or less. The host tree starts with a chain of buffers at the ``host_clk``
port that brings it to the latency of the core tree, because both ports
are driven from one tester clock in shift. A chip that balances its own
tree against the block should take the mean arrival at the block's
registers, from the sign-off timing on extracted parasitics (run
record-30 of the README, whose layout is release 3.0's):

============ ============ ============ ============
clock        slow         typical      fast
============ ============ ============ ============
core_clk     1.95 ns      1.25 ns      0.85 ns
host_clk     2.02 ns      1.27 ns      0.87 ns
============ ============ ============ ============

The trees reach 13,996 registers, the 65 spare flops among them
(release 2.0: 2.04, 1.30 and 0.87 ns on ``core_clk``, 13,194 registers).
The sign-off measures 0.20 ns of clock skew over all paths and 0.08 ns
between the registers at the ports.

Release 3.0 has 253 clock gates (``sg13g2_slgcp_1``) inside the block:
the 248 of release 2.0 (240 of release 1.2, which clock 11,396 of its
13,129 function registers, and eight on the output queue) and five for
registers added for 140 MHz in the coarse detector and the peak search. The trees are built
through the gates, so the arrivals above are those at the registers behind
them. Every gate passes the clock while ``scan_en`` is high, so scan
shift sees the whole tree. The port registers, the synchronizers and the
spare flops are not behind a gate. A gate's clock pin sees the clock 0.5
to 1.0 ns (slow) before its registers, and its enable is timed to that
earlier edge inside the block; nothing of it reaches the ports.

The RAM clock pins are not part of the register tree. They hang on their
own chains of inverters from a buffer at the ``core_clk`` port, so every
RAM is clocked at least 0.87 ns (slow) and 0.31 ns (fast) before the
earliest register (the clock tree stage's report on the release build;
release 2.0: 0.95 and 0.30 ns). Against its own read registers each
history RAM's read clock leads by 0.94 to 1.15 ns at the slow corner,
which the 2P read at 7.142 ns needs (plan, Budgets). A chip that builds its own clock to the
ports sees only their loads.

Port budgets
------------

The block is timed with these external delays, counted from the mean clock
arrival at the registers:

============ ============== =============== =====================================
ports        input          output          note
============ ============== =============== =====================================
chan_*       5.65 ns        5.65 ns         channelizer, core_clk (79%)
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
with the VDD and VSS straps 75 um apart (298 VDD and 270 VSS feed points
on the compact outline; 361 and 363 on the outline of releases 1.0 to 1.2),
each point held at the full supply.

Of the 3% drop that the requirements allow on each rail, the block takes
0.25% of the 1.2 V supply (3 mV) from these points down to its cells. The
chip keeps the other 2.75% (33 mV per rail) for its grid from the pads
down to the points. ``make ir-share`` fails when a sign-off run exceeds
the block's share on either rail. Release 3.0 reads 0.718 mV on VDD and
0.763 mV on VSS (release-30), 25% of the share, at two clock buffers of
the capture column at the west edge. Release 2.0 read 1.258 mV on VDD and
0.802 mV on VSS (release-20), 42% of the share. Its worst point was a
core clock tree buffer of 50 uW east of the west RAM stack, at x 771.6,
y 1057.9 um, on a short piece of the VDD rail (x 765.9 to 851.7 um)
that one stack of vias within 80 um feeds (run record "Static IR
drop", release 2.0; the maps are ``runs/floorplan-2.0/release_ir_VDD.png``
and ``release_ir_VSS.png``). Release 1.2 read 1.205 mV on VSS and
0.771 mV on VDD (release-12), and release 1.1 0.765 mV at more than twice
the power. That rise came from one cell: the RAM clock's root buffer,
below the ``core_clk`` pin, sat at the end of the top rows' VSS rail east
of the slot map, which is fed from one side only.

The points are generated from the power grid by ``make power-sources``
into ``signoff/muskie_sync.power.toml``, which the sign-off configuration
includes. The assumed chip grid is set at the head of
``scripts/power_sources.tcl``. Any change to the straps or to that grid
needs the file generated again, and ``make check-power-sources`` fails
until it is.

Power of the functional workload (16 bursts in one slot, 1.6 ms), from the
sign-off's power analysis at each corner:

============================== ============ ============ ============
figure                         slow         typical      fast
============================== ============ ============ ============
total power                    21.8 mW      26.6 mW      32.5 mW
clock trees and gates          7.9 mW       9.8 mW       12.0 mW
leakage                        0.10 mW      0.02 mW      0.05 mW
============================== ============ ============ ============

The typical figures are from the sign-off run record-30, the slow and
fast ones from ``make power-corners`` on the release-30 build, with the
workload run at the core period of 7.142 ns. The workload keeps the
samples 11.5 cycles apart where the air interface at 140 MHz gives one
every 14, so for the air interface the figures are an upper bound. Release
2.0 drew 17.2, 20.9 and 25.6 mW at 115 MHz, release 1.2 19.0, 23.1 and
28.2 mW, and release 1.1 44.7, 55.1 and 67.3 mW. The activity comes from a simulation without cell
delays, so glitch power is not in them. Most registers sit behind clock
gates, so the figures follow the workload's activity more closely than
release 1.1's did. A workload that keeps more units busy draws more than
this run; with every gate open the block would draw about what release
1.1 drew, which was not measured.

Fill
----

The GDS carries floating fill in the block's top cell, on the kit's fill
datatype (22) of Activ, Metal1 to Metal5 and TopMetal1, so that the kit's
density rules pass for the block alone. ``flow/fill.py`` adds it after the
GDS merge. It keeps 0.6 um from every drawn shape and pin of the same metal
(3 um on TopMetal1), 1.1 um from every cell and RAM outline for Activ,
1 um from the die edge, and stays out of the RAM outlines on Metal1 to
Metal4. Pieces are cut by a grid (5 um pitch with 1 um gaps on the metals,
10 um and 3 um on TopMetal1) and pieces under the minimum width are
dropped. There is no fill on GatPoly and none on TopMetal2, which is the
chip's. The chip must bring TopMetal2 to its density limit (25% at least)
over the block with its own grid and fill. The densities below are those
of the release 3.0 GDS (``make layer-density`` on the build of run
release-30: drawing and fill merged over the die) and of release 2.0,
beside the kit's global limits; the deck run decks-30 gives the verdict of
the kit's density rules.

================ ============ ============ ============ ============
layer            release 3.0  release 2.0  minimum      maximum
================ ============ ============ ============ ============
Activ            38.0%        37.7%        35%          55%
GatPoly          20.6%        21.0%        15%
Metal1           41.5%        41.5%        35%          60%
Metal2           35.3%        36.3%        35%          60%
Metal3           38.2%        39.2%        35%          60%
Metal4           43.8%        44.0%        35%          60%
Metal5           49.2%        48.2%        35%          60%
TopMetal1        39.2%        39.2%        25%          70%
TopMetal2        0%           0%           25%          70%
================ ============ ============ ============ ============

The extraction of the sign-off reads the DEF, which holds no fill, so the
signed-off timing leaves the fill's capacitance out. ``make fill-margin``
bounds it: it times the routed netlist on the sign-off's own SPEF with
every capacitance raised by 15%, more than floating fill at these
keep-outs adds. Worst slacks in ns (release-30, at 7.142 ns):

============ ================= =========== =========== =========== ===========
mode         corner            setup       setup       hold        hold
                               extracted   x 1.15      extracted   x 1.15
============ ================= =========== =========== =========== ===========
func         slow_1p08V_125C   0.183       0.051       0.170       0.144
shift        slow_1p08V_125C   15.956      15.633      0.170       0.144
func         fast_1p32V_m40C   0.819       0.820       0.063       0.055
shift        fast_1p32V_m40C   20.520      20.418      0.063       0.055
============ ================= =========== =========== =========== ===========

At 140 MHz the fill's bound leaves 51 ps of setup at the slow corner, on
the chan_* inputs, against 0.949 ns at 115 MHz in release 2.0.

A chip that extracts the filled GDS sees the fill directly. The views'
SPEF, like the sign-off's, has no fill.

Scan
----

The block has six scan chains on ``scan_in[5:0]`` and ``scan_out[5:0]``,
stitched by location over the whole block. Chains 0 to 2 hold 2,202 flops
and chains 3 to 5 2,201 each (13,209 in all, the 80 spare flops among
them). Every chain is clocked by
``core_clk`` except the end of chain 5, which holds the 357 ``host_clk``
flops, so chain 5 crosses from ``core_clk`` to ``host_clk`` once and
``scan_out[5]`` is launched by ``host_clk``. In shift both clock ports
take the tester clock, ``scan_en`` and ``test_mode`` are held at 1, and
both resets are held inactive. ``test_mode`` takes the raw reset ports to
every reset pin, past the reset synchronizers, and ``scan_en`` opens the
clock gates of the coarse detector. In operation ``scan_en`` and ``test_mode`` are held at 0.
From release 4.0 each ``scan_out`` bit leaves through an AND with
``test_mode`` placed beside the last flop of its chain, so in operation
the six outputs stay at 0, as in the RTL, instead of following that flop.

*Capture.* In a capture cycle ``scan_en`` is 0, ``test_mode`` stays 1,
both resets stay inactive, and the tester pulses both clock ports. The two
modes' timing covers capture as follows:

=============================== ==============================================
capture path                    covered by
=============================== ==============================================
core_clk to core_clk            func: setup at 7.142 ns, hold on the same tree
host_clk to host_clk            func: setup at 20 ns, hold on the same tree
core_clk to host_clk and back   shift: setup at 40 ns and hold with 1 ns of
                                skew between the clock ports, at the scan
                                flops' D pins
ports to registers              func and shift port budgets, on each clock
=============================== ==============================================

Capture across the domains is therefore safe when both clock ports are
pulsed together from one tester clock, at 40 ns or more, and reach the
block within 1 ns of each other. Func leaves the crossings asynchronous
(a one-period bound and no hold check), so only the shift timing covers
them. A capture with a shorter period between the launch and the capture
edge across the domains (at-speed, launch-on-capture) is not covered. An
exception that took the crossings off the shift timing would remove about
2,000 hold buffers but leave this capture untimed, so any such exception
waits until the chip's test plan settles whether capture pulses both
domains together.

The RAMs' test and BIST ports are tied inactive in their wrappers, so the
eight RAMs and the logic that only feeds their inputs are not tested by
the block's scan. Memory test is the chip's task.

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

The block is handed over as these files. ``make views`` writes them into
``views/`` of the build folder from a database read from the routed DEF
(``views_route.odb``) and the GDS, in about a minute and a half at 4
threads.

================================== ===========================================
file                               contents
================================== ===========================================
``muskie_sync.gds``                layout (``final.gds``)
``muskie_sync.lef``                abstract: outline, pins, obstructions
``muskie_sync.v``                  routed netlist (``final.v``, without fill)
``muskie_sync_CORNER.spef``        parasitics of every routed net
``muskie_sync_CORNER.lib``         timing model of the functional mode
``muskie_sync_shift_CORNER.lib``   timing model of scan shift
``muskie_sync_func_CORNER.sdc``    functional constraints, port delays as
                                   numbers
``muskie_sync_shift_CORNER.sdc``   scan shift constraints, port delays as
                                   numbers
================================== ===========================================

============================== ================ ================= ===========
corner                         cell library     RAM library       capacitance
============================== ================ ================= ===========
``slow_1p08V_125C``            slow_1p08V_125C  slow_1p08V_125C   x 1.12
``typ_1p20V_25C``              typ_1p20V_25C    typ_1p20V_25C     x 1.00
``fast_1p32V_m40C``            fast_1p32V_m40C  fast_1p32V_m55C   x 0.88
============================== ================ ================= ===========

The figures in this section come from the release 3.0 build: ``make
views`` and ``make view-checks`` at 4 threads on the clean build of
e88cbc2 (run views-30, on the release-30 build). Release 2.0's views
(views-20r) gave the same kind of figures at 115 MHz.

Release 3.1's views (``make views CHANGED_LAYOUT=build/muskie_sync_r31``,
run views-31 on the release-31 build) passed the same checks, and every
file differs from release 3.0's. The GDS, the netlist, the SPEF and the
timing models carry the change. The LEF abstract holds the same lines in
another order (supply pins first). The hand-off SDCs give core_clk a mean
arrival at the registers of 2.0604 ns late and 1.8642 ns early at slow,
about 65 ps later than the table under Constraints, with the clock trees
unchanged. The views are now read from a database made from the DEF, and
on release 3.0's own layout such a database already gives 2.0599 and
1.8637 ns. Its extraction gives the clock nets the
resistance that the sign-off's extraction gives them (within about 1 ohm
on the nets compared), while the flow's routed database, from which
release 3.0's views were written, gives them a third to three quarters
less (run record of release 3.1). Release 3.1's SDCs and models therefore
agree with the sign-off, and release 3.0's place the clock arrival about
65 ps early at slow. A chip that takes release 3.1 should time the block
with release 3.1's SDCs and models together.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS holds one top cell, ``muskie_sync``, whose bounding box is the die
of the compact outline, 2,248.32 x 1,508.22 um with its origin at 0,0. It
holds the kit's front-end layers, Metal1 to Metal5 with their pin, text
and resistor marks, Via1 to TopVia1, TopMetal1 and the boundary, the
fill on datatype 22 of Activ, Metal1 to Metal5 and TopMetal1 (see Fill),
and nothing on TopMetal2. The check allows fill on GatPoly and TopMetal2
as well but does not ask for it.

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``,
so Metal1 to TopMetal1 are obstructed over the whole block. Its ``SIZE``
is the die. VDD and VSS are pins made of their TopMetal1 straps,
and the chip joins them from TopMetal2 with vias alone. The signal pins
carry the antenna figures of their nets, as below.

Antenna figures
~~~~~~~~~~~~~~~

The router writes the antenna figures of each signal pin with the
abstract, from the routed wire of the pin's net inside the block:
``ANTENNAGATEAREA`` on inputs (the gate area on the pin's net),
``ANTENNADIFFAREA`` on outputs and on every input with a port diode (the
driver's drain and the diode), and the partial metal areas and cumulative
ratios per layer. The chip's router checks a net that crosses the edge as
one net, so it adds its own metal to the block's and starts from the
block's ratio.

Every input except the two clocks has an ``sg13g2_antennanp`` diode on its
net, fixed in the row nearest its pin (at most 17.9 um from it) before
global routing. The abstract shows it as ``ANTENNADIFFAREA 2.0154`` on the
pin. The kit's antenna deck takes a net with more than 0.16 um² of
diffusion as protected and then allows a cumulative ratio of 20,000 for
metal and 500 for cuts, where an unprotected net gets 200 and 20. The
chip's wire to such a pin is therefore limited by its own routing rather
than by the block. The clock ports have no diode, because a diode there
would load the tree roots and change the clock pins of the models. Their
gates (two ``sg13g2_buf_16`` on ``core_clk``, an ``sg13g2_buf_4`` on
``host_clk``) and their short wires inside the block leave the chip room
on their own.

The deck adds up the metal of each layer from Metal1 up, on the part of
the net that reaches the gate when that layer is made. So we count the
chip's metal on the pin at every layer at which the pin reaches a gate,
against the highest cumulative ratio of the block's gates and the least
gate area that the pin reaches there. The allowance below holds on whichever
layer the chip's wire runs. The chip's driver is not taken as a diode,
because it may join the net only through the chip's top metal. ``make
port-antenna`` prints the figures of every input from the routed DEF and
fails when an input other than the clocks has no diode, or when the block
takes more than half of the kit's limit on a port.

=================== ===== =========== ======================
port                diode block ratio chip metal allowed, um²
=================== ===== =========== ======================
``chan_data[23:0]`` yes   42.2        4,255
``chan_tag[3:0]``   yes   83.2        4,246
``chan_valid``      yes   26.7        4,258
``dm_ready``        yes   245.9       4,212
``host_rx_tdata``   yes   71.4        4,249
``host_rx_tlast``   yes   87.0        4,245
``host_rx_tvalid``  yes   36.7        4,256
``host_tx_tready``  yes   16.4        4,260
``core_rst_n``      yes   23.0        4,259
``host_rst_n``      yes   3.3         14,506
``scan_en``         yes   19.0        4,260
``test_mode``       yes   43.4        4,255
``scan_in[5:0]``    yes   72.1        4,249
``core_clk``        no    9.3         553
``host_clk``        no    13.6        59
=================== ===== =========== ======================

The table is the output of ``make port-antenna`` within ``make signoff``
(``build/own-checks/port_antenna_final.log``) on run repeat-20, a clean
build of release 2.0 whose layout digests equal the release record's. On
release 3.0 (release-30) the same check passed with 75 of 77 inputs on a
diode and the least chip metal 58.6 um² on ``host_clk``; the table was not
written out again for it.

For a bus the table gives the highest ratio and the least allowance of its
bits. Cuts leave at least 106 um² on a protected pin (about 130
``TopVia2`` cuts) and 6.2 um² on ``host_clk``. The chip's router reads the
diode from the abstract with the kit's LEF rule, which allows about
40,000 at 2.0154 um² of diffusion, so the deck's 20,000 is the limit that
binds.

On an output the 0.7068 um² of drain diffusion of the driving
``sg13g2_buf_2`` is a diode in the kit's rules, so the outputs need
nothing from the chip. Release 1.2 had no port diodes: ``dm_ready`` used
195.7 of the limit of 200 there and left the chip under 1 um² of metal.

Parasitics
~~~~~~~~~~

The platform has one set of extraction rules, at nominal. Each SPEF is
extracted with it, and the capacitance is scaled for the corner by the
header's ``*C_UNIT`` (1.12 pF at slow, 0.88 pF at fast), because those are
the RC corners of the sign-off timing. Resistance is not scaled. Of the
DEF's 72,854 nets, the 168 that carry no wire (a single pin) are not in
the SPEF.

Constraints
~~~~~~~~~~~

The constraints of ``constraints/`` count every port budget from the mean
clock arrival at the registers. They get that arrival from an SDC script
of the sign-off installation, which a chip team does not have, so they
are not part of the views. ``flow/views_sdc.tcl`` writes a copy of each
mode for each corner in which the port delays are plain numbers. It times
the routed block on the corner's SPEF with the sign-off constraints, takes
the mean of the clock arrival over every register of each clock, late and
early, and adds it to the budget. A ``-max`` delay counts from the late
arrival and a ``-min`` delay from the early one, for inputs and outputs
alike, which is how the sign-off's timer applies that script. An output
delay is the budget less the arrival. The copies also set the clocks
propagated, as that script does. Clocks, uncertainties, derates, case
analysis, drivers, loads and exceptions are the lines of ``constraints/``
unchanged.

================ ============ ================ ================
corner           clock        late arrival     early arrival
================ ============ ================ ================
slow_1p08V_125C  core_clk     2.0604 ns        1.8642 ns
                 host_clk     2.1336 ns        1.9304 ns
typ_1p20V_25C    core_clk     1.3207 ns        1.1949 ns
                 host_clk     1.3424 ns        1.2146 ns
fast_1p32V_m40C  core_clk     0.8923 ns        0.8073 ns
                 host_clk     0.9202 ns        0.8325 ns
================ ============ ================ ================

These are release 3.1's views (run views-31). Both modes give the same
arrivals. The mean is taken, as in the sign-off, over every clock pin that
the timer counts as a register: 13,653 on ``core_clk`` and 355 on
``host_clk``. At the slow corner, for example, the channelizer's budget of
5.65 ns becomes::

  set_input_delay -clock core_clk -max 7.7104 $chan_inputs
  set_input_delay -clock core_clk -min 1.8642 $chan_inputs
  set_output_delay -clock core_clk -max 3.5896 [get_ports chan_ready]
  set_output_delay -clock core_clk -min -1.8642 [get_ports chan_ready]

These arrivals are those of the views, which time the block on a database
read from its DEF, as the sign-off reads it. Release 3.0's views were
written from the router's own database, whose clock nets carry a third to
three quarters less resistance than the sign-off's extraction gives them,
and put the slow arrivals at 1.9935 and 1.8037 ns for the same clock
trees. The sign-off extracts its own parasitics, so its figures under
Clocks and modes need not be exactly the same.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written in a session of its own with only that
corner's libraries loaded, on that corner's SPEF. With several corners in
one session the fast model would get the slow corner's clock-to-output,
which hides hold misses at the chip. The models are timed with the
constraints of their mode minus the ``set_driving_cell`` lines, because the
model would count the clock ports' driver into every arc. The chip must
therefore time its own drivers into the ports.

A model holds setup and hold tables over the clock slew and the data slew
(9 by 9 points, 0 to 2.5 ns) and clock-to-output tables over the clock
slew (7 points) and the load (4 points: the pin's own wire, 46.8, 360 and
600 fF), with an early and a late group. The setup and hold values already
hold the block's own 5% derates. The clock-to-output values are nominal
(the early and late groups are at most 9 ps apart at the slow corner) and
get their spread from the chip's derates. The chip must therefore time the
models with the derates of the hand-off constraints (0.95 and 1.05 on cell
and net delays) and no check derate. Timed without derates, the models
gave clock-to-output delays 0.12 to 0.19 ns short for setup and as much
long for hold at the slow corner.

Note what the functional mode leaves in the model:

* ``scan_en`` and ``test_mode`` have no arcs, since they are held at 0.
* ``core_rst_n`` and ``host_rst_n`` have a setup arc to each clock (the
  one-period bound on their spread) and no hold arc.
* ``scan_out`` has no arcs from release 4.0, since its AND with
  ``test_mode`` holds it at 0 (up to release 3.1 it had clock-to-output
  arcs although it was a false path in func, because
  ``write_timing_model`` leaves out exceptions with ``-to``).

Scan shift
~~~~~~~~~~

The shift models are written the same way with the shift constraints.
``scan_in`` has setup and hold arcs to ``core_clk``, and ``scan_out`` has
clock-to-output arcs from ``core_clk`` (``scan_out[5]``, which ends the
host chain, from ``host_clk``). ``scan_en``, ``test_mode`` and both resets
have no arcs, because the shift constraints hold them by case analysis, so
the chip must keep them static while it shifts. The functional ports keep
their arcs, on the tester clock. The chip times shift with these models
and the clocks of the shift constraints: both clock ports on one tester
clock of 40 ns.

One path of shift stays inside the block and out of the model: the link
from the last core flop to the first host flop of the host chain. It was
signed off with 1 ns of hold uncertainty between the two clocks, so the
chip must bring ``core_clk`` and ``host_clk`` to the block's ports within
1 ns of each other in shift. The model cannot check this.

Model accuracy
~~~~~~~~~~~~~~

``make view-checks`` times the netlist with its SPEF in the hand-off
constraints of each mode and corner and compares every figure with the
model timed alone in the same constraints: the setup and hold requirement
of each input from each clock, data rising and falling, and the
clock-to-output delay of each output, max and min. The figures are taken
at the pins, with the drivers and loads of the constraints (``sg13g2_buf_2``
on every input, 20 fF on every output). A pin or an arc missing on either
side fails the check, and so does a figure more than 10 ps away.

The 10 ps follow from how the tables are made. A table is exact at its
points, and between them the chip's timer interpolates linearly, as the
flat timing does inside each cell's own table. The model's slew points are
the kit's with a point at 0 added (the clock-to-output tables drop 0.0186
ns for it, and the check tables add 0.039 ns as well). Below 0.0966 ns the
kit's tables are one straight segment, which the timer extends to 0, so
the first stage of a path interpolates the same in both. What is left is
of second order: the slew that one stage hands the next, the port's wire
lumped into the pin's capacitance, the rounding to five digits and the two
timers (the model is written by the router, the flat timing is OpenSTA's),
which differed by 0.2 ps in the mean clock arrival on the layout of
19dcda8. In that check the clock slews at the clock pins were 0.16 to
0.20 ns (``core_clk``, slow) and the data slews 0.035 to 0.10 ns, so the
interpolation is tested inside the tables, not only at a point.

The load of 20 fF plus the pin's own wire lies in the model's first load
interval, which is inside the first interval of the output buffer's own
table, so it interpolates exactly. A chip load between 46.8 and 360 fF
falls where the model keeps no point and the output buffer
(``sg13g2_buf_2`` at every output) has three. There the chord misses the
buffer's delay by at most 1 ps for input slews up to 0.33 ns and 2 ps up
to 0.64 ns, from the kit's tables at all three corners. The second-order
terms come to at most 5.5 ps in the check, so 10 ps covers both with
about 2.5 ps to spare:

================ =========== =========== =================== ===================
corner           setup       hold        clock-to-output max clock-to-output min
================ =========== =========== =================== ===================
slow_1p08V_125C  -2.2 ps     +5.5 ps     +5.1 ps             +3.0 ps
typ_1p20V_25C    -1.9 ps     +2.5 ps     +4.0 ps             +2.5 ps
fast_1p32V_m40C  -1.9 ps     +2.2 ps     +3.4 ps             +2.1 ps
================ =========== =========== =================== ===================

These are the worst of the model less the flat figure, in func, over 652
figures a corner (views-30). The shift models give the same worst
differences over 648 figures (no reset arcs).

Release 3.1's views (views-31), read from the DEF, differ more, because
their clock nets carry the sign-off's resistance and slower clock slews:

================ =========== =========== =================== ===================
corner           setup       hold        clock-to-output max clock-to-output min
================ =========== =========== =================== ===================
slow_1p08V_125C  -4.7 ps     +5.6 ps     +8.6 ps             +6.0 ps
typ_1p20V_25C    -4.6 ps     +5.2 ps     +8.4 ps             +5.5 ps
fast_1p32V_m40C  -4.4 ps     +4.9 ps     +6.8 ps             +4.5 ps
================ =========== =========== =================== ===================

The worst is ``scan_out[0]``'s clock-to-output, 8.6 ps at slow, so with
the buffer's chord error of up to 2 ps at chip loads over 46.8 fF the
10 ps bound may be passed by up to about 0.6 ps on that output. The check
prints only the worst figure of each kind, so how near the functional
outputs come to the bound was not read.

Checks
~~~~~~

``make view-checks`` reads every view back (views-30, at 4 threads).
Its ``view-sdc`` also reads the sign-off constraints, so it needs the
sign-off installation. ``make view-checks-bad`` runs each check on a
broken view made from ``tests/cases/`` and each must fail, in 4 minutes.

============== ========================================== ======================
check          compares                                   result on the block
============== ========================================== ======================
``view-lef``   outline against the die and the frozen     2,248.32 x 1,508.22
               die; every DEF pin present, on the same    um; 168 signal pins
               edge and layer; VDD and VSS with every     (30 west, 88 north,
               TopMetal1 strap of the DEF; obstructions   50 east); 34 VDD and
               on Metal1 to Metal5; nothing on            31 VSS straps;
               TopMetal2; antenna gate and diffusion      gate areas of 77
               area of every signal pin against the       inputs and diffusion
               netlist, as below                          areas of 91 outputs
                                                          as in the netlist
``view-lib``   every input other than the clocks and the  164 ports in each of
               static pins has setup and hold arcs from   the three functional
               its clock of ``interface.rst`` (resets     models
               setup only), every output a clock-to-
               output arc; that arc of ``dm_valid``
               shorter at each faster corner              2.34, 1.45, 0.95 ns
``view-spef``  design name, capacitance unit, one net     72,686 nets at each
               for each routed net of the DEF, none       corner
               without capacitance
``view-sdc``   each hand-off SDC on the netlist, SPEF     316 slacks (func) and
               and kit libraries alone: no ``source``     326 (shift) at each
               line, no query that matches nothing;       corner, at most
               every port's setup and hold slack and the  0.18 ps apart
               worst slacks equal to those of the sign-
               off constraints on the same views, within
               1 ps
``view-model`` each model against flat timing, as above   within 5.5 ps
``view-gds``   one top cell ``muskie_sync``, bounding     34 layers, fill on 7
               box on the frozen die, its layers those
               of the block with fill allowed
============== ========================================== ======================

The antenna part of ``view-lef`` takes the netlist from the DEF and the
kit's figures from the cell and RAM LEFs named in ``flow/settings.tcl``.
For each signal pin it sums ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``
over the cell and RAM pins on the pin's net (a kit pin that lists a figure
on several layers counts with the largest) and compares the sums with the
abstract, within 0.0001 um². It fails on a figure that is missing or off,
on an input that reaches no gate, an output that reaches no diffusion, an
input without ``ANTENNAMAXAREACAR``, and a cell pin on a port net that has
no antenna figure in the kit. The router counts only the cell pins that
the routed wire reaches, so a port wire that stops short of its buffer
fails the check too.

The bad cases are ``view_bad.lef`` (one row too tall, pins lost, the gate
area of ``chan_data[0]`` doubled and ``dm_valid`` without its diffusion
area), ``view_bad.lib``, ``view_bad.spef`` and ``view_bad.sdc`` (a
``source`` line, a port and a clock that the block lacks), and three that
scripts there write at run time. ``view_bad_offset.tcl`` copies the slow functional SDC
with the channelizer inputs back at their bare budget,
``view_bad_model.tcl`` copies the slow model without the hold arc of
``chan_valid`` and the pin ``dm_ready`` and with ``dm_valid`` 50 ps late,
and ``view_bad_gds.py`` draws a GDS one row too tall with a second top
cell, a TopMetal2 shape and most layers missing.

Not checked: the abstract's partial areas and cumulative ratios, which
are the router's own and are not recomputed from the wires, the abstract
against the GDS, and the models at chip loads and slews other than those
of the hand-off constraints, where the bound above is derived from the
kit's tables and not measured.


Metal-only changes
------------------

A late change is taken on Metal1 to Metal5 and their vias alone, on the
released layout. The cells, their places, the pins, the clock trees and
every layer below Metal1 stay as released, fill included. Release 1.1 has
spare cells for this (groups ``spare_*``, inputs tied by a tie cell of the
group, outputs open) and a revision field of tie cells, so that a new
revision is a change of metal.

A change is written as a change list under ``eco/``, one edit a line.
Names are those of the DEF, and brackets in them may be written bare.

================================== ==========================================
line                               meaning
================================== ==========================================
``net NAME``                       route NAME anew, connections unchanged
``new net NAME``                   add a net, which gets its pins by
                                   ``connect`` lines
``disconnect INST/PIN``            take the pin off its net
``connect INST/PIN NET``           put a free pin on NET
``connect INST/PIN @INST2/PIN2``   put a free pin on the net that INST2/PIN2
                                   has in the released layout
``spare INST``                     a spare cell that the change uses
================================== ==========================================

Every net that a line names or leaves is routed anew, whole. The
``@`` form saves looking up net names that synthesis made up. For
example, bit 0 of the revision goes from 1 to 0 with::

  disconnect u_config.g_revision[0].u_revision_bit.u_low/L_LO
  connect u_config.g_revision[0].u_revision_bit.u_low/L_LO @u_config.g_revision[0].u_revision_bit.u_high/L_HI
  disconnect u_config.g_revision[0].u_revision_bit.u_high/L_HI

``make eco ECO=eco/NAME.txt`` builds ``build/muskie_sync_eco_NAME`` in
these steps:

``eco-start``
  rebuilds the release from the commit of its release record at the
  record's thread count, and stops before any edit unless ``final.def``
  and ``final.gds`` have the recorded digests. ``RELEASE_RECORD`` names
  the record. It is ``runs/release_record.toml`` by default, the record of
  the latest release, and each earlier release keeps its own as
  ``runs/release_record_X.Y.toml``, so a change to release 1.1 gives
  ``RELEASE_RECORD=runs/release_record_1.1.toml``. ``ECO_START=FOLDER``
  takes a start that is already built, checks it the same way and links
  it as the build's ``start``.
  ``make release-record`` writes the record from a release build. The
  record names the design file that the release was built with
  (``design``, ``design.json`` where a record written before release 4.0
  has none), the start is rebuilt with that file as ``DESIGN``, and the
  stage stops before any edit unless it runs with the same ``DESIGN``. A
  change to the derivative therefore gives
  ``DESIGN=designs/muskie_sync_512.json``, builds into
  ``build/muskie_sync_512_eco_NAME`` and adds ``MUSKIE_SLOTS_32=1`` to
  ``ECO_DEFINES``, which replace the design file's defines in the
  reference synthesis. A
  release made on metal, such as 3.1, has a record of its own kind that
  names its base record, the change list, the patches, the defines and
  the stage's thread count with the digests of the changed layout. A start
  from it is the base rebuilt and checked, with the change applied by the
  recorded commit's own stage and checked against those digests (``make
  release-start-check``). ``make eco-release-record`` writes it.
``eco-route``
  reads the released DEF in a scratch session, makes the edits, turns the
  wires of every other net into special wires and routes the listed nets.
  The routing keep-outs over the idle outputs that the change connects are
  taken away first, and no others, so the new wiring reaches those pins
  and stays off the rest.
  The router moves neighbouring wires and clock trunks when it reroutes a
  routed design, and special wires are the only ones it leaves alone.
  Every shape of a held net is taken over, the patches (DEF ``RECT``)
  included, and the router's check of the whole session must end with no
  violation, since the released layout has none. A violation on a held
  net means its wiring was not held as released, and the step stops.
  Antenna faults are cured by bridges on upper metal, never by a new
  cell. The scratch DEF carries the wiring of the listed nets alone.
``eco-splice``
  puts the new wiring of the listed nets into a copy of the released DEF,
  less the keep-outs that the routing took away and with every other one
  as released, then reads it back, checks the antennas of the rerouted
  nets, the routing rules and opens of the whole block, and writes the
  netlist. A
  remaining antenna fault stops the stage. It is mended by a spare diode
  that the change list connects (``spare`` and ``connect`` lines).
``eco-gds``
  merges the GDS, fills the metals anew and copies the Activ fill of the
  released GDS, which the metals do not move.
``check-base-layers``
  compares every layer/datatype pair of the two GDS files that the kit's
  layer properties do not name as a metal, via, top metal, pin, label or
  text, fill included, and fails on any difference.

A change of function also needs its own reference netlist and design file.
``ECO_DEFINES`` gives the RTL defines of the change, so that synthesis
makes the netlist that the equivalence check compares with::

  make eco-signoff ECO=eco/NAME.txt ECO_DEFINES="MUSKIE_REVISION=8'h12" \
      ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h12"

``ECO_BENCH_DEFINES`` gives the bench its own expected revision, which it
never takes from the RTL.

It runs the stage, synthesizes the RTL with the defines into the build
folder and runs the sign-off configuration of the change
(``ECO_SIGNOFF_CONFIG``, by default ``signoff/muskie_sync_eco.toml`` of
release 1.1). The RTL and its synthesis script are those of the
release's commit, which the record names, unpacked into ``start_source``
of the build folder, and the change's design file names that RTL. A
change to an earlier release is therefore judged against that release's
RTL, although the tree holds a later one. The configuration's ``[frozen]``
section keeps the placement, the base layers, the pins, the outline and
the clock trees of the released DEF and freezes the layers above Metal5.
Its goals allow the number of nets that the change list reroutes and no
added cell. Releases 1.2, 2.0 and 3.0 have their own configurations
(``signoff/muskie_sync_eco12.toml``, ``signoff/muskie_sync_eco20.toml`` and
``signoff/muskie_sync_eco30.toml``).

A change whose RTL is more than a define comes with patches to the
release's tree (``ECO_PATCHES``, applied in order without fuzz). The stage
then unpacks the release's commit a second time into ``change_source``,
applies the patches there and takes the RTL, the clocks and the testbench
of the design file from that copy, while ``start_source`` stays the
release as it was built. Release 3.1 is made this way, and ``make
signoff`` runs it whole: release 3.0 rebuilt from its record, the change
list ``eco/release_3.1.txt``, the four patches ``eco/release_3.1_*.patch``
and the configuration ``signoff/muskie_sync_r31.toml``, then the own
checks on the changed layout. ``CHANGED_LAYOUT=build/muskie_sync_r31``
points the own checks, the views and the hand-off runs at that build.
A tie that a change takes off its net (revision bit 1's tie-low in 3.1)
becomes an idle output without a keep-out, since it had none in the
start. The keep-out check reports it and lets it pass only when the change
list disconnects it.
``make eco-checks-bad`` runs the bad cases of the start, the antennas, the
base layers, the keep-outs of the splice, the scratch session's check and
the release's RTL (a release design file that names a missing RTL file).
``make eco-long-route`` routes a new net between two spare inputs 1,644
um apart on release 1.2, which must come out clean
(run record "Shorts that the scratch session missed").

On release 1.0 the stage took 9 to 10 minutes at 4 threads for a change of
one or two nets, most of it in the metal fill (run record "Metal-only
change stage on release 1.0").
