`timescale 1ns/1ps
// slot_tracker against the model's cases in tests/cases/control/tracker_* (control_512/ with
// MUSKIE_SLOTS_32), then the ageing pass's length and the report arbiter's rules: order, whole
// reports, drops, and the wait of an acquired report
module control_tracker_tb;

`ifdef MUSKIE_SLOTS_32
    localparam SLOT_BITS = 5;
    localparam ACQUIRED_WORDS = 5;
    localparam CASES = "tests/cases/control_512/";
`else
    localparam SLOT_BITS = 4;
    localparam ACQUIRED_WORDS = 4;
    localparam CASES = "tests/cases/control/";
`endif
    localparam INDEX_BITS = SLOT_BITS + 4;
    localparam ENTRIES = 1 << INDEX_BITS;
    localparam PASS_CYCLES = 2 * ENTRIES + 2;

    localparam [3:0] STATE_IDLE = 4'd1;
    localparam [3:0] STATE_REPORT = 4'd7;
    localparam [3:0] STATE_AGE_READ = 4'd9;
    localparam [3:0] STATE_AGE_WRITE = 4'd10;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.3475 clk = ~clk;

    reg                   acq_valid = 1'b0;
    reg  [3:0]            acq_stream = 4'd0;
    reg  [23:0]           acq_timing = 24'd0;
    reg  [15:0]           acq_frac = 16'd0;
    reg  [2:0]            acq_int = 3'd0;
    reg  [15:0]           acq_score = 16'd0;
    reg                   rej_valid = 1'b0;
    reg  [3:0]            rej_stream = 4'd0;
    reg                   rej_stage = 1'b0;
    reg  [23:0]           rej_start = 24'd0;
    reg  [23:0]           stream0_count = 24'd0;
    reg  [3:0]            slot_shift = 4'd10;
    reg  [7:0]            max_age = 8'd4;
    reg                   seed_valid = 1'b0;
    wire                  seed_ready;
    reg  [INDEX_BITS-1:0] seed_index = {INDEX_BITS{1'b0}};
    reg  [63:0]           seed_entry = 64'd0;
    reg                   cfg_rep_valid = 1'b0;
    wire                  cfg_rep_ready;
    reg  [127:0]          cfg_rep_words = 128'd0;
    wire                  tx_valid;
    reg                   tx_ready = 1'b1;
    wire [31:0]           tx_data;
    wire                  tx_last;
    reg  [4:0]            tx_free = 5'd16;
    wire                  sweep_done;
    wire                  report_dropped;
    wire                  entry_evicted;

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
    reg  [31:0] report [0:4];
    reg  [31:0] headers [0:7];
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
    reg  [31:0] expected [0:4];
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
            if (report_words < 5) begin
                report[report_words] = tx_data;
            end
            report_words = report_words + 1;
            if (tx_last) begin
                last_header = report[0];
                last_word1 = report[1];
                if (reports_seen < 8) begin
                    headers[reports_seen] = report[0];
                end
                if (check_length && report_words != report[0][2:0] + 1) begin
                    $display("FAIL report %h has %0d words", report[0], report_words);
                    errors = errors + 1;
                end
                if (compare_model) begin
                    scan_count = $fscanf(report_file, "%h %h %h %h %h %h\n", expected_len, expected[0], expected[1],
                                         expected[2], expected[3], expected[4]);
                    if (scan_count != 6 || expected_len != report_words) begin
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
                if (dut.state == STATE_IDLE && dut.order_empty && !dut.any_pending && !dut.sending && !seed_valid
                    && dut.drop_flags == 4'd0 && dut.drop_backlog == 3'd0) begin
                    quiet = quiet + 1;
                end else begin
                    quiet = 0;
                end
            end
        end
    endtask

    // ageing passes and their length, from the first read cycle to the last write-back
    integer     ageing_passes = 0;
    integer     pass_cycles = 0;
    integer     pass_shortest = 0;
    integer     pass_longest = 0;
    integer     report_cycles = 0;
    integer     drops_met = 0;

    always @(posedge clk) begin
        if (dut.state == STATE_AGE_READ && dut.age_index == 0) begin
            ageing_passes = ageing_passes + 1;
            pass_cycles = 0;
        end
        if (dut.state == STATE_AGE_READ || dut.state == STATE_AGE_WRITE) begin
            pass_cycles = pass_cycles + 1;
        end
        if (dut.state == STATE_AGE_WRITE && dut.age_read_pending == 1'b0) begin
            if (pass_shortest == 0 || pass_cycles < pass_shortest) begin
                pass_shortest = pass_cycles;
            end
            if (pass_cycles > pass_longest) begin
                pass_longest = pass_cycles;
            end
        end
        if (dut.state == STATE_REPORT) begin
            report_cycles = report_cycles + 1;
        end
        if (dut.drop_flags != 4'd0 && (dut.drop_flags & (dut.drop_flags - 4'd1)) != 4'd0) begin
            drops_met = drops_met + 1;
        end
    end

    // the write of stream 0 that ends a frame, after the one before it
    task frame_end;
        begin
            stream0_count = stream0_count | ((24'd1 << (slot_shift + SLOT_BITS)) - 24'd1);
            @(negedge clk);
            stream0_count = stream0_count + 24'd1;
        end
    endtask

    task check_pass_length;
        input [8*40-1:0] what;
        begin
            if (pass_shortest != PASS_CYCLES || pass_longest != PASS_CYCLES) begin
                $display("FAIL %0s: ageing passes of %0d to %0d cycles, %0d expected", what, pass_shortest,
                         pass_longest, PASS_CYCLES);
                errors = errors + 1;
            end
            pass_shortest = 0;
            pass_longest = 0;
        end
    endtask

    integer     event_file;
    integer     events = 0;
    reg [3:0]   code;
    reg [63:0]  field [0:4];
    integer     index;
    reg [63:0]  expected_entry;
    integer     sweep_cycles;
    integer     expected_reports;
    integer     expected_evictions;
    integer     expected_drops;
    integer     first_pass_cycles;

    initial begin
        event_file = $fopen({CASES, "tracker_events.txt"}, "r");
        report_file = $fopen({CASES, "tracker_reports.txt"}, "r");
        if (event_file == 0 || report_file == 0) begin
            $display("FAIL case files missing");
            $finish;
        end
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        // the sweep takes a write per entry and holds back an acquisition made meanwhile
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
                    stream0_count = stream0_count + (24'd1 << (slot_shift + SLOT_BITS)) - 24'd1;
                    @(posedge clk);
                    #1 stream0_count = stream0_count + 24'd1;
                end
                4'd3: begin
                    seed_valid = 1'b1;
                    seed_index = field[0][INDEX_BITS-1:0];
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
        $display("tracker: %0d events, %0d reports, %0d evictions, %0d dropped, sweep ended %0d cycles after the first acquisition",
                 events, reports_seen, evictions_seen, drops_seen, sweep_cycles);
        first_pass_cycles = pass_longest;
        check_pass_length("model's cases");

        // slot map contents, and the counts of the model
        report_file = $fopen({CASES, "tracker_map.txt"}, "r");
        for (index = 0; index < ENTRIES; index = index + 1) begin
            scan_count = $fscanf(report_file, "%h\n", expected_entry);
            if (dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] !== expected_entry) begin
                $display("FAIL slot map %0d: %h expected %h", index, dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index], expected_entry);
                errors = errors + 1;
            end
        end
        report_file = $fopen({CASES, "tracker_counts.txt"}, "r");
        scan_count = $fscanf(report_file, "%h %h %h\n", expected_reports, expected_evictions, expected_drops);
        if (scan_count != 3 || reports_seen != expected_reports || evictions_seen != expected_evictions
            || drops_seen != expected_drops) begin
            $display("FAIL %0d reports, %0d evictions, %0d dropped; the model has %0d, %0d, %0d", reports_seen,
                     evictions_seen, drops_seen, expected_reports, expected_evictions, expected_drops);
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
        frame_end;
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
        check_length = 1'b1;

        // An acquired report without room waits. Room after 40 cycles: it leaves whole, before a
        // rejected search that came while it waited and would have fitted.
        tx_free = 5'd2;
        reports_seen = 0;
        drops_seen = 0;
        report_cycles = 0;
        @(negedge clk);
        acq_valid = 1'b1;
        acq_stream = 4'd6;
        acq_timing = 24'h012345;
        @(negedge clk);
        acq_valid = 1'b0;
        while (dut.state != STATE_REPORT) @(negedge clk);
        repeat (20) @(negedge clk);
        rej_valid = 1'b1;
        @(negedge clk);
        rej_valid = 1'b0;
        repeat (19) @(negedge clk);
        tx_free = 5'd16;
        wait_quiet;
        if (reports_seen != 2 || drops_seen != 0 || headers[0] != 32'h81000000 + ACQUIRED_WORDS - 1
            || headers[1] != 32'h82000001) begin
            $display("FAIL acquired report with room after 40 cycles: %0d reports (%h, %h), %0d drops",
                     reports_seen, headers[0], headers[1], drops_seen);
            errors = errors + 1;
        end
        $display("acquired report with room after 40 cycles: %0d cycles in REPORT, %0d reports, %0d drops",
                 report_cycles, reports_seen, drops_seen);

        // no room at all: dropped after 64 cycles of waiting, and the tracker goes on
        tx_free = 5'd2;
        reports_seen = 0;
        drops_seen = 0;
        report_cycles = 0;
        @(negedge clk);
        acq_valid = 1'b1;
        acq_stream = 4'd7;
        acq_timing = 24'h054321;
        @(negedge clk);
        acq_valid = 1'b0;
        wait_quiet;
        if (reports_seen != 0 || drops_seen != 1 || report_cycles != 65) begin
            $display("FAIL acquired report without room: %0d cycles in REPORT (65 expected), %0d reports, %0d drops",
                     report_cycles, reports_seen, drops_seen);
            errors = errors + 1;
        end
        $display("acquired report without room: %0d cycles in REPORT, %0d reports, %0d drops",
                 report_cycles, reports_seen, drops_seen);

        // A pass that evicts every entry with no room in the tx FIFO: the pass keeps its length,
        // every eviction is counted, and every evicted report is dropped, as are a status report
        // and a rejected search decided during the pass.
        for (index = 0; index < ENTRIES; index = index + 1) begin
            dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] = {1'b1, index[INDEX_BITS-1:0],
                {(63 - INDEX_BITS - 12){1'b0}}, max_age, index[3:0]};
        end
        tx_free = 5'd0;
        reports_seen = 0;
        drops_seen = 0;
        evictions_seen = 0;
        @(negedge clk);
        frame_end;
        repeat (300) @(negedge clk);
        cfg_rep_valid = 1'b1;
        repeat (3) @(negedge clk);
        rej_valid = 1'b1;
        @(negedge clk);
        rej_valid = 1'b0;
        wait_quiet;
        if (reports_seen != 0 || evictions_seen != ENTRIES || drops_seen != ENTRIES + 2) begin
            $display("FAIL pass evicting every entry without room: %0d reports, %0d evictions, %0d drops (%0d expected)",
                     reports_seen, evictions_seen, drops_seen, ENTRIES + 2);
            errors = errors + 1;
        end
        check_pass_length("pass evicting every entry without room");
        for (index = 0; index < ENTRIES; index = index + 1) begin
            expected_entry = {1'b0, index[INDEX_BITS-1:0], {(63 - INDEX_BITS - 12){1'b0}}, max_age + 8'd1, index[3:0]};
            if (dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index] !== expected_entry) begin
                $display("FAIL slot map %0d after the pass: %h expected %h", index,
                         dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index], expected_entry);
                errors = errors + 1;
            end
        end
        $display("pass evicting all %0d entries without room: %0d cycles, %0d evictions, %0d dropped reports",
                 ENTRIES, PASS_CYCLES, evictions_seen, drops_seen);

        // the same with room: every other eviction finds the report register full
        for (index = 0; index < ENTRIES; index = index + 1) begin
            dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index][63] = 1'b1;
            dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index][11:4] = max_age;
        end
        tx_free = 5'd31;
        reports_seen = 0;
        drops_seen = 0;
        evictions_seen = 0;
        @(negedge clk);
        frame_end;
        wait_quiet;
        if (evictions_seen != ENTRIES || reports_seen + drops_seen != ENTRIES || reports_seen < ENTRIES / 3) begin
            $display("FAIL pass evicting every entry with room: %0d reports, %0d evictions, %0d drops",
                     reports_seen, evictions_seen, drops_seen);
            errors = errors + 1;
        end
        check_pass_length("pass evicting every entry with room");
        $display("pass evicting all %0d entries with room: %0d reports, %0d dropped", ENTRIES, reports_seen, drops_seen);

        // Room for an evicted report but not for the others: during the pass five acquisitions
        // (the fifth finds the queue full), a status report and a rejected search. Drops meet in
        // one cycle, and every report must still be written or counted once.
        for (index = 0; index < ENTRIES; index = index + 1) begin
            dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index][63] = 1'b1;
            dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index][11:4] = max_age;
        end
        tx_free = 5'd3;
        reports_seen = 0;
        drops_seen = 0;
        evictions_seen = 0;
        drops_met = 0;
        @(negedge clk);
        frame_end;
        repeat (100) @(negedge clk);
        for (index = 0; index < 5; index = index + 1) begin
            // the fifth in a cycle where an eviction finds the report register full
            if (index == 4) begin
                while (!(dut.age_evict && dut.track_report_valid)) @(negedge clk);
            end
            acq_valid = 1'b1;
            acq_stream = index[3:0];
            acq_timing = 24'h100000 + index;
            @(negedge clk);
            acq_valid = 1'b0;
        end
        repeat (40) @(negedge clk);
        cfg_rep_valid = 1'b1;
        repeat (61) @(negedge clk);
        rej_valid = 1'b1;
        @(negedge clk);
        rej_valid = 1'b0;
        wait_quiet;
        if (evictions_seen != ENTRIES || reports_seen + drops_seen != ENTRIES + 7 || drops_met == 0) begin
            $display("FAIL reports and drops of a pass with five acquisitions, a status report and a rejected search: %0d + %0d, %0d expected (%0d cycles with drops met)",
                     reports_seen, drops_seen, ENTRIES + 7, drops_met);
            errors = errors + 1;
        end
        check_pass_length("pass with other reports");
        $display("pass with five acquisitions, a status report and a rejected search: %0d reports, %0d drops, %0d cycles with drops met",
                 reports_seen, drops_seen, drops_met);
        tx_free = 5'd16;

        // a pass over an empty map
        for (index = 0; index < ENTRIES; index = index + 1) begin
            dut.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index][63] = 1'b0;
        end
        reports_seen = 0;
        @(negedge clk);
        frame_end;
        wait_quiet;
        check_pass_length("pass over an empty map");
        $display("ageing pass of %0d entries: %0d cycles", ENTRIES, first_pass_cycles);

        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #40000000;
        $display("FAIL watchdog");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
