Front end
=========

The front end sits on the west edge. ``sample_capture`` takes the
channelizer's samples at the pins and numbers them per stream,
``sample_history`` writes them into the four history banks and serves reads,
and ``coarse_detector`` runs the Schmidl-Cox correlation on every stream and
reports where a burst starts. ``cordic_vectoring`` turns the detector's P into
an angle for the search. All four run on ``core_clk`` with the synchronized
reset ``rst_n``, and the bit-accurate model of all of them is ``model/front.py``.

A sample moves through the front end on a fixed schedule. Cycle 0 is the cycle
in which it leaves capture on ``cap_*``.

===== ============================================================================
cycle what happens
===== ============================================================================
0     cap transfer; history loads the bank's write registers, the detector its
      load registers
1     RAM write of x[n]; the detector requests the pair at n+64 (granted at once)
2     RAM read of x[n-64] and x[n-32]
3     read data land in the bank registers; the detector squares xI
4     ``cd_rvalid``; the detector squares xQ and takes the pair into its term
      registers
5-8   four phases of products and scaled terms
6-9   the next word of the stream's ring read into the head register
7-10  R, Re P, Im P and Q of the stream updated, one per cycle
10-12 magnitude, threshold product, plateau test and peak test
13    run and peak updated; a detection enters the queue
14    earliest ``det_valid``
===== ============================================================================

Samples overlap in this pipeline, one every four cycles at most, and a sample
of the same stream four cycles later already sees the sums and run state of
the one before.

Sample capture
--------------

``chan_data``, ``chan_tag`` and ``chan_valid & chan_ready`` are registered at
the pins with no logic in front of the flops, which leaves the channelizer's
5.65 ns almost untouched. From the pin register a sample enters a two-entry
skid buffer, whose head drives ``cap_*``. The coarse detector's ``cap_ready``
sets the pace, one sample every four cycles at most.

``chan_ready`` is a flop. Because ``chan_valid`` must not reach it, the rule
assumes a transfer in every cycle where ``chan_ready`` is high:

  chan_ready(k+1) = 1 when buffer(k) + pin(k) + chan_ready(k) - pop(k) <= 1

where buffer is the number of skid entries, pin the pin register's valid bit
and pop the cap transfer. This keeps the buffer from overflowing whatever the
channelizer does. With the input saturated the channelizer gets one transfer
every four cycles after a short start (transfers at cycles 0, 1, 3, 7, 11 and
so on). What the channelizer sees at the nominal rate is given in the
interface specification (Channelizer input).

Each stream has a 24-bit counter, exported as ``stream_count``. A sample gets
its index t when it enters the buffer: the counter of its stream plus the
number of its stream's samples still in the buffer. The counter itself moves
when the sample leaves on ``cap_*``, so ``stream_count`` counts a transfer
from the next cycle on, and ``cap_index`` comes from a register.

In the logic the index is one more than that of the newest buffer entry of
the same stream, or the stream's counter when the buffer holds none of it.
The increments of the head and tail indices work on registers, and the pin
register's tag only steers the multiplexers behind them, because an adder
behind the 16-way counter multiplexer did not fit the 7.142 ns period. Each
increment takes its upper 12 bits, plain or plus one, by the carry out of
the lower 12.

During reset ``chan_ready`` and ``cap_valid`` are low, the buffer is empty and
every counter is zero. ``chan_ready`` rises at the first edge after ``rst_n``
is released, which is the third ``core_clk`` edge after ``core_rst_n`` rises.
A sample waiting at the pins is taken in that first cycle. Samples in the pin
register or the buffer when the reset asserts are lost.

Sample history
--------------

Sample n of stream s is stored in bank {n[5], n[0]} (instances ``u_bank0`` to
``u_bank3``) at address {s, n[6], n[4:1]}. x[n] and x[n+32] are therefore in
different banks with the same n[0], and a pair read takes one word from each.
Port A of every bank writes and port B reads.

Every RAM input comes from a register of its own bank, loaded in the cycle of
the request or the cap transfer, and every read lands in a bank register with
no logic in front of it. The data reach the client through a 2:1 choice of
bank registers, in the third cycle after the grant, with ``X_rvalid``.

=================== ===============================================================
client              request and grant
=================== ===============================================================
coarse detector     pair (s, i), banks {0, i[0]} and {1, i[0]}; always granted
FFT loader          pair (s, i); granted unless the coarse detector requests a pair
                    with the same i[0]
search              single (s, i), bank {i[5], i[0]}; granted unless a granted pair
                    uses that bank
=================== ===============================================================

The grants are combinational from the requests, so a client sees ``X_gnt``
in the cycle it requests. A pair read returns ``{x[i], x[i+32]}`` with
indices modulo 128, so the word of x[i] comes from bank {i[5], i[0]} and the
other from the bank with i[5] inverted. The FFT loader can ask for
``{x[i], x[i-32]}`` instead with ``ff_wrap``. x[i-32] lies in the same bank as
x[i+32], and only bit 6 of its address differs, so the wrap is one more
inversion of that bit. A data job uses it for the samples that it takes from
the cyclic prefix (FFT datapath, Window of a data job). A read granted in any
cycle after a cap transfer returns the new sample.

Writes always proceed. The coarse detector's pair at n+64 never shares an
address with a write, because the sample at n-64 is overwritten 64 samples
later. The other clients must stop reading a sample one write before it is
overwritten. In simulation a read and a write of one address at one edge
returns the old word, but the macro does not promise that.

The read and write registers and the return pipeline are reset. The RAMs are
not, and read whatever they held, or X in simulation.

Coarse detector
---------------

For sample n of stream s with x = x[n], y = x[n-32] and z = x[n-64], the
detector forms

=================== ===================================== ===========================
term                value                                 format
=================== ===================================== ===========================
a[n]                floor((xI yI + xQ yQ) / 256)           17-bit signed
                    + j floor((xQ yI - xI yQ) / 256)
a[n-32]             the same from y and z                  17-bit signed
e[n]                floor((xI^2 + xQ^2) / 256)             16-bit unsigned
e[n-32]             the same from y                        16-bit unsigned
e[n-64]             the same from z                        16-bit unsigned
=================== ===================================== ===========================

and updates its stream's sums

  P = P + a[n] - a[n-32]   (22-bit signed, each part)

  R = R + e[n] - e[n-32]   (21-bit unsigned)

  Q = Q + e[n-32] - e[n-64]   (21-bit unsigned)

R is the energy of the newer 32 samples of the window and Q that of the
older 32.

The scaling drops the low eight bits of each exact product sum, and the term
subtracted 32 samples later is formed from the same samples in the same way,
so P, R and Q stay exact sums of the terms in their window and never drift.
With 12-bit samples a term lies in [-32752, 32768] and a sum of 32 terms
within +-2^20, which the widths hold. R's full scale of 2^20 matches the
floor test ``R >= 16 * energy_floor``.

After a core reset the history still holds old samples, so the terms that
would read them are zero:

=================== ==================================
term                zero while
=================== ==================================
a[n]                fewer than 32 samples of the stream
                    have been written since the reset
a[n-32]             fewer than 64
e[n-32]             fewer than 32 (in R and in Q)
e[n-64]             fewer than 64
=================== ==================================

Below 64 the index itself tells which terms are on. One sticky bit per
stream, set from sample 64 on, keeps every term on after the 24-bit index
wraps. The terms are zeroed by a
multiplexer, so even X from an unwritten RAM word never reaches a sum.

Schedule
~~~~~~~~

Two 12 x 12 multipliers and an adder are shared in four phases, one per cycle
from cycle 5. The first squarer needs only x for e[n], so it squares x in
cycles 3 and 4, counted from the grant, and y in phases 0 and 1. At the full
sample rate it is busy in every cycle, so z has a second squarer:

===== ===== ================================ ================== ==================
cycle phase cross term (adder)               first squarer      second squarer
===== ===== ================================ ================== ==================
3                                            xI^2
4                                            xQ^2 -> e[n]
5     0     xI yI + xQ yQ -> Re a[n]          yI^2               zI^2
6     1     xQ yI - xI yQ -> Im a[n]          yQ^2 -> e[n-32]    zQ^2 -> e[n-64]
7     2     yI zI + yQ zQ -> Re a[n-32]
8     3     yQ zI - yI zQ -> Im a[n-32]
===== ===== ================================ ================== ==================

e[n-32] and e[n-64] are held until cycle 10, where Q takes them.

Each phase is one multiplier and one 25-bit adder deep, and the multipliers
start from registers. Their operands load a cycle ahead, in cycles 4 to 7:
x and y straight from the load register and ``cd_rdata`` with
``cd_rvalid``, z from the multiplier register in phase 1. The right factors
are held as radix-4 digits, so no phase select and no digit recoding lie
between a register and the partial products. Phases 1 and 3 reuse the left
pair of the phase before, swapped, and the digits of ``right_b`` with their
signs flipped, so the two products are always added and the subtraction
needs no select either. For example, phase 1 forms xQ yI + xI (-yQ).

Both squarers also start from registers, loaded a cycle ahead: the first
one in cycles 2 to 5 with xI, xQ, yI and yQ, the second in cycles 4 and 5
with zI and zQ. This relies on the history granting every request at once,
so ``cd_rvalid`` comes exactly one cycle after ``grant_delay[1]``.

The cross terms pass through a three-stage shift register, so a[n] and
a[n-32] of one part meet in the same cycle.

Each stream keeps its sums as four 22-bit words in a ring of registers,
which shifts only in cycles 7 to 10 of a sample of that stream. The updated
word goes in at the tail, and the word to be updated comes from a shared head
register, which is loaded a cycle ahead through a 16-way multiplexer. The
multiplexer is therefore one word wide instead of four and has a cycle of its
own. One three-input adder serves all four words:

===== ========================= =============================================
cycle word in the head register update
===== ========================= =============================================
7     R and the warm-up bit     R + e[n] - e[n-32], warm-up bit set
8     Re P                      Re P + Re a[n] - Re a[n-32]
9     Im P                      Im P + Im a[n] - Im a[n-32]
10    Q                         Q + e[n-32] - e[n-64]
===== ========================= =============================================

The ring is selected and clocked from registers that are loaded before its
first shift:

=============== =========== ===================================================
register        loaded in   use
=============== =========== ===================================================
``read_stream`` cycle 5     stream of the ring read in cycles 6 to 9
``ring_shift``  cycle 6     one bit per stream, enables the ring's clock gate in
                            cycles 7 to 10
``head``        cycles 6-9  word read from the ring, updated in the next cycle
``take_add``,   cycles 6-9  warm-up rules of the word read into ``head``, used
``take_sub``                with R in cycle 7
=============== =========== ===================================================

In cycle 6 the stream's ring is normally at rest, and its head word goes into
the head register. In cycles 7 to 9 it shifts, so the register takes the word
behind the head, which is the next one to update. A ring that shifts in cycle 6
belongs to a sample of the same stream four cycles earlier, which is then in
its cycle 10, and the word behind its head is the R that this sample needs.
The register therefore reads the word behind the head whenever the selected
ring shifts, and the head word otherwise.

The updated word reaches the tails of all 16 rings without a register. A write
one cycle later would leave the next word at a depth that depends on the
spacing of the samples of a stream, which the head register could not follow
with one multiplexer.

The new P and R go on to the plateau stages. R and Q are both held from cycle
10, and the larger of the two is taken for the threshold in cycles 11 and 12.
A sample of the same stream four cycles later reads the ring only after all
four words have been written.

Every stream also has a clock gate for its run, peak and count, enabled in
cycle 13 of its samples, and the detection queue has one gate per entry. The
state registers therefore need no hold multiplexer. The gates are the kit's
``sg13g2_slgcp_1`` and pass the clock while ``scan_en`` is high.

Plateau test and peak
~~~~~~~~~~~~~~~~~~~~~

The magnitude is ``mag(a, b) = max(|a|, |b|) + floor(3 min(|a|, |b|) / 8)``.
A sample is *above* when

  256 * mag(P) > thr_coarse * max(R, Q)   and   R >= 16 * energy_floor

with full-precision P, R and Q. The larger of R and Q is picked in cycle 11
and held with ``thr_coarse``, and cycle 12 forms the 21 x 8 product
``thr_coarse * max(R, Q)`` from the two registers. The test takes the sign of
the product less 256 * mag(P), so the multiplier and the compare end in one
carry chain. The plan explains why the larger half is used. For example, a burst of amplitude 330 whose prefix
starts 7 samples after the end of one of amplitude 1400 gives ratios near 1.0
against R for 16 samples on that edge, but only 0.1 against max(R, Q). Each stream keeps a run length (0 to 15), the
peak P (22 + 22 bits) and the number of samples since the peak (0 to 15).
A stream is *armed* while ``search_enable`` is 1 and it has not fired. For
every sample, in this order:

#. If the stream is not armed, the run is cleared.
#. If the sample is above: when the run is 0 or mag(P) is strictly greater
   than mag of the stored peak, P becomes the peak and the count since the
   peak is 0, else that count goes up by one. The run goes up by one. When it
   reaches 16 the stream fires with n_peak = n - (count since the peak), and
   the run is cleared.
#. If the sample is not above: when the run is at least 1 and at least
   ``plateau_min``, the stream fires with n_peak = n - 1 - (count since the
   peak). The run is cleared.

A detection carries c = n_peak - 63 (modulo 2^24) in ``det_start`` and the
peak P in ``det_p``, shifted right (floor) by the smallest amount from 0 to 6
that brings both parts into 16-bit range. P below 2^15 therefore comes out
exactly, and larger P keeps 15 to 16 significant bits. The shift is not
reported, because only the angle of P is used.

Both candidates for the detection are prepared before cycle 13, which only
picks one. The detector holds n - 63 from cycle 10 (``pl_start``) and forms
n - 64 - (count since the peak) in cycle 11 (``start_held``). That
subtraction runs over the low five bits alone, and its borrow picks the
upper bits or the upper bits less one, which are registered in cycle 10. The
shifts of P and of the stored peak are found in cycle 11 as well. In cycle
13 a sample that is above and a new peak takes n - 63 and its own P, and
every other sample takes the held start and the stored peak. For example,
when a run ends at n = 1000 with its peak at 997, the count since the peak
is 2 and c = 1000 - 64 - 2 = 934, which is 997 - 63.

For example, with ``thr_coarse = 128`` (a ratio of 0.5), ``plateau_min = 4``
and a clean burst whose useful first symbol starts at T, the ratio passes 0.5
some way before the window of the last 64 samples holds only the cyclic
prefix and the first symbol, and the peak falls near n = T + 52 to T + 63, so
c lands within the cyclic prefix, T - 11 to T. In the unit test a burst with
T = 51 gives c = 44.

A fired stream keeps running its sums but does not track runs until
``stream_release`` pulses for it. A release and a detection of one stream in
the same cycle leave the stream fired. ``thr_coarse`` and ``energy_floor``
are read in cycle 11 of each sample, ``search_enable``, ``plateau_min`` and
the fired bit in cycle 13.

Detection queue and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detections go into a four-entry ring buffer whose oldest entry drives
``det_*``. While ``det_valid`` is low, ``det_*`` carry no meaning. A sample
is in flight from its cap transfer until its decision in cycle 13, so at most
four are in flight at the full rate. The detector takes a new sample only
when the last one was taken at least four cycles ago and

  queue entries + samples in flight + 1 <= 4

so every sample it takes has a queue entry waiting for its detection, however
long ``det_ready`` stays low. With the queue empty this allows the full rate.
Each waiting detection takes away one sample in flight, and with three
waiting the detector takes one sample per decision, one every 14 cycles.
Capture then lowers ``chan_ready`` when its buffer fills. For example, a
search intake that holds ``det_ready`` low for about 19 cycles per detection
slows sampling only while detections arrive faster than that.

``cap_ready`` is a flop. ``cd_req`` is set by a cap transfer and held until
``cd_gnt``. The detector starts its products on ``cd_rvalid``, not on a count
of cycles.

Reset
~~~~~

Every register of the detector is reset: sums, warm-up bits, runs, peaks,
fired bits and the queue. ``scan_en`` must be low in functional mode. ``cap_ready`` rises at the first edge after
``rst_n`` is released. Samples and detections in flight are lost.

CORDIC
------

``cordic_vectoring`` gives the angle of ``cordic_x + j cordic_y`` (two's
complement, 16 bits each) in 16 bits, 2^16 per turn. One vectoring runs at a
time; a start during a vectoring abandons it and starts the new one.

In the start cycle both inputs are shifted left together while both lie in
-16384 to 16383, by 15 places at most, so small vectors keep full precision. The
vector is then turned into the right half-plane and given two guard bits in
20-bit registers:

============= ========== ========== ================
case          x          y          starting angle
============= ========== ========== ================
x >= 0        x          y          0
x < 0, y >= 0 y          -x         0x4000
x < 0, y < 0  -y         x          0xC000
============= ========== ========== ================

Sixteen micro-rotations follow, i = 0 to 15, one per cycle. When y >= 0,
x' = x + (y >> i), y' = y - (x >> i) and z' = z + A[i]; otherwise the signs
flip. Shifts are arithmetic (floor). The direction is held in three
registers, ``clockwise_x``, ``clockwise_y`` and ``clockwise_z``, one for each
adder, and each takes the sign of the new y with every micro-rotation. The
sign bit of y then drives no adder's operands in the cycle after it is
formed. The start cycle loads them from the sign of ``cordic_y``, because
neither the normalization nor the turn changes the sign of y. After a reset
they are 1, as for y = 0. The angle z has 19 bits, three below
the output LSB, with

  A[i] = round(atan(2^-i) * 2^19 / 2 pi)
       = 65536, 38688, 20442, 10377, 5208, 2607, 1304, 652, 326, 163, 81, 41,
         20, 10, 5, 3

and the output is ``cordic_angle = (z + 4) >> 3`` modulo 2^16.
``cordic_done`` pulses 17 cycles after the start cycle with the angle in the
same cycle. Against atan2 the error was at most 1.41 LSB over 200,000 random
nonzero inputs of every size. The angle of (0, 0) is 0x4707.

Clock gates
-----------

Most registers of the front end hold their value far more often than they
load, so we clock them through the ``clock_gate`` wrapper instead of a hold
multiplexer. Each gate's enable is the load condition of its registers, and
the always block behind it assigns them in every branch. Every gate passes
the clock while ``scan_en`` is high, so ``sample_capture``,
``sample_history`` and ``cordic_vectoring`` have a ``scan_en`` input like the
detector. A gate in a generate loop is repeated for every stream or bank.
Every enable comes from flops through a few levels of logic, because the
gate's latch must settle well ahead of the clock edge. The deepest is
``fire``, which already enabled the queue's entry gates. The front end has
47 new gates over 1,248 flops.

============= ============================ ===================== ======= =========================================
instance      gate                         registers             flops   enable
============= ============================ ===================== ======= =========================================
``u_capture`` ``g_count[s].u_count_gate``  ``count[s]``          24 each ``pop & (head_stream == s)``
``u_capture`` ``u_head_gate``              ``head_stream``,      52      ``pop | (pin_valid & ~head_valid)``
                                           ``head_index``,
                                           ``head_sample``
``u_capture`` ``u_tail_gate``              ``tail_stream``,      52      ``(pop & tail_valid)
                                           ``tail_index``,               | (~pop & pin_valid & head_valid)``
                                           ``tail_sample``
``u_history`` ``g_bank[b].u_write_gate``   ``write_address``,    33 each ``write & (write_bank == b)``
                                           ``write_data``
``u_history`` ``g_bank[b].u_read_gate``    ``read_address``      9 each  ``cd_hit | ff_hit | sr_hit``
``u_history`` ``g_bank[b].u_landing_gate`` ``read_data``         24 each bank b read at the last edge, from
                                                                         stage 1 of the return path
``u_coarse``  ``u_square_first_gate``      ``square_first``      23      ``grant_delay[1] | phase[0]``
``u_coarse``  ``u_older_first_gate``       ``older_first``,      27      ``phase[0]``
                                           ``read_stream``
``u_coarse``  ``u_held_energy_gate``       ``energy_y``,         32      ``phase[1]``
                                           ``energy_z``
``u_coarse``  ``u_square_in_gate``         ``square_in``         12      ``grant_delay[0] | grant_delay[1]
                                                                         | cd_rvalid | phase[0]``
``u_coarse``  ``u_older_in_gate``          ``older_in``          12      ``cd_rvalid | phase[0]``
``u_coarse``  ``u_operand_gate``           ``left_a``,           42      ``cd_rvalid | phase[0] | phase[1]
                                           ``left_b``,                   | phase[2]``
                                           ``right_b``
``u_coarse``  ``u_right_gate``             ``right_a``           18      ``cd_rvalid | phase[1]``
``u_coarse``  ``u_term_0_gate``            ``term_0``            17      ``|phase``
``u_coarse``  ``u_term_1_gate``            ``term_1``            17      ``phase[1] | phase[2]``
``u_coarse``  ``u_term_2_gate``            ``term_2``            17      ``phase[2] | phase[3]``
``u_coarse``  ``u_ring_shift_gate``        ``ring_shift``        16      ``phase[1] | (~ring_busy & |ring_shift)``
``u_coarse``  ``u_head_gate``              ``head``, ``take_*``  24      ``phase[1] | ring_busy``
``u_coarse``  ``u_magnitude_gate``         ``mag_big``,          63      ``stage[0] | stage[1]``
                                           ``mag_small``,
                                           ``start_upper_less``
``u_coarse``  ``u_threshold_gate``         ``level_now``,        83      ``stage[1]``
                                           ``thr_held``,
                                           ``energy_held``,
                                           ``start_held``,
                                           ``scale_now``,
                                           ``scale_peak``,
                                           ``floor_ok``
``u_coarse``  ``u_fired_gate``             ``fired``             16      ``fire | (|stream_release)``
``u_cordic``  ``u_vector_gate``            ``vec_x``, ``vec_y``, 66      ``cordic_start | busy``
                                           ``angle``, ``step``,
                                           ``clockwise_*``
``u_cordic``  ``u_result_gate``            ``cordic_angle``      11      ``~cordic_start & busy & (step == 15)``
============= ============================ ===================== ======= =========================================

The flop counts are those that synthesis keeps. It drops the five low bits of
``cordic_angle``, which the search does not read. In the detector,
``energy_x`` moved behind the existing ``u_mul_gate`` (``cd_rvalid``), and the
warm-up bits ``add_on`` and ``sub_on`` behind ``u_energy_gate``
(``phase[2]``), whose enables were already their load conditions.

Several of these registers used to load in every cycle, although only some
of their values were ever read. Their gates open only in the cycles whose new
value is read later, so every value that is read stays the same:

* the history's write and read registers reach the RAM only while its enable
  is high, and they load exactly when ``write_enable`` or ``read_enable`` is
  set;
* the landing register loads in the cycle after a read of its bank, and since
  the RAM output holds between reads it shows the same word as before in
  every cycle;
* in the detector, ``square_first`` is read with ``cd_rvalid`` and in phase 1,
  ``older_first`` in phase 1, the term line by its next stage and by the ring
  update in cycles 8 and 9, ``head`` in cycles 7 to 10, the magnitude in
  stages 1 and 2, and the threshold registers in stages 2 and 3.

``ring_shift`` used to load zero in every cycle with the rings at rest. Its
clear now loads only while the word is not zero, which changes no value but
keeps the gate shut when the detector idles. ``fired`` had no enable at all,
and changes only on a detection or a release.

The pin registers ``pin_valid``, ``pin_data`` and ``pin_tag`` stay on
``core_clk``, because they load straight from the ``chan_*`` pins. So do
the single flags with their own load conditions (``head_valid``,
``tail_valid``, ``chan_ready``, ``write_enable``, ``read_enable``, ``busy``,
``cordic_done``, ``above`` and ``new_peak``), and the short pipelines and
counters that load in every cycle (``phase``, ``stage``, ``grant_delay``,
the return path of the history, ``gap``, ``in_flight`` and the queue
pointers). Each of them is under eight bits, where a gate costs about as much
as it saves.

Verification
------------

``tests/unit/front_vectors.py`` builds a stimulus of 11,260 samples on 16
streams (bursts with carrier offsets, one near full scale, a weak one below
the energy floor, a tone that holds the plateau past 16 samples, searching
disabled over a burst, 16 bursts aligned in one slot, a core reset in
mid-burst on stream 3 with traffic on the others, clean bursts within
and after the first 64 samples after the reset, and on two streams a weak
burst 10 to 13 samples after the end of a strong one) and writes the model's
running sums, 39 detections, final counts and 217 CORDIC angles into
``tests/cases/front/``. The testbench
``tests/unit/front_tb.v`` runs the four units with the kit's functional RAM
model starting at X and its cell models for the clock gates, and checks:

* P and R of every processed sample and every detection, bit for bit (Q
  only through the detections);
* ``stream_count`` at the end;
* every history read against a shadow of the writes, exactly three cycles
  after its grant, with random FFT loader and search clients contending with
  the detector, and every grant against the priority rule;
* cap transfers never closer than four cycles, and exactly four apart while
  the input is saturated;
* ``chan_ready`` low in reset, rising at the third edge after the release,
  and a sample taken in the first cycle after it;
* no sum going X whatever the RAMs hold;
* each CORDIC angle, and ``cordic_done`` 17 cycles after the start.

``det_ready`` is low a quarter of the time at random and for up to 255 cycles
after each detection, which fills the detection queue, and the testbench
fails if a detection ever finds the queue full. The test runs with
``tests/unit/front_run.sh`` from the repository root, which first lints the
detector and checks that the committed vectors still match the model.

A second testbench, ``tests/unit/gates_front_tb.v``, checks the gates of the
table. It runs the four units as the top connects them through 400 idle
cycles after the reset, then through saturated input on all 16 streams (40
samples each), random loader and search reads, a release of every stream and
one vectoring, and through 400 more idle cycles once the traffic has drained.
Every enable must be 0 in each idle cycle and 1 in at least one cycle of
traffic. It prints a PASS or FAIL line for every gate and runs in a few
seconds with ``tests/unit/gates_front_run.sh``. ``tests/unit/gates_front_bad.sh``
applies ``tests/cases/gates_front_bad.patch``, which ties the landing gates of
the history open, to a copy of the RTL and passes only when the testbench
then fails on those four gates.

The same testbench also checks the reset of the CORDIC. After the last idle
stretch it runs one more vectoring, (-5000, 9000), resets the core and then
holds the CORDIC's ``scan_en`` high for one cycle. Both CORDIC gates pass
that clock, so ``cordic_angle`` takes ``(angle + A[0] + 4) >> 3`` from the
freshly reset registers and must read 0x2000. In functional mode the reset
of ``angle`` cannot be seen at any port, because every start loads
``angle`` before the result register can take it, and the functional
testbench passes without it. ``tests/unit/mutant_cordic_bad.sh`` removes that
reset in a copy of the RTL (``tests/cases/mutant_cordic_angle_reset.patch``)
and passes only when the testbench then reads 0x74A9, the angle of the
vectoring before the reset plus A[0].
