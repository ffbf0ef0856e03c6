MUSKIE-SYNC interface specification
===================================

This is what is seen at the ports of ``muskie_sync``: the three streams,
the packets on the host link, the dm_data word, and what each reset does.
A testbench written from this document alone must be able to check the
block.

From release 4.0 the block has a derivative, ``muskie_sync_512``, whose slot
map holds 512 entries for an air interface of 32 slots a frame. It has the
same ports, clocks and packets. Where it differs (the slot map, the seed
index, two reports, status word 1 and the time taken by the sweep after a
core reset) this document gives both.

Ports
-----

========================= ===== ===== ======== ==========================================
port                      dir   width clock    meaning
========================= ===== ===== ======== ==========================================
core_clk                  in    1              core clock, 140 MHz
core_rst_n                in    1     async    core reset, active low
host_clk                  in    1              host clock, 50 MHz, asynchronous to core_clk
host_rst_n                in    1     async    host reset, active low
chan_data                 in    24    core_clk I in [23:12], Q in [11:0], two's complement
chan_tag                  in    4     core_clk stream: antenna in [3], channel in [2:0]
chan_valid                in    1     core_clk
chan_ready                out   1     core_clk straight from a flop
dm_data                   out   48    core_clk equalized subcarrier (see `Demapper word`_)
dm_valid                  out   1     core_clk
dm_ready                  in    1     core_clk
host_rx_tdata             in    32    host_clk configuration packets
host_rx_tvalid            in    1     host_clk
host_rx_tlast             in    1     host_clk
host_rx_tready            out   1     host_clk
host_tx_tdata             out   32    host_clk reports
host_tx_tvalid            out   1     host_clk
host_tx_tlast             out   1     host_clk
host_tx_tready            in    1     host_clk
test_mode                 in    1     static   0 in operation, 1 in scan shift
scan_en                   in    1     static   0 in operation, 1 in scan shift
scan_in                   in    6              scan chain inputs
scan_out                  out   6              scan chain outputs
========================= ===== ===== ======== ==========================================

All three streams are valid/ready: a word moves in a cycle of its clock
where both are high. Once valid is high it stays high, with the data
unchanged, until the word is taken (AXI4-Stream rules; the block keeps them
on both of its outputs and expects them on its inputs).

Channelizer input
-----------------

One sample of one stream per transfer. Each stream should arrive at 625
kS/s, one sample every 224 core cycles at 140 MHz, 16 streams together one
every 14 cycles. The block takes at most one sample every 4 cycles and
lowers chan_ready when its two-entry skid buffer is full. At the nominal
rate chan_ready is low for one cycle, the second after each transfer,
because its flop allows for a transfer in every cycle where it is high. It
can stay low longer only while three or four of the coarse detector's
detections wait for the search, as when bursts on many streams start in one
slot. The detector then takes one sample every 14 cycles, or none while
four wait, so chan_ready can stay low until the search takes the next
detection, at most about 35 cycles. Samples of each stream are numbered from 0
after a core reset, and that number is the sample index used in reports.

Demapper word
-------------

============ ========= ===========================================================
bits         field     meaning
============ ========= ===========================================================
47:36        I         equalized in-phase value, 1.0 = 1024, saturated
35:24        Q         equalized quadrature value, 1.0 = 1024, saturated
23:16        rel       reliability: 0 none, 255 best (units section of the
                       equalizer gives the mapping from abs(H)^2)
15:12        stream    stream (chan_tag of the burst)
11:6         subc      subcarrier k, two's complement (-25 to 25)
5:3          symbol    data symbol j in the burst (0 to 7)
2            first     first word of the symbol
1            last      last word of the symbol
0            error     this is an error word
============ ========= ===========================================================

A data symbol gives one word for each used subcarrier that is not a pilot,
in increasing k from -25 to 25, the first with ``first`` and the last with
``last``. Words of different symbols never interleave. Symbols leave in the
order their jobs finished, which for one stream is symbol order.

A symbol that is dropped (its samples were overwritten before its job could
start) gives no data words. The stream's drop record counts it, and before
the stream's next symbol, or as soon as space is free and no data symbol is
being equalized (at most 449 cycles more), one error word is sent between
two symbols: I = number of symbols lost (saturated at 2047), Q = 0, rel = 0, subc
= 0, symbol = the first lost symbol, first = last = error = 1.

Host link packets
-----------------

Every packet starts with a header word, type in [31:24], zero in [23:16] and
the number of words after the header in [15:0]. tlast marks the last word.

Configuration packets (host_rx)
...............................

==== ============ ===== ========================================================
type name         words payload
==== ============ ===== ========================================================
0x01 thresholds   2     w1: thr_coarse [31:24], thr_timing [23:16], thr_freq
                        [15:8], backoff [5:4], plateau_min [3:0];
                        w2: energy_floor [31:16], max_age [15:8], slot_shift
                        [7:4], data_symbols [3:0] (1 to 8)
0x02 control      1     w1: [0] search_enable, [1] status request
0x03 reference 1  64    word i: tap i of the first sync symbol, rI [9:5], rQ [4:0]
0x04 reference 2  64    word i: S2 at k = i - 32, rI [9:5], rQ [4:0]
0x05 pilot map    4     w1, w2: pilot mask, positions 0-31 and 32-63; w3, w4:
                        pilot sign (1 = -1), same positions; position i is
                        subcarrier k = i - 32
0x06 slot seed    3N    per entry: index [7:0] ([8:0] on the derivative);
                        entry [63:32]; entry [31:0]
==== ============ ===== ========================================================

Reference taps are from -15 to +15; -16 is rejected. Threshold packets take
effect at tlast, all fields together. Every control packet sets
search_enable from its bit 0, so a status request that should not change
searching carries the current value. The status request sends a status
report.

Because the half-symbol correlation gives the offset modulo two
subcarriers, the integer offset found by the search is even (-2, 0 or +2)
for every real burst; odd offsets are still tested.

Reference, pilot-map and seed packets are *table packets*. A table packet is
accepted only while searching is disabled and the block is drained (no
search queued or running, no burst with data symbols left, FFT engine and
equalizer idle; the status report shows it). Otherwise it is rejected and
counted, and the table is untouched. An accepted reference or pilot-map
packet clears its table's valid bit at its first word and sets it at tlast
if the packet was whole and correct. A table packet that is accepted and
then found wrong (a bad tap, a bad pilot map, the wrong length) is counted
as rejected and leaves its table invalid. A pilot map is correct when its pilots
lie on used subcarriers, there are at least two, and each gap between
consecutive pilots (counting positions, DC included) is 1, 2, 4, 8 or 16.

A control packet that enables searching while any table is invalid is
rejected and counted, searching stays disabled, and no status report is
sent even with bit 1 set. A packet of unknown
type, of the wrong length (tlast early or missing at the stated length) or
with a bad field is rejected and counted, and the rest of it is skipped up
to tlast. Besides that control packet, a field is bad when it is a
reference tap of -16, a ``data_symbols`` outside 1 to 8, from release
3.1 a timing or frequency ratio at or below the floor given under
Thresholds, and from release 4.0 on the main product a seed index with
bit 8 set. A rejected packet changes nothing, except that the entries of a
seed packet written before the packet was rejected stay written.

The seed index has 8 bits on the main product and 9 on the derivative, and
the bits above it are ignored. Bit 8 is refused on the main product so that
a seed packet written for the derivative cannot put entries 256 to 511 onto
entries 0 to 255. The entry with that index is not written, the packet
counts once as rejected and the rest of it is skipped up to tlast.

Thresholds
..........

``thr_coarse`` and ``energy_floor`` are in the units of the coarse
detector's sums (its unit section): the detector fires only while
``256 * mag(P) > thr_coarse * max(R, Q)`` and ``R >= 16 * energy_floor``, for
at least ``plateau_min`` samples in a row, where R is the energy of the
newer 32 samples of the window and Q that of the older 32. ``thr_timing``
and ``thr_freq`` are
the ratios of the search's peak-to-others test in sixteenths, so 16 stands
for 1.0.

From release 3.1 both ratios must be above 1.0. A thresholds packet whose
``thr_timing`` or ``thr_freq`` is 16 or less is rejected as a bad field, in
the same way as one whose ``data_symbols`` is outside 1 to 8. The
thresholds keep their values, the packet adds one to the rejected packets,
and the next packet is taken as usual.

After a core reset the thresholds take these values:

============== ==================== ===========
field          releases 3.1 and 4.0 release 3.0
============== ==================== ===========
thr_coarse     192                  128
thr_timing     20                   48
thr_freq       20                   48
energy_floor   90                   64
backoff        2                    2
plateau_min    8                    8
max_age        4                    4
slot_shift     10                   10
data_symbols   4                    4
============== ==================== ===========

Release 4.0 has the floor and these defaults on both products.

Release 3.0 behaves as it always has. It accepts any ratio and keeps its
own defaults, so a host that talks to both releases must read the
revision, or send a thresholds packet before it enables searching.

Reports (host_tx)
.................

==== ============ ===== ========================================================
type name         words payload
==== ============ ===== ========================================================
0x81 acquired     3     w1: stream [31:28], slot [27:24], T [23:0];
                        w2: fractional step [31:16], integer offset [15:13],
                        new entry [12], refresh count [11:8], age [7:0];
                        w3: drift [31:16] (T minus the predicted T, saturated;
                        0 for a new entry), timing score [15:0]
0x82 rejected     1     w1: stream [31:28], stage [27] (0 timing, 1 frequency),
                        c [23:0]
0x83 evicted      2     w1: stream [31:28], slot [27:24], T [23:0];
                        w2: refresh count [11:8], age [7:0]
0x84 status       3     w1: search_enable [31], drained [30], reference 1 valid
                        [29], reference 2 valid [28], pilot map valid [27],
                        zero [26:25], slot map of 512 entries [24] (from
                        release 4.0, 1 on the derivative), revision [23:16],
                        rejected packets [15:0];
                        w2: dropped reports [31:16], dropped symbols [15:0];
                        w3: rejected searches [31:16], evictions [15:0]
0x8f abort        0     header alone, closes a cut report (see below)
==== ============ ===== ========================================================

A slot takes five bits on the derivative. Its acquired report gains a
fourth word that carries the whole slot, and its evicted report carries the
whole slot in bits of word 2 that are zero on the main product. Word 1 of
both keeps the main product's layout with the slot's low four bits, so no
field is cut short and a host reads word 1 the same way on both products.

==== ============ ===== ========================================================
type name         words payload on the derivative
==== ============ ===== ========================================================
0x81 acquired     4     w1: stream [31:28], slot bits 3:0 [27:24], T [23:0];
                        w2 and w3 as on the main product;
                        w4: zero [31:5], slot [4:0]
0x83 evicted      2     w1: stream [31:28], slot bits 3:0 [27:24], T [23:0];
                        w2: zero [31:17], slot [16:12], refresh count [11:8],
                        age [7:0]
==== ============ ===== ========================================================

The revision tells one release of the block from another. The value is
set by metal, one tie cell for each bit, and every release states its own:

======= ========
release revision
======= ========
1.1     0x11
1.2     0x20
2.0     0x30
3.0     0x40
3.1     0x42
4.0     0x50 (both products)
4.1     0x60 (both products)
======= ========

Other values (0x12, 0x21, 0x31, 0x41 and 0x51) were trials of the
metal-only change and were never released. 0x41 was the trial on release
3.0, and 0x51 the trial on both products of release 4.0.

Counters saturate and are cleared by the core reset. A report is published
to the tx FIFO only whole. From release 4.0 an acquired report that finds
too little room waits for it for at most 64 core cycles from its first try,
and is dropped and counted only if the room has not come by then. Its first
try comes only after the reports chosen before it have been written to the
tx FIFO. With the host reading at
full rate a 4-word or 5-word report finds room within about 14 core cycles.
Every other report (evicted, rejected search, status) is dropped and
counted at once when the FIFO has no room for all of it, so a host that
holds host_tx_tready low makes reports drop and never holds up the slot
map for more than 64 cycles at a time. An evicted report is also dropped
and counted when the report before it is still waiting to be sent. When a
pass evicts entries two core cycles apart, about every second report is
dropped this way although the tx FIFO has room. Up to release 3.1 acquired reports
were dropped at once as well. A report cut by a core reset while it is
being sent is closed by the abort word with tlast. Where that word falls in
the report's last place it comes without tlast, and a second abort word
with tlast follows. A cut report therefore always ends with the abort word
and never has the length its header gives, so every host_tx packet is
either a whole report of its header's length or a cut one.

Slot map
--------

The slot map holds 256 entries, one for each stream and slot, at index
{stream, slot}. The slot of a burst is T[slot_shift+3 : slot_shift]; a frame
is 16 slots. An entry holds:

========= ======= ================================================
bits      field   meaning
========= ======= ================================================
63        valid
62:59     stream
58:55     slot
54:31     T       last acquired timing
30:15     frac    fractional phase step
14:12     int     integer offset
11:4      age     frames since the last acquisition
3:0       count   refresh count, saturated at 15
========= ======= ================================================

An acquisition writes its entry: a valid entry is refreshed (age 0, count
plus 1, report with new = 0 and drift = T - (old T + 16 * 2^slot_shift)),
an invalid one is inserted (count 0, new = 1, drift 0). The age in the
acquired report is the entry's age before the acquisition (0 for a new
entry). A frame ends when stream 0's sample count reaches a multiple of
16 * 2^slot_shift, that is, when its sample of index k * 16 * 2^slot_shift - 1
has been written. At each frame end every valid entry ages by one
(saturating at 255); an entry whose age then exceeds max_age is evicted and
reported with that age. A seed packet writes entries as given.
After a core reset the map is swept invalid before any acquisition is
written.

On the derivative the map holds 512 entries at index {stream, slot}, and
everything above follows from a slot of five bits. The slot of a burst is
T[slot_shift+4 : slot_shift], a frame is 32 slots (32 * 2^slot_shift
samples) and ends when bits slot_shift+4 to 0 of stream 0's sample count
are zero, and the drift of a refresh is T - (old T + 32 * 2^slot_shift).
The entry leaves out the stream, which its index gives:

========= ======= ================================================
bits      field   meaning on the derivative
========= ======= ================================================
63        valid
62:60     zero
59:55     slot
54:0              as on the main product (T, frac, int, age, count)
========= ======= ================================================

The ageing at a frame end is a pass over every entry, two core cycles an
entry on both products from release 4.0 (the read of one entry and the
write-back of the one before share the RAM's single port), so a pass takes
about 516 cycles on the main product and about 1,028 on the derivative,
with or without evictions. An eviction's report never holds the pass up.
Each entry is judged by the ``max_age`` in force when the pass reads it, so
a thresholds packet that changes ``max_age`` during a pass makes the pass
use the old value for its first entries and the new value for the rest. In
the 16-burst slot, acquisitions come about every 418 cycles, so at most three
arrive during a pass and the acquisition queue of four takes them all.

Requests that meet
------------------

=========================== ===========================================================
resource                    outcome
=========================== ===========================================================
history bank                the sample write always proceeds; reads are granted coarse
                            detector first, then the FFT loader, then the search; a
                            stalled read waits. No bank is read and written at one
                            address in one cycle, because reads stop one write before a
                            sample is overwritten.
FFT engine and RAMs         one job at a time, chosen by deadline; an acquisition job
                            keeps the engine until the frequency pass has read the bins
complex multiplier          the transform, then the equalizer of the same job; never
                            both
slot map                    sweep first; then acquisitions, seeds and ageing in arrival
                            order, one operation at a time
output queue                equalizer writes first, error words when no write is due,
                            reads by the demapper otherwise
tables under update         a table packet is accepted only while searching is disabled
                            and the block is drained, so no search or job reads a table
                            that is changing
reports                     whole reports in arrival order; slot tracker, search,
                            configuration in that priority when two arrive together
=========================== ===========================================================

Resets
------

``core_rst_n`` and ``host_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. ``test_mode`` bypasses
the synchronizers.

*Core reset alone.* chan_ready and dm_valid are low while core_rst_n is low.
Every stream, search, job and queue word is cleared, the tables become
invalid, the thresholds take their defaults and searching is disabled.
chan_ready rises in the first core cycle after the synchronized release
(the third core_clk edge after core_rst_n rises), because capture and
history do not wait for the slot map. The slot map is then swept invalid
(256 cycles, 512 on the derivative); acquisitions wait for the sweep. On the host side,
host_rx_tready falls at once, asynchronously, when core_rst_n falls, so no
rx word is taken at any host_clk edge after that. It rises only after the
end of the sweep has been synchronized to host_clk. At 140 MHz that is
about 98 to 100 host cycles after core_rst_n rises on ``muskie_sync`` and
about 190 on ``muskie_sync_512`` (2 + 257 + 5, or 2 + 513 + 5, core cycles
and the synchronizer). An
rx packet cut by the core reset is discarded on the host side up to its
tlast. host_tx_tvalid is not withdrawn: a word already offered stays until
taken. If the report it belongs to was cut, the next word is the abort
word; no word of a report that was in the FIFO is sent after it.

*Host reset alone.* host_rx_tready and host_tx_tvalid are low while
host_rst_n is low and the host-side framing is cleared. The core keeps
running. The core learns of the reset through a synchronizer, stops taking
rx words and publishing reports, and clears the core side of both FIFOs
synchronously. Reports made meanwhile are dropped and counted. Reports
already in the tx FIFO when host_rst_n falls, or written whole in the two
or three core cycles before the core sees the reset, are lost and not
counted. When both
sides are clear the link reopens: host_rx_tready rises within 8 host cycles
after the synchronized release. A table packet cut by the host reset leaves
its table invalid, so searching cannot be enabled until a whole packet
arrives.

Both resets together act as a core reset and a host reset.
