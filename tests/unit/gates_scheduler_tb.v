`timescale 1ns/1ps
// Clock gates of job_scheduler, closed while no burst is open and opened by bursts and drops,
// with every drop counted in its stream's error word and no acquisition job held back by a
// head job that waits for its own error word
module gates_scheduler_tb;

    localparam GATES = 85;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg scan_en = 1'b0;

    always #4.3475 clk = ~clk;

    reg  [383:0] stream_count = 384'd0;
    reg          acq_valid = 1'b0;
    reg  [3:0]   acq_stream = 4'd0;
    reg  [23:0]  acq_timing = 24'd0;
    reg  [15:0]  acq_frac = 16'd0;
    reg  [2:0]   acq_int = 3'd0;
    reg          job_ready = 1'b0;
    reg          fft_done = 1'b0;
    reg  [8:0]   queue_free = 9'd256;
    reg          err_ready = 1'b0;
    reg  [1:0]   backoff = 2'd2;
    reg  [3:0]   data_symbols = 4'd2;
    reg          acq_req = 1'b0;
    reg  [23:0]  acq_start = 24'd0;
    reg          acq_release = 1'b0;
    wire         acq_gnt;
    wire         job_valid;
    wire [3:0]   job_stream;
    wire [23:0]  job_start;
    wire [15:0]  job_inc;
    wire         job_data;
    wire [2:0]   job_symbol;
    wire         reserve_valid;
    wire [6:0]   reserve_count;
    wire         err_valid;
    wire [47:0]  err_word;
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
        .acq_inc(16'd0),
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
        .pilot_mask(64'd0),
        .backoff(backoff),
        .data_symbols(data_symbols),
        .search_busy(1'b0),
        .drained(drained),
        .stream_release(stream_release),
        .symbol_dropped(symbol_dropped)
    );

    // enables by index, flags and setup first, then the 16 queue entries and four gates per stream
    wire [GATES-1:0] enable;

    assign enable[0] = dut.u_setup_gate.enable;
    assign enable[1] = dut.u_flag_gate.enable;
    assign enable[2] = dut.u_active_gate.enable;
    assign enable[3] = dut.u_release_gate.enable;
    assign enable[4] = dut.u_pending_gate.enable;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_probe
            assign enable[5 + k] = dut.g_entry[k].u_entry_gate.enable;
            assign enable[21 + 4 * k] = dut.g_stream[k].u_step_gate.enable;
            assign enable[22 + 4 * k] = dut.g_stream[k].u_record_gate.enable;
            assign enable[23 + 4 * k] = dut.g_stream[k].u_first_gate.enable;
            assign enable[24 + 4 * k] = dut.g_stream[k].u_count_gate.enable;
        end
    endgenerate

    function [8*40-1:0] gate_name;
        input integer index;
        reg [8*40-1:0] text;
        begin
            case (index)
                0: gate_name = "u_setup_gate";
                1: gate_name = "u_flag_gate";
                2: gate_name = "u_active_gate";
                3: gate_name = "u_release_gate";
                4: gate_name = "u_pending_gate";
                default: begin
                    if (index < 21) begin
                        $sformat(text, "g_entry[%0d].u_entry_gate", index - 5);
                    end else begin
                        case ((index - 21) % 4)
                            0: $sformat(text, "g_stream[%0d].u_step_gate", (index - 21) / 4);
                            1: $sformat(text, "g_stream[%0d].u_record_gate", (index - 21) / 4);
                            2: $sformat(text, "g_stream[%0d].u_first_gate", (index - 21) / 4);
                            default: $sformat(text, "g_stream[%0d].u_count_gate", (index - 21) / 4);
                        endcase
                    end
                    gate_name = text;
                end
            endcase
        end
    endfunction

    // one sample per cycle, the streams in turn, or streams 1 and 14 alone in the long drop runs
    integer cycle = 0;
    integer sampled;
    reg     long_runs = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        sampled = long_runs ? ((cycle % 2) ? 14 : 1) : cycle % 16;
        if (rst_n) begin
            stream_count[sampled * 24 +: 24] <= stream_count[sampled * 24 +: 24] + 24'd1;
        end
    end

    // FFT engine, 20 cycles a job, and error words taken at once
    integer engine_left = 0;

    always @(posedge clk) begin
        fft_done <= 1'b0;
        err_ready <= err_valid & ~err_ready;
        if (job_valid && job_ready) begin
            job_ready <= 1'b0;
            engine_left = 20;
        end else if (engine_left > 0) begin
            engine_left = engine_left - 1;
            if (engine_left == 0) begin
                fft_done <= 1'b1;
                job_ready <= 1'b1;
            end
        end else begin
            job_ready <= 1'b1;
        end
    end

    // idle checks and open counts
    reg     idle = 1'b0;
    integer errors = 0;
    integer idle_opened = 0;
    integer idle_cycles = 0;
    integer active_cycles = 0;
    integer opened [0:GATES-1];
    integer first_open [0:GATES-1];
    integer i;

    initial begin
        for (i = 0; i < GATES; i = i + 1) begin
            opened[i] = 0;
            first_open[i] = -1;
        end
    end

    always @(negedge clk) begin
        if (rst_n) begin
            if (idle) begin
                idle_cycles = idle_cycles + 1;
            end else begin
                active_cycles = active_cycles + 1;
            end
            for (i = 0; i < GATES; i = i + 1) begin
                if (enable[i] !== 1'b0) begin
                    if (idle) begin
                        if (first_open[i] < 0) begin
                            $display("FAIL %0s: enable %b in idle cycle %0d", gate_name(i), enable[i], cycle);
                            first_open[i] = cycle;
                            idle_opened = idle_opened + 1;
                            errors = errors + 1;
                        end
                    end else begin
                        opened[i] = opened[i] + 1;
                    end
                end
            end
        end
    end

    // one acquisition, its first symbol due about 50 writes later
    integer lost [0:15];
    integer s;

    task open_burst;
        input integer stream;
        begin
            @(negedge clk);
            acq_valid = 1'b1;
            acq_stream = stream;
            acq_timing = stream_count[stream * 24 +: 24] - 24'd160;
            acq_frac = 16'h1234 + stream;
            acq_int = stream;
            if (queue_free == 9'd0) begin
                lost[stream] = lost[stream] + data_symbols;
            end
            @(negedge clk);
            acq_valid = 1'b0;
        end
    endtask

    task open_bursts;
        begin
            for (s = 0; s < 16; s = s + 1) begin
                open_burst(s);
                repeat (5) @(negedge clk);
            end
        end
    endtask

    task wait_drained;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            @(negedge clk);
            while (!(drained && dut.drop_pending == 16'd0) && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= limit) begin
                $display("FAIL bursts not finished after %0d cycles", limit);
                errors = errors + 1;
            end
        end
    endtask

    integer drops = 0;
    integer releases = 0;
    integer jobs = 0;
    reg [15:0] released = 16'd0;

    always @(posedge clk) begin
        if (symbol_dropped) drops = drops + 1;
        if (stream_release != 16'd0) releases = releases + 1;
        released = released | stream_release;
        if (job_valid && job_ready && job_data) jobs = jobs + 1;
    end

    // Error words. Every symbol of a burst opened while the output queue is full is lost, and
    // its stream's next word must count all of them from symbol 0.
    integer words = 0;
    integer reported = 0;
    integer word_stream;

    always @(posedge clk) begin
        if (err_valid && err_ready) begin
            word_stream = err_word[15:12];
            words = words + 1;
            reported = reported + err_word[46:36];
            if (err_word[47] || err_word[46:36] != lost[word_stream] || err_word[35:16] != 20'd0
                || err_word[11:6] != 6'd0 || err_word[5:3] != 3'd0 || err_word[2:0] != 3'b111) begin
                $display("FAIL error word %h: stream %0d lost %0d from symbol %0d, expected %0d from symbol 0",
                         err_word, word_stream, err_word[46:36], err_word[5:3], lost[word_stream]);
                errors = errors + 1;
            end
            lost[word_stream] = 0;
        end
    end

    task check_reported;
        begin
            for (s = 0; s < 16; s = s + 1) begin
                if (lost[s] != 0) begin
                    $display("FAIL stream %0d: %0d lost symbols without an error word", s, lost[s]);
                    errors = errors + 1;
                    lost[s] = 0;
                end
            end
            if (reported != drops) begin
                $display("FAIL %0d drops, %0d counted in error words", drops, reported);
                errors = errors + 1;
            end
        end
    endtask

    // Acquisition job held back by a drop record. Stream 6 drops its first symbol while the
    // output queue is full, and its second symbol becomes the head data job, short of slack.
    // An acquisition job of stream 9 waits behind one of stream 3 until the engine is freed,
    // and the queue empties in the next cycle. The head job cannot be admitted before stream
    // 6's error word has gone out, so the acquisition job must be granted before that word.
    localparam HELD_STREAM = 6;
    localparam WAITING_STREAM = 9;

    integer run;
    integer waited;
    integer granted_cycle;
    integer word_cycle;

    task acquisition_job;
        input integer stream;
        begin
            @(negedge clk);
            acq_req = 1'b1;
            acq_stream = stream;
            acq_start = stream_count[stream * 24 +: 24];
        end
    endtask

    task acquisition_behind_drop;
        begin
            data_symbols = 4'd2;
            queue_free = 9'd0;
            open_burst(HELD_STREAM);
            lost[HELD_STREAM] = lost[HELD_STREAM] - 1;
            waited = 0;
            while (!symbol_dropped && waited < 4000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= 4000) begin
                $display("FAIL stream %0d dropped no symbol with the output queue full", HELD_STREAM);
                errors = errors + 1;
            end

            // engine taken by stream 3, stream 9 waiting
            acquisition_job(3);
            while (!acq_gnt) @(negedge clk);
            acq_req = 1'b0;
            acquisition_job(WAITING_STREAM);

            waited = 0;
            while (!(dut.head_fresh && dut.head_stream_seen == HELD_STREAM && $signed(dut.head_slack) <= 8)
                   && waited < 4000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= 4000) begin
                $display("FAIL stream %0d never became the head job", HELD_STREAM);
                errors = errors + 1;
            end

            // engine freed, then the queue emptied
            acq_release = 1'b1;
            @(negedge clk);
            acq_release = 1'b0;
            queue_free = 9'd256;
            granted_cycle = -1;
            word_cycle = -1;
            waited = 0;
            while ((granted_cycle < 0 || word_cycle < 0) && waited < 400) begin
                @(negedge clk);
                if (acq_gnt && granted_cycle < 0) begin
                    granted_cycle = cycle;
                    acq_req = 1'b0;
                end
                if (err_valid && word_cycle < 0) begin
                    word_cycle = cycle;
                end
                waited = waited + 1;
            end
            repeat (10) @(negedge clk);
            acq_release = 1'b1;
            @(negedge clk);
            acq_release = 1'b0;
            if (granted_cycle < 0 || word_cycle < 0) begin
                $display("FAIL acquisition job of stream %0d or error word of stream %0d missing", WAITING_STREAM, HELD_STREAM);
                errors = errors + 1;
            end else if (word_cycle < granted_cycle) begin
                $display("FAIL error word of stream %0d %0d cycles ahead of stream %0d's acquisition job, whose head job could not be admitted",
                         HELD_STREAM, granted_cycle - word_cycle, WAITING_STREAM);
                errors = errors + 1;
            end else begin
                $display("held head: acquisition job of stream %0d %0d cycles ahead of stream %0d's error word",
                         WAITING_STREAM, word_cycle - granted_cycle, HELD_STREAM);
            end
            wait_drained(20000);
        end
    endtask

    integer busiest;
    integer busiest_count;

    initial begin
        for (s = 0; s < 16; s = s + 1) begin
            lost[s] = 0;
        end
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        // idle after reset, samples running
        idle = 1'b1;
        repeat (3000) @(negedge clk);
        idle = 1'b0;

        // every stream with two symbols, all issued
        open_bursts;
        wait_drained(20000);
        $display("bursts: %0d data jobs, %0d drops, %0d releases", jobs, drops, releases);

        // two symbols a stream with no room in the output queue, all dropped and then reported
        queue_free = 9'd0;
        open_bursts;
        repeat (3500) @(negedge clk);
        queue_free = 9'd256;
        wait_drained(20000);
        $display("drops: %0d data jobs, %0d drops, %0d releases", jobs, drops, releases);
        if (drops != 32 || releases != 32) begin
            $display("FAIL expected 32 drops and 32 releases");
            errors = errors + 1;
        end
        check_reported;

        // Long drop runs: five bursts of eight symbols on streams 1 and 14 with the queue full,
        // so that both drop counts pass 32 and carry through bit 5. Only these two streams take
        // samples, one every other cycle, which keeps the 80 drops to about 6,500 cycles.
        data_symbols = 4'd8;
        long_runs = 1'b1;
        queue_free = 9'd0;
        for (run = 0; run < 5; run = run + 1) begin
            released = 16'd0;
            open_burst(1);
            repeat (5) @(negedge clk);
            open_burst(14);
            waited = 0;
            while (!(released[1] && released[14]) && waited < 4000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited >= 4000) begin
                $display("FAIL long run %0d: streams 1 and 14 not released after 4000 cycles", run);
                errors = errors + 1;
            end
        end
        queue_free = 9'd256;
        wait_drained(20000);
        long_runs = 1'b0;
        $display("long drops: %0d drops, %0d releases, %0d error words", drops, releases, words);
        if (drops != 112 || releases != 42) begin
            $display("FAIL expected 112 drops and 42 releases");
            errors = errors + 1;
        end
        check_reported;

        acquisition_behind_drop;
        check_reported;

        // idle again, with every record closed
        repeat (10) @(negedge clk);
        idle = 1'b1;
        repeat (3000) @(negedge clk);

        busiest = 0;
        busiest_count = 0;
        for (i = 0; i < GATES; i = i + 1) begin
            if (opened[i] == 0) begin
                $display("FAIL %0s: never opened", gate_name(i));
                errors = errors + 1;
            end else if (2 * opened[i] >= active_cycles) begin
                $display("FAIL %0s: open in %0d of %0d active cycles", gate_name(i), opened[i], active_cycles);
                errors = errors + 1;
            end
            if (opened[i] > busiest_count) begin
                busiest = i;
                busiest_count = opened[i];
            end
        end
        $display("idle: %0d cycles, every enable low: %0s", idle_cycles, (idle_opened == 0) ? "yes" : "no");
        $display("activity: %0d cycles, most open %0s in %0d", active_cycles, gate_name(busiest), busiest_count);
        if (errors == 0) begin
            $display("PASS %0d gates closed in idle cycles and opened by bursts and drops, %0d drops counted", GATES, drops);
            $display("gates_scheduler_tb PASS");
        end else begin
            $display("gates_scheduler_tb FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL watchdog");
        $display("gates_scheduler_tb FAIL");
        $finish;
    end

endmodule
