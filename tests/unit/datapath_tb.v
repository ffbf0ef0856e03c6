`timescale 1ns/1ps

// Unit testbench of fft_engine against the vectors of tests/unit/datapath_gen.py.
// +stall adds history grant stalls, dm_ready back-pressure and a long demapper stall.
module datapath_tb;

    localparam MAX_JOBS = 32;
    localparam LATENCY_LIMIT = 325;
    localparam real PERIOD = 8.695;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #(PERIOD / 2.0) clk = ~clk;

    // Vectors
    reg [7:0]   job_total [0:0];
    reg [255:0] jobs [0:MAX_JOBS - 1];
    reg [23:0]  history [0:MAX_JOBS * 128 - 1];
    reg [31:0]  bin_values [0:MAX_JOBS * 64 - 1];
    reg [47:0]  words [0:MAX_JOBS * 64 - 1];

    // Design under test
    reg         job_valid = 1'b0;
    wire        job_ready;
    reg  [3:0]  job_stream = 4'd0;
    reg  [23:0] job_start = 24'd0;
    reg  [15:0] job_inc = 16'd0;
    reg         job_data = 1'b0;
    reg  [2:0]  job_symbol = 3'd0;
    wire        ff_req;
    wire        ff_gnt;
    wire [3:0]  ff_stream;
    wire [6:0]  ff_index;
    wire        ff_wrap;
    reg         ff_rvalid = 1'b0;
    reg  [47:0] ff_rdata = 48'd0;
    wire        fft_done;
    reg         bin_req = 1'b0;
    reg  [5:0]  bin_index = 6'd0;
    wire        bin_rvalid;
    wire [31:0] bin_rdata;
    reg         acq_release = 1'b0;
    reg         acq_valid = 1'b0;
    reg  [3:0]  acq_stream = 4'd0;
    reg  [1:0]  backoff = 2'd0;
    reg  [63:0] pilot_mask = 64'd0;
    reg  [63:0] pilot_sign = 64'd0;
    wire [8:0]  queue_free;
    reg         reserve_valid = 1'b0;
    reg  [6:0]  reserve_count = 7'd0;
    reg         err_valid = 1'b0;
    wire        err_ready;
    reg  [47:0] err_word = 48'd0;
    wire [47:0] dm_data;
    wire        dm_valid;
    reg         dm_ready = 1'b1;

    fft_engine dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_stream(job_stream),
        .job_start(job_start),
        .job_inc(job_inc),
        .job_data(job_data),
        .job_symbol(job_symbol),
        .ff_req(ff_req),
        .ff_gnt(ff_gnt),
        .ff_stream(ff_stream),
        .ff_index(ff_index),
        .ff_wrap(ff_wrap),
        .ff_rvalid(ff_rvalid),
        .ff_rdata(ff_rdata),
        .fft_done(fft_done),
        .bin_req(bin_req),
        .bin_index(bin_index),
        .bin_rvalid(bin_rvalid),
        .bin_rdata(bin_rdata),
        .acq_release(acq_release),
        .acq_valid(acq_valid),
        .acq_stream(acq_stream),
        .backoff(backoff),
        .pilot_mask(pilot_mask),
        .pilot_sign(pilot_sign),
        .queue_free(queue_free),
        .reserve_valid(reserve_valid),
        .reserve_count(reserve_count),
        .err_valid(err_valid),
        .err_ready(err_ready),
        .err_word(err_word),
        .dm_data(dm_data),
        .dm_valid(dm_valid),
        .dm_ready(dm_ready)
    );

    integer stall_mode = 0;
    integer cycle = 0;
    integer errors = 0;
    integer seed = 7;
    integer current = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8 * 80 - 1:0] text;
        begin
            errors = errors + 1;
            $display("DATAPATH FAIL at cycle %0d: %0s", cycle, text);
        end
    endtask

    // History pair client, three cycles from grant to data; {x[i], x[i-32]} with ff_wrap
    reg        grant_stall = 1'b0;
    reg        pair_a = 1'b0;
    reg        pair_b = 1'b0;
    reg [6:0]  index_a = 7'd0;
    reg [6:0]  index_b = 7'd0;
    reg        wrap_a = 1'b0;
    reg        wrap_b = 1'b0;

    assign ff_gnt = ff_req && !grant_stall;

    always @(posedge clk) begin
        grant_stall <= stall_mode != 0 && ($random(seed) & 3) == 0;
        pair_a <= ff_req && ff_gnt;
        index_a <= ff_index;
        wrap_a <= ff_wrap;
        pair_b <= pair_a;
        index_b <= index_a;
        wrap_b <= wrap_a;
        ff_rvalid <= pair_b;
        ff_rdata <= pair_b ? {history[current * 128 + index_b],
                              history[current * 128 + ((index_b + (wrap_b ? 96 : 32)) % 128)]} : 48'd0;
        if (ff_req && ff_gnt && ff_stream !== job_stream)
            fail("ff_stream differs from the job's stream");
    end

    // Expected demapper words, in queue order
    reg [47:0] expected [0:4095];
    integer expected_head = 0;
    integer expected_tail = 0;
    integer words_seen = 0;

    // Demapper with back-pressure
    integer ready_run = 0;
    reg     long_stall = 1'b0;
    reg     held_valid = 1'b0;
    reg [47:0] held_data = 48'd0;

    always @(posedge clk) begin
        if (stall_mode != 0) begin
            if (long_stall) begin
                dm_ready <= 1'b0;
            end else if (ready_run > 0) begin
                ready_run <= ready_run - 1;
                dm_ready <= 1'b0;
            end else if (($random(seed) & 3) == 0) begin
                ready_run <= $random(seed) & 3;
                dm_ready <= 1'b0;
            end else begin
                dm_ready <= 1'b1;
            end
        end

        if (rst_n) begin
            if (held_valid && !dm_valid)
                fail("dm_valid withdrawn before dm_ready");
            if (held_valid && dm_valid && dm_data !== held_data)
                fail("dm_data changed before dm_ready");
            held_valid <= dm_valid && !dm_ready;
            held_data <= dm_data;
            if (dm_valid && dm_ready) begin
                if (expected_head == expected_tail) begin
                    fail("unexpected demapper word");
                end else begin
                    if (dm_data !== expected[expected_head % 4096]) begin
                        $display("  word %0d got %h expected %h", words_seen, dm_data, expected[expected_head % 4096]);
                        fail("demapper word differs from the model");
                    end
                    expected_head <= expected_head + 1;
                end
                words_seen <= words_seen + 1;
            end
        end
    end

    // First-word latency and fft_done of each data job
    integer accept_cycle = 0;
    integer first_pending = 0;
    integer first_expected = 0;
    integer done_expected = 0;
    integer latency = 0;
    integer worst_latency = 0;
    integer latency_checked = 0;

    always @(posedge clk) begin
        if (first_pending != 0 && dm_valid && expected_head == first_pending - 1) begin
            latency = cycle - accept_cycle;
            first_pending <= 0;
            if (stall_mode == 0) begin
                latency_checked <= latency_checked + 1;
                if (latency > worst_latency)
                    worst_latency <= latency;
                if (latency != first_expected) begin
                    $display("  latency %0d, schedule %0d", latency, first_expected);
                    fail("first-word latency differs from the schedule");
                end
                if (latency > LATENCY_LIMIT) begin
                    $display("  latency %0d, limit %0d", latency, LATENCY_LIMIT);
                    fail("first-word latency over the limit");
                end
            end
        end
        if (done_expected != 0 && fft_done) begin
            done_expected <= 0;
            if (stall_mode == 0 && cycle - accept_cycle != done_expected) begin
                $display("  fft_done at %0d, schedule %0d", cycle - accept_cycle, done_expected);
                fail("fft_done of a data job differs from the schedule");
            end
        end
    end

    // Queue paths taken, to show that the stalled run reaches the RAM and the skid
    integer bypassed = 0;
    integer ram_reads = 0;
    integer skid_pushes = 0;

    always @(posedge clk) begin
        if (dut.u_queue.bypass)
            bypassed <= bypassed + 1;
        if (dut.u_queue.read)
            ram_reads <= ram_reads + 1;
        if (dut.u_queue.push)
            skid_pushes <= skid_pushes + 1;
    end

    task wait_cycles;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                @(posedge clk);
        end
    endtask

    task wait_queue_empty;
        begin
            while (expected_head != expected_tail || dm_valid)
                @(posedge clk);
        end
    endtask

    // Frequency search reading the bins of an acquisition job
    task read_bins;
        input integer job;
        integer sent;
        integer got;
        integer order [0:63];
        integer k;
        integer swap;
        integer other;
        begin
            for (k = 0; k < 64; k = k + 1)
                order[k] = k;
            if (stall_mode != 0) begin
                for (k = 63; k > 0; k = k - 1) begin
                    other = {$random(seed)} % (k + 1);
                    swap = order[k];
                    order[k] = order[other];
                    order[other] = swap;
                end
            end
            sent = 0;
            got = 0;
            fork
                begin
                    while (sent < 64) begin
                        @(negedge clk);
                        if (stall_mode != 0 && ($random(seed) & 3) == 0) begin
                            bin_req = 1'b0;
                        end else begin
                            bin_req = 1'b1;
                            bin_index = order[sent];
                            sent = sent + 1;
                        end
                    end
                    @(negedge clk);
                    bin_req = 1'b0;
                end
                begin : collect
                    integer queue [0:63];
                    integer put;
                    put = 0;
                    while (got < 64) begin
                        @(posedge clk);
                        if (bin_req)
                            queue[put] = bin_index;
                        if (bin_req)
                            put = put + 1;
                        #1;
                        if (bin_rvalid) begin
                            if (bin_rdata !== bin_values[job * 64 + queue[got]]) begin
                                $display("  bin %0d got %h expected %h", queue[got], bin_rdata, bin_values[job * 64 + queue[got]]);
                                fail("bin differs from the model");
                            end
                            got = got + 1;
                        end
                    end
                end
            join
            @(negedge clk);
            acq_release = 1'b1;
            @(negedge clk);
            acq_release = 1'b0;
        end
    endtask

    // Job scheduler, after the search has recorded the back-off of the job's stream
    task run_job;
        input integer job;
        reg [255:0] record;
        integer count;
        integer k;
        begin
            record = jobs[job];
            count = record[79:72];
            while (!job_ready)
                @(negedge clk);
            if (stall_mode == 0)
                wait_queue_empty;
            @(negedge clk);
            acq_valid = 1'b1;
            acq_stream = record[87:84];
            backoff = record[59:58];
            @(negedge clk);
            acq_valid = 1'b0;
            backoff = ~record[59:58];
            pilot_mask = record[255:192];
            pilot_sign = record[191:128];
            if (record[80]) begin
                while (queue_free < count)
                    @(negedge clk);
                reserve_valid = 1'b1;
                reserve_count = count;
                @(negedge clk);
                reserve_valid = 1'b0;
                for (k = 0; k < count; k = k + 1) begin
                    expected[expected_tail % 4096] = words[job * 64 + k];
                    expected_tail = expected_tail + 1;
                end
            end
            current = job;
            job_start = record[127:104];
            job_inc = record[103:88];
            job_stream = record[87:84];
            job_symbol = record[83:81];
            job_data = record[80];
            job_valid = 1'b1;
            @(posedge clk);
            while (!job_ready)
                @(posedge clk);
            accept_cycle = cycle;
            if (record[80]) begin
                first_expected = record[71:60];
                first_pending = count != 0 ? expected_tail - count + 1 : 0;
                done_expected = record[57:46];
            end
            @(negedge clk);
            job_valid = 1'b0;
            while (!fft_done)
                @(posedge clk);
            if (!record[80])
                read_bins(job);
        end
    endtask

    // Error word from a drop record, sent between jobs
    task send_error;
        input [47:0] word;
        begin
            @(negedge clk);
            err_word = word;
            err_valid = 1'b1;
            expected[expected_tail % 4096] = word;
            expected_tail = expected_tail + 1;
            @(posedge clk);
            while (!err_ready)
                @(posedge clk);
            @(negedge clk);
            err_valid = 1'b0;
        end
    endtask

    integer job;
    integer total;

    initial begin
        if ($test$plusargs("stall"))
            stall_mode = 1;
        $readmemh("tests/cases/datapath/count.hex", job_total);
        $readmemh("tests/cases/datapath/jobs.hex", jobs);
        $readmemh("tests/cases/datapath/history.hex", history);
        $readmemh("tests/cases/datapath/bins.hex", bin_values);
        $readmemh("tests/cases/datapath/words.hex", words);
        total = job_total[0];

        wait_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(3);
        if (queue_free !== 9'd256)
            fail("queue_free is not 256 after reset");

        for (job = 0; job < total; job = job + 1) begin
            run_job(job);
            if (job == 4)
                send_error({12'd3, 12'd0, 8'd0, 4'd5, 6'd0, 3'd2, 3'b111});
            if (stall_mode != 0 && job == 6) begin
                long_stall = 1'b1;
                run_job(job + 1);
                run_job(job + 2);
                send_error({12'd1, 12'd0, 8'd0, 4'd9, 6'd0, 3'd6, 3'b111});
                wait_cycles(200);
                if (queue_free > 9'd256 - 9'd80)
                    fail("queue_free does not count the held words");
                long_stall = 1'b0;
                job = job + 2;
            end
        end
        wait_queue_empty;
        wait_cycles(4);
        if (queue_free !== 9'd256)
            fail("queue_free is not back to 256 when the queue is empty");
        if (stall_mode == 0 && latency_checked == 0)
            fail("no latency was measured");
        if (stall_mode == 0)
            $display("FIGURE datapath_latency_cycles %0d", worst_latency);
        $display("words %0d, jobs %0d, cycles %0d, bypassed %0d, read from RAM %0d, through the skid %0d",
                 words_seen, total, cycle, bypassed, ram_reads, skid_pushes);
        if (stall_mode != 0 && (ram_reads == 0 || skid_pushes == 0))
            fail("the stalled run did not reach the queue RAM and the skid");
        if (errors == 0)
            $display("DATAPATH PASS");
        else
            $display("DATAPATH FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #(PERIOD * 200000);
        $display("DATAPATH FAIL: watchdog");
        $finish;
    end

endmodule
