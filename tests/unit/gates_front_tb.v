// Clock gates of the front end: shut in idle cycles, open at least once under traffic, and
// the CORDIC's reset state read through its open gates
`timescale 1ns/1ps

module gates_front_tb;

    localparam real PERIOD = 7.142;
    localparam integer GATES = 47;
    localparam integer IDLE_CYCLES = 400;

    reg clk = 1'b0;
    always #(PERIOD / 2.0) clk = ~clk;

    reg  core_rst_n = 1'b0;
    wire rst_n;

    reset_sync u_reset (
        .clk(clk),
        .rst_in_n(core_rst_n),
        .test_mode(1'b0),
        .rst_out_n(rst_n)
    );

    // the four units, connected as in the top
    reg  [23:0] chan_data = 24'd0;
    reg  [3:0]  chan_tag = 4'd0;
    reg         chan_valid = 1'b0;
    wire        chan_ready;

    wire         cap_valid;
    wire         cap_ready;
    wire [3:0]   cap_stream;
    wire [23:0]  cap_index;
    wire [23:0]  cap_sample;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [383:0] stream_count;
    /* verilator lint_on UNUSEDSIGNAL */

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

    wire        cd_req;
    wire [3:0]  cd_stream;
    wire [6:0]  cd_index;
    wire        cd_gnt;
    wire        cd_rvalid;
    wire [47:0] cd_rdata;
    reg         ff_req = 1'b0;
    reg  [3:0]  ff_stream = 4'd0;
    reg  [6:0]  ff_index = 7'd0;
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
        .ff_wrap(1'b0),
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
    wire [3:0]  det_stream;
    wire [23:0] det_start;
    wire [31:0] det_p;
    reg  [15:0] stream_release = 16'd0;

    coarse_detector u_coarse (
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
        .det_ready(1'b1),
        .det_stream(det_stream),
        .det_start(det_start),
        .det_p(det_p),
        .stream_release(stream_release),
        .search_enable(1'b1),
        .thr_coarse(8'd16),
        .energy_floor(16'd0),
        .plateau_min(4'd1)
    );

    reg         cordic_start = 1'b0;
    reg  [15:0] cordic_x = 16'd0;
    reg  [15:0] cordic_y = 16'd0;
    reg         cordic_scan_en = 1'b0;
    wire        cordic_done;
    wire [15:0] cordic_angle;

    cordic_vectoring u_cordic (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(cordic_scan_en),
        .cordic_start(cordic_start),
        .cordic_x(cordic_x),
        .cordic_y(cordic_y),
        .cordic_done(cordic_done),
        .cordic_angle(cordic_angle)
    );

    // enables of the gates under test
    wire [GATES-1:0] enable;
    reg  [8*48-1:0]  gate_name [0:GATES-1];

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_count_enable
            assign enable[g] = u_capture.g_count[g].u_count_gate.enable;
        end
        for (g = 0; g < 4; g = g + 1) begin : g_bank_enable
            assign enable[18 + 3*g] = u_history.g_bank[g].u_write_gate.enable;
            assign enable[19 + 3*g] = u_history.g_bank[g].u_read_gate.enable;
            assign enable[20 + 3*g] = u_history.g_bank[g].u_landing_gate.enable;
        end
    endgenerate

    assign enable[16] = u_capture.u_head_gate.enable;
    assign enable[17] = u_capture.u_tail_gate.enable;
    assign enable[30] = u_coarse.u_square_first_gate.enable;
    assign enable[31] = u_coarse.u_older_first_gate.enable;
    assign enable[32] = u_coarse.u_held_energy_gate.enable;
    assign enable[33] = u_coarse.u_term_0_gate.enable;
    assign enable[34] = u_coarse.u_term_1_gate.enable;
    assign enable[35] = u_coarse.u_term_2_gate.enable;
    assign enable[36] = u_coarse.u_ring_shift_gate.enable;
    assign enable[37] = u_coarse.u_head_gate.enable;
    assign enable[38] = u_coarse.u_magnitude_gate.enable;
    assign enable[39] = u_coarse.u_threshold_gate.enable;
    assign enable[40] = u_coarse.u_fired_gate.enable;
    assign enable[41] = u_cordic.u_vector_gate.enable;
    assign enable[42] = u_cordic.u_result_gate.enable;
    assign enable[43] = u_coarse.u_operand_gate.enable;
    assign enable[44] = u_coarse.u_right_gate.enable;
    assign enable[45] = u_coarse.u_square_in_gate.enable;
    assign enable[46] = u_coarse.u_older_in_gate.enable;

    integer i;
    reg [8*48-1:0] name;

    initial begin
        for (i = 0; i < 16; i = i + 1) begin
            $sformat(name, "u_capture.g_count[%0d].u_count_gate", i);
            gate_name[i] = name;
        end
        gate_name[16] = "u_capture.u_head_gate";
        gate_name[17] = "u_capture.u_tail_gate";
        for (i = 0; i < 4; i = i + 1) begin
            $sformat(name, "u_history.g_bank[%0d].u_write_gate", i);
            gate_name[18 + 3*i] = name;
            $sformat(name, "u_history.g_bank[%0d].u_read_gate", i);
            gate_name[19 + 3*i] = name;
            $sformat(name, "u_history.g_bank[%0d].u_landing_gate", i);
            gate_name[20 + 3*i] = name;
        end
        gate_name[30] = "u_coarse.u_square_first_gate";
        gate_name[31] = "u_coarse.u_older_first_gate";
        gate_name[32] = "u_coarse.u_held_energy_gate";
        gate_name[33] = "u_coarse.u_term_0_gate";
        gate_name[34] = "u_coarse.u_term_1_gate";
        gate_name[35] = "u_coarse.u_term_2_gate";
        gate_name[36] = "u_coarse.u_ring_shift_gate";
        gate_name[37] = "u_coarse.u_head_gate";
        gate_name[38] = "u_coarse.u_magnitude_gate";
        gate_name[39] = "u_coarse.u_threshold_gate";
        gate_name[40] = "u_coarse.u_fired_gate";
        gate_name[41] = "u_cordic.u_vector_gate";
        gate_name[42] = "u_cordic.u_result_gate";
        gate_name[43] = "u_coarse.u_operand_gate";
        gate_name[44] = "u_coarse.u_right_gate";
        gate_name[45] = "u_coarse.u_square_in_gate";
        gate_name[46] = "u_coarse.u_older_in_gate";
    end

    // counts per gate, sampled at every edge out of reset
    // An idle cycle counts as open unless its enable is exactly 0, so X fails too.
    reg     idle = 1'b0;
    reg     traffic = 1'b0;
    integer idle_cycles = 0;
    integer traffic_cycles = 0;
    integer idle_open [0:GATES-1];
    integer traffic_open [0:GATES-1];

    initial begin
        for (i = 0; i < GATES; i = i + 1) begin
            idle_open[i] = 0;
            traffic_open[i] = 0;
        end
    end

    integer k;

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            if (idle) begin
                idle_cycles = idle_cycles + 1;
                for (k = 0; k < GATES; k = k + 1) begin
                    if (enable[k] !== 1'b0) begin
                        idle_open[k] = idle_open[k] + 1;
                    end
                end
            end
            if (traffic) begin
                traffic_cycles = traffic_cycles + 1;
                for (k = 0; k < GATES; k = k + 1) begin
                    if (enable[k] === 1'b1) begin
                        traffic_open[k] = traffic_open[k] + 1;
                    end
                end
            end
        end
    end

    // loader and search clients, requesting only under traffic
    always @(posedge clk) begin
        if (!rst_n) begin
            ff_req <= 1'b0;
            sr_req <= 1'b0;
        end else begin
            if (!ff_req || ff_gnt) begin
                ff_req <= traffic && (($random & 3) == 0);
                ff_stream <= $random;
                ff_index <= $random;
            end
            if (!sr_req || sr_gnt) begin
                sr_req <= traffic && (($random & 1) == 0);
                sr_stream <= $random;
                sr_index <= $random;
            end
        end
    end

    // stimulus
    integer round;
    integer stream;

    task idle_stretch;
        begin
            idle = 1'b1;
            repeat (IDLE_CYCLES) @(posedge clk);
            #1;
            idle = 1'b0;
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
            #1;
        end
    endtask

    // CORDIC reset state
    // With scan_en high both CORDIC gates pass every clock, so the result register takes
    // (angle + A[step] + 4) >> 3 from the vector registers in the first cycle. After a reset
    // that is 0x2000, while a register that kept its value from the vectoring before shows up
    // as another angle.
    localparam [15:0] RESET_ANGLE = 16'h2000;

    reg [15:0] reset_angle;
    reg        reset_vectoring_done = 1'b0;
    integer    wait_cycles;

    task cordic_reset_check;
        begin
            cordic_x = -16'd5000;
            cordic_y = 16'd9000;
            cordic_start = 1'b1;
            @(posedge clk);
            #1;
            cordic_start = 1'b0;
            wait_cycles = 0;
            while (!cordic_done && wait_cycles < 40) begin
                @(posedge clk);
                #1;
                wait_cycles = wait_cycles + 1;
            end
            reset_vectoring_done = cordic_done;

            core_rst_n = 1'b0;
            repeat (4) @(posedge clk);
            #1;
            core_rst_n = 1'b1;
            while (rst_n !== 1'b1) begin
                @(posedge clk);
                #1;
            end

            cordic_scan_en = 1'b1;
            @(posedge clk);
            #1;
            cordic_scan_en = 1'b0;
            reset_angle = cordic_angle;
        end
    endtask

    initial begin
        #20;
        core_rst_n = 1'b1;
        repeat (10) @(posedge clk);
        #1;

        // idle after reset
        idle_stretch;

        // Saturated input on all streams, 40 samples each, so the skid buffer fills, every
        // stream counts and every bank is written from index 32 on.
        traffic = 1'b1;
        for (round = 0; round < 40; round = round + 1) begin
            for (stream = 0; stream < 16; stream = stream + 1) begin
                send(stream, {12'd1500 - 12'd40 * round[11:0], 12'd700 + 12'd25 * round[11:0]});
            end
        end
        chan_valid = 1'b0;

        // releases and a vectoring
        @(posedge clk);
        #1;
        stream_release = 16'hffff;
        @(posedge clk);
        #1;
        stream_release = 16'h0000;
        cordic_x = 16'd12000;
        cordic_y = -16'd3000;
        cordic_start = 1'b1;
        @(posedge clk);
        #1;
        cordic_start = 1'b0;
        repeat (100) @(posedge clk);
        #1;
        traffic = 1'b0;

        // drain, then idle again
        repeat (60) @(posedge clk);
        #1;
        idle_stretch;

        cordic_reset_check;

        report;
        $finish;
    end

    // verdict
    integer failures;

    task report;
        begin
            failures = 0;
            if (idle_cycles != 2 * IDLE_CYCLES || traffic_cycles == 0) begin
                $display("gates_front_tb: FAIL %0d idle and %0d traffic cycles sampled", idle_cycles,
                         traffic_cycles);
                failures = failures + 1;
            end
            for (k = 0; k < GATES; k = k + 1) begin
                if (idle_open[k] != 0) begin
                    $display("gates_front_tb: FAIL %0s open in %0d of %0d idle cycles", gate_name[k],
                             idle_open[k], idle_cycles);
                    failures = failures + 1;
                end else if (traffic_open[k] == 0) begin
                    $display("gates_front_tb: FAIL %0s never open in %0d traffic cycles", gate_name[k],
                             traffic_cycles);
                    failures = failures + 1;
                end else begin
                    $display("gates_front_tb: PASS %0s shut in %0d idle cycles, open in %0d of %0d traffic cycles",
                             gate_name[k], idle_cycles, traffic_open[k], traffic_cycles);
                end
            end
            if (!reset_vectoring_done) begin
                $display("gates_front_tb: FAIL u_cordic no cordic_done in 40 cycles before the reset");
                failures = failures + 1;
            end else if (reset_angle !== RESET_ANGLE) begin
                $display("gates_front_tb: FAIL u_cordic angle %h after a reset with scan_en high, want %h",
                         reset_angle, RESET_ANGLE);
                failures = failures + 1;
            end else begin
                $display("gates_front_tb: PASS u_cordic angle %h after a reset with scan_en high", reset_angle);
            end
            if (failures == 0) begin
                $display("gates_front_tb PASS");
            end else begin
                $display("gates_front_tb FAIL (%0d failed)", failures);
            end
        end
    endtask

    // watchdog
    initial begin
        #(PERIOD * 20000);
        $display("gates_front_tb: FAIL time-out");
        $display("gates_front_tb FAIL (time-out)");
        $finish;
    end

endmodule
