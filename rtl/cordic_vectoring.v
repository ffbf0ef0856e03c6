// Angle of x + jy by iterative CORDIC vectoring, 2^16 per turn.
// The load cycle shifts both inputs left until one of them uses bit 14, then turns the
// vector by a quarter or a half turn into the right half-plane. Sixteen micro-rotations
// follow, one per cycle, and the angle is rounded from three fraction bits.
module cordic_vectoring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cordic_start,
    input  wire [15:0] cordic_x,
    input  wire [15:0] cordic_y,
    output reg         cordic_done,
    output reg  [15:0] cordic_angle
);

    // normalization
    wire [14:0] spread = (cordic_x[14:0] ^ {15{cordic_x[15]}}) | (cordic_y[14:0] ^ {15{cordic_y[15]}});

    reg [3:0] lead;
    integer j;

    always @(*) begin
        lead = 4'd15;
        for (j = 0; j < 15; j = j + 1) begin
            if (spread[j]) begin
                lead = 4'd14 - j[3:0];
            end
        end
    end

    wire signed [15:0] norm_x = cordic_x << lead;
    wire signed [15:0] norm_y = cordic_y << lead;

    // quarter and half turns into the right half-plane
    wire signed [19:0] wide_x = {{2{norm_x[15]}}, norm_x, 2'b00};
    wire signed [19:0] wide_y = {{2{norm_y[15]}}, norm_y, 2'b00};
    reg signed [19:0] turned_x;
    reg signed [19:0] turned_y;
    reg [18:0] turned_z;

    always @(*) begin
        if (!norm_x[15]) begin
            turned_x = wide_x;
            turned_y = wide_y;
            turned_z = 19'h00000;
        end else if (!norm_y[15]) begin
            turned_x = wide_y;
            turned_y = -wide_x;
            turned_z = 19'h20000;
        end else begin
            turned_x = -wide_y;
            turned_y = wide_x;
            turned_z = 19'h60000;
        end
    end

    // arctangent table, 2^19 per turn
    reg [3:0]  step;
    reg [18:0] arc;

    always @(*) begin
        case (step)
            4'd0: arc = 19'd65536;
            4'd1: arc = 19'd38688;
            4'd2: arc = 19'd20442;
            4'd3: arc = 19'd10377;
            4'd4: arc = 19'd5208;
            4'd5: arc = 19'd2607;
            4'd6: arc = 19'd1304;
            4'd7: arc = 19'd652;
            4'd8: arc = 19'd326;
            4'd9: arc = 19'd163;
            4'd10: arc = 19'd81;
            4'd11: arc = 19'd41;
            4'd12: arc = 19'd20;
            4'd13: arc = 19'd10;
            4'd14: arc = 19'd5;
            default: arc = 19'd3;
        endcase
    end

    // micro-rotation
    reg               busy;
    reg signed [19:0] vec_x;
    reg signed [19:0] vec_y;
    reg [18:0]        angle;

    // The direction is held in one register per adder, each loaded with the sign of the new y,
    // so the sign bit of vec_y does not fan out to all three adders. The start loads the sign
    // of cordic_y, which the normalization and the turn into the right half-plane keep.
    reg clockwise_x;
    reg clockwise_y;
    reg clockwise_z;

    wire signed [19:0] shifted_x = vec_x >>> step;
    wire signed [19:0] shifted_y = vec_y >>> step;
    // one adder each, the operand inverted with a carry in to subtract
    wire [19:0] next_x = vec_x + (shifted_y ^ {20{~clockwise_x}}) + {19'd0, ~clockwise_x};
    wire [19:0] next_y = vec_y + (shifted_x ^ {20{clockwise_y}}) + {19'd0, clockwise_y};
    wire [18:0] next_angle = angle + (arc ^ {19{~clockwise_z}}) + {18'd0, ~clockwise_z};
    // The angle is rounded from its three fraction bits.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0]        rounded = next_angle + 19'd4;
    /* verilator lint_on UNUSEDSIGNAL */

    wire last_step = busy & (step == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            cordic_done <= 1'b0;
        end else begin
            cordic_done <= 1'b0;
            if (cordic_start) begin
                busy <= 1'b1;
            end else if (last_step) begin
                busy <= 1'b0;
                cordic_done <= 1'b1;
            end
        end
    end

    // vector, angle and step, clocked from the start to the last micro-rotation
    wire vector_clk;

    clock_gate u_vector_gate (
        .clk(clk),
        .enable(cordic_start | busy),
        .scan_en(scan_en),
        .gated_clk(vector_clk)
    );

    always @(posedge vector_clk or negedge rst_n) begin
        if (!rst_n) begin
            clockwise_x <= 1'b1;
            clockwise_y <= 1'b1;
            clockwise_z <= 1'b1;
            step <= 4'd0;
            vec_x <= 20'sd0;
            vec_y <= 20'sd0;
            angle <= 19'd0;
        end else if (cordic_start) begin
            step <= 4'd0;
            vec_x <= turned_x;
            vec_y <= turned_y;
            angle <= turned_z;
            clockwise_x <= ~cordic_y[15];
            clockwise_y <= ~cordic_y[15];
            clockwise_z <= ~cordic_y[15];
        end else begin
            step <= step + 4'd1;
            vec_x <= next_x;
            vec_y <= next_y;
            angle <= next_angle;
            clockwise_x <= ~next_y[19];
            clockwise_y <= ~next_y[19];
            clockwise_z <= ~next_y[19];
        end
    end

    // result
    wire result_clk;

    clock_gate u_result_gate (
        .clk(clk),
        .enable(~cordic_start & last_step),
        .scan_en(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_angle <= 16'd0;
        end else begin
            cordic_angle <= rounded[18:3];
        end
    end

endmodule
