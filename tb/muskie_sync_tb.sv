// Self-checking top-level testbench of muskie_sync
`timescale 1ns/1ps

module muskie_sync_tb;

    localparam integer STREAMS = 16;
    localparam integer MAX_SAMPLES = 1280;
    localparam integer MAX_BURSTS = 64;
    localparam integer MAX_SYMBOLS = 256;
    localparam integer TOLERANCE = 300;
    localparam integer FRACTION_TOLERANCE = 40;
    localparam integer QPSK_LEVEL = 724;
    localparam integer ACQUISITION_BOUND = 13800;
    localparam integer LATENCY_BOUND = 330;
`ifdef MUSKIE_SLOTS_32
    localparam integer SWEEP_CYCLES = 512;
`else
    localparam integer SWEEP_CYCLES = 256;
`endif
    localparam integer REOPEN_CYCLES = 2000;

    // slots a frame and slot-map entries
`ifdef MUSKIE_SLOTS_32
    localparam integer SLOTS = 32;
`else
    localparam integer SLOTS = 16;
`endif
    localparam integer ENTRIES = STREAMS * SLOTS;

    // Revision expected in status word 1. A run at another revision defines EXPECTED_REVISION
    // for the bench beside MUSKIE_REVISION for the RTL, so the bench never takes the RTL's value.
`ifdef EXPECTED_REVISION
    localparam [7:0] REVISION = `EXPECTED_REVISION;
`else
    localparam [7:0] REVISION = 8'h11;
`endif

    // burst record fields (bursts.hex, sixteen words each)
    localparam integer F_STREAM = 0;
    localparam integer F_START = 1;
    localparam integer F_HIGH = 2;
    localparam integer F_OFFSET = 3;
    localparam integer F_FRACTION = 4;
    localparam integer F_SYMBOLS = 5;
    localparam integer F_DATA = 6;
    localparam integer F_FLAGS = 7;
    localparam integer F_PILOTS = 9;
    localparam integer F_BACKOFF = 10;
    localparam integer F_EXACT_TIMING = 11;
    localparam integer F_EXACT_FRACTION = 12;
    localparam integer F_EXACT_SCORE = 13;

    localparam integer EXPECT = 1;
    localparam integer LONE = 4;
    localparam integer SLOT16 = 8;
    localparam integer HOSTCUT = 16;
    localparam integer FRAMING = 32;
    localparam integer COLLIDED = 64;
    localparam integer EXACT = 128;

    // burst states
    localparam integer WAITING = 0;
    localparam integer ACTIVE = 1;
    localparam integer VOID = 2;
    localparam integer DONE = 3;

    // ports
    reg         core_clk = 1'b0;
    reg         host_clk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         host_rst_n = 1'b1;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [5:0]  scan_in = 6'd0;
    wire [5:0]  scan_out;
    reg  [23:0] chan_data = 24'd0;
    reg  [3:0]  chan_tag = 4'd0;
    reg         chan_valid = 1'b0;
    wire        chan_ready;
    wire [47:0] dm_data;
    wire        dm_valid;
    reg         dm_ready = 1'b1;
    reg  [31:0] host_rx_tdata = 32'd0;
    reg         host_rx_tvalid = 1'b0;
    reg         host_rx_tlast = 1'b0;
    wire        host_rx_tready;
    wire [31:0] host_tx_tdata;
    wire        host_tx_tvalid;
    wire        host_tx_tlast;
    reg         host_tx_tready = 1'b1;

`ifdef MUSKIE_SLOTS_32
    muskie_sync_512 dut (
`else
    muskie_sync dut (
`endif
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .chan_data(chan_data),
        .chan_tag(chan_tag),
        .chan_valid(chan_valid),
        .chan_ready(chan_ready),
        .dm_data(dm_data),
        .dm_valid(dm_valid),
        .dm_ready(dm_ready),
        .host_rx_tdata(host_rx_tdata),
        .host_rx_tvalid(host_rx_tvalid),
        .host_rx_tlast(host_rx_tlast),
        .host_rx_tready(host_rx_tready),
        .host_tx_tdata(host_tx_tdata),
        .host_tx_tvalid(host_tx_tvalid),
        .host_tx_tlast(host_tx_tlast),
        .host_tx_tready(host_tx_tready)
    );

    // case data
    string      test;
    string      folder;
    reg  [31:0] params [0:15];
    reg  [23:0] samples [0:STREAMS*MAX_SAMPLES-1];
    reg  [31:0] bursts [0:MAX_BURSTS*16-1];
    reg  [127:0] symbols [0:MAX_SYMBOLS-1];
    reg  [47:0] expected_words [0:MAX_SYMBOLS*64-1];
    reg  [31:0] tables [0:263];
`ifdef MUSKIE_SLOTS_32
    reg  [31:0] seeds [0:3*ENTRIES-1];
`else
    reg  [31:0] seeds [0:767];
`endif
    integer     sample_count;
    integer     burst_count;
    reg  [31:0] thresholds1;
    reg  [31:0] thresholds2;
    integer     slot_shift;
    integer     max_age;

    // clocks
    real core_period = 8.695;
    integer core_cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.695;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #3.1;
        forever #10 host_clk = ~host_clk;
    end

    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    // reporting
    integer errors = 0;

    // core reset as seen from the host side
    reg     window_open = 1'b0;
    reg     window_pending = 1'b0;
    real    core_release_time = 0.0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 40)
            $display("ERROR %0t %s: %s", $realtime, test, message);
        if (errors == 40) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    function automatic integer cycles_since(input real then);
        cycles_since = $rtoi(($realtime - then) / core_period + 0.5);
    endfunction

    function automatic integer field(input integer b, input integer f);
        field = bursts[16 * b + f];
    endfunction

    function automatic integer signed_field(input integer b, input integer f);
        reg [31:0] raw;
        raw = bursts[16 * b + f];
        signed_field = $signed(raw);
    endfunction

    // pilot maps and data subcarriers
    integer data_count [0:1];
    integer data_subcarrier [0:1][0:49];

    task automatic build_maps;
        integer m;
        integer k;
        reg [63:0] mask;
        for (m = 0; m < 2; m = m + 1) begin
            mask = {tables[129 + 4 * m], tables[128 + 4 * m]};
            data_count[m] = 0;
            for (k = -25; k <= 25; k = k + 1)
                if (k != 0 && !mask[k + 32]) begin
                    data_subcarrier[m][data_count[m]] = k;
                    data_count[m] = data_count[m] + 1;
                end
        end
    endtask

    // per-stream sample bookkeeping
    integer feed_position [0:STREAMS-1];
    integer base [0:STREAMS-1];
    reg     base_set [0:STREAMS-1];
    real    accept_time [0:STREAMS*MAX_SAMPLES-1];
    reg     feeding = 1'b0;
    integer feed_stream = 0;
    integer feed_slots = 0;
    integer feed_start = 0;
    reg     feed_done = 1'b0;

    // per-burst state
    integer burst_state [0:MAX_BURSTS-1];
    reg     burst_reported [0:MAX_BURSTS-1];
    integer burst_timing [0:MAX_BURSTS-1];
    real    burst_report_time [0:MAX_BURSTS-1];
    integer burst_symbol [0:MAX_BURSTS-1];
    integer burst_word [0:MAX_BURSTS-1];
    integer burst_lost [0:MAX_BURSTS-1];
    real    symbol_first_time [0:MAX_SYMBOLS-1];
    reg     symbol_uncontended [0:MAX_SYMBOLS-1];
    reg     symbol_measured [0:MAX_SYMBOLS-1];

    // search enable as the bench believes it, and when it took effect
    reg     search_on = 1'b0;
    real    search_on_time = 0.0;

    // contention bookkeeping
    integer symbols_ended = 0;
    integer symbols_finished = 0;
    integer sync_ended = 0;
    integer sync_reported = 0;
    real    last_symbol_end = -1.0e9;

    // counters expected in the status report
    integer expect_rejected = 0;
    integer expect_dropped_reports = 0;
    integer error_symbols = 0;
    integer expect_evictions = 0;
    integer evictions_reported = 0;
    integer dm_words = 0;
    integer aborts = 0;

    // slot map model
`ifdef MUSKIE_SLOTS_32
    reg     map_valid [0:ENTRIES-1];
    integer map_timing [0:ENTRIES-1];
    integer map_count [0:ENTRIES-1];
    integer map_age [0:ENTRIES-1];
    reg     evict_pending [0:ENTRIES-1];
    integer evict_timing [0:ENTRIES-1];
    integer evict_count [0:ENTRIES-1];
    integer evict_age [0:ENTRIES-1];
`else
    reg     map_valid [0:255];
    integer map_timing [0:255];
    integer map_count [0:255];
    integer map_age [0:255];
    reg     evict_pending [0:255];
    integer evict_timing [0:255];
    integer evict_count [0:255];
    integer evict_age [0:255];
`endif

    task automatic clear_map;
        integer i;
`ifdef MUSKIE_SLOTS_32
        for (i = 0; i < ENTRIES; i = i + 1) begin
`else
        for (i = 0; i < 256; i = i + 1) begin
`endif
            map_valid[i] = 1'b0;
            evict_pending[i] = 1'b0;
        end
    endtask

    // Map as it stood before the last frame end. An acquisition whose search ended before the
    // frame end may reach the tracker on either side of the ageing pass, and the ageing_pass
    // run judges it against both.
    reg     frame_end_crossing = 1'b0;
    integer frame_max_age = 0;
    reg     prior_valid [0:ENTRIES-1];
    integer prior_timing [0:ENTRIES-1];
    integer prior_count [0:ENTRIES-1];
    integer prior_age [0:ENTRIES-1];

    integer pass_early = 0;
    integer pass_late = 0;

    // Frame end: age every entry and expect the evictions
    real    frame_end_time = -1.0e9;

    task automatic age_map;
        integer i;
        frame_end_time = $realtime;
        frame_max_age = max_age;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            prior_valid[i] = map_valid[i];
            prior_timing[i] = map_timing[i];
            prior_count[i] = map_count[i];
            prior_age[i] = map_age[i];
        end
`ifdef MUSKIE_SLOTS_32
        for (i = 0; i < ENTRIES; i = i + 1)
`else
        for (i = 0; i < 256; i = i + 1)
`endif
            if (map_valid[i]) begin
                if (map_age[i] < 255)
                    map_age[i] = map_age[i] + 1;
                if (map_age[i] > max_age) begin
                    map_valid[i] = 1'b0;
                    evict_pending[i] = 1'b1;
                    evict_timing[i] = map_timing[i];
                    evict_count[i] = map_count[i];
                    evict_age[i] = map_age[i];
                    expect_evictions = expect_evictions + 1;
                end
            end
    endtask

    // Evictions that never came must have been dropped for lack of tx room.
    function automatic integer evictions_missing;
        integer i;
        evictions_missing = 0;
`ifdef MUSKIE_SLOTS_32
        for (i = 0; i < ENTRIES; i = i + 1)
`else
        for (i = 0; i < 256; i = i + 1)
`endif
            if (evict_pending[i])
                evictions_missing = evictions_missing + 1;
    endfunction

    // Sample feed
    // One sample every 11.5 cycles in stream order; a sample that waits for
    // chan_ready keeps valid and data until it is taken. Outputs are sampled
    // at the rising edge and every input is driven at the falling edge, so no
    // simulator can order the bench's drive before the block's sampling.
    reg feed_taken = 1'b0;

    always @(posedge core_clk) begin : feed
        integer s;
        integer p;
        feed_taken = chan_valid && chan_ready;
        if (feed_taken) begin
            s = chan_tag;
            p = feed_position[s];
            if (!base_set[s]) begin
                base[s] = p;
                base_set[s] = 1'b1;
            end
            accept_time[s * MAX_SAMPLES + p] = $realtime;
            feed_position[s] = p + 1;
            sample_taken(s, p);
        end
    end

    always @(negedge core_clk) begin : feed_drive
        if (feeding && (!chan_valid || feed_taken) && core_cycle >= feed_start + (feed_slots * 23) / 2
                && feed_position[feed_stream] < sample_count) begin
            chan_data = samples[feed_stream * sample_count + feed_position[feed_stream]];
            chan_tag = feed_stream[3:0];
            chan_valid = 1'b1;
            feed_stream = (feed_stream + 1) % STREAMS;
            feed_slots = feed_slots + 1;
        end else if (feed_taken) begin
            chan_valid = 1'b0;
        end
        feed_taken = 1'b0;
        if (feeding && feed_position[STREAMS-1] >= sample_count)
            feed_done = 1'b1;
    end

    // Events tied to a taken sample: burst starts, ends of the second sync
    // symbol, ends of data symbol windows (where their jobs queue) and frame
    // ends. A frame ends once stream 0's
    // sample k * 16 * 2^slot_shift - 1 has been written.
    task automatic sample_taken(input integer s, input integer p);
        integer b;
        integer j;
        integer start;
        integer index;
        index = p - base[s];
`ifdef MUSKIE_SLOTS_32
        if (s == 0 && (index + 1) % (SLOTS << slot_shift) == 0)
`else
        if (s == 0 && (index + 1) % (16 << slot_shift) == 0)
`endif
            age_map();
        for (b = 0; b < burst_count; b = b + 1)
            if (field(b, F_STREAM) == s) begin
                start = field(b, F_START);
                if (p == start - 11 && burst_state[b] == WAITING) begin
                    if (!(field(b, F_FLAGS) & EXPECT)) begin
                        burst_state[b] = VOID;
                    end else if (!search_on || cycles_since(search_on_time) < 500 || index < 75) begin
                        fail($sformatf("case places burst %0d before the search is enabled", b));
                        burst_state[b] = VOID;
                    end else begin
                        burst_state[b] = ACTIVE;
                    end
                end
                if (burst_state[b] == ACTIVE && p == start + 138)
                    sync_ended = sync_ended + 1;
                for (j = 0; j < field(b, F_SYMBOLS); j = j + 1)
                    if (burst_state[b] == ACTIVE && p == start + 213 + 75 * j - field(b, F_BACKOFF))
                        symbol_ended(b, j);
            end
    endtask

    // A symbol is taken as uncontended when, at the last sample of its window,
    // every earlier symbol has left, no other window ended in the last 400
    // cycles and every burst past its second sync symbol has been reported.
    task automatic symbol_ended(input integer b, input integer j);
        integer n;
        n = field(b, F_DATA) + j;
        symbol_uncontended[n] = symbols_ended == symbols_finished
                                && cycles_since(last_symbol_end) > 400
                                && sync_ended == sync_reported;
        symbols_ended = symbols_ended + 1;
        last_symbol_end = $realtime;
    endtask

    // Core reset: every burst under way is lost, and so is the slot map.
    task automatic core_reset_effects;
        integer b;
        integer s;
        for (b = 0; b < burst_count; b = b + 1)
            if (burst_state[b] == ACTIVE || (burst_state[b] == WAITING
                    && field(b, F_START) - 11 <= feed_position[field(b, F_STREAM)])) begin
                if (burst_state[b] == ACTIVE) begin
                    if (feed_position[field(b, F_STREAM)] > field(b, F_START) + 138 && !burst_reported[b])
                        sync_ended = sync_ended - 1;
                    symbols_ended = symbols_ended - ended_symbols(b);
                    symbols_finished = symbols_finished - burst_symbol[b];
                end
                burst_state[b] = VOID;
            end
        for (s = 0; s < STREAMS; s = s + 1)
            base_set[s] = 1'b0;
        clear_map();
        search_on = 1'b0;
        expect_rejected = 0;
        expect_dropped_reports = 0;
        error_symbols = 0;
        expect_evictions = 0;
        evictions_reported = 0;
    endtask

    function automatic integer ended_symbols(input integer b);
        integer j;
        ended_symbols = 0;
        for (j = 0; j < field(b, F_SYMBOLS); j = j + 1)
            if (feed_position[field(b, F_STREAM)] > field(b, F_START) + 213 + 75 * j - field(b, F_BACKOFF))
                ended_symbols = ended_symbols + 1;
    endfunction

    // Demapper side
    integer dm_mode = 0;
    integer dm_low_run = 0;
    reg     drops_allowed = 1'b0;
    reg     dm_held = 1'b0;
    reg [47:0] dm_held_data;

    // Symbol framing as a demapper sees it, across all streams. A core reset cuts the open symbol.
    reg       frame_open = 1'b0;
    reg [3:0] frame_stream;
    reg [2:0] frame_symbol;

    always @(posedge core_clk) begin : demapper
        if (core_rst_n) begin
            if (dm_held && (!dm_valid || dm_data !== dm_held_data))
                fail("dm_valid or dm_data changed before the word was taken");
            if (dm_valid && dm_ready) begin
                frame_word(dm_data);
                dm_word(dm_data);
            end
            dm_held = dm_valid && !dm_ready;
            dm_held_data = dm_data;
        end else begin
            dm_held = 1'b0;
            frame_open = 1'b0;
            if (dm_valid !== 1'b0)
                fail("dm_valid is not low in core reset");
            if (chan_ready !== 1'b0)
                fail("chan_ready is not low in core reset");
        end
    end

    always @(negedge core_clk) begin : demapper_drive
        if (dm_mode == 1) begin
            if (dm_low_run > 0) begin
                dm_low_run = dm_low_run - 1;
                dm_ready = dm_low_run == 0;
            end else if ($urandom % 9 == 0) begin
                dm_low_run = 1 + $urandom % 5;
                dm_ready = 1'b0;
            end
        end else begin
            dm_ready = dm_mode != 2;
        end
    end

    // Between the first and the last word of a symbol only that symbol's words may pass.
    task automatic frame_word(input [47:0] word);
        if (frame_open && (word[0] || word[15:12] != frame_stream || word[5:3] != frame_symbol))
            fail($sformatf("dm word %012h inside symbol %0d of stream %0d", word, frame_symbol, frame_stream));
        if (!word[0] && word[2]) begin
            frame_open = 1'b1;
            frame_stream = word[15:12];
            frame_symbol = word[5:3];
        end
        if (!word[0] && word[1])
            frame_open = 1'b0;
    endtask

    function automatic integer current_burst(input integer s);
        integer b;
        current_burst = -1;
        for (b = 0; b < burst_count && current_burst < 0; b = b + 1)
            if (burst_state[b] == ACTIVE && field(b, F_STREAM) == s)
                current_burst = b;
    endfunction

    task automatic finish_symbol(input integer b);
        burst_symbol[b] = burst_symbol[b] + 1;
        burst_word[b] = 0;
        symbols_finished = symbols_finished + 1;
        if (burst_symbol[b] == field(b, F_SYMBOLS))
            burst_state[b] = DONE;
    endtask

    task automatic dm_word(input [47:0] word);
        integer s;
        integer b;
        integer j;
        integer n;
        integer m;
        integer k;
        integer i;
        integer expect_i;
        integer expect_q;
        integer lost;
        reg [127:0] points;
        dm_words = dm_words + 1;
        s = word[15:12];
        b = current_burst(s);
        if (b < 0) begin
            fail($sformatf("dm word %012h for stream %0d, which has no symbol due", word, s));
        end else if (word[0]) begin
            lost = word[47:36];
            if (!word[2] || !word[1] || word[35:24] != 0 || word[23:16] != 0 || word[11:6] != 0)
                fail($sformatf("malformed error word %012h", word));
            if (!drops_allowed)
                fail($sformatf("error word %012h in a run without drops", word));
            if (word[5:3] != burst_symbol[b] || burst_word[b] != 0)
                fail($sformatf("error word %012h: next symbol of stream %0d is %0d, word %0d",
                               word, s, burst_symbol[b], burst_word[b]));
            error_symbols = error_symbols + lost;
            for (n = 0; n < lost && b >= 0; n = n + 1) begin
                burst_lost[b] = burst_lost[b] + 1;
                finish_symbol(b);
                b = current_burst(s);
            end
        end else begin
            j = burst_symbol[b];
            m = field(b, F_PILOTS);
            k = data_subcarrier[m][burst_word[b]];
            i = k + 32;
            points = symbols[field(b, F_DATA) + j];
            expect_i = points[2 * i] ? -QPSK_LEVEL : QPSK_LEVEL;
            expect_q = points[2 * i + 1] ? -QPSK_LEVEL : QPSK_LEVEL;
            if (word[5:3] != j || $signed(word[11:6]) != k || word[2] != (burst_word[b] == 0)
                    || word[1] != (burst_word[b] == data_count[m] - 1))
                fail($sformatf("stream %0d burst %0d: word %012h, expected symbol %0d subcarrier %0d first %0d last %0d",
                               s, b, word, j, k, burst_word[b] == 0, burst_word[b] == data_count[m] - 1));
            else if ((field(b, F_FLAGS) & EXACT) && word !== expected_words[64 * (field(b, F_DATA) + j) + i])
                fail($sformatf("stream %0d burst %0d symbol %0d subcarrier %0d: word %012h, model %012h",
                               s, b, j, k, word, expected_words[64 * (field(b, F_DATA) + j) + i]));
            if (!(field(b, F_FLAGS) & (FRAMING | COLLIDED))
                    && (abs_diff($signed(word[47:36]), expect_i) > TOLERANCE
                        || abs_diff($signed(word[35:24]), expect_q) > TOLERANCE))
                fail($sformatf("stream %0d burst %0d symbol %0d subcarrier %0d: I %0d Q %0d, transmitted %0d %0d",
                               s, b, j, k, $signed(word[47:36]), $signed(word[35:24]), expect_i, expect_q));
            if (burst_word[b] == 0) begin
                symbol_first_time[field(b, F_DATA) + j] = $realtime;
                symbol_measured[field(b, F_DATA) + j] = 1'b1;
            end
            burst_word[b] = burst_word[b] + 1;
            if (burst_word[b] == data_count[m])
                finish_symbol(b);
        end
    endtask

    function automatic integer abs_diff(input integer a, input integer b);
        abs_diff = a > b ? a - b : b - a;
    endfunction

    // Host link, transmit side
    integer tx_mode = 0;
    reg     tx_hold_status = 1'b0;
    reg     tx_holding = 1'b0;
    reg [31:0] report [0:7];
    integer report_words = 0;
    integer report_length = 0;
    real    report_time;
    reg     tx_held = 1'b0;
    reg [31:0] tx_held_data;
    reg     tx_held_last;
    reg     tx_reset_pending = 1'b0;
    reg     tx_reset_held = 1'b0;
    reg [31:0] tx_reset_word;
    reg     tx_need_abort = 1'b0;
    integer status_seen = 0;
    reg [31:0] status [1:3];

    always @(posedge host_clk) begin : transmit
        if (host_rst_n) begin
            if (tx_held && (!host_tx_tvalid || host_tx_tdata !== tx_held_data || host_tx_tlast !== tx_held_last))
                fail("host_tx_tvalid or its word changed before the word was taken");
            if (host_tx_tvalid && host_tx_tready)
                tx_word(host_tx_tdata, host_tx_tlast);
            tx_held = host_tx_tvalid && !host_tx_tready;
            tx_held_data = host_tx_tdata;
            tx_held_last = host_tx_tlast;
        end else begin
            // The host reset clears the tx register, so a word that was on offer at a core reset
            // in the same instant (power-on) is gone and need not be the first one taken.
            tx_held = 1'b0;
            tx_reset_held = 1'b0;
            report_words = 0;
            if (host_tx_tvalid !== 1'b0)
                fail("host_tx_tvalid is not low in host reset");
            if (host_rx_tready !== 1'b0)
                fail("host_rx_tready is not low in host reset");
        end
    end

    // While the host holds, tx_allow words still pass, one a host cycle.
    integer tx_allow = 0;

    always @(negedge host_clk) begin : transmit_drive
        if (tx_holding && tx_allow > 0 && host_tx_tvalid === 1'b1) begin
            host_tx_tready = 1'b1;
            tx_allow = tx_allow - 1;
        end else if (tx_holding)
            host_tx_tready = 1'b0;
        else if (tx_mode == 1)
            host_tx_tready = ($urandom % 2) == 0;
        else
            host_tx_tready = 1'b1;
    end

    // Every host_tx packet must be a whole report or end with the abort word, and
    // after a core reset only the word on offer and the abort may pass until the
    // link reopens. A cut report never has its header's length: an abort word in
    // the report's last place comes without tlast, and a second one with tlast
    // follows.
    task automatic tx_word(input [31:0] word, input last);
        if (tx_reset_pending) begin
            if (tx_reset_held) begin
                tx_reset_held = 1'b0;
                if (word !== tx_reset_word)
                    fail($sformatf("word %08h taken after the core reset, %08h was on offer", word, tx_reset_word));
                report_word(word, last);
                tx_need_abort = report_words != 0;
                if (!tx_need_abort)
                    tx_reset_pending = 1'b0;
                return;
            end
            if (report_words != 0 || tx_need_abort) begin
                if (word !== 32'h8f00_0000) begin
                    fail($sformatf("cut report closed by %08h last %0d, not by the abort word", word, last));
                end else if (last == (report_words == report_length - 1)) begin
                    fail($sformatf("abort word with tlast %0d after %0d words of a %0d-word report",
                                   last, report_words, report_length));
                end else if (!last) begin
                    report_words = report_words + 1;
                    return;
                end else begin
                    aborts = aborts + 1;
                end
                report_words = 0;
                tx_need_abort = 1'b0;
                tx_reset_pending = 1'b0;
                return;
            end
            tx_reset_pending = 1'b0;
        end
        if (window_open)
            fail($sformatf("host_tx word %08h taken between the core reset and the end of the sweep", word));
        report_word(word, last);
    endtask

    task automatic report_word(input [31:0] word, input last);
        if (report_words == 0) begin
            report_time = $realtime;
            case (word[31:24])
`ifdef MUSKIE_SLOTS_32
                8'h81: report_length = 5;
`else
                8'h81: report_length = 4;
`endif
                8'h82: report_length = 2;
                8'h83: report_length = 3;
                8'h84: report_length = 4;
                default: report_length = 0;
            endcase
            if (report_length == 0 || word[23:16] != 0 || word[15:0] != report_length - 1) begin
                fail($sformatf("host_tx header %08h is no report", word));
                report_length = 1;
            end
            if (tx_hold_status && word[31:24] == 8'h84) begin
                tx_hold_status = 1'b0;
                tx_holding = 1'b1;
            end
        end
        report[report_words] = word;
        report_words = report_words + 1;
        if (last != (report_words == report_length))
            fail($sformatf("tlast %0d on word %0d of a %0d-word report", last, report_words, report_length));
        if (last || report_words == report_length) begin
            if (report_words == report_length)
                report_done();
            report_words = 0;
        end
    endtask

    task automatic report_done;
        case (report[0][31:24])
            8'h81: acquired(report[1], report[2], report[3]);
            8'h82: fail($sformatf("rejected report: stream %0d stage %0d c %0d",
                                  report[1][31:28], report[1][27], report[1][23:0]));
            8'h83: evicted(report[1], report[2]);
            8'h84: begin
`ifdef MUSKIE_SLOTS_32
                if (report[1][26:16] != {3'd1, REVISION})
`else
                if (report[1][26:16] != {3'd0, REVISION})
`endif
                    fail($sformatf("status word 1 %08h: bits [26:16] %03h, expected revision %02h",
                                   report[1], report[1][26:16], REVISION));
                status[1] = report[1];
                status[2] = report[2];
                status[3] = report[3];
                status_seen = status_seen + 1;
            end
            default: ;
        endcase
    endtask

    function automatic integer saturate16(input integer value);
        saturate16 = value > 32767 ? 32767 : value < -32768 ? -32768 : value;
    endfunction

    task automatic acquired(input [31:0] w1, input [31:0] w2, input [31:0] w3);
        integer s;
        integer t;
        integer p;
        integer b;
        integer found;
        integer index;
        integer cycles;
        integer drift;
        reg     early;
        s = w1[31:28];
        t = w1[23:0];
        p = t + base[s];
        found = -1;
        for (b = 0; b < burst_count; b = b + 1)
            if (field(b, F_STREAM) == s && (burst_state[b] == ACTIVE || burst_state[b] == DONE)
                    && !burst_reported[b] && p >= field(b, F_START) && p <= field(b, F_HIGH))
                found = b;
        if (found < 0) begin
            fail($sformatf("acquired report for stream %0d T %0d (position %0d) matches no burst", s, t, p));
            return;
        end
        b = found;
        burst_reported[b] = 1'b1;
        burst_timing[b] = p;
        burst_report_time[b] = report_time;
        sync_reported = sync_reported + 1;
        if (field(b, F_FLAGS) & HOSTCUT)
            fail($sformatf("burst %0d reported although acquired in host reset", b));
        cycles = cycles_since(accept_time[s * MAX_SAMPLES + p + 138 - field(b, F_BACKOFF)]) - cycles_since(report_time);
        if (cycles > ACQUISITION_BOUND)
            fail($sformatf("burst %0d acquired %0d cycles after its second sync symbol", b, cycles));
        if ($signed(w2[15:13]) != signed_field(b, F_OFFSET))
            fail($sformatf("burst %0d: integer offset %0d, expected %0d", b, $signed(w2[15:13]), signed_field(b, F_OFFSET)));
        if (abs_diff($signed(w2[31:16]), signed_field(b, F_FRACTION)) > FRACTION_TOLERANCE)
            fail($sformatf("burst %0d: fractional step %0d, expected %0d", b, $signed(w2[31:16]), signed_field(b, F_FRACTION)));
        if (w1[27:24] != ((t >> slot_shift) & 15))
            fail($sformatf("burst %0d: slot %0d for T %0d", b, w1[27:24], t));
`ifdef MUSKIE_SLOTS_32
        if (report[4][31:5] != 0 || report[4][4:0] != ((t >> slot_shift) & 31))
            fail($sformatf("burst %0d: word 4 %08h for T %0d, expected slot %0d", b, report[4], t,
                           (t >> slot_shift) & 31));
`endif
        if (w3[15:0] == 0)
            fail($sformatf("burst %0d: timing score 0", b));
        if ((field(b, F_FLAGS) & EXACT) && (p != field(b, F_EXACT_TIMING) || w2[31:16] != field(b, F_EXACT_FRACTION)
                                            || w3[15:0] != field(b, F_EXACT_SCORE)))
            fail($sformatf("burst %0d: T %0d fractional step %04h timing score %0d, model %0d %04h %0d", b, p,
                           w2[31:16], w3[15:0], field(b, F_EXACT_TIMING), field(b, F_EXACT_FRACTION),
                           field(b, F_EXACT_SCORE)));

        // The entry is written some time between the last sample the search
        // needs and the report. A frame end in between leaves the order of
        // ageing and refresh unknown to the bench, so the case must avoid it.
        // The ageing_pass run places frame ends there on purpose and takes either order.
        if (frame_end_crossing && frame_end_time > accept_time[s * MAX_SAMPLES + p + 138 - field(b, F_BACKOFF)]) begin
            across_frame_end(b, s * SLOTS + ((t >> slot_shift) & (SLOTS - 1)), t, w2, w3, early);
            if (early)
                return;
        end else
        if (frame_end_time > accept_time[s * MAX_SAMPLES + p + 138 - field(b, F_BACKOFF)])
            fail($sformatf("case places a frame end inside the acquisition of burst %0d", b));
`ifdef MUSKIE_SLOTS_32
        index = s * 32 + ((t >> slot_shift) & 31);
`else
        index = s * 16 + ((t >> slot_shift) & 15);
`endif
        if (map_valid[index]) begin
`ifdef MUSKIE_SLOTS_32
            drift = saturate16(t - (map_timing[index] + (32 << slot_shift)));
`else
            drift = saturate16(t - (map_timing[index] + (16 << slot_shift)));
`endif
            if (w2[12] || w2[11:8] != (map_count[index] < 15 ? map_count[index] + 1 : 15)
                    || w2[7:0] != map_age[index] || $signed(w3[31:16]) != drift)
                fail($sformatf("burst %0d refresh: new %0d count %0d age %0d drift %0d, expected 0 %0d %0d %0d",
                               b, w2[12], w2[11:8], w2[7:0], $signed(w3[31:16]),
                               map_count[index] < 15 ? map_count[index] + 1 : 15, map_age[index], drift));
            map_count[index] = map_count[index] < 15 ? map_count[index] + 1 : 15;
        end else begin
            if (!w2[12] || w2[11:8] != 0 || w2[7:0] != 0 || w3[31:16] != 0)
                fail($sformatf("burst %0d new entry: new %0d count %0d age %0d drift %0d, expected 1 0 0 0",
                               b, w2[12], w2[11:8], w2[7:0], $signed(w3[31:16])));
            map_count[index] = 0;
        end
        map_valid[index] = 1'b1;
        map_timing[index] = t;
        map_age[index] = 0;
    endtask

    // Before the pass, the acquisition refreshes the entry as it stood before the frame end,
    // and the pass then ages or evicts the refreshed entry. After the pass it meets the aged
    // map, as in any other acquisition. early is set when the report shows the first order.
    task automatic across_frame_end(input integer b, input integer index, input integer t, input [31:0] w2,
                                    input [31:0] w3, output reg early);
        reg     evicted_before;
        reg     eviction_seen;
        reg     late;
        integer count;
        integer drift;
        evicted_before = prior_valid[index] && (prior_age[index] < 255 ? prior_age[index] + 1 : 255) > frame_max_age;
        eviction_seen = evicted_before && !evict_pending[index];
        count = prior_valid[index] ? (prior_count[index] < 15 ? prior_count[index] + 1 : 15) : 0;
        drift = prior_valid[index] ? saturate16(t - (prior_timing[index] + (SLOTS << slot_shift))) : 0;
        early = !eviction_seen && w2[12] == !prior_valid[index] && w2[11:8] == count
                && w2[7:0] == (prior_valid[index] ? prior_age[index] : 0) && $signed(w3[31:16]) == drift;
        if (map_valid[index])
            late = !w2[12] && w2[11:8] == (map_count[index] < 15 ? map_count[index] + 1 : 15)
                   && w2[7:0] == map_age[index]
                   && $signed(w3[31:16]) == saturate16(t - (map_timing[index] + (SLOTS << slot_shift)));
        else
            late = w2[12] && w2[11:8] == 0 && w2[7:0] == 0 && w3[31:16] == 0;
        if (early && late) begin
            fail($sformatf("case leaves the order of burst %0d and the frame end unknown", b));
            early = 1'b0;
        end else if (early) begin
            if (1 > frame_max_age) begin
                if (!evicted_before)
                    expect_evictions = expect_evictions + 1;
                map_valid[index] = 1'b0;
                evict_pending[index] = 1'b1;
                evict_timing[index] = t;
                evict_count[index] = count;
                evict_age[index] = 1;
            end else begin
                if (evicted_before) begin
                    expect_evictions = expect_evictions - 1;
                    evict_pending[index] = 1'b0;
                end
                map_valid[index] = 1'b1;
                map_timing[index] = t;
                map_count[index] = count;
                map_age[index] = 1;
            end
            pass_early = pass_early + 1;
        end else begin
            pass_late = pass_late + 1;
        end
    endtask

    task automatic evicted(input [31:0] w1, input [31:0] w2);
        integer index;
`ifdef MUSKIE_SLOTS_32
        index = w1[31:28] * 32 + w2[16:12];
        if (w2[31:17] != 0 || w2[15:12] != w1[27:24])
            fail($sformatf("evicted report %08h %08h: slot bits disagree or word 2 [31:17] not zero", w1, w2));
`else
        index = w1[31:28] * 16 + w1[27:24];
        if (w2[31:12] != 0)
            fail($sformatf("evicted report %08h %08h: word 2 [31:12] not zero", w1, w2));
`endif
        if (!evict_pending[index])
            fail($sformatf("eviction of entry %0d, which is not due", index));
        else if (w1[23:0] != evict_timing[index][23:0] || w2[11:8] != evict_count[index]
                || w2[7:0] != evict_age[index])
            fail($sformatf("eviction of entry %0d: T %0d count %0d age %0d, expected %0d %0d %0d", index,
                           w1[23:0], w2[11:8], w2[7:0], evict_timing[index], evict_count[index], evict_age[index]));
        evict_pending[index] = 1'b0;
        evictions_reported = evictions_reported + 1;
    endtask

    // Core reset window as seen from the host side

    integer core_resets = 0;

    always @(negedge core_rst_n) begin
        core_resets = core_resets + 1;
        window_pending = 1'b1;
        tx_reset_pending = 1'b1;
        tx_reset_held = host_tx_tvalid;
        tx_reset_word = host_tx_tdata;
        tx_need_abort = 1'b0;
        core_reset_effects();
        #0.5;
        if (chan_ready !== 1'b0 || dm_valid !== 1'b0)
            fail("chan_ready or dm_valid still high just after core_rst_n fell");
    end

    always @(posedge core_rst_n) core_release_time = $realtime;

    always @(posedge host_clk) begin : sweep_window
        if (window_pending) begin
            window_open = 1'b1;
            window_pending = 1'b0;
        end
        if (window_open) begin
            if (core_rst_n && host_rx_tready === 1'b1 && cycles_since(core_release_time) >= SWEEP_CYCLES) begin
                window_open = 1'b0;
            end else if (host_rx_tready !== 1'b0) begin
                fail($sformatf("host_rx_tready high %0d core cycles after the core reset ended, before the sweep",
                               core_rst_n ? cycles_since(core_release_time) : 0));
            end else if (core_rst_n && cycles_since(core_release_time) > REOPEN_CYCLES) begin
                fail("host_rx_tready still low 2000 core cycles after the core reset ended");
                window_open = 1'b0;
            end
        end
    end

    // chan_ready must rise in the first core cycle after the synchronized release.
    integer release_edges = 99;
    integer first_cycle_transfers = 0;

    always @(posedge core_clk) begin : release_check
        if (!core_rst_n) begin
            release_edges = 0;
        end else if (release_edges < 99) begin
            release_edges = release_edges + 1;
            if ((release_edges == 2 || release_edges == 3) && chan_ready !== 1'b0)
                fail($sformatf("chan_ready high at core edge %0d after the release", release_edges));
            if (release_edges == 4) begin
                if (chan_ready !== 1'b1)
                    fail("chan_ready not high after the third core edge following the release");
                if (chan_valid && chan_ready)
                    first_cycle_transfers = first_cycle_transfers + 1;
            end
        end
    end

    // Host reset release: tready within 8 host cycles of the synchronized release.
    integer host_release_edges = 99;
    reg     host_first_transfer = 1'b0;

    always @(posedge host_clk) begin : host_release_check
        if (!host_rst_n) begin
            host_release_edges = 0;
            host_first_transfer = 1'b0;
        end else if (!core_rst_n || window_open || window_pending) begin
            host_release_edges = 99;
        end else if (host_release_edges < 99) begin
            host_release_edges = host_release_edges + 1;
            if (host_release_edges <= 2 && host_rx_tready === 1'b1)
                fail("host_rx_tready high before the host reset release was synchronized");
            if (host_rx_tready === 1'b1 && !host_first_transfer) begin
                host_first_transfer = 1'b1;
                if (host_rx_tvalid !== 1'b1)
                    fail("the bench had no word on offer at the first host_rx cycle after release");
                host_release_edges = 99;
            end else if (host_release_edges == 11) begin
                fail("host_rx_tready not high within 8 host cycles of the synchronized release");
                host_release_edges = 99;
            end
        end
    end

    always @(negedge host_rst_n) begin
        #0.5;
        if (host_rx_tready !== 1'b0 || host_tx_tvalid !== 1'b0)
            fail("host_rx_tready or host_tx_tvalid still high just after host_rst_n fell");
    end

    // Unknown outputs
    // Only a four-state simulator can fail these: no control output may be X
    // or Z once the first resets have been applied, and no word on offer.
    reg outputs_known = 1'b0;

    always @(posedge core_clk) begin : core_known
        if (outputs_known && (core_rst_n !== 1'b0)
                && ($isunknown({chan_ready, dm_valid}) || (dm_valid === 1'b1 && $isunknown(dm_data))))
            fail($sformatf("unknown core output: chan_ready %b dm_valid %b dm_data %h", chan_ready, dm_valid, dm_data));
    end

    always @(posedge host_clk) begin : host_known
        if (outputs_known && $isunknown({host_rx_tready, host_tx_tvalid})
                || (outputs_known && host_tx_tvalid === 1'b1 && $isunknown({host_tx_tdata, host_tx_tlast})))
            fail($sformatf("unknown host output: rx_tready %b tx_tvalid %b tx_tdata %h tx_tlast %b",
                           host_rx_tready, host_tx_tvalid, host_tx_tdata, host_tx_tlast));
    end

    // Host link, receive side
    // The word goes out at a falling edge and is taken at a rising one.
    integer rx_sequence = 0;

    task automatic send_word(input [31:0] word, input last);
        reg taken;
        integer number;
        @(negedge host_clk);
        rx_sequence = rx_sequence + 1;
        number = rx_sequence;
        host_rx_tdata = word;
        host_rx_tlast = last;
        host_rx_tvalid = 1'b1;
        do begin
            @(posedge host_clk);
            taken = host_rx_tready === 1'b1 && host_rst_n;
        end while (!taken);
        fork
            begin
                @(negedge host_clk);
                if (rx_sequence == number)
                    host_rx_tvalid = 1'b0;
            end
        join_none
    endtask

    task automatic send_thresholds(input [31:0] w1, input [31:0] w2);
        send_word(32'h0100_0002, 1'b0);
        send_word(w1, 1'b0);
        send_word(w2, 1'b1);
    endtask

    task automatic send_control(input enable, input request);
        send_word(32'h0200_0001, 1'b0);
        send_word({30'd0, request, enable}, 1'b1);
    endtask

    // A table of 64 taps; bad_at puts a tap of -16 there, stop_at ends the
    // packet early (with tlast when early_last is set, else cut).
    task automatic send_table(input [7:0] kind, input integer from, input integer bad_at, input integer stop_at,
                              input early_last);
        integer i;
        send_word({kind, 8'h00, 16'd64}, 1'b0);
        for (i = 0; i < 64 && i < stop_at; i = i + 1)
            send_word(i == bad_at ? 32'h0000_0210 : tables[from + i], i == 63 || (i == stop_at - 1 && early_last));
    endtask

    task automatic send_pilots(input [63:0] mask, input [63:0] sign);
        send_word(32'h0500_0004, 1'b0);
        send_word(mask[31:0], 1'b0);
        send_word(mask[63:32], 1'b0);
        send_word(sign[31:0], 1'b0);
        send_word(sign[63:32], 1'b1);
    endtask

    task automatic send_map(input integer m);
        send_pilots({tables[129 + 4 * m], tables[128 + 4 * m]}, {tables[131 + 4 * m], tables[130 + 4 * m]});
    endtask

    task automatic enable_search(input enable);
        send_control(enable, 1'b0);
        search_on = enable;
        search_on_time = $realtime;
    endtask

    task automatic configure(input integer map);
        send_thresholds(thresholds1, thresholds2);
        send_table(8'h03, 0, -1, 64, 1'b0);
        send_table(8'h04, 64, -1, 64, 1'b0);
        send_map(map);
        enable_search(1'b1);
    endtask

    // Status report: ask, wait, and compare with what the bench expects.
    task automatic get_status;
        integer seen;
        integer waited;
        seen = status_seen;
        send_control(search_on, 1'b1);
        waited = 0;
        while (status_seen == seen && waited < 3000) begin
            @(posedge host_clk);
            waited = waited + 1;
        end
        if (status_seen == seen)
            fail("no status report");
    endtask

    // drained < 0 leaves that bit unchecked
    task automatic check_status(input enable, input integer drained, input [2:0] valid, input integer rejected,
                                input integer dropped_reports);
        get_status();
        if (status[1][31] != enable || (drained >= 0 && status[1][30] != drained) || status[1][29:27] != valid
                || status[1][15:0] != rejected || status[2][31:16] != dropped_reports
                || status[2][15:0] != error_symbols || status[3][31:16] != 0
                || status[3][15:0] != expect_evictions)
            fail($sformatf("status %08h %08h %08h, expected enable %0d drained %0d valid %03b rejected %0d, dropped reports %0d, dropped symbols %0d, no rejected search, evictions %0d",
                           status[1], status[2], status[3], enable, drained, valid, rejected,
                           dropped_reports, error_symbols, expect_evictions));
    endtask

    task automatic wait_position(input integer s, input integer p);
        wait (feed_position[s] >= p);
    endtask

    task automatic wait_drained;
        integer tries;
        tries = 0;
        get_status();
        while (!status[1][30] && tries < 40) begin
            repeat (500) @(posedge core_clk);
            get_status();
            tries = tries + 1;
        end
        if (!status[1][30])
            fail("block never drained");
    endtask

    // Resets applied away from both clock edges
    task automatic pulse_core_reset(input real length_ns);
        @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
    endtask

    // Scenarios

    // Latency from a data symbol's last sample to its first word, worst of the symbols with
    // and without contention (-1 when there is none), checked against the bound without
    // contention.
    task automatic symbol_latencies(output integer worst_latency, output integer worst_contended);
        integer b;
        integer n;
        integer j;
        integer latency;
        worst_latency = -1;
        worst_contended = -1;
        for (b = 0; b < burst_count; b = b + 1) begin
            if (!burst_reported[b])
                continue;
            for (j = 0; j < field(b, F_SYMBOLS); j = j + 1) begin
                n = field(b, F_DATA) + j;
                if (!symbol_measured[n])
                    continue;
                latency = $rtoi((symbol_first_time[n] - accept_time[field(b, F_STREAM) * MAX_SAMPLES
                                  + burst_timing[b] + 213 + 75 * j]) / core_period + 0.5);
                if (symbol_uncontended[n]) begin
                    worst_latency = max(worst_latency, latency);
                    if (latency > LATENCY_BOUND)
                        fail($sformatf("burst %0d symbol %0d: first word %0d cycles after the symbol's last sample, over %0d",
                                       b, j, latency, LATENCY_BOUND));
                end else begin
                    worst_contended = max(worst_contended, latency);
                end
            end
        end
    endtask

    task automatic run_workload;
        integer b;
        integer worst_acquisition;
        integer worst_search;
        integer worst_latency;
        integer worst_contended;
        configure(0);
        check_status(1'b1, 1'b1, 3'b111, 0, 0);
        finish_run();
        worst_acquisition = -1;
        worst_search = -1;
        for (b = 0; b < burst_count; b = b + 1) begin
            if (!burst_reported[b])
                continue;
            if (field(b, F_FLAGS) & SLOT16)
                worst_acquisition = max(worst_acquisition, acquisition_cycles(b, 138));
            if (field(b, F_FLAGS) & LONE)
                worst_search = max(worst_search, acquisition_cycles(b, 138 - field(b, F_BACKOFF)));
        end
        symbol_latencies(worst_latency, worst_contended);
        if (worst_acquisition < 0 || worst_search < 0 || worst_latency < 0 || worst_contended < 0)
            fail("a workload figure has no measurement");
        $display("FIGURE acq_cycles %0d", worst_acquisition);
        $display("FIGURE search_cycles %0d", worst_search);
        $display("FIGURE latency_cycles %0d", worst_latency);
        $display("FIGURE contended_latency_cycles %0d", worst_contended);
    endtask

    function automatic integer max(input integer a, input integer b);
        max = a > b ? a : b;
    endfunction

    function automatic integer acquisition_cycles(input integer b, input integer offset);
        acquisition_cycles = $rtoi((burst_report_time[b] - accept_time[field(b, F_STREAM) * MAX_SAMPLES
                                    + burst_timing[b] + offset]) / core_period + 0.5);
    endfunction

    // Core reset in a strong burst, after a cut rx packet and in a report.
    task automatic run_core_reset;
        integer i;
        integer stream;
        configure(0);
        stream = params[6];

        // DR-1: stream's history holds the strong burst's first half, lined up
        // with the samples that follow the reset (index 127 was the last written).
        wait_position(stream, params[7]);
        #(core_period * 0.4);
        core_rst_n = 1'b0;
        #(core_period * 30);
        core_rst_n = 1'b1;
        configure(0);
        check_status(1'b1, 1'b1, 3'b111, 0, 0);

        // DR-3: core reset while a status report is half sent
        wait_position(0, params[8]);
        tx_hold_status = 1'b1;
        aborts = 0;
        send_control(1'b1, 1'b1);
        wait (tx_holding);
        repeat (5) @(posedge host_clk);
        if (host_tx_tvalid !== 1'b1)
            fail("second word of the status report not on offer");
        #3;
        core_rst_n = 1'b0;
        #(core_period * 25);
        core_rst_n = 1'b1;
        repeat (10) @(posedge host_clk);
        if (host_tx_tvalid !== 1'b1)
            fail("host_tx_tvalid withdrawn by the core reset");
        tx_holding = 1'b0;
        repeat (20) @(posedge host_clk);
        if (aborts != 1)
            fail($sformatf("%0d abort words after the cut report, expected 1", aborts));
        configure(0);

        // DR-3: seed packet cut by the core reset where a nested packet starts
        wait_position(0, params[9]);
        // Two entries and two filler words go before the cut. What follows is a
        // whole seed packet of its own, which validates every slot of stream 9
        // if the block parses the rest of the cut packet.
        send_word({8'h06, 8'h00, 16'd57}, 1'b0);
        for (i = 0; i < 8; i = i + 1)
            send_word(i % 3 == 0 && i < 6 ? 32'h0000_0011 + i : 32'h0, 1'b0);
        @(posedge host_clk);
        pulse_core_reset(core_period * 20);
        send_word(32'h0600_0030, 1'b0);
        for (i = 0; i < 16; i = i + 1) begin
`ifdef MUSKIE_SLOTS_32
            send_word(32'h120 + i, 1'b0);
            send_word({1'b1, 3'd0, i[4:0], 23'd0}, 1'b0);
`else
            send_word(32'h90 + i, 1'b0);
            send_word({1'b1, 4'd9, i[3:0], 23'd0}, 1'b0);
`endif
            send_word(32'h0, i == 15);
        end
        configure(0);
        get_status();
        if (status[1][31:27] != 5'b11111 || status[1][15:0] > 1)
            fail($sformatf("status %08h after the cut packet: expected enabled, tables valid, at most one rejected packet",
                           status[1]));
        expect_rejected = status[1][15:0];
        finish_run();
        if (first_cycle_transfers < 3)
            fail($sformatf("chan transfer in the first cycle after release for %0d of 3 core resets",
                           first_cycle_transfers));
    endtask

    task automatic run_host_reset;
        integer dm_before;
        configure(0);

        // long host reset over one acquisition, while symbols keep leaving
        wait_position(0, params[6]);
        #7.3;
        host_rst_n = 1'b0;
        dm_before = dm_words;
        wait_position(0, params[7]);
        if (dm_words == dm_before)
            fail("no dm word left the block during the host reset");
        #4.1;
        host_rst_n = 1'b1;
        expect_dropped_reports = 1;
        check_status(1'b1, -1, 3'b111, 0, expect_dropped_reports);

        // DR-5: reference packet cut by the host reset leaves its table invalid
        wait_position(0, params[8]);
        enable_search(1'b0);
        wait_drained();
        send_table(8'h03, 0, -1, 20, 1'b0);
        @(posedge host_clk);
        #5.5;
        host_rst_n = 1'b0;
        #400;
        host_rst_n = 1'b1;
        send_control(1'b1, 1'b0);
        get_status();
        if (status[1][31] != 0 || status[1][29:27] != 3'b011 || status[1][15:0] < 1 || status[1][15:0] > 2)
            fail($sformatf("status %08h after the cut reference packet: expected disabled, reference 1 invalid, 1 or 2 rejected",
                           status[1]));
        expect_rejected = status[1][15:0];
        send_table(8'h03, 0, -1, 64, 1'b0);
        enable_search(1'b1);
        check_status(1'b1, 1'b1, 3'b111, expect_rejected, expect_dropped_reports);

        // DR-5: control packet cut by the host reset after its header, which the core has
        // taken. The marker falls in the place of its one word, and the packet must be
        // rejected with searching left on.
        send_word(32'h0200_0001, 1'b0);
        repeat (10) @(posedge host_clk);
        #5.5;
        host_rst_n = 1'b0;
        #60;
        host_rst_n = 1'b1;
        expect_rejected = expect_rejected + 1;
        check_status(1'b1, 1'b1, 3'b111, expect_rejected, expect_dropped_reports);

        // A search waiting for its second sync symbol keeps the block from being
        // drained. We ask many times because the search queue is a rotating ring, and
        // a fault may show in one cycle of its sixteen.
        wait_position(9, params[9]);
        while (feed_position[9] < params[10])
            check_status(1'b1, 1'b0, 3'b111, expect_rejected, expect_dropped_reports);
        finish_run();
    endtask

    // Status requests and rejected packets both ways while the core is reset
    // at random phase to host_clk.
    integer race_unknown = 0;
    integer race_snapshot = 0;
    reg     race_stop = 1'b0;

    reg     race_done = 1'b0;

    task automatic race_traffic;
        integer generation;
        integer n;
        integer seen;
        integer waited;
        while (!race_stop) begin
            for (n = 0; n < 1 + $urandom % 3; n = n + 1) begin
                send_word(32'h0700_0000, 1'b1);
                if (!window_open && !window_pending)
                    race_unknown = race_unknown + 1;
            end
            seen = status_seen;
            send_control(1'b0, 1'b1);
            race_snapshot = race_unknown;
            generation = core_resets;
            waited = 0;
            while (status_seen == seen && waited < 400 && !window_open) begin
                @(posedge host_clk);
                waited = waited + 1;
            end
            if (status_seen != seen && generation == core_resets
                    && (status[1][15:0] < race_snapshot || status[1][15:0] > race_snapshot + 1))
                fail($sformatf("status reports %0d rejected packets, %0d sent since the reset",
                               status[1][15:0], race_snapshot));
        end
        race_done = 1'b1;
    endtask

    // A core reset of 8 cycles while the host holds host_tx_tready low with a word of a status
    // report on offer, after taking the report's first_taken words. While the link is down the
    // host takes reset_taken more words; then it holds until the link has reopened and the next
    // status report waits in the tx FIFO. A word on offer stays until taken, a cut report ends
    // with the abort word however long the host holds, and the next report comes as a packet of
    // its own (Interface specification, Resets, Core reset alone; Reports).
    task automatic hold_across_reset(input integer first_taken, input integer reset_taken, input integer abort_words);
        integer seen;
        integer aborts_before;
        integer waited;
        seen = status_seen;
        aborts_before = aborts;
        tx_allow = first_taken;
        tx_holding = 1'b1;
        send_control(1'b0, 1'b1);
        waited = 0;
        while ((tx_allow != 0 || host_tx_tvalid !== 1'b1) && waited < 400) begin
            @(posedge host_clk);
            waited = waited + 1;
        end
        repeat (3) @(posedge host_clk);
        if (tx_allow != 0 || host_tx_tvalid !== 1'b1 || report_words != first_taken)
            fail($sformatf("hold %0d/%0d: word %0d of the status report not on offer", first_taken, reset_taken, first_taken));
        pulse_core_reset(core_period * 8);
        repeat (6) @(posedge host_clk);
        tx_allow = reset_taken;
        waited = 0;
        while (host_rx_tready !== 1'b1 && waited < 1000) begin
            @(posedge host_clk);
            waited = waited + 1;
        end
        if (tx_allow != 0 || host_rx_tready !== 1'b1)
            fail($sformatf("hold %0d/%0d: the link did not reopen, or the words in the reset were not taken",
                           first_taken, reset_taken));
        send_control(1'b0, 1'b1);
        repeat (40) @(posedge host_clk);
        if (host_tx_tvalid !== 1'b1)
            fail($sformatf("hold %0d/%0d: no word on offer while the host holds", first_taken, reset_taken));
        tx_holding = 1'b0;
        // A report whose last word was on offer at the reset is whole, and the new one follows.
        repeat (200) @(posedge host_clk);
        if (status_seen != seen + 2 - abort_words || aborts != aborts_before + abort_words)
            fail($sformatf("hold %0d/%0d: %0d status reports and %0d closing abort words after the hold, expected %0d and %0d",
                           first_taken, reset_taken, status_seen - seen, aborts - aborts_before, 2 - abort_words,
                           abort_words));
    endtask

    task automatic run_reset_race;
        integer i;
        real length;
        tx_mode = 1;
        fork
            race_traffic();
        join_none
        for (i = 0; i < params[6]; i = i + 1) begin
            repeat (1500 + $urandom % 1500) @(posedge core_clk);
            #(($urandom % 20000) / 1000.0);
            length = i % 2 == 0 ? core_period : core_period * (2 + $urandom % 30);
            core_rst_n = 1'b0;
            race_unknown = 0;
            #(length);
            core_rst_n = 1'b1;
            wait (!window_open && !window_pending);
        end
        repeat (2000) @(posedge core_clk);
        race_stop = 1'b1;
        repeat (1000) @(posedge core_clk);
        tx_mode = 0;
        if (status_seen < params[6])
            fail($sformatf("only %0d status reports came back", status_seen));
        wait (race_done);
        repeat (50) @(posedge host_clk);
        // the header, word 1, word 2, the first of two abort words, and the last word on offer
        hold_across_reset(0, 0, 1);
        hold_across_reset(1, 0, 1);
        hold_across_reset(2, 0, 1);
        hold_across_reset(2, 1, 1);
        hold_across_reset(3, 0, 0);
        marker_across_host_reset();
    endtask

    // A host reset of 60 ns while the core's rx register holds the header of a control packet
    // that the decoder cannot take yet, because it is checking the pilot map sent just before.
    // The packet is cut: the decoder must reject it, and the status request sent after the
    // link reopens must be answered (Interface specification, Resets, Host reset alone).
    task automatic marker_across_host_reset;
        integer seen;
        integer rejected;
        get_status();
        repeat (200) @(posedge host_clk);
        rejected = status[1][15:0];
        seen = status_seen;
        send_map(0);
        send_word(32'h0200_0001, 1'b0);
        repeat (3) @(posedge host_clk);
        #5.5;
        host_rst_n = 1'b0;
        #60;
        host_rst_n = 1'b1;
        send_control(1'b0, 1'b1);
        repeat (200) @(posedge host_clk);
        if (status_seen != seen + 1 || status[1][15:0] != rejected + 1)
            fail($sformatf("%0d status reports after the control header cut by the host reset, %0d rejected packets counted; expected 1 and %0d",
                           status_seen - seen, status[1][15:0], rejected + 1));
    endtask

    task automatic run_stall;
        drops_allowed = 1'b1;
        configure(0);
        wait_position(0, params[6]);
        dm_mode = 2;
        repeat (params[7]) @(posedge core_clk);
        dm_mode = 0;
        finish_run();
    endtask

    // Error words of streams whose drop records wait behind a full output queue while other
    // streams open records of their own
    task automatic run_queue_full;
        integer b;
        drops_allowed = 1'b1;
        dm_mode = 2;
        configure(1);
        wait_position(0, params[6]);
        dm_mode = 0;
        finish_run();
        for (b = 0; b < burst_count; b = b + 1)
            if (params[7][field(b, F_STREAM)] && burst_lost[b] != field(b, F_SYMBOLS))
                fail($sformatf("burst %0d (stream %0d): %0d of %0d symbols reported lost, the queue was not full",
                               b, field(b, F_STREAM), burst_lost[b], field(b, F_SYMBOLS)));
    endtask

    task automatic run_backpressure;
        configure(0);
        dm_mode = 1;
        finish_run();
        dm_mode = 0;
    endtask

    task automatic run_tables;
        integer index;
        integer shift;
        integer worst_latency;
        integer worst_contended;
        reg [63:0] map_a;

        // Map B with a sign at DC, where no pilot lies. The sign is ignored, and the map
        // that follows is judged on its own words alone.
        send_pilots({tables[133], tables[132]}, {tables[135] | 32'h1, tables[134]});
        configure(0);
        check_status(1'b1, 1'b1, 3'b111, 0, 0);

        // DR-5: table packets while searching are rejected
        send_table(8'h04, 200, -1, 64, 1'b0);
        send_map(1);
        send_table(8'h03, 136, -1, 64, 1'b0);
        send_word(32'h0600_0003, 1'b0);
        send_word(32'h0000_0035, 1'b0);
        send_word(32'hffff_ffff, 1'b0);
        send_word(32'h0, 1'b1);
        expect_rejected = 4;
        check_status(1'b1, 1'b1, 3'b111, expect_rejected, 0);
        wait_position(3, params[6]);
        send_table(8'h03, 136, -1, 64, 1'b0);
        expect_rejected = 5;

        // not drained: searching off but burst 0 still has symbols to come
        wait_position(3, params[7]);
        enable_search(1'b0);
        send_map(1);
        expect_rejected = 6;
        check_status(1'b0, 1'b0, 3'b111, expect_rejected, 0);
        wait_drained();

        // malformed packets
        send_word(32'h0700_0000, 1'b1);
        send_word(32'h0100_0002, 1'b0);
        send_word(32'hff00_0000, 1'b1);
        send_word(32'h0100_0002, 1'b0);
        send_word(32'hff00_0000, 1'b0);
        send_word(32'h0000_0001, 1'b0);
        send_word(32'h0000_0000, 1'b1);
        send_word(32'h0100_0003, 1'b0);
        send_word(32'hff00_0000, 1'b0);
        send_word(32'h0000_0001, 1'b0);
        send_word(32'h0000_0000, 1'b1);
        expect_rejected = 10;
        check_status(1'b0, 1'b1, 3'b111, expect_rejected, 0);
        map_a = {tables[129], tables[128]};
        send_pilots((map_a & ~64'h200) | 64'h400, 64'h0);
        send_pilots(64'h2_0000_0000, 64'h0);
        send_pilots(map_a | 64'h1_0000_0000, 64'h0);
        send_pilots(map_a | 64'h40, 64'h0);
        send_table(8'h03, 0, 10, 64, 1'b0);
        send_table(8'h04, 64, -1, 40, 1'b1);
        send_control(1'b1, 1'b0);
        expect_rejected = 17;
        check_status(1'b0, 1'b1, 3'b000, expect_rejected, 0);

        // whole tables again, map B, and a seed for the second burst's entry
        send_table(8'h03, 0, -1, 64, 1'b0);
        send_table(8'h04, 64, -1, 64, 1'b0);
        send_map(1);
`ifdef MUSKIE_SLOTS_32
        index = field(1, F_STREAM) * 32 + ((field(1, F_START) >> slot_shift) & 31);
`else
        index = field(1, F_STREAM) * 16 + ((field(1, F_START) >> slot_shift) & 15);
`endif
        send_word(32'h0600_0003, 1'b0);
        send_word(index, 1'b0);
`ifdef MUSKIE_SLOTS_32
        send_word({1'b1, 3'd0, index[4:0], 23'd500}, 1'b0);
`else
        send_word({1'b1, index[7:4], index[3:0], 23'd500}, 1'b0);
`endif
        send_word(32'h0000_0007, 1'b1);
        map_valid[index] = 1'b1;
        map_timing[index] = 1000;
        map_count[index] = 7;
        map_age[index] = 0;
        enable_search(1'b1);
        check_status(1'b1, 1'b1, 3'b111, expect_rejected, 0);

        // burst 2 at its own back-off; its symbols have the engine to themselves
        wait_position(0, params[9]);
        shift = field(2, F_BACKOFF);
        send_thresholds({thresholds1[31:6], shift[1:0], thresholds1[3:0]}, thresholds2);
        finish_run();
        symbol_latencies(worst_latency, worst_contended);
        if (worst_latency < 0)
            fail("no symbol of the tables run was measured without contention");
        $display("tables: worst latency without contention %0d cycles", worst_latency);
    endtask

    task automatic run_fractional;
        integer phase;
        configure(0);
        for (phase = 1; phase < 4; phase = phase + 1) begin
            wait_position(0, params[5 + phase]);
            send_thresholds({thresholds1[31:6], phase[1:0], thresholds1[3:0]}, thresholds2);
        end
        finish_run();
    endtask

    // One seed packet of the first entries of seeds.hex, and the map model to match
    task automatic seed_map(input integer entries);
        integer i;
        integer words;
        words = 3 * entries;
        send_word({16'h0600, words[15:0]}, 1'b0);
        for (i = 0; i < words; i = i + 1)
            send_word(seeds[i], i == words - 1);
        for (i = 0; i < entries; i = i + 1) begin
            map_valid[seeds[3 * i] % ENTRIES] = seeds[3 * i + 1][31];
            map_timing[seeds[3 * i] % ENTRIES] = seeds[3 * i + 1][22:0] * 2 + seeds[3 * i + 2][31];
            map_age[seeds[3 * i] % ENTRIES] = seeds[3 * i + 2][11:4];
            map_count[seeds[3 * i] % ENTRIES] = seeds[3 * i + 2][3:0];
        end
    endtask

    task automatic run_slotmap;
        integer i;
        integer frame;
        send_thresholds(thresholds1, thresholds2);
        send_table(8'h03, 0, -1, 64, 1'b0);
        send_table(8'h04, 64, -1, 64, 1'b0);
        send_map(0);
`ifdef MUSKIE_SLOTS_32
        seed_map(ENTRIES);
`else
        send_word(32'h0600_0300, 1'b0);
        for (i = 0; i < 768; i = i + 1)
            send_word(seeds[i], i == 767);
        for (i = 0; i < 256; i = i + 1) begin
            map_valid[seeds[3 * i][7:0]] = seeds[3 * i + 1][31];
            map_timing[seeds[3 * i][7:0]] = seeds[3 * i + 1][22:0] * 2 + seeds[3 * i + 2][31];
            map_age[seeds[3 * i][7:0]] = seeds[3 * i + 2][11:4];
            map_count[seeds[3 * i][7:0]] = seeds[3 * i + 2][3:0];
        end
`endif
        enable_search(1'b1);
        for (frame = 1; frame <= 3; frame = frame + 1) begin
`ifdef MUSKIE_SLOTS_32
            wait_position(0, frame * (SLOTS << slot_shift));
`else
            wait_position(0, frame * (16 << slot_shift));
`endif
            repeat (6000) @(posedge core_clk);
            check_status(1'b1, -1, 3'b111, 0, evictions_missing());
        end
        finish_run();
    endtask

    // Searching at the thresholds that the core reset left, with no thresholds packet. The case
    // holds those values as its own thresholds, which the bench needs for its expectations.
    task automatic run_threshold_defaults;
        if (thresholds1 != 32'hc014_1428 || thresholds2 != 32'h005a_04a4)
            fail($sformatf("case thresholds %08h %08h are not the values after a core reset",
                           thresholds1, thresholds2));
        send_table(8'h03, 0, -1, 64, 1'b0);
        send_table(8'h04, 64, -1, 64, 1'b0);
        send_map(0);
        enable_search(1'b1);
        check_status(1'b1, -1, 3'b111, 0, 0);

        // a timing ratio of 16 is rejected
        wait_position(0, params[6]);
        if (!burst_reported[0])
            fail("burst 0 not acquired at the thresholds of the core reset");
        send_thresholds({thresholds1[31:24], 8'd16, thresholds1[15:0]}, thresholds2);
        expect_rejected = 1;
        check_status(1'b1, -1, 3'b111, expect_rejected, 0);

        // Three words with good fields are rejected for their length alone. The malformed packets of
        // the tables run carry a ratio of 0 and now fail the floor as well.
        send_word(32'h0100_0003, 1'b0);
        send_word(thresholds1, 1'b0);
        send_word(thresholds2, 1'b0);
        send_word(params[7], 1'b1);
        expect_rejected = 2;
        check_status(1'b1, -1, 3'b111, expect_rejected, 0);

        // The good packet sets the slot shift and the data symbols of burst 1.
        send_thresholds(thresholds1, params[7]);
        slot_shift = params[7][7:4];
        max_age = params[7][15:8];
        check_status(1'b1, -1, 3'b111, expect_rejected, 0);
        finish_run();
    endtask

    // Frame ends among the acquisitions of two groups of sixteen bursts in one slot, the first
    // ageing the seeded entries, the second evicting every valid entry at max_age 0. The host
    // reads at full rate, so every acquired and evicted report must come out.
    task automatic run_ageing_pass;
        integer group;
        integer b;
        integer ahead;
        integer behind;
        real    frame_end [0:1];
        frame_end_crossing = 1'b1;
        send_thresholds(thresholds1, thresholds2);
        send_table(8'h03, 0, -1, 64, 1'b0);
        send_table(8'h04, 64, -1, 64, 1'b0);
        send_map(0);
        seed_map(params[7]);
        enable_search(1'b1);
        check_status(1'b1, -1, 3'b111, 0, 0);

        // first pass, nothing evicted
        wait_position(0, params[8]);
        @(negedge core_clk);
        frame_end[0] = frame_end_time;
        wait_position(0, params[6]);
        check_status(1'b1, -1, 3'b111, 0, 0);

        // second pass evicts every valid entry
        send_thresholds(thresholds1, {thresholds2[31:16], 8'd0, thresholds2[7:0]});
        max_age = 0;
        wait_position(0, params[9]);
        @(negedge core_clk);
        frame_end[1] = frame_end_time;
        finish_run();
        if (status[2][31:16] != 0 || evictions_missing() != 0)
            fail($sformatf("%0d reports dropped, %0d evictions missing, none expected with the host at full rate",
                           status[2][31:16], evictions_missing()));
        if (evictions_reported != params[7])
            fail($sformatf("%0d evictions reported in the second pass, %0d entries were valid",
                           evictions_reported, params[7]));

        // the case must split each group at its frame end
        for (group = 0; group < 2; group = group + 1) begin
            ahead = 0;
            behind = 0;
            for (b = group * STREAMS; b < (group + 1) * STREAMS; b = b + 1)
                if (burst_reported[b] && burst_report_time[b] < frame_end[group])
                    ahead = ahead + 1;
                else if (burst_reported[b])
                    behind = behind + 1;
            $display("frame end %0d: %0d acquisitions reported before it, %0d after", group + 1, ahead, behind);
            if (ahead == 0 || behind == 0)
                fail($sformatf("case places frame end %0d outside its group's acquisitions", group + 1));
        end
        $display("%0d acquisitions across a frame end met the tracker before the pass, %0d after",
                 pass_early, pass_late);
    endtask

    // End of a run: all samples fed, everything expected has come out.
    task automatic finish_run;
        integer b;
        integer waited;
        wait (feed_done);
        waited = 0;
        while (!all_done() && waited < 15000) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        repeat (500) @(posedge core_clk);
        for (b = 0; b < burst_count; b = b + 1) begin
            if (burst_state[b] == ACTIVE)
                fail($sformatf("burst %0d (stream %0d, position %0d): symbol %0d never came",
                               b, field(b, F_STREAM), field(b, F_START), burst_symbol[b]));
            if ((burst_state[b] == ACTIVE || burst_state[b] == DONE) && !burst_reported[b]
                    && !(field(b, F_FLAGS) & HOSTCUT))
                fail($sformatf("burst %0d (stream %0d, position %0d) never reported",
                               b, field(b, F_STREAM), field(b, F_START)));
        end
        check_status(search_on, 1'b1, 3'b111, expect_rejected, expect_dropped_reports + evictions_missing());
    endtask

    function automatic reg all_done;
        integer b;
        all_done = 1'b1;
        for (b = 0; b < burst_count; b = b + 1)
            if (burst_state[b] == ACTIVE || burst_state[b] == WAITING)
                all_done = 1'b0;
    endfunction

    // Watchdog
    initial begin
        #1;
        wait (sample_count > 0);
        #((sample_count * 184.0 + 80000.0) * core_period);
        $display("ERROR %0t %s: watchdog", $realtime, test);
        $display("BENCH FAIL");
        $finish;
    end

    // Main
    initial begin : main
        integer s;
        integer b;
        $timeformat(-9, 1, " ns", 12);
        if (!$value$plusargs("test=%s", test))
            test = "workload";
`ifdef MUSKIE_SLOTS_32
        folder = {"tests/cases/slots32/", test, "/"};
`else
        folder = {"tests/cases/", test, "/"};
        // release 3.1's case, in a folder apart from the locked runs' cases
        if (test == "threshold_defaults")
            folder = "tests/cases/release31_threshold_defaults/";
`endif
        for (s = 0; s < 16; s = s + 1)
            params[s] = 32'd0;
        $readmemh({folder, "params.hex"}, params);
        sample_count = params[2];
        burst_count = params[3];
        if (sample_count == 0 || sample_count > MAX_SAMPLES || burst_count > MAX_BURSTS) begin
            $display("ERROR no usable case in %s", folder);
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh({folder, "samples.hex"}, samples, 0, STREAMS * sample_count - 1);
        if (burst_count > 0)
            $readmemh({folder, "bursts.hex"}, bursts, 0, 16 * burst_count - 1);
        if (params[5] > 0) begin
            $readmemh({folder, "symbols.hex"}, symbols, 0, params[5] - 1);
            $readmemh({folder, "words.hex"}, expected_words, 0, 64 * params[5] - 1);
        end
        $readmemh({folder, "tables.hex"}, tables);
        if (test == "slotmap")
            $readmemh({folder, "seeds.hex"}, seeds);
        if (test == "ageing_pass")
            $readmemh({folder, "seeds.hex"}, seeds, 0, 3 * params[7] - 1);
        thresholds1 = params[0];
        thresholds2 = params[1];
        slot_shift = thresholds2[7:4];
        max_age = thresholds2[15:8];
        build_maps();
        for (s = 0; s < STREAMS; s = s + 1) begin
            feed_position[s] = 0;
            base_set[s] = 1'b0;
        end
        for (b = 0; b < MAX_BURSTS; b = b + 1) begin
            burst_state[b] = WAITING;
            burst_reported[b] = 1'b0;
            burst_symbol[b] = 0;
            burst_word[b] = 0;
            burst_lost[b] = 0;
        end
        for (b = 0; b < MAX_SYMBOLS; b = b + 1) begin
            symbol_measured[b] = 1'b0;
            symbol_uncontended[b] = 1'b0;
        end
        clear_map();

        // Resets fall at 1 ns, so that asynchronous resets see an edge in four-state simulation.
        #1;
        core_rst_n = 1'b0;
        host_rst_n = 1'b0;
        #49;
        host_rst_n = 1'b1;
        outputs_known = 1'b1;
        #40;
        core_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        feed_start = core_cycle + 2;
        feeding = 1'b1;

        case (test)
            "workload": run_workload();
            "core_reset": run_core_reset();
            "host_reset": run_host_reset();
            "reset_race": run_reset_race();
            "stall": run_stall();
            "backpressure": run_backpressure();
            "queue_full": run_queue_full();
            "tables": run_tables();
            "fractional": run_fractional();
            "slotmap": run_slotmap();
            "threshold_defaults": run_threshold_defaults();
            "ageing_pass": run_ageing_pass();
            default: fail({"unknown test ", test});
        endcase

        $display("%0d dm words, %0d status reports, %0d evictions reported, %0d symbols reported lost, %0d core cycles",
                 dm_words, status_seen, evictions_reported, error_symbols, core_cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
