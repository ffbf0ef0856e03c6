`timescale 1ns/1ps
// Clock gates of the slot tracker, the decoder and the host link: closed while idle, each opened by its load
module gates_control_tb;

    localparam GATES = 31;
    localparam IDLE_CYCLES = 1500;

    reg core_clk = 1'b0;
    reg host_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg host_rst_n = 1'b0;

    always #4.3475 core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #10 host_clk = ~host_clk;
    end

    wire rst_n;

    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .test_mode(1'b0),
        .rst_out_n(rst_n)
    );

    // search and scheduler side
    reg         acq_valid = 1'b0;
    reg  [3:0]  acq_stream = 4'd0;
    reg  [23:0] acq_timing = 24'd0;
    reg  [15:0] acq_frac = 16'd0;
    reg  [2:0]  acq_int = 3'd0;
    reg  [15:0] acq_score = 16'd0;
    reg         rej_valid = 1'b0;
    reg  [3:0]  rej_stream = 4'd0;
    reg         rej_stage = 1'b0;
    reg  [23:0] rej_start = 24'd0;
    reg  [23:0] stream0_count = 24'd1;
    reg         symbol_dropped = 1'b0;

    // host side
    reg  [31:0] host_rx_tdata = 32'd0;
    reg         host_rx_tvalid = 1'b0;
    reg         host_rx_tlast = 1'b0;
    wire        host_rx_tready;
    wire [31:0] host_tx_tdata;
    wire        host_tx_tvalid;
    wire        host_tx_tlast;

    // between the units, named as in the top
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
    wire [9:0]   ref_tap;
    wire         seed_valid;
    wire         seed_ready;
`ifdef MUSKIE_SLOTS_32
    wire [8:0]   seed_index;
`else
    wire [7:0]   seed_index;
`endif
    wire [63:0]  seed_entry;
    wire         cfg_rep_valid;
    wire         cfg_rep_ready;
    wire [2:0]   cfg_rep_len;
    wire [127:0] cfg_rep_words;
    wire         report_dropped;
    wire         entry_evicted;
    wire         rx_valid;
    wire         rx_ready;
    wire [31:0]  rx_data;
    wire         rx_last;
    wire         rx_marker;
    wire         tx_valid;
    wire         tx_ready;
    wire [31:0]  tx_data;
    wire         tx_last;
    wire [4:0]   tx_free;
    wire         sweep_done;

    slot_tracker u_tracker (
        .clk(core_clk),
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
        .cfg_rep_len(cfg_rep_len),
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

    config_decoder u_config (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .rx_valid(rx_valid),
        .rx_ready(rx_ready),
        .rx_data(rx_data),
        .rx_last(rx_last),
        .rx_marker(rx_marker),
        .drained(1'b1),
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
        .ref_select(1'b0),
        .ref_index(6'd0),
        .ref_tap(ref_tap),
        .seed_valid(seed_valid),
        .seed_ready(seed_ready),
        .seed_index(seed_index),
        .seed_entry(seed_entry),
        .cfg_rep_valid(cfg_rep_valid),
        .cfg_rep_ready(cfg_rep_ready),
        .cfg_rep_len(cfg_rep_len),
        .cfg_rep_words(cfg_rep_words),
        .report_dropped(report_dropped),
        .symbol_dropped(symbol_dropped),
        .rej_valid(rej_valid),
        .entry_evicted(entry_evicted)
    );

    host_link u_host_link (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .core_rst_n(core_rst_n),
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .host_rx_tdata(host_rx_tdata),
        .host_rx_tvalid(host_rx_tvalid),
        .host_rx_tlast(host_rx_tlast),
        .host_rx_tready(host_rx_tready),
        .host_tx_tdata(host_tx_tdata),
        .host_tx_tvalid(host_tx_tvalid),
        .host_tx_tlast(host_tx_tlast),
        .host_tx_tready(1'b1),
        .rx_valid(rx_valid),
        .rx_ready(rx_ready),
        .rx_data(rx_data),
        .rx_last(rx_last),
        .rx_marker(rx_marker),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_data(tx_data),
        .tx_last(tx_last),
        .tx_free(tx_free),
        .sweep_done(sweep_done)
    );

    // gate enables under test
    wire [GATES-1:0] enable;
    reg  [8*56-1:0]  gate_name [0:GATES-1];

    assign enable[0] = u_tracker.u_ram_read_gate.enable;
    assign enable[1] = u_tracker.acq_entry[0].u_acq_gate.enable;
    assign enable[2] = u_tracker.acq_entry[1].u_acq_gate.enable;
    assign enable[3] = u_tracker.acq_entry[2].u_acq_gate.enable;
    assign enable[4] = u_tracker.acq_entry[3].u_acq_gate.enable;
    assign enable[5] = u_tracker.u_sweep_gate.enable;
    assign enable[6] = u_tracker.u_age_index_gate.enable;
    assign enable[7] = u_tracker.u_op_gate.enable;
    assign enable[8] = u_tracker.u_predict_gate.enable;
    assign enable[9] = u_tracker.u_ram_address_gate.enable;
    assign enable[10] = u_tracker.u_ram_write_data_gate.enable;
    assign enable[11] = u_tracker.u_track_report_gate.enable;
    assign enable[12] = u_tracker.u_reject_gate.enable;
    assign enable[13] = u_tracker.u_send_gate.enable;
    assign enable[14] = u_config.u_header_gate.enable;
    assign enable[15] = u_config.u_index_gate.enable;
    assign enable[16] = u_config.u_threshold_word_gate.enable;
    assign enable[17] = u_config.u_dropped_reports_gate.enable;
    assign enable[18] = u_config.u_dropped_symbols_gate.enable;
    assign enable[19] = u_config.u_rejected_searches_gate.enable;
    assign enable[20] = u_config.u_evictions_gate.enable;
    assign enable[21] = u_config.u_report_gate.enable;
    assign enable[22] = u_host_link.u_rx_word_gate.enable;
    assign enable[23] = u_host_link.u_tx_fifo.storage[0].gated.u_memory_gate.enable;
    assign enable[24] = u_host_link.u_tx_fifo.storage[1].gated.u_memory_gate.enable;
    assign enable[25] = u_host_link.u_tx_fifo.storage[2].gated.u_memory_gate.enable;
    assign enable[26] = u_host_link.u_tx_fifo.storage[3].gated.u_memory_gate.enable;
    assign enable[27] = u_host_link.u_tx_fifo.storage[4].gated.u_memory_gate.enable;
    assign enable[28] = u_host_link.u_tx_fifo.storage[5].gated.u_memory_gate.enable;
    assign enable[29] = u_host_link.u_tx_fifo.storage[6].gated.u_memory_gate.enable;
    assign enable[30] = u_host_link.u_tx_fifo.storage[7].gated.u_memory_gate.enable;

    initial begin
        gate_name[0] = "u_tracker.u_ram_read_gate";
        gate_name[1] = "u_tracker.acq_entry[0].u_acq_gate";
        gate_name[2] = "u_tracker.acq_entry[1].u_acq_gate";
        gate_name[3] = "u_tracker.acq_entry[2].u_acq_gate";
        gate_name[4] = "u_tracker.acq_entry[3].u_acq_gate";
        gate_name[5] = "u_tracker.u_sweep_gate";
        gate_name[6] = "u_tracker.u_age_index_gate";
        gate_name[7] = "u_tracker.u_op_gate";
        gate_name[8] = "u_tracker.u_predict_gate";
        gate_name[9] = "u_tracker.u_ram_address_gate";
        gate_name[10] = "u_tracker.u_ram_write_data_gate";
        gate_name[11] = "u_tracker.u_track_report_gate";
        gate_name[12] = "u_tracker.u_reject_gate";
        gate_name[13] = "u_tracker.u_send_gate";
        gate_name[14] = "u_config.u_header_gate";
        gate_name[15] = "u_config.u_index_gate";
        gate_name[16] = "u_config.u_threshold_word_gate";
        gate_name[17] = "u_config.u_dropped_reports_gate";
        gate_name[18] = "u_config.u_dropped_symbols_gate";
        gate_name[19] = "u_config.u_rejected_searches_gate";
        gate_name[20] = "u_config.u_evictions_gate";
        gate_name[21] = "u_config.u_report_gate";
        gate_name[22] = "u_host_link.u_rx_word_gate";
        gate_name[23] = "u_host_link.u_tx_fifo.storage[0].gated.u_memory_gate";
        gate_name[24] = "u_host_link.u_tx_fifo.storage[1].gated.u_memory_gate";
        gate_name[25] = "u_host_link.u_tx_fifo.storage[2].gated.u_memory_gate";
        gate_name[26] = "u_host_link.u_tx_fifo.storage[3].gated.u_memory_gate";
        gate_name[27] = "u_host_link.u_tx_fifo.storage[4].gated.u_memory_gate";
        gate_name[28] = "u_host_link.u_tx_fifo.storage[5].gated.u_memory_gate";
        gate_name[29] = "u_host_link.u_tx_fifo.storage[6].gated.u_memory_gate";
        gate_name[30] = "u_host_link.u_tx_fifo.storage[7].gated.u_memory_gate";
    end

    // counts per gate, taken in the low half of each core cycle, where the latch of the gate is open
    localparam PHASE_OTHER = 0;
    localparam PHASE_IDLE = 1;
    localparam PHASE_ACTIVE = 2;

    integer phase = PHASE_OTHER;
    integer idle_cycles = 0;
    integer idle_open [0:GATES-1];
    integer active_open [0:GATES-1];
    integer gate;
    integer errors = 0;
    integer words_out = 0;

    initial begin
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            idle_open[gate] = 0;
            active_open[gate] = 0;
        end
    end

    always @(negedge core_clk) begin
        if (phase == PHASE_IDLE) begin
            idle_cycles = idle_cycles + 1;
        end
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            if (enable[gate] !== 1'b0 && phase == PHASE_IDLE) begin
                idle_open[gate] = idle_open[gate] + 1;
            end
            if (enable[gate] === 1'b1 && phase == PHASE_ACTIVE) begin
                active_open[gate] = active_open[gate] + 1;
            end
        end
    end

    // host rx, one word every other host cycle
    task host_word;
        input [31:0] data;
        input        last;
        begin
            @(posedge host_clk);
            host_rx_tdata <= data;
            host_rx_tlast <= last;
            host_rx_tvalid <= 1'b1;
            @(posedge host_clk);
            while (!host_rx_tready) begin
                @(posedge host_clk);
            end
            host_rx_tvalid <= 1'b0;
            host_rx_tlast <= 1'b0;
        end
    endtask

    task core_cycles;
        input integer count;
        integer step;
        begin
            for (step = 0; step < count; step = step + 1) begin
                @(posedge core_clk);
            end
        end
    endtask

    task acquisition;
        input [3:0]  stream;
        input [23:0] timing;
        begin
            @(posedge core_clk);
            acq_valid <= 1'b1;
            acq_stream <= stream;
            acq_timing <= timing;
            acq_frac <= {stream, 12'h0a5};
            acq_int <= stream[2:0];
            acq_score <= {timing[7:0], 8'h3c};
        end
    endtask

    // tracker, decoder and link all quiet
    task wait_quiet;
        integer quiet;
        integer waited;
        begin
            quiet = 0;
            waited = 0;
            while (quiet < 50 && waited < 20000) begin
                @(posedge core_clk);
                waited = waited + 1;
                if (u_tracker.state == 4'd1 && u_tracker.order_empty && !u_tracker.any_pending
                    && !u_tracker.sending && !cfg_rep_valid && !seed_valid && !rx_valid
                    && !host_tx_tvalid && tx_free == 5'd8) begin
                    quiet = quiet + 1;
                end else begin
                    quiet = 0;
                end
            end
            if (quiet < 50) begin
                $display("FAIL the units did not become quiet");
                errors = errors + 1;
            end
        end
    endtask

    always @(posedge host_clk) begin
        if (host_tx_tvalid) begin
            words_out = words_out + 1;
        end
    end

    initial begin
        // reset, sweep and link up
        phase = PHASE_ACTIVE;
        core_cycles(4);
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;
        while (!host_rx_tready) begin
            @(posedge host_clk);
        end
        wait_quiet;

        phase = PHASE_IDLE;
        core_cycles(IDLE_CYCLES);
        phase = PHASE_ACTIVE;

        // thresholds with max_age 0 and slot_shift 0, so the next frame end evicts every entry
        host_word(32'h01000002, 1'b0);
        host_word(32'h80303034, 1'b0);
        host_word(32'h00400004, 1'b1);

        // status request, then one seed
        host_word(32'h02000001, 1'b0);
        host_word(32'h00000002, 1'b1);
        host_word(32'h06000003, 1'b0);
        host_word(32'h00000021, 1'b0);
        host_word(32'h80000000, 1'b0);
        host_word(32'h00000040, 1'b1);
        wait_quiet;

        // six acquisitions back to back: the sixth finds the queue full and is dropped
        acquisition(4'd1, 24'h000101);
        acquisition(4'd2, 24'h000202);
        acquisition(4'd3, 24'h000303);
        acquisition(4'd4, 24'h000404);
        acquisition(4'd5, 24'h000505);
        acquisition(4'd6, 24'h000606);
        @(posedge core_clk);
        acq_valid <= 1'b0;

        // a rejected search and a dropped symbol
        @(posedge core_clk);
        rej_valid <= 1'b1;
        rej_stream <= 4'd9;
        rej_start <= 24'h123456;
        symbol_dropped <= 1'b1;
        @(posedge core_clk);
        rej_valid <= 1'b0;
        symbol_dropped <= 1'b0;
        wait_quiet;

        // frame end of stream 0 on both products: the ageing pass evicts the entries written above
        @(posedge core_clk);
        stream0_count <= 24'd32;
        wait_quiet;

        phase = PHASE_IDLE;
        core_cycles(IDLE_CYCLES);
        phase = PHASE_OTHER;

        // verdict
        if (idle_cycles != 2 * IDLE_CYCLES) begin
            $display("FAIL %0d idle cycles counted, %0d expected", idle_cycles, 2 * IDLE_CYCLES);
            errors = errors + 1;
        end
        if (words_out == 0) begin
            $display("FAIL no word left on host_tx");
            errors = errors + 1;
        end
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            if (idle_open[gate] != 0) begin
                $display("FAIL %0s: enable not low in %0d of %0d idle cycles", gate_name[gate], idle_open[gate], idle_cycles);
                errors = errors + 1;
            end else if (active_open[gate] == 0) begin
                $display("FAIL %0s: never opened", gate_name[gate]);
                errors = errors + 1;
            end else begin
                $display("PASS %0s: closed in %0d idle cycles, open in %0d active cycles", gate_name[gate], idle_cycles, active_open[gate]);
            end
        end
        $display("%0d gates, %0d host_tx words, %0d evictions, %0d dropped reports", GATES, words_out,
                 u_config.evictions, u_config.dropped_reports);
        if (errors == 0) begin
            $display("gates_control_tb: PASS");
        end else begin
            $display("gates_control_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #5_000_000;
        $display("FAIL watchdog");
        $display("gates_control_tb: FAIL, watchdog");
        $finish;
    end

endmodule
