Control units
=============

The control units sit along the north edge beside the host pins. The job
scheduler owns the FFT engine and decides which burst symbol is transformed
next. The slot tracker keeps the slot map in its 256x64 RAM and publishes
every report to the host. The configuration decoder turns host packets into
thresholds, tables and seeds, and keeps the error counts. The host link
carries both AXI4-Stream directions across to ``core_clk`` and handles a
reset of either domain. All four run on ``core_clk`` with the synchronized
reset ``rst_n``, except the host side of the link.

Job scheduler
-------------

Burst records
~~~~~~~~~~~~~

An acquisition (``acq_valid``) opens a record for its stream. The record
holds the phase step ``acq_frac - 1024 * acq_int`` (16 bits, wrapping), the
number of data symbols left (``data_symbols`` at the time of the
acquisition), the next symbol j, and the low byte of the *due count*. The
due count of symbol j is the stream count at which the last sample of its
FFT window has been written. The window ends B samples before the symbol,
so the job need not wait for the symbol's own last sample::

  due(j) = T + 214 + 75 j - B

Only the low byte is stored. While a record is open the stream count stays
within 127 of its due count, so an 8-bit comparison is exact and the full
24-bit window start is rebuilt from the stream's 24-bit count when the job
is issued. A record is closed, and ``stream_release`` pulses for its stream,
when its last data job is issued or dropped.

Symbol ends and the job queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream whose count equals its due byte queues its next symbol: its number
is written into a 16-entry queue of data jobs. A stream has at most one
queued job, because a job is issued or dropped 64 - B writes after it was
queued at the latest, and the next symbol ends 75 writes after it. The
acquisition itself checks the full 24-bit count, so a symbol whose last
sample was already written when the acquisition arrived is queued at once.
At most one stream count changes per cycle, so at most one job is queued per
cycle.

Every data job has the same slack when it is queued, so the queue is in
deadline order and only its head competes with a waiting acquisition job.

Deadlines
~~~~~~~~~

The window of data symbol j starts at ``first = T + 150 + 75 j - B``. The
slack of a job is the number of writes of its stream left before the
window's first sample is one write from being overwritten::

  slack = first + 127 - count                     (data job)
  slack = acq_start + 127 - count                 (acquisition job)

A data job may start while its slack is at least 1, so its first sample
survives at least one more write of its stream after the job starts. A data
job whose slack reaches 0 is dropped. An acquisition job is never dropped
by the scheduler. For example, with B = 2 a data job queued when the count
reaches ``due(j)`` has a slack of 61 writes (about 11,200 cycles at the
nominal rate), and it is dropped when the count reaches ``first + 127``.

Choice
~~~~~~

The scheduler evaluates its decision every cycle from counts registered in
the cycle before, and takes one action at a time in this order:

#. Drop the head data job if its slack is 0 or less. This is done whether
   or not the engine is busy.
#. If the engine is free and an acquisition job is requested, issue it when
   the head data job cannot be admitted, when the head's slack is above 16
   writes, or when the acquisition's slack is not larger than the head's. A
   tie goes to the acquisition. An acquisition job holds the engine for
   about 430 cycles, while 16 writes of a stream take about 2,900, so the
   head data job can always spare one.
#. If a stream has a drop record and the output queue has a free place,
   send that stream's error word (lowest stream first).
#. If the engine is free, issue the head data job when its stream has no
   drop record and ``queue_free`` is at least the symbol's data words. The
   scheduler pulses ``reserve_valid`` with ``reserve_count`` equal to those
   words in the same cycle as it raises ``job_valid``.

To keep the decision short at 140 MHz, both slacks and the head of the queue
come from flops. ``head_stream`` is a register, loaded with the entry that
the read pointer will point at after the edge, so a job queued into an empty
queue is taken from ``push_stream`` directly. The head's due byte
(``head_due_seen``) and slack (``head_slack_seen``) are computed a cycle
ahead, from the same stream count that ``head_count`` samples. A burst that
opens on the head's stream in that cycle writes its due byte at the same
edge, so the new byte is passed straight to ``head_due_seen``. The burst
records are read at ``head_stream_seen``, which equals the head in every
cycle that uses them (a fresh head, or an advance, before which the read
pointer cannot move). The acquisition's slack (``acq_slack_seen``) is also
computed a cycle ahead, which is exact because ``acq_start`` holds from the
rise of ``acq_req`` until ``acq_gnt``. No event moves by a cycle, because
each of these registers holds the value that the decision would otherwise
compute in its own cycle.

The data words of a symbol are 50 minus the number of pilots on used
subcarriers. They are counted from ``pilot_mask`` by an adder tree and
registered. The engine stays busy from the job handshake until ``fft_done``
(data job) or ``acq_release`` (acquisition job). ``acq_gnt`` pulses in the
cycle after the acquisition job's handshake.

A data job reaches ``job_valid`` three cycles after the stream count that
ends its symbol, when the queue was empty and the engine idle.

Drops and error words
~~~~~~~~~~~~~~~~~~~~~

A drop updates the stream's record of lost symbols. The first drop since
the last error word stores the symbol number and sets the count to 1; later
drops add 1, saturating at 2047. ``symbol_dropped`` pulses once per drop.
The error word is::

  {1'b0, count[10:0], 12'd0, 8'd0, stream[3:0], 6'd0, first[2:0], 3'b111}

It is held on ``err_word`` with ``err_valid`` until ``err_ready``. No drop
happens while an error word is offered, so the record cannot change under
it. Because a stream with a record cannot have a data job issued, its error
word always leaves before its next symbol.

``drained`` is registered and is high when ``search_busy`` is low, no burst
record is open, the engine is free, the job queue is empty and no decision
is under way.

Clock gates
~~~~~~~~~~~

The burst records, the job queue and the drop records change only when a
burst opens, a symbol ends or a job is issued or dropped, which for one
stream is about once in 184 cycles. We clock them through 85 gates of the
``clock_gate`` wrapper, each enabled in exactly the cycles that write its
registers, so these registers need no hold multiplexer. Every stream has
four gates and every queue entry one. All gates pass the clock while
``scan_en`` is high.

=============================== ========================= ===== =============================================
gate                            registers                 flops enable
=============================== ========================= ===== =============================================
``g_stream[s].u_step_gate``     ``step[s]``               16    ``setup_valid`` for stream s
``g_stream[s].u_record_gate``   ``due[s]``, ``left[s]``,  15    ``setup_valid`` for stream s, or ``advance``
                                ``next_symbol[s]``              with s at the head
``g_stream[s].u_count_gate``    ``drop_count[s]``         11    ``drop_now`` with s at the head, when s has
                                                                no drop record or a count below 2047
``g_stream[s].u_first_gate``    ``drop_first[s]``         3     ``drop_now`` with s at the head, when s has
                                                                no drop record
``g_entry[e].u_entry_gate``     ``job_queue[e]``          4     ``push`` with the write pointer at e
``u_flag_gate``                 ``queued``, ``late``      32    ``setup_valid``, ``push`` or ``advance``
``u_setup_gate``                ``setup_due``,            52    ``acq_valid``
                                ``setup_distance``,
                                ``setup_step``,
                                ``setup_stream``
``u_active_gate``               ``active``                16    ``setup_valid``, or ``advance`` of the head's
                                                                last symbol
``u_release_gate``              ``stream_release``        16    ``advance`` of the head's last symbol, or a
                                                                ``stream_release`` pulse to clear
``u_pending_gate``              ``drop_pending``          16    ``drop_now`` when the head has no drop
                                                                record, or ``error_clear``
=============================== ========================= ===== =============================================

Here s is a stream and e a queue entry, 0 to 15, so the gates hold 916
flops. The 16-bit flag vectors are gated as a whole, and within an open
cycle each bit still takes its own stream's update. ``setup_valid`` and
``symbol_dropped`` stay on ``core_clk``, because a closed gate would hold
them high after a one-cycle pulse. ``drop_count`` has a gate of its own, so
that a drop is counted once.

The job fields (``job_stream``, ``job_start``, ``job_inc``, ``job_data``,
``job_symbol``), ``err_word``, ``reserve_count`` and ``error_clear_stream``
are not gated. They load on the decision of the cycle, which passes through
the slack arithmetic, and that path is too long for a gate enable. The
values sampled every cycle (``head_count``, ``head_due_seen``,
``head_slack_seen``, ``acq_slack_seen`` and the stream numbers),
``head_stream``, ``symbol_words``, the queue pointers and the one-bit control
registers stay on ``core_clk`` as well.

``tests/unit/gates_scheduler_run.sh`` holds every enable low through 3,000
idle cycles after reset and 3,000 after the last record closes, with
samples running, and sees each gate open while 16 bursts are issued and 16
dropped. Every drop must also reach its stream's error word. In a last
phase streams 1 and 14 lose five bursts of eight symbols each to a full
output queue, so their counts pass 32 and the carry into bit 5 is checked
(the other streams take no samples then, which keeps the phase to about
6,500 cycles). Its bad cases tie ``u_release_gate`` open
(``tests/unit/gates_scheduler_bad.sh``) and read bit 5 of stream 1's count
as 0 in its increment (``tests/unit/mutant_drop_count_bad.sh``).

Slot tracker
------------

Operations
~~~~~~~~~~

After a core reset the tracker writes zero to all 256 entries, one per
cycle, and then raises ``sweep_done``. After that it carries out one
operation at a time in the order the operations arrived. An acquisition,
the start of a frame and a seed that arrive in the same cycle are taken in
that order. Acquisitions wait in a four-entry queue. An acquisition that
finds the queue full is lost and counted as a dropped report. This cannot
happen at the specified rates, since a search takes about 300 cycles and an
ageing pass about 1,030.

Every RAM input comes from a register, and the read data are registered at
the macro pins. A read therefore takes three cycles from the state that
issues it to the state that uses the data. ``A_REN`` is the inverse of the
write strobe, so a write is not also charged as a read, and the RAM output
keeps the last read data through a write. No state uses read data after a
write, because every use comes two or three cycles after its own read with
no RAM access in between.

*Acquisition.* The slot is ``T[slot_shift+3 : slot_shift]`` and the entry
index ``{stream, slot}``. The entry is read. A valid entry is refreshed
(age 0, count plus 1 saturating at 15), and its drift is ``T - (old T + 16 *
2^slot_shift)`` in 24-bit arithmetic, saturated to a signed 16-bit value.
An invalid entry is inserted with count 0 and drift 0. The new entry is
written, and the acquired report is made. An acquisition takes 6 cycles
plus the wait for its report to be taken.

*Frame ageing.* A frame ends when a write of stream 0 brings its count to a
multiple of ``16 * 2^slot_shift``, that is, when bits ``slot_shift + 3`` to 0
of the count are zero in a cycle where bit 0 has changed. The count steps by
one for each written sample, so bit 0 changes at every write. For example,
with ``slot_shift`` 4 the passes start as samples 255, 511 and 767 are
written. A change of ``slot_shift`` alone ends no frame. The pass reads
each of the 256 entries. A valid entry's age
goes up by one, saturating at 255, and the entry is written back. When the
new age is above ``max_age`` the entry is written back invalid, with its
other fields kept, and an evicted report is made. A pass takes 4 cycles per
entry.

*Seed.* The entry is written as given at ``seed_index`` and ``seed_ready``
pulses.

Reports
~~~~~~~

============ ===== =============================================================
report       words words after the header, bit fields as built
============ ===== =============================================================
acquired     4     w1 {stream, slot, T}; w2 {frac, int, new, count, age before
                   the refresh}; w3 {drift, acq_score}
evicted      3     w1 {stream, slot, T}; w2 {20'd0, count, new age}
rejected     2     w1 {rej_stream, rej_stage, 3'd0, rej_start}
status       4     built by the decoder (see below)
============ ===== =============================================================

The header is the report type with the word count after it, for example
``0x81000003``. The acquired report's age is the one the entry had before
it was refreshed, so it tells how many frames went by without the burst.

The report arbiter takes the oldest pending report among the tracker's
own, a rejected search (registered from ``rej_valid``) and the decoder's
status report. Each pending report has a wait counter. When two become
pending in the same cycle the tracker goes first, then the search, then the
decoder. The decoder's report is seen one cycle after ``cfg_rep_valid``
rises, which puts it level with a rejected search that arrived in the same
cycle. If ``tx_free`` covers the whole report, its words are written on
``tx_valid``, one per cycle, with ``tx_last`` on the final word; otherwise
the report is dropped. Either way the source sees ready in the decision
cycle. A report is also counted as dropped when ``tx_ready`` was low for any
of its words, because the link closed under it. ``report_dropped`` pulses
once per dropped report.

An ageing pass can make an evicted report every 4 cycles, while the host
takes one 3-word report every 60 ns at best, so a pass that evicts many
entries in a row fills the 8-word tx FIFO and some of its reports are
dropped and counted. In the slotmap run of the testbench 188 evictions are
reported; with a 16-word FIFO it was 228.

Clock gates
~~~~~~~~~~~

Every bank of eight bits or more that holds its value in most cycles sits
behind its own ``clock_gate``. The enable is the bank's load condition, so
the gate takes the place of the hold multiplexer and the bank is assigned in
every branch of its gated block.

======================================= ============================= ===== ============================================
gate                                    bank                          flops enable
======================================= ============================= ===== ============================================
``u_track_report_gate``                 ``track_report_words``        128   ACQ_WRITE, or AGE_UPDATE with ``old_valid``
                                                                            and ``evict``
``u_send_gate``                         ``send_rest``, ``tx_data``    128   ``deciding & chosen_fits``, or ``sending``
                                                                            with ``send_count != 1``
``acq_entry[0..3].u_acq_gate``          ``acq_queue[0..3]``           4x63  ``acq_push`` with the write pointer at the
                                                                            entry
``u_ram_read_gate``                     ``ram_read_data``             64    ACQ_WAIT2 or AGE_WAIT2
``u_ram_write_data_gate``               ``ram_write_data``            64    SWEEP, ACQ_WRITE, SEED, or AGE_UPDATE with
                                                                            ``old_valid``
``u_op_gate``                           ``op_stream``, ``op_timing``, 67    IDLE takes an acquisition from the order
                                        ``op_frac``, ``op_int``,            queue
                                        ``op_score``, ``op_slot``
``u_reject_gate``                       ``reject_word``               32    ``rej_valid`` while ``reject_valid`` is low
                                                                            or the rejected report is taken
``u_predict_gate``                      ``predicted_timing``          24    ACQ_PREDICT
``u_ram_address_gate``                  ``ram_address``               8     SWEEP, ACQ_READ, ACQ_WRITE, SEED, AGE_READ,
                                                                            or AGE_UPDATE with ``old_valid``
``u_age_index_gate``                    ``age_index``                 8     IDLE takes an ageing pass, or AGE_UPDATE
``u_sweep_gate``                        ``sweep_address``             8     SWEEP
======================================= ============================= ===== ============================================

``ram_read_data`` used to be loaded in every cycle. Since the RAM output
changes only at the edge that ends a read, and every read leaves from
ACQ_READ or AGE_READ, loading it in the WAIT2 states alone keeps it equal to
the old register in every cycle after the first read. The other tracker
registers are under eight bits, or are written in every cycle
(``ram_enable``, ``ram_write`` and the one-cycle pulses).

Configuration decoder
---------------------

The decoder takes one rx word per cycle. Its states are *header*, *body*,
*skip* and *check*.

In *header*, the word is checked. It must have a known type (0x01 to 0x06),
zero in bits 23:16, the type's length (2, 1, 64, 64, 4, or a non-zero
multiple of 3 for seeds) and no ``rx_last``, because every type has at
least one payload word. A table packet (0x03 to 0x06) also needs searching
disabled and ``drained`` high. A packet that fails is rejected and counted,
and the decoder moves to *skip*, or stays in *header* when the word carried
``rx_last``. An accepted reference or pilot-map header clears that table's
valid bit.

In *body*, the word index is checked against the length. A word with
``rx_last`` before the stated length, or without it at the stated length,
rejects the packet and is not applied. So does a bad field:

* a reference tap of -16 (``5'b10000``) in either half;
* ``data_symbols`` outside 1 to 8 in the second threshold word;
* from release 3.1, a ``thr_timing`` or ``thr_freq`` of 16 or less, read
  at the second threshold word from the staged first word
  (``threshold_word1[21:14]`` and ``threshold_word1[13:6]``);
* a control word that enables searching while a table is invalid.

A thresholds packet rejected at its second word is counted once in
``rejected_packets``. The decoder goes back to *header* when that word
carries ``rx_last``, and to *skip* otherwise.

Thresholds are staged and applied together in the cycle of ``rx_last``. A
control packet applies ``search_enable`` at ``rx_last`` and, with bit 1
set, takes a status report snapshot one cycle later. A reference packet
sets its valid bit at ``rx_last``. A seed packet raises ``seed_valid`` after
every third word and holds the rx port until ``seed_ready``. Entries
already written stay written when a seed packet is later rejected.

After a whole pilot-map packet the decoder enters *check* and walks the 64
positions, one per cycle, starting one cycle after the last word landed.
The map is correct when every pilot lies on a used subcarrier (positions 7
to 31 and 33 to 57), there are at least two, and each gap between
consecutive pilots is 1, 2, 4, 8 or 16. The valid bit is set when it is
correct; otherwise the packet is counted as rejected. The rx port is held
during the check, 66 cycles.

In *skip*, words are dropped up to and including the one with ``rx_last``.

A rejected packet leaves thresholds, control and seeds unchanged. A
rejected or cut reference or pilot-map packet leaves its table invalid,
with whatever words it had shifted in.

Tables
~~~~~~

Table packets carry every entry in order, so each table is a shift
register. A reference word shifts its 10-bit tap in at entry 63 and every
entry down by one, and after 64 words tap i is at entry i. The pilot map
shifts in 32-bit words the same way. Each table has its own clock gate
(``u_reference1_clock_gate``, ``u_reference2_clock_gate``,
``u_pilot_clock_gate``) enabled by a registered write strobe, so the 1,408
table flops have no enable logic. ``ref_tap`` is registered from
``ref_select`` and ``ref_index`` and is valid the next cycle.

Defaults after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the threshold outputs take the defaults of the
interface specification (Thresholds), ``search_enable`` is 0, and all
tables are zero and invalid.

Release 3.1 changes metal alone, so every flop keeps its cell and its
reset value. The registers ``thr_coarse``, ``thr_timing``, ``thr_freq`` and
``energy_floor`` keep their names and release 3.0 reset values, are
loaded with the new value XOR a mask (0x40, 0x24, 0x24 and 0x001A), and
drive ``thr_coarse_value``, ``thr_timing_value``, ``thr_freq_value`` and
``energy_floor_value`` with the register XOR the same mask. The next
base-layer release goes back to plain reset values.

Counts and the status report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder keeps five 16-bit saturating counts, cleared by the core reset:
rejected packets (its own), dropped reports (``report_dropped``), dropped
symbols (``symbol_dropped``), rejected searches (``rej_valid``) and
evictions (``entry_evicted``). The status report is::

  0x84000003
  {search_enable, drained, ref1_valid, ref2_valid, pilot_valid, 3'd0, revision, rejected_packets}
  {dropped_reports, dropped_symbols}
  {rejected_searches, evictions}

While a status report waits, the rx port is held.

A rejected packet is counted one cycle after the word that rejects it, or
after the end of a failed pilot-map check, through the registered pulse
``rejected_seen``. This keeps the header and body checks out of the count.
The status report cannot see the delay, because it is loaded a cycle after
the last word of the control packet that asks for it, and any packet
rejected before that word is counted by then.

Clock gates
~~~~~~~~~~~

Besides the three table gates, the decoder has a gate for each bank below.
Each enable is the bank's load condition.

============================== =============================== ===== =============================================
gate                           bank                            flops enable
============================== =============================== ===== =============================================
``u_report_gate``              ``cfg_rep_words``               128   ``status_request``
``u_threshold_word_gate``      ``threshold_word1``             30    first body word of a threshold packet taken
``u_header_gate``              ``packet_type``,                24    header word taken
                               ``packet_last``
``u_index_gate``               ``word_index``, ``seed_phase``  18    word taken in *header* or *body*
``u_evictions_gate``           ``evictions``                   16    ``entry_evicted`` below 0xffff
``u_dropped_reports_gate``     ``dropped_reports``             16    ``report_dropped`` below 0xffff
``u_dropped_symbols_gate``     ``dropped_symbols``             16    ``symbol_dropped`` below 0xffff
``u_rejected_searches_gate``   ``rejected_searches``           16    ``rej_valid`` below 0xffff
============================== =============================== ===== =============================================

``table_data``, ``seed_index``, ``seed_entry``, the threshold outputs
(``thr_*``, ``backoff``, ``plateau_min``, ``energy_floor``, ``max_age``,
``slot_shift``, ``data_symbols``) keep their hold multiplexers. Their load
conditions pass the 16-bit compare of ``word_index`` with ``packet_last``,
the header's length less one, which is stored when the header is taken.
That compare and the body checks behind it arrive later than the 3.0 ns
allowed for the enable of any gate in the control units at the slow corner,
and a registered enable would move the load by a cycle. ``rejected_packets``
also keeps its hold multiplexer, with ``rejected_seen`` as its enable.
``ref_tap`` is loaded in every cycle and has no hold multiplexer to replace.

Host link
---------

Both directions go through an asynchronous FIFO in flops with Gray
pointers. Each incoming pointer passes a two-flop ``sync_cell`` and one
more register. The rx FIFO is 8 words of 33 bits (data and last), written
on ``host_clk``. The tx FIFO is 8 words, written on ``core_clk``, which holds
two of the longest reports (4 words). Each side
has a synchronous clear, and its storage is reset only by the *other*
domain's reset, so that a reset on the writing side never changes words
that the reading side may still be taking.

On the core side, rx words pass an output register (``rx_valid``,
``rx_data``, ``rx_last``). ``tx_free`` is registered and counts against the
synchronized read pointer, so it is never more than the true free space.
``tx_ready`` is high while the link is open and the FIFO is not full. A tx
word offered while ``tx_ready`` is low is discarded, and the arbiter counts
its report as dropped. On the host side, ``host_rx_tready`` is a register,
and ``host_tx_*`` come from one output register that holds its word until
it is taken.

Clock gates
~~~~~~~~~~~

The tx FIFO storage is written on ``core_clk`` from the tracker's registers,
so each of its eight words has a gate opened by that word's write.
``async_fifo`` builds these gates when its parameter ``GATED_STORAGE`` is
set, which only the tx instance does. The rx FIFO storage is loaded from
``host_rx_tdata`` and stays on ``host_clk`` with its hold multiplexers, like
``tx_word_host``, the synchronizers and the reset synchronizers.

================================================== =========================== ===== ==========================================
gate                                               bank                        flops enable
================================================== =========================== ===== ==========================================
``u_tx_fifo.storage[0..7].gated.u_memory_gate``    ``u_tx_fifo.memory``, one   8x33  ``write_accepted`` with the write pointer
                                                   word each                         at the word
``u_rx_word_gate``                                 ``rx_word_core``,           34    ``rx_load_fifo | rx_load_marker``
                                                   ``rx_packet_open``
================================================== =========================== ===== ==========================================

The other core-side registers of the link (FIFO pointers, ``write_free``,
``core_open``, ``reopen_count``) are five bits or fewer.

Host-domain flops
~~~~~~~~~~~~~~~~~

All host-domain flops are in ``host_link``: the rx FIFO storage and write
pointer, the tx FIFO read pointer, the pointer synchronizers on
``host_clk``, ``u_host_reset_sync``, ``u_core_reset_sync``,
``u_core_open_sync``, the rx framing (``rx_in_packet``, ``rx_discard``,
``rx_ready_host``, ``closed_seen``) and the tx output register with
``tx_report_open`` and ``tx_offer_enable``. That is about 360 flops, 264 of them FIFO storage.

Link state
~~~~~~~~~~

The core side holds ``core_open``. It is low after a core reset until the
sweep has ended, and low while the core sees the host in reset; it rises
five cycles after both conditions clear, so that every low period lasts
longer than two host cycles. The host side sees ``core_open`` through
``u_core_open_sync`` and takes the link as up when it is high and it has
been seen low at least once since the last host reset (``closed_seen``).
That handshake makes the host side wait for the core to acknowledge a host
reset before it reopens.

``link_up`` follows a core reset only two or three host edges late, and
until then the read side of the tx FIFO still sees the write pointer of the
old epoch. The tx side therefore has its own flag, ``tx_offer_enable``. It
is cleared at once by either reset (with ``host_rx_tready``) and set again
when ``core_open`` has been seen low, so it is high again before ``link_up``
can return. A word is offered from the FIFO only while both are high. The
data register itself loads on ``link_up`` alone, and only ``host_tx_tvalid``,
``tx_report_open`` and the read pointer wait for the flag, so that a reset in
the setup window of an edge can never offer a mix of two words.

Both sides use the synchronized status combinationally and the incoming
pointers only through three stages, so a pointer that jumped because the
other side was reset is never used before the status that explains it.

Core reset alone
~~~~~~~~~~~~~~~~

Times are counted from the fall of ``core_rst_n`` (t0) and its rise (t1).

===================================== ===================================================
when                                  what happens
===================================== ===================================================
t0, at once                           ``u_core_reset_sync`` asserts on ``host_clk`` and
                                      clears ``host_rx_tready`` and ``tx_offer_enable``, so
                                      from the first host edge after t0 no rx word is
                                      taken and no tx word is offered from the FIFO. The
                                      core side is in reset and ``core_open`` is low. The
                                      rx FIFO storage is cleared. ``host_tx_*`` keeps its
                                      word.
2nd host edge after t0 (3rd at most)  The host side sees the link down. An rx packet in
                                      progress is marked for discard. The tx read pointer
                                      is cleared. If a report was being sent, the abort
                                      word ``0x8f000000`` with last is loaded as soon as
                                      the output register frees.
t1 + 2 core edges                     ``rst_n`` releases; the slot map sweep starts.
t1 + 2 + 257 core cycles              ``sweep_done`` rises.
5 core cycles later                   ``core_open`` rises.
2 host edges later (3 at most)        The host side sees the link up.
next host edge                        ``host_rx_tready`` rises (measured: 119 to 120 host
                                      cycles after t1). The first word is taken at the
                                      edge after that.
===================================== ===================================================

After the link reopens, the host side drops the remaining words of the cut
rx packet up to its last word and writes one marker word, ``0x00000000``
with last, in place of that last word. The decoder rejects the marker as a
packet of unknown type, so the cut packet is counted in the rejected
packets of the new core epoch. No word of a report that was in the tx FIFO
is sent after the abort word, because the read side was cleared and the
core writes new reports from address 0.

Host reset alone
~~~~~~~~~~~~~~~~

Times are counted from the fall of ``host_rst_n`` (t0) and its rise (t1).

===================================== ===================================================
when                                  what happens
===================================== ===================================================
t0, at once                           ``u_host_reset_sync`` asserts: ``host_rx_tready`` and
                                      ``host_tx_tvalid`` are low, the framing and the host
                                      FIFO pointers are cleared. ``u_host_reset_catch``
                                      asserts on ``core_clk``.
2nd core edge after t0 (3rd at most)  ``u_host_up_sync`` goes low. The core side stops
                                      taking rx words and clears both FIFO pointers
                                      synchronously; ``tx_free`` is 0 and ``tx_ready`` low,
                                      so reports are dropped and counted. If the decoder
                                      had taken part of a packet, the core side sends the
                                      marker word, which ends that packet early and has it
                                      rejected; a table it was writing stays invalid.
t1 + 2 host edges                     The host side leaves reset.
t1 + 4 core edges, + 5 cycles         ``core_open`` rises.
2 to 3 host edges later               The host side sees the link up; ``host_rx_tready``
                                      rises at the next edge (measured: at most 9 host
                                      edges after t1, 7 after the synchronized release).
===================================== ===================================================

Words that the core takes during the two or three cycles before it sees the
host reset are real words of the cut packet, because the rx storage is not
reset by the host reset.

Both resets together act as both sequences. The host framing is reset, so
no discard or abort follows.

Short pulses and the remaining window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both status paths start at a ``reset_sync`` whose first stage is cleared
asynchronously, so a reset pulse of any width is seen in full. When a core
reset falls within the setup window of a host edge, ``host_rx_tready`` falls
at that edge, and the outside host and the framing may disagree about
whether a word was taken there. This window exists for any port whose ready
falls with an asynchronous reset. On host_tx the same edge either offers the
next FIFO word whole or offers nothing, and the tx read pointer is cleared
at the next edges anyway.

Synchronizers
~~~~~~~~~~~~~

Paths are relative to the ``host_link`` instance.

========================================================= ========= ===============================
instance                                                  clock     from
========================================================= ========= ===============================
``u_host_reset_sync``                                     host_clk  host_rst_n (reset)
``u_core_reset_sync``                                     host_clk  core_rst_n (reset)
``u_host_reset_catch``                                    core_clk  host_rst_n (reset)
``u_host_up_sync``                                        core_clk  u_host_reset_catch output
``u_core_open_sync``                                      host_clk  core_open
``u_rx_fifo.pointer_sync[0..3].u_read_pointer_sync``      host_clk  rx read pointer, Gray, 3 stages
``u_rx_fifo.pointer_sync[0..3].u_write_pointer_sync``     core_clk  rx write pointer, Gray, 3 stages
``u_tx_fifo.pointer_sync[0..3].u_read_pointer_sync``      core_clk  tx read pointer, Gray, 3 stages
``u_tx_fifo.pointer_sync[0..3].u_write_pointer_sync``     host_clk  tx write pointer, Gray, 3 stages
========================================================= ========= ===============================

The third pointer stage is ``read_gray_synced`` or ``write_gray_synced`` in
each FIFO. FIFO words cross as qualified data: ``u_rx_fifo.memory`` is read
into ``rx_word_core`` and ``u_tx_fifo.memory`` into ``tx_word_host``,
selected by the reader's pointer and enabled through the synchronized
writer's pointer.

Interface notes
---------------

These signals differ from or add to the internal interfaces:

* ``slot_tracker`` takes only stream 0's count, as ``stream0_count[23:0]``
  (``stream_count[23:0]``).
* The decoder's report port is ``cfg_rep_*``, and ``cfg_rep_ready`` is
  combinational. The search presents no report port: ``rej_*`` goes to the
  slot tracker, which builds the rejected report, and ``rej_valid`` to the
  decoder's count.
* New one-cycle pulses: ``report_dropped`` and ``entry_evicted`` from the
  slot tracker, ``symbol_dropped`` from the scheduler, all into the decoder.
* ``acq_stream`` is read with ``acq_req`` and with ``acq_valid``. The search
  must therefore not pulse ``acq_valid`` for one stream while it holds
  ``acq_req`` for another.
* ``host_link`` also takes ``core_rst_n`` (raw), ``test_mode`` and the
  synchronized ``rst_n``. ``job_scheduler``, ``slot_tracker``,
  ``config_decoder`` and ``host_link`` take ``scan_en`` for their clock gates, which are all open
  in scan shift.

Verification
------------

``tests/unit/control_run.sh`` builds the cases with the model
(``model/control.py``) into ``tests/cases/control/`` and runs four
testbenches in Icarus Verilog, with the kit's RAM model (``-DFUNCTIONAL``)
and clock-gate cell. The whole run takes about 75 seconds.
``tests/unit/gates_control_run.sh`` runs ``gates_control_tb`` the same way
in about a second.

====================== ======================================================== ===========
testbench              what it checks                                            result
====================== ======================================================== ===========
control_decoder_tb     2,886 input lines against the model at 156 checkpoints:   pass
                       thresholds, control, valid bits, counts, pilot map,
                       15 seeds, 15 status reports, both reference tables;
                       includes a reference packet cut after word 20
control_tracker_tb     72 events against the model: 88 reports word for word     pass
                       and the final slot map; sweep holds back an early
                       acquisition; a change of slot_shift starts no
                       ageing pass, the next multiple of the frame starts
                       one; arbiter order, whole-or-drop, a report cut by
                       a closed link
control_scheduler_tb   nominal rate (no drops), 20,000-cycle demapper stalls,    pass
                       four times the sample rate; job fields, deadlines,
                       earliest deadline first, admission, drop records and
                       error words, release, drained
control_link_tb        7.142 and 20 ns clocks at a seed-dependent phase; 24      pass (seeds
                       core resets at random phase (2 to 500 ns), a core         7, 11, 23)
                       reset in mid rx packet, in mid report and just
                       after a report was written with nothing on offer,
                       12 host resets, 6 of both; until the sweep has
                       reached host_clk no rx handshake, and on host_tx
                       only the word on offer, then the abort word if its
                       report was open; every packet whole, a marker or
                       closed by an abort, no word withdrawn; a consumer
                       that raises rx_ready only after rx_valid, with
                       every word on rx_valid within 16 core cycles of
                       its write (at most 4 at seeds 7, 11 and 23)
gates_control_tb       tracker, decoder and link joined as in the top; every     pass
                       new clock gate's enable low in 1,500 idle core cycles
                       after the sweep and 1,500 after the traffic; between
                       them thresholds, a status request, a seed, six
                       acquisitions (one dropped), a rejected search, a
                       dropped symbol and an ageing pass that evicts, which
                       open each of the 31 gates at least once
====================== ======================================================== ===========

Each testbench was seen to fail once with a fault put into the RTL: a pilot
gap of 3 accepted, eviction at ``age >= max_age``, ``host_rx_tready`` not
cleared by a core reset, the cut-packet discard removed, and a data job
dropped one write late. The link testbench also fails on a host link whose
tx side waits for ``link_up`` to fall (words of the old epoch offered after
the reset, 35 to 47 faults a seed), and the tracker testbench on a frame end
taken from a change of bit ``slot_shift + 4``. The link testbench fails on
``tests/cases/mutant_rx_slot_free.patch`` as well, where the rx output
register counts as free only while ``rx_ready`` is high, so an empty register
waits for ``rx_ready`` before it loads (``sh
tests/unit/mutant_rx_slot_free_bad.sh`` applies it and expects the failure
``rx_valid waits for rx_ready`` at all three seeds). The gates testbench fails on
``tests/cases/gates_control_bad.patch``, which ties the enable of
``u_report_gate`` to 1 in a copy of the RTL (``sh
tests/unit/gates_control_run.sh bad`` applies it and expects that failure).
The testbenches run in Icarus Verilog only; they have not been run in
Verilator or on a netlist.
