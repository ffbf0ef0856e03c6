Floorplan of the 32-slot derivative
===================================

``muskie_sync_512`` stands on release 3.0's floorplan with the 512-entry
slot map in place of the 256-entry one (plan, Layout of the 32-slot
derivative). This record gives the runs that set its flow, what each
decided, and the figures of the last one. The RTL of release 4.0 was not
yet in the tree, so the runs took two netlists from copies of the RTL
in the build folder: first a stand-in (the release 3.0 RTL with the
512x64 in ``slot_ram.v``, a 9-bit address whose top bit is 0, a
capability tie and the top renamed), then the working copy of release
4.0's RTL with ``MUSKIE_SLOTS_32``. Every run used 8 threads.

First placement
---------------

We read the north of the first placed block before anything else. The
congestion maps are at placement with the placement estimate's
adjustment, in gcells clear of the RAMs. The band is the 100 um under
the slot map's halo from x = 895 to 1,700 um, the north is every gcell
above y = 1,100 um east of x = 870 um. Density is in 20 um bins.

=========================== ============ ============ ============ ============
figure                      release 3.0  stand-in     working RTL  last run,
                            (main)       at 0.75      at 0.75      0.78
=========================== ============ ============ ============ ============
density of the band, mean   72.7%        66.6%        74.4%        75.3%
density of the band, 90th   86.7%        88.4%        89.0%        90.4%
gcells at 90% or more, band 2            75           64           7
hottest gcell of the band   91.7%        100%         97.1%        94.1%
gcells at 90% or more,      4            177          111          36
north
gcells at 90% or more, all  829          1,245        1,097        963
gcells over 100%            0            0            0            0
=========================== ============ ============ ============ ============

The hot gcells of the band lie in a strip along the slot map's pins,
hottest in its west half, with a wedge running south-east from its
south-east corner toward the tracker and the configuration logic
(``floorplan-512/north_placement.png`` against the main product's
``floorplan-512/north_placement_main.png``). After global route the
band has no gcell at 90% or more in the last run, and the north ten.
Nothing over 100% appeared at placement in any run, so the floorplan
was kept as it stands and the runs went on to the tree and global
route.

.. image:: floorplan-512/placement.png
.. image:: floorplan-512/route.png

Pins
----

The working RTL routed at 0.75 with no violation, and ``make
lef-compare`` then failed on 50 pins: the demapper group stood 0.84 um
(two Metal3 tracks) higher on the east edge than in release 3.0, with
the same region and order. Pins are now placed from release 3.0's final
DEF (``flow/pin_positions.tcl``) for every product. With them, the
release 3.0 RTL rebuilt to the release's recorded ``final.def`` and
``final.gds`` digests, and the derivative's abstract matches the main
product's::

  lef_compare: PASS, muskie_sync (...) and muskie_sync_512 (...): outline 2248.32 BY 1508.22, 170 pins with 231 shapes, 6 blockages

Channelizer input at sign-off
-----------------------------

The next run's sign-off timing missed setup at the slow corner by 3 ps
on one endpoint::

  fail setup/func/slow_1p08V_125C: -0.003283 ns (at least 0), chan_valid to u_capture.pin_valid$_DFF_PP0_/D

The path carries three hold buffers behind the gate where
``chan_valid`` meets ``chan_ready`` (turned by the repairs into a
``nand2`` and an inverter). The hold repair leaves the port input nets
alone from global route on, but its chain of those nets stopped at the
gate, and the global route stage put the third buffer behind it. The
same path held +0.187 ns of hold at the fast corner, so that buffer was
not needed. The chain now runs on through any gate whose output has one
load. On release 3.0's RTL the change gives +0.178 ns of setup and
+0.067 ns of hold (release 3.0: +0.182 and +0.064 ns).

Global route
------------

With the hold change the working RTL's shift session ended with one
track of overflow on Metal4 at the first read channel's east mouth
(756, 720 um), also after the route by congestion alone. Its tightest
area was over the stream counters (1,786, 734 um) at 104%, where the
main product with release 4.0's RTL also reads 104 to 105% against 96 to
97% in release 3.0. The taller slot map takes 56,900 um2 from the free
area, and the stand-in overflowed by seven tracks in the capture column.
We routed both netlists with the placement density and Metal4's
adjustment changed:

============== =========== ================= ============== =========== =========
netlist        density,    func route after  shift route    result      setup at
               Metal4      repair                                       route
============== =========== ================= ============== =========== =========
stand-in       0.75, 15%   7, then 8         not run        stops       n/a
stand-in       0.75, 10%   9, then 1         not run        stops       n/a
stand-in       0.78, 15%   1, then 0         0              routes      +0.185
stand-in       0.78, 10%   0                 0              routes      +0.233
working RTL    0.75, 15%   0                 1, then 1      stops       +0.141
working RTL    0.75, 10%   0                 0              routes      +0.153
working RTL    0.78, 15%   0                 0              routes      +0.358
working RTL    0.78, 10%   0                 0              routes      +0.345
============== =========== ================= ============== =========== =========

Overflow is in tracks, first of the timing-weighted route and then of
the route by congestion alone; setup is the worst slack at the slow
corner on the routed estimate, in ns. A density of 0.72 overflowed by 12
tracks, then 3, around the capture column, as lower densities did for
release 2.0. At 0.78 the working RTL's routes need 4% less track demand
(494,794 against 514,730) and keep 0.2 ns more setup. The derivative is
placed at 0.78 with Metal4 keeping 10%, the only setting under which
both netlists routed with no overflow at the first try. The main product
keeps 0.75 and 15%, with which release 4.0's working RTL routes with no
overflow and no violation and keeps +0.376 ns of setup and +0.039 ns of
hold in the sign-off's timing.

Last run
--------

Working RTL of release 4.0 with ``MUSKIE_SLOTS_32``, placement density
0.78, Metal4 at 10%. Slack at placement is on the placement estimate with
ideal clocks, after the tree on the placement estimate, at global route
on the routed estimate, after detailed routing on the flow's extraction,
and in the sign-off on its own extraction (``signoff run
signoff/muskie_sync_512.toml --only slack,electrical,clocks``).

=================================== ===============================
figure                              muskie_sync_512
=================================== ===============================
synthesized cells                   58,621, 14,014 registers
utilization at placement, spares    70.5% (check_floorplan)
  apart
utilization with spares, routed     72.9%
placed cells, spares included       73,127 (1,300 spares)
placement, func slow setup, hold    +0.494, +0.141 ns (TNS 0)
tree, func setup, hold              +0.372, +0.004 ns
tree latency, slow and fast         1.952 to 2.077, 0.890 to 1.007 ns
hold buffers after the tree         1,925 (1.54% of cell area)
global route overflow, func, shift  0, 0
global route, slow setup, fast hold +0.345, +0.043 ns (TNS 0)
detailed route                      0 violations, 0 antenna faults
sign-off func setup, slow typ fast  +0.252, +0.650, +0.852 ns
sign-off func hold, slow typ fast   +0.175, +0.107, +0.057 ns
sign-off shift setup, slow typ fast +16.230, +19.075, +20.617 ns
sign-off shift hold, slow typ fast  +0.175, +0.107, +0.057 ns
sign-off TNS, every mode and corner 0
clock skew, port skew, clock slew   0.225 ns, 0.070 ns, 65.5 ps
=================================== ===============================

The worst setup path at the slow corner runs inside the coarse detector
(``u_coarse.right_b[5]`` to ``term_0[15]``), and the worst hold is
``chan_data[5]`` at the fast corner. The slot map read group, at the
slow and fast corners:

================================ ========== ========== ==============
stage                            slow       fast       lead, slow
================================ ========== ========== ==============
placement, RAM clock 0.85 early  +0.501     n/a        n/a
after the tree                   +1.092     +4.832     1.455 ns
global route                     +1.055     +4.812     1.406 ns
detailed route, flow extraction  +0.998     +4.780     1.347 ns
sign-off extraction              +1.069     +4.784     1.429 ns
================================ ========== ========== ==============

The history reads keep +0.618 to +0.794 ns at the slow corner on the
sign-off's extraction. The read registers stand 18 to 77 um from their
RAM pins (median 26 um), and the worst read goes from its pin straight
into its register. The spare grid keeps 65 groups: spare_59 to
spare_61 stand at y = 1,285.20 um below the slot map's halo at their
own x, and spare_58 stands a quarter pitch west at 851.04 um. The
sign-off's early check (``--early`` on ``6_detail_place.def``) ended
``SIGNOFF PARTIAL`` with lock, sdc, constrained and exceptions passing,
the equivalence check of the stitched netlist ended ``EQUIVALENT``,
``make check-floorplan-final``, ``check-power-sources``,
``idle-outputs``, ``port-antenna``, ``cell-list`` and ``hold-buffers``
(1.67% of the cell area, 2,113 buffers) passed, and detailed routing left
no violation. ``make views`` and ``make
view-checks`` passed on the derivative (``view-checks: PASS``, 9 minutes),
and ``make lef-compare`` passed against the abstract of release 3.0 and
against that of the main product built from the same working RTL.

Not checked
-----------

Every figure comes from the working copy of release 4.0's RTL before it
was committed, and the layout is to be run again on the committed RTL.
The whole sign-off, the kit's decks, the IR share and the scan shift and
four-state benches (which instantiate ``muskie_sync``) were not run on
the derivative. The
tree still holds release 3.0's RTL, whose decoder has no capability bit,
so the main product's synthesis stops on the missing ties until release
4.0's RTL is in.
