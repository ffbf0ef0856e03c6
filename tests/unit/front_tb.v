// Unit testbench of the front end against the vectors of model/front.py
`timescale 1ns/1ps

module front_tb;

    localparam real PERIOD = 7.142;

    reg clk = 1'b0;
    always #(PERIOD / 2.0) clk = ~clk;

    // reset as the top applies it
    reg  core_rst_n = 1'b0;
    wire rst_n;

    reset_sync u_reset (
        .clk(clk),
        .rst_in_n(core_rst_n),
        .test_mode(1'b0),
        .rst_out_n(rst_n)
    );

    // channelizer side
    reg  [23:0] chan_data = 24'd0;
    reg  [3:0]  chan_tag = 4'd0;
    reg         chan_valid = 1'b0;
    wire        chan_ready;

    wire         cap_valid;
    wire         cap_ready;
    wire [3:0]   cap_stream;
    wire [23:0]  cap_index;
    wire [23:0]  cap_sample;
    wire [383:0] stream_count;

    sample_capture u_capture (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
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

    // history with the detector and two random clients
    wire        cd_req;
    wire [3:0]  cd_stream;
    wire [6:0]  cd_index;
    wire        cd_gnt;
    wire        cd_rvalid;
    wire [47:0] cd_rdata;
    reg         ff_req = 1'b0;
    reg  [3:0]  ff_stream = 4'd0;
    reg  [6:0]  ff_index = 7'd0;
    reg         ff_wrap = 1'b0;
    wire        ff_gnt;
    wire        ff_rvalid;
    wire [47:0] ff_rdata;
    reg         sr_req = 1'b0;
    reg  [3:0]  sr_stream = 4'd0;
    reg  [6:0]  sr_index = 7'd0;
    wire        sr_gnt;
    wire        sr_rvalid;
    wire [23:0] sr_rdata;

    sample_history u_history (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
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

    wire        det_valid;
    reg         det_ready = 1'b1;
    wire [3:0]  det_stream;
    wire [23:0] det_start;
    wire [31:0] det_p;
    reg  [15:0] stream_release = 16'd0;
    reg         search_enable = 1'b0;
    reg  [7:0]  thr_coarse = 8'd0;
    reg  [15:0] energy_floor = 16'd0;
    reg  [3:0]  plateau_min = 4'd0;

    coarse_detector u_detector (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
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

    reg         cordic_start = 1'b0;
    reg  [15:0] cordic_x = 16'd0;
    reg  [15:0] cordic_y = 16'd0;
    wire        cordic_done;
    wire [15:0] cordic_angle;

    cordic_vectoring u_cordic (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .cordic_start(cordic_start),
        .cordic_x(cordic_x),
        .cordic_y(cordic_y),
        .cordic_done(cordic_done),
        .cordic_angle(cordic_angle)
    );

    // bookkeeping
    integer errors = 0;
    integer cycle = 0;
    integer last_progress = 0;
    integer checked_trace = 0;
    integer checked_det = 0;
    integer checked_reads = 0;
    integer checked_angles = 0;
    integer lost_at_reset = 0;
    reg     in_reset_phase = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // vector files
    integer fin;
    integer ftrace;
    integer fdet;
    integer fcount;
    integer fangle;
    integer code;
    reg [8*200-1:0] line;

    task skip_header;
        input integer fd;
        begin
            code = $fgets(line, fd);
        end
    endtask

    // expected trace, one line per processed sample
    reg [7:0]  trace_kind;
    integer    exp_s;
    reg [23:0] exp_t;
    reg [21:0] exp_re;
    reg [21:0] exp_im;
    reg [20:0] exp_r;

    task next_trace;
        begin
            code = $fscanf(ftrace, " %c", trace_kind);
            if (trace_kind == "T") begin
                code = $fscanf(ftrace, "%d %h %h %h %h", exp_s, exp_t, exp_re, exp_im, exp_r);
            end
        end
    endtask

    // the detector holds n - 63 in stage 0
    wire [23:0] sample_index = u_detector.pl_start + 24'd63;

    always @(posedge clk) begin
        if (rst_n && u_detector.stage[0]) begin
            if (trace_kind != "T") begin
                fail("sample processed beyond the trace");
            end else begin
                if (u_detector.pl_stream !== exp_s[3:0] || sample_index !== exp_t
                    || u_detector.pl_re !== exp_re || u_detector.pl_im !== exp_im
                    || u_detector.pl_r !== exp_r) begin
                    $display("  got s=%0d t=%h P=%h %h R=%h, want s=%0d t=%h P=%h %h R=%h",
                             u_detector.pl_stream, sample_index, u_detector.pl_re,
                             u_detector.pl_im, u_detector.pl_r, exp_s, exp_t, exp_re, exp_im, exp_r);
                    fail("running sums differ from the model");
                end
                checked_trace = checked_trace + 1;
                last_progress = cycle;
                next_trace;
            end
        end
    end

    // expected detections
    reg [7:0]  det_kind;
    integer    want_s;
    reg [23:0] want_start;
    reg [15:0] want_pi;
    reg [15:0] want_pq;

    task next_det;
        begin
            code = $fscanf(fdet, " %c", det_kind);
            if (det_kind == "D") begin
                code = $fscanf(fdet, "%d %h %h %h", want_s, want_start, want_pi, want_pq);
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && det_valid && det_ready) begin
            if (det_kind != "D") begin
                $display("  unexpected detection s=%0d c=%h p=%h", det_stream, det_start, det_p);
                fail("detection not in the model");
            end else begin
                if (det_stream !== want_s[3:0] || det_start !== want_start
                    || det_p !== {want_pi, want_pq}) begin
                    $display("  got s=%0d c=%h p=%h, want s=%0d c=%h p=%h%h", det_stream,
                             det_start, det_p, want_s, want_start, want_pi, want_pq);
                    fail("detection differs from the model");
                end
                checked_det = checked_det + 1;
                next_det;
            end
        end
    end

    // det_ready low about a quarter of the time, and for up to 255 cycles after a detection
    // as a busy search intake would hold it
    integer hold = 0;

    always @(posedge clk) begin
        if (det_valid && det_ready) begin
            hold = $random & 255;
        end else if (hold > 0) begin
            hold = hold - 1;
        end
        det_ready <= (hold == 0) && (($random & 3) != 0);
    end

    // the queue must never be asked to take a fifth detection
    integer queue_peak = 0;

    always @(posedge clk) begin
        if (rst_n && u_detector.fire && u_detector.queue_kept == 3'd4) begin
            fail("detection queue overflow");
        end
        if (u_detector.queue_count > queue_peak) begin
            queue_peak = u_detector.queue_count;
        end
    end

    // shadow of the history, written on every cap transfer
    reg [23:0] shadow [0:2047];
    integer i;

    initial begin
        for (i = 0; i < 2048; i = i + 1) begin
            shadow[i] = 24'bx;
        end
    end

    function [47:0] pair;
        input [3:0] s;
        input [6:0] index;
        input wrap;
        begin
            pair = {shadow[{s, index}], shadow[{s, index + (wrap ? 7'd96 : 7'd32)}]};
        end
    endfunction

    // read checks, three cycles after each grant
    reg [47:0] cd_expect [0:2];
    reg [47:0] ff_expect [0:2];
    reg [23:0] sr_expect [0:2];
    reg [2:0]  cd_due = 3'd0;
    reg [2:0]  ff_due = 3'd0;
    reg [2:0]  sr_due = 3'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            cd_due = 3'd0;
            ff_due = 3'd0;
            sr_due = 3'd0;
        end else begin
            if (cd_rvalid !== cd_due[2] || ff_rvalid !== ff_due[2] || sr_rvalid !== sr_due[2]) begin
                fail("read valid not three cycles after the grant");
            end
            if (cd_due[2] && cd_rdata !== cd_expect[2]) begin
                fail("coarse pair read data");
            end
            if (ff_due[2] && ff_rdata !== ff_expect[2]) begin
                fail("loader pair read data");
            end
            if (sr_due[2] && sr_rdata !== sr_expect[2]) begin
                fail("search read data");
            end
            checked_reads = checked_reads + cd_due[2] + ff_due[2] + sr_due[2];

            if (cd_gnt !== cd_req) begin
                fail("coarse grant");
            end
            if (ff_gnt !== (ff_req & ~(cd_req & (cd_index[0] == ff_index[0])))) begin
                fail("loader grant");
            end
            if (sr_gnt !== (sr_req & ~(cd_req & (cd_index[0] == sr_index[0]))
                                   & ~(ff_gnt & (ff_index[0] == sr_index[0])))) begin
                fail("search grant");
            end

            cd_expect[2] = cd_expect[1];
            cd_expect[1] = cd_expect[0];
            cd_expect[0] = pair(cd_stream, cd_index, 1'b0);
            ff_expect[2] = ff_expect[1];
            ff_expect[1] = ff_expect[0];
            ff_expect[0] = pair(ff_stream, ff_index, ff_wrap);
            sr_expect[2] = sr_expect[1];
            sr_expect[1] = sr_expect[0];
            sr_expect[0] = shadow[{sr_stream, sr_index}];
            cd_due = {cd_due[1:0], cd_gnt};
            ff_due = {ff_due[1:0], ff_gnt};
            sr_due = {sr_due[1:0], sr_gnt};
        end

        if (rst_n && cap_valid && cap_ready) begin
            shadow[{cap_stream, cap_index[6:0]}] = cap_sample;
        end
    end

    // random loader and search clients, each holding its request until granted
    always @(posedge clk) begin
        if (!rst_n) begin
            ff_req <= 1'b0;
            sr_req <= 1'b0;
        end else begin
            if (!ff_req || ff_gnt) begin
                ff_req <= ($random & 3) == 0;
                {ff_wrap, ff_stream} <= $random;
                ff_index <= $random;
            end
            if (!sr_req || sr_gnt) begin
                sr_req <= ($random & 1) == 0;
                sr_stream <= $random;
                sr_index <= $random;
            end
        end
    end

    // cap port spacing, and exactly four cycles while the input is saturated
    integer last_take = -100;
    integer saturated = 0;
    integer last_detection = -100;

    always @(posedge clk) begin
        saturated <= chan_valid ? saturated + 1 : 0;
        if (det_valid) begin
            last_detection = cycle;
        end
        if (rst_n && cap_valid && cap_ready) begin
            if (cycle - last_take < 4) begin
                fail("cap transfers closer than four cycles");
            end
            if (saturated > 16 && cycle - last_detection > 8 && cycle - last_take != 4) begin
                fail("cap rate below one in four cycles with the input saturated");
            end
            last_take = cycle;
        end
    end

    // no sum, peak or flag may go unknown, whatever the RAMs held; every word of a ring passes
    // its head once per sample, and the trace checks the rest
    integer s;

    always @(posedge clk) begin
        if (rst_n && cycle % 8 == 0) begin
            for (s = 0; s < 16; s = s + 1) begin
                if ((^u_detector.ring_head[s]) === 1'bx || (^u_detector.peak_re[s]) === 1'bx) begin
                    fail("running sum went unknown");
                end
            end
            if ((^{chan_ready, cap_valid, cd_req, det_valid, cordic_done}) === 1'bx) begin
                fail("control output unknown");
            end
        end
    end

    // watchdog
    always @(posedge clk) begin
        if (cycle - last_progress > 20000) begin
            $display("ERROR cycle %0d: no progress", cycle);
            $display("front_tb FAIL");
            $finish;
        end
    end

    // driver
    reg [7:0]  kind;
    integer    arg0;
    reg [23:0] arg1;
    integer    arg2;
    integer    arg3;
    integer    gap;
    reg        pending_sample = 1'b0;
    reg [3:0]  pending_stream;
    reg [23:0] pending_data;
    integer    rise_edge;

    task idle;
        input integer cycles;
        begin
            chan_valid = 1'b0;
            repeat (cycles) @(posedge clk);
            #1;
        end
    endtask

    task send;
        input [3:0]  s;
        input [23:0] d;
        begin
            chan_valid = 1'b1;
            chan_tag = s;
            chan_data = d;
            @(posedge clk);
            while (!chan_ready) begin
                @(posedge clk);
            end
            last_progress = cycle;
            #1;
            chan_valid = 1'b0;
        end
    endtask

    // Core reset in mid-traffic. The next sample waits at the pins through the reset and
    // must be taken in the first cycle after chan_ready rises.
    task core_reset;
        begin
            #2.3;
            core_rst_n = 1'b0;
            #0.5;
            if (chan_ready !== 1'b0) begin
                fail("chan_ready high in reset");
            end
            chan_valid = 1'b0;
            if (det_kind != "X") begin
                fail("detections before the reset missing");
            end
            next_det;
            while (trace_kind == "T") begin
                lost_at_reset = lost_at_reset + 1;
                next_trace;
            end
            next_trace;
            repeat (6) @(posedge clk);
            #3.1;
            code = $fscanf(fin, " %c", kind);
            while (kind == "C") begin
                code = $fscanf(fin, "%d %d %d %d", arg0, arg1, arg2, arg3);
                thr_coarse = arg0;
                energy_floor = arg1;
                plateau_min = arg2;
                search_enable = arg3;
                code = $fscanf(fin, " %c", kind);
            end
            if (kind != "S") begin
                fail("reset case must be followed by a sample");
            end
            code = $fscanf(fin, "%d %h %d", arg0, arg1, gap);
            chan_valid = 1'b1;
            chan_tag = arg0;
            chan_data = arg1;
            core_rst_n = 1'b1;
            rise_edge = 0;
            while (!chan_ready) begin
                @(posedge clk);
                rise_edge = rise_edge + 1;
                #0.1;
                if (rise_edge < 3 && chan_ready) begin
                    fail("chan_ready rose before the third edge");
                end
            end
            if (rise_edge != 3) begin
                fail("chan_ready did not rise at the third edge after the release");
            end
            @(posedge clk);
            if (!(chan_valid && chan_ready)) begin
                fail("first sample after the reset not taken");
            end
            #1;
            chan_valid = 1'b0;
        end
    endtask

    integer counts_ok;
    reg [23:0] want_count;
    reg [15:0] angle_x;
    reg [15:0] angle_y;
    reg [15:0] angle_want;
    integer    wait_cycles;

    initial begin
        fin = $fopen("tests/cases/front/input.txt", "r");
        ftrace = $fopen("tests/cases/front/trace.txt", "r");
        fdet = $fopen("tests/cases/front/detections.txt", "r");
        fcount = $fopen("tests/cases/front/counts.txt", "r");
        fangle = $fopen("tests/cases/front/cordic.txt", "r");
        if (fin == 0 || ftrace == 0 || fdet == 0 || fcount == 0 || fangle == 0) begin
            $display("front_tb FAIL: vector files missing (run from the repository root)");
            $finish;
        end
        skip_header(fin);
        skip_header(ftrace);
        skip_header(fdet);
        skip_header(fcount);
        skip_header(fangle);
        next_trace;
        next_det;

        // power-up reset
        #20;
        if (chan_ready !== 1'b0) begin
            fail("chan_ready high in reset");
        end
        #13.3;
        core_rst_n = 1'b1;
        rise_edge = 0;
        while (!chan_ready) begin
            @(posedge clk);
            rise_edge = rise_edge + 1;
            #0.1;
        end
        if (rise_edge != 3) begin
            fail("chan_ready did not rise at the third edge after the release");
        end
        #1;

        // sample traffic
        code = $fscanf(fin, " %c", kind);
        while (kind != "E") begin
            if (kind == "S") begin
                code = $fscanf(fin, "%d %h %d", arg0, arg1, gap);
                if (gap > 0) begin
                    idle(gap);
                end
                send(arg0, arg1);
            end else if (kind == "C") begin
                code = $fscanf(fin, "%d %d %d %d", arg0, arg1, arg2, arg3);
                idle(40);
                thr_coarse = arg0;
                energy_floor = arg1;
                plateau_min = arg2;
                search_enable = arg3;
            end else if (kind == "L") begin
                code = $fscanf(fin, "%d", arg0);
                idle(40);
                stream_release = 16'd1 << arg0;
                @(posedge clk);
                #1;
                stream_release = 16'd0;
            end else if (kind == "X") begin
                core_reset;
            end else begin
                fail("bad input line");
            end
            code = $fscanf(fin, " %c", kind);
        end
        idle(60);

        if (trace_kind != "E") begin
            fail("samples of the trace not processed");
        end
        if (det_kind != "E") begin
            fail("detections of the model not seen");
        end
        if (lost_at_reset > 8) begin
            fail("more samples lost at the reset than the pipeline holds");
        end

        counts_ok = 1;
        for (s = 0; s < 16; s = s + 1) begin
            code = $fscanf(fcount, "%h", want_count);
            if (stream_count[24*s +: 24] !== want_count) begin
                counts_ok = 0;
            end
        end
        if (!counts_ok) begin
            fail("stream_count differs from the model");
        end

        // CORDIC
        code = $fscanf(fangle, " %c", kind);
        while (kind == "A") begin
            code = $fscanf(fangle, "%h %h %h", angle_x, angle_y, angle_want);
            @(posedge clk);
            #1;
            cordic_x = angle_x;
            cordic_y = angle_y;
            cordic_start = 1'b1;
            @(posedge clk);
            #1;
            cordic_start = 1'b0;
            cordic_x = $random;
            cordic_y = $random;
            wait_cycles = 1;
            while (!cordic_done && wait_cycles < 40) begin
                @(posedge clk);
                #1;
                wait_cycles = wait_cycles + 1;
            end
            if (wait_cycles != 17) begin
                fail("cordic_done not 17 cycles after the start");
            end
            if (cordic_angle !== angle_want) begin
                $display("  x=%h y=%h angle %h, want %h", angle_x, angle_y, cordic_angle, angle_want);
                fail("CORDIC angle differs from the model");
            end
            checked_angles = checked_angles + 1;
            last_progress = cycle;
            code = $fscanf(fangle, " %c", kind);
        end

        $display("checked %0d samples, %0d detections, %0d reads, %0d angles; %0d samples cut by the reset; queue held up to %0d",
                 checked_trace, checked_det, checked_reads, checked_angles, lost_at_reset, queue_peak);
        if (errors == 0 && checked_trace > 0 && checked_det > 0 && checked_angles > 0) begin
            $display("front_tb PASS");
        end else begin
            $display("front_tb FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
