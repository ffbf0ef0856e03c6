Metal-only change trial: revision 0x12 on release 1.1
=====================================================

The metal-only change stage was tried once on release 1.1 before a real
change needs it. The change moves the revision from 0x11 to 0x12 through
the revision ties, with bit 1 routed through the buffer of the nearest
spare group. It is judged against the RTL at 0x12 and is not released.

Change list
-----------

``eco/revision_0x12.txt``:

============================== ==============================================
bit                            edit
============================== ==============================================
0 (1 to 0)                     the bit's net ``_001337_`` moves from the
                               tie-high to the tie-low of its pair, and the
                               tie-high takes the tie-low's idle net
                               ``_008818_``
1 (0 to 1)                     the tie-high drives a new net
                               ``eco_revision_1`` to the input of
                               ``spare_68_buf_4_14``, whose output drives the
                               bit's net ``_001340_``; the tie-low takes the
                               tie-high's idle net ``_008815_``, and the
                               buffer's input leaves its tie net
                               ``spare_68_tie3``
============================== ==============================================

Spare group 68 is the nearest to the revision ties, 65 um away. The first
attempt stopped in the router with no access point on the output pin of
bit 0's tie-low::

  [ERROR DRT-0073] No access point for u_config.g_revision\[0\].u_revision_bit.u_low/L_LO (sg13g2_tielo).

No net used that pin in the release, so the router had run a clock leaf
wire (``clknet_leaf_727_core_clk``) on Metal2 over it, and with every other
net held as special wiring nothing could move it. The change list
therefore names that leaf net to be routed anew as well. Seven nets are
listed; two of them (the idle nets) carry no wire.

Run
---

::

  make eco-signoff ECO=eco/revision_0x12.txt ECO_DEFINES="MUSKIE_REVISION=8'h12" \
      ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h12" THREADS=8

The stage rebuilt the start from 96a0638 at 8 threads, as
``runs/release_record.toml`` gives, and went on because the digests
matched::

  eco start: rebuilt in 416 s
  eco start: build/muskie_sync_eco_revision_0x12/start matches release 1.1 (96a0638, 8 threads)
  eco route: 75457 nets held with 1131875 shapes
  eco route: 7 nets to route: _001337_ _001340_ _008815_ _008818_ clknet_leaf_727_core_clk eco_revision_1 spare_68_tie3
  eco route: 0 routing violations on the rerouted nets
  eco splice: 6 nets rewired, 1 added, 0 vias added, 75457 nets as released
  eco netlist: 0 of 7 rerouted nets with antenna faults
  eco netlist: 0 routing violations, 0 opens or dead ends in the block
  check_base_layers: PASS, 10 layers below Metal1 equal, fill included

============================ ============
step                         seconds
============================ ============
start, rebuilt and checked   416
route in the scratch session 18
splice and netlist           10
GDS merge                    24
metal fill                   306
Activ fill copy              9
base-layer comparison        95
synthesis at 0x12            about 25
sign-off                     about 2,700
============================ ============

A rebuild of 96a0638 at 4 threads, outside the stage, gave the same
``final.def`` and ``final.gds`` digests, and the stage's start check
passed it too, so a start at another thread count goes on rather than
stopping. The stop was shown with a record whose digests differ (``make
eco-start-bad``)::

  eco start: digest mismatch; rebuild the start from ddfe392 at 8 threads. No edit was made.

A second run of the whole stage from the same start wrote the same
``final.def`` and ``final.gds`` byte for byte.

The whole run took 59.7 minutes beside the release's ``--release`` run
and the power corners, most of it the sign-off.

The first sign-off of the change passed every check but the record,
because ``runs/signoff.csv`` had no row for ``muskie_sync-eco``. The stage
was run again with ``SIGNOFF_ARGS=--record``, which wrote those rows (41
minutes, the start already rebuilt)::

  PASS  frozen       10 of 10 items passed, 660 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS muskie_sync-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the changed DEF with the start: no cell added,
removed, moved or resized, the base layers, pins, pin order, outline and
clock tree as released, and nothing on TopVia1, TopMetal1, TopVia2 or
TopMetal2. It counts 5 nets rerouted (the goal allows the 7 listed; the
two idle nets carry no wire). The equivalence and RTL checks compared the
changed netlist with the RTL synthesized at 0x12, and the bench ran with
the RTL and its expected revision at 0x12.

The strict antenna deck on the changed GDS (``make antenna-strict
LAYOUT_GDS=...``)::

  antenna_strict: PASS, no marker in 31 rules

It took 34 minutes at 4 threads.

Slack before and after
----------------------

Worst slack of the sign-off timing on extracted parasitics, in ns, before
(release-11) and after (eco-12):

============ ================= ========= ========= ========= =========
mode         corner            setup     setup     hold      hold
                               before    after     before    after
============ ================= ========= ========= ========= =========
func         slow_1p08V_125C   1.240     1.240     0.272     0.272
func         typ_1p20V_25C     1.905     1.905     0.163     0.163
func         fast_1p32V_m40C   2.239     2.239     0.058     0.058
shift        slow_1p08V_125C   15.813    15.813    0.272     0.272
shift        typ_1p20V_25C     18.778    18.778    0.163     0.163
shift        fast_1p32V_m40C   20.388    20.388    0.058     0.058
============ ================= ========= ========= ========= =========

The largest change is 6 fs of fast hold. The wire length grew by 143 um,
power and IR drop are the same to four digits, and the clock skew did
not move.

=================================== =========== ===========
net                                 before, um  after, um
=================================== =========== ===========
bit 0, ``_001337_``                 8.4         8.4
bit 1, ``_001340_``                 18.0        81.5
new, ``eco_revision_1``             none        74.9
clock leaf ``clknet_leaf_727``      82.0        86.5
``spare_68_tie3``                   14.3        14.3
=================================== =========== ===========

Because the two ties of a bit stand side by side, bit 0 changed on 8.4 um
of wire. Bit 1 runs to the spare group and back, about 150 um.

Weaknesses found
----------------

* An idle tie output has no net, so the released routing may cover it,
  as the clock leaf did here. A change that needs such a pin then reroutes
  the covering net too. A later release could keep the pins of the
  revision ties and the spare gates free of other wiring.
* The layer comparison was also run by hand on a copy of the release GDS
  with one NAND2 instance moved 0.48 um: Activ, GatPoly, Cont and pSD
  differed and it failed (not kept as a committed case).
