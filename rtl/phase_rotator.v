// Frequency correction on the FFT load path with one pipelined CORDIC rotator.
// Pair reads are granted at most every other cycle, and the rotator takes x[n] in the
// cycle its pair arrives and x[n + 32] in the next, so one path serves both samples.
// The angle path runs during the history read and gives its last three directions in
// the first micro-rotation cycle, when the later stages do not need them yet. The
// micro-rotations go two a cycle, and the rotated x[n] waits in a hold register until
// its partner leaves, so both reach the butterfly together. An upper sample that the loader
// takes from the cyclic prefix is turned by the phase of its own time, 64 steps earlier.
module phase_rotator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [15:0] step,
    input  wire        issue,
    input  wire        issue_odd,
    input  wire        issue_wrap,
    input  wire        sample_valid,
    input  wire [47:0] samples,
    output reg         rotated_valid,
    output reg  [4:0]  rotated_tag,
    output wire [31:0] rotated_low,
    output wire [31:0] rotated_high
);

    function [14:0] angle;
        input integer i;
        begin
            case (i)
                0: angle = 15'd8192;
                1: angle = 15'd4836;
                2: angle = 15'd2555;
                3: angle = 15'd1297;
                4: angle = 15'd651;
                5: angle = 15'd326;
                6: angle = 15'd163;
                7: angle = 15'd81;
                8: angle = 15'd41;
                9: angle = 15'd20;
                10: angle = 15'd10;
                default: angle = 15'd5;
            endcase
        end
    endfunction

    // One step of the angle path; direction is set when z is not negative
    function [14:0] angle_step;
        input [14:0] z;
        input integer i;
        begin
            if (z[14])
                angle_step = z + angle(i);
            else
                angle_step = z - angle(i);
        end
    endfunction

    function [31:0] micro_rotation;
        input [15:0] x;
        input [15:0] y;
        input integer i;
        input direction;
        reg signed [15:0] x_shifted;
        reg signed [15:0] y_shifted;
        reg [15:0] x_next;
        reg [15:0] y_next;
        begin
            x_shifted = $signed(x) >>> i;
            y_shifted = $signed(y) >>> i;
            if (direction) begin
                x_next = x - y_shifted;
                y_next = y + x_shifted;
            end else begin
                x_next = x + y_shifted;
                y_next = y - x_shifted;
            end
            micro_rotation = {x_next, y_next};
        end
    endfunction

    // Phase accumulator
    reg [15:0] step_held;
    reg [10:0] step_back;
    reg [15:0] base;
    wire [15:0] phase_low = base + (issue_odd ? {step_held[11:0], 4'd0} : 16'd0);
    wire [15:0] high_offset = issue_wrap ? {step_back, 5'd0} : {step_held[10:0], 5'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_held <= 16'd0;
            step_back <= 11'd0;
            base <= 16'd0;
        end else if (start) begin
            step_held <= step;
            step_back <= -step[10:0];
            base <= 16'd0;
        end else if (issue && issue_odd) begin
            base <= base + step_held;
        end
    end

    // Phase of x[n], then of x[n + 32] one cycle later, or of x[n - 32] for a wrapped pair
    reg [15:0] phase;
    reg [15:0] phase_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 16'd0;
            phase_high <= 16'd0;
        end else begin
            phase <= issue ? phase_low : phase_high;
            phase_high <= phase_low + high_offset;
        end
    end

    // Quarter turn and the first three directions
    wire [15:0] centred = phase + 16'h2000;
    wire [14:0] z0 = {~centred[13], ~centred[13], centred[12:0]};
    wire [14:0] z1 = angle_step(z0, 0);
    wire [14:0] z2 = angle_step(z1, 1);
    wire [14:0] z3 = angle_step(z2, 2);

    reg [1:0]  quadrant_a;
    reg [14:0] z_a;
    reg [2:0]  direction_a;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quadrant_a <= 2'd0;
            z_a <= 15'd0;
            direction_a <= 3'd0;
        end else begin
            quadrant_a <= centred[15:14];
            z_a <= z3;
            direction_a <= {~z2[14], ~z1[14], ~z0[14]};
        end
    end

    // Directions 3 to 5
    wire [14:0] z4 = angle_step(z_a, 3);
    wire [14:0] z5 = angle_step(z4, 4);
    wire [14:0] z6 = angle_step(z5, 5);

    reg [1:0]  quadrant_b;
    reg [14:0] z_b;
    reg [5:0]  direction_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quadrant_b <= 2'd0;
            z_b <= 15'd0;
            direction_b <= 6'd0;
        end else begin
            quadrant_b <= quadrant_a;
            z_b <= z6;
            direction_b <= {~z5[14], ~z4[14], ~z_a[14], direction_a};
        end
    end

    // Directions 6 to 8
    wire [14:0] z7 = angle_step(z_b, 6);
    wire [14:0] z8 = angle_step(z7, 7);
    wire [14:0] z9 = angle_step(z8, 8);

    reg [14:0] z_c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            z_c <= 15'd0;
        else
            z_c <= z9;
    end

    // Directions 9 to 11, needed only from the fifth micro-rotation stage on
    wire [14:0] z10 = angle_step(z_c, 9);
    // Only the sign of the last angle is used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] z11 = angle_step(z10, 10);
    /* verilator lint_on UNUSEDSIGNAL */

    // x[n] from the pair, x[n + 32] from its hold register a cycle later
    reg        second;
    reg [23:0] sample_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second <= 1'b0;
            sample_high <= 24'd0;
        end else begin
            second <= sample_valid;
            if (sample_valid)
                sample_high <= samples[23:0];
        end
    end

    wire [23:0] sample = second ? sample_high : samples[47:24];
    wire [15:0] x_in = {{2{sample[23]}}, sample[23:12], 2'b00};
    wire [15:0] y_in = {{2{sample[11]}}, sample[11:0], 2'b00};

    reg [15:0] x_start;
    reg [15:0] y_start;
    reg [8:0]  direction_c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_start <= 16'd0;
            y_start <= 16'd0;
            direction_c <= 9'd0;
        end else begin
            case (quadrant_b)
                2'd0: begin
                    x_start <= x_in;
                    y_start <= y_in;
                end
                2'd1: begin
                    x_start <= -y_in;
                    y_start <= x_in;
                end
                2'd2: begin
                    x_start <= -x_in;
                    y_start <= -y_in;
                end
                default: begin
                    x_start <= y_in;
                    y_start <= -x_in;
                end
            endcase
            direction_c <= {~z8[14], ~z7[14], ~z_b[14], direction_b};
        end
    end

    // Micro-rotations, two per cycle
    reg [31:0] stage_xy_a;
    reg [31:0] stage_xy_b;
    reg [31:0] stage_xy_c;
    reg [31:0] stage_xy_d;
    reg [31:0] stage_xy_e;
    reg [31:0] stage_xy_f;
    reg [11:2] direction_d;
    reg [11:4] direction_e;
    reg [11:6] direction_f;
    reg [11:8] direction_g;
    reg [11:10] direction_h;

    wire [31:0] step0 = micro_rotation(x_start, y_start, 0, direction_c[0]);
    wire [31:0] step1 = micro_rotation(step0[31:16], step0[15:0], 1, direction_c[1]);

    wire [31:0] step2 = micro_rotation(stage_xy_a[31:16], stage_xy_a[15:0], 2, direction_d[2]);
    wire [31:0] step3 = micro_rotation(step2[31:16], step2[15:0], 3, direction_d[3]);

    wire [31:0] step4 = micro_rotation(stage_xy_b[31:16], stage_xy_b[15:0], 4, direction_e[4]);
    wire [31:0] step5 = micro_rotation(step4[31:16], step4[15:0], 5, direction_e[5]);

    wire [31:0] step6 = micro_rotation(stage_xy_c[31:16], stage_xy_c[15:0], 6, direction_f[6]);
    wire [31:0] step7 = micro_rotation(step6[31:16], step6[15:0], 7, direction_f[7]);

    wire [31:0] step8 = micro_rotation(stage_xy_d[31:16], stage_xy_d[15:0], 8, direction_g[8]);
    wire [31:0] step9 = micro_rotation(step8[31:16], step8[15:0], 9, direction_g[9]);

    wire [31:0] step10 = micro_rotation(stage_xy_e[31:16], stage_xy_e[15:0], 10, direction_h[10]);
    wire [31:0] step11 = micro_rotation(step10[31:16], step10[15:0], 11, direction_h[11]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_xy_a <= 32'd0;
            stage_xy_b <= 32'd0;
            stage_xy_c <= 32'd0;
            stage_xy_d <= 32'd0;
            stage_xy_e <= 32'd0;
            stage_xy_f <= 32'd0;
            direction_d <= 10'd0;
            direction_e <= 8'd0;
            direction_f <= 6'd0;
            direction_g <= 4'd0;
            direction_h <= 2'd0;
        end else begin
            stage_xy_a <= step1;
            stage_xy_b <= step3;
            stage_xy_c <= step5;
            stage_xy_d <= step7;
            stage_xy_e <= step9;
            stage_xy_f <= step11;
            direction_d <= {~z11[14], ~z10[14], ~z_c[14], direction_c[8:2]};
            direction_e <= direction_d[11:4];
            direction_f <= direction_e[11:6];
            direction_g <= direction_f[11:8];
            direction_h <= direction_g[11:10];
        end
    end

    // Pairing at the output; the pairs leave in issue order, so the tag is a count
    reg [6:0]  valid_pipe;
    reg [31:0] held_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 7'd0;
            held_low <= 32'd0;
            rotated_valid <= 1'b0;
            rotated_tag <= 5'd0;
        end else begin
            valid_pipe <= {valid_pipe[5:0], sample_valid};
            rotated_valid <= valid_pipe[6];
            if (valid_pipe[6])
                held_low <= stage_xy_f;
            if (start)
                rotated_tag <= 5'd0;
            else if (rotated_valid)
                rotated_tag <= rotated_tag + 5'd1;
        end
    end

    assign rotated_low = held_low;
    assign rotated_high = stage_xy_f;

endmodule
