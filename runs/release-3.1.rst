Release 3.1: the ratio floor and the threshold defaults on metal
================================================================

Release 3.1 is release 3.0's layout with a change of function on Metal1 to
Metal5 alone. The configuration decoder rejects a thresholds packet whose
timing or frequency ratio is 16 or less, the detection thresholds take new
values after a core reset (192, 20, 20 and 90), and the revision reads
0x42. Cells, placement, clock trees, pins and every layer below Metal1,
fill included, are those of release 3.0. The RTL and test changes are
patches to release 3.0's tree (``eco/release_3.1_*.patch``) and the gate
change is the change list ``eco/release_3.1.txt``.

Two clean clones were run with ``make signoff THREADS=8``, each beside the
locked limits. Both rebuilt release 3.0 from its record to the recorded
digests (169 s), applied the change and ended with ``SIGNOFF PASS
muskie_sync-r31`` and ``own-checks: PASS``:

=============== ========== ====================================================
run             commit     result
=============== ========== ====================================================
record-31       a033862    30 passed with ``--record`` (the change's figures
                           written into ``runs/signoff.csv``)
release-31      a5bd801    31 passed, record among them
=============== ========== ====================================================

Both builds have the same ``final.def`` (4101f006...), ``final.gds``
(0b0fcc9d...) and ``final.v``. Release 3.1 is commit a5bd801, and its
record (``runs/release_record.toml``) was written from the release-31
build.

Sign-off of release-31, from its log::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    6 of 6 items passed, 32 s
  PASS  bench        15 of 15 items passed, 80 s
  PASS  placement    3 of 3 items passed, 93 s
  PASS  antenna      1 of 1 items passed, 123 s
  PASS  crossings    7 of 7 items passed, 140 s
  PASS  grid         7 of 7 items passed, 166 s
  PASS  equiv        6 of 6 items passed, 215 s
  PASS  electrical   19 of 19 items passed, 227 s
  PASS  parasitics   3 of 3 items passed, 230 s
  PASS  corners      12 of 12 items passed, 242 s
  PASS  slack        36 of 36 items passed, 243 s
  PASS  coverage     3 of 3 items passed, 300 s
  PASS  exceptions   3 of 3 items passed, 400 s
  PASS  constrained  19 of 19 items passed, 400 s
  PASS  clocks       16 of 16 items passed, 401 s
  PASS  sdc          23 of 23 items passed, 403 s
  PASS  frozen       10 of 10 items passed, 446 s
  PASS  gatesim      22 of 22 items passed, 509 s
  PASS  macros       19 of 19 items passed, 628 s
  PASS  power        4 of 4 items passed, 680 s
  PASS  routing      6 of 6 items passed, 767 s
  PASS  lvs          13 of 13 items passed, 930 s
  PASS  ir           2 of 2 items passed, 944 s
  PASS  drc          3 of 3 items passed, 1160 s
  PASS  rtl          7 of 7 items passed, 1172 s
  PASS  mutants      2 of 2 items passed, 1280 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS muskie_sync-r31: 31 passed; not applicable: rebuilt, levels, faults
  own-checks: PASS

.. image:: ../doc/layout_release31_change.png
   :width: 600
   :alt: release 3.1, the change's nets highlighted near the slot map RAM

The change's 77 nets stand in one patch north of the block's centre,
between the decoder and the slot map RAM (``make eco-picture`` on the
release-31 build, released wiring hidden).

The change list
---------------

Every gate is a spare of four groups near the decoder, and no cell is
added. The slack that chose the groups, read at release 3.0 before any
spare was taken, is in the run record "Release 3.1 on metal: slack and
spare groups" (``runs/eco-release-3.1-slack.rst``).

============================= ===== ==========================================
part                          gates groups
============================= ===== ==========================================
floor on ``thr_timing``       7     spare_53
floor on ``thr_freq``         6     spare_54
join into the data_symbols    2     spare_54, 92 um from the thresholds term's
term                                nand3
load inverters (new XOR       8     spare_53 (3), spare_54 (1), spare_52 (3),
mask)                               spare_61 (1)
consumer inverters (register  7     spare_52 (4), spare_61 (3)
XOR mask)
revision 0x40 to 0x42         0     bit 1 swapped within its own tie pair
============================= ===== ==========================================

The stage routed 77 nets: 59 that the list names (30 of them new) and the
18 tie nets that the spares' inputs leave. The sign-off counts 76 rerouted
nets, since the idle net that bit 1's tie-low takes over carries no wire.
Two consumers that read a flop's own inverted copy (``thr_freq[5]`` and
``energy_floor[4]``) move onto Q and need no gate, so eight bits take
fifteen inverters. Distances from each spare to the cell it serves are in
the change list's comments (20 to 308 um).

Stage output on the release-31 build::

  eco start: build/muskie_sync_r31/start matches release 3.0 (e88cbc2, 8 threads)
  eco changes: 218 edits, 30 spare cells, nets named 59, of them new 30
  eco route: 0 routing violations in the scratch session, 0 on the rerouted nets
  eco netlist: 0 of 77 rerouted nets with antenna faults
  eco netlist: 0 routing violations, 0 opens or dead ends in the block
  check_base_layers: PASS, 10 layers below Metal1 equal, fill included

Slack of the changed paths
--------------------------

Worst slack in ns at release 3.0 and 3.1. "Join" is the worst setup slack
through the thresholds term's nand3, where the floor joins the bad-field
condition, and "behind" the worst hold of the 104 endpoints behind the
condition (``scripts/eco_slack.tcl`` on each build's sign-off parasitics,
the 3.1 figures from the scratch stage run of the same change list).

====== ======= =============== =============== =============== ===============
mode   corner  setup           hold            join            behind
               3.0 / 3.1       3.0 / 3.1       3.0 / 3.1       3.0 / 3.1
====== ======= =============== =============== =============== ===============
func   slow    0.182 / 0.182   0.171 / 0.171   1.706 / 1.147   0.550 / 0.572
func   typ     0.581 / 0.581   0.110 / 0.110   3.749 / 3.421   0.329 / 0.344
func   fast    0.819 / 0.818   0.064 / 0.064   4.902 / 4.691   0.193 / 0.205
shift  slow    15.956 / 15.955 0.171 / 0.171   34.564 / 34.006 0.550 / 0.572
shift  typ     18.903 / 18.902 0.110 / 0.110   36.607 / 36.279 0.329 / 0.344
shift  fast    20.520 / 20.520 0.064 / 0.064   37.760 / 37.549 0.193 / 0.205
====== ======= =============== =============== =============== ===============

The floor reaches the join at 3.33 ns at slow, under the condition's
released arrival of 4.13 ns, so the spare flop that would have held the
compare was not needed. The join costs the condition 0.49 ns and leaves
1.147 ns at the threshold and table-word endpoints.

Function
--------

* Equivalence: the sign-off's ``equiv`` proved the changed netlist equal
  to release 3.0's RTL with the RTL patch, synthesized with
  ``MUSKIE_REVISION=8'h42`` (6 of 6 items). Its ``rtl`` check passed with
  the same note as release 3.0: 27 of 44,182 compare points rest on
  20,000 random cycles.
* The new case, ``threshold_defaults``: it fails on release 3.0's RTL
  (``make release31-tests-bad``: "burst 0 not acquired at the thresholds
  of the core reset", no packet rejected) and passes on the patched RTL
  (``make release31-tests``, with the ten locked runs, the decoder unit
  bench and the model's decoder cases). In the sign-off's gate-level runs
  it passes on the changed netlist through the block's ports, from three
  random starts and from all ones, as do the ten locked runs (gatesim 22
  of 22).
* Mutants and coverage on the patched RTL with the eleven runs: 28 of 30
  and 15 of 20, lines 97.5% and branches 95.8%, as in release 3.0. No
  mutant was drawn in the new logic. In the first draw, before the new
  case had a wrong-length packet with good fields, mutant 98
  (``header_length_ok`` stuck at 1) survived: the ``tables`` run's
  wrong-length packet carries ratios of 0, which the floor now rejects
  anyway. The case now sends a three-word thresholds packet with good
  fields, which catches it. The survivors are those of release 3.0.

Release 3.0 against 3.1
-----------------------

=============================== ================== ==================
figure                          release 3.0        release 3.1
=============================== ================== ==================
setup, func slow / typ / fast   +0.182 / +0.581 /  +0.182 / +0.581 /
                                +0.819 ns          +0.818 ns
setup, shift slow               +15.956 ns         +15.955 ns
hold, worst (fast)              +0.064 ns          +0.064 ns
power typ / slow / fast         26.56 / 21.84 /    26.57 / 21.84 /
                                32.46 mW           32.46 mW
IR drop VDD / VSS               0.718 / 0.763 mV   0.718 / 0.763 mV
hold buffers                    2,225, 1.73%       2,225, 1.73%
placed cells                    73,332             73,332
idle outputs / keep-outs        853 / 7,038        823 / 6,777
wire length                     3,640,988 um       3,645,730 um
nets rerouted                   n/a                76
revision                        0x40               0x42
=============================== ================== ==================

The thirty used spare outputs left the idle-output list with their 261
keep-outs, and every other idle output kept its own. Revision bit 1's
tie-low, which drove the bit in release 3.0 and so had no keep-out, is now
idle. The keep-out check reports it and lets it pass because the change
list disconnects it (bad case ``make check-floorplan-change-bad``: without
the list the check fails on that pin).

Runs on the release build
-------------------------

All on the release-31 build at 2 to 6 threads. The decks and the strict
antenna deck ran on the record-31 build too, whose ``final.gds`` has the
same digest, with the same results.

============================= ==================================================
run                           result
============================= ==================================================
``signoff-release``           SIGNOFF PASS muskie_sync-r31, 31 passed
(``--release``)
``make decks``                only TM2.c open (TopMetal2 density, the chip's,
                              pending), every other rule met, 2,034 s
``make antenna-strict``       PASS, no marker in 31 rules
``make fill-margin``          PASS: func slow setup 0.183 to 0.050 ns and fast
                              hold 0.063 to 0.055 ns with every capacitance
                              raised 15%
``make views``,               PASS (run views-31)
``make view-checks``
``make power-corners``        21.84 mW slow, 32.46 mW fast
base-layer compare            PASS in the stage, 10 layers below Metal1 equal,
                              fill included
``make release-start-check``  PASS: release 3.0 rebuilt from its record, the
                              change applied by a5bd801's stage at 8 threads,
                              ``final.def`` and ``final.gds`` equal to the 3.1
                              record's (420 s, run start-31)
============================= ==================================================

The views of release 3.1 are read from a database that the stage builds
from the changed DEF, since the flow's routed database is release 3.0's.
On release 3.0's own layout that database gives the clock nets far more
resistance than the flow's database, and the same as the sign-off's own
extraction. Total resistance at slow, in ohm:

============================ ========== ============= ==========
net                          flow's     database read sign-off's
                             database   from the DEF  SPEF
============================ ========== ============= ==========
``clknet_0_core_clk``        312.8      492.8         491.6
``clknet_1_0__f_core_clk``   399.9      615.9         616.6
``clknet_leaf_157_core_clk`` 124.2      556.2         557.7
============================ ========== ============= ==========

So the mean core_clk arrival at the registers in the hand-off SDCs at slow
is 2.0599 ns late and 1.8637 ns early from the DEF's database, against
1.9935 and 1.8037 ns from the flow's, with no change to the clock tree.
On the changed layout the figures are 2.0604 and 1.8642 ns. Release 3.1's
views therefore agree with the sign-off's extraction, and release 3.0's
views, written from the flow's database, put the clock arrival about
65 ps early. ``make views`` now reads the DEF for every build
(``flow/views_database.tcl``): on the release-31 build it wrote the same
views byte for byte, and on release 3.0's build it gave 2.0599 and
1.8637 ns (run views-30d, view checks passed). The LEF abstract holds the
same lines in another order (supply pins first).

What failed or went unchecked
-----------------------------

* The first full configuration (before the change list was final) held
  ``nets_rerouted`` at a placeholder of 40, and the change's own checks
  failed the keep-out of revision bit 1's tie-low. Both were mended before
  record-31: the goal is the 77 nets that the stage routes, and the check
  takes the change list.
* The first start check of release 3.1's record stopped before any
  build: the recorded commit's stage runs in an archive, which is no git
  repository, so it could not unpack release 3.0's commit. The base is now
  rebuilt from its own record before that stage runs, and the check
  passed (start-31).
* The slack table after the change comes from the scratch stage run of
  the same list on 4 threads, whose ``final.def`` and ``final.gds`` have
  the release build's digests.
* Not checked: the gate-level runs in the four-state simulator on the
  changed netlist (only the sign-off's two-state gate-level runs took the
  new case), and the new case on release 3.0's netlist, which is
  equivalent to release 3.0's RTL, on which the case fails.
