Releases
========

Release 4.1
-----------

Release 4.1 mends faults of release 4.0 in the RTL of both products and
reads revision 0x60 on both. Every mend sits in the base layers, so both
products are laid out again from synthesis on release 4.0's floorplan,
pins, power grid and settings. The interface specification states the
behaviour below; the verification plan names the test of each.

What is new
~~~~~~~~~~~

* An error word never falls between two words of a data symbol: the
  scheduler holds it while a data job holds the engine, at most 449 cycles.
* A data job's window starts on time and takes its last B samples from the
  cyclic prefix, so no bin carries the back-off ramp, and the equalizer's
  walk starts three steps before the first data position (the first word
  298 cycles after the job for every map, 301 when that position is 33).
* A report cut by a core reset always ends with the abort word and never
  has its header's length (two abort words where the first falls in the
  report's last place). The abort word stays owed until the host takes a
  word with last, however long the host holds host_tx_tready low, so it
  also comes when the link has reopened by then.
* One flop takes the tx offer decision, so a core reset in the setup
  window of a host edge offers a word whole or not at all.
* The marker of an rx packet cut by a host reset is flagged, and the
  decoder rejects and counts the packet even where the marker falls in its
  last place. The marker stays owed until it is loaded, however long the
  decoder keeps the word on offer waiting.
* Revision 0x60 on both products.

Release 4.1's layouts are those of run ``rel-44``, a clean clone of
3abdffe (``runs/release-4.1.rst``). ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` from a clean clone of df8ba21 ended with ``SIGNOFF PASS
muskie_sync`` and ``SIGNOFF PASS muskie_sync_512`` (29 passed each), own
checks passing on both, the LEF compare passing and ``SIGNOFF PASS
muskie_sync-r31`` for release 3.1 rebuilt from release 3.0's archive (run
``rel-45``), with the layouts of ``rel-44``. On each product's ``rel-44``
build ``signoff run --release`` passed (30 passed), with ``make decks``
(only the TopMetal2 density open), ``make antenna-strict``, ``make
fill-margin``, ``make views`` and ``make view-checks``. The release records
are ``runs/release_record_4.1.toml`` and ``runs/release_record_4.1_512.toml``,
both at 3abdffe and 8 threads, and a start rebuilt from each matched its
digests.

Figures at hand-off
~~~~~~~~~~~~~~~~~~~

Sign-off figures on extracted parasitics with 5% OCV (``rel-44``):

=============================== ========================= =========================
figure                          muskie_sync               muskie_sync_512
=============================== ========================= =========================
func setup slow, typ, fast (ns) +0.187, +0.568, +0.794    +0.387, +0.702, +0.876
func hold slow, typ, fast (ns)  +0.263, +0.133, +0.037    +0.179, +0.105, +0.057
shift setup, slow (ns)          +15.104                   +15.414
shift hold, fast (ns)           +0.037                    +0.057
power typical, slow, fast (mW)  26.44, 21.76, 32.30       26.35, 21.69, 32.18
static IR drop, worst rail      0.887 mV (VSS)            0.759 mV (VDD)
hold buffers                    2,395, 1.81%              2,065, 1.60%
synthesized, placed cells       59,023, 74,604            59,135, 73,560
utilization, with spares        71.8%                     73.2%
die                             2,248.32 x 1,508.22 um    2,248.32 x 1,508.22 um
acquisition, latency (cycles)   6,686, 298                6,686, 298
revision                        0x60                      0x60
=============================== ========================= =========================

.. image:: layout_routed_512.png
   :width: 600
   :alt: muskie_sync_512 routed, with the 512x64 slot map on the north edge

The derivative's routed layout of release 4.1 (the layout of run
``rel-44``, drawn by ``make routed_picture``).

Left out or open
~~~~~~~~~~~~~~~~

* The TopMetal2 density rule stays open on both products
  (``signoff/pending``).
* Release 3.1's sign-off runs in its own tree in the build folder, where
  the lock check does not apply (README, Building and testing).
* The derivative has no power table per unit.

Release 4.0
-----------

Release 4.0 has two products from one tree: ``muskie_sync``, a new
base-layer release of the main product on release 3.0's floorplan, and
its first derivative ``muskie_sync_512``, with a slot map of 512 entries
for 32 slots a frame, on the same outline, pins and power grid. Both are
signed off against the same limits at 140 MHz, each with its own
configuration (``signoff/muskie_sync.toml`` and
``signoff/muskie_sync_512.toml``). Both read revision 0x50.

What is new
~~~~~~~~~~~

* Release 3.1's function as plain RTL: the ratio floor, and reset values
  of 192, 20, 20 and 90 with no inverted storage.
* The ageing pass takes 2 cycles an entry, evictions included (515 cycles
  for 256 entries, 1,027 for 512), so at most three acquisitions arrive
  during a pass and the queue of four keeps them.
* An acquired report waits up to 64 core cycles for room in the tx FIFO
  instead of being dropped at once. Releases 1.0 to 3.1 dropped the third
  of three acquired reports that waited behind a pass although the host
  read at full rate (plan, A derivative with a 512-entry slot map).
* On the main product a seed index with bit 8 set is a bad field.
* Bit 24 of status word 1 is 1 on the derivative, from a tie pair fixed
  beside the revision ties.
* The derivative: a 5-bit slot, a 9-bit seed index, a 4-word acquired
  report, the whole slot in the evicted report's word 2, and a 512-cycle
  sweep after a core reset (interface specification).
* The testbench is no longer frozen. It adds release 3.1's case and the
  pass case, and the derivative runs the same twelve cases made for 32
  slots.
* Releases 3.0 and 3.1 are built and signed off from release 3.0's commit
  alone (``make signoff-3.0``, ``make signoff-3.1``).
* Each ``scan_out`` bit leaves through an AND with ``test_mode`` beside
  the last flop of its chain, so the six outputs stay at 0 in operation.
  The functional constraints need no exception on ``scan_out`` any more,
  and the functional timing models have no ``scan_out`` arc.

Release 4.0 is commit 3c2b4cb. Its last change of an input to the main
product's layout is 9d15315, and 3c2b4cb changes only the derivative's
Metal2 fill. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean
clone of 330eeaa (3c2b4cb with the record rows) beside the lock ended with
``SIGNOFF PASS muskie_sync`` and ``SIGNOFF PASS muskie_sync_512`` (29
passed each), own checks passing on both, the LEF compare passing and
``SIGNOFF PASS muskie_sync-r31`` for release 3.1 rebuilt from release
3.0's archive (run ``rel-42``, ``runs/release-4.0.rst``). On each product's
build ``signoff run --release`` passed (30 passed), with ``make decks``
(only the TopMetal2 density open), ``make antenna-strict``, ``make
fill-margin``, ``make views`` and ``make view-checks``. The release
records are ``runs/release_record_4.0.toml`` and
``runs/release_record_4.0_512.toml``, both at 3c2b4cb and 8 threads, and
a start rebuilt from each matched its digests.

Figures at hand-off
~~~~~~~~~~~~~~~~~~~

Sign-off figures on extracted parasitics with 5% OCV (``rel-40``):

=============================== ========================= =========================
figure                          muskie_sync               muskie_sync_512
=============================== ========================= =========================
func setup slow, typ, fast (ns) +0.103, +0.524, +0.777    +0.225, +0.615, +0.833
func hold slow, typ, fast (ns)  +0.276, +0.143, +0.048    +0.272, +0.155, +0.066
shift setup, slow (ns)          +16.492                   +16.701
shift hold, fast (ns)           +0.012                    +0.066
slot map read, slow (ns)        +1.895 (256x64)           +1.051 (512x64)
power typical, slow, fast (mW)  26.01, 21.42, 31.74       26.88, 22.12, 32.85
static IR drop, worst rail      0.793 mV (VDD)            1.143 mV (VSS)
hold buffers                    2,456, 1.90%              2,310, 1.75%
synthesized, placed cells       58,743, 73,947            58,791, 73,820
utilization, with spares        71.4%                     73.4%
die                             2,248.32 x 1,508.22 um    2,248.32 x 1,508.22 um
acquisition, latency (cycles)   6,686, 302                6,686, 302
revision                        0x50                      0x50
=============================== ========================= =========================

The derivative's routed layout of release 4.0 is not kept; the picture
above is release 4.1's.

Views
~~~~~

``make views`` and ``make view-checks`` passed on both release builds, and
``make lef-compare`` found the two abstracts equal in outline, pin names,
layers and positions (170 pins with 231 shapes).

Left out or open
~~~~~~~~~~~~~~~~

* The TopMetal2 density rule stays open on both products, as in release
  3.0 (``signoff/pending``).
* The main product's chan_* inputs keep +0.103 ns at slow, 79 ps less
  than release 3.1's margin; ``make fill-margin`` keeps +0.105 ns with
  every capacitance raised by 15%.
* The revision trial 0x50 to 0x51 of the metal-only stage ran on both
  release layouts and ended with ``SIGNOFF PASS`` (3 nets rerouted, no
  cell added); the changed layouts are not released.
* The derivative has no power table per unit.

Release 3.1
-----------

Release 3.1 of ``muskie_sync`` is release 3.0's routed block with a change
of function on Metal1 to Metal5 alone, and its views. Cells, placement,
clock trees, pins, the outline and every layer below Metal1, fill
included, are release 3.0's, and so are the limits it is signed off
under. Release 3.1 is commit a5bd801. ``make signoff`` from a clean
checkout of it beside the locked limits and testbench rebuilt release 3.0
from its record to the recorded digests, applied the change and ended with
``SIGNOFF PASS muskie_sync-r31`` and ``own-checks: PASS`` (run
``release-31``). The results of the runs on that build are in
``runs/release-3.1.rst``.

What is new
~~~~~~~~~~~

* The decoder rejects a thresholds packet whose ``thr_timing`` or
  ``thr_freq`` is 16 or less as a bad field (interface specification,
  Thresholds). With a ratio of 1.0 or less the search's peak-to-others
  test passes every unique peak, noise included.
* After a core reset ``thr_coarse`` is 192, ``thr_timing`` 20,
  ``thr_freq`` 20 and ``energy_floor`` 90, the values that every case of
  the verification programs, so a host that enables searching without a
  thresholds packet finds the workload's bursts.
* The four registers keep their release 3.0 reset values and hold the
  changed bits inverted (control units, Configuration decoder).
* The revision is 0x42.
* The gates are 30 spare cells of groups 52, 53, 54 and 61, wired by
  ``eco/release_3.1.txt``. No cell was added, and 76 nets were rerouted.
* The RTL and test changes are patches to release 3.0's tree
  (``eco/release_3.1_*.patch``). The top-level testbench gains one case,
  ``threshold_defaults``, and the ten locked runs are unchanged.
* Release 3.1's record is of a new kind: it names release 3.0's record as
  its base, the change list, the patches, the defines and the stage's
  thread count, with the digests of the changed layout.

Figures at hand-off
~~~~~~~~~~~~~~~~~~~

Worst slack of the sign-off timing on extracted parasitics with 5% OCV, in
ns (``release-31``):

============ ================= ========= =========
mode         corner            setup     hold
============ ================= ========= =========
func         slow_1p08V_125C   0.182     0.171
func         typ_1p20V_25C     0.581     0.110
func         fast_1p32V_m40C   0.818     0.064
shift        slow_1p08V_125C   15.955    0.171
shift        typ_1p20V_25C     18.902    0.110
shift        fast_1p32V_m40C   20.520    0.064
============ ================= ========= =========

=============================== ==========================================
figure                          result
=============================== ==========================================
power, workload run, typical    26.57 mW (goal at most 38.5 mW)
power, slow and fast corners    21.84 mW, 32.46 mW
static IR drop, worst rail      0.064% (0.763 mV, VSS), on the assumed chip
                                grid, 25% of the block's share
hold buffers                    1.73% of the function's cell area (2,225
                                buffers), spares left out
placed cells                    73,332 with the spares, 0 added
nets rerouted                   76
die                             2,248.32 x 1,508.22 um (3,390,961 um2)
revision                        0x42
=============================== ==========================================

Views
~~~~~

``make views`` and ``make view-checks`` passed on the release build (run
views-31). Every view differs from release 3.0's. The GDS, the netlist,
the SPEF and the timing models carry the change. The LEF abstract holds
the same lines in another order. The hand-off SDCs give a mean clock
arrival about 65 ps later at slow than release 3.0's for the same clock
tree, because the views now read a database made from the changed DEF,
whose clock-net resistance is that of the sign-off's extraction. Release
3.0's views, written from the flow's database, give the clock nets less
resistance and so the clock arrival about 65 ps early
(``runs/release-3.1.rst``). ``make fill-margin`` passed (func slow setup
0.183 to 0.050 ns).

Left out or open
~~~~~~~~~~~~~~~~

The items of release 3.0 stand, with these changes:

* The four threshold registers store the changed bits inverted until the
  next base-layer release puts plain reset values back.
* Revision bit 1's tie-low is idle without a keep-out, since it drove the
  bit in release 3.0. A later change that needs it may reroute its
  neighbours.
* Release 3.0's views, written from the flow's routed database, place the
  clock arrival about 65 ps early at slow against the sign-off's
  extraction. ``make views`` now reads every build's DEF, and on release
  3.0's layout it gives the arrivals of the DEF's database (2.0599 and
  1.8637 ns at slow, run views-30d), which release 3.0's hand-off did not
  carry.
* In release 3.1's models the worst difference from flat timing is
  ``scan_out[0]``'s clock-to-output, 8.6 ps at slow against the bound of
  10 ps (integration notes, Timing models).

Release 3.0
-----------

Release 3.0 of ``muskie_sync`` is the routed block of commit e88cbc2 and
its views. It is a faster speed grade of release 2.0: the core clock runs
at 140 MHz (7.142 ns) in func, on release 2.0's outline, pins, grid, spares
and keep-outs, and the crossings' and resets' bound is one core period,
7.142 ns. The host clock stays at 50 MHz and scan shift at 25 MHz, and the
port budgets, uncertainties, derates and every other limit stay as they
were. ``make signoff`` from a clean checkout of e88cbc2 beside the locked
limits and testbench rebuilt it from the RTL to the filled GDS (run
``release-30``), and its DEF and GDS have the digests of the record build.
The results of the runs on that build are in ``runs/release-3.0.rst``.

What is new
~~~~~~~~~~~

* The constraints and the design file at 7.142 ns, with the scan ports'
  40% share of the period at 2.857 ns in func.
* RTL cuts in every unit whose paths missed at 7.142 ns: registers in the
  FFT butterfly and the complex multiplier, two micro-rotations a cycle in
  the rotator, split accumulators in the correlator lanes, a register in
  the peak search, a second broadcast register into the shift-add block,
  the coarse detector's threshold compare, operands and squarer inputs a
  cycle ahead, and precomputed selects in the output queue, the channel
  estimator, the sample capture, the vectoring CORDIC, the job scheduler
  and the configuration decoder (``runs/rtl-140mhz.rst``). The latency of
  an uncontended symbol is 302 cycles (269 before) against 330, and
  acquisition 6,686 cycles against 13,800.
* The chan_* and dm_* port flops are placed beside their pins after global
  placement, and their input paths are repaired for hold to zero, not to
  the flow's 0.1 ns margin.
* The RAM clock pins are timed 0.85 ns early while the clocks are ideal, so
  the history read group reads true at placement. ``make path-classes``
  reports every path class, the port groups and the history reads per RAM
  with each RAM's clock lead against its own read registers.
* Shift hold: the 0.3 ns allowance from core_clk to host_clk is gone, and a
  shift session after global route repairs what the placement estimate
  hid. 1,920 shift-only buffers in place of 2,045.
* Synthesis counts the constraints' 5% late derate in its estimate. Global
  route keeps 25% of Metal3 for pin access (30% before), and a route left
  with a track of overflow after repair is routed again by congestion
  alone (``runs/floorplan-3.0.rst``).
* Release 2.0 keeps its own limits (``signoff/muskie_sync_r20.limits.toml``),
  record (``runs/release_record_2.0.toml``) and constraints for a change,
  which the change stage takes from the release's commit.
* The revision is 0x40.

Figures at hand-off
~~~~~~~~~~~~~~~~~~~

Worst slack of the sign-off timing on extracted parasitics with 5% OCV, in
ns (``record-30``, whose layout is the release build's byte for byte):

============ ================= ========= =========
mode         corner            setup     hold
============ ================= ========= =========
func         slow_1p08V_125C   0.182     0.171
func         typ_1p20V_25C     0.581     0.110
func         fast_1p32V_m40C   0.819     0.064
shift        slow_1p08V_125C   15.956    0.171
shift        typ_1p20V_25C     18.903    0.110
shift        fast_1p32V_m40C   20.520    0.064
============ ================= ========= =========

=============================== ==========================================
figure                          result
=============================== ==========================================
power, workload run, typical    26.56 mW (goal at most 38.5 mW)
power, slow and fast corners    21.84 mW, 32.46 mW
clock gates                     253
static IR drop, worst rail      0.064% (0.763 mV, VSS), on the assumed chip
                                grid, 25% of the block's share
hold buffers                    1.73% of the function's cell area (2,225
                                buffers), spares left out
placed cells                    73,332 with the spares
synthesized cells               58,494
clock skew, port skew           0.20 ns, 0.08 ns
die                             2,248.32 x 1,508.22 um (3,390,961 um2)
utilization                     71.4% with the spares
revision                        0x40
=============================== ==========================================

Views
~~~~~

``make views`` and ``make view-checks`` passed on the release build (run
views-30). ``make fill-margin`` passed: with every capacitance raised 15%,
func slow setup goes from 0.183 to 0.051 ns and fast hold from 0.063 to
0.055 ns, much less room than release 2.0's 0.949 ns at 115 MHz.

Left out or open
~~~~~~~~~~~~~~~~

The items of release 2.0 stand, with these changes:

* The RTL changes and the new mutant draw: 28 of 30 and 15 of 20 caught,
  with unit checks for four of the new survivors and an equivalence
  argument for the fifth (verification plan, Mutants of the 140 MHz RTL).
* The crossings' hold buffers were not moved onto each crossing's own
  segment: holding the shared D nets put them on the storage words before
  the read multiplexer and doubled their count (``runs/release-3.0.rst``).
* The power figure is an upper bound for the air interface at 140 MHz,
  since the workload keeps the samples 11.5 cycles apart where the air
  gives 14.
* Not checked, as before: the RAMs' insides, the chip grid under the IR
  figure, glitch power, models at loads and slews other than the hand-off
  ones, the abstract's antenna figures against the GDS, scan fault
  coverage. Equivalence with the RTL rests on 20,000 random cycles for 27 of
  44,182 compare points (270 of 41,776 in release 2.0).

Release 2.0
-----------

Release 2.0 of ``muskie_sync`` is the routed block of commit 6550631 and
its views. It is the design of release 1.2 on a compact outline, a die of
2,248.32 x 1,508.22 um (3,390,961 um2) in place of 2,486.40 x
1,666.98 um, with function, ports and their edges and order, clocks,
modes, the cell list and every limit as in release 1.2 but the die goal
(at most 3,400,000 um2). ``make signoff`` from a clean checkout of 6550631
beside the locked limits and testbench rebuilt it from the RTL to the
filled GDS (run ``release-20``), and its DEF, netlist and GDS have the
digests of the release record. The results of the runs on that build are
in ``runs/release-2.0.rst``, and ``runs/floorplan-2.0.rst`` gives the
floorplan work.

What is new
~~~~~~~~~~~

* The compact outline: the core is derived from the die goal on the
  site and row grid (4,642 sites by 393 rows), the west stack keeps the
  history banks and the FFT pair with a 253.5 um FFT channel, and the
  placement density is 0.75, set from the congestion maps
  (``runs/floorplan-2.0.rst``). The floorplan check holds the frozen core,
  the die goal and the utilization target, and fails on a pin out of
  release 1.2's order.
* Eight clock gates on the output queue, 248 in all. The free count, the
  one gated register with a non-zero reset, has its gate open during
  reset (``runs/output-queue-gates.rst``).
* A diode (``sg13g2_antennanp``) on every input port but the two clocks,
  in the row nearest the pin, so the chip's wire on an input is held to
  the kit's protected ratio (integration notes, Antenna figures).
* The IR feed points of the new core, and the block's share of the 3%
  drop, 0.25% (3 mV) per rail, held by ``make ir-share``.
* 65 spare groups on a 202.6 x 212.2 um grid of the new core; the
  revision ties stay beside the status register.
* The change stage's scratch session holds patched wiring as its own
  shapes, so it sees shorts against it (``runs/eco-scratch-shorts.rst``),
  and each release keeps its own record and limits: the change
  configurations of 1.1 and 1.2 read those releases' limits.
* The revision is 0x30.

Figures at hand-off
~~~~~~~~~~~~~~~~~~~

Worst slack of the sign-off timing on extracted parasitics with 5% OCV, in
ns (``record-20``, whose layout is the release build's byte for byte):

============ ================= ========= =========
mode         corner            setup     hold
============ ================= ========= =========
func         slow_1p08V_125C   1.096     0.294
func         typ_1p20V_25C     1.792     0.162
func         fast_1p32V_m40C   2.178     0.073
shift        slow_1p08V_125C   16.034    0.294
shift        typ_1p20V_25C     18.930    0.162
shift        fast_1p32V_m40C   20.489    0.073
============ ================= ========= =========

=============================== ==========================================
figure                          result
=============================== ==========================================
power, workload run, typical    20.92 mW (goal at most 38.5 mW)
power, slow and fast corners    17.22 mW, 25.57 mW
clock gates                     248
static IR drop, worst rail      0.10% (1.258 mV, VDD), on the assumed chip
                                grid, 42% of the block's share
hold buffers                    1.97% of the function's cell area (2,236
                                buffers), spares left out
placed cells                    70,933 with the spares
synthesized cells               55,824
clock skew, port skew           0.18 ns, 0.08 ns
die                             2,248.32 x 1,508.22 um (3,390,961 um2)
utilization                     69.3% with the spares
revision                        0x30
=============================== ==========================================

Views
~~~~~

``make views`` wrote the views on the release build in 61 s, and ``make
view-checks`` passed on them (652 s). ``make fill-margin`` passed: with
every capacitance raised 15%, func slow setup 1.097 to 0.949 ns and fast
hold 0.073 to 0.078 ns. Each corner's Liberty model comes from a session
with that corner alone loaded.

Left out or open
~~~~~~~~~~~~~~~~

The items of release 1.2 stand, with these changes:

* The output-queue gates are back; both simulators pass the ten runs.
* The TopMetal2 density rule stays open for the chip
  (``signoff/pending``).
* The worst IR point of each rail is one clock tree buffer on a short rail
  piece; it was left as it is, at 42% of the share.
* The cell area was not reduced: the hold-buffer share is 1.97%, and no
  report pointed at a cause worth a change within this release.
* Not checked, as before: the RAMs' insides, the chip grid under the IR
  figure, glitch power, models at loads and slews other than the hand-off
  ones, the abstract's antenna figures against the GDS, scan fault
  coverage. Equivalence with the RTL rests on 64 random runs of 20,000
  cycles for 270 of 41,776 compare points (321 in release 1.2).

After the release
~~~~~~~~~~~~~~~~~

The metal-only change stage judged a change on the tree's RTL, so a
change to release 1.2 made from this tree failed equivalence on the
output queue. Since 1b781d2 it takes the RTL and synthesis of the
release's own commit. The layout of release 2.0 and its record are
unchanged, and the trials on releases 1.2 and 2.0 pass with the mended
stage (``runs/eco-revision-0x21.rst``).

Release 1.2
-----------

Release 1.2 of ``muskie_sync`` is the routed block of commit a0cfaba and
its views. It cuts the power of the workload run from 55.06 mW to 23.12 mW
at the typical corner with clock gates, on the frozen outline and with the
function unchanged cycle for cycle at the ports but for the revision
(0x20). ``make signoff`` from a clean checkout of a0cfaba beside the locked
limits and testbench rebuilt it from the RTL to the filled GDS (run
``release-12``), and its DEF, netlist and GDS are equal byte for byte to
those of the build on which the record was written. The results of the
runs on that build are in ``runs/release-1.2.rst``, and
``runs/power-recovery.rst`` gives the power work.

What is new
~~~~~~~~~~~

* 190 clock gates in the RTL, 240 in all, each on the load condition of
  the bank it clocks, with 86.8% of the function's registers behind a gate
  (plan, Power recovery; the units' documents list every gate). The
  search queue ring's payload is gated per entry by whether the entry
  moving in is in use.
* The single-port RAMs read only on reads.
* While clocks are ideal the gates' clock pins are timed 0.8 ns early, and
  the gate-enable paths are reported as a group of their own at every
  stage.
* The idle outputs of the revision ties and spare gates lie under
  keep-outs on Metal1 and Metal2 in the released routing, and a metal-only
  change frees only those of the pins it connects.
* The revision is 0x20. The design description gives the testbench its
  expected revision, and the testbench is unchanged.
* ``make power-table`` gives the power per unit and register bank of the
  workload run.
* Release 1.1's record is ``runs/release_record_1.1.toml``; the record of
  this release is ``runs/release_record_1.2.toml``.

Figures at hand-off
~~~~~~~~~~~~~~~~~~~

Worst slack of the sign-off timing on extracted parasitics with 5% OCV, in
ns:

============ ================= ========= =========
mode         corner            setup     hold
============ ================= ========= =========
func         slow_1p08V_125C   1.021     0.252
func         typ_1p20V_25C     1.936     0.142
func         fast_1p32V_m40C   2.236     0.071
shift        slow_1p08V_125C   16.429    0.252
shift        typ_1p20V_25C     19.116    0.142
shift        fast_1p32V_m40C   20.595    0.071
============ ================= ========= =========

=============================== ==========================================
figure                          result
=============================== ==========================================
power, workload run, typical    23.12 mW (goal at most 38.5 mW)
clock gates                     240, with 11,396 of 13,129 function
                                registers behind them
static IR drop, worst rail      0.10% (1.21 mV), on the assumed chip grid
hold buffers                    2.22% of the function's cell area (2,615
                                buffers), spares left out
placed cells                    72,154 with the spares
synthesized cells               55,997
clock skew, port skew           0.19 ns, 0.10 ns
die                             2,486.40 x 1,666.98 um, as release 1.1
revision                        0x20
=============================== ==========================================

Left out or open
~~~~~~~~~~~~~~~~

The items of release 1.1 stand, with these changes:

* Glitch power is not in the power figures, and nothing is claimed for it.
* Gates on the output queue's registers failed the sign-off's simulator
  and were taken out; the cause was not found.
* Some banks of the search unit, the configuration decoder and the job
  scheduler stay ungated because their load conditions pass long
  arithmetic; the units' documents name them.
* Three survivors of the mutant draw are caught by unit checks, which the
  sign-off does not count; one more survives with its reason.
* An idle output no longer carries other wiring, so the 1.1 item on idle
  tie pins is closed for this release.

Release 1.1
-----------

Release 1.1 of ``muskie_sync`` is the routed block of commit 96a0638 and
its views. It adds a revision field, spare cells and a metal-only change
stage to release 1.0, and its one RTL change is the revision field.
``make signoff`` from a clean checkout of 96a0638 beside the locked limits
rebuilt it from the RTL to the filled GDS, and the sign-off command ended
with ``SIGNOFF PASS muskie_sync`` (30 checks passed, none open) and
``own-checks: PASS``. On that build ``signoff run --release`` ended with ``SIGNOFF PASS
muskie_sync`` (30 passed, with the extra rules and density left to ``make
decks``). ``make views``, ``make
view-checks``, ``make antenna-strict`` and ``make fill-margin`` passed on
the same build, and ``make decks`` ran on a build with the same DEF,
netlist and GDS byte for byte. The runs are ``release-11``, ``decks-11`` and ``antenna-11`` in
``runs/runs.rst``, and ``runs/release-1.1.rst`` compares the figures with
release 1.0.

What is new
~~~~~~~~~~~

* Word 1 of the status report carries the revision in bits [23:16], 0x11
  for this release. Each bit is drawn from a tie-high and a tie-low cell,
  so a new revision is a change of metal (interface specification, status
  report; plan, Late changes).
* 80 spare groups on a 205.5 um grid over the core, each with 19 fixed
  gates (NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, MUX2, inverters, a
  buffer of drive 4, two antenna diodes, four tie-lows) and a scan flop in
  the chains. Their names begin with ``spare_``.
* ``make eco`` takes a change list under ``eco/`` and writes a changed
  DEF, netlist and filled GDS from the released layout, with only the
  listed nets routed anew, and ``make eco-signoff`` signs it off with the
  released layout frozen (integration notes, Metal-only changes). The
  start is rebuilt from the release record and must match its digests.
  This release's record is ``runs/release_record_1.1.toml``, so a change
  to release 1.1 is made with ``RELEASE_RECORD=runs/release_record_1.1.toml``
  also after a later release has taken ``runs/release_record.toml``.
* The abstract's antenna figures are checked against the netlist, the
  integration notes say which capture paths each mode's timing covers,
  and two mutants that survived in 1.0 are caught.

Figures at hand-off
~~~~~~~~~~~~~~~~~~~

Worst slack of the sign-off timing on extracted parasitics with 5% OCV, in
ns:

============ ================= ========= =========
mode         corner            setup     hold
============ ================= ========= =========
func         slow_1p08V_125C   1.240     0.272
func         typ_1p20V_25C     1.905     0.163
func         fast_1p32V_m40C   2.239     0.058
shift        slow_1p08V_125C   15.813    0.272
shift        typ_1p20V_25C     18.778    0.163
shift        fast_1p32V_m40C   20.388    0.058
============ ================= ========= =========

=============================== ==========================================
figure                          result
=============================== ==========================================
static IR drop, worst rail      0.064% (0.77 mV), on the assumed chip grid
cell list                       every instance on the approved list
hold buffers                    2.01% of the function's cell area (2,352
                                buffers), spares left out
placed cells                    76,091 with the spares, 74,491 without,
                                against the corrected plan of about
                                74,300
spares                          80 groups, 1,600 cells, 18,434 um2 (1.3% of
                                the function's cell area)
synthesized cells               60,689 (size ceiling of 62,000)
DRC, main rules                 0 markers, with fill
DRC, extra rules                0 markers (decks-11)
density                         every rule but TopMetal2's global minimum
                                (decks-11)
LVS                             clean, with fill
antennas                        0 (sign-off), 0 markers in the strict deck
                                (antenna-11)
die                             2,486.40 x 1,666.98 um, 4,144,779 um2
                                (goal at most 4,144,800)
revision                        0x11
=============================== ==========================================

The views are those of release 1.0, written from this layout, and the
integration notes give their figures for this release.

Left out or open
~~~~~~~~~~~~~~~~

The items of release 1.0 below stand, with these changes:

* The equivalence of the layout netlist with the RTL rests on random
  cycles for 300 of 41,776 compare points.
* One mutant of all modules and two of the control logic survive, above
  the bars of 26 and 14, with their reasons in the verification plan.
* The abstract's antenna gate and diffusion areas are now checked. Its
  partial metal areas and cumulative ratios are the router's own and are
  not recomputed.
* The shift-only hold buffers stay, because scan capture across the
  domains needs them (integration notes, Scan).
* The metal-only change stage was tried once, on the revision change of
  ``runs/eco-revision-0x12.rst``, which is not released. Its sign-off passed (``SIGNOFF PASS
  muskie_sync-eco``), and it had to route a clock leaf net anew besides
  the revision nets.
* The layout repeats byte for byte at 4 and 8 threads on this machine, so
  the start check's stop was shown only with a changed start and a record
  whose digests differ, not with a start at another thread count.
* An idle tie output has no net, so the released routing may run over its
  pin. The trial had to route a clock leaf net anew for that reason.

Release 1.0
-----------

Release 1.0 of ``muskie_sync`` is the routed block of commit 577b1a8 and
its views for chip integration. ``make signoff`` from a clean checkout of
ddfe392, the last commit that changes the RTL, constraints or flow, rebuilt
it from the RTL to the filled GDS, and the sign-off command ended with
``SIGNOFF PASS muskie_sync`` (28 checks passed, none open). On that build
``signoff run --release`` ended with ``SIGNOFF PASS muskie_sync`` (29
passed, the record check among them, with the extra rules and density left
to ``make decks``), and ``make views``, ``make view-checks``, ``make
decks``, ``make antenna-strict`` and ``make fill-margin`` ran. The
project's own checks passed there with the floorplan check as corrected in
577b1a8. A second clean checkout, of 577b1a8, rebuilt the same DEF, netlist
and GDS byte for byte, and ``make signoff`` there ended with ``SIGNOFF PASS
muskie_sync`` (28 passed) and ``own-checks: PASS``. The runs are
``release``, ``decks-rel`` and ``antenna-rel`` in ``runs/runs.rst``.

Views
~~~~~

``make views`` writes these files into ``views/`` of the build folder. The
integration notes describe each one and the checks that read it back.

================================== ===========================================
file                               contents
================================== ===========================================
``muskie_sync.gds``                layout with fill, top cell ``muskie_sync``
``muskie_sync.lef``                abstract: outline, pins, obstructions
``muskie_sync.v``                  routed netlist
``muskie_sync_CORNER.spef``        parasitics of every routed net
``muskie_sync_CORNER.lib``         timing model of the functional mode
``muskie_sync_shift_CORNER.lib``   timing model of scan shift
``muskie_sync_func_CORNER.sdc``    functional constraints, port delays as
                                   numbers
``muskie_sync_shift_CORNER.sdc``   scan shift constraints, port delays as
                                   numbers
================================== ===========================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

Figures at hand-off
~~~~~~~~~~~~~~~~~~~

Worst slack of the sign-off timing on extracted parasitics with 5% OCV, in
ns:

============ ================= ========= =========
mode         corner            setup     hold
============ ================= ========= =========
func         slow_1p08V_125C   1.158     0.313
func         typ_1p20V_25C     1.954     0.156
func         fast_1p32V_m40C   2.247     0.067
shift        slow_1p08V_125C   15.845    0.313
shift        typ_1p20V_25C     18.793    0.156
shift        fast_1p32V_m40C   20.398    0.067
============ ================= ========= =========

=============================== ==========================================
figure                          result
=============================== ==========================================
static IR drop, worst rail      0.075% (0.90 mV), on the assumed chip grid
cell list                       every instance on the approved list
hold buffers                    2.04% of standard-cell area (2,458 buffers)
placed cells                    75,092, against the corrected plan of
                                about 74,300 (the requirements' estimate
                                was about 31,000)
synthesized cells               61,069 (size check at 62,000 planned)
DRC, main rules                 0 markers, with fill
DRC, extra rules                0 markers (decks-rel, same build)
density                         every rule but TopMetal2's global minimum
                                (decks-rel, same build)
LVS                             clean, with fill
antennas                        0 (sign-off), 0 markers in the strict deck
                                (antenna-rel, same build)
die                             2,486.40 x 1,666.98 um, 4,144,779 um2
                                (goal at most 4,144,800)
=============================== ==========================================

Left out or open
~~~~~~~~~~~~~~~~

* TopMetal2 density (TM2.c): 0% against a minimum of 25%. The
  specification keeps TopMetal2 for the chip, so the block carries nothing
  on it. The row stands in ``signoff/pending`` for the run of the extra and
  density rules, and the chip must meet the rule with its own grid and fill.
* The kit's extra DRC rules are not part of the regular or the release run
  of the sign-off, which leaves them out over 10,000 cells. They ran in a
  run of their own (``make decks``) on the same build.
* The RAMs are the kit's black boxes to DRC and LVS, and their insides are
  not checked. Their test and BIST ports are tied inactive, so they and
  the logic that only feeds their inputs are not covered by the block's
  scan. Memory test is the chip's.
* The IR drop rests on an assumed chip grid (TopMetal2 rails every 150 um
  for each net). The chip's own drop comes on top.
* The extraction reads the DEF, so the fill's capacitance is not in the
  signed-off timing. ``make fill-margin`` raised every capacitance by 15%
  and kept every slack positive (integration notes, Fill).
* The equivalence of the layout netlist with the RTL is a proof for all
  but 321 of 41,776 compare points, which the sign-off checked over 20,000
  random cycles instead.
* Power comes from a simulation without cell delays, so glitch power is
  not in it.
* One mutant of all modules and four of the control logic survive the
  bench, above the bars of 26 and 14. The verification plan gives the
  reason for each.
* The timing models were compared with flat timing at the loads and slews
  of the hand-off constraints only. The abstract's antenna figures and
  the abstract against the GDS are not checked.
* About 2,000 hold buffers sit on functional crossing paths that the shift
  constraints time. An exception that removes them is left for a later
  release.
* No fault coverage figure was computed for the scan chains.
