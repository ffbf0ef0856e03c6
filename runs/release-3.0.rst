Release 3.0 sign-off
====================

Release 3.0 runs the core clock at 140 MHz (7.142 ns) on release 2.0's
outline. The first timing at the new period is in
``first-timing-3.0.rst``, the RTL changes in ``rtl-140mhz.rst`` and the
floorplan and congestion work in ``floorplan-3.0.rst``. This record gives
the release runs and the comparison with release 2.0.

Record and release commits
--------------------------

The record was written by ``signoff run signoff/muskie_sync.toml
--record`` on a build of 58b2c9f (run ``record-30``, ``SIGNOFF PASS
muskie_sync``, 29 passed) and committed as e88cbc2, the release commit.
The commits between them change unit benches, bad cases and documents
only. The release record ``release_record.toml`` names e88cbc2 at 8
threads; release 2.0's record is now ``release_record_2.0.toml``.

``make signoff THREADS=8`` on a fresh clone of e88cbc2 beside the locked
limits and testbench, with an empty build folder (run ``release-30``)::

  SIGNOFF PASS muskie_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
  scan_shift: PASS, 6 chains, 13996 flops, 2381 shifts
  four_state: PASS, final.v: 0 unknown outputs in 4031 core and 1440 host checks
  hold_buffers: PASS, 1.73% of standard-cell area (25650 of 1478890 um2, 2225 buffers) in final.def, limit 8%
  ir_share: PASS, worst rail VSS at 0.763 mV, within the block's share of 0.25 % of the supply (3.00 mV at 1.20 V)
  port_antenna: PASS
  own-checks: PASS

The record check passed against the committed figures, and the build's
``final.def``, ``final.v`` and ``final.gds`` have the same sha256 as those
of ``record-30`` and of the release record.

Runs on the release build
-------------------------

======================================= ==================================
run                                     result
======================================= ==================================
``signoff run --release``               SIGNOFF PASS muskie_sync, 30 passed
                                        (release-30r)
``make decks`` (decks-30)               only TM2.c open, which is pending
                                        (TopMetal2 is the chip's)
``make antenna-strict`` (antenna-30)    pass, no marker in 31 rules
``make fill-margin``                    pass: func slow setup 0.183 to
                                        0.051 ns, fast hold 0.063 to 0.055 ns
                                        with capacitance x1.15
views and ``make view-checks``          pass (views-30)
``make power-corners``                  21.84 mW slow, 32.46 mW fast
======================================= ==================================

Release 2.0 against 3.0
-----------------------

Release 2.0's figures are from ``record-20`` at 8.695 ns, and where the
row says so from its routed netlist timed at 7.142 ns (``first-routed``,
``first-timing-3.0.rst``). Release 3.0's are from ``record-30`` and the
release build. Port and history-read slacks are the worst setup slack of
each group on the sign-off's extracted parasitics at the slow, typical and
fast corners.

=================================== ======================= =======================
figure                              release 2.0             release 3.0
=================================== ======================= =======================
core clock                          8.695 ns                7.142 ns
func setup slow, typ, fast (ns)     +1.096, +1.792, +2.178  +0.182, +0.581, +0.819
func hold slow, typ, fast (ns)      +0.294, +0.162, +0.073  +0.171, +0.110, +0.064
shift setup, slow (ns)              +16.034                 +15.956
shift hold, fast (ns)               +0.073                  +0.064
chan_* in at 7.142 ns (ns)          -0.457, +0.239, +0.625  +0.182, +0.581, +0.819
chan_ready at 7.142 ns (ns)         -0.024, +0.475, +0.749  +0.512, +0.812, +0.968
dm_ready at 7.142 ns (ns)           -0.228, +0.974, +1.671  +0.193, +1.297, +1.925
dm_* out at 7.142 ns (ns)           +1.668, +2.217, +2.516  +1.742, +2.269, +2.561
history read at 7.142 ns, slow      +0.527 to +0.770        +0.517 to +0.713
history RAM lead, slow (ns)         not measured            1.01 to 1.14 (flow's
                                                            extraction)
crossings' max delay, slow (ns)     +1.834, +2.863          +2.709, +2.991
power, typical (mW)                 20.92                   26.56
power, slow and fast (mW)           17.22, 25.57            21.84, 32.46
synthesized cells                   55,824                  58,494
registers                           13,129                  13,931
placed cells, with spares           70,933                  73,332
cell area (um2)                     1,425,190               1,494,282
utilization, with spares            69.3%                   71.4%
hold buffers, share                 2,236, 1.97%            2,225, 1.73%
shift-only hold buffers             2,045                   1,920 (1,658 + 262)
clock skew, port skew (ns)          0.18, 0.08              0.20, 0.08
IR drop VDD, VSS (mV)               1.258, 0.802            0.718, 0.763
acquisition, cycles                 6,444                   6,686
uncontended latency, cycles         269                     302
contended latency, cycles           5,808                   6,073
=================================== ======================= =======================

Power rose by 27% against the clock's 22%, and the RTL added about 800
registers. The IR drop fell although power rose: release 2.0's worst point
was a clock buffer on a short VDD rail piece east of the west stack, and
in release 3.0 the worst points of both rails are clock buffers in the
capture column at the west edge (x = 57 and 59 um). We did not trace why
the tree no longer puts a buffer on that rail piece.

Shift hold buffers
------------------

Release 2.0's clock tree stage repaired shift hold with 1.3 ns of hold
uncertainty from ``core_clk`` to ``host_clk``: the shift constraints' 1 ns
and 0.3 ns for the placement estimate of the core tree, which reads about
0.2 ns late at the fast corner against extraction. On release 2.0's RTL
routed at 7.142 ns with that flow (``first-resynth``) the core-to-host
paths kept +0.183 ns of shift hold at the fast corner on extraction. Release 3.0 repairs at the clock tree stage
with the constraints' 1 ns alone, and a shift session after global route
repairs what remains on the routed estimate: 1,658 and 262 buffers, 1,920
in all against 2,045. Shift hold passes at every corner (+0.064 ns at
fast).

Most of the buffers stand on the host link's two FIFO read words, at the D
pins of ``tx_word_host`` and ``rx_word_core`` (about 830 and 530 in
``first-resynth``), where the crossing meets its capture domain's
enable loop. Holding those D nets from the repair, so that the buffers
would go on the crossing's own segment, sent them onto the storage words
in front of the read multiplexer, one chain per word and bit: 4,124
buffers in place of 1,990 on the same block (run sh20). The segment after
the multiplexer is shared with the read pointer's select, which is in the
capture domain. So the buffers stay at the D pins. The crossings'
max-delay bound of 7.142 ns is met with them, by +2.709 ns from core to
host and +2.991 ns from host to core at the slow corner.

Change trials
-------------

The 0x31 change on release 2.0 ran again from the tree of release 3.0
(run ``eco-31-r30``, ``eco-revision-0x31.rst``): its start rebuilt from
2.0's commit to the recorded digests, and it ended with ``SIGNOFF PASS
muskie_sync-eco20`` against the 2.0 limits at 8.695 ns, with 3 nets
rerouted and no cell added.

The metal-only change stage was tried once on release 3.0: revision 0x40
to 0x41, bit 0 through the buffer of spare group 55 (``eco/revision_0x41.txt``),
judged by ``signoff/muskie_sync_eco30.toml`` with ``[frozen]`` on the
release's layout (run ``eco-41``, fresh clone of fa9e078). The start was
rebuilt from e88cbc2 at 8 threads in 161 s and matched the release record
(``eco start: ... matches release 3.0 (e88cbc2, 8 threads)``). The stage
routed the four nets of the change with no violation and held every other
net. The first sign-off passed every check but ``record``, since no
figures of ``muskie_sync-eco30`` were recorded yet; the same trial run again
with ``SIGNOFF_ARGS=--record`` ended::

  PASS  frozen       10 of 10 items passed, 215 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS muskie_sync-eco30: 30 passed; not applicable: rebuilt, levels, faults, record

with ``nets_rerouted`` 3 (the new net ``eco_revision_0`` is not in the
start's DEF) and ``cells_added`` 0, setup +0.182 ns and hold +0.064 ns at
7.142 ns and the revision 0x41 read by the bench. Its figures are in
``signoff.csv``. On the trial's build ``make eco-checks-bad`` ran its six
bad cases (start against a bad record, base layers, antenna, keep-outs,
scratch shorts, a release design file naming a missing RTL file), and each
failed as it should. Neither trial is released.

Not checked
-----------

As in release 2.0: the RAMs' insides, the chip grid under the IR figure,
glitch power, models at loads and slews other than the hand-off ones, the
abstract's antenna figures against the GDS and scan fault coverage.
Equivalence rests on 20,000 random cycles for 27 of 44,182 compare points.
