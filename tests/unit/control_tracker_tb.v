`timescale 1ns/1ps
// slot_tracker against the model's cases in tests/cases/control/tracker_*, then the
// report arbiter's rules: order, whole reports, drops
module control_tracker_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.3475 clk = ~clk;

    reg          acq_valid = 1'b0;
    reg  [3:0]   acq_stream = 4'd0;
    reg  [23:0]  acq_timing = 24'd0;
    reg  [15:0]  acq_frac = 16'd0;
    reg  [2:0]   acq_int = 3'd0;
    reg  [15:0]  acq_score = 16'd0;
    reg          rej_valid = 1'b0;
    reg  [3:0]   rej_stream = 4'd0;
    reg          rej_stage = 1'b0;
    reg  [23:0]  rej_start = 24'd0;
    reg  [23:0]  stream0_count = 24'd0;
    reg  [3:0]   slot_shift = 4'd10;
    reg  [7:0]   max_age = 8'd4;
    reg          seed_valid = 1'b0;
    wire         seed_ready;
    reg  [7:0]   seed_index = 8'd0;
    reg  [63:0]  seed_entry = 64'd0;
    reg          cfg_rep_valid = 1'b0;
    wire         cfg_rep_ready;
    reg  [127:0] cfg_rep_words = 128'd0;
    wire         tx_valid;
    reg          tx_ready = 1'b1;
    wire [31:0]  tx_data;
    wire         tx_last;
    reg  [4:0]   tx_free = 5'd16;
    wire         sweep_done;
    wire         report_dropped;
    wire         entry_evicted;

    slot_tracker dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .acq_valid(acq_valid),
        .acq_stream(acq_stream),
        .acq_timing(acq_timing),
        .acq_frac(acq_frac),
        .acq_int(acq_int),
        .acq_score(acq_score),
        .rej_valid(rej_valid),
        .rej_stream(rej_stream),
        .rej_stage(rej_stage),
        .rej_start(rej_start),
        .stream0_count(stream0_count),
        .slot_shift(slot_shift),
        .max_age(max_age),
        .seed_valid(seed_valid),
        .seed_ready(seed_ready),
        .seed_index(seed_index),
        .seed_entry(seed_entry),
        .cfg_rep_valid(cfg_rep_valid),
        .cfg_rep_ready(cfg_rep_ready),
        .cfg_rep_len(3'd4),
        .cfg_rep_words(cfg_rep_words),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_data(tx_data),
        .tx_last(tx_last),
        .tx_free(tx_free),
        .sweep_done(sweep_done),
        .report_dropped(report_dropped),
        .entry_evicted(entry_evicted)
    );

    integer errors = 0;

    // reports as written to the tx FIFO
    reg  [31:0] report [0:3];
    integer     report_words = 0;
    integer     reports_seen = 0;
    integer     drops_seen = 0;
    integer     evictions_seen = 0;
    reg         compare_model = 1'b1;
    reg         check_length = 1'b1;

    // status report source
    always @(posedge clk) begin
        if (cfg_rep_valid && cfg_rep_ready) begin
            cfg_rep_valid <= 1'b0;
        end
    end
    integer     report_file;
    integer     scan_count;
    reg  [2:0]  expected_len;
    reg  [31:0] expected [0:3];
    reg  [31:0] last_header = 32'd0;
    reg  [31:0] last_word1 = 32'd0;
    integer     word;

    always @(posedge clk) begin
        if (report_dropped) begin
            drops_seen = drops_seen + 1;
        end
        if (entry_evicted) begin
            evictions_seen = evictions_seen + 1;
        end
        if (tx_valid && tx_ready) begin
            if (report_words < 4) begin
                report[report_words] = tx_data;
            end
            report_words = report_words + 1;
            if (tx_last) begin
                last_header = report[0];
                last_word1 = report[1];
                if (check_length && report_words != report[0][2:0] + 1) begin
                    $display("FAIL report %h has %0d words", report[0], report_words);
                    errors = errors + 1;
                end
                if (compare_model) begin
                    scan_count = $fscanf(report_file, "%h %h %h %h %h\n", expected_len, expected[0], expected[1], expected[2], expected[3]);
                    if (scan_count != 5 || expected_len != report_words) begin
                        $display("FAIL report %0d length %0d expected %0d", reports_seen, report_words, expected_len);
                        errors = errors + 1;
                    end else begin
                        for (word = 0; word < report_words; word = word + 1) begin
                            if (report[word] !== expected[word]) begin
                                $display("FAIL report %0d word %0d: %h expected %h", reports_seen, word, report[word], expected[word]);
                                errors = errors + 1;
                            end
                        end
                    end
                end
                reports_seen = reports_seen + 1;
                report_words = 0;
            end
        end
    end

    task wait_quiet;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 8) begin
                @(posedge clk);
                if (dut.state == 4'd1 && dut.order_empty && !dut.any_pending && !dut.sending && !seed_valid) begin
                    quiet = quiet + 1;
                end else begin
                    quiet = 0;
                end
            end
        end
    endtask

    integer     ageing_passes = 0;

    always @(posedge clk) begin
        if (dut.state == 4'd9 && dut.age_index == 8'd0) begin
            ageing_passes = ageing_passes + 1;
        end
    end

    integer     event_file;
    integer     events = 0;
    reg [3:0]   code;
    reg [63:0]  field [0:4];
    integer     index;
    reg [63:0]  expected_entry;
    integer     sweep_cycles;

    initial begin
        event_file = $fopen("tests/cases/control/tracker_events.txt", "r");
        report_file = $fopen("tests/cases/control/tracker_reports.txt", "r");
        if (event_file == 0 || report_file == 0) begin
            $display("FAIL case files missing");
            $finish;
        end
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        // the sweep takes 256 writes and holds back an acquisition made meanwhile
        sweep_cycles = 0;
        while ($fscanf(event_file, "%h %h %h %h %h %h\n", code, field[0], field[1], field[2], field[3], field[4]) == 6) begin
            #1;
            case (code)
                4'd0: begin
                    slot_shift = field[0][3:0];
                    max_age = field[1][7:0];
                end
                4'd1: begin
                    acq_valid = 1'b1;
                    acq_stream = field[0][3:0];
                    acq_timing = field[1][23:0];
                    acq_frac = field[2][15:0];
                    acq_int = field[3][2:0];
                    acq_score = field[4][15:0];
                    @(posedge clk);
                    #1 acq_valid = 1'b0;
                end
                4'd2: begin
                    stream0_count = stream0_count + (24'd1 << (slot_shift + 4)) - 24'd1;
                    @(posedge clk);
                    #1 stream0_count = stream0_count + 24'd1;
                end
                4'd3: begin
                    seed_valid = 1'b1;
                    seed_index = field[0][7:0];
                    seed_entry = field[1];
                    @(posedge clk);
                    while (!seed_ready) @(posedge clk);
                    #1 seed_valid = 1'b0;
                end
                default: begin
                    rej_valid = 1'b1;
                    rej_stream = field[0][3:0];
                    rej_stage = field[1][0];
                    rej_start = field[2][23:0];
                    @(posedge clk);
                    #1 rej_valid = 1'b0;
                end
            endcase
            if (events == 1) begin
                while (!sweep_done) begin
                    @(posedge clk);
                    sweep_cycles = sweep_cycles + 1;
                    if (reports_seen != 0) begin
                        $display("FAIL a report left before the sweep ended");
                        errors = errors + 1;
                    end
                end
            end
            events = events + 1;
            if (code != 4'd0) begin
                wait_quiet;
            end
        end
        $display("tracker: %0d events, %0d reports, sweep ended %0d cycles after the first acquisition", events, reports_seen, sweep_cycles);

        // slot map contents
        report_file = $fopen("tests/cases/control/tracker_map.txt", "r");
        for (index = 0; index < 256; index = index + 1) begin
            scan_count = $fscanf(report_file, "%h\n", expected_entry);
            if (dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] !== expected_entry) begin
                $display("FAIL slot map %0d: %h expected %h", index, dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index], expected_entry);
                errors = errors + 1;
            end
        end
        if (drops_seen != 0) begin
            $display("FAIL %0d reports dropped with room in the FIFO", drops_seen);
            errors = errors + 1;
        end

        // arbiter: a rejected search and a status report in one cycle go out in that order
        compare_model = 1'b0;
        reports_seen = 0;
        @(negedge clk);
        rej_valid = 1'b1;
        rej_stream = 4'd9;
        rej_stage = 1'b1;
        rej_start = 24'h00abcd;
        cfg_rep_valid = 1'b1;
        cfg_rep_words = {32'h84000003, 32'h11111111, 32'h22222222, 32'h33333333};
        @(negedge clk);
        rej_valid = 1'b0;
        wait_quiet;
        if (reports_seen != 2 || last_header != 32'h84000003) begin
            $display("FAIL rejected and status reports: %0d reports, last %h", reports_seen, last_header);
            errors = errors + 1;
        end

        // no room for all of it: dropped and counted, nothing written
        tx_free = 5'd3;
        reports_seen = 0;
        drops_seen = 0;
        @(negedge clk);
        cfg_rep_valid = 1'b1;
        while (cfg_rep_valid) @(negedge clk);
        rej_valid = 1'b1;
        @(negedge clk);
        rej_valid = 1'b0;
        wait_quiet;
        if (reports_seen != 1 || drops_seen != 1 || last_header != 32'h82000001) begin
            $display("FAIL whole-or-drop: %0d reports, %0d drops", reports_seen, drops_seen);
            errors = errors + 1;
        end

        // a change of slot_shift ends no frame; one more write of stream 0 still does not,
        // and the write that reaches a multiple of the new frame length does
        ageing_passes = 0;
        @(negedge clk);
        slot_shift = slot_shift - 4'd1;
        repeat (4) @(negedge clk);
        slot_shift = slot_shift + 4'd2;
        repeat (4) @(negedge clk);
        stream0_count = stream0_count + 24'd1;
        repeat (4) @(negedge clk);
        if (ageing_passes != 0) begin
            $display("FAIL %0d ageing passes without a frame end", ageing_passes);
            errors = errors + 1;
        end
        stream0_count = (stream0_count | ((24'd1 << (slot_shift + 4)) - 24'd1)) + 24'd1;
        wait_quiet;
        if (ageing_passes != 1) begin
            $display("FAIL %0d ageing passes for one frame end", ageing_passes);
            errors = errors + 1;
        end

        // link closed while a report is written: counted as dropped
        tx_free = 5'd16;
        drops_seen = 0;
        @(negedge clk);
        check_length = 1'b0;
        cfg_rep_valid = 1'b1;
        while (!tx_valid) @(negedge clk);
        @(negedge clk);
        tx_ready = 1'b0;
        @(negedge clk);
        tx_ready = 1'b1;
        wait_quiet;
        if (drops_seen != 1) begin
            $display("FAIL report cut by a closed link not counted (%0d)", drops_seen);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL watchdog");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
