// Timing and frequency search for up to 16 queued bursts, one per stream.
// A search is queued when the detector fires and the CORDIC has given its fractional step. Queue
// entries circulate in a ring of 16 registers, so every entry passes one read and write point
// once every 16 cycles; there we check deadlines, keep the ready round with the least margin, and
// hand searches to the FFT. The lanes run one round (or frequency pass) at a time, streaming
// 63 + n samples through the shift-add block, and the peak search keeps each search's running
// result, which goes back into the ring between rounds.
module search_control #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         search_enable,
    input  wire [7:0]   thr_timing,
    input  wire [7:0]   thr_freq,
    input  wire [1:0]   backoff,
    input  wire [383:0] stream_count,

    input  wire         det_valid,
    output wire         det_ready,
    input  wire [3:0]   det_stream,
    input  wire [23:0]  det_start,
    input  wire [31:0]  det_p,
    output reg  [15:0]  stream_release,

    output reg          cordic_start,
    output reg  [15:0]  cordic_x,
    output reg  [15:0]  cordic_y,
    input  wire         cordic_done,
    input  wire [15:0]  cordic_angle,

    output reg          sr_req,
    input  wire         sr_gnt,
    output reg  [3:0]   sr_stream,
    output reg  [6:0]   sr_index,
    input  wire         sr_rvalid,
    input  wire [23:0]  sr_rdata,

    output reg          ref_select,
    output wire [5:0]   ref_index,
    input  wire [9:0]   ref_tap,

    output reg          acq_req,
    input  wire         acq_gnt,
    output wire [3:0]   acq_stream,
    output reg  [23:0]  acq_start,
    output wire [15:0]  acq_inc,
    input  wire         fft_done,
    output reg          bin_req,
    output reg  [5:0]   bin_index,
    input  wire         bin_rvalid,
    input  wire [31:0]  bin_rdata,
    output reg          acq_release,

    output reg          acq_valid,
    output wire [23:0]  acq_timing,
    output wire [15:0]  acq_frac,
    output reg  [2:0]   acq_int,
    output wire [15:0]  acq_score,
    output reg          rej_valid,
    output reg  [3:0]   rej_stream,
    output reg          rej_stage,
    output reg  [23:0]  rej_start,
    output reg          search_busy
);

    localparam integer TIMING_ROUNDS = (32 + LANES - 1) / LANES;
    localparam integer FREQ_PASSES = (5 + LANES - 1) / LANES;
    localparam integer LAST_ROUND_SIZE = 32 - LANES * (TIMING_ROUNDS - 1);
    localparam integer LAST_PASS_SIZE = 5 - LANES * (FREQ_PASSES - 1);
    localparam integer ROUNDS_LESS_ONE = TIMING_ROUNDS - 1;
    localparam integer PASSES_LESS_ONE = FREQ_PASSES - 1;
    localparam [3:0] LANE_COUNT = LANES[3:0];
    localparam [3:0] ROUND_LAST = ROUNDS_LESS_ONE[3:0];
    localparam [3:0] ROUND_LAST_SIZE = LAST_ROUND_SIZE[3:0];
    localparam [2:0] PASS_LAST = PASSES_LESS_ONE[2:0];
    localparam [3:0] PASS_LAST_SIZE = LAST_PASS_SIZE[3:0];
    localparam [3:0] DRAIN_LAST = 4'd10;

    // queue entry: stage, c, CORDIC angle / 32, next round, then the running peak state
    localparam ENTRY = 93;
    localparam [1:0] EMPTY = 2'd0;
    localparam [1:0] TIMING = 2'd1;
    localparam [1:0] FREQ = 2'd2;

    localparam [1:0] WB_STATE = 2'd0;
    localparam [1:0] WB_PASS = 2'd1;
    localparam [1:0] WB_FAIL = 2'd2;
    localparam [1:0] WB_EXPIRED = 2'd3;

    localparam [2:0] L_IDLE = 3'd0;
    localparam [2:0] L_SAVE = 3'd1;
    localparam [2:0] L_LOAD = 3'd2;
    localparam [2:0] L_CLEAR = 3'd3;
    localparam [2:0] L_RUN = 3'd4;
    localparam [2:0] L_DRAIN = 3'd5;
    localparam [2:0] L_DECIDE = 3'd6;

    localparam [2:0] S_FREE = 3'd0;
    localparam [2:0] S_REQ = 3'd1;
    localparam [2:0] S_WAIT = 3'd2;
    localparam [2:0] S_READY = 3'd3;
    localparam [2:0] S_BUSY = 3'd4;

    localparam [1:0] I_IDLE = 2'd0;
    localparam [1:0] I_WAIT = 2'd1;
    localparam [1:0] I_WRITE = 2'd2;

    // {ready, expired, margin} of timing round `round` when count - c = 64 + diff
    function [8:0] round_checks;
        input [7:0] diff;
        input [2:0] round;
        reg   [9:0] base;
        reg   [9:0] size;
        reg   [9:0] limit;
        begin
            base = {6'd0, LANE_COUNT} * {7'd0, round};
            size = ({1'b0, round} == ROUND_LAST) ? {6'd0, ROUND_LAST_SIZE} : {6'd0, LANE_COUNT};
            limit = base + 10'd46;
            round_checks[8] = ({2'b00, diff} + 10'd17) >= (base + size);
            round_checks[7] = {2'b00, diff} > limit;
            round_checks[6:0] = limit[6:0] - diff[6:0];
        end
    endfunction

    // {zero, sign, shift, odd index} of a 5-bit tap; -16 leaves a zero magnitude
    function [6:0] tap_code;
        input [4:0] tap;
        reg   [3:0] magnitude;
        reg   [1:0] shift;
        begin
            magnitude = tap[4] ? ~tap[3:0] + 4'd1 : tap[3:0];
            if (magnitude[0])
                shift = 2'd0;
            else if (magnitude[1])
                shift = 2'd1;
            else if (magnitude[2])
                shift = 2'd2;
            else
                shift = 2'd3;
            tap_code = {magnitude == 4'd0, tap[4], shift, magnitude[3:1] >> shift};
        end
    endfunction

    // state
    // the ring's stage bits and each entry's payload are written on clocks of their own
    /* verilator lint_off MULTIDRIVEN */
    reg [16*ENTRY-1:0] ring;
    /* verilator lint_on MULTIDRIVEN */
    reg [3:0]          head_stream;

    reg [1:0]  intake_state;
    reg [3:0]  intake_stream;
    reg [23:0] intake_start;
    reg [10:0] intake_angle;

    reg        staged_valid;
    reg [3:0]  staged_stream;
    reg [2:0]  staged_round;
    reg [7:0]  staged_start;
    reg [6:0]  staged_margin;
    reg [52:0] staged_state;

    reg        wb_valid;
    reg [3:0]  wb_stream;
    reg [1:0]  wb_kind;
    reg [2:0]  wb_round;
    reg [52:0] wb_state;

    reg [2:0]  lane_state;
    reg        work_valid;
    reg        work_freq;
    reg [3:0]  work_stream;
    reg [2:0]  work_round;
    reg [7:0]  work_start;
    reg [2:0]  work_pass;
    reg [3:0]  drain;
    reg        decide;
    reg [3:0]  lane_count;

    reg [2:0]  slot_state;
    reg [3:0]  slot_stream;
    reg [23:0] slot_start;
    reg [23:0] slot_timing;
    reg [15:0] slot_frac;
    reg [15:0] slot_score;

    reg        read_freq;
    reg [6:0]  read_left;
    reg [7:0]  read_position;
    reg [2:0]  pipe_valid;
    reg [2:0]  pipe_zero;
    reg [6:0]  tap_count;
    reg [6:0]  tap_position;


    wire [4:0]  peak_index;
    wire [15:0] peak;
    wire [15:0] others;
    wire [15:0] prior;
    wire        decided;
    wire        pass;

    // ring head
    wire [ENTRY-1:0] head = ring[ENTRY-1:0];
    wire [1:0]  head_stage = head[92:91];
    wire [23:0] head_start = head[90:67];
    wire [10:0] head_angle = head[66:56];
    wire [2:0]  head_round = head[55:53];
    wire [4:0]  head_hyp = head[52:48];
    wire [15:0] head_peak = head[47:32];

    wire [7:0] head_count = stream_count[24 * head_stream +: 8];
    wire [7:0] head_diff = head_count - head_start[7:0] - 8'd64;
    wire [8:0] head_round_checks = round_checks(head_diff, head_round);
    wire       head_ready = head_round_checks[8];
    wire       head_expired = head_round_checks[7];
    wire [6:0] head_margin = head_round_checks[6:0];

    // second-symbol window T+75-B to T+138-B, with T = c - 16 + hyp
    wire [8:0] window_count = {1'b0, head_diff} + {7'd0, backoff};
    wire       window_ready = window_count >= {4'd0, head_hyp} + 9'd59;
    wire       window_expired = window_count > {4'd0, head_hyp} + 9'd121;

    wire head_is_work = work_valid && work_stream == head_stream;
    wire head_is_staged = staged_valid && staged_stream == head_stream;
    wire head_is_wb = wb_valid && wb_stream == head_stream;
    wire head_is_intake = intake_state == I_WRITE && intake_stream == head_stream;

    wire freq_emit = lane_state == L_DECIDE && work_freq && !decide && decided;

    reg [ENTRY-1:0] tail;
    reg             wb_applied;
    reg             intake_written;
    reg             head_release;
    reg             head_reject;
    reg             head_reject_stage;
    reg             head_candidate;
    reg             head_take;
    reg             staged_drop;
    reg             staged_refresh;

    always @* begin
        tail = head;
        wb_applied = 1'b0;
        intake_written = 1'b0;
        head_release = 1'b0;
        head_reject = 1'b0;
        head_reject_stage = 1'b0;
        head_candidate = 1'b0;
        head_take = 1'b0;
        staged_drop = 1'b0;
        staged_refresh = 1'b0;

        if (head_is_wb) begin
            if (!search_enable) begin
                tail[92:91] = EMPTY;
                head_release = 1'b1;
                wb_applied = 1'b1;
            end else if (wb_kind == WB_STATE) begin
                tail[55:0] = {wb_round, wb_state};
                wb_applied = 1'b1;
            end else if (wb_kind == WB_PASS) begin
                tail[92:91] = FREQ;
                tail[52:32] = wb_state[52:32];
                wb_applied = 1'b1;
            end else if (!freq_emit) begin
                tail[92:91] = EMPTY;
                head_release = 1'b1;
                head_reject = 1'b1;
                wb_applied = 1'b1;
            end
        end else if (head_is_intake) begin
            intake_written = 1'b1;
            if (search_enable)
                tail = {TIMING, intake_start, intake_angle, 56'd0};
            else begin
                tail[92:91] = EMPTY;
                head_release = 1'b1;
            end
        end else if (head_is_staged) begin
            if (!search_enable || head_stage != TIMING || head_expired || !head_ready)
                staged_drop = 1'b1;
            else
                staged_refresh = 1'b1;
        end else if (head_stage != EMPTY && !head_is_work) begin
            if (!search_enable) begin
                tail[92:91] = EMPTY;
                head_release = 1'b1;
            end else if (head_stage == TIMING) begin
                if (head_expired) begin
                    if (!freq_emit) begin
                        tail[92:91] = EMPTY;
                        head_release = 1'b1;
                        head_reject = 1'b1;
                    end
                end else if (head_ready) begin
                    head_candidate = 1'b1;
                end
            end else if (window_expired) begin
                if (!freq_emit) begin
                    tail[92:91] = EMPTY;
                    head_release = 1'b1;
                    head_reject = 1'b1;
                    head_reject_stage = 1'b1;
                end
            end else if (window_ready && slot_state == S_FREE) begin
                tail[92:91] = EMPTY;
                head_take = 1'b1;
            end
        end
    end

    // ring rotation
    wire [16*ENTRY-1:0] ring_next = {tail, ring[16*ENTRY-1:ENTRY]};
    wire [15:0]         entry_full;
    wire [15:0]         payload_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            head_stream <= 4'd0;
        else
            head_stream <= head_stream + 4'd1;
    end

    // The stage bits turn every cycle, and an entry's payload is clocked only when a full entry
    // moves into it. The gate of entry 15 looks at the head's stage and the intake rather than the
    // tail's own stage, which waits on the deadline arithmetic. An entry that is emptied at the head
    // therefore loads a payload, which nothing reads.
    assign payload_load = {head_stage != EMPTY || head_is_intake, entry_full[15:1]};

    genvar position;
    generate
        for (position = 0; position < 16; position = position + 1) begin : g_ring
            wire payload_clk;

            assign entry_full[position] = ring[ENTRY * position + 91 +: 2] != EMPTY;

            clock_gate u_ring_gate (
                .clk(clk),
                .enable(payload_load[position]),
                .scan_en(scan_en),
                .gated_clk(payload_clk)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    ring[ENTRY * position + 91 +: 2] <= EMPTY;
                else
                    ring[ENTRY * position + 91 +: 2] <= ring_next[ENTRY * position + 91 +: 2];
            end

            always @(posedge payload_clk or negedge rst_n) begin
                if (!rst_n)
                    ring[ENTRY * position +: 91] <= 91'd0;
                else
                    ring[ENTRY * position +: 91] <= ring_next[ENTRY * position +: 91];
            end
        end
    endgenerate

    // detection intake
    assign det_ready = intake_state == I_IDLE;

    // the queue keeps angle >>> 5 and negates it into the fractional step at the FFT request
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] angle = cordic_angle;
    /* verilator lint_on UNUSEDSIGNAL */

    wire det_take = intake_state == I_IDLE && det_valid;
    wire angle_take = intake_state == I_WAIT && cordic_done;
    wire intake_clk;
    wire angle_clk;

    clock_gate u_intake_gate (
        .clk(clk),
        .enable(det_take),
        .scan_en(scan_en),
        .gated_clk(intake_clk)
    );

    clock_gate u_angle_gate (
        .clk(clk),
        .enable(angle_take),
        .scan_en(scan_en),
        .gated_clk(angle_clk)
    );

    always @(posedge intake_clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_stream <= 4'd0;
            intake_start <= 24'd0;
            cordic_x <= 16'd0;
            cordic_y <= 16'd0;
        end else begin
            intake_stream <= det_stream;
            intake_start <= det_start;
            cordic_x <= det_p[31:16];
            cordic_y <= det_p[15:0];
        end
    end

    always @(posedge angle_clk or negedge rst_n) begin
        if (!rst_n)
            intake_angle <= 11'd0;
        else
            intake_angle <= angle[15:5];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_state <= I_IDLE;
            cordic_start <= 1'b0;
        end else begin
            cordic_start <= 1'b0;
            case (intake_state)
                I_IDLE: begin
                    if (det_valid && search_enable) begin
                        cordic_start <= 1'b1;
                        intake_state <= I_WAIT;
                    end
                end
                I_WAIT: begin
                    if (cordic_done)
                        intake_state <= I_WRITE;
                end
                default: begin
                    if (intake_written)
                        intake_state <= I_IDLE;
                end
            endcase
        end
    end

    // round choice
    wire [7:0] work_count = stream_count[24 * work_stream +: 8];
    wire [7:0] work_diff = work_count - work_start - 8'd64;
    wire [8:0] work_round_checks = round_checks(work_diff, work_round);
    wire       work_ready = work_round_checks[8];
    wire       work_expired = work_round_checks[7];
    wire [6:0] work_margin = work_round_checks[6:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
            staged_stream <= 4'd0;
            staged_round <= 3'd0;
            staged_start <= 8'd0;
            staged_margin <= 7'd0;
            staged_state <= 53'd0;
        end else if (lane_state == L_LOAD || staged_drop || !search_enable) begin
            staged_valid <= 1'b0;
        end else if (staged_refresh) begin
            staged_margin <= head_margin;
        end else if (head_candidate && (!staged_valid || head_margin < staged_margin)) begin
            staged_valid <= 1'b1;
            staged_stream <= head_stream;
            staged_round <= head_round;
            staged_start <= head_start[7:0];
            staged_margin <= head_margin;
            staged_state <= head[52:0];
        end
    end

    // lanes sequence
    wire freq_start = lane_state == L_IDLE && slot_state == S_READY && !work_valid;
    wire tracker_load = lane_state == L_LOAD || freq_start;
    wire [3:0] round_size = ({1'b0, work_round} == ROUND_LAST) ? ROUND_LAST_SIZE : LANE_COUNT;
    wire [3:0] pass_size = (work_pass == PASS_LAST) ? PASS_LAST_SIZE : LANE_COUNT;
    wire [6:0] round_first = {3'd0, LANE_COUNT} * {4'd0, work_round};
    wire [7:0] pass_first = {4'd0, LANE_COUNT} * {5'd0, work_pass} - 8'd2;
    wire       issue = lane_state == L_RUN && (read_freq || (sr_req && sr_gnt));
    wire [7:0] next_position = read_position + 8'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_state <= L_IDLE;
            work_valid <= 1'b0;
            work_freq <= 1'b0;
            work_round <= 3'd0;
            work_pass <= 3'd0;
            drain <= 4'd0;
            decide <= 1'b0;
            lane_count <= 4'd0;
            wb_valid <= 1'b0;
            wb_stream <= 4'd0;
            wb_kind <= WB_STATE;
            wb_round <= 3'd0;
            acq_release <= 1'b0;
            read_freq <= 1'b0;
            read_left <= 7'd0;
            sr_req <= 1'b0;
            sr_stream <= 4'd0;
            sr_index <= 7'd0;
            bin_req <= 1'b0;
            bin_index <= 6'd0;
            ref_select <= 1'b0;
        end else begin
            decide <= 1'b0;
            acq_release <= 1'b0;
            if (wb_applied)
                wb_valid <= 1'b0;

            case (lane_state)
                L_IDLE: begin
                    if (slot_state == S_READY) begin
                        if (work_valid) begin
                            lane_state <= L_SAVE;
                        end else begin
                            work_freq <= 1'b1;
                            work_pass <= 3'd0;
                            lane_state <= L_CLEAR;
                        end
                    end else if (work_valid) begin
                        if (!search_enable) begin
                            lane_state <= L_SAVE;
                        end else if (work_expired) begin
                            if (!wb_valid) begin
                                wb_valid <= 1'b1;
                                wb_stream <= work_stream;
                                wb_kind <= WB_EXPIRED;
                                work_valid <= 1'b0;
                            end
                        end else if (staged_valid && (!work_ready || staged_margin < work_margin)) begin
                            lane_state <= L_SAVE;
                        end else if (work_ready) begin
                            lane_state <= L_CLEAR;
                        end
                    end else if (staged_valid && search_enable) begin
                        lane_state <= L_LOAD;
                    end
                end

                L_SAVE: begin
                    if (!wb_valid) begin
                        wb_valid <= 1'b1;
                        wb_stream <= work_stream;
                        wb_kind <= WB_STATE;
                        wb_round <= work_round;
                        work_valid <= 1'b0;
                        lane_state <= L_IDLE;
                    end
                end

                L_LOAD: begin
                    work_valid <= 1'b1;
                    work_round <= staged_round;
                    lane_state <= L_IDLE;
                end

                L_CLEAR: begin
                    read_freq <= work_freq;
                    ref_select <= work_freq;
                    if (work_freq) begin
                        read_left <= 7'd63 + {3'd0, pass_size};
                        bin_req <= !pass_first[7] && pass_first[6] == 1'b0;
                        bin_index <= pass_first[5:0];
                        lane_count <= pass_size;
                    end else begin
                        read_left <= 7'd63 + {3'd0, round_size};
                        sr_req <= 1'b1;
                        sr_stream <= work_stream;
                        sr_index <= work_start[6:0] - 7'd16 + round_first;
                        lane_count <= round_size;
                    end
                    lane_state <= L_RUN;
                end

                L_RUN: begin
                    if (issue) begin
                        read_left <= read_left - 7'd1;
                        sr_index <= sr_index + 7'd1;
                        bin_index <= next_position[5:0];
                        bin_req <= read_freq && read_left != 7'd1 && !next_position[7] && !next_position[6];
                        if (read_left == 7'd1) begin
                            sr_req <= 1'b0;
                            drain <= DRAIN_LAST;
                            lane_state <= L_DRAIN;
                        end
                    end
                end

                L_DRAIN: begin
                    if (drain != 4'd0) begin
                        drain <= drain - 4'd1;
                    end else if (work_freq) begin
                        if (work_pass == PASS_LAST) begin
                            acq_release <= 1'b1;
                            decide <= 1'b1;
                            lane_state <= L_DECIDE;
                        end else begin
                            work_pass <= work_pass + 3'd1;
                            lane_state <= L_CLEAR;
                        end
                    end else if ({1'b0, work_round} == ROUND_LAST) begin
                        decide <= 1'b1;
                        lane_state <= L_DECIDE;
                    end else begin
                        work_round <= work_round + 3'd1;
                        lane_state <= L_IDLE;
                    end
                end

                default: begin
                    if (!decide && decided) begin
                        if (work_freq) begin
                            work_freq <= 1'b0;
                            lane_state <= L_IDLE;
                        end else if (!wb_valid) begin
                            wb_valid <= 1'b1;
                            wb_stream <= work_stream;
                            wb_kind <= pass ? WB_PASS : WB_FAIL;
                            work_valid <= 1'b0;
                            lane_state <= L_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // work, write-back state and read position, each behind its own gate
    wire work_load = lane_state == L_LOAD;
    wire wb_state_load = !wb_valid && (lane_state == L_SAVE
                         || (lane_state >= L_DECIDE && !decide && decided && !work_freq));
    wire position_load = (lane_state == L_CLEAR && work_freq) || issue;
    wire work_clk;
    wire wb_state_clk;
    wire position_clk;

    clock_gate u_work_gate (
        .clk(clk),
        .enable(work_load),
        .scan_en(scan_en),
        .gated_clk(work_clk)
    );

    clock_gate u_wb_state_gate (
        .clk(clk),
        .enable(wb_state_load),
        .scan_en(scan_en),
        .gated_clk(wb_state_clk)
    );

    clock_gate u_position_gate (
        .clk(clk),
        .enable(position_load),
        .scan_en(scan_en),
        .gated_clk(position_clk)
    );

    always @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            work_stream <= 4'd0;
            work_start <= 8'd0;
        end else begin
            work_stream <= staged_stream;
            work_start <= staged_start;
        end
    end

    always @(posedge wb_state_clk or negedge rst_n) begin
        if (!rst_n)
            wb_state <= 53'd0;
        else
            wb_state <= {peak_index, peak, others, prior};
    end

    always @(posedge position_clk or negedge rst_n) begin
        if (!rst_n)
            read_position <= 8'd0;
        else if (lane_state == L_CLEAR)
            read_position <= pass_first;
        else
            read_position <= next_position;
    end

    // reads and broadcast
    assign ref_index = tap_count[5:0];

    wire sample_arrives = pipe_valid[2] && (pipe_zero[2] || (read_freq ? bin_rvalid : sr_rvalid));
    wire [6:0] tap_i = tap_code(ref_tap[9:5]);
    wire [6:0] tap_q = tap_code(ref_tap[4:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= 3'd0;
            pipe_zero <= 3'd0;
            tap_count <= 7'd0;
            tap_position <= 7'd0;
        end else begin
            pipe_valid <= {pipe_valid[1:0], issue};
            pipe_zero <= {pipe_zero[1:0], read_freq && !bin_req};

            if (lane_state == L_CLEAR)
                tap_count <= 7'd0;
            else if (pipe_valid[1])
                tap_count <= tap_count + 7'd1;
            if (pipe_valid[1])
                tap_position <= tap_count;
        end
    end

    // broadcast register: the history read registers sit at the RAMs on the west edge,
    // so the bank choice and the wire to the shift-add get a cycle of their own. The shift-add
    // takes a second copy of the sample's 28 used bits for its upper multiples.
    wire [31:0] arriving_sample = !read_freq ? {{2{sr_rdata[23]}}, sr_rdata[23:12], 2'b00, {2{sr_rdata[11]}}, sr_rdata[11:0], 2'b00}
                                : pipe_zero[2] ? 32'd0 : bin_rdata;
    wire [18:0] arriving_tap = {!tap_position[6],
                                tap_position[2:0] == 3'd0,
                                tap_position[2:0] == 3'd7,
                                tap_position[5:3] == 3'd0,
                                tap_position[5:3] == 3'd7,
                                tap_i,
                                tap_q};
    reg         bc_valid;
    reg  [31:0] bc_sample;
    reg  [27:0] bc_sample_copy;
    reg  [18:0] bc_tap;

    wire        broadcast_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bc_valid <= 1'b0;
        else
            bc_valid <= sample_arrives;
    end

    // the lanes read the sample and the tap only behind bc_valid
    clock_gate u_broadcast_gate (
        .clk(clk),
        .enable(sample_arrives),
        .scan_en(scan_en),
        .gated_clk(broadcast_clk)
    );

    always @(posedge broadcast_clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_sample <= 32'd0;
            bc_sample_copy <= 28'd0;
            bc_tap <= 19'd0;
        end else begin
            bc_sample <= arriving_sample;
            bc_sample_copy <= {arriving_sample[31:18], arriving_sample[15:2]};
            bc_tap <= arriving_tap;
        end
    end

    // shift-add, lanes, peak search
    wire         mult_valid;
    wire [143:0] mult_i;
    wire [143:0] mult_q;

    shift_add u_shift_add (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bc_valid(bc_valid),
        .bc_sample(bc_sample),
        .bc_sample_copy(bc_sample_copy),
        .mult_valid(mult_valid),
        .mult_i(mult_i),
        .mult_q(mult_q)
    );

    wire                lane_clear = lane_state == L_CLEAR;
    wire                lanes_running = lane_state == L_RUN || lane_state == L_DRAIN;
    wire [19*LANES-1:0] lane_tap_in;
    // the last lane's tap leaves the chain
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19*LANES-1:0] lane_tap_out;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [LANES-1:0]    seg_done;
    wire [LANES-1:0]    seg_first;
    wire [LANES-1:0]    seg_last;
    wire [22*LANES-1:0] seg_re;
    wire [22*LANES-1:0] seg_im;

    assign lane_tap_in[18:0] = bc_tap;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam [3:0] LANE_NUMBER = lane;
            wire lane_clk;

            if (lane > 0) begin : g_chain
                assign lane_tap_in[19 * lane +: 19] = lane_tap_out[19 * (lane - 1) +: 19];
            end

            clock_gate u_gate (
                .clk(clk),
                .enable(lane_clear || (lanes_running && LANE_NUMBER < lane_count)),
                .scan_en(scan_en),
                .gated_clk(lane_clk)
            );

            correlator_lane u_lane (
                .clk(lane_clk),
                .rst_n(rst_n),
                .clear(lane_clear),
                .shift(bc_valid),
                .tap_in(lane_tap_in[19 * lane +: 19]),
                .tap_out(lane_tap_out[19 * lane +: 19]),
                .mult_valid(mult_valid),
                .mult_i(mult_i),
                .mult_q(mult_q),
                .seg_done(seg_done[lane]),
                .seg_first(seg_first[lane]),
                .seg_last(seg_last[lane]),
                .seg_re(seg_re[22 * lane +: 22]),
                .seg_im(seg_im[22 * lane +: 22])
            );
        end
    endgenerate

    wire [4:0] base_index = work_freq ? pass_first[4:0] + 5'd2 : round_first[4:0];

    peak_search #(
        .LANES(LANES)
    ) u_peak_search (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .seg_done(seg_done),
        .seg_first(seg_first),
        .seg_last(seg_last),
        .seg_re(seg_re),
        .seg_im(seg_im),
        .base_index(base_index),
        .load(tracker_load),
        .load_index(freq_start ? 5'd0 : staged_state[52:48]),
        .load_peak(freq_start ? 16'd0 : staged_state[47:32]),
        .load_others(freq_start ? 16'd0 : staged_state[31:16]),
        .load_prior(freq_start ? 16'd0 : staged_state[15:0]),
        .peak_index(peak_index),
        .peak(peak),
        .others(others),
        .prior(prior),
        .decide(decide),
        .threshold(work_freq ? thr_freq : thr_timing),
        .decided(decided),
        .pass(pass)
    );

    // acquisition FFT job
    assign acq_stream = slot_stream;
    assign acq_inc = slot_frac;
    assign acq_timing = slot_timing;
    assign acq_frac = slot_frac;
    assign acq_score = slot_score;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_state <= S_FREE;
            slot_stream <= 4'd0;
            slot_start <= 24'd0;
            slot_timing <= 24'd0;
            slot_frac <= 16'd0;
            slot_score <= 16'd0;
            acq_req <= 1'b0;
            acq_start <= 24'd0;
        end else begin
            case (slot_state)
                S_FREE: begin
                    if (head_take) begin
                        slot_stream <= head_stream;
                        slot_start <= head_start;
                        slot_timing <= head_start - 24'd16 + {19'd0, head_hyp};
                        slot_frac <= 16'd0 - {{5{head_angle[10]}}, head_angle};
                        slot_score <= head_peak;
                        acq_start <= head_start + 24'd59 + {19'd0, head_hyp} - {22'd0, backoff};
                        acq_req <= 1'b1;
                        slot_state <= S_REQ;
                    end
                end
                S_REQ: begin
                    if (acq_gnt) begin
                        acq_req <= 1'b0;
                        slot_state <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    if (fft_done)
                        slot_state <= S_READY;
                end
                S_READY: begin
                    if (freq_start)
                        slot_state <= S_BUSY;
                end
                default: begin
                    if (freq_emit)
                        slot_state <= S_FREE;
                end
            endcase
        end
    end

    // results
    wire ring_busy = entry_full != 16'd0;

    wire [15:0] intake_drop = (intake_state == I_IDLE && det_valid && !search_enable) ? (16'd1 << det_stream) : 16'd0;
    wire [15:0] head_drop = head_release ? (16'd1 << head_stream) : 16'd0;
    wire [15:0] freq_drop = (freq_emit && !pass) ? (16'd1 << slot_stream) : 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acq_valid <= 1'b0;
            acq_int <= 3'd0;
            rej_valid <= 1'b0;
            rej_stream <= 4'd0;
            rej_stage <= 1'b0;
            rej_start <= 24'd0;
            stream_release <= 16'd0;
            search_busy <= 1'b0;
        end else begin
            acq_valid <= freq_emit && pass;
            if (freq_emit)
                acq_int <= peak_index[2:0] - 3'd2;
            rej_valid <= head_reject || (freq_emit && !pass);
            if (freq_emit) begin
                rej_stream <= slot_stream;
                rej_stage <= 1'b1;
                rej_start <= slot_start;
            end else if (head_reject) begin
                rej_stream <= head_stream;
                rej_stage <= head_reject_stage;
                rej_start <= head_start;
            end
            stream_release <= intake_drop | head_drop | freq_drop;
            search_busy <= intake_state != I_IDLE || work_valid || wb_valid || staged_valid
                           || slot_state != S_FREE || lane_state != L_IDLE || ring_busy;
        end
    end

endmodule
