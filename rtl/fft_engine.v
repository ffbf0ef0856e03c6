// FFT datapath from the history pair reads to the demapper port
module fft_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        job_valid,
    output wire        job_ready,
    input  wire [3:0]  job_stream,
    input  wire [23:0] job_start,
    input  wire [15:0] job_inc,
    input  wire        job_data,
    input  wire [2:0]  job_symbol,

    output wire        ff_req,
    input  wire        ff_gnt,
    output wire [3:0]  ff_stream,
    output wire [6:0]  ff_index,
    output wire        ff_wrap,
    input  wire        ff_rvalid,
    input  wire [47:0] ff_rdata,

    output wire        fft_done,
    input  wire        bin_req,
    input  wire [5:0]  bin_index,
    output wire        bin_rvalid,
    output wire [31:0] bin_rdata,
    input  wire        acq_release,

    input  wire        acq_valid,
    input  wire [3:0]  acq_stream,
    input  wire [1:0]  backoff,

    input  wire [63:0] pilot_mask,
    input  wire [63:0] pilot_sign,

    output wire [8:0]  queue_free,
    input  wire        reserve_valid,
    input  wire [6:0]  reserve_count,
    input  wire        err_valid,
    output wire        err_ready,
    input  wire [47:0] err_word,

    output wire [47:0] dm_data,
    output wire        dm_valid,
    input  wire        dm_ready
);

    wire        data_clk;
    wire        clock_enable;
    wire        job_accept;
    wire        load_issue;
    wire        load_odd;
    wire        rotated_valid;
    wire [4:0]  rotated_tag;
    wire [31:0] rotated_low;
    wire [31:0] rotated_high;
    wire        walk_start;
    wire        walk_done;
    wire        pilot_read;
    wire [4:0]  pilot_address;
    wire        symbol_read;
    wire [4:0]  symbol_address;
    wire [63:0] read_word;
    wire        operand_load;
    wire [16:0] operand_a_re;
    wire [16:0] operand_a_im;
    wire        operand_scale;
    wire [15:0] operand_scaled_re;
    wire [15:0] operand_scaled_im;
    wire [15:0] operand_b_re;
    wire [15:0] operand_b_sum;
    wire [15:0] operand_b_negated;
    wire [33:0] product_re;
    wire [33:0] product_im;
    wire        step_update;
    wire [5:0]  step_position;
    wire [31:0] channel;
    wire        eq_valid;
    wire [47:0] eq_word;

    // Only the low seven bits of the window start address the history.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] window_start = job_start;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .scan_en(scan_en),
        .gated_clk(data_clk)
    );

    phase_rotator u_rotator (
        .clk(data_clk),
        .rst_n(rst_n),
        .start(job_accept),
        .step(job_inc),
        .issue(load_issue),
        .issue_odd(load_odd),
        .issue_wrap(ff_wrap),
        .sample_valid(ff_rvalid),
        .samples(ff_rdata),
        .rotated_valid(rotated_valid),
        .rotated_tag(rotated_tag),
        .rotated_low(rotated_low),
        .rotated_high(rotated_high)
    );

    fft64 u_fft (
        .clk(clk),
        .data_clk(data_clk),
        .rst_n(rst_n),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_stream(job_stream),
        .job_index(window_start[6:0]),
        .job_data(job_data),
        .job_accept(job_accept),
        .clock_enable(clock_enable),
        .acq_valid(acq_valid),
        .acq_stream(acq_stream),
        .backoff(backoff),
        .ff_req(ff_req),
        .ff_gnt(ff_gnt),
        .ff_stream(ff_stream),
        .ff_index(ff_index),
        .ff_wrap(ff_wrap),
        .load_issue(load_issue),
        .load_odd(load_odd),
        .rotated_valid(rotated_valid),
        .rotated_tag(rotated_tag),
        .rotated_low(rotated_low),
        .rotated_high(rotated_high),
        .fft_done(fft_done),
        .bin_req(bin_req),
        .bin_index(bin_index),
        .bin_rvalid(bin_rvalid),
        .bin_rdata(bin_rdata),
        .acq_release(acq_release),
        .walk_start(walk_start),
        .walk_done(walk_done),
        .pilot_read(pilot_read),
        .pilot_address(pilot_address),
        .symbol_read(symbol_read),
        .symbol_address(symbol_address),
        .read_word(read_word),
        .operand_load(operand_load),
        .operand_a_re(operand_a_re),
        .operand_a_im(operand_a_im),
        .operand_scale(operand_scale),
        .operand_scaled_re(operand_scaled_re),
        .operand_scaled_im(operand_scaled_im),
        .operand_b_re(operand_b_re),
        .operand_b_sum(operand_b_sum),
        .operand_b_negated(operand_b_negated),
        .product_re(product_re),
        .product_im(product_im)
    );

    channel_estimator u_estimator (
        .clk(data_clk),
        .rst_n(rst_n),
        .start(job_accept),
        .pilot_mask(pilot_mask),
        .pilot_sign(pilot_sign),
        .step_update(step_update),
        .step_position(step_position),
        .read_word(read_word),
        .pilot_read(pilot_read),
        .pilot_address(pilot_address),
        .channel(channel)
    );

    equalizer u_equalizer (
        .clk(data_clk),
        .rst_n(rst_n),
        .start(job_accept),
        .job_stream(job_stream),
        .job_symbol(job_symbol),
        .walk_start(walk_start),
        .walk_done(walk_done),
        .pilot_mask(pilot_mask),
        .channel(channel),
        .read_word(read_word),
        .product_re(product_re),
        .product_im(product_im),
        .step_update(step_update),
        .step_position(step_position),
        .symbol_read(symbol_read),
        .symbol_address(symbol_address),
        .operand_load(operand_load),
        .operand_a_re(operand_a_re),
        .operand_a_im(operand_a_im),
        .operand_scale(operand_scale),
        .operand_scaled_re(operand_scaled_re),
        .operand_scaled_im(operand_scaled_im),
        .operand_b_re(operand_b_re),
        .operand_b_sum(operand_b_sum),
        .operand_b_negated(operand_b_negated),
        .eq_valid(eq_valid),
        .eq_word(eq_word)
    );

    output_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .eq_valid(eq_valid),
        .eq_word(eq_word),
        .err_valid(err_valid),
        .err_ready(err_ready),
        .err_word(err_word),
        .reserve_valid(reserve_valid),
        .reserve_count(reserve_count),
        .queue_free(queue_free),
        .dm_data(dm_data),
        .dm_valid(dm_valid),
        .dm_ready(dm_ready)
    );

endmodule
