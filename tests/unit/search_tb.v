// Unit testbench of search_control against the model's vectors in tests/cases/search
`timescale 1ns/1ps
module search_tb;

    parameter LANES = 8;
    parameter WATCHDOG = 60000;
    parameter IDLE = 0;

    localparam DETECT = 1;
    localparam ACQUIRE = 2;
    localparam REJECT = 4;
    localparam REJECT_FREQ = 8;
    localparam DROP = 16;

    reg clk = 1'b0;
    always #4.3475 clk = ~clk;

    reg rst_n = 1'b0;
    reg [31:0] mem [0:8447];
    integer cycle = 0;
    integer errors = 0;
    reg case_active = 1'b0;

    function integer block;
        input integer stream;
        begin
            block = 256 + 512 * stream;
        end
    endfunction

    // ------------------------------------------------------------ design
    reg          search_enable = 1'b0;
    wire [7:0]   thr_timing = mem[0][7:0];
    wire [7:0]   thr_freq = mem[0][15:8];
    wire [1:0]   backoff = mem[0][17:16];
    reg  [383:0] stream_count = 384'd0;
    reg          det_valid = 1'b0;
    wire         det_ready;
    reg  [3:0]   det_stream = 4'd0;
    reg  [23:0]  det_start = 24'd0;
    reg  [31:0]  det_p = 32'd0;
    wire [15:0]  stream_release;
    wire         cordic_start;
    wire [15:0]  cordic_x;
    wire [15:0]  cordic_y;
    reg          cordic_done = 1'b0;
    reg  [15:0]  cordic_angle = 16'd0;
    wire         sr_req;
    wire         sr_gnt;
    wire [3:0]   sr_stream;
    wire [6:0]   sr_index;
    reg          sr_rvalid = 1'b0;
    reg  [23:0]  sr_rdata = 24'd0;
    wire         ref_select;
    wire [5:0]   ref_index;
    reg  [9:0]   ref_tap = 10'd0;
    wire         acq_req;
    reg          acq_gnt = 1'b0;
    wire [3:0]   acq_stream;
    wire [23:0]  acq_start;
    wire [15:0]  acq_inc;
    reg          fft_done = 1'b0;
    wire         bin_req;
    wire [5:0]   bin_index;
    reg          bin_rvalid = 1'b0;
    reg  [31:0]  bin_rdata = 32'd0;
    wire         acq_release;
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
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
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
        .stream_release(stream_release),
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

    // ------------------------------------------------------------ sample counts
    integer stream;
    integer count_value;

    always @(posedge clk) begin
        for (stream = 0; stream < 16; stream = stream + 1) begin
            count_value = 0;
            if (case_active && (mem[block(stream)] & DETECT)) begin
                count_value = mem[block(stream) + 5];
                if (mem[2] != 0)
                    count_value = count_value + (cycle + 11 * stream) / mem[2];
                if (mem[3] != 0 && cycle >= mem[3] && mem[block(stream) + 6] != 0)
                    count_value = mem[block(stream) + 6];
                if (count_value > 256)
                    count_value = 256;
            end
            stream_count[24 * stream +: 24] <= count_value;
        end
    end

    // ------------------------------------------------------------ detector
    reg [15:0] presented;
    integer    candidate;
    integer    det_time_accepted;
    reg [3:0]  intake_stream;

    always @(posedge clk) begin
        if (!case_active) begin
            det_valid <= 1'b0;
            presented <= 16'd0;
        end else if (det_valid && det_ready) begin
            det_valid <= 1'b0;
            presented[det_stream] <= 1'b1;
            intake_stream <= det_stream;
            det_time_accepted = cycle;
        end else if (!det_valid) begin
            candidate = -1;
            for (stream = 15; stream >= 0; stream = stream - 1) begin
                if ((mem[block(stream)] & DETECT) && !presented[stream] && cycle >= mem[block(stream) + 1])
                    candidate = stream;
            end
            if (candidate >= 0) begin
                det_valid <= 1'b1;
                det_stream <= candidate;
                det_start <= mem[block(candidate) + 2];
                det_p <= mem[block(candidate) + 3];
            end
        end
    end

    // ------------------------------------------------------------ CORDIC
    integer cordic_wait = 0;

    always @(posedge clk) begin
        cordic_done <= 1'b0;
        if (cordic_start) begin
            if ({cordic_x, cordic_y} !== mem[block(intake_stream) + 3]) begin
                $display("ERROR cycle %0d: CORDIC input %h%h for stream %0d", cycle, cordic_x, cordic_y, intake_stream);
                errors = errors + 1;
            end
            cordic_wait = 18;
        end else if (cordic_wait > 0) begin
            cordic_wait = cordic_wait - 1;
            if (cordic_wait == 0) begin
                cordic_done <= 1'b1;
                cordic_angle <= mem[block(intake_stream) + 4];
            end
        end
    end

    // ------------------------------------------------------------ history reads, stalls from an LFSR
    reg  [15:0] lfsr = 16'hACE1;
    assign sr_gnt = sr_req && (mem[4] != 0 || lfsr[2:0] != 3'd0);

    reg [23:0] read_data [0:1];
    reg [1:0]  read_valid;
    integer    latest;
    integer    written;

    always @(posedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        read_valid <= {read_valid[0], sr_req && sr_gnt};
        if (sr_req && sr_gnt) begin
            written = stream_count[24 * sr_stream +: 24];
            latest = written - 1 - ((written - 1 - sr_index) % 128);
            if (latest < 0)
                read_data[0] <= 24'hBAD000;
            else
                read_data[0] <= mem[block(sr_stream) + 256 + latest];
        end
        read_data[1] <= read_data[0];
        sr_rvalid <= read_valid[1];
        sr_rdata <= read_data[1];
    end

    // ------------------------------------------------------------ reference tables
    always @(posedge clk)
        ref_tap <= ref_select ? mem[80 + ref_index] : mem[16 + ref_index];

    // ------------------------------------------------------------ FFT engine and bin port
    localparam F_IDLE = 0;
    localparam F_GRANT = 1;
    localparam F_RUN = 2;
    localparam F_SERVE = 3;

    integer    fft_state = F_IDLE;
    integer    fft_wait = 0;
    integer    fft_stream = 0;
    integer    done_at_cycle = 0;
    reg [31:0] bin_data [0:1];
    reg [1:0]  bin_valid;

    always @(posedge clk) begin
        acq_gnt <= 1'b0;
        fft_done <= 1'b0;
        bin_valid <= {bin_valid[0], bin_req};
        bin_data[0] <= mem[block(fft_stream) + 64 + bin_index];
        bin_data[1] <= bin_data[0];
        bin_rvalid <= bin_valid[1];
        bin_rdata <= bin_data[1];
        if (bin_req && fft_state != F_SERVE) begin
            $display("ERROR cycle %0d: bin read outside the acquisition job", cycle);
            errors = errors + 1;
        end
        if (acq_release && fft_state != F_SERVE) begin
            $display("ERROR cycle %0d: acq_release without a job", cycle);
            errors = errors + 1;
        end
        case (fft_state)
            F_IDLE: begin
                if (acq_req) begin
                    fft_stream = acq_stream;
                    if (!(mem[block(fft_stream)] & (ACQUIRE | REJECT_FREQ)) && !(mem[block(fft_stream)] & DROP)) begin
                        $display("ERROR cycle %0d: FFT request for stream %0d", cycle, fft_stream);
                        errors = errors + 1;
                    end
                    if (acq_start !== mem[block(fft_stream) + 11][23:0] || acq_inc !== mem[block(fft_stream) + 8][15:0]) begin
                        $display("ERROR cycle %0d: stream %0d window %0d step %h, expected %0d %h", cycle, fft_stream,
                                 acq_start, acq_inc, mem[block(fft_stream) + 11], mem[block(fft_stream) + 8]);
                        errors = errors + 1;
                    end
                    fft_wait = 1 + (cycle % 5);
                    fft_state = F_GRANT;
                end else if (case_active && cycle % 257 == 100) begin
                    fft_done <= 1'b1;
                end
            end
            F_GRANT: begin
                fft_wait = fft_wait - 1;
                if (fft_wait == 0) begin
                    acq_gnt <= 1'b1;
                    fft_wait = mem[5];
                    fft_state = F_RUN;
                end
            end
            F_RUN: begin
                fft_wait = fft_wait - 1;
                if (fft_wait == 0) begin
                    fft_done <= 1'b1;
                    done_at_cycle = cycle + 1;
                    fft_state = F_SERVE;
                end
            end
            default: begin
                if (acq_release)
                    fft_state = F_IDLE;
            end
        endcase
    end

    // ------------------------------------------------------------ results
    reg [15:0] finished;
    integer    releases [0:15];
    integer    symbol_end [0:15];
    integer    worst_acquisition;
    integer    decided_at;
    reg        decided_seen;
    reg        decided_before;

    always @(posedge clk) begin
        if (!case_active) begin
            finished <= 16'd0;
            for (stream = 0; stream < 16; stream = stream + 1)
                releases[stream] = 0;
            decided_seen <= 1'b0;
            decided_before <= 1'b0;
            worst_acquisition = 0;
            for (stream = 0; stream < 16; stream = stream + 1)
                symbol_end[stream] = -1;
        end else begin
            // the second sync symbol ends with sample T+138
            for (stream = 0; stream < 16; stream = stream + 1) begin
                if (symbol_end[stream] < 0 && stream_count[24 * stream +: 24] > mem[block(stream) + 7][23:0] + 138)
                    symbol_end[stream] = cycle;
            end
            for (stream = 0; stream < 16; stream = stream + 1) begin
                if (stream_release[stream])
                    releases[stream] = releases[stream] + 1;
            end
            decided_before <= dut.u_peak_search.decided;
            if (dut.u_peak_search.decided && !decided_before && !decided_seen) begin
                decided_seen <= 1'b1;
                decided_at = cycle;
            end
            if (acq_valid) begin
                if (!(mem[block(acq_stream)] & ACQUIRE) || finished[acq_stream]) begin
                    $display("ERROR cycle %0d: unexpected acquisition on stream %0d", cycle, acq_stream);
                    errors = errors + 1;
                end else if (acq_timing !== mem[block(acq_stream) + 7][23:0] || acq_frac !== mem[block(acq_stream) + 8][15:0]
                             || acq_int !== mem[block(acq_stream) + 9][2:0] || acq_score !== mem[block(acq_stream) + 10][15:0]) begin
                    $display("ERROR cycle %0d: stream %0d acquired T %0d frac %h d %0d score %0d, expected %0d %h %0d %0d",
                             cycle, acq_stream, acq_timing, acq_frac, $signed(acq_int), acq_score,
                             mem[block(acq_stream) + 7], mem[block(acq_stream) + 8][15:0],
                             $signed(mem[block(acq_stream) + 9][2:0]), mem[block(acq_stream) + 10]);
                    errors = errors + 1;
                end
                finished[acq_stream] <= 1'b1;
                if (symbol_end[acq_stream] >= 0 && cycle - symbol_end[acq_stream] > worst_acquisition)
                    worst_acquisition = cycle - symbol_end[acq_stream];
                if (mem[4] != 0) begin
                    $display("search of a lone burst: timing stage %0d cycles from the detection, frequency stage %0d cycles from fft_done",
                             decided_at - det_time_accepted, cycle - done_at_cycle);
                    $display("FIGURE search_cycles %0d", decided_at - det_time_accepted + cycle - done_at_cycle);
                end
            end
            if (rej_valid) begin
                if (!(mem[block(rej_stream)] & REJECT) || finished[rej_stream]) begin
                    $display("ERROR cycle %0d: unexpected reject on stream %0d stage %0d", cycle, rej_stream, rej_stage);
                    errors = errors + 1;
                end else if (rej_stage !== ((mem[block(rej_stream)] & REJECT_FREQ) != 0) || rej_start !== mem[block(rej_stream) + 2][23:0]) begin
                    $display("ERROR cycle %0d: stream %0d rejected at stage %0d with c %0d", cycle, rej_stream, rej_stage, rej_start);
                    errors = errors + 1;
                end
                finished[rej_stream] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------ cases
    reg [8*64-1:0] path;
    integer        outstanding;
    integer        flags;

    task run_case;
        input [8*16-1:0] name;
        begin
            for (stream = 0; stream < 8448; stream = stream + 1)
                mem[stream] = 32'd0;
            $sformat(path, "tests/cases/search/%0s.hex", name);
            $readmemh(path, mem);
            if (mem[16] === 32'd0 && mem[17] === 32'd0) begin
                $display("ERROR: case %0s did not load", name);
                errors = errors + 1;
            end
            rst_n = 1'b0;
            repeat (3) @(posedge clk);
            rst_n <= 1'b1;
            search_enable <= 1'b1;
            cycle = 0;
            case_active <= 1'b1;
            outstanding = 1;
            while (outstanding != 0 && cycle < WATCHDOG) begin
                @(posedge clk);
                cycle = cycle + 1;
                if (mem[1] != 0 && cycle == mem[1])
                    search_enable <= 1'b0;
                outstanding = search_busy || fft_state != F_IDLE || det_valid || cycle < 50;
                for (stream = 0; stream < 16; stream = stream + 1) begin
                    flags = mem[block(stream)];
                    if ((flags & (ACQUIRE | REJECT)) && !finished[stream])
                        outstanding = 1;
                    if ((flags & DETECT) && !presented[stream])
                        outstanding = 1;
                end
            end
            repeat (IDLE) @(posedge clk);
            if (outstanding != 0) begin
                $display("ERROR: case %0s still running after %0d cycles", name, cycle);
                errors = errors + 1;
            end
            for (stream = 0; stream < 16; stream = stream + 1) begin
                flags = mem[block(stream)];
                if ((flags & DETECT) && releases[stream] != (((flags & (REJECT | DROP)) != 0) ? 1 : 0)) begin
                    $display("ERROR: case %0s stream %0d released %0d times", name, stream, releases[stream]);
                    errors = errors + 1;
                end
            end
            $display("case %0s: %0d cycles, worst acquisition %0d cycles after the second symbol, %0d errors so far",
                     name, cycle, worst_acquisition, errors);
            case_active <= 1'b0;
            search_enable <= 1'b0;
            @(posedge clk);
        end
    endtask

    initial begin
        $display("LANES = %0d", LANES);
        run_case("lone");
        run_case("fractional");
        run_case("backoff0");
        run_case("backoff1");
        run_case("backoff2");
        run_case("backoff3");
        run_case("reject");
        run_case("disable");
        run_case("slot16");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
