MUSKIE-SYNC burst synchronization receiver
==========================================

MUSKIE-SYNC finds LDACS air-to-air bursts on 16 channelized streams (two
antennas by eight 625 kS/s channels), measures each burst's timing and
carrier offset, and hands equalized subcarriers to the demapper. It is one
flat block, ``muskie_sync``, on IHP SG13G2 with the restricted cell list, at
140 MHz (115 MHz up to release 2.0), with eight SRAM macros. The correlator follows "Efficient Spectrum
Sensing for Aeronautical LDACS Using Low-Power Correlators" (IEEE TVLSI
26(6), 2018), sections III and IV-A: the reference is quantized to sums of
powers of two, one shared shift-add block feeds per-tap selects, a register
follows the selects, and a peak-to-others ratio decides.

The ports, packets and everything visible at the pins are in the interface
specification (MUSKIE-SYNC interface specification). This document gives the numbers the
design follows from, the data flow, each unit's job and the internal
interfaces between units.

Numbers
-------

============================== ==============================================
quantity                       value
============================== ==============================================
core clock                     140 MHz, period 7.142 ns (115 MHz,
                               8.695 ns, up to release 2.0)
samples per stream             625 kS/s, one every 224 core cycles at
                               140 MHz; the testbench keeps one every 184
aggregate input                one sample every 11.5 cycles on average in
                               the testbench, 14 on the air at 140 MHz
OFDM symbol                    64 samples plus 11 of cyclic prefix, 75
                               samples, 13,800 cycles in the testbench
                               (16,800 on the air at 140 MHz)
history                        128 samples per stream (23,552 cycles)
first sync symbol              even subcarriers only: two equal halves of 32
                               samples (Schmidl-Cox, L = 32)
second sync symbol             known reference S2[k] on the used subcarriers
used subcarriers               k = -25 to -1 and 1 to 25 (50 bins)
offset range                   fractional from the Schmidl-Cox phase, integer
                               -2 to +2 subcarriers
============================== ==============================================

Time and sample numbering
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream counts its own samples from 0 after a core reset (24 bits,
wrapping). The sample index ``t`` of stream ``s`` is that count. A burst is
located by ``T``, the index of the first sample of the useful part of its
first sync symbol (after that symbol's cyclic prefix). With that origin:

================================ ================================
part                             samples
================================ ================================
sync 1 (cyclic prefix, useful)   T-11 to T-1, T to T+63
sync 2                           T+64 to T+74, T+75 to T+138
data symbol j (0 to D-1)         T+139+75j to T+149+75j,
                                 T+150+75j to T+213+75j
================================ ================================

D, the number of data symbols in a burst, is a configuration value from 1
to 8. Every FFT window starts ``B`` samples early, inside the cyclic prefix
(the back-off, configuration value 0 to 3, default 2), so the window of
the second sync symbol is T+75-B to T+138-B and that of data symbol j is
T+150+75j-B to T+213+75j-B.

A data symbol's window is transformed turned cyclically back to its on-time
start. The job reads T+150+75j to T+213+75j-B and, in place of the last B
samples, their copies in the cyclic prefix, T+150+75j-B to T+149+75j. The
back-off then puts no phase ramp of -2 pi k B / 64 on the bins, which the
channel estimate's interpolation across a wide pilot gap would not survive.

Data flow
---------

Samples enter on the west edge and move east::

  chan_* -> sample_capture -> sample_history (4 banks) -> coarse_detector
         -> search_control (cordic_vectoring, shift_add, correlator_lane x LANES,
            peak_search)
         -> job_scheduler -> phase_rotator -> fft64 (complex_multiplier)
         -> channel_estimator -> equalizer -> output_queue -> dm_*

  host_rx -> host_link -> config_decoder -> tables and thresholds
  slot_tracker (slot map) -> reports -> host_link -> host_tx

A burst is acquired in five steps.

#. The coarse detector runs the Schmidl-Cox half-symbol autocorrelation P and
   energy R on every stream and fires when the plateau test passes. It gives
   the coarse start ``c`` and P at the peak.
#. The CORDIC turns P into the fractional offset.
#. The lanes test the 32 timing hypotheses c-16 to c+15 against the
   quantized first-symbol reference, in rounds of LANES hypotheses. The
   peak-to-others test picks ``T``.
#. The second sync symbol's window is rotated by the fractional offset and
   transformed. The lanes test integer offsets -2 to +2 against S2 in one
   pass, and the peak-to-others test picks ``d``.
#. The slot tracker writes the slot map and sends a report; the job
   scheduler takes the burst's data symbols.

Each data symbol queues an FFT job once the last sample of its window
(T+213+75j-B) has been written, so the back-off also shortens the wait. The
job loads
the window through the rotator, which now removes the fractional and the
integer offset, transforms it, estimates the channel at the pilots,
interpolates, equalizes and queues the data subcarriers for the demapper.

Coarse detection
----------------

For every sample x[n] of a stream the detector updates, per stream and in
flops::

  P[n] = P[n-1] + a[n] - a[n-32],   a[n] = x[n] * conj(x[n-32])
  R[n] = R[n-1] + e[n] - e[n-32],   e[n] = |x[n]|^2
  Q[n] = Q[n-1] + e[n-32] - e[n-64]

R is the energy of the newer half of the 64-sample window and Q that of the
older half.

Every term is scaled to the accumulator format before it is added (the
detector's section gives the format), so that a term subtracted 32 samples
later is exactly the one that was added. After a core reset a stream's
history holds stale samples, so:

* a[n] is zero until 32 samples of the stream have been written since the
  reset (n < 32), because x[n-32] would be stale;
* the subtract term a[n-32] is zero until 64 samples have been written
  (n < 64), because it would remove a term that was never added;
* e[n-32] is zero for n < 32, in R and in Q;
* the subtract term e[n-64] is zero for n < 64.

With these rules P, R and Q after the reset hold only samples written since
the reset, whatever the RAMs held before.

The detector fires on a stream when ``256 * mag(P) > thr_coarse * max(R, Q)``
and ``R >= 16 * energy_floor`` hold for at least ``plateau_min`` consecutive
samples, where mag() is the max-plus-three-eighths-min magnitude
approximation. It keeps the sample of the largest mag(P) in the run and P
there, and fires when the run ends or reaches 16 samples: c = n_peak - 63.
A stream that has fired stays quiet (its sums still run) until the search
rejects it or its burst's last data symbol has been taken.

We normalize by the larger half because the magnitude of P is at most the
square root of R * Q. At a ratio of 0.75 the test can then pass only while
the older half holds less than about twice the energy of the newer one. With R alone the
ratio has no such bound on the trailing edge of a strong burst, where strong
samples 32 back meet weak new ones. A weak burst that starts shortly after a
strong one then fires on that edge, or its peak is pulled ahead of the
plateau by a single strong sample and the search window misses T. R + Q is
no cure, because it passes with the older half up to about five times the
newer and it passes earlier than R on every rising edge.

Timing and frequency search
---------------------------

Each lane holds one hypothesis and takes one broadcast sample (or bin) per
cycle from the shared shift-add block. The shift-add block computes the odd
multiples 1, 3, 5, ..., 15 of the sample's I and Q. The reference taps are
5-bit two's-complement numbers from -15 to +15, so every tap is an odd
multiple shifted by 0 to 3 places, with a sign. Each lane selects its
multiples per tap, registers them, and accumulates the complex product
x * conj(r) over segments of 8 samples. A lane's score is the sum over the
eight segments of mag() of the segment sums, because with the integer
offset still unknown a coherent 64-sample sum would cancel at two
subcarriers.

*Timing.* The 32 hypotheses h = 0 to 31 stand for T = c-16+h. A round takes
LANES consecutive hypotheses and streams the 63 + LANES samples that they
need, lane l of round r holding h = r * LANES + l. A round starts once its
last sample has been written and while its first sample is at least one
write away from being overwritten. Rounds of different streams run in the
order of their deadlines.

*Frequency.* The second sync symbol's bins Y[k] are streamed in natural
order (position i = k + 32, i = -2 to 65, with zeros outside 0 to 63)
against S2 in the same order, lane l holding the offset d = l - 2. With
fewer than five lanes the pass is repeated.

*Decision.* Each stage keeps its scores; the peak must beat ``thr / 16``
times the largest score that is neither the peak nor one of its two
neighbours. The neighbours are left out because a burst that starts
between two samples scores alike on both. A rejected stream is released
and reported. From release 3.1 thr has a floor (Threshold change of
release 3.1, below).

Fractional and integer offset
-----------------------------

The angle of P, in units of 2^16 per turn, is theta = 2^15 * eps for an
offset of eps subcarriers, so the correction is a phase step of
``-theta / 32`` per sample (16-bit phase, 2^16 per turn). The integer
offset d adds ``-1024 * d``. The rotator starts each FFT window at phase 0
(a data symbol's at its on-time start, with the samples from the cyclic
prefix 64 steps back); the channel estimate of each symbol takes up the
common phase.

FFT, estimation and equalization
--------------------------------

The FFT is memory based, radix 2, one butterfly per cycle, over two 64x64
RAMs in ping-pong. A RAM word holds two complex points (16 + 16 bits each).
Words 0 to 31 hold the symbol, words 32 to 63 the channel estimates of the
symbol being equalized. The history stores sample n of stream s in bank
{n[5], n[0]}, so x[n] and x[n+32] come from two banks in one cycle, and
the load is merged with the first butterfly stage. The complex multiplier
serves the twiddles during the transform and the equalizer afterwards.

The pilots are given by the pilot map (positions and signs, interface
specification). LS estimation at a pilot is the received bin times the
pilot's sign. Between two pilots the estimate is interpolated linearly, and
outside the outermost pilots the nearest pilot's estimate is held. The
equalizer multiplies each data bin by conj(H) and scales by the reciprocal
of ``|H|^2``, found by normalization and a table. The reliability is derived
from ``|H|^2``.

Output queue
------------

A data job is admitted only when the output queue can take its whole
symbol, so the engine never stops part-way, and acquisition jobs, which
never write the queue, keep running while the demapper stalls. The queue
reserves the space at admission. It bypasses the RAM only when one
occupancy count (RAM entries, reads in flight and the skid) is zero. A data
job whose first window sample is about to be overwritten is dropped; the
drop is kept per stream (first lost symbol and count) outside the queue,
and one error word is queued from that record before the stream's next
symbol once space is free. It waits while a data job runs, so that it never
falls between two words of that job's symbol.

Budgets
-------

*Port budgets.* The channelizer takes 5.65 ns of the 7.142 ns period on
each side, and its logic does not get faster with our clock, so 1.49 ns
are left inside the block. Less the 0.26 ns of setup uncertainty and about
0.35 ns of flop setup, about 0.9 ns remain for the input buffer, the wire
and the spread of the clock tree, so chan_* land in registers beside the
west pins with no logic in front, and chan_ready leaves straight from a
register beside its pin. The layout moves these flops to their pins after
global placement, because their fanout would pull them into the core. The
demapper leaves 3.24 ns inside, the host link 12 ns of its 20 ns period.
At 150 MHz the channelizer would leave 0.76 ns, less than the input path
measured at the typical corner, which is why the faster grade is 140 MHz.

*RAM pins.* Every RAM input comes from a register and every read lands in
one. Hold on DIN and BM is 1.03 to 1.08 ns at the slow corner and 0.36 to
0.42 ns at the fast one, on ADDR 0.85 and 0.34 ns. The RAM clock pins are
therefore tapped near the root of the core tree, at least 0.85 ns (slow)
and about 0.45 ns (fast) ahead of the flops that drive them, which the read
paths get back: a 2P read takes 6.56 ns at the slow corner, about 7.5 ns
with the derate, the wire, the read flop's setup and the uncertainty, so at
7.142 ns its slack is about 0.95 L - 0.47 ns for a lead L. In release 3.0
each history RAM's read clock leads its own read registers by 1.01 to
1.14 ns at the slow corner on the routed block, and the read group keeps
+0.52 to +0.71 ns (release record). The flow reports the read group at
placement, with the RAM clock pins timed 0.85 ns early while the clocks
are ideal, after the tree and at sign-off (``make path-classes``).

*Clock gates.* A clock gate's clock pin sits near the root of the subtree
that it drives, so once the tree is built the gate sees the clock earlier
than its registers by the subtree's insertion delay, 0.4 to 0.8 ns at the
slow corner, and its enable must settle before that early edge. While the
clocks are ideal (global and detailed placement, their timing reports), the
layout gives the clock pin of every ``sg13g2_slgcp_1`` a latency of
-0.8 ns, so that the enable paths are timed and placed against the early
edge, and its output a latency of 0, so that the gated registers keep the
ideal clock. From the tree on the clocks are propagated and the latency is
dropped. The enable paths, which end at the gates' GATE pins, form a path
group of their own, reported at the slow corner after placement, after the
tree, after global routing and on the extracted routed block
(``reports/STAGE_gate_enable.rpt`` and a ``gate enable worst slack`` line
in the stage's log).

*Latency.* A data job waits for the last sample of its window,
T+213+75j-B, which comes at or before the symbol's last sample T+213+75j
at every back-off. Its stream count changes two cycles after the sample is
taken at chan_*, the scheduler raises job_valid three cycles later, and
without contention the engine takes the job at once. The equalizer's walk
starts three steps ahead of the first data position p, whatever the pilot
map, so the FFT datapath gives its first demapper word 298 cycles after the
handshake, or 301 when p = 33 (the datapath section gives the schedule).
From the window's last sample that is 303 cycles, 306 when p = 33, so the
bound of 330 cycles from the symbol's last sample holds for every pilot map
that the configuration decoder accepts and every back-off from 0 to 3. At
B = 2 the window ends two samples (448 cycles) before the symbol does, and
the bound also holds for an acquired T up to two samples late. The top
testbench measures 305 cycles at B = 0 with p = 17 (the tables run), and
the workload 298 cycles for its worst uncontended symbol.

*Search and history deadline.* At LANES = 4 a timing round takes 80 cycles
(63 + 4 reads, 11 to drain, one each to choose and clear) and a search needs
8 of them, 695 cycles with the CORDIC and the decision; the frequency stage
adds 168 cycles after its transform. Round r reads samples c-16+4r to
c+50+4r, so it can start once sample c+50+4r is written and must start
before c-16+4r is one write from being overwritten, a window of 61 samples
(11,200 cycles). Sixteen bursts in one slot need 16 x 8 x 80 = 10,240
cycles of rounds, about 56 sample periods, against 46 + 4r periods that the
rounds up to r have; the search section gives the full argument. The
workload measures 6,031 cycles for the worst of 16 bursts in one slot,
against 13,800.

Power
-----

The workload run (16 bursts in one slot, 1.6 ms) sets the power target:
at most 38.5 mW at the typical corner from release 1.2, 30% below the
55.06 mW of release 1.1. Almost all of release 1.1's power followed the
clock. A flop that is clocked every cycle draws about 4.9 uW from its
clock pin and about 1.7 uW of leaf-net power, whether or not it loads,
while a flop behind a closed gate draws about 0.15 uW. So the power is
taken out where registers are clocked without need.

*What is gated.* A bank of eight or more flops whose new value is needed
in under about half the cycles of the workload gets a gate through the
``clock_gate`` wrapper (an ``sg13g2_slgcp_1`` whose test pin takes
``scan_en``). Need is measured from an RTL run of the workload, not read
from the RTL's enables, because a bank can load in every cycle with
nothing to hold: the search queue ring turns every cycle, yet on average
only 1.9 of its 16 entries are in use. Its stage bits keep turning, and
each entry's payload is gated on whether the entry moving in is in use.

*Enables.* A gate's enable is the bank's load condition, the select of the
hold multiplexer that it replaces, and the bank is assigned in every
branch behind the gate, so that a gate held open changes the stored value.
A valid flag or a counter that must not repeat a pulse keeps an exact
enable of its own. A bank whose reset value is not zero also has its gate
open while the reset is asserted. A two-state simulation starts with the
internal reset already low, so such a bank sees no reset edge and must
take its value from a clock edge in reset. A bank whose load condition
passes long arithmetic (the scheduler's decision, the search's deadline
tests, the decoder's packet length compare) stays ungated, because its
enable would have to settle 0.8 ns before its registers' edge (Budgets,
Clock gates).

*What is not gated.* Port registers (loaded from input pins or driving
output pins), synchronizers, reset synchronizers and spare flops stay on
the free clocks, so that no gate subtree sits on a port path and no
crossing depends on a gate. The floorplan check lists the port registers
and fails if one sits behind a gate.

*RAMs and tree.* The single-port RAMs read only on reads, since a write
with the read enable high is charged as a read too. ``sg13g2_buf_2`` is
among the tree's buffers, since most leaves now sit behind gates.

Release 1.2 measures 23.12 mW with 240 gates and 86.8% of the function's
registers behind one. The units' documents list every gate with its bank
and enable, and the power record in ``runs/`` gives the table per unit
before and after.

Sizing
------

The requirements estimate the block at about 31,000 placed cells, a figure
that holds until trial synthesis. The trial synthesis (``runs/``, first
synthesis record) found every unit at about twice its estimate, and LANES
is at 4, its smallest value. The planned size is therefore the trial
figure: about 60,500 synthesized and 74,300 placed cells at LANES = 4, of
which about 12,800 are registers. The block is neither padded nor cut to
meet a cell count.

=============================== ============ ==================
unit                            estimate     trial synthesis
=============================== ============ ==================
coarse detector                 4,000        8,161
search at LANES = 4             5,500        13,313
FFT datapath                    8,500        14,697
control units                   6,000        about 17,000
=============================== ============ ==================

The unit figures are each unit synthesized alone after the area work of
the trial (a clock gate per stream in the coarse detector, one rotation path
in the FFT, an 8-word tx FIFO in the host link). The search figure
includes the register after the selects. The whole block at these
figures is 1.28 mm2 of standard cells with scan flops and 0.868 mm2 of
RAMs. The sign-off's size limit, ``cells = 62000``, is a ceiling of twice
the requirements' estimate of 31,000 placed cells, against which the
sign-off's size check counts the synthesized cells without buffers and
ties. It is not this corrected planned size of about 60,500 synthesized
cells, which lies just under the ceiling.

*Outline.* At 53% starting utilization the core needs
(1.28 + 0.868) / 0.53 = 4.06 mm2, so with an aspect of 1.5:1 and the long
edges north and south the core is 2,466.24 x 1,644.30 um (5,138 sites by
435 rows) inside a die of 2,486.40 x 1,666.98 um. The outline is frozen at
these figures, which the final RTL gives.

Compact outline (release 2.0)
-----------------------------

Release 2.0 puts the same design on a smaller outline for the chip's floor
plan. The die goal is at most 3,400,000 um2, 18% below the 4,144,779 um2
of releases 1.0 to 1.2, still 1.5:1 with the long edges north and south.
Function, ports and their edges, clocks, modes, the cell list and the
power goal stay, and the revision is 0x30.

*Outline.* The floorplan takes the most rows whose 1.5:1 core, on the
0.48 x 3.78 um site and row grid and with the 10.08 um and 11.34 um
margins, keeps the die within the goal. That is 393 rows of 4,642 sites,
a core of 2,228.16 x 1,485.54 um (3.310 mm2) and a die of
2,248.32 x 1,508.22 um (3,390,960 um2). One more row (394 rows, 2,233.92 um
wide) gives 3,408,169 um2 and misses the goal, so the height is fixed.
Release 1.2's 1.438 mm2 of cells and 0.868 mm2 of RAMs fill 69.7% of the
core, against 56.9% before, and the cells fill about 59% of the core
outside the RAMs, against 45%. The 53% starting utilization of the
requirements set the first outline, which stays frozen for releases 1.0
to 1.2.

*West stack.* The east edge comes in by 238 um and takes the empty
quarters, but the west stack loses 159 um of height. Its RAMs, the 8 um
back gaps and the FFT channel at its routed height of 253.5 um take
1,277.3 um, and the two read channels share the 208.2 um left, 104.1 um
each against 183.5 um before. We set the split from global routing on
the new core, not from arithmetic. Three floorplans were placed and
routed globally (the floorplan record in ``runs/`` has their maps and
paths):

========================== ============ ============= ===========
floorplan                  FFT channel  read channels result
========================== ============ ============= ===========
FFT pair in the stack      253.5 um     104.1 um      chosen
even split                 200.6 um     130.6 um      routes
FFT pair on the south edge 253.5 um     299.2 um      overflows
========================== ============ ============= ===========

The FFT pair stays at the foot of the stack with its channel at 253.5 um
and the soft blockage at its east mouth. It routes with no overflow, has
the fewest gcells at 90% or more after the tree and repairs, and the best
setup slack. Moving the pair to the south edge east of the history column
frees the stack, but crowds the FFT logic against the output queue and
overflowed after repair.

*Density.* Global placement runs at a target density of 0.75. With the
eight output-queue gates back, the same floorplan was routed globally at
0.65, 0.70 and 0.75. At 0.65 the placer spread the read-channel logic
thin and the route overflowed by one track after repair; at 0.70 it
routed with 578 gcells at 90% or more and its tightest spot at 105% of
what detailed routing can fill, in the first read channel; at 0.75 it
routed with 127 such gcells and none above 98%, for 84 ps of setup at
global route (floorplan record).

*Spares.* The grid is derived again for the new core: 11 columns by
7 lines at 202.6 x 212.2 um, 77 points of which 12 lie under RAMs or
halos, which leaves 65 groups. A point of the logic is then at most about
147 um from a group.

Late changes
------------

From release 1.1 the block can take a late change on metal alone. The
host reads which revision it talks to, spare cells stand over the whole
core, and a scripted metal-only change writes a new layout from the
released one.

*Revision.* Word 1 of the status report carries the revision in bits
[23:16] (0x11 for release 1.1). Each bit comes from a ``revision_bit``
wrapper that holds one tie-high and one tie-low cell. Synthesis keeps both,
and the bit's net is on the one the value selects, so the value never
folds into the status logic and a new revision moves one net per changed
bit. The sixteen ties stand in pairs, bit 0 first, in one row centred on
the status register bits that take them (``cfg_rep_words[87:80]``), and
the layout fixes them by name after global placement.

*Spare groups.* A typical late fix inverts a signal, gates it with an
enable, chooses between two values, corrects a compare, adds a register
stage, or puts a buffer on a long or early path. A group holds what such a
fix needs once or twice:

=================== ===== ===========================================
cell                count use
=================== ===== ===========================================
NAND2, NOR2         2, 2  enable and polarity fixes, with the inverters
AND2, OR2           1, 1  gating without an inversion
AOI21, OAI21        1, 1  a term added to an existing condition
XOR2                1     a compare or a parity bit
MUX2                1     a choice between two values
INV (drive 2)       2     polarity
BUF (drive 4)       1     a long route or a hold path
antenna diode       2     antenna repair of new wiring, unconnected
scan flop           1     a register stage, in a scan chain
tie-low             4     the inputs, at most 8 on each tie
=================== ===== ===========================================

The gates are fixed and dont_touch, with their inputs on the group's tie
cells and their outputs open. The flop is placed beside them and left
free, with its clock, reset and scan enable on the nets of its domain (the
domain of the nearest scan flop), so the stitch and the tree builder take
it like any other flop and its D is the only tied pin.

The groups stand on a grid of 2,466.24 / 12 = 205.5 um in both
directions (12 columns by 8 lines), where two rows are free of RAMs and
their halos near the grid point. A point of the logic is then at most
about 145 um from a group, and 205 um of Metal2 to Metal5 adds about
40 fF and under 0.1 ns at the slow corner, small against the 7.142 ns
period and within the drive of the spare buffer. Of the 96 grid points,
16 lie under RAMs or halos, which leaves 80 groups. A group is 230 um2,
so the spares take 18,434 um2, 1.3% of the function's cell area.

*Idle outputs.* Every spare gate's output and the tie of each revision
pair that does not drive its bit drive nothing, so the router may run
other nets over them, as a clock leaf wire did over a tie-low in release
1.1. A change that later takes such an output would then have to reroute
that net as well. From release 1.2 each idle output has routing keep-outs,
made where the ties and spares are placed and kept through routing:

======== ================================================== ========
layer    keep-out                                            margin
======== ================================================== ========
Metal1   each shape of the pin and a margin where the cell   0.2 um
         has no other metal
Metal2   the pin and a margin, with room for a Via1 landing  0.1 um
         (0.2 x 0.29 um)
======== ================================================== ========

Their margins stop 0.3 um short of the cell's other signal pins, whose
tie nets reach them by vias. On Metal2 the keep-out, the pin included,
also stops 0.45 um further along the layer, because a landing there is
drawn out to the layer's minimum area (0.144 um2, 0.72 um long at
0.2 um), so a part of a pin next to another pin may stay open on Metal2.
The spare flops are left out, since their outputs join the scan chains.
That makes 1,048 idle outputs (13 in each of the 80 groups and 8 ties)
under 8,660 keep-outs. Global routing leaves them out, since it would
charge each as a whole track of its gcell, and detailed routing goes
round them. The floorplan check lists them and fails on a missing
keep-out, and ``make idle-outputs`` fails on the routed DEF when a wire or
via of another net lies on an idle pin or in its keep-out. A metal-only
change takes away the keep-outs of the pins that it connects and no
others.

Spare names begin with ``spare_``. The sign-off's placed-cell and area
figures include the spares. The project's own checks print them on a line
of their own and leave them out of the function's area and hold-buffer
share, except a spare buffer that a change has taken into use, which
counts as a hold buffer.

Threshold change of release 3.1
-------------------------------

Release 3.1 changes two rules of the configuration decoder. It is built as
a change on metal alone on release 3.0's layout, so cells, placement,
clock trees, pins and every layer below Metal1 stay, and only Metal1 to
Metal5 and their vias change. The interface specification (Thresholds)
gives the values of both releases.

*Ratio floor.* The search's test passes when
``16 * s_peak > thr * s_others``, where s_others is the best score at
least two indices from the peak (Timing and frequency search, Decision).
With a ratio of 1.0 or less the test passes every search whose peak is
unique, noise included, so it no longer tells a burst from an empty
window. The decoder therefore rejects a thresholds packet that asks for
such a timing or frequency ratio, as it rejects a ``data_symbols`` outside
1 to 8. The check is made when the packet's second word arrives, on the
first word, which the decoder has already staged.

*Defaults.* Release 3.0's defaults ask for a timing ratio of 3.0, while
the workload's bursts reach only 1.73 to 2.12 in the model. Every one of
them fails the timing stage, so a host that enables searching without
first sending a thresholds packet finds nothing. Release 3.1 takes as
defaults the thresholds that every testbench case sends (verification
plan, Cases). The other fields (``backoff``, ``plateau_min``,
``max_age``, ``slot_shift`` and ``data_symbols``) keep their defaults.

*Reset values on metal.* A flop's reset value is fixed by its cell, which
a change on metal cannot swap. The four registers whose defaults change
therefore keep their release 3.0 reset values and hold the changed bits
inverted (control units, Configuration decoder).

A derivative with a 512-entry slot map (release 4.0)
----------------------------------------------------

Release 4.0 adds ``muskie_sync_512`` for an air interface of 32 slots a
frame. It is the same RTL with one define, ``MUSKIE_SLOTS_32``, which sets
the slot count in the slot tracker, the configuration decoder, the slot map
RAM wrapper and the top, and names the top ``muskie_sync_512`` so that the
views of both products can sit in one library. Its slot map is one
RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um, against 784.48 x
118.78 um for the 256x64). The other seven RAMs, LANES = 4, the ports,
clocks, modes, budgets, cell list and the 140 MHz core clock are those of
the main product, and so are its limits. The tree's 16-slot build is the
main product's next base-layer release. It has release 3.1's function as
plain RTL (the ratio floor, and reset values of 192, 20, 20 and 90 with no
inverted storage) and is signed off on release 3.0's floorplan. Both read
the same revision (0x50 in release 4.0, 0x60 in release 4.1), and bit 24
of status word 1 tells them apart. Its tie is a
``revision_bit`` like those of the revision, kept by synthesis and fixed by
placement beside them.

*Function of the derivative.* A slot takes five bits of T, a frame is
32 * 2^slot_shift samples, the seed index has nine bits and the sweep after
a core reset writes 512 entries (interface specification, Slot map). The
64-bit entry has no spare bit on the main product (1 + 4 + 4 + 24 + 16 + 3
+ 8 + 4), nor has word 1 of the acquired report (4 + 4 + 24). The entry
therefore leaves out the stream, which its index gives, and the reports
carry the whole slot where no field has to shrink: in a fourth word of the
acquired report, which its header's count shows, and in 5 of the 20 zero
bits of the evicted report's word 2.

*Ageing pass.* Up to release 3.1 a pass took 4 cycles an entry and 5 for an
evicted one, whose report took the fifth. For 512 entries that is about
2,060 cycles, or 2,560 when every entry is evicted, which happens with a
``max_age`` of 0 (legal while searching) or with a seeded map that ages out
at once. In the 16-burst slot the searches end about every 418 cycles (the
last of 16 bursts at 6,686 cycles, one search alone taking 465), so up to
seven acquisitions would arrive during one pass against a queue of four. We
shorten the pass rather than deepen the queue. Reads and write-backs
interleave on the single port: entry i+1 is read in the cycle between two
write-backs, its data comes back three cycles after the read, and it is
written back in the next odd cycle. A pass is then 2 cycles an entry plus
four of pipeline, 516 cycles for 256 entries and 1,028 for 512, and an
eviction adds nothing, because its report goes to the report arbiter
without holding the pass. At 418-cycle spacing at most three acquisitions
arrive during the longest pass, so the acquisition queue of four entries
and the tracker's order queue of eight (four acquisitions, one ageing and
one seed) keep their sizes on both products. The pass applies to the main
product as well, since it is the same RTL.

*Reports behind a pass.* The tx FIFO holds 8 words and a report goes in
only whole, while the host takes a word every 20 ns and its reads reach
``tx_free`` only through the pointer synchronizers. When acquisitions have
waited behind a pass, their reports are decided about 7 cycles apart, so
up to release 3.1 the third was dropped (4 + 4 words fill the FIFO before
any read comes back) although the host read at full rate. From release 4.0
an acquired report that finds too little room waits for it for at most 64
core cycles. A 5-word report drains in about 14 core cycles at the host's
rate, against about 418 cycles between acquisitions, so at the specified
rates no acquired report is lost. Evicted reports keep whole-or-drop and
never stall the pass, and a host that holds ``host_tx_tready`` low still
makes reports drop and be counted, each acquired report after 64 cycles.

*Slot map read.* The 512x64's clock-to-DOUT is 6.42 to 6.56 ns at the slow
corner, against 5.15 to 5.29 ns for the 256x64, so the 1.8 ns spare of the
1P reads does not hold for it at 7.142 ns. Its read is budgeted as the
history reads are: the tracker's ``ram_read_data`` register is the flop at
the pins, with nothing between DOUT and its D, the RAM's clock pin takes
an early tap of the tree, measured on extracted parasitics against that
register's own clock, and the read is a path group of its own at every
stage.

*Floorplan.* The derivative keeps release 3.0's outline (die 2,248.32 x
1,508.22 um), pins, power grid, west history stack, FFT RAMs and output
queue, so a chip with room for ``muskie_sync`` takes ``muskie_sync_512`` in
its place, and a project check compares the two products' LEF abstracts
(outline, pin names, layers and positions). The slot map stays on the north
edge with its pins facing south, between the host pins and the clock and
test pins, and reaches 72.56 um deeper into the core. The tracker, decoder
and host link below it lose about 0.058 mm2 of rows with the halo, so
utilization goes from 71.4% to about 73.1%. Spare groups that fall under
the new macro and its halo move to the nearest free rows at the grid's
pitch. Release 3.0's hot gcells were in the first read channel and the FFT
channel's mouth, so the north area's density and congestion are read first
at the derivative's first placement.
Layout of the 32-slot derivative (release 4.0)
----------------------------------------------

``muskie_sync_512`` is the same RTL built with ``MUSKIE_SLOTS_32``. Its
slot map holds 512 entries in an ``RM_IHPSG13_1P_512x64_c2_bm_bist``
(784.48 x 191.34 um) where the main product has an
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um). A chip takes
it in place of ``muskie_sync``, so it keeps release 3.0's outline, pins,
power grid, west stack, FFT RAMs and output queue, and its abstract
must match the main product's in outline, pins and blockages
(``make lef-compare``). Its design file is
``designs/muskie_sync_512.json``, and ``make gds
DESIGN=designs/muskie_sync_512.json`` builds it into
``build/muskie_sync_512`` with the main product's flow.

*Slot map.* The slot map keeps its place on the north edge between the
host pins and the clock, reset and test pins, with its pins facing south
into the control logic. The width is the same, so both pin regions stay,
and the extra height of 72.56 um goes into the core. The RAMs then take
924,531 um2 of the 3.310 mm2 core against 867,609 um2, and the block is
about 73% utilized with spares against release 3.0's 71.4%.

*Pins.* Every product places its signal pins where release 3.0's final
DEF has them (``flow/pin_positions.tcl``, written by
``scripts/pin_order.py --positions``). Placed anew by region, the
demapper group came out two tracks higher on the east edge with the
derivative's netlist. With the file, release 3.0's netlist gets exactly
the layout that placement by region gave it.

*Placement and routing.* The taller slot map takes 56,900 um2 of the
free area. At the main product's placement density of 0.75 the
derivative's global route overflowed by one to seven tracks after
repair, in the first read channel, the capture column or over the
stream counters. It is placed at 0.78, and Metal4 keeps 10% of its
tracks for detailed routing instead of 15%, with which it routes with
no overflow (floorplan record of the derivative in ``runs/``).

*Spares.* The taller slot map and its halo cover three grid points of
line 6 (y = 1,390.8 um, x = 1,124 to 1,529 um) more than 12 rows deep,
beyond the reach of the usual search. Such a point takes the first two
free rows below the halo at its own x (y = 1,285.2 um), so the groups
along the line keep the grid's pitch of 202.6 um. The point west of them
moves a quarter pitch sideways beside the halo, as the usual search
allows. The derivative keeps 65 groups.

*Capability bit.* Bit 24 of status word 1 is 1 on the derivative and 0 on
the main product. It comes from a ninth ``revision_bit`` wrapper,
``u_config.u_capability_bit``, whose two ties synthesis keeps and the
layout fixes right after those of revision bit 7, with a keep-out on the
idle one, so that it too can change on metal alone.

*Slot map read.* The 512x64 gives its read data 6.42 to 6.56 ns after
its clock at the slow corner, against 5.15 to 5.29 ns for the 256x64,
as late as a history read. It is budgeted like the history reads. Every
read lands in the tracker's ``ram_read_data``, a register at the RAM's
pins. The RAM's clock pin is tapped near the root of the core tree, and
since the slot map stands beside the clock port, its tap leads its read
registers by about 1.4 ns at the slow corner. Every stage reports the
read of each RAM as a path group of its own
(``reports/STAGE_ram_reads.rpt`` and its ``read group`` lines), with the
lead over the read registers once the tree is built. On the sign-off's
extraction the derivative's slot map read keeps:

======================= ========= ========= =========
figure                  slow      typical   fast
======================= ========= ========= =========
read group slack        +1.069 ns +3.447 ns +4.784 ns
lead over its registers 1.429 ns  0.890 ns  0.577 ns
======================= ========= ========= =========

Units
-----

Each unit's own section (``doc/units/``) gives its number formats,
pipeline and schedule. The internal interfaces are below; every bus is
registered at its source unless it says otherwise.

.. include:: units/interfaces.rst

