`timescale 1ns/1ps
// job_scheduler with behavioural streams, search, FFT engine and output queue, checked
// against the scheduling rules: job fields, history deadlines, earliest deadline first,
// admission, drop records and their error words, stream release and drained. The model
// queue takes an error word in any cycle without an equalizer word, as the output queue
// does, and fails one that falls between two words of a symbol.
module control_scheduler_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg scan_en = 1'b0;

    always #4.3475 clk = ~clk;

    integer seed = 3;
    integer sample_period = 184;
    integer stall_percent = 0;

    reg  [383:0] stream_count = 384'd0;
    reg          acq_valid = 1'b0;
    reg  [3:0]   acq_stream = 4'd0;
    reg  [23:0]  acq_timing = 24'd0;
    reg  [15:0]  acq_frac = 16'd0;
    reg  [2:0]   acq_int = 3'd0;
    reg          acq_req = 1'b0;
    wire         acq_gnt;
    reg  [23:0]  acq_start = 24'd0;
    reg  [15:0]  acq_inc = 16'd0;
    reg          acq_release = 1'b0;
    wire         job_valid;
    reg          job_ready = 1'b0;
    wire [3:0]   job_stream;
    wire [23:0]  job_start;
    wire [15:0]  job_inc;
    wire         job_data;
    wire [2:0]   job_symbol;
    reg          fft_done = 1'b0;
    reg  [8:0]   queue_free = 9'd256;
    wire         reserve_valid;
    wire [6:0]   reserve_count;
    wire         err_valid;
    reg          err_ready = 1'b0;
    wire [47:0]  err_word;
    reg  [63:0]  pilot_mask = 64'd0;
    reg  [1:0]   backoff = 2'd2;
    reg  [3:0]   data_symbols = 4'd6;
    reg          search_busy = 1'b0;
    wire         drained;
    wire [15:0]  stream_release;
    wire         symbol_dropped;

    job_scheduler dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stream_count(stream_count),
        .acq_valid(acq_valid),
        .acq_stream(acq_stream),
        .acq_timing(acq_timing),
        .acq_frac(acq_frac),
        .acq_int(acq_int),
        .acq_req(acq_req),
        .acq_gnt(acq_gnt),
        .acq_start(acq_start),
        .acq_inc(acq_inc),
        .acq_release(acq_release),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_stream(job_stream),
        .job_start(job_start),
        .job_inc(job_inc),
        .job_data(job_data),
        .job_symbol(job_symbol),
        .fft_done(fft_done),
        .queue_free(queue_free),
        .reserve_valid(reserve_valid),
        .reserve_count(reserve_count),
        .err_valid(err_valid),
        .err_ready(err_ready),
        .err_word(err_word),
        .pilot_mask(pilot_mask),
        .backoff(backoff),
        .data_symbols(data_symbols),
        .search_busy(search_busy),
        .drained(drained),
        .stream_release(stream_release),
        .symbol_dropped(symbol_dropped)
    );

    integer errors = 0;
    integer due_cycle [0:15];
    integer shortest_start = 1000000;
    reg     verbose = 1'b0;

    task fail;
        input [8*72-1:0] message;
        begin
            $display("FAIL %0t: %0s", $time, message);
            errors = errors + 1;
        end
    endtask

    function [23:0] count_of;
        input [3:0] stream;
        begin
            count_of = stream_count[stream*24 +: 24];
        end
    endfunction

    // streams: one sample per stream every sample_period cycles, at most one per cycle
    integer next_sample [0:15];
    integer cycle = 0;
    integer s;
    reg     written;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        written = 1'b0;
        for (s = 0; s < 16; s = s + 1) begin
            if (!written && cycle >= next_sample[s]) begin
                stream_count[s*24 +: 24] <= stream_count[s*24 +: 24] + 24'd1;
                due_cycle[s] <= cycle + 1;
                next_sample[s] <= cycle + sample_period - 2 + ($random(seed) % 3);
                written = 1'b1;
            end
        end
    end

    // burst bookkeeping
    reg  [23:0] burst_timing [0:15];
    reg  [15:0] burst_step [0:15];
    reg  [3:0]  burst_symbols [0:15];
    reg         burst_active [0:15];
    integer     next_expected [0:15];
    integer     dropped_unreported [0:15];
    integer     first_unreported [0:15];
    integer     issued_total = 0;
    integer     dropped_total = 0;
    integer     reported_total = 0;
    integer     releases = 0;
    integer     bursts = 0;
    integer     drops_in_symbol = 0;

    function [23:0] first_sample;
        input [3:0] stream;
        input integer symbol;
        begin
            first_sample = burst_timing[stream] + 24'd150 + 24'd75 * symbol[23:0] - {22'd0, backoff};
        end
    endfunction

    function [23:0] since_due;
        input [3:0] stream;
        input integer symbol;
        begin
            since_due = count_of(stream) - (burst_timing[stream] + 24'd214 + 24'd75 * symbol[23:0] - {22'd0, backoff});
        end
    endfunction

    function integer writes_after_first;
        input [3:0] stream;
        input integer symbol;
        reg [23:0] distance;
        begin
            distance = count_of(stream) - first_sample(stream, symbol);
            writes_after_first = (distance > 24'h7fffff) ? -1 : distance;
        end
    endfunction

    // FFT engine, equalizer and output queue
    integer held = 0;
    integer reserved = 0;
    integer engine_left = 0;
    reg     engine_data = 1'b0;
    integer words_to_write = 0;
    integer words_of_job = 0;
    integer release_wait = -1;
    reg     engine_busy = 1'b0;
    reg     demapper_stalled = 1'b0;
    integer symbol_words;
    integer p;

    always @(posedge clk) begin
        fft_done <= 1'b0;
        acq_release <= 1'b0;
        err_ready <= 1'b0;
        job_ready <= ($random(seed) & 3) != 0;

        // the demapper stalls for 20,000 cycles out of every stall_period
        demapper_stalled <= (stall_percent != 0) && ((cycle % (20000 * 100 / stall_percent)) < 20000);
        if (!demapper_stalled && held > 0 && ($random(seed) & 1)) begin
            held = held - 1;
        end

        if (reserve_valid) begin
            reserved = reserved + reserve_count;
            symbol_words = 50;
            for (p = 0; p < 64; p = p + 1) begin
                if (pilot_mask[p] && ((p >= 7 && p <= 31) || (p >= 33 && p <= 57))) begin
                    symbol_words = symbol_words - 1;
                end
            end
            if (reserve_count != symbol_words) begin
                fail("reserve count is not the symbol's data words");
            end
        end

        if (job_valid && job_ready) begin
            if (engine_busy) begin
                fail("job issued while the engine is busy");
            end
            engine_busy = 1'b1;
            engine_data = job_data;
            engine_left = 250 + ($random(seed) & 63);
            words_to_write = job_data ? reserve_count : 0;
            words_of_job = words_to_write;
        end else if (engine_busy && engine_left > 0) begin
            engine_left = engine_left - 1;
            // one equalizer word every three cycles, as the walk gives them
            if (engine_data && engine_left < 150 && engine_left % 3 == 0 && words_to_write > 0) begin
                words_to_write = words_to_write - 1;
                reserved = reserved - 1;
                held = held + 1;
            end else if (err_valid && !err_ready && (held + reserved) < 256) begin
                if (engine_data && words_to_write > 0 && words_to_write < words_of_job) begin
                    $display("FAIL %0t: error word %h between words %0d and %0d of stream %0d symbol %0d", $time, err_word,
                             words_of_job - words_to_write - 1, words_of_job - words_to_write, job_stream, job_symbol);
                    errors = errors + 1;
                end
                err_ready <= 1'b1;
                held = held + 1;
            end
            if (engine_left == 0) begin
                if (engine_data) begin
                    fft_done <= 1'b1;
                    engine_busy = 1'b0;
                end else begin
                    fft_done <= 1'b1;
                    release_wait = 20 + ($random(seed) & 15);
                end
            end
        end else if (err_valid && !err_ready && (held + reserved) < 256) begin
            err_ready <= 1'b1;
            held = held + 1;
        end
        if (release_wait == 0) begin
            acq_release <= 1'b1;
            engine_busy = 1'b0;
            release_wait = -1;
        end else if (release_wait > 0) begin
            release_wait = release_wait - 1;
        end
        if (held + reserved > 256) begin
            fail("output queue overflow");
        end
        queue_free <= 256 - held - reserved;
    end

    // job checks
    reg     busy_before = 1'b0;
    integer slack_data;
    integer slack_other;
    integer other;
    integer waiting_symbol;

    always @(posedge clk) begin
        if (job_valid && job_ready && job_data) begin
            if (!burst_active[job_stream] || job_symbol != next_expected[job_stream]) begin
                $display("FAIL %0t: stream %0d symbol %0d issued, expected %0d", $time, job_stream, job_symbol, next_expected[job_stream]);
                errors = errors + 1;
            end
            if (job_start != first_sample(job_stream, job_symbol) || job_inc != burst_step[job_stream]) begin
                $display("FAIL %0t: stream %0d symbol %0d window %h inc %h, expected %h %h (T %h count %h)", $time, job_stream, job_symbol, job_start, job_inc, first_sample(job_stream, job_symbol), burst_step[job_stream], burst_timing[job_stream], count_of(job_stream));
                errors = errors + 1;
            end
            if (since_due(job_stream, job_symbol) > 24'h7fffff) begin
                fail("data job issued before its window's last sample was written");
            end
            if (writes_after_first(job_stream, job_symbol) > 126) begin
                fail("data job issued after its deadline");
            end
            if (since_due(job_stream, job_symbol) == 24'd0 && cycle - due_cycle[job_stream] < shortest_start) begin
                shortest_start = cycle - due_cycle[job_stream];
            end
            if (dropped_unreported[job_stream] != 0) begin
                fail("symbol issued before the stream's error word");
            end
            slack_data = 127 - writes_after_first(job_stream, job_symbol);
            // earliest deadline first among the data jobs that were waiting
            for (other = 0; other < 16; other = other + 1) begin
                if (other != job_stream && burst_active[other] && waiting(other) && dropped_unreported[other] == 0) begin
                    slack_other = 127 - writes_after_first(other, next_expected[other]);
                    if (slack_other < slack_data - 1) begin
                        $display("FAIL %0t: stream %0d (slack %0d) issued ahead of stream %0d (slack %0d)", $time, job_stream, slack_data, other, slack_other);
                        errors = errors + 1;
                    end
                end
            end
            if (acq_req && (acq_start + 127 - count_of(acq_stream)) < slack_data - 1) begin
                fail("data job issued ahead of an acquisition job with less slack");
            end
            next_expected[job_stream] = next_expected[job_stream] + 1;
            issued_total = issued_total + 1;
        end
        if (job_valid && job_ready && !job_data) begin
            if (job_stream != acq_stream || job_start != acq_start || job_inc != acq_inc || !acq_req) begin
                fail("acquisition job fields");
            end
        end
        if (dut.drop_now) begin
            s = dut.head_stream;
            if (!burst_active[s] || !waiting(s)) begin
                fail("drop of a job that was not waiting");
            end else if (writes_after_first(s, next_expected[s]) != 127) begin
                $display("FAIL %0t: stream %0d symbol %0d dropped with %0d writes since its first sample", $time, s, next_expected[s], writes_after_first(s, next_expected[s]));
                errors = errors + 1;
            end
            if (dropped_unreported[s] == 0) begin
                first_unreported[s] = next_expected[s];
            end
            dropped_unreported[s] = dropped_unreported[s] + 1;
            next_expected[s] = next_expected[s] + 1;
            dropped_total = dropped_total + 1;
            if (engine_data && words_to_write > 0 && words_to_write < words_of_job) begin
                drops_in_symbol = drops_in_symbol + 1;
            end
            if (verbose) $display("drop %0t stream %0d symbol %0d writes %0d queue_free %0d engine %0d", $time, s, next_expected[s] - 1, writes_after_first(s, next_expected[s] - 1), queue_free, engine_busy);
        end
        if (err_valid && err_ready) begin
            s = err_word[15:12];
            if (err_word[47] || err_word[46:36] != dropped_unreported[s] || err_word[35:16] != 20'd0
                || err_word[11:6] != 6'd0 || err_word[5:3] != first_unreported[s] || err_word[2:0] != 3'b111) begin
                $display("FAIL %0t: error word %h, stream %0d has %0d dropped from symbol %0d", $time, err_word, s, dropped_unreported[s], first_unreported[s]);
                errors = errors + 1;
            end
            reported_total = reported_total + dropped_unreported[s];
            dropped_unreported[s] = 0;
        end
        for (s = 0; s < 16; s = s + 1) begin
            if (stream_release[s]) begin
                releases = releases + 1;
                if (!burst_active[s] || next_expected[s] != burst_symbols[s]) begin
                    $display("FAIL %0t: stream %0d released after %0d of %0d symbols", $time, s, next_expected[s], burst_symbols[s]);
                    errors = errors + 1;
                end
                burst_active[s] = 1'b0;
            end
            if (burst_active[s] && waiting(s) && writes_after_first(s, next_expected[s]) > 131) begin
                $display("FAIL %0t: stream %0d symbol %0d neither issued nor dropped by its deadline", $time, s, next_expected[s]);
                errors = errors + 1;
                burst_active[s] = 1'b0;
            end
        end
        // drained is registered, so it may lag the busy flags by one cycle
        if (drained && busy_before && (search_busy || engine_busy)) begin
            fail("drained while busy");
        end
        busy_before = search_busy | engine_busy;
    end

    function waiting;
        input integer stream;
        begin
            waiting = since_due(stream, next_expected[stream]) < 24'h800000;
        end
    endfunction

    // search: acquisitions and their second-symbol jobs, one stream at a time
    integer integer_offset;
    integer wait_start;
    integer worst_acq_wait = 0;
    reg     timing_fixed = 1'b0;
    reg  [23:0] fixed_timing [0:15];

    task acquire;
        input [3:0] stream;
        input integer late;
        begin
            @(negedge clk);
            search_busy = 1'b1;
            acq_req = 1'b1;
            acq_stream = stream;
            acq_start = count_of(stream) - 3;
            acq_inc = $random(seed);
            wait_start = cycle;
            @(posedge clk);
            while (!acq_gnt) @(posedge clk);
            if (cycle - wait_start > worst_acq_wait) begin
                worst_acq_wait = cycle - wait_start;
            end
            #1 acq_req = 1'b0;
            while (!acq_release) @(posedge clk);
            @(negedge clk);
            acq_valid = 1'b1;
            acq_stream = stream;
            acq_timing = timing_fixed ? fixed_timing[stream] : count_of(stream) - 139 - late;
            acq_frac = $random(seed);
            acq_int = $random(seed) % 5;
            burst_timing[stream] = acq_timing;
            integer_offset = acq_int[2] ? acq_int - 8 : acq_int;
            burst_step[stream] = acq_frac - integer_offset * 1024;
            burst_symbols[stream] = data_symbols;
            burst_active[stream] = 1'b1;
            next_expected[stream] = 0;
            bursts = bursts + 1;
            @(negedge clk);
            acq_valid = 1'b0;
            search_busy = 1'b0;
        end
    endtask

    integer round;
    integer pick;
    integer quiet_cycles;
    reg     all_idle;

    task run_phase;
        input integer period;
        input integer stall;
        input integer rounds;
        begin
            sample_period = period;
            stall_percent = stall;
            for (round = 0; round < rounds; round = round + 1) begin
                pick = $random(seed) & 15;
                if (!burst_active[pick]) begin
                    acquire(pick, $random(seed) & 63);
                end
                repeat (($random(seed) & 1023) + period * 4) @(posedge clk);
            end
            finish_phase;
        end
    endtask

    task finish_phase;
        begin
            stall_percent = 0;
            demapper_stalled = 1'b0;
            all_idle = 1'b0;
            quiet_cycles = 0;
            while (!all_idle && quiet_cycles < 2000000) begin
                @(posedge clk);
                quiet_cycles = quiet_cycles + 1;
                all_idle = !engine_busy && release_wait < 0;
                for (s = 0; s < 16; s = s + 1) begin
                    if (burst_active[s] || dropped_unreported[s] != 0) begin
                        all_idle = 1'b0;
                    end
                end
            end
            repeat (50) @(posedge clk);
            if (!all_idle || !drained) begin
                $display("idle %b drained %b: engine %b queue %b state %0d active %h search %b", all_idle, drained,
                         dut.engine_busy, dut.queue_empty, dut.state, dut.active, search_busy);
                fail("bursts did not finish or not drained at the end");
            end
        end
    endtask

    // Drops while a symbol's words are written. All sixteen streams open a one-symbol burst
    // whose window ends 112 writes after the same instant, in a queue that holds 250 words, so
    // no symbol fits. When the head symbol is one write from its deadline, 50 words leave and
    // the head is admitted. The other streams drop within the next two rounds of writes, several
    // of them between the head's first and last word.
    integer stream_index;
    integer waited;

    task interleave_phase;
        begin
            sample_period = 184;
            stall_percent = 100;
            data_symbols = 4'd1;
            backoff = 2'd2;
            @(negedge clk);
            held = 250;
            for (stream_index = 0; stream_index < 16; stream_index = stream_index + 1) begin
                fixed_timing[stream_index] = count_of(stream_index) - 100;
            end
            timing_fixed = 1'b1;
            for (stream_index = 0; stream_index < 16; stream_index = stream_index + 1) begin
                acquire(stream_index, 0);
            end
            timing_fixed = 1'b0;
            waited = 0;
            while (!(dut.head_fresh && writes_after_first(dut.head_stream, 0) == 126) && waited < 100000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (waited == 100000) begin
                fail("head symbol never reached a slack of 1");
            end
            repeat (40) @(posedge clk);
            @(negedge clk);
            held = held - 50;
            repeat (600) @(posedge clk);
            finish_phase;
        end
    endtask

    initial begin
        verbose = $test$plusargs("verbose");
        for (s = 0; s < 16; s = s + 1) begin
            next_sample[s] = 5 + s * 11;
            burst_active[s] = 1'b0;
            next_expected[s] = 0;
            dropped_unreported[s] = 0;
            first_unreported[s] = 0;
        end
        pilot_mask = 64'h0000_0000_0000_0000 | (64'd1 << 7) | (64'd1 << 15) | (64'd1 << 23) | (64'd1 << 31)
                   | (64'd1 << 33) | (64'd1 << 41) | (64'd1 << 49) | (64'd1 << 57);
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        // nominal sample rate, demapper always ready
        run_phase(184, 0, 40);
        $display("nominal: %0d bursts, %0d symbols issued, %0d dropped, earliest handshake at the %0dth edge after the count change",
                 bursts, issued_total, dropped_total, shortest_start + 1);
        if (dropped_total != 0) begin
            fail("symbols dropped without contention");
        end

        // long demapper stalls
        data_symbols = 4'd8;
        backoff = 2'd1;
        run_phase(184, 60, 60);
        $display("stalls: %0d bursts, %0d issued, %0d dropped, %0d reported, longest wait for an acquisition job %0d cycles",
                 bursts, issued_total, dropped_total, reported_total, worst_acq_wait);
        if (worst_acq_wait > 400) begin
            fail("acquisition job held back while the demapper stalled");
        end

        // four times the sample rate: the engine cannot keep up
        data_symbols = 4'd5;
        backoff = 2'd3;
        run_phase(46, 20, 80);
        $display("overload: %0d bursts, %0d issued, %0d dropped, %0d reported, %0d releases", bursts, issued_total, dropped_total, reported_total, releases);

        // drops while the head symbol's words are written
        interleave_phase;
        $display("interleave: %0d bursts, %0d issued, %0d dropped, %0d of them inside a symbol, %0d reported",
                 bursts, issued_total, dropped_total, drops_in_symbol, reported_total);
        if (drops_in_symbol == 0) begin
            fail("no drop fell inside a symbol");
        end

        if (dropped_total == 0 || reported_total != dropped_total) begin
            fail("drops not exercised or not all reported");
        end
        if (releases != bursts) begin
            fail("a burst was not released exactly once");
        end
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #900000000;
        $display("FAIL watchdog");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
