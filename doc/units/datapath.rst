FFT datapath
============

The FFT datapath turns one window of 64 history samples into 64 frequency bins and, for
a data symbol, into equalized subcarriers for the demapper. A job from the job scheduler
reads the window as 32 pair reads {x[n], x[n+32]}, rotates both samples to remove the
carrier offset, and does the first radix-2 butterfly on the way into the FFT memory. A
data job takes its window from the symbol's on-time start, B samples into the window that
the scheduler names, and takes the last B samples from the cyclic prefix (see `Window of
a data job`_). Five
more butterfly stages follow, one butterfly per cycle, ping-ponging between two 64x64
RAMs. An acquisition job stops there and lends the bins to the frequency search. A data
job walks the used subcarriers in increasing order, estimates the channel from the pilots
on the fly, equalizes every data subcarrier on the FFT's complex multiplier, and queues
the words for the demapper.

The bit-accurate model is ``model/datapath.py``. Every rounding below is written there
in the same order, and the unit testbench compares the RTL with it word for word.

Structure
---------

============================ ==================================================================
module                       contents
============================ ==================================================================
``fft_engine``               top of the datapath, wiring only, and the clock gate ``u_clock_gate``
``phase_rotator``            phase accumulator, one pipelined CORDIC rotator, output pairing
``fft64``                    job and stage control, back-off record, RAMs ``u_ram0`` and
                             ``u_ram1``, read
                             registers, butterfly, twiddle table, operand registers, pairing
                             and write registers, bin port
``complex_multiplier``       three 17 x 16 products, registered (``u_multiplier`` in fft64)
``channel_estimator``        pilot window, LS estimate, interpolation
``equalizer``                walk sequencer, normalization, reciprocal table, word assembly
``output_queue``             queue RAM ``u_ram``, write order, bypass, skid, output register,
                             space accounting
============================ ==================================================================

The registers of the rotator, estimator, equalizer and multiplier, and the data registers
of fft64, run on a gated clock. The gate is enabled from the cycle a job is accepted until
the cycle after the job ends (``fft_done`` of a data job, ``acq_release`` of an acquisition
job), and its test pin is ``scan_en``. Job control, RAM controls and valid bits stay on
``core_clk``, so no valid bit can be frozen high when the gate closes. The output queue
has clock gates of its own on its data, pointer and count registers (see `Clock gates of
the output queue`_).

Number formats
--------------

All values are two's complement. A complex value is {I, Q} with I in the upper half.

=========================== ======== =======================================================
signal                      bits     scale
=========================== ======== =======================================================
history sample              12 + 12  input LSB
phase, phase step           16       2^16 per turn, unsigned
rotator output              16 + 16  input times 4 K, K = 1.64676 (CORDIC gain, not removed)
FFT points after stage s    16 + 16  rotator output times 2^-s, summed as in the DFT
bins                        16 + 16  DFT of the rotator output divided by 64
twiddle                     16 + 16  1.0 = 16384
channel estimate H          16 + 16  bin scale
``dm_data`` I, Q            12 + 12  1.0 = 1024, saturated
reliability                 8        8 log2 abs(H)^2, see `Reliability`_
=========================== ======== =======================================================

The rotator gain K is common to the bins and to the channel estimate, so it cancels in
the equalizer. With a 12-bit input the largest rotated magnitude is 4 K 2048 sqrt(2) =
19,078, and every butterfly keeps the magnitude at or below the larger input plus the
rounding, so no stage can overflow 16 bits and no stage saturates. The model asserts it.

Window of a data job
--------------------

The scheduler gives every job the first sample w of its window, which for a data symbol
starts B samples early, inside the cyclic prefix (B is the back-off). Transformed as it
stands, that window would give bin k an extra phase of -2 pi k B / 64. That is half a turn
across a pilot gap of 16 at B = 2, and the linear interpolation between two pilot
estimates that point in opposite directions passes near zero. A data job therefore reads
the on-time window w + B to w + B + 63 instead. Its last B samples would come after the
symbol, so they are taken from the cyclic prefix, which holds the same samples 64
earlier. The on-time window is the early one turned cyclically by B samples, so no bin
carries the ramp, and the estimator and equalizer work on the bins as they are. The job
still waits for the last sample of the early window, w + 63, which is the newest sample it
reads. Sample w, which the scheduler's history deadline protects, is now read in one of the
last pair reads (granted at cycle 63 at the latest, plus any refused grants) instead of
the first. The scheduler issues a job only while w is at least two writes of its stream
from being overwritten, which leaves at least one sample period (224 cycles).

Pair n (n = 0 to 31) is read at history index i = w + B + n. When n + B is 32 or more its
upper sample i + 32 lies past the symbol, and the loader asserts ``ff_wrap``, with
which the history returns x[i - 32] in place of x[i + 32] from the same bank. With B at
most 3 only the upper samples of the last B pairs wrap (pairs 29 to 31 at B = 3).

An acquisition job reads its window as given. The frequency search correlates segments of
eight bins against S2 and takes the magnitude of each segment's sum, so a common ramp
costs it a little gain at most and moves no hypothesis against another, and the search's
figures and cases stay as they are.

B comes from a per-stream record in fft64 (``stream_backoff``, 2 bits a stream), written
from ``backoff`` when ``acq_valid`` reports a burst on ``acq_stream``, which is when the
scheduler takes B into the burst's window starts. A thresholds packet can change the
back-off while a burst still has symbols to come (the fractional run does so), so the
live value is not used. Each stream's entry loads on ``acq_valid`` with its own
stream number, and resets to 0.

Rotator
-------

The phase of window sample n is n times ``job_inc`` modulo 2^16, starting at 0 on the
window's first sample, and the sample is multiplied by exp(j 2 pi phase / 2^16). The pair
of butterfly n gets n times the step and (n + 32) times the step. The accumulator holds
j times the step for j = 0 to 15, and the pair's phases are the accumulator plus 0 or 16
times the step, and that plus 32 times the step (the shifts of the step are wiring).

For a data job the first sample is the on-time start w + B. An upper sample that wraps is 64
samples older than its place in the window, and it gets (n - 32) times the step, the pair's
first phase less 32 times the step, so that the correction follows every sample's own
time. The rotator keeps -32 times the step in a register (``step_back``, loaded at the
job's start), and the wrap selects it in place of +32 times the step.

There is one rotator for both samples of a pair. The loader therefore requests a history
pair at most every other cycle. The rotator takes x[n] in the cycle the pair arrives and
x[n + 32], from a hold register, in the next one, and its angle path sees the two phases
in the same order. The rotated x[n] waits in a second hold register, so the butterfly gets
both points of the pair in one cycle, with the pair's tag counted at the output.

The rotator is a rotation-mode CORDIC:

#. The phase plus 2^13 gives the quarter turn q in its top two bits, and the residual
   z = (phase + 2^13) mod 2^14 - 2^13 lies in [-8192, 8191].
#. The sample, shifted left by 2 into 16 bits, is turned by q quarter turns exactly
   (swap and negate).
#. Twelve micro-rotations i = 0 to 11 follow. With d = +1 when z >= 0 and -1 otherwise:
   x' = x - d (y >>> i), y' = y + d (x >>> i), z' = z - d A(i).

The angles A(i) = round(2^16 atan(2^-i) / 2 pi) are 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10 and 5. The shifts are arithmetic, so they round toward minus infinity. The
directions depend on the phase alone, so the angle path runs during the three-cycle
history read, three steps a cycle. Its last two steps (directions 9 to 11) run in the
cycle of the first micro-rotations, because only the fifth and sixth micro-rotation
stages need them. The sample path takes two micro-rotations a cycle over six cycles.
Against an exact rotation the error is 0.6 input LSB rms (2.1 worst case), about
twice the input quantization noise.

We kept twelve micro-rotations on 16 bits. Ten on 14 bits would save about 1,300 cells,
but the error grows to 2.3 input LSB rms, and on the OFDM windows of the unit test at the
lowest level (150 LSB rms) the equalized output moves from the exactly rotated one by 37
LSB rms instead of 12, with single words off by more than half the QPSK decision distance
in deep fades.

FFT
---

The transform is a decimation-in-frequency radix-2 FFT in constant geometry. Every stage
s = 0 to 5 takes positions j and j + 32 for butterfly j = 0 to 31 and writes position 2j
(the sum) and 2j + 1 (the twiddled difference)::

  sum = (low + high + 1) >>> 1
  product = ((low - high) * W(e) + 2^14) >>> 15,   e = (j >> s) << s

Both outputs are scaled by 1/2 and rounded half up, per component. The product is formed
exactly (17-bit difference times 16-bit twiddle) before the rounding.

The complex multiplier uses three products. For a = ar + j ai and b = br + j bi it is given
ar, ar + ai and ai - ar on the first side and br, br + bi and -bi on the second, and forms::

  re = ar (br + bi) + (ar + ai) (-bi)
  im = ar (br + bi) + (ai - ar) br

which is exact. The first side is 17 bits and the second 16 bits. The second side is
registered as radix-4 digits (negative, two and one for every pair of bits), recoded in
front of the operand registers, so each product is eight partial products with no digit
decode behind the registers. The first cycle reduces the eighteen rows of each result
(two products and their carry-ins) to a sum and a carry row in six levels of full
adders, and the second cycle adds the two rows. A single product with its carry chain
does not fit a 140 MHz cycle much better than the sum of two, so the register sits in
front of the carry chain. In the FFT the first side
is the difference, whose sums fit 17 bits because both points are bounded in magnitude by
19,078 plus the rounding, and the twiddle table holds c, c + d and -d for W = c + jd. The
model asserts both ranges. The twiddle table
holds W(e) = exp(-j 2 pi e / 64) for e = 0 to 31 as round(16384 cos) and round(-16384 sin),
so 1, -j and their multiples are exact. After stage 5, position p holds the bin of FFT
index bitrev6(p).

A RAM word w holds position w in bits 31:0 and position w + 32 in bits 63:32, so one read
gives one butterfly's inputs. Butterfly j's outputs fall in the low halves of words 2j and
2j + 1 and butterfly j + 16's in their high halves, so the butterflies run in the order
0, 16, 1, 17, ..., 15, 31 (read step q reads word {q[0], q[4:1]}). The sums and products of
the first butterfly of each pair wait in two hold registers, and the pair writes word 2j
(sums) and then word 2j + 1 (products). Every stage therefore does one read and one write
a cycle at most and writes its words in the order 0 to 31.

========= ========================== ==================== =========================
stage     reads                      writes               twiddle exponents
========= ========================== ==================== =========================
0 (load)  history pairs, rotated     u_ram0 words 0-31    0 to 31
1         u_ram0 words 0-31          u_ram1 words 0-31    even
2         u_ram1                     u_ram0               multiples of 4
3         u_ram0                     u_ram1               multiples of 8
4         u_ram1                     u_ram0               0 and 16
5         u_ram0                     u_ram1               0
========= ========================== ==================== =========================

The bins end in u_ram1. The bin at natural position i = k + 32 is FFT index f = i xor 32,
in word bitrev5(f >> 1), low half for even i and high half for odd i. Words 32 to 63 of
both RAMs are not used: the channel estimate is made from the pilot bins where they lie,
so there is nothing to store (see `Channel estimate`_).

Each RAM read lands in its own 64-bit register (``ram0_read``, ``ram1_read``) with no
logic in front, and every RAM input comes from a register, apart from the read enable (see
`RAM read enables`_). The butterfly registers its halved sum and its difference, and
the next cycle forms the operand sums from the registered difference and loads the
multiplier's operands, with the sum moved along beside them. The register splits the
source select, the difference and the operand add, which do not fit one 140 MHz cycle
together. The multiplier takes two cycles and registers its 34-bit products, the sum
waits one more cycle to meet them, and the rounding happens in the cycle that loads the
write register.

Schedule
--------

Cycle 0 is the cycle of the ``job_valid``/``job_ready`` handshake. The figures hold when
every history pair read is granted at once; each refused grant delays everything after
it by one cycle.

================================== ===========================================
event                              cycles
================================== ===========================================
pair reads granted (``ff_req``)    1, 3, 5 to 63
pair data (``ff_rvalid``)          4, 6, 8 to 66
angle path                         1 to 3 cycles after each grant (x[n]),
                                   2 to 4 cycles (x[n + 32])
quarter turn                       with the data, x[n + 32] a cycle later
micro-rotations                    6 cycles, pair leaves at grant + 11,
                                   12, 14, 16 to 74
butterfly, operands                output + 1, output + 2
products                           output + 4
write registers, u_ram0            18 to 79
stage s = 1 to 5 starts            S = 80 + 39 (s - 1): 80, 119, 158, 197, 236
  reads, read registers            S to S + 31, S + 2 to S + 33
  write registers                  S + 7 to S + 38
bins complete in u_ram1            274 (last write)
``fft_done`` of an acquisition     275
first walk step, position f        U(f) = 276
walk step of position i            U(i) = 276 + 3 (i - f)
first ``eq_valid``                 U(p) + 12 for the first data position p
first ``dm_valid``                 U(p) + 13 = 298, or 301 when p = 33
last walk step, ``fft_done``       U(61) = 447 - 3 (f - 4), ``fft_done`` two
                                   cycles later (449 when p = 7)
================================== ===========================================

A stage period is 39 cycles: 32 reads, two cycles of RAM read, butterfly, operands, two
cycles of multiplier, and the pairing, which puts the last write seven cycles after the
last read. The
next stage reads the RAM that was just written, so it starts in the cycle after that write.

The walk starts at f = p - 3, three steps ahead of the first data position p, or at
f = 29 when p = 33, because position 32 carries no pilot (see `Walk`_). The first-word
latency is therefore 298 cycles for every map, and 301 when p = 33, however many pilots
lie in front of the first data position. The plan adds the cycles in front of the
handshake to this and bounds a symbol's latency (plan, Budgets). A data job holds the
engine for 449 - 3 (f - 4) cycles, at most 449, and an acquisition job for 275 cycles
plus the bin reads.
The 140 MHz clock added 14 cycles to the acquisition job: two for the micro-rotation
stages, and one a stage each for the butterfly register and the multiplier's second
cycle. The data job has three more for the longer equalizer pipeline and one more walk
step.

Bin port
--------

After ``fft_done`` of an acquisition job the search reads bins with ``bin_req`` and
``bin_index`` (natural position), one a cycle in any order. ``bin_rvalid`` and
``bin_rdata`` follow exactly three cycles later. ``bin_rdata`` is the u_ram1 read register
through one 2:1 half select, the one output of the datapath that is not a flop. The job
ends with ``acq_release``; bin requests are ignored outside this phase.

Walk
----

A data job walks positions i = f to 61 in steps of three cycles (slot 0, 1, 2 of step i
start at U(i)). A word is produced for every data position, a used position (7 to 57 but
not 32) whose pilot mask bit is clear. The first three steps (f to f + 2) only fill the
pilot window, and 58 to 61 only drain the pipeline.

Every used position below the first data position p is a pilot, so the walk can start
just below p. It starts at f = p - 3, and the fill leaves the window at the pilot a = p - 1,
from which the walk goes on exactly as if it had come from position 4. When p = 33 the
position below is 32, which is not a pilot, so the walk starts at f = 29 and the fill ends
on pilot 31, and step 32 adds its share to the interpolation as usual. When p = 7 there
is no used position below, f = 4 and the fill ends on the first pilot. A map without a
data position walks from 54 and gives no word.

During the transform the equalizer scans down from 57 to the last data position and then
up from 7 to the first, one position a cycle (at most 102 cycles against the 274 of the
transform). The second scan leaves its position register at f, which is where the walk
starts. Every step uses the u_ram1 read port at most twice and the multiplier three
times:

======= ========================================== ==========================================
slot    u_ram1 read address register               multiplier operands loaded
======= ========================================== ==========================================
0       next pilot's word, when the window moves   H and conj(H) of step i - 1 (abs(H)^2)
1       word of position i, when it is data        Y and conj(H) of step i - 1
2       none                                       P' and R of step i - 2 (scaling)
======= ========================================== ==========================================

The equalizer gives conj(H) to the multiplier as Hr, Hr - Hi and Hi.
Hr - Hi fits 16 bits because abs(H) is bounded like the bins. For the scaling it gives R as
R, 0 and R, and P' goes into the multiplier's sum and difference registers as it is
(``operand_scale`` with ``operand_scaled_re`` and ``operand_scaled_im``). The products are
then P'r R and P'i R, and P' meets no add after the barrel shift and saturation, which
take most of the cycle.

Every product comes three cycles after its operands, in the same slot of the next step.
The equalizer normalizes abs(H)^2 in slot 0 and registers e and t, and it registers P'
in slot 1, because the scaling can only load a cycle after P arrives. A step's word is
complete in slot 2 of step i + 3 and leaves on ``eq_valid`` in the next cycle.

Channel estimate
----------------

The LS estimate at a pilot is its bin times the pilot's sign (negated when its
``pilot_sign`` bit is 1, wrapping at 16 bits, which cannot occur with the bin range
above). Between consecutive pilots a < b with gap b - a = 2^g (1 to 16)::

  H(i) = H(a) + ((i - a) (H(b) - H(a)) + 2^(g-1)) >>> g     for a < i < b

per component, and H is held at H(first pilot) below the first pilot and at H(last
pilot) above the last. The estimator keeps the pilots a and b around the walk position and
the next pilot c, with their estimates, and the accumulated (i - a) (H(b) - H(a)). When the
walk reaches b, and in each of the three fill steps, the window moves on and the bin of
the pilot after c is read. The read lands three cycles later, which is the next
step's slot 0: in H(c), or in H(b) when the window moves again in that cycle, as it does
between pilots one apart. The pilot after c comes from a registered find-first-set over
``pilot_mask`` above c. H(i) is registered in slot 1.

Before the walk, c follows the walk's position plus one (``step_position``, which rests
at f after the scan), so the fill fetches the first pilot above f + 1 and the two after
it, and a counter (``fill``) forces the window to move in the first three steps. With the
first data position p above 7 the first of these pilots is p - 1 (31 when p = 33). The
window after the fill is then a = p - 1 with the two pilots above it, the state that a
walk from position 4 would have reached, and the walk gives the same estimates from there
on. With p = 7 it is the first pilot, and the positions below it hold H(first pilot).

The rounding term 2^(g-1) is never added on its own. Bit g - 1 of the sum goes in as the
carry of the add to H(a), which gives the same 16 bits, so slot 1 holds one shift and one
add. The shift is selected by a one-hot register of g, decoded a cycle ahead from b - a.

The map must have at least two pilots on used positions with power-of-two gaps, as the
configuration decoder checks. Other maps give words that the model does not define.

Equalizer
---------

For every data position, with Y the bin and H the estimate::

  D  = Hr^2 + Hi^2                                   (exact, at most 2^31)
  e  = floor(log2 D), t = the six bits of D below its leading one    (e = t = 0 for D = 0)
  P  = Y conj(H)                                     (exact, 34 bits)
  P' = P 2^13 >>> e, saturated to [-32768, 32767]
  R  = round(2^22 / (129 + 2t))                      (2^15 over the middle of the interval)
  X  = (P' R + 2^17) >>> 18, saturated to [-2048, 2047]

so X = 1024 Y / H. The 64-entry table covers the mantissa in intervals of 1/64 and is
accurate to 0.4%; unity gain comes out as 1020. D is normalized by shifts of 16, 8, 4, 2
and 1. The barrel shift of P uses the registered e, and P' saturates before the scaling.
Because R is at least 16,448, a saturated P' always gives a saturated X (32,768 times
16,448 over 2^18 is 2,056). P' is kept to 16 bits, so the sums that the multiplier takes
on its first side fit 17 bits in every slot, and it resolves X to 1/8 LSB.

Reliability
~~~~~~~~~~~

The reliability is ``8 e + (t >> 3)``, which is floor(8 log2 D) within the
linear mantissa approximation, 16 per factor of two in abs(H). It runs from 0 (H = 0 or
abs(H)^2 = 1) to 255 (abs(H) near 2^15) and needs no saturation. A bin of typical level
(abs(H) about 400) gives about 137.

Demapper word
~~~~~~~~~~~~~

The equalizer forms the word of the interface specification: I and Q from X, the
reliability, the job's stream, subcarrier k = i - 32, the job's symbol, ``first`` on the
first data position, ``last`` on the last, and ``error`` clear. Words leave in increasing
k, one every three cycles.

Output queue
------------

The queue holds at most 256 words. ``queue_free`` is 256 minus the words held (in the RAM,
in flight from it, in the skid and in the output register) and the places reserved.

============================ ==========================================================
event                        effect on ``queue_free``
============================ ==========================================================
``reserve_valid``            minus ``reserve_count``, in the next cycle
equalizer word               none (a reserved place becomes a held one)
error word accepted          minus 1
word taken by the demapper   plus 1, two cycles later
============================ ==========================================================

The scheduler must not reserve more than ``queue_free``. ``err_ready`` is high when
``eq_valid`` is low and ``queue_free`` is not zero, so an error word never takes a
reserved place or the cycle of an equalizer write. That alone would still let it fall
between two words of a symbol, because the equalizer writes only every third cycle. The
scheduler therefore offers an error word only while no data job holds the engine, and
``fft_done`` comes two cycles after the job's last ``eq_valid``.

An arriving word goes straight to ``dm_data`` (bypass) only when the occupancy count
(RAM words, reads in flight and skid words) is zero and the output register is empty;
otherwise it is written to the RAM. The RAM port serves the write first and a read
otherwise. A read is started only while the skid words plus the reads in flight are
fewer than two, so every read has a skid place even if ``dm_ready`` stays low. The output
register loads when it is empty or taken, from the skid first, then from the RAM read
register, then from the bypass. ``dm_valid`` is never withdrawn, and ``dm_data`` never
changes, before ``dm_ready``. The RAM port reads at up to two words in three cycles while
the equalizer writes one in three, so a backlog drains during a data job.

Clock gates of the output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data, pointer and count registers of the queue change only when a word moves through
it. In the workload run of the top testbench no word goes through the RAM at all. Each of these
banks is clocked through a ``clock_gate`` whose enable is exactly the condition under
which the bank loads, in place of a hold multiplexer. Banks with the same load condition
share a gate. Like every gate of the block, these are open in scan shift through
``scan_en``.

===================== =========================== ====== ==========================================
gate                  banks                       flops  enable
===================== =========================== ====== ==========================================
u_write_gate          write_data, write_pointer   56     ``write``
u_access_gate         ram_address, ram_count      17     ``write`` or ``read``
u_read_gate           read_pointer                8      ``read``
u_read_data_gate      read_data                   48     ``read_valid_b``
u_skid_first_gate     skid_first                  48     ``pop``, or ``push`` into an empty skid
u_skid_second_gate    skid_second                 48     ``push`` with ``pop`` and a skid count
                                                         other than one, or ``push`` without
                                                         ``pop`` into a non-empty skid
u_pending_gate        pending                     9      ``write`` or ``move``
u_queue_free_gate     queue_free                  9      ``reserve_valid``, an accepted error word,
                                                         ``taken``, or reset (``rst_n`` low)
===================== =========================== ====== ==========================================

``queue_free`` is the one gated bank of the block whose reset value is not zero (256), and
its gate is also open while ``rst_n`` is low. The flops take the reset value from their
asynchronous reset, but a simulation only runs that branch on a falling edge of ``rst_n`` or
on a clock edge. In a two-state simulation, such as the sign-off's bench, every register
starts at zero. The reset synchronizer's output then starts low and never falls, so a bank
whose gate stays closed through reset keeps zero. For ``queue_free`` that means a full queue,
and no burst is ever scheduled. Banks that reset to zero start at their reset value anyway,
so the other gates of the block need no reset term for that start.

The read register used to load the RAM output in every cycle. Its users take it only
under ``read_valid_c``, so it now loads only in the cycle before, when a read's data
leaves the RAM, and keeps its last word otherwise. The counters keep their arithmetic
and their gates open in every cycle in which it can change their value.

``dm_data`` drives the block's output port and stays on ``core_clk``, as do ``dm_valid``,
``skid_count``, ``taken``, the RAM controls and the read valid bits, which are narrower than
eight bits. The job and RAM control registers of fft64 on ``core_clk`` are all narrower
than eight bits as well (the widest are ``ff_index`` and ``window_index``) and have no gate.

Every enable comes from flops through a few levels of logic. The enables of the skid and
of ``pending`` also take ``dm_ready``, which arrives 3.9 ns into the cycle. Its path to
the gates is short, but note that a gate's enable is timed against an edge about 0.8 ns
earlier than a flop's data at the slow corner.

The count ``pending`` has its value one up and one down formed from the register alone,
and ``write`` and ``move`` only choose among them and the held value. That leaves
``dm_ready`` two or three gates to the flops instead of a 9-bit add.

RAM read enables
~~~~~~~~~~~~~~~~

The two FFT RAMs and the queue RAM have ``A_REN`` high for reads alone (enable and not
write). A write with ``A_REN`` high is also a read that puts the written word on
``A_DOUT``, and the kit's typical Liberty charges it 56.8 pJ against 50.5 pJ on the 64x64
and 55.1 pJ against 48.4 pJ on the 256x48. With ``A_REN`` low a write leaves ``A_DOUT``
at the last word read.

No unit takes read data from the cycle after a write. The butterfly takes the read
registers under ``read_valid_c``, the estimator takes a pilot bin three cycles after its
own read, and the equalizer uses a symbol word only for a data position, which it has
read. Bins are read only after the last stage and leave under ``bin_rvalid``, and the
queue's read register loads only under ``read_valid_b``. Apart from the read that came
with every write, we found no read whose data no unit takes. Whether the estimate of the
last pilot read is needed depends on the pilot map, so that read stays.

Ports of fft_engine
-------------------

=================== ===== ===== ====================================================
port                dir   bits  notes
=================== ===== ===== ====================================================
clk, rst_n          in    1     core clock, synchronized active-low reset
scan_en             in    1     test pin of the clock gates
job_valid           in    1
job_ready           out   1     flop, low in reset
job_stream          in    4
job_start           in    24    only bits 6:0 are used (history index)
job_inc             in    16
job_data            in    1
job_symbol          in    3
ff_req              out   1     flop
ff_gnt              in    1     combinational grant
ff_stream, ff_index out   4, 7  flops
ff_wrap             out   1     flop, upper word of the pair is x[i - 32]
ff_rvalid, ff_rdata in    1, 48
fft_done            out   1     one-cycle pulse, flop
bin_req, bin_index  in    1, 6
bin_rvalid          out   1     flop
bin_rdata           out   32    read register through a half select
acq_release         in    1
acq_valid           in    1     writes ``backoff`` into the record of ``acq_stream``
acq_stream          in    4
backoff             in    2     from config_decoder
pilot_mask          in    64
pilot_sign          in    64
queue_free          out   9     flop
reserve_valid       in    1
reserve_count       in    7
err_valid           in    1
err_ready           out   1     combinational from flops
err_word            in    48
dm_data, dm_valid   out   48, 1 flops
dm_ready            in    1     reaches the output and skid registers and the
                                enables of the skid and ``pending`` gates
=================== ===== ===== ====================================================

Verification
------------

``tests/unit/datapath_test.sh`` writes the vectors with ``tests/unit/datapath_gen.py``
and runs ``datapath_tb`` twice with the kit's SRAM and clock gate models. There are 21
jobs: ten OFDM symbols on two-path channels at three levels, three full-scale random
windows, three acquisition jobs and one near-silent symbol over five pilot maps with gaps
of 1 to 16 and pilots next to subcarrier -25 and 25, and four more. One has pilots at
positions 9, 25, 41 and 57 (gaps of 16) at B = 2 on a flat channel with noise of 1 LSB,
and the generator stops unless the signs of every equalized word are the ones sent. Two
have their first data position at 17 and at 33 (B = 0). The last has a pilot on every
used position, so it gives no word, and its walk starts at 54. The data jobs take back-offs 0
to 3 in turn, with the window built from the cyclic prefix as in the air, and the
acquisition jobs find back-off 3 recorded for their stream, which they must not apply.

The testbench plays the search's ``acq_valid`` before each job, the job scheduler, the
history pair client (with ``ff_wrap``), the search's bin reads and the demapper. Between
the record write and the job it drives a different ``backoff``, so that only the record
can give the right words. It checks every bin and word against the model, the first-word
latency and the ``fft_done`` cycle of each data job against the schedule, the first-word
latency against 325 cycles (330 less the five cycles in front of the handshake), the
valid/ready rule on ``dm_*`` and ``queue_free`` after reset and after draining.

============ ================================================================================
run          conditions
============ ================================================================================
plain        every grant at once, dm_ready high, each job starts on an empty queue
stall        one grant in four refused, dm_ready low a quarter of the time in runs of 1 to 4,
             bins read in random order with gaps, and the demapper stopped across three jobs
             and an error word
============ ================================================================================

=================================== =================================================
result                              value
=================================== =================================================
words and bins                      bit-exact to the model in both runs
first-word latency (plain)          298 and 301 cycles, equal to the schedule
``fft_done`` of data jobs (plain)   299 to 449 cycles, equal to the schedule
flat channel, gaps of 16, B = 2     46 of 46 decisions right (23 with the window
                                    transformed as it stands)
stalled run                         193 words bypassed, 503 read from the RAM,
                                    107 through the skid
=================================== =================================================

``tests/unit/gates_datapath_run.sh`` builds ``gates_datapath_tb`` around ``output_queue``
with the kit's SRAM and clock gate models. The testbench keeps the queue idle after
reset, sends bypassed words, a backlog through the RAM and the skid with ``dm_ready`` low
at random, and error words, and then idles the queue again, once empty and once with
words held behind a stopped demapper. It fails if a gate's enable is high in an idle
cycle or never rises under traffic, and it also checks the word order, ``pending`` and
the RAM count against the words held, a queue RAM write with ``A_REN`` high, and
``queue_free`` after draining. Given ``--bad tests/cases/gates_datapath_bad.patch``, the
script runs the testbench on a copy of the RTL whose read register gate is tied open,
which leaves the function as it was, and succeeds only if the testbench fails on that gate.

=================================== =================================================
result (``gates_datapath_tb``)      value
=================================== =================================================
traffic                             270 words, 248 of them through the RAM
idle cycles with a gate open        none of 190
active cycles with a gate open      16 (``u_skid_second_gate``) to 453
                                    (``u_access_gate``) of 819
read register gate tied open        fails on ``u_read_data_gate``, as expected
=================================== =================================================

Size
----

Synthesis of each module alone at 8.695 ns (release 2.0) on the slow corner, with the restricted cell
list and the LEF views, gave the figures below, and every module met the clock by the
synthesis estimate. The first column is the first version, with two rotators and a
multiplier of four products. The rotator saves its second path and the multiplier one
product, at 32 cycles of latency and a rounding step of the equalizer.

===================== ================= ================= ======================
module                cells (first)     cells (now)       registers (now)
===================== ================= ================= ======================
phase_rotator         5,010             2,854             354
fft64                 7,009             6,254             545
  complex_multiplier  4,588             3,549             68
channel_estimator     1,773             1,773             210
equalizer             1,638             1,711             119
output_queue          1,146             1,146             300
fft_engine, flat      17,791            14,697            1,528
===================== ================= ================= ======================

The flat fft_engine has an area of 416,461 um^2 before and 376,664 um^2 now, of which the
three RAMs take 171,828 um^2. It meets the clock with 0.06 ns to spare.
