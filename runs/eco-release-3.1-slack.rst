Release 3.1 on metal: slack and spare groups
============================================

Release 3.1 changes the decoder on release 3.0's layout by metal alone
(``eco/release_3.1.txt``). The ratio floor is joined into the
data_symbols term of ``body_field_bad``, the eight threshold bits whose
default changes are loaded inverted and read inverted, and revision
bit 1 moves to its tie-high. Every gate is a spare, and no cell is
added. This record gives the slack that chose the spare groups, before
and after the change, as ``scripts/eco_slack.tcl`` reads it on the
sign-off parasitics.

Slack at release 3.0
--------------------

In the released netlist the data_symbols check (``rx_data[3:0]`` 0 or
above 8) is the net ``_022033_`` of ``_066321_/X``, which also loads
``packet_last[3]``, since synthesis shares it with ``header_length - 1``.
It enters the thresholds term at pin C of the nand3 ``_068311_``, so
the floor is joined on that pin and ``packet_last[3]`` keeps the plain
check. Behind the condition stand 104 endpoints: the 62 threshold bits,
the 32 bits of ``table_data``, ``rejected_seen``, the two state bits and
seven others (the three table write strobes, both reference valid bits,
``search_enable`` and ``status_request``).

At the slow corner in func the condition reaches the join at 4.130 ns
(rise) and 4.043 ns (fall), and the staged first word leaves its flops by
2.467 ns. That leaves about 1.6 ns for the floor, which must arrive at
the join before the condition does. The paths through the join hold
1.706 ns of setup slack, and they set the slack of the threshold and
``table_data`` endpoints. The eight flops have much more. Their loads
have at least 1.84 ns at D, limited by the apply select, and their
consumers 3.96 ns (``energy_floor[1]`` to ``u_coarse.floor_ok``) to
6.03 ns (``thr_coarse[6]`` to ``thr_held[6]``). So only the floor needs
near groups. The inverters on the consumers can stand some 300 um away.

Spare groups
------------

The timing half of the floor takes seven gates and the frequency half
six, and the join two more. A group holds eleven gates that can serve
(its xor2 and buffer cannot without a tie-high), so the floor takes the
two groups nearest to ``threshold_word1``. The change uses 30 spare
gates in four groups. Cell to cell distances on the released placement:

============ ================================================ ======================
group        use                                              distance, um
============ ================================================ ======================
spare_54     floor on ``threshold_word1[13:6]`` (6 gates),    61 to 131 from the
             the join (2 gates), load of ``thr_freq[2]``      flops, 92 to
                                                              ``_068311_``
spare_53     floor on ``threshold_word1[21:14]`` (7 gates),   107 to 174 from the
             loads of ``thr_timing[5]``, ``thr_timing[2]``,   flops, 44 from
             ``thr_coarse[6]``                                ``thr_coarse[6]``
spare_52     loads and consumers of ``energy_floor[4]``,      20 to 27 from the
             ``[3]`` and ``[1]``, consumer of                 flops, 196 from
             ``thr_coarse[6]``                                ``thr_coarse[6]``
spare_61     load of ``thr_freq[5]``, consumers of            220 to 308 from the
             ``thr_timing[5]``, ``thr_timing[2]``,            flops
             ``thr_freq[2]``
============ ================================================ ======================

The load inverters of the timing half's bits 19 and 16 and the frequency
half's bit 8 sit in the group that already reads those bits, so their
flops see no more wire. Bit 11 (``thr_freq[5]``) goes to spare_61
because spare_54 has no inverter left, and it has the shortest path
through the floor. The two consumers that read the flop's own inverted
copy (``_066141_/A2`` from ``thr_freq[5]``, ``_078068_/A1`` from
``energy_floor[4]``) move onto Q and need no gate. That inverted copy is
shared with the hold multiplexer. The condition passes two gates in
spare_54, a multiplexer select and an o21ai, and ``_022033_`` is drawn
out 92 um to it and back.

The 200 um nets were priced before routing at about 40 fF and under
0.1 ns. Extracted, the four nets of spare_61 carry 37 to 48 fF and the
timing half's result 33 fF over 199 um.

Run
---

The patched reference source was made from e88cbc2 with
``eco/release_3.1_rtl.patch``, and the stage ran on 4 threads::

  make eco-signoff RELEASE_RECORD=runs/release_record_3.0.toml ECO=eco/release_3.1.txt \
      ECO_START=<release 3.0 rebuilt>/start ECO_BUILD=build/r31b \
      ECO_SOURCE=build/r31b/change_source ECO_DEFINES="MUSKIE_REVISION=8'h42" \
      ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h42" ECO_SIGNOFF_CONFIG=build/r31b-config.toml \
      THREADS=4 SIGNOFF_ONLY=equiv,frozen

and again with ``SIGNOFF_ONLY=timing,routing,antenna,rtl,structure``.
The configuration is a scratch copy of ``signoff/muskie_sync_eco30.toml``
with ``nets_rerouted`` at most 77. The stage reported::

  eco changes: 218 edits, 30 spare cells, nets named 59, of them new 30
  eco route: 261 keep-outs taken away from the connected pins
  eco route: 0 routing violations in the scratch session, 0 on the rerouted nets
  eco splice: 47 nets rewired, 30 added, 0 vias added, 72807 nets as released, 261 keep-outs taken away, 6778 kept
  eco netlist: 0 of 77 rerouted nets with antenna faults
  eco netlist: 0 routing violations, 0 opens or dead ends in the block
  check_base_layers: PASS, 10 layers below Metal1 equal, fill included (30 s)

Sign-off, from the two runs::

  PASS  equiv        6 of 6 items passed, 48 s
  PASS  frozen       10 of 10 items passed, 72 s
  PASS  structure    6 of 6 items passed, 18 s
  PASS  antenna      1 of 1 items passed, 42 s
  PASS  parasitics   3 of 3 items passed, 192 s
  PASS  electrical   19 of 19 items passed, 192 s
  PASS  slack        36 of 36 items passed, 193 s
  PASS  corners      12 of 12 items passed, 193 s
  PASS  exceptions   3 of 3 items passed, 304 s
  PASS  constrained  19 of 19 items passed, 304 s
  PASS  clocks       16 of 16 items passed, 304 s
  PASS  sdc          23 of 23 items passed, 304 s
  PASS  routing      6 of 6 items passed, 451 s
  PASS  rtl          7 of 7 items passed, 645 s
  figures: wire_length_um=3.6457e+06 period_ns=7.142 setup_slack_ns=0.1817 hold_slack_ns=0.0638 ...

The frozen figures are ``cells_added`` 0 and ``nets_rerouted`` 76. The
idle net of bit 1's tie-high carries no wire. Equivalence is against the
patched RTL synthesized with ``MUSKIE_REVISION=8'h42``. The first list had
the same connections in another order. It passed the same checks, and
with it the goals check passed ``nets_rerouted`` "76 (at most 77)" and
``cells_added`` "0 (at most 0)".

Before and after
----------------

Worst slack in ns. "Join" is the worst setup slack of a path through
``_068311_/C`` and "behind" the worst hold slack of the 104 endpoints.

====== ======= =============== =============== =============== ===============
mode   corner  setup           hold            join            behind
               before / after  before / after  before / after  before / after
====== ======= =============== =============== =============== ===============
func   slow    0.182 / 0.182   0.171 / 0.171   1.706 / 1.147   0.550 / 0.572
func   typ     0.581 / 0.581   0.110 / 0.110   3.749 / 3.421   0.329 / 0.344
func   fast    0.819 / 0.818   0.064 / 0.064   4.902 / 4.691   0.193 / 0.205
shift  slow    15.956 / 15.955 0.171 / 0.171   34.564 / 34.006 0.550 / 0.572
shift  typ     18.903 / 18.902 0.110 / 0.110   36.607 / 36.279 0.329 / 0.344
shift  fast    20.520 / 20.520 0.064 / 0.064   37.760 / 37.549 0.193 / 0.205
====== ======= =============== =============== =============== ===============

Arrival at the slow corner in func, in ns (max rise, max fall):

=================================== ============== ==============
pin                                 before         after
=================================== ============== ==============
condition, ``_066321_/X``           4.130, 4.042   4.192, 4.106
join, ``_068311_/C``                4.130, 4.043   4.623, 4.516
floor, timing half at the join      none           3.261, 3.328
floor, frequency half at the join   none           2.953, 3.070
``threshold_word1[21:6]`` Q, latest 2.467          2.602
=================================== ============== ==============

The floor arrives at least 0.7 ns before the condition's released
arrival. The join costs the condition 0.49 ns, for two gates and about
185 um of wire, and the longer ``_022033_`` delays ``_066321_`` by
0.06 ns. The setup slack through the join falls from 1.706 to 1.147 ns,
and the worst slack of the block is still the released 0.182 ns. The new gates and longer Q nets add delay,
so hold behind the condition and from the eight flops only grows. At the
fast corner the worst hold from the flops goes from 0.106 to 0.113 ns
(``energy_floor[1]`` to its scan neighbour).

``scripts/eco_slack.tcl`` runs in one mode at one corner::

  DEF=build/r31b/final.def SPEF=build/r31b/signoff/parasitics/slow_1p08V_125C.spef \
      CORNER=slow MODE=func openroad -threads 2 -no_splash -exit scripts/eco_slack.tcl

The before tables read release 3.0's clean release build (release-30)
with its sign-off parasitics. With a SPEF that is missing, the script stops with
``eco_slack: FAIL, cannot read ...`` and exit status 1.

Problems and what was not checked
---------------------------------

* The stage was given release 3.0's record by name
  (``RELEASE_RECORD=runs/release_record_3.0.toml``), and its start was
  the release rebuilt from that record for the 0x41 trial, digests
  matched. With ``ECO_START`` and ``ECO_SOURCE`` outside ``ECO_BUILD``,
  the eco30 configuration does not find ``$build/start/final.def``
  (frozen start) or ``$build/start_source/constraints`` (modes), so the
  scratch configuration named the start by its full path, and the
  release's constraints were unpacked from e88cbc2 into
  ``build/r31b/start_source``.
* The bench, coverage, mutants and gate simulation were not run, because
  they need the patched testbench. Power, IR drop, DRC, LVS and the
  placement figures were not run either. The goals on bench cycles,
  die area and power therefore had no figure.
* As in release 3.0, the rtl check rests on 20,000 random cycles for 27
  of its 44,182 compare points. Both logic checks compare with
  ``scan_en`` and ``test_mode`` at 0 and leave the scan outputs out.
