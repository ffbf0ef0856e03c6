Timing and frequency search
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search takes each burst that the coarse detector reports and finds its
timing ``T`` (one of the 32 hypotheses c-16 to c+15) and its integer offset
``d`` (-2 to +2 subcarriers). It is four modules. ``search_control`` keeps
the queue of searches, reads the history and the FFT bins, and instantiates
the others: one ``shift_add`` block, ``LANES`` copies of
``correlator_lane``, each behind its own clock gate, and ``peak_search``.
``cordic_vectoring`` sits at the top level and is driven through the
``cordic_*`` port.

Every cycle at most one sample (or bin) is broadcast. The shift-add block
forms its odd multiples, each lane picks the multiples that its reference
tap asks for and accumulates the complex product, and every 8 taps a lane
hands a segment sum to the peak search. The peak search turns segment sums
into scores and keeps the running peak of the search in progress. The
model of all four modules is ``model/search.py``.

Number formats
..............

All values are two's complement unless they are called unsigned.

========================= ======= ===============================================
quantity                  bits    definition
========================= ======= ===============================================
sample into the lanes     14      history sample: its 12-bit I or Q, sign-extended
                                  (bc_sample carries it shifted left by 2);
                                  FFT bin: bits 15:2 of its 16-bit I or Q
reference tap component   5       -15 to +15; the value -16 acts as 0
odd multiple k*x          14-18   k = 1, 3, ..., 15, each at its own width
selected product          18      x times the tap magnitude, inverted
                                  (ones' complement) for a negative tap
segment sum re, im        22      sum over 8 taps of the complex product
magnitude                 22 u    max(abs re, abs im) + floor(3 * min / 8)
segment part              17 u    magnitude >> 5
score                     16 u    sum of the 8 segment parts, saturated at 65535
ratio product             24 u    thr * others
========================= ======= ===============================================

The lanes correlate against the conjugate of the reference, so for a
sample (xI, xQ) and a tap (rI, rQ)::

  re = sum of (xI * rI + xQ * rQ)
  im = sum of (xQ * rI - xI * rQ)

No sum can overflow. A segment sum is at most 8 * 2 * 8192 * 15 =
1,966,080, below 2^21. The score is the only value that saturates. A burst
at -17 dBFS (rms 300) scores about 2,600 at its timing peak in the unit
tests, so a score saturates only for signals near full scale that also
match the reference closely.

Shift-add block
...............

The block takes bc_sample straight from the read data (search_control
only picks the history word, the bin or a zero), forms the odd multiples of
I and of Q, and registers them (mult_i, mult_q). The multiple
2k+1 is in bits 18k+17:18k of each bus. The multiples 9x to 15x read
bc_sample_copy, a second register with the 28 bits of the sample that are
used, so that each broadcast bit drives half the adders. It is loaded with
bc_sample and behind the same gate.

======== =====================
multiple formed as
======== =====================
1x       x
3x       x + 2x
5x       x + 4x
7x       8x - x
9x       x + 8x
11x      x + 2x + 8x
13x      x + 4x + 8x
15x      16x - x
======== =====================

Tap select encoding
...................

search_control decodes each tap component into a 7-bit select code once per
broadcast sample, and the code travels down the lanes with the tap.

====== ======== ==================================================
bits   field    meaning
====== ======== ==================================================
6      zero     the component is 0 (or -16): the product is 0
5      sign     the component is negative
4:3    shift    number of trailing zero bits of the magnitude
2:0    odd      (magnitude >> shift - 1) / 2, which multiple to take
====== ======== ==================================================

For example -12 is magnitude 12 = 3 << 2, so zero = 0, sign = 1, shift = 2
and odd = 1. The lane takes multiple 3 from the bus and shifts it left by
2. A product with a negative sign is inverted before the product register,
and the +1 that completes its negation enters the accumulator as a carry,
so no lane needs a negating adder.

A tap word in the delay line is 19 bits: active (the lane's tap index j is
0 to 63), first in segment (j mod 8 = 0), last in segment (j mod 8 = 7),
first segment (j < 8), last segment (j >= 56), then the I and Q codes.

Lanes and the tap delay line
............................

Lane l of a round holds hypothesis base + l and meets broadcast sample m
with tap index j = m - base - l. Its tap register loads the tap register of
lane l-1 whenever a sample is broadcast, so the reference table is read
once per sample, for lane 0 (j0 = m - base), and lane l sees that tap l
samples later. The tap register is cleared at the start of every round, so
no stale tap of an earlier round can reach a lane. The clear also keeps the
product register's valid bit low, and the accumulators ignore the product
register during the clear cycle itself, so a product of an earlier round
never reaches a segment sum of the new one.

Each lane holds these registers:

================= ==== =====================================================
register          bits contents
================= ==== =====================================================
tap_out           19   the lane's tap word, one stage of the delay line
product register  79   product_ii, product_qq, product_qi and product_iq
                       (18 bits each, inverted for a negative tap), sign_i
                       and sign_q, product_valid, and the tap's first and
                       last in segment and first and last segment flags
low_re, low_im    22   low halves (bits 10:0) of the segment accumulators
high step         25   carry_re and carry_im (2 bits each), high_step_re
                       and high_step_im (8 bits each), and the valid bit and
                       tap flags of the product, one cycle on
high_re, high_im  22   high halves (bits 21:11) of the segment accumulators
closed_low_re,    22   low halves of the segment that closed last
closed_low_im
segment outputs   3    seg_done, seg_first and seg_last
================= ==== =====================================================

At LANES = 4 the product registers are 316 flip-flops, and the whole block
synthesizes to 575 more cells with them than without.

The accumulators add in two halves of 11 bits, so no carry runs across 22
bits in one cycle. In the cycle after the product register, each low half
adds the low 11 bits of its two terms, the two sign carries and its own
value (or 0 when the segment opens). The sum is at most 3 * 2047 + 2 =
6,143, so it hands a carry of 0 to 2 to the high half. In the same cycle the
signed high parts (bits 17:11) of the two terms are summed into the 8-bit
high step. One cycle later the high half adds the high step and the carry.
The low half of a closing segment is also copied into closed_low, because
the running low half already takes the first product of the next segment
while the high half finishes. seg_re is {high_re, closed_low_re} and
seg_im likewise, and both are valid in the cycle of seg_done.

The lanes finish their segments on different samples, lane l one sample
after lane l-1. With 8 or fewer lanes no two segment ends fall on the same
sample, so one magnitude unit in peak_search serves 8 lanes. With more than
8 lanes a second unit serves lanes 8 and up. Only lanes l and l+8 can end a
segment together.

The pipeline of one sample, counted from the cycle g in which its history
read is granted (or its bin is requested):

======= ==============================================================
cycle   step
======= ==============================================================
g       read granted; bin_req for a bin, or a zero for a position
        outside 0 to 63
g+2     ref_index holds j0
g+3     sample and ref_tap arrive; tap decoded
g+4     bc_valid, bc_sample and the lane 0 tap word registered;
        multiples formed
g+5     multiples registered, lane taps shifted; selects and inversion
g+6     products, signs and tap flags registered; low halves accumulate,
        high steps summed
g+7     low halves, carries and high steps registered; high halves
        accumulate
g+8     segment sum and seg_done; magnitude unit picks the lane, forms
        abs re and abs im and compares them
g+9     larger and smaller abs registered; max + 3/8 min
g+10    segment part registered; score updated
g+11    finished score registered; running peak updated
======= ==============================================================

The running peak holds the result of the last sample from cycle g+12, so a
round waits 11 cycles after its last read before its result is saved. The
broadcast register at g+4 is there for the floorplan: the history read
registers sit beside the RAMs on the west edge, and the wire from them to
the shift-add block needs a cycle of its own.

The split accumulators at g+6 and g+7 and the abs register at g+9 were
added for 140 MHz. Each takes a carry chain of 22 bits or more out of a
single cycle, and each adds one cycle to the drain.

Peak search
...........

For scores s_0 to s_(N-1) of one stage (N = 32 for timing, 5 for
frequency), the peak p is the first index of the largest score, and
"others" is the largest score at an index at least 2 away from p (0 if
there is none). The neighbours are left out because a burst that starts
between two samples scores alike on both. A stage passes when::

  16 * s_p > thr * others

with thr_timing or thr_freq, so thr is the required ratio in sixteenths
(thr = 24 asks for a ratio above 1.5). The product thr * others is formed
one threshold bit per cycle, and the decision takes 10 cycles.

The magnitude unit takes two cycles. The first picks the finished segment,
forms abs re and abs im, and compares them. Both start from the ones'
complement of the segment sums, because ones re + ~ones im + sign re +
~sign im equals abs re - abs im, so the compare does not wait for the abs.
The register between the cycles holds the larger and the smaller abs. The
second cycle forms max + floor(3 min / 8) as (8 max + min + 2 min) / 8, one
sum of three rows, and keeps bits 21:5 as the segment part.

Scores arrive in index order, one at a time, so the peak search keeps the
result as four values that it updates with each score s at index i:

========== =======================================================
value      meaning
========== =======================================================
index      p so far
peak       s_p so far
others     the best score at least 2 away from p so far
prior      the best score at indices up to i-2
========== =======================================================

When i = 0 or s > peak, the new peak is (i, s) and others takes the old
prior. Otherwise, when i >= index + 2, others takes the larger of others
and s. In both cases prior then takes the old peak (0 at i = 0). The model
checks that this gives the same result as the definition above. These four
values (53 bits) are what a timing search keeps between rounds.

Queue of searches
.................

The queue holds one entry per stream, 93 bits each, in a ring of 16
registers that rotates every cycle. Each entry passes the head once every
16 cycles, and all reads and writes of the queue happen there. We chose
the ring because an addressed table of 16 entries needs a write enable and
a 16-way read select on every bit, which we estimated at about three times
the cells.

========= ====== ================================================
bits      field  meaning
========= ====== ================================================
92:91     stage  0 empty, 1 timing, 2 waiting for the FFT
90:67     c      coarse start from the detector
66:56     angle  cordic_angle >>> 5
55:53     round  next timing round
52:48     index  running peak index (the timing result in stage 2)
47:32     peak   running peak (the timing score in stage 2)
31:16     others running others
15:0      prior  running prior
========= ====== ================================================

A detection is taken when det_ready is high (no intake in progress). The
CORDIC vectors det_p, and the entry is written at the stream's next pass
of the head. The entry keeps the angle in 11 bits, and the fractional step
frac = -(cordic_angle >>> 5) is formed from it when the FFT job is
requested. The first round starts about 45 cycles after the detection.

At the head, in this order of priority, search_control:

#. writes back the result of a round or of a timing stage for that stream;
#. writes a new entry from the intake;
#. refreshes the margin of the entry chosen for the next round;
#. drops the entry if searching is disabled, rejects it if its deadline
   has passed, offers it as the next round if its round is ready, or hands
   it to the FFT request if its second-symbol window is written.

The round chosen next is the ready one with the least margin. When the
lanes finish a round they continue the same search if its next round is
ready and its margin is no larger than the chosen one. Otherwise its state
goes back to the ring and the chosen search is loaded.

Round schedule
..............

Timing round r covers hypotheses h = LANES * r to LANES * r + n_r - 1,
where n_r is LANES except in the last round (32 - LANES * (R - 1) with
R = ceil(32 / LANES)). It streams the 63 + n_r samples c - 16 + LANES * r
onward, and lane l uses reference tap m - T_l for sample m, with
T_l = c - 16 + LANES * r + l. Lanes n_r and up stay clock-gated.

The frequency stage streams positions i = d0 to d0 + n + 62 of the second
symbol's bins, where lane l holds d = d0 + l, and uses reference 2 at
natural position i - d. Positions outside 0 to 63 stream zeros without a
bin read. With 5 or more lanes there is one pass (d0 = -2, n = 5,
positions -2 to 65). With 4 lanes there are two passes, d = -2 to 1 and
then d = 2, and the running peak stays in the peak search between them.

Deadline rule
.............

Let count be the stream's stream_count (samples written) and diff =
count - c. The detector fires after sample c + 63 has been written, so diff
is at least 64, and the queue works with diff modulo 256 from the low 8 bits
of count and c. Every search ends before diff reaches 320. For timing
round r with first sample f = c - 16 + LANES * r and last sample
f + n_r + 62:

* the round is ready when count > f + n_r + 62;
* it has expired when count > f + 126;
* its margin is f + 126 - count, in writes left.

A round starts only if it is ready and has not expired. Sample f is
overwritten by the write of sample f + 128, so at least two more writes of
the stream may happen before that, and a round takes under one sample
period of a stream. A search whose next round has expired is rejected at
the timing stage.

For the second symbol, the window starts at w = T + 75 - B (B = backoff)
and holds samples w to w + 63. It is ready when count > w + 63, and it has
expired when count > w + 126. A search whose window expires before the
FFT is requested is rejected at the frequency stage.

FFT job and the bin port
........................

One acquisition job is outstanding at a time. search_control raises
acq_req with acq_stream, acq_start = w and acq_inc = frac, and holds it
until acq_gnt. The first fft_done after acq_gnt belongs to the job, so
the job scheduler must not start another job on the engine before the
acquisition job has been released. When the lanes are free the frequency
stage runs, ahead of any timing round, and reads each bin once. acq_release
pulses when the last pass has drained, and the decision follows.

Results
.......

An accepted search gives acq_valid for one cycle with acq_stream,
acq_timing = T = c - 16 + p, acq_frac = frac, acq_int = d and acq_score =
the timing peak score. acq_stream is also the stream of acq_req. The two
uses never overlap, because a new job is requested only after the previous
result has been given.

A rejected search gives rej_valid with rej_stream, rej_stage (0 timing,
1 frequency) and rej_start = c, and stream_release pulses the stream's bit
in the same cycle. The bits of stream_release from search_control and from
job_scheduler are ORed at the top level.

When search_enable is low, detections are taken and released at once, and
queued entries are dropped and released as they pass the head, with no
report. A search in its frequency stage, or whose FFT job has been
requested, runs to its end and reports. search_busy is high while any
entry, intake, round or FFT job is in progress.

The search assumes that the detector does not fire again for a stream
until the stream is released. A second detection would replace the entry.

Search time
...........

Without read stalls a round takes 76 + n_r cycles: 63 + n_r reads, 11 to
drain, and one cycle each to choose and to clear the lanes. The timing
stage also takes about 56 cycles for the CORDIC (18 cycles in the
testbench), two passes of the head and the decision. A frequency pass
takes 75 + n cycles, because the next pass follows without a choice, and
the stage adds 13 cycles from fft_done to the first read and for the
decision.

========= ============ =========== ============ =============== ==============
LANES     cycles per   timing      timing stage frequency stage lone search
          round        rounds      (measured)   (measured)      (measured)
========= ============ =========== ============ =============== ==============
4         80           8           695          168             863
5         81, last 78  7           619          93              712
8         84           4           391          93              484
12        88, last 84  3           315          93              408
========= ============ =========== ============ =============== ==============

The lone search is counted from the detection to acq_valid, without the
wait for the second symbol and without the FFT. A history read that is not
granted at once adds a cycle to the round.

The history deadline sets the limit when 16 bursts start in one slot. At
LANES = 4 the timing work is 16 * 8 * 80 = 10,240 cycles, about 56 sample
periods. Round r of every search must start before count passes
c + 110 + 4r, and the detector fires near c + 64, so the rounds up to r
have 46 + 4r sample periods for 7.0 (r + 1) sample periods of work. That
holds for every r, with about 18 periods to spare at r = 7. In the unit
test with 16 bursts whose counts advance one sample every 184 cycles, every
burst is acquired at LANES = 4, 5, 8 and 12. With the testbench's 64-cycle
FFT, the worst acquisition at LANES = 4 comes 2,669 cycles after the last
sample of its second symbol. The searches take the FFT slot one at a time,
in the order in which their ready windows pass the head while the slot is
free, so which burst waits longest depends on that order as much as on
the length of a round.

Clock gating
............

Most registers of the search unit hold their value in most cycles, so they
are clocked through the ``clock_gate`` cell instead of through a hold
multiplexer. A gate's enable is the load condition of its bank, and the
gated block writes the bank in every branch, so a gate that is forced open
changes what the bank holds. scan_en opens every gate during scan shift.
The valid bits and counters beside a gated bank (bc_valid, mult_valid,
abs_valid, part_valid, final_valid, steps, decided) stay on ``clk``, because
they must change in cycles where their bank holds.

===================================== ======================================== ===== ===================================================
gate                                  bank                                     flops enable
===================================== ======================================== ===== ===================================================
``g_ring[k].u_ring_gate``             payload of ring entry k (bits 90:0)      91    entry k+1 is full, and for entry 15 the head is
                                                                                     full or the intake writes the head
``u_broadcast_gate``                  bc_sample, bc_sample_copy, bc_tap        79    sample_arrives (the next bc_valid)
``u_shift_add.u_multiple_gate``       reg_i1 to reg_i15, reg_q1 to reg_q15     272   bc_valid (the next mult_valid)
``u_intake_gate``                     intake_stream, intake_start, cordic_x,   60    intake idle and det_valid
                                      cordic_y
``u_angle_gate``                      intake_angle                             11    intake waiting and cordic_done
``u_work_gate``                       work_stream, work_start                  12    lane_state is L_LOAD
``u_wb_state_gate``                   wb_state                                 53    no write-back pending, and L_SAVE or a timing
                                                                                     decision made in L_DECIDE
``u_position_gate``                   read_position                            8     L_CLEAR of a frequency pass, or issue
``g_unit[u].u_abs_gate``              abs_larger, abs_smaller                  42    pick_valid (the next abs_valid)
``g_unit[u].u_part_gate``             part                                     17    abs_valid (the next part_valid)
``g_unit[u].g_score[l].u_score_gate`` score[l]                                 16    part_valid and part_lane = l
``g_unit[u].u_final_gate``            final_index, final_score                 21    part_valid and part_last (the next final_valid)
``u_prior_gate``                      prior                                    16    load or event_valid
``u_product_gate``                    product, multiplier                      32    decide, or steps above 1
===================================== ======================================== ===== ===================================================

The gates in ``u_peak_search`` are listed by their names inside that
module. The broadcast register, the multiples, abs_larger, abs_smaller,
part, final_index and final_score have no load condition of their own.
Everything downstream reads them only behind their valid bits, so each is
gated on the input of its valid bit and keeps the last sample's values in
other cycles.

The ring keeps the two stage bits of every entry on ``clk``, so the rotation
and head_stream are as before. The payload of entry k is clocked only when a
full entry moves into it. An empty entry's payload is therefore left behind
in the positions it has passed, and it no longer matches what an ungated
ring would hold. This is safe because an empty entry's payload is never
read. At
the head, the deadline checks, the staged refresh, the choice of a round and
the FFT hand-off all act only on a full entry, and a staged stream whose
entry is not in the timing stage is dropped whatever its fields say. The
intake writes all 91 bits. A write-back keeps some of the head's fields
(WB_STATE keeps c and the angle, WB_PASS also keeps the round and the
running others and prior), and a failed search reports the head's c as
rej_start. A write-back only ever meets a full entry, though. Its stream's
entry is in the timing stage when its round is chosen, and from then until
the write-back is applied the staged choice, the work and the pending
write-back each keep the entry out of the branches that empty it. The
detector also does not fire again for a stream until it is released.

For entry 15 the exact enable would be the tail's own stage, but that waits
on the deadline arithmetic. Instead we open that gate when the head is full
or the intake writes the head. The wider enable only adds loads into an
entry that is being emptied, and nothing reads those.

Some banks keep their hold multiplexers (or, for stream_release, their
clock in every cycle). staged_state, staged_start, slot_start, slot_timing,
slot_frac, slot_score, acq_start, rej_start and stream_release load on
conditions that pass through the stream_count selection and the deadline
or window arithmetic at the head, and peak and others load on the 16-bit
score comparisons. Those conditions are too deep to drive a gate's enable,
which is timed to a clock edge that comes early.

Ports of search_control
.......................

============================================ ==== ========== ======================================
port                                         dir  width      notes
============================================ ==== ========== ======================================
clk, rst_n, scan_en                          in   1          scan_en opens every clock gate
search_enable, thr_timing, thr_freq, backoff in   1,8,8,2    from config_decoder
stream_count                                 in   384        bits 24s+23:24s for stream s
det_valid, det_stream, det_start, det_p      in   1,4,24,32
det_ready                                    out  1          high when no intake is in progress
stream_release                               out  16         one-cycle pulse per stream
cordic_start, cordic_x, cordic_y             out  1,16,16    x = det_p[31:16], y = det_p[15:0]
cordic_done, cordic_angle                    in   1,16
sr_req, sr_stream, sr_index                  out  1,4,7
sr_gnt, sr_rvalid, sr_rdata                  in   1,1,24
ref_select, ref_index                        out  1,6
ref_tap                                      in   10
acq_req, acq_stream, acq_start, acq_inc      out  1,4,24,16
acq_gnt, fft_done                            in   1,1
bin_req, bin_index                           out  1,6
bin_rvalid, bin_rdata                        in   1,32
acq_release                                  out  1
acq_valid, acq_timing, acq_frac              out  1,24,16
acq_int, acq_score                           out  3,16
rej_valid, rej_stream, rej_stage, rej_start  out  1,4,1,24
search_busy                                  out  1          registered
============================================ ==== ========== ======================================

Every output comes from a register, except det_ready, which decodes the
intake state. The design relies on the stated latencies of the history
(three cycles after the grant), the tables (next cycle) and the bin port
(three cycles). It qualifies arriving data with sr_rvalid and bin_rvalid,
so a missing rvalid loses a sample and shows in the results.

Verification
............

``tests/unit/search_run.sh`` builds ``tests/unit/search_tb.v`` with
Verilator at the lane counts given (4 and 8 by default) and runs nine
cases from ``tests/cases/search/``, which ``tests/unit/search_gen.py``
writes from synthetic bursts and the model. The testbench models the
history client (with read stalls), the detector, the CORDIC, the reference
tables and the FFT job with its bin port, and checks every result bit for
bit.

============ ==================================================================
case         contents
============ ==================================================================
lone         one burst, no read stalls; prints the search time
fractional   ten bursts in one slot starting 0 to 0.9 sample after a sample
backoff0-3   five bursts each with the second-symbol window 0 to 3 samples
             early and offsets of -2, 0 and +2
reject       noise, a wrong second symbol, a detection after its deadline,
             and one good burst
disable      searching disabled while four searches are queued or running
slot16       sixteen bursts in one slot, counts advancing every 184 cycles
============ ==================================================================

The generator also checks the model against the synthetic truth: every
burst is found within half a sample of its start and with its integer
offset.

``tests/unit/gates_search_run.sh`` checks the clock gates at the lane
counts given (4 by default). It builds ``tests/unit/gates_search_tb.v``,
which runs the unit testbench with an idle stretch of 300 cycles after each
case (its parameter IDLE) and reads the enables through hierarchical
references. In every cycle in which the unit is
idle (search_busy low one cycle later, and no det_valid), every enable in
the table above must be low. Every gate must open at least once over the
cases, and at least one idle stretch must last the full 300 cycles. A shadow
of the ungated ring, in which every payload turns every cycle and the tail
takes the fields that a write-back or the intake writes, must equal the
gated ring in every full entry. The bench also fails if a write-back meets
an empty entry, or if the tail is full while the gate of entry 15 is closed.
The unit testbench's own checks of every result still apply.

``tests/unit/gates_search_bad.sh`` applies
``tests/cases/gates_search_bad.patch`` to a copy of the RTL, which ties the
enable of ``u_wb_state_gate`` high, and passes only when the gate bench
fails on that copy and names the gate.
