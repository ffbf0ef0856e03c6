// Job scheduler: owns the FFT engine. It keeps one burst record per stream, queues a
// data job when a data symbol's last sample has been written, and hands jobs to fft64
// one at a time, earliest history deadline first. Data jobs all have the same slack
// when queued, so their queue order is their deadline order and only the head is
// compared with a waiting acquisition job. A data job is admitted only when the output
// queue can take the whole symbol; one whose window is about to be overwritten is
// dropped and recorded per stream, and the record goes out as one error word. The burst
// records, the job queue and the drop records sit behind clock gates that open only in the
// cycles that write them.
module job_scheduler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [383:0] stream_count,
    input  wire         acq_valid,
    input  wire [3:0]   acq_stream,
    input  wire [23:0]  acq_timing,
    input  wire [15:0]  acq_frac,
    input  wire [2:0]   acq_int,
    input  wire         acq_req,
    output reg          acq_gnt,
    input  wire [23:0]  acq_start,
    input  wire [15:0]  acq_inc,
    input  wire         acq_release,
    output reg          job_valid,
    input  wire         job_ready,
    output reg  [3:0]   job_stream,
    output reg  [23:0]  job_start,
    output reg  [15:0]  job_inc,
    output reg          job_data,
    output reg  [2:0]   job_symbol,
    input  wire         fft_done,
    input  wire [8:0]   queue_free,
    output reg          reserve_valid,
    output reg  [6:0]   reserve_count,
    output reg          err_valid,
    input  wire         err_ready,
    output reg  [47:0]  err_word,
    input  wire [63:0]  pilot_mask,
    input  wire [1:0]   backoff,
    input  wire [3:0]   data_symbols,
    input  wire         search_busy,
    output reg          drained,
    output reg  [15:0]  stream_release,
    output reg          symbol_dropped
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_ISSUE_DATA = 3'd1;
    localparam [2:0] STATE_ISSUE_ACQ = 3'd2;
    localparam [2:0] STATE_ERROR = 3'd3;
    localparam [2:0] STATE_SETTLE = 3'd4;

    // used subcarriers k = -25..-1 and 1..25 at positions k + 32
    localparam [63:0] USED_POSITIONS = 64'h03ff_fffe_ffff_ff80;

    // data words per symbol, counted by an adder tree
    reg [6:0] symbol_words;
    reg [6:0] pilot_total;
    reg [1:0] sum2 [0:31];
    reg [2:0] sum4 [0:15];
    reg [3:0] sum8 [0:7];
    reg [4:0] sum16 [0:3];
    reg [5:0] sum32 [0:1];
    integer   pair;

    always @(*) begin
        for (pair = 0; pair < 32; pair = pair + 1) begin
            sum2[pair] = {1'b0, pilot_mask[2*pair] & USED_POSITIONS[2*pair]}
                       + {1'b0, pilot_mask[2*pair+1] & USED_POSITIONS[2*pair+1]};
        end
        for (pair = 0; pair < 16; pair = pair + 1) begin
            sum4[pair] = {1'b0, sum2[2*pair]} + {1'b0, sum2[2*pair+1]};
        end
        for (pair = 0; pair < 8; pair = pair + 1) begin
            sum8[pair] = {1'b0, sum4[2*pair]} + {1'b0, sum4[2*pair+1]};
        end
        for (pair = 0; pair < 4; pair = pair + 1) begin
            sum16[pair] = {1'b0, sum8[2*pair]} + {1'b0, sum8[2*pair+1]};
        end
        for (pair = 0; pair < 2; pair = pair + 1) begin
            sum32[pair] = {1'b0, sum16[2*pair]} + {1'b0, sum16[2*pair+1]};
        end
        pilot_total = {1'b0, sum32[0]} + {1'b0, sum32[1]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_words <= 7'd50;
        end else begin
            symbol_words <= 7'd50 - pilot_total;
        end
    end

    // Burst records; due holds the low byte of the count that ends the next symbol's window.
    // Each element of the arrays is written on its own gated clock, from its own block. The
    // arrays stay whole so that the registers keep their names.
    reg  [15:0] active;
    reg  [15:0] queued;
    reg  [15:0] late;
    /* verilator lint_off MULTIDRIVEN */
    reg  [7:0]  due [0:15];
    reg  [15:0] step [0:15];
    reg  [3:0]  left [0:15];
    reg  [2:0]  next_symbol [0:15];
    reg  [2:0]  drop_first [0:15];
    reg  [10:0] drop_count [0:15];
    reg  [3:0]  job_queue [0:15];
    /* verilator lint_on MULTIDRIVEN */
    reg  [15:0] drop_pending;

    // symbol ends: the stream's count reaches the sample after the symbol's last
    reg  [15:0] hit;
    reg  [3:0]  push_stream;
    reg         push;
    integer     stream;

    always @(*) begin
        push = 1'b0;
        push_stream = 4'd0;
        for (stream = 0; stream < 16; stream = stream + 1) begin
            hit[stream] = active[stream] & ~queued[stream]
                        & (late[stream] | (stream_count[stream*24 +: 8] == due[stream]));
        end
        for (stream = 15; stream >= 0; stream = stream - 1) begin
            if (hit[stream]) begin
                push = 1'b1;
                push_stream = stream[3:0];
            end
        end
    end

    // data job queue, at most one job per stream
    reg  [4:0] queue_write_pointer;
    reg  [4:0] queue_read_pointer;
    wire       queue_empty;
    reg  [3:0] head_stream;

    assign queue_empty = (queue_write_pointer == queue_read_pointer);

    // Counts of the head and the acquisition stream, registered every cycle. The acquisition's
    // slack is taken a cycle ahead, because acq_start holds from the rise of acq_req to acq_gnt.
    reg  [23:0] head_count;
    reg  [3:0]  head_stream_seen;
    reg         head_valid_seen;
    reg  [7:0]  head_due_seen;
    reg  [7:0]  head_slack_seen;
    reg  [7:0]  acq_slack_seen;
    reg  [3:0]  acq_stream_seen;
    reg         acq_req_seen;
    wire        head_fresh;
    wire        acq_fresh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_count <= 24'd0;
            head_stream_seen <= 4'd0;
            head_valid_seen <= 1'b0;
            acq_slack_seen <= 8'd0;
            acq_stream_seen <= 4'd0;
            acq_req_seen <= 1'b0;
        end else begin
            head_count <= stream_count[head_stream*24 +: 24];
            head_stream_seen <= head_stream;
            head_valid_seen <= ~queue_empty;
            acq_slack_seen <= acq_start[7:0] + 8'd127 - stream_count[acq_stream*24 +: 8];
            acq_stream_seen <= acq_stream;
            acq_req_seen <= acq_req;
        end
    end

    assign head_fresh = ~queue_empty & head_valid_seen & (head_stream_seen == head_stream);
    assign acq_fresh = acq_req & acq_req_seen & (acq_stream_seen == acq_stream);

    // Slack is counted in writes of the stream left before the window's first sample is
    // one write from being overwritten. Both sides stay within +-127 of the count, so
    // eight bits are enough.
    wire [7:0]  head_due;
    wire [7:0]  head_ahead;
    wire [7:0]  head_slack;
    wire [7:0]  acq_slack;
    wire        head_expired;
    wire        head_admissible;
    wire        acq_first;
    wire [23:0] head_window;

    // The head's records are read at head_stream_seen, which matches the live head whenever
    // head_fresh holds and in the cycle of an advance, since the read pointer moves only at
    // the end of it.
    assign head_due = head_due_seen;
    assign head_ahead = head_due - head_count[7:0];
    assign head_slack = head_slack_seen;
    assign acq_slack = acq_slack_seen;
    assign head_expired = head_fresh & (head_slack[7] | (head_slack == 8'd0));
    assign head_admissible = head_fresh & ~drop_pending[head_stream_seen] & (queue_free >= {2'd0, symbol_words});
    // an acquisition goes first while the head data job can spare one acquisition job
    assign acq_first = ~head_admissible | ($signed(head_slack) > 8'sd16) | ($signed(acq_slack) <= $signed(head_slack));
    assign head_window = head_count + {{16{head_ahead[7]}}, head_ahead} - 24'd64;

    // lowest stream with a drop record
    reg [3:0] error_stream;
    reg       error_any;

    always @(*) begin
        error_any = 1'b0;
        error_stream = 4'd0;
        for (stream = 15; stream >= 0; stream = stream - 1) begin
            if (drop_pending[stream]) begin
                error_any = 1'b1;
                error_stream = stream[3:0];
            end
        end
    end

    // engine ownership and decisions
    reg  [2:0]  state;
    reg         engine_busy;
    reg         engine_data;
    reg         advance;
    reg         drop_now;
    reg         error_clear;
    reg  [3:0]  error_clear_stream;
    wire        error_due;

    // An error word waits while a data job holds the engine, because the output queue would
    // take it between two words of that job's symbol. fft_done follows the symbol's last word.
    assign error_due = error_any & (queue_free != 9'd0) & ~(engine_busy & engine_data);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            engine_busy <= 1'b0;
            engine_data <= 1'b0;
            job_valid <= 1'b0;
            job_stream <= 4'd0;
            job_start <= 24'd0;
            job_inc <= 16'd0;
            job_data <= 1'b0;
            job_symbol <= 3'd0;
            acq_gnt <= 1'b0;
            reserve_valid <= 1'b0;
            reserve_count <= 7'd0;
            err_valid <= 1'b0;
            err_word <= 48'd0;
            advance <= 1'b0;
            drop_now <= 1'b0;
            error_clear <= 1'b0;
            error_clear_stream <= 4'd0;
        end else begin
            acq_gnt <= 1'b0;
            reserve_valid <= 1'b0;
            advance <= 1'b0;
            drop_now <= 1'b0;
            error_clear <= 1'b0;
            if (engine_busy && ((engine_data && fft_done) || (!engine_data && acq_release))) begin
                engine_busy <= 1'b0;
            end
            case (state)
                STATE_IDLE: begin
                    if (head_expired) begin
                        advance <= 1'b1;
                        drop_now <= 1'b1;
                        state <= STATE_SETTLE;
                    end else if (!engine_busy && acq_fresh && acq_first) begin
                        job_valid <= 1'b1;
                        job_stream <= acq_stream;
                        job_start <= acq_start;
                        job_inc <= acq_inc;
                        job_data <= 1'b0;
                        job_symbol <= 3'd0;
                        state <= STATE_ISSUE_ACQ;
                    end else if (error_due) begin
                        err_valid <= 1'b1;
                        err_word <= {1'b0, drop_count[error_stream], 12'd0, 8'd0, error_stream, 6'd0, drop_first[error_stream], 3'b111};
                        error_clear_stream <= error_stream;
                        state <= STATE_ERROR;
                    end else if (!engine_busy && head_admissible) begin
                        job_valid <= 1'b1;
                        job_stream <= head_stream_seen;
                        job_start <= head_window;
                        job_inc <= step[head_stream_seen];
                        job_data <= 1'b1;
                        job_symbol <= next_symbol[head_stream_seen];
                        reserve_valid <= 1'b1;
                        reserve_count <= symbol_words;
                        state <= STATE_ISSUE_DATA;
                    end
                end
                STATE_ISSUE_ACQ: begin
                    if (job_ready) begin
                        job_valid <= 1'b0;
                        acq_gnt <= 1'b1;
                        engine_busy <= 1'b1;
                        engine_data <= 1'b0;
                        state <= STATE_SETTLE;
                    end
                end
                STATE_ISSUE_DATA: begin
                    if (job_ready) begin
                        job_valid <= 1'b0;
                        engine_busy <= 1'b1;
                        engine_data <= 1'b1;
                        advance <= 1'b1;
                        state <= STATE_SETTLE;
                    end
                end
                STATE_ERROR: begin
                    if (err_ready) begin
                        err_valid <= 1'b0;
                        error_clear <= 1'b1;
                        state <= STATE_SETTLE;
                    end
                end
                default: begin
                    if (!advance && !error_clear) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // burst record updates
    reg  [7:0]  setup_due;
    reg  [23:0] setup_distance;
    reg  [15:0] setup_step;
    reg  [3:0]  setup_stream;
    reg         setup_valid;
    wire        setup_late;
    wire [7:0]  advanced_due;
    wire        advance_late;

    // already reached when the distance from the due count is not negative
    assign setup_late = setup_distance < 24'h800000;
    assign advanced_due = head_due + 8'd75;
    assign advance_late = (head_count[7:0] - advanced_due) < 8'h80;

    // setup_valid stays on the free-running clock, so that it falls after a one-cycle acq_valid
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_valid <= 1'b0;
        end else begin
            setup_valid <= acq_valid;
        end
    end

    wire setup_clk;

    clock_gate u_setup_gate (
        .clk(clk),
        .enable(acq_valid),
        .scan_en(scan_en),
        .gated_clk(setup_clk)
    );

    always @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_due <= 8'd0;
            setup_distance <= 24'd0;
            setup_step <= 16'd0;
            setup_stream <= 4'd0;
        end else begin
            setup_stream <= acq_stream;
            // a window ends B samples before its symbol, so its job can start then
            setup_due <= acq_timing[7:0] + 8'd214 - {6'd0, backoff};
            setup_distance <= stream_count[acq_stream*24 +: 24] - acq_timing - 24'd214 + {22'd0, backoff};
            setup_step <= acq_frac - {{3{acq_int[2]}}, acq_int, 10'd0};
        end
    end

    // The head's due byte and slack are taken a cycle ahead, from the count that head_count
    // samples. A new burst on the head's stream is forwarded, because its due byte is written
    // at the same edge.
    wire [7:0] head_due_next;

    assign head_due_next = (setup_valid && (setup_stream == head_stream)) ? setup_due : due[head_stream];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_due_seen <= 8'd0;
            head_slack_seen <= 8'd0;
        end else begin
            head_due_seen <= head_due_next;
            head_slack_seen <= head_due_next - stream_count[head_stream*24 +: 8] + 8'd63;
        end
    end

    // The head entry is held in a register and loaded with the entry that the read pointer
    // points at after this edge, a job queued into it included. The head then leaves a flop
    // rather than a 16-way read of the queue.
    wire [3:0] head_entry_next;

    assign head_entry_next = queue_read_pointer[3:0] + {3'd0, advance};

    // queue pointers, the head and the drop pulse
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_dropped <= 1'b0;
            queue_write_pointer <= 5'd0;
            queue_read_pointer <= 5'd0;
            head_stream <= 4'd0;
        end else begin
            symbol_dropped <= drop_now;
            if (push) begin
                queue_write_pointer <= queue_write_pointer + 5'd1;
            end
            if (advance) begin
                queue_read_pointer <= queue_read_pointer + 5'd1;
            end
            if (push && (queue_write_pointer[3:0] == head_entry_next)) begin
                head_stream <= push_stream;
            end else begin
                head_stream <= job_queue[head_entry_next];
            end
        end
    end

    // burst flags; the head has not moved since the advance was decided
    wire release_now = advance & (left[head_stream_seen] == 4'd1);
    wire drop_set = drop_now & ~drop_pending[head_stream_seen];
    wire flag_clk;
    wire active_clk;
    wire release_clk;
    wire pending_clk;

    clock_gate u_flag_gate (
        .clk(clk),
        .enable(setup_valid | push | advance),
        .scan_en(scan_en),
        .gated_clk(flag_clk)
    );

    // A new burst, a symbol end and an advance can meet in one cycle on different
    // streams. On the same stream the later of the three wins, as listed.
    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= 16'd0;
            late <= 16'd0;
        end else if (push || advance) begin
            if (setup_valid) begin
                queued[setup_stream] <= 1'b0;
                late[setup_stream] <= setup_late;
            end
            if (push) begin
                queued[push_stream] <= 1'b1;
                late[push_stream] <= 1'b0;
            end
            if (advance) begin
                queued[head_stream_seen] <= 1'b0;
                late[head_stream_seen] <= advance_late;
            end
        end else begin
            queued[setup_stream] <= 1'b0;
            late[setup_stream] <= setup_late;
        end
    end

    clock_gate u_active_gate (
        .clk(clk),
        .enable(setup_valid | release_now),
        .scan_en(scan_en),
        .gated_clk(active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 16'd0;
        end else if (release_now) begin
            if (setup_valid) begin
                active[setup_stream] <= 1'b1;
            end
            active[head_stream_seen] <= 1'b0;
        end else begin
            active[setup_stream] <= 1'b1;
        end
    end

    // The release gate opens in the cycle of a release and in the next one, which clears
    // the pulse.
    clock_gate u_release_gate (
        .clk(clk),
        .enable(release_now | (stream_release != 16'd0)),
        .scan_en(scan_en),
        .gated_clk(release_clk)
    );

    always @(posedge release_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_release <= 16'd0;
        end else begin
            stream_release <= {15'd0, release_now} << head_stream_seen;
        end
    end

    clock_gate u_pending_gate (
        .clk(clk),
        .enable(drop_set | error_clear),
        .scan_en(scan_en),
        .gated_clk(pending_clk)
    );

    // drop_now and error_clear never meet, as each is set on leaving its own state for
    // STATE_SETTLE
    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_pending <= 16'd0;
        end else if (error_clear) begin
            drop_pending[error_clear_stream] <= 1'b0;
        end else begin
            drop_pending[head_stream_seen] <= 1'b1;
        end
    end

    // job queue, one gate per entry
    genvar g;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_entry
            localparam [3:0] ENTRY = g;

            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(push & (queue_write_pointer[3:0] == ENTRY)),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    job_queue[g] <= 4'd0;
                end else begin
                    job_queue[g] <= push_stream;
                end
            end
        end
    endgenerate

    // per-stream records, gated per stream
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_stream
            localparam [3:0] STREAM = g;

            wire setup_here = setup_valid & (setup_stream == STREAM);
            wire advance_here = advance & (head_stream_seen == STREAM);
            wire drop_here = drop_now & (head_stream_seen == STREAM);
            wire step_clk;
            wire record_clk;
            wire first_clk;
            wire count_clk;

            clock_gate u_step_gate (
                .clk(clk),
                .enable(setup_here),
                .scan_en(scan_en),
                .gated_clk(step_clk)
            );

            always @(posedge step_clk or negedge rst_n) begin
                if (!rst_n) begin
                    step[g] <= 16'd0;
                end else begin
                    step[g] <= setup_step;
                end
            end

            clock_gate u_record_gate (
                .clk(clk),
                .enable(setup_here | advance_here),
                .scan_en(scan_en),
                .gated_clk(record_clk)
            );

            // an advance wins over a new burst of the same stream in the same cycle
            always @(posedge record_clk or negedge rst_n) begin
                if (!rst_n) begin
                    due[g] <= 8'd0;
                    left[g] <= 4'd0;
                    next_symbol[g] <= 3'd0;
                end else if (advance_here) begin
                    due[g] <= advanced_due;
                    left[g] <= left[g] - 4'd1;
                    next_symbol[g] <= next_symbol[g] + 3'd1;
                end else begin
                    due[g] <= setup_due;
                    left[g] <= data_symbols;
                    next_symbol[g] <= 3'd0;
                end
            end

            // drop record, first symbol and count
            clock_gate u_first_gate (
                .clk(clk),
                .enable(drop_here & ~drop_pending[g]),
                .scan_en(scan_en),
                .gated_clk(first_clk)
            );

            always @(posedge first_clk or negedge rst_n) begin
                if (!rst_n) begin
                    drop_first[g] <= 3'd0;
                end else begin
                    drop_first[g] <= next_symbol[g];
                end
            end

            clock_gate u_count_gate (
                .clk(clk),
                .enable(drop_here & (~drop_pending[g] | (drop_count[g] != 11'd2047))),
                .scan_en(scan_en),
                .gated_clk(count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    drop_count[g] <= 11'd0;
                end else if (!drop_pending[g]) begin
                    drop_count[g] <= 11'd1;
                end else begin
                    drop_count[g] <= drop_count[g] + 11'd1;
                end
            end
        end
    endgenerate

    // drained: nothing searched, queued, running or left in any burst
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drained <= 1'b0;
        end else begin
            drained <= ~search_busy & (active == 16'd0) & ~engine_busy & queue_empty
                     & (state == STATE_IDLE) & ~setup_valid & ~acq_valid;
        end
    end

endmodule
