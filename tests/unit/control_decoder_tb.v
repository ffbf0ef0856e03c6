`timescale 1ns/1ps
// config_decoder against the model's cases in tests/cases/control/decoder_* (control_512/ with
// MUSKIE_SLOTS_32)
module control_decoder_tb;

`ifdef MUSKIE_SLOTS_32
    localparam INDEX_BITS = 9;
    localparam CASES = "tests/cases/control_512/";
`else
    localparam INDEX_BITS = 8;
    localparam CASES = "tests/cases/control/";
`endif

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    real half_period = 4.3475;

    always #(half_period) clk = ~clk;

    reg          rx_valid = 1'b0;
    wire         rx_ready;
    reg  [31:0]  rx_data = 32'd0;
    reg          rx_last = 1'b0;
    reg          rx_marker = 1'b0;
    reg          drained = 1'b0;
    wire         search_enable;
    wire [7:0]   thr_coarse;
    wire [7:0]   thr_timing;
    wire [7:0]   thr_freq;
    wire [3:0]   plateau_min;
    wire [1:0]   backoff;
    wire [15:0]  energy_floor;
    wire [7:0]   max_age;
    wire [3:0]   slot_shift;
    wire [3:0]   data_symbols;
    wire [63:0]  pilot_mask;
    wire [63:0]  pilot_sign;
    reg          ref_select = 1'b0;
    reg  [5:0]   ref_index = 6'd0;
    wire [9:0]   ref_tap;
    wire         seed_valid;
    reg          seed_ready = 1'b0;
    wire [INDEX_BITS-1:0] seed_index;
    wire [63:0]  seed_entry;
    wire         cfg_rep_valid;
    reg          cfg_rep_ready = 1'b0;
    wire [2:0]   cfg_rep_len;
    wire [127:0] cfg_rep_words;
    reg  [3:0]   pulses = 4'd0;

    config_decoder dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .rx_valid(rx_valid),
        .rx_ready(rx_ready),
        .rx_data(rx_data),
        .rx_last(rx_last),
        .rx_marker(rx_marker),
        .drained(drained),
        .search_enable(search_enable),
        .thr_coarse(thr_coarse),
        .thr_timing(thr_timing),
        .thr_freq(thr_freq),
        .plateau_min(plateau_min),
        .backoff(backoff),
        .energy_floor(energy_floor),
        .max_age(max_age),
        .slot_shift(slot_shift),
        .data_symbols(data_symbols),
        .pilot_mask(pilot_mask),
        .pilot_sign(pilot_sign),
        .ref_select(ref_select),
        .ref_index(ref_index),
        .ref_tap(ref_tap),
        .seed_valid(seed_valid),
        .seed_ready(seed_ready),
        .seed_index(seed_index),
        .seed_entry(seed_entry),
        .cfg_rep_valid(cfg_rep_valid),
        .cfg_rep_ready(cfg_rep_ready),
        .cfg_rep_len(cfg_rep_len),
        .cfg_rep_words(cfg_rep_words),
        .report_dropped(pulses[0]),
        .symbol_dropped(pulses[1]),
        .rej_valid(pulses[2]),
        .entry_evicted(pulses[3])
    );

    integer errors = 0;
    integer seeds_seen = 0;
    integer reports_seen = 0;
    integer seed_file;
    integer status_file;
    integer scan_count;
    reg [INDEX_BITS-1:0] expected_index;
    reg [63:0]  expected_entry;
    reg [31:0]  expected_word [0:3];

    // seed port acts like the slot tracker
    always @(posedge clk) begin
        seed_ready <= 1'b0;
        if (seed_valid && !seed_ready && ($random & 3) == 0) begin
            seed_ready <= 1'b1;
            scan_count = $fscanf(seed_file, "%h %h\n", expected_index, expected_entry);
            if (scan_count != 2 || seed_index !== expected_index || seed_entry !== expected_entry) begin
                $display("FAIL seed %0d: got %h %h expected %h %h", seeds_seen, seed_index, seed_entry, expected_index, expected_entry);
                errors = errors + 1;
            end
            seeds_seen = seeds_seen + 1;
        end
    end

    // status reports taken like the arbiter does
    always @(negedge clk) begin
        cfg_rep_ready = cfg_rep_valid & (($random & 1) == 0);
    end

    always @(posedge clk) begin
        if (cfg_rep_valid && cfg_rep_ready) begin
            scan_count = $fscanf(status_file, "%h %h %h %h\n", expected_word[0], expected_word[1], expected_word[2], expected_word[3]);
            if (scan_count != 4 || cfg_rep_len !== 3'd4
                || cfg_rep_words !== {expected_word[0], expected_word[1], expected_word[2], expected_word[3]}) begin
                $display("FAIL status %0d: got %h expected %h %h %h %h", reports_seen, cfg_rep_words,
                         expected_word[0], expected_word[1], expected_word[2], expected_word[3]);
                errors = errors + 1;
            end
            reports_seen = reports_seen + 1;
        end
    end

    // words and checkpoints
    integer     word_file;
    integer     check_file;
    integer     line_number;
    integer     next_check;
    integer     gap;
    integer     index;
    reg [3:0]   line_pulses;
    reg         line_drained;
    reg [1:0]   line_present;
    reg         line_last;
    reg [31:0]  line_word;
    reg [3:0]   e_valid;
    reg [7:0]   e_coarse;
    reg [7:0]   e_timing;
    reg [7:0]   e_freq;
    reg [1:0]   e_backoff;
    reg [3:0]   e_plateau;
    reg [15:0]  e_floor;
    reg [7:0]   e_age;
    reg [3:0]   e_shift;
    reg [3:0]   e_symbols;
    reg [15:0]  e_rejected;
    reg [63:0]  e_mask;
    reg [63:0]  e_sign;
    integer     e_seeds;
    integer     e_reports;
    reg [9:0]   e_tap1;
    reg [9:0]   e_tap2;
    integer     checks_done = 0;

    task read_check;
        begin
            scan_count = $fscanf(check_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                                 next_check, e_valid, e_coarse, e_timing, e_freq, e_backoff, e_plateau,
                                 e_floor, e_age, e_shift, e_symbols, e_rejected, e_mask, e_sign,
                                 e_seeds, e_reports);
            if (scan_count != 16) begin
                next_check = -1;
            end
        end
    endtask

    task compare_state;
        begin
            if ({search_enable, dut.reference1_valid, dut.reference2_valid, dut.pilot_valid} !== e_valid
                || thr_coarse !== e_coarse || thr_timing !== e_timing || thr_freq !== e_freq
                || backoff !== e_backoff || plateau_min !== e_plateau || energy_floor !== e_floor
                || max_age !== e_age || slot_shift !== e_shift || data_symbols !== e_symbols
                || dut.rejected_packets !== e_rejected
                || (e_valid[0] && (pilot_mask !== e_mask || pilot_sign !== e_sign))
                || seeds_seen != e_seeds || reports_seen != e_reports) begin
                $display("FAIL state after line %0d: valid %b/%b thr %h %h %h %h %h floor %h age %h shift %h sym %h rej %0d/%0d seeds %0d/%0d reports %0d/%0d",
                         line_number, {search_enable, dut.reference1_valid, dut.reference2_valid, dut.pilot_valid}, e_valid,
                         thr_coarse, thr_timing, thr_freq, backoff, plateau_min, energy_floor, max_age, slot_shift,
                         data_symbols, dut.rejected_packets, e_rejected, seeds_seen, e_seeds, reports_seen, e_reports);
                errors = errors + 1;
            end
            checks_done = checks_done + 1;
        end
    endtask

    initial begin
        word_file = $fopen({CASES, "decoder_words.txt"}, "r");
        check_file = $fopen({CASES, "decoder_checks.txt"}, "r");
        seed_file = $fopen({CASES, "decoder_seeds.txt"}, "r");
        status_file = $fopen({CASES, "decoder_status.txt"}, "r");
        if (word_file == 0 || check_file == 0 || seed_file == 0 || status_file == 0) begin
            $display("FAIL case files missing");
            $finish;
        end
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (2) @(posedge clk);
        read_check;
        line_number = 0;
        if (next_check == 0) begin
            compare_state;
            read_check;
        end
        while ($fscanf(word_file, "%h %h %h %h %h\n", line_pulses, line_drained, line_present, line_last, line_word) == 5) begin
            gap = $random & 3;
            repeat (gap) @(posedge clk);
            #1;
            drained = line_drained;
            if (line_present) begin
                rx_valid = 1'b1;
                rx_data = line_word;
                rx_last = line_last;
                rx_marker = (line_present == 2);
                @(posedge clk);
                while (!rx_ready) @(posedge clk);
                #1 rx_valid = 1'b0;
                rx_data = $random;
                rx_marker = 1'b0;
            end else begin
                pulses = line_pulses;
                @(posedge clk);
                #1 pulses = 4'd0;
            end
            line_number = line_number + 1;
            if (line_number == next_check) begin
                repeat (90) @(posedge clk);
                compare_state;
                read_check;
            end
        end

        // reference tables through the read port
        word_file = $fopen({CASES, "decoder_tables.txt"}, "r");
        for (index = 0; index < 64; index = index + 1) begin
            scan_count = $fscanf(word_file, "%h %h\n", e_tap1, e_tap2);
            @(negedge clk);
            ref_select = 1'b0;
            ref_index = index[5:0];
            @(negedge clk);
            if (dut.reference1_valid && ref_tap !== e_tap1) begin
                $display("FAIL reference 1 tap %0d: %h expected %h", index, ref_tap, e_tap1);
                errors = errors + 1;
            end
            ref_select = 1'b1;
            @(negedge clk);
            if (dut.reference2_valid && ref_tap !== e_tap2) begin
                $display("FAIL reference 2 tap %0d: %h expected %h", index, ref_tap, e_tap2);
                errors = errors + 1;
            end
        end
        if (!dut.reference1_valid || !dut.reference2_valid) begin
            $display("NOTE a reference table ended invalid, its taps were not compared");
        end

        // every output again after a core reset
        check_file = $fopen({CASES, "decoder_reset.txt"}, "r");
        read_check;
        if (next_check < 0) begin
            $display("FAIL no state after the core reset in decoder_reset.txt");
            errors = errors + 1;
        end else begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (2) @(posedge clk);
            #1 rst_n = 1'b1;
            repeat (2) @(posedge clk);
            compare_state;
        end

        if (checks_done < 100) begin
            $display("FAIL only %0d checkpoints compared", checks_done);
            errors = errors + 1;
        end
        $display("decoder: %0d lines, %0d checkpoints, %0d seeds, %0d status reports", line_number, checks_done, seeds_seen, reports_seen);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL watchdog");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
