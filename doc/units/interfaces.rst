Internal interfaces
~~~~~~~~~~~~~~~~~~~

All units run on ``core_clk`` with the synchronized active-low reset
``rst_n``, except the host side of ``host_link``. A ``valid``/``ready`` pair
transfers in a cycle where both are high. Samples are ``{I[11:0], Q[11:0]}``
and complex 16-bit values are ``{I[15:0], Q[15:0]}``, two's complement.

Sample capture to history and coarse detector
.............................................

================== ===== ======================================================
signal             width meaning
================== ===== ======================================================
cap_valid          1     sample_capture has a sample
cap_ready          1     coarse_detector takes it (at most one every 4 cycles)
cap_stream         4     stream
cap_index          24    the sample's index t in its stream
cap_sample         24    {I, Q}
stream_count       384   per stream (bits 24s+23:24s), number of samples
                         written; it counts the transfer from the next cycle
================== ===== ======================================================

On a transfer, sample_history writes the sample to bank {t[5], t[0]} at
address {s, t[6], t[4:1]} and the coarse detector starts its update.

History reads
.............

sample_history has three read clients, granted in the same cycle in this
priority: the coarse detector and the FFT loader (pair reads) and the search
(single reads). A pair read of (s, i) returns {x[i], x[i+32]} (indices
modulo 128), or {x[i], x[i-32]} for the FFT loader with ``ff_wrap``, and uses
the two banks whose bit 0 is i[0]; a single read of (s, i) returns x[i] and
uses bank {i[5], i[0]}. A client keeps its request
until granted. Data come back exactly three cycles after the granted cycle,
with ``rvalid``.

============================ ===== =========================================
signal (X = cd, ff)          width meaning
============================ ===== =========================================
X_req, X_gnt                 1     pair request, grant (combinational)
X_stream, X_index            4, 7  stream and index i
ff_wrap                      1     FFT loader only: second word is x[i-32]
X_rvalid, X_rdata            1, 48 {x[i], x[i+32]}, or {x[i], x[i-32]}
sr_req, sr_gnt               1     single request (search), grant
sr_stream, sr_index          4, 7  stream and index
sr_rvalid, sr_rdata          1, 24 x[i]
============================ ===== =========================================

Coarse detector to search
.........................

================== ===== ======================================================
det_valid/ready    1     a stream fired
det_stream         4
det_start          24    coarse start c
det_p              32    P at the peak, {Pi, Pq} in 16 bits each (detector's
                         section gives the scaling)
stream_release     16    one-cycle pulse per stream: the stream may fire again
                         (from search_control on a reject, from job_scheduler
                         when the burst's last data job is issued or dropped)
================== ===== ======================================================

CORDIC
......

``cordic_start``, ``cordic_x``, ``cordic_y`` (16 bits each) in;
``cordic_done`` (one-cycle pulse) and ``cordic_angle`` (16 bits, 2^16 per
turn, angle of x + jy) out. One vectoring at a time.

Search to the correlator
........................

search_control drives the shared shift-add block with ``bc_valid``,
``bc_sample`` (32 bits, {I16, Q16}; a history sample enters as its 12-bit
values shifted left by 2, an FFT bin as it is) and ``bc_sample_copy`` (the
28 bits of the sample that are used, {I[15:2], Q[15:2]}, for the upper
multiples), and drives each lane's control and reference tap. The reference tables are read from
config_decoder through ``ref_select`` (0 first symbol, 1 second symbol) and
``ref_index`` (6 bits), giving ``ref_tap`` ({rI[4:0], rQ[4:0]}) in the next
cycle.

Search and the FFT engine
.........................

The job scheduler owns the FFT engine. search_control asks for the second
sync symbol's transform with ``acq_req`` (held until ``acq_gnt``),
``acq_stream``, ``acq_start`` (24 bits, the window's first sample
T+75-B) and ``acq_inc`` (16 bits, the fractional correction). When
``fft_done`` rises for that job, search_control reads the bins through the
bin port and pulses ``acq_release`` when it has read all it needs.

================== ===== ======================================================
job_valid/ready    1     job_scheduler to fft64
job_stream         4
job_start          24    first window sample; a data job reads from B samples
                         later and takes B samples from the cyclic prefix
job_inc            16    phase step per sample
job_data           1     0 acquisition, 1 data symbol
job_symbol         3     data symbol j
fft_done           1     pulse: the job's bins are in the RAM (acquisition
                         jobs) or its equalization has ended (data jobs)
bin_req, bin_index 1, 6  bin read by natural position i = k + 32
bin_rvalid         1     three cycles after bin_req
bin_rdata          32    {I16, Q16}
acq_release        1     search_control has read the bins; engine free
================== ===== ======================================================

Search results
..............

================== ===== ======================================================
acq_valid          1     one-cycle pulse: a burst was acquired (to slot_tracker,
                         job_scheduler, and fft64, which records the back-off
                         of the stream's burst)
acq_stream         4
acq_timing         24    T
acq_frac           16    fractional phase step (-theta/32)
acq_int            3     integer offset d, two's complement
acq_score          16    timing peak score (saturated)
rej_valid          1     one-cycle pulse: a search was rejected
rej_stream         4
rej_stage          1     0 timing, 1 frequency
rej_start          24    c
search_busy        1     a search is queued or running
================== ===== ======================================================

Output queue
............

``queue_free`` (9 bits) is 256 minus the words held, in flight and reserved.
job_scheduler reserves with ``reserve_valid`` and ``reserve_count`` (7 bits)
when it admits a data job; each word the equalizer writes (``eq_valid``,
``eq_word`` 48 bits, no back-pressure) consumes one reserved place. Error
words come from job_scheduler (``err_valid``, ``err_ready``, ``err_word``)
and are written only when a place is free and the equalizer is not writing.

Configuration
.............

config_decoder holds the thresholds and tables in flops and drives them as
plain wires: ``search_enable``, ``thr_coarse[7:0]``, ``thr_timing[7:0]``,
``thr_freq[7:0]``, ``plateau_min[3:0]``, ``backoff[1:0]``,
``energy_floor[15:0]``, ``max_age[7:0]``, ``slot_shift[3:0]``,
``data_symbols[3:0]``, ``pilot_mask[63:0]``, ``pilot_sign[63:0]`` (bit i is
natural position i = k + 32), and the reference tables through the port
above. ``drained`` (from job_scheduler: no search queued or running, no
burst active, FFT engine and equalizer idle) gates table writes.

Slot-map seeds go to slot_tracker as ``seed_valid``/``seed_ready``,
``seed_index`` (8 bits) and ``seed_entry`` (64 bits).

Reports
.......

Each report source presents a whole report: ``X_rep_valid``/``X_rep_ready``,
``X_rep_len`` (3 bits, words including the header) and ``X_rep_words``
(128 bits, word 0 in bits 127:96). slot_tracker's report arbiter publishes a
report to the tx FIFO only when the FIFO has room for all of it, else drops
it and counts the drop; either way the source sees ``ready``.

Host link, core side
....................

============================ ===== =========================================
rx_valid/ready               1     a word from the host (core side of the rx
                                   FIFO)
rx_data, rx_last             32, 1
rx_marker                    1     the word is the marker that the core side
                                   sends to end a packet cut by a host reset
tx_valid/ready               1     a report word to the host
tx_data, tx_last             32, 1
tx_free                      5     places free in the tx FIFO (core view,
                                   never more than true)
sweep_done                   1     slot_tracker has swept the slot map after
                                   the core reset
============================ ===== =========================================
