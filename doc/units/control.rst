Control units
=============

The control units sit along the north edge beside the host pins. The job
scheduler owns the FFT engine and decides which burst symbol is transformed
next. The slot tracker keeps the slot map in its 256x64 RAM (512x64 on the
derivative) and publishes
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
#. If a stream has a drop record, the output queue has a free place and
   the engine runs no data job, send that stream's error word (lowest
   stream first). An acquisition job does not hold it back.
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

The output queue keeps words in arrival order and takes an error word in
any cycle without an equalizer write. A data job's words arrive one every
three cycles between its handshake and ``fft_done``, so an error word
accepted in that time would split the symbol at the demapper. We hold it
back while a data job holds the engine. A job and an error word are never
decided in the same cycle, since each leaves the idle state, so the error
word is either wholly ahead of a symbol's reservation or behind its last
word. The hold adds at most the rest of one data job to the error word's
wait (449 cycles from the job's handshake, see Schedule in the datapath
section), plus a few cycles for drops and an acquisition issued in front
of it. Otherwise it still waits only for a free place in the queue.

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

The tracker is built for both products from one source. Defining
``MUSKIE_SLOTS_32`` makes it the tracker of the derivative
``muskie_sync_512``, with these sizes:

=============================== ===================================== =====================================
parameter                       muskie_sync                           muskie_sync_512
=============================== ===================================== =====================================
slots a frame (``SLOT_BITS``)   16 (4)                                32 (5)
slot-map entries (index bits)   256 (8)                               512 (9)
RAM macro                       ``RM_IHPSG13_1P_256x64_c2_bm_bist``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``
longest report                  4 words (acquired)                    5 words (acquired)
=============================== ===================================== =====================================

In both products an entry sits at index ``{stream, slot}``.

Operations
~~~~~~~~~~

After a core reset the tracker writes zero to all entries, one per cycle,
and then raises ``sweep_done``. With the idle cycle that sets the flag, the
sweep takes 257 cycles on the main product and 513 on the derivative. After
that the tracker carries out one operation at a time in the order the
operations arrived. An acquisition, the start of a frame and a seed that
arrive in the same cycle are taken in that order. Acquisitions wait in a
four-entry queue. An acquisition that finds the queue full is lost and
counted as a dropped report. This cannot happen at the specified rates,
because a search takes about 300 cycles, so at most four acquisitions
arrive during the longest operation, the derivative's ageing pass.

IDLE takes no operation while the report register still holds a report.
An acquisition needs that register, and the last evicted report of a pass
may still be in it. The wait is short, because an evicted report is sent
or dropped at its first decision.

Every RAM input comes from a register, and the read data are registered at
the macro pins in ``ram_read_data``. A read therefore takes three cycles
from the state that issues it to the state that uses the data. ``A_REN`` is
the inverse of the write strobe, so a write is not also charged as a read,
and the RAM output keeps the last read data through a write. The ageing
pass relies on this, because a write-back falls between each read and its
capture. Nothing may be placed between the RAM output and
``ram_read_data``, since the clock-to-output time of the 512x64 macro takes
most of the cycle at the slow corner.

*Acquisition.* The slot is ``T[slot_shift+3 : slot_shift]``, or
``T[slot_shift+4 : slot_shift]`` on the derivative. The entry is read. A
valid entry is refreshed (age 0, count plus 1 saturating at 15), and its
drift is T minus the predicted T, which is the old T plus one frame
(``16 * 2^slot_shift`` samples, or ``32 * 2^slot_shift``). The drift is
computed in 24-bit arithmetic and saturated to a signed 16-bit value. An
invalid entry is inserted with count 0 and drift 0. The new entry is
written, and the acquired report is made. An acquisition takes 6 cycles
plus the wait for its report to be taken.

The main product stores ``{stream, slot}`` in entry bits 62:55. The
derivative stores the 5-bit slot in bits 59:55 with bits 62:60 zero, and
keeps no stream, because the index holds it. The entry layouts of both
products are given in the interface specification, Slot map.

*Frame ageing.* A frame ends when a write of stream 0 brings its count to a
multiple of the frame, that is, when bits ``slot_shift + 3`` to 0 of the
count (``slot_shift + 4`` to 0 on the derivative) are zero in a cycle where
bit 0 has changed. The count steps by one for each written sample, so bit 0
changes at every write. For example, with ``slot_shift`` 4 the passes start
as samples 255, 511 and 767 are written, or 511, 1023 and 1535 on the
derivative. A change of ``slot_shift`` alone ends no frame.

The pass reads every entry. A valid entry's age goes up by one, saturating
at 255, and the entry is written back. The entry is evicted when its age
before the increment is at least ``max_age``::

  evict = (old_age >= max_age) & (max_age != 255)

This gives the same result as the specified rule (new age above
``max_age``) for all inputs. A ``max_age`` of 255 evicts nothing, because
the age saturates at 255. We take the old age so that the enable of the
report gate does not wait for the adder. For example, with ``max_age`` 4
an entry read with age 4 is evicted and written back with age 5. An
evicted entry is written back invalid with its other fields kept. An
invalid entry is neither aged nor written.

The pass alternates two states. Each AGE_READ cycle issues the read of
entry k and captures entry k - 1 from the RAM, and the AGE_WRITE cycle
after it ages entry k - 1 and issues its write-back. The RAM thus reads in
the AGE_WRITE cycles and writes in the AGE_READ cycles. ``age_index``
counts the AGE_READ cycles, and its top bit marks the last one, which
issues no read. A pass over N entries takes 2N + 2 cycles in the two
states, which is 514 on the main product and 1,026 on the derivative, or
515 and 1,027 with the IDLE cycle that starts the pass. The length does not depend
on the map, so a pass that evicts every entry takes as long as one over an
empty map.

Each eviction pulses ``entry_evicted``. When the report register is empty,
the evicted report is loaded into it. When the register still holds an
earlier report, the new evicted report is dropped and counted, and the pass
goes on without waiting.

*Seed.* The entry is written as given at ``seed_index`` (8 bits, or 9 on
the derivative), and ``seed_ready`` pulses.

Reports
~~~~~~~

========= ========== ===== ========================================================
report    product    words words after the header, bit fields as built
========= ========== ===== ========================================================
acquired  main       4     w1 {stream, slot, T}; w2 {frac, int, new, count, age
                           before the refresh}; w3 {drift, acq_score}
acquired  derivative 5     w1 {stream, slot[3:0], T}; w2 and w3 as on the main
                           product; w4 {27'd0, slot}
evicted   main       3     w1 entry[62:31], which is {stream, slot, T}; w2 {20'd0,
                           count, new age}
evicted   derivative 3     w1 {index[8:5], entry[58:31]}, which is {stream,
                           slot[3:0], T}; w2 {15'd0, slot, count, new age}
rejected  both       2     w1 {rej_stream, rej_stage, 3'd0, rej_start}
status    both       4     built by the decoder (see below)
========= ========== ===== ========================================================

The header is the report type with the word count after it, for example
``0x81000003`` (``0x81000004`` on the derivative). The acquired report's age
is the one the entry had before it was refreshed, so it tells how many
frames went by without the burst. The field layouts of both products are
given in the interface specification, Reports. Reports are held
left-aligned in registers as wide as the longest report, 128 bits or 160 on
the derivative, with zeros after the last word.

Report arbiter
~~~~~~~~~~~~~~

The report arbiter takes the oldest pending report among the tracker's
own, a rejected search (registered from ``rej_valid``) and the decoder's
status report. Each pending report has a wait counter, which saturates at
15. When two become pending in the same cycle the tracker goes first, then
the search, then the decoder. The decoder's report is seen one cycle after
``cfg_rep_valid`` rises, which puts it level with a rejected search that
arrived in the same cycle.

In the decision cycle the arbiter compares ``tx_free`` with the length of
the chosen report. If the whole report fits, its words are written on
``tx_valid``, one per cycle, with ``tx_last`` on the final word, and the
next decision comes in the cycle after the last word. A 3-word report
therefore takes the arbiter for 4 cycles. A report that does not fit is
dropped at once, and its source sees ready in the decision cycle.

The acquired report is the exception. When it does not fit, it keeps the
arbiter and is tried again in every cycle. It is sent as soon as room
appears, and dropped 64 cycles after its first try (``hold_count`` bit 6).
The tracker stays in the REPORT state meanwhile, 65 cycles when the report
is dropped, or 41 when room appears after 40 cycles. Nothing else is
chosen while it waits, because a report that arrives later has waited less
and the tracker wins a tie when the counters saturate. A status report
that waits behind it keeps the decoder's rx port held for as long.

A report is also counted as dropped when ``tx_ready`` was low for any of
its words, because the link closed under it.

Up to four reports can be dropped in one cycle: an acquisition on a full
queue, a rejected search on a full register, a report that was decided
without room or cut by the link, and an eviction on a full report register.
The arbiter registers them in ``drop_flags`` and counts them out as one
``report_dropped`` pulse per cycle, keeping the rest in ``drop_backlog``.
A single drop therefore pulses two cycles after it happens, one cycle later
than in release 3.1.

Evictions in a row come every 2 cycles, while the arbiter needs 4 for each
evicted report. About half of them therefore find the report register full
and are dropped even with room in the tx FIFO. With all 256 entries
evicted and room for every report, 129 reports are sent and 127 dropped
(257 and 255 of 512 on the derivative). The host takes one 3-word report
every 60 ns at best, so a longer run of evictions also fills the 8-word tx
FIFO, and more are dropped there. The ``evictions`` count still sees every
eviction.

Clock gates
~~~~~~~~~~~

Every bank of eight bits or more that holds its value in most cycles sits
behind its own ``clock_gate``. The enable is the bank's load condition, so
the gate takes the place of the hold multiplexer and the bank is assigned in
every branch of its gated block. Where two flop counts are given, the second
is the derivative's.

=============================== ============================= ========= ==============================================
gate                            bank                          flops     enable
=============================== ============================= ========= ==============================================
``u_track_report_gate``         ``track_report_words``        128 / 160 ACQ_WRITE, or ``age_evict`` while
                                                                        ``track_report_valid`` is low
``u_send_gate``                 ``send_rest``, ``tx_data``    128 / 160 ``deciding & chosen_fits``, or ``sending``
                                                                        with ``send_count != 1``
``acq_entry[0..3].u_acq_gate``  ``acq_queue[0..3]``           4x63      ``acq_push`` with the write pointer at the
                                                                        entry
``u_ram_read_gate``             ``ram_read_data``             64        ACQ_WAIT2, or AGE_READ with
                                                                        ``age_read_pending``
``u_ram_write_data_gate``       ``ram_write_data``            64        SWEEP, ACQ_WRITE, SEED, or
                                                                        ``age_entry_valid``
``u_op_gate``                   ``op_stream``, ``op_timing``, 67 / 68   ``idle_take`` with an acquisition at the head
                                ``op_frac``, ``op_int``,                of the order queue
                                ``op_score``, ``op_slot``
``u_reject_gate``               ``reject_word``               32        ``rej_valid`` while ``reject_valid`` is low
                                                                        or the rejected report is taken
``u_predict_gate``              ``predicted_timing``          24        ACQ_PREDICT
``u_ram_address_gate``          ``ram_address``               8 / 9     SWEEP, ACQ_READ, ACQ_WRITE, SEED, AGE_READ
                                                                        with the top bit of ``age_index`` low, or
                                                                        ``age_entry_valid``
``u_age_index_gate``            ``age_index``                 9 / 10    ``idle_take`` with an ageing pass at the head
                                                                        of the order queue, or AGE_READ
``u_sweep_gate``                ``sweep_address``             8 / 9     SWEEP
=============================== ============================= ========= ==============================================

``idle_take`` is IDLE with an operation waiting and the report register
empty. ``age_entry_valid`` is an AGE_WRITE cycle that holds a captured
entry (``age_write_pending``) which is valid, and ``age_evict`` is such a
cycle whose entry is evicted. ``ram_read_data`` is loaded only in the
cycle that follows a read, because the RAM output changes only at the edge
that ends a read.
The other tracker registers are under eight bits, or are written in every
cycle (``ram_enable``, ``ram_write`` and the one-cycle pulses).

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
rejects the packet and is not applied. The marker that the link flags with
``rx_marker`` counts as such an early end wherever it falls, even at the
stated length. A bad field also rejects the packet:

* a reference tap of -16 (``5'b10000``) in either half
* ``data_symbols`` outside 1 to 8 in the second threshold word
* a ``thr_timing`` or ``thr_freq`` of 16 or less, read at the second
  threshold word from the staged first word (``threshold_word1[21:14]``
  and ``threshold_word1[13:6]``)
* a control word that enables searching while a table is invalid
* on the main product, a seed index word with bit 8 set, which points past
  the 256 entries of its map

The main product takes bits 7:0 of a seed index word and the derivative
bits 8:0. Both ignore the bits above. On the main product the
``seed_index`` register still loads bits 7:0 of a bad index word, but
``seed_valid`` is not raised for it, so no entry is written.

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

After a core reset the threshold outputs take the defaults given in the
interface specification, Thresholds (release 3.1's values, which release
4.0 keeps), ``search_enable`` is 0, and all tables are zero and invalid.
The threshold registers reset to these values and drive the outputs
directly. Release 3.1 reached its defaults on metal alone by storing the
changed registers XOR a mask, and release 4.0 removed that storage.

Counts and the status report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder keeps five 16-bit saturating counts, cleared by the core reset:
rejected packets (its own), dropped reports (``report_dropped``), dropped
symbols (``symbol_dropped``), rejected searches (``rej_valid``) and
evictions (``entry_evicted``). The status report is::

  0x84000003
  {search_enable, drained, ref1_valid, ref2_valid, pilot_valid, 2'd0, capability, revision, rejected_packets}
  {dropped_reports, dropped_symbols}
  {rejected_searches, evictions}

``revision`` (bits 23:16) is 0x60 in release 4.1. ``capability`` (bit 24)
is 0 on ``muskie_sync`` and 1 on ``muskie_sync_512``, so the host can tell
which slot map it is talking to. Each of these nine bits comes from a
``revision_bit`` wrapper, the capability bit from
``u_config.u_capability_bit``. The wrapper keeps both of its tie cells
(``u_high`` and ``u_low``) through synthesis and layout and connects the
bit to one of them, so a new value is a change of one net on metal.

While a status report waits, the rx port is held. The tracker sends one
``report_dropped`` pulse for each dropped report, so drops that meet in one
cycle are all counted.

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
two of the main product's longest reports (4 words) and one of the
derivative's (5 words). Each side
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
``u_rx_word_gate``                                 ``rx_word_core``,           35    ``rx_load_fifo | rx_load_marker``
                                                   ``rx_packet_open``,
                                                   ``rx_marker_core``
================================================== =========================== ===== ==========================================

The other core-side registers of the link (FIFO pointers, ``write_free``,
``core_open``, ``reopen_count``, ``rx_valid_core``, ``rx_marker_owed``) are
five bits or fewer.

Host-domain flops
~~~~~~~~~~~~~~~~~

All host-domain flops are in ``host_link``: the rx FIFO storage and write
pointer, the tx FIFO read pointer, the pointer synchronizers on
``host_clk``, ``u_host_reset_sync``, ``u_core_reset_sync``,
``u_core_open_sync``, the rx framing (``rx_in_packet``, ``rx_discard``,
``rx_ready_host``, ``closed_seen``) and the tx output register with
``tx_report_open``, ``tx_words_due``, ``tx_abort_owed`` and ``tx_offer_enable``. That is about 360 flops, 264 of them FIFO storage.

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
can return. A word is offered from the FIFO only while both are high.

The flag is cleared asynchronously, so it can fall in the setup window of a
host edge, and only ``tx_valid_host`` samples it. The data register and the
read pointer load on ``link_up`` alone. The report state (``tx_report_open``
and ``tx_words_due``) is taken from the output register when the host takes
its word. Every other flop therefore follows the one decision of
``tx_valid_host``, whichever way it resolves: if it takes the offer, the word
is offered whole, and if it misses it, the word is read but never offered and
its report stays open until the abort word closes it. A word read and not
offered belongs to the old epoch, which is dropped anyway.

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
                                      word ``0x8f000000`` is owed and is loaded as soon as
                                      the output register frees, even if that is after
                                      the link has reopened (see below).
t1 + 2 core edges                     ``rst_n`` releases; the slot map sweep starts.
t1 + 2 + 257 core cycles              ``sweep_done`` rises (t1 + 2 + 513 on the derivative).
5 core cycles later                   ``core_open`` rises.
2 host edges later (3 at most)        The host side sees the link up.
2nd host edge after that              ``host_rx_tready`` rises (about 98 to 100 host
                                      cycles after t1 at 140 MHz, about 190 on the
                                      derivative). The rx FIFO's free count, held at 0
                                      while the link was down, is loaded at the edge
                                      before. The first word is taken at the edge after
                                      that.
===================================== ===================================================

After the link reopens, the host side drops the remaining words of the cut
rx packet up to its last word and writes one marker word, ``0x00000000``
with last, in place of that last word. The decoder rejects the marker as a
packet of unknown type, so the cut packet is counted in the rejected
packets of the new core epoch. No word of a report that was in the tx FIFO
is sent after the abort word, because the read side was cleared and the
core writes new reports from address 0.

The abort word carries last, except where it falls in the cut report's last
place. There it goes without last and a second abort word with last follows,
so a cut report always ends with the abort word and never has the length
that its header gives. The link counts the words still due in
``tx_words_due``, loaded from the length field of each header the host
takes. For example, a status report whose header, word 1 and word 2 the host
has taken reaches it as ``0x84000003``, word 1, word 2, ``0x8f000000`` and
``0x8f000000`` with last.

The abort word is owed from the moment the host side sees the link down
while a report is open or one of its words is on offer. ``tx_abort_owed``
keeps the debt until the host takes a word with last, and is cleared at
once where no report is open and no word is on offer. While it is set the
next free place of the output register takes the abort word and the FIFO
is not read, so a host that holds ``host_tx_tready`` low until the link has
reopened and new reports wait in the FIFO still gets the held word, then
the abort word (two where it falls in the report's last place), and the new
reports as packets of their own. A word on offer that is its report's last
closes the report when taken, and no abort word follows it.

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
                                      so reports are dropped and counted. If the word last
                                      loaded into the rx output register is not its
                                      packet's last, the core side owes the marker word
                                      with ``rx_marker`` set and loads it as soon as the
                                      register frees, even if the decoder takes the word
                                      on offer only after the host side is up again
                                      (``rx_marker_owed``; words of the new epoch wait in
                                      the FIFO meanwhile). The decoder takes the marker
                                      as an early end even in the packet's last place, so
                                      the packet is rejected and counted and a table it
                                      was writing stays invalid.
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
falls with an asynchronous reset.

Inside the link, the rx word taken at that edge reaches the rx FIFO's write
side, ``rx_in_packet`` and ``rx_discard``. The write side is cleared before
the link reopens. The two framing flops can disagree only on a word with last
taken while a discard is in progress, and either mix then acts as if the word
had not been taken. On host_tx only ``tx_valid_host`` samples the cleared
``tx_offer_enable`` (see Link state), so the edge either offers the next FIFO
word whole or offers nothing, and a cut report is closed by the abort word
in both cases.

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
* ``rx_marker`` goes from ``host_link`` to the decoder with each rx word and
  flags the marker that the core side sends after a host reset.

Verification
------------

``tests/unit/control_run.sh`` builds the cases with the model
(``model/control.py``) into ``tests/cases/control/`` and runs four
testbenches in Icarus Verilog, with the kit's RAM model (``-DFUNCTIONAL``)
and clock-gate cell. ``SLOTS=32 sh tests/unit/control_run.sh`` builds the
derivative's cases into ``tests/cases/control_512/`` and runs the decoder
and tracker testbenches with ``-DMUSKIE_SLOTS_32`` and the 512x64 RAM
model. The scheduler and the link are the same in both products, so they
run only for the main product. The main run takes about 35 seconds and the
derivative's about a second. ``tests/unit/gates_control_run.sh`` runs
``gates_control_tb`` the same way in about a second, and ``SLOTS=32`` runs
it on the derivative. ``make unit`` runs all of these for both products.

====================== ======================================================== ===========
testbench              what it checks                                            result
====================== ======================================================== ===========
control_decoder_tb     3,130 input lines against the model at 191 checkpoints:   pass, both
                       thresholds, control, valid bits, counts, pilot map,       products
                       13 seeds (23 on the derivative), 15 status reports
                       with the capability bit, both reference tables;
                       thr_timing and thr_freq of 15, 16 and 17; seed index
                       words with bit 8 set and with bits 31:9 set; a
                       reference packet cut after word 20; the link's
                       marker in the last place of a control, thresholds,
                       reference and pilot-map packet, in a seed packet
                       before an entry's last word and at an entry
                       boundary, and where a header is due; the reset
                       values after a second core reset
control_tracker_tb     187 events against the model (188 on the derivative):     pass, both
                       196 reports (206) word for word, the counts of reports,   products
                       evictions and drops, and the final slot map; sweep holds
                       back an early acquisition; a change of slot_shift starts
                       no ageing pass, the next multiple of the frame starts
                       one; arbiter order, whole-or-drop, a report cut by a
                       closed link; every ageing pass 2N + 2 cycles long; an
                       acquired report that waits for room, sent after 40
                       cycles ahead of a later rejected search, or dropped
                       after 65 cycles in REPORT; passes that evict every entry
                       with and without room; drops that meet in one cycle,
                       each counted
control_scheduler_tb   nominal rate (no drops), 20,000-cycle demapper stalls,    pass
                       four times the sample rate; job fields, deadlines,
                       earliest deadline first, admission, drop records and
                       error words, release, drained; a last phase frees
                       room for one symbol when its slack is 1 and drops
                       the other 15 streams' symbols, 14 of them while its
                       words are written, and fails an error word taken
                       between two words of a symbol
control_link_tb        7.142 and 20 ns clocks at a seed-dependent phase; 24      pass (seeds
                       core resets at random phase (2 to 500 ns), a core         7, 11, 23)
                       reset in mid rx packet, in mid report and just
                       after a report was written with nothing on offer,
                       12 host resets, 6 of both; 8 core resets with a
                       report's last word next, and 4 at the edge that
                       offers a report's last word with ``tx_valid_host``
                       forced to miss the offer; until the sweep has
                       reached host_clk no rx handshake, and on host_tx
                       only the word on offer, then the abort word if its
                       report was open; every packet whole, a marker or
                       closed by an abort, no cut report of its header's
                       length, ``rx_marker`` on every marker that closes
                       a packet and on no other word, no word withdrawn;
                       a consumer that raises rx_ready only after
                       rx_valid, with every word on rx_valid within 16
                       core cycles of its write (at most 4 at seeds 7, 11
                       and 23)
gates_control_tb       tracker, decoder and link joined as in the top; every     pass, both
                       new clock gate's enable low in 1,500 idle core cycles     products
                       after the sweep and 1,500 after the traffic; between
                       them thresholds, a status request, a seed, six
                       acquisitions (one dropped), a rejected search, a
                       dropped symbol and an ageing pass that evicts, which
                       open each of the 31 gates at least once
====================== ======================================================== ===========

Each testbench was seen to fail with a fault put into the RTL: a pilot gap
of 3 accepted, eviction one frame early (new age at least ``max_age``),
``host_rx_tready`` not cleared by a core reset, the cut-packet discard
removed, and a data job dropped one write late. The decoder and tracker
faults were run again on release 4.0 for both products and still fail
their testbenches, as does a frame end taken from a change of count bit
``slot_shift + 4`` (``slot_shift + 5`` on the derivative) in the tracker.
The link testbench also fails on a host link whose tx side waits for
``link_up`` to fall (words of the old epoch offered after the reset, 35 to
47 faults a seed), and on a link whose abort word takes a cut report's last
place with last and whose ``tx_report_open`` samples the offer beside
``tx_valid_host`` (at every seed, cut reports of their header's length and,
after the forced missed offers, cut reports without an abort word). The
top testbench's host_reset run fails on a decoder that applies the marker
in a control packet's last place (2 rejected packets where 3 are due). Its
reset_race run fails on a link that owes the abort word only while the link
is down (four of its five holds across a core reset: the held word is
followed by the next report's header) and on a core side that owes the
marker only while the host side is down (no status report after the control
header cut by a host reset). The link testbench fails on
``tests/cases/mutant_rx_slot_free.patch`` as well, where the rx output
register counts as free only while ``rx_ready`` is high, so an empty register
waits for ``rx_ready`` before it loads (``sh
tests/unit/mutant_rx_slot_free_bad.sh`` applies it and expects the failure
``rx_valid waits for rx_ready`` at all three seeds). The gates testbench fails on
``tests/cases/gates_control_bad.patch``, which ties the enable of
``u_report_gate`` to 1 in a copy of the RTL (``sh
tests/unit/gates_control_run.sh bad`` applies it and expects that failure).

``sh tests/unit/control_bad.sh`` (part of ``make gates-bad``) applies each
of the decoder and tracker faults below to a copy of the RTL and passes
only when the named testbench fails with the expected message. All twelve
failed as they should.

================================= ========== ======== ==========================================
patch in ``tests/cases/``         product    bench    fault
================================= ========== ======== ==========================================
``control_pass_length_bad``       main       tracker  every pass two cycles too long
``control_evict_overwrite_bad``   main       tracker  eviction overwrites a report still waiting
``control_hold_limit_bad``        main       tracker  acquired report dropped after 32 cycles
``control_hold_order_bad``        main       tracker  waiting acquired report loses its age
``control_drop_count_bad``        main       tracker  drops that meet in one cycle count once
``control_acquired_layout_bad``   derivative tracker  word 4 of the acquired report loses slot
                                                      bit 4
``control_frame_length_bad``      derivative tracker  frame and prediction 16 slots long
``control_seed_index_bad``        main       decoder  seed index bit 8 ignored
``control_capability_bad``        main       decoder  capability bit 1 on both products
``control_ratio_floor_bad``       main       decoder  ratio of 16 accepted
``control_reset_values_bad``      main       decoder  ``energy_floor`` resets to 64
``control_marker_bad``            main       decoder  the link's marker completes a packet cut
                                                      one word before its end
================================= ========== ======== ==========================================

The testbenches run in Icarus Verilog only. They have not been run in
Verilator or on a netlist.
