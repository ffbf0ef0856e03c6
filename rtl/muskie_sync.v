// MUSKIE-SYNC: LDACS air-to-air burst synchronization receiver.
// Samples of 16 streams enter on the west, are searched for bursts, and leave
// equalized on the east. The host link on the north configures the block and
// takes the slot reports. MUSKIE_SLOTS_32 builds the derivative muskie_sync_512,
// with 32 slots a frame and a 512-entry slot map, on the same ports.
`ifdef MUSKIE_SLOTS_32
module muskie_sync_512 (
`else
module muskie_sync (
`endif
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [5:0]  scan_out,

    input  wire [23:0] chan_data,
    input  wire [3:0]  chan_tag,
    input  wire        chan_valid,
    output wire        chan_ready,

    output wire [47:0] dm_data,
    output wire        dm_valid,
    input  wire        dm_ready,

    input  wire [31:0] host_rx_tdata,
    input  wire        host_rx_tvalid,
    input  wire        host_rx_tlast,
    output wire        host_rx_tready,

    output wire [31:0] host_tx_tdata,
    output wire        host_tx_tvalid,
    output wire        host_tx_tlast,
    input  wire        host_tx_tready
);

    localparam LANES = 4;
`ifdef MUSKIE_SLOTS_32
    localparam SLOT_BITS = 5;
`else
    localparam SLOT_BITS = 4;
`endif
    localparam INDEX_BITS = SLOT_BITS + 4;

    // resets
    wire rst_n;

    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(rst_n)
    );

    // scan chains are stitched after placement
    assign scan_out = 6'b000000;

    // capture and history
    wire         cap_valid;
    wire         cap_ready;
    wire [3:0]   cap_stream;
    wire [23:0]  cap_index;
    wire [23:0]  cap_sample;
    wire [383:0] stream_count;

    wire         cd_req;
    wire         cd_gnt;
    wire [3:0]   cd_stream;
    wire [6:0]   cd_index;
    wire         cd_rvalid;
    wire [47:0]  cd_rdata;
    wire         ff_req;
    wire         ff_gnt;
    wire [3:0]   ff_stream;
    wire [6:0]   ff_index;
    wire         ff_wrap;
    wire         ff_rvalid;
    wire [47:0]  ff_rdata;
    wire         sr_req;
    wire         sr_gnt;
    wire [3:0]   sr_stream;
    wire [6:0]   sr_index;
    wire         sr_rvalid;
    wire [23:0]  sr_rdata;

    sample_capture u_capture (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .chan_data(chan_data),
        .chan_tag(chan_tag),
        .chan_valid(chan_valid),
        .chan_ready(chan_ready),
        .cap_valid(cap_valid),
        .cap_ready(cap_ready),
        .cap_stream(cap_stream),
        .cap_index(cap_index),
        .cap_sample(cap_sample),
        .stream_count(stream_count)
    );

    sample_history u_history (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cap_valid(cap_valid),
        .cap_ready(cap_ready),
        .cap_stream(cap_stream),
        .cap_index(cap_index),
        .cap_sample(cap_sample),
        .cd_req(cd_req),
        .cd_stream(cd_stream),
        .cd_index(cd_index),
        .cd_gnt(cd_gnt),
        .cd_rvalid(cd_rvalid),
        .cd_rdata(cd_rdata),
        .ff_req(ff_req),
        .ff_stream(ff_stream),
        .ff_index(ff_index),
        .ff_wrap(ff_wrap),
        .ff_gnt(ff_gnt),
        .ff_rvalid(ff_rvalid),
        .ff_rdata(ff_rdata),
        .sr_req(sr_req),
        .sr_stream(sr_stream),
        .sr_index(sr_index),
        .sr_gnt(sr_gnt),
        .sr_rvalid(sr_rvalid),
        .sr_rdata(sr_rdata)
    );

    // configuration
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
    wire         ref_select;
    wire [5:0]   ref_index;
    wire [9:0]   ref_tap;
    wire         drained;

    // coarse detection and search
    wire         det_valid;
    wire         det_ready;
    wire [3:0]   det_stream;
    wire [23:0]  det_start;
    wire [31:0]  det_p;
    wire [15:0]  search_release;
    wire [15:0]  burst_release;
    wire [15:0]  stream_release;

    assign stream_release = search_release | burst_release;

    wire         cordic_start;
    wire [15:0]  cordic_x;
    wire [15:0]  cordic_y;
    wire         cordic_done;
    wire [15:0]  cordic_angle;

    coarse_detector u_coarse (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cap_valid(cap_valid),
        .cap_ready(cap_ready),
        .cap_stream(cap_stream),
        .cap_index(cap_index),
        .cap_sample(cap_sample),
        .cd_req(cd_req),
        .cd_stream(cd_stream),
        .cd_index(cd_index),
        .cd_gnt(cd_gnt),
        .cd_rvalid(cd_rvalid),
        .cd_rdata(cd_rdata),
        .det_valid(det_valid),
        .det_ready(det_ready),
        .det_stream(det_stream),
        .det_start(det_start),
        .det_p(det_p),
        .stream_release(stream_release),
        .search_enable(search_enable),
        .thr_coarse(thr_coarse),
        .energy_floor(energy_floor),
        .plateau_min(plateau_min)
    );

    cordic_vectoring u_cordic (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cordic_start(cordic_start),
        .cordic_x(cordic_x),
        .cordic_y(cordic_y),
        .cordic_done(cordic_done),
        .cordic_angle(cordic_angle)
    );

    wire         acq_req;
    wire         acq_gnt;
    wire [3:0]   acq_stream;
    wire [23:0]  acq_start;
    wire [15:0]  acq_inc;
    wire         acq_release;
    wire         fft_done;
    wire         bin_req;
    wire [5:0]   bin_index;
    wire         bin_rvalid;
    wire [31:0]  bin_rdata;
    wire         acq_valid;
    wire [23:0]  acq_timing;
    wire [15:0]  acq_frac;
    wire [2:0]   acq_int;
    wire [15:0]  acq_score;
    wire         rej_valid;
    wire [3:0]   rej_stream;
    wire         rej_stage;
    wire [23:0]  rej_start;
    wire         search_busy;

    search_control #(
        .LANES(LANES)
    ) u_search (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .search_enable(search_enable),
        .thr_timing(thr_timing),
        .thr_freq(thr_freq),
        .backoff(backoff),
        .stream_count(stream_count),
        .det_valid(det_valid),
        .det_ready(det_ready),
        .det_stream(det_stream),
        .det_start(det_start),
        .det_p(det_p),
        .stream_release(search_release),
        .cordic_start(cordic_start),
        .cordic_x(cordic_x),
        .cordic_y(cordic_y),
        .cordic_done(cordic_done),
        .cordic_angle(cordic_angle),
        .sr_req(sr_req),
        .sr_gnt(sr_gnt),
        .sr_stream(sr_stream),
        .sr_index(sr_index),
        .sr_rvalid(sr_rvalid),
        .sr_rdata(sr_rdata),
        .ref_select(ref_select),
        .ref_index(ref_index),
        .ref_tap(ref_tap),
        .acq_req(acq_req),
        .acq_gnt(acq_gnt),
        .acq_stream(acq_stream),
        .acq_start(acq_start),
        .acq_inc(acq_inc),
        .fft_done(fft_done),
        .bin_req(bin_req),
        .bin_index(bin_index),
        .bin_rvalid(bin_rvalid),
        .bin_rdata(bin_rdata),
        .acq_release(acq_release),
        .acq_valid(acq_valid),
        .acq_timing(acq_timing),
        .acq_frac(acq_frac),
        .acq_int(acq_int),
        .acq_score(acq_score),
        .rej_valid(rej_valid),
        .rej_stream(rej_stream),
        .rej_stage(rej_stage),
        .rej_start(rej_start),
        .search_busy(search_busy)
    );

    // FFT jobs, equalization and the output queue
    wire         job_valid;
    wire         job_ready;
    wire [3:0]   job_stream;
    wire [23:0]  job_start;
    wire [15:0]  job_inc;
    wire         job_data;
    wire [2:0]   job_symbol;
    wire [8:0]   queue_free;
    wire         reserve_valid;
    wire [6:0]   reserve_count;
    wire         err_valid;
    wire         err_ready;
    wire [47:0]  err_word;
    wire         symbol_dropped;

    job_scheduler u_scheduler (
        .clk(core_clk),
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
        .stream_release(burst_release),
        .symbol_dropped(symbol_dropped)
    );

    fft_engine u_fft_engine (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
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

    // slot map, reports and configuration
    wire         seed_valid;
    wire         seed_ready;
    wire [INDEX_BITS-1:0] seed_index;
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
        .scan_en(scan_en),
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
        .stream0_count(stream_count[23:0]),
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
        .scan_en(scan_en),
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
        .report_dropped(report_dropped),
        .symbol_dropped(symbol_dropped),
        .rej_valid(rej_valid),
        .entry_evicted(entry_evicted)
    );

    // host link
    host_link u_host_link (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .core_rst_n(core_rst_n),
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .host_rx_tdata(host_rx_tdata),
        .host_rx_tvalid(host_rx_tvalid),
        .host_rx_tlast(host_rx_tlast),
        .host_rx_tready(host_rx_tready),
        .host_tx_tdata(host_tx_tdata),
        .host_tx_tvalid(host_tx_tvalid),
        .host_tx_tlast(host_tx_tlast),
        .host_tx_tready(host_tx_tready),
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

endmodule
