// One-tap equalizer X = Y * conj(H) / |H|^2 on the FFT's complex multiplier.
// It walks the used positions in three-cycle steps, and every step takes three multiplier
// slots: |H|^2 and Y * conj(H) for the step before and the scaling by the reciprocal for
// the one before that. The walk starts three steps before the first data position, or four
// when that is 33, which leaves the estimator three steps to fill its pilot window. The
// reciprocal comes from normalizing |H|^2 and a 64-entry table, and the reliability is eight
// times log2 |H|^2. The multiplier wants its second factor as {br, br + bi, -bi}, which for
// conj(H) is {Hr, Hr - Hi, Hi}.
module equalizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [3:0]  job_stream,
    input  wire [2:0]  job_symbol,
    input  wire        walk_start,
    output reg         walk_done,
    input  wire [63:0] pilot_mask,
    input  wire [31:0] channel,
    input  wire [63:0] read_word,
    input  wire [33:0] product_re,
    input  wire [33:0] product_im,
    output wire        step_update,
    output wire [5:0]  step_position,
    output wire        symbol_read,
    output wire [4:0]  symbol_address,
    output wire        operand_load,
    output reg  [16:0] operand_a_re,
    output reg  [16:0] operand_a_im,
    output wire        operand_scale,
    output reg  [15:0] operand_scaled_re,
    output reg  [15:0] operand_scaled_im,
    output reg  [15:0] operand_b_re,
    output reg  [15:0] operand_b_sum,
    output reg  [15:0] operand_b_negated,
    output reg         eq_valid,
    output reg  [47:0] eq_word
);

    localparam FIRST_USED = 6'd7;
    localparam LAST_USED = 6'd57;
    localparam CENTRE = 6'd32;
    localparam WALK_END = 6'd61;

    // 2^15 / m at the middle of each mantissa interval
    function [15:0] reciprocal;
        input [5:0] index;
        begin
            case (index)
                6'd0: reciprocal = 16'd32514;
                6'd1: reciprocal = 16'd32018;
                6'd2: reciprocal = 16'd31536;
                6'd3: reciprocal = 16'd31069;
                6'd4: reciprocal = 16'd30615;
                6'd5: reciprocal = 16'd30175;
                6'd6: reciprocal = 16'd29747;
                6'd7: reciprocal = 16'd29331;
                6'd8: reciprocal = 16'd28926;
                6'd9: reciprocal = 16'd28533;
                6'd10: reciprocal = 16'd28150;
                6'd11: reciprocal = 16'd27777;
                6'd12: reciprocal = 16'd27414;
                6'd13: reciprocal = 16'd27060;
                6'd14: reciprocal = 16'd26715;
                6'd15: reciprocal = 16'd26379;
                6'd16: reciprocal = 16'd26052;
                6'd17: reciprocal = 16'd25732;
                6'd18: reciprocal = 16'd25420;
                6'd19: reciprocal = 16'd25116;
                6'd20: reciprocal = 16'd24818;
                6'd21: reciprocal = 16'd24528;
                6'd22: reciprocal = 16'd24245;
                6'd23: reciprocal = 16'd23967;
                6'd24: reciprocal = 16'd23697;
                6'd25: reciprocal = 16'd23432;
                6'd26: reciprocal = 16'd23173;
                6'd27: reciprocal = 16'd22920;
                6'd28: reciprocal = 16'd22672;
                6'd29: reciprocal = 16'd22429;
                6'd30: reciprocal = 16'd22192;
                6'd31: reciprocal = 16'd21960;
                6'd32: reciprocal = 16'd21732;
                6'd33: reciprocal = 16'd21509;
                6'd34: reciprocal = 16'd21291;
                6'd35: reciprocal = 16'd21077;
                6'd36: reciprocal = 16'd20867;
                6'd37: reciprocal = 16'd20662;
                6'd38: reciprocal = 16'd20460;
                6'd39: reciprocal = 16'd20262;
                6'd40: reciprocal = 16'd20068;
                6'd41: reciprocal = 16'd19878;
                6'd42: reciprocal = 16'd19692;
                6'd43: reciprocal = 16'd19508;
                6'd44: reciprocal = 16'd19329;
                6'd45: reciprocal = 16'd19152;
                6'd46: reciprocal = 16'd18979;
                6'd47: reciprocal = 16'd18809;
                6'd48: reciprocal = 16'd18641;
                6'd49: reciprocal = 16'd18477;
                6'd50: reciprocal = 16'd18316;
                6'd51: reciprocal = 16'd18157;
                6'd52: reciprocal = 16'd18001;
                6'd53: reciprocal = 16'd17848;
                6'd54: reciprocal = 16'd17697;
                6'd55: reciprocal = 16'd17549;
                6'd56: reciprocal = 16'd17404;
                6'd57: reciprocal = 16'd17261;
                6'd58: reciprocal = 16'd17120;
                6'd59: reciprocal = 16'd16981;
                6'd60: reciprocal = 16'd16845;
                6'd61: reciprocal = 16'd16710;
                6'd62: reciprocal = 16'd16578;
                default: reciprocal = 16'd16448;
            endcase
        end
    endfunction

    reg  [3:0] stream;
    reg  [2:0] symbol;
    reg  [5:0] position;
    reg  [1:0] slot;
    reg        walking;
    reg        scanning;
    reg        rising;
    reg  [5:0] last_position;
    reg        seen;
    reg  [8:0] tag_a;
    reg  [8:0] tag_b;
    reg  [8:0] tag_c;
    reg  [8:0] tag_d;
    reg  [4:0] exponent;
    reg  [5:0] mantissa;
    reg  [7:0] reliability;

    wire used = position >= FIRST_USED && position <= LAST_USED && position != CENTRE;
    wire data = used && !pilot_mask[position];

    assign step_update = walking && slot == 2'd0;
    assign step_position = position;
    assign symbol_read = walking && slot == 2'd1 && tag_a[8];
    assign symbol_address = {tag_a[1], tag_a[2], tag_a[3], tag_a[4], ~tag_a[5]};
    assign operand_load = walking;
    assign operand_scale = slot == 2'd2;

    // Walk, and the search for the last and then the first data position. The second search
    // leaves position at the walk's first step, which the estimator reads ahead of the walk.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream <= 4'd0;
            symbol <= 3'd0;
            position <= 6'd0;
            slot <= 2'd0;
            walking <= 1'b0;
            scanning <= 1'b0;
            rising <= 1'b0;
            last_position <= 6'd0;
            seen <= 1'b0;
            tag_a <= 9'd0;
            tag_b <= 9'd0;
            tag_c <= 9'd0;
            tag_d <= 9'd0;
            walk_done <= 1'b0;
        end else begin
            walk_done <= 1'b0;
            if (start) begin
                stream <= job_stream;
                symbol <= job_symbol;
                position <= LAST_USED;
                scanning <= 1'b1;
            end else if (scanning) begin
                if (data || position == FIRST_USED) begin
                    last_position <= position;
                    scanning <= 1'b0;
                    rising <= 1'b1;
                    position <= FIRST_USED;
                end else begin
                    position <= position - 6'd1;
                end
            end else if (rising) begin
                if (data || position == LAST_USED) begin
                    rising <= 1'b0;
                    position <= position - (position == CENTRE + 6'd1 ? 6'd4 : 6'd3);
                end else begin
                    position <= position + 6'd1;
                end
            end else if (walk_start) begin
                slot <= 2'd0;
                walking <= 1'b1;
                seen <= 1'b0;
                tag_a <= 9'd0;
                tag_b <= 9'd0;
                tag_c <= 9'd0;
                tag_d <= 9'd0;
            end else if (walking) begin
                slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
                if (slot == 2'd2)
                    position <= position + 6'd1;
                if (slot == 2'd0) begin
                    tag_a <= {data, data && !seen, data && position == last_position, position};
                    tag_b <= tag_a;
                    tag_c <= tag_b;
                    tag_d <= tag_c;
                    seen <= seen || data;
                    if (position == WALK_END) begin
                        walking <= 1'b0;
                        walk_done <= 1'b1;
                    end
                end
            end
        end
    end

    // Normalized |H|^2
    reg [31:0] power;
    reg [4:0]  power_exponent;

    always @(*) begin
        power = product_re[31:0];
        power_exponent = 5'd31;
        if (power[31:16] == 16'd0) begin
            power = power << 16;
            power_exponent = power_exponent - 5'd16;
        end
        if (power[31:24] == 8'd0) begin
            power = power << 8;
            power_exponent = power_exponent - 5'd8;
        end
        if (power[31:28] == 4'd0) begin
            power = power << 4;
            power_exponent = power_exponent - 5'd4;
        end
        if (power[31:30] == 2'd0) begin
            power = power << 2;
            power_exponent = power_exponent - 5'd2;
        end
        if (!power[31]) begin
            power = power << 1;
            power_exponent = power_exponent - 5'd1;
        end
    end

    // Y * conj(H) brought to 16 bits: P * 2^13 / 2^exponent, saturated
    wire [46:0] widened_re = $signed({product_re, 13'd0}) >>> exponent;
    wire [46:0] widened_im = $signed({product_im, 13'd0}) >>> exponent;
    wire        over_re = widened_re[46] ? !(&widened_re[45:15]) : |widened_re[45:15];
    wire        over_im = widened_im[46] ? !(&widened_im[45:15]) : |widened_im[45:15];
    wire [15:0] scaled_re = over_re ? {widened_re[46], {15{!widened_re[46]}}} : widened_re[15:0];
    wire [15:0] scaled_im = over_im ? {widened_im[46], {15{!widened_im[46]}}} : widened_im[15:0];

    // Equalized value, 1.0 = 1024, saturated to 12 bits
    // The rounded product is divided by 2^18, so its low bits are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0] result_re = product_re + 34'd131072;
    wire [33:0] result_im = product_im + 34'd131072;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        high_re = result_re[33] ? !(&result_re[32:29]) : |result_re[32:29];
    wire        high_im = result_im[33] ? !(&result_im[32:29]) : |result_im[32:29];
    wire [11:0] value_re = high_re ? {result_re[33], {11{!result_re[33]}}} : result_re[29:18];
    wire [11:0] value_im = high_im ? {result_im[33], {11{!result_im[33]}}} : result_im[29:18];

    // conj(H) for the multiplier; Hr - Hi fits 16 bits because abs(H) does not exceed 19,079
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] channel_sum = {channel[31], channel[31:16]} - {channel[15], channel[15:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [31:0] y_point = tag_b[0] ? read_word[63:32] : read_word[31:0];

    // Multiplier slots: |H|^2 and Y * conj(H) of step i - 1, scaling of step i - 2
    // The scaling takes P' on operand_scaled_re and operand_scaled_im, and operand_a is unused.
    always @(*) begin
        case (slot)
            2'd1: begin
                operand_a_re = {y_point[31], y_point[31:16]};
                operand_a_im = {y_point[15], y_point[15:0]};
                operand_b_re = channel[31:16];
                operand_b_sum = channel_sum[15:0];
                operand_b_negated = channel[15:0];
            end
            2'd2: begin
                operand_a_re = {channel[31], channel[31:16]};
                operand_a_im = {channel[15], channel[15:0]};
                operand_b_re = reciprocal(mantissa);
                operand_b_sum = 16'd0;
                operand_b_negated = reciprocal(mantissa);
            end
            default: begin
                operand_a_re = {channel[31], channel[31:16]};
                operand_a_im = {channel[15], channel[15:0]};
                operand_b_re = channel[31:16];
                operand_b_sum = channel_sum[15:0];
                operand_b_negated = channel[15:0];
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent <= 5'd0;
            mantissa <= 6'd0;
            operand_scaled_re <= 16'd0;
            operand_scaled_im <= 16'd0;
            reliability <= 8'd0;
            eq_valid <= 1'b0;
            eq_word <= 48'd0;
        end else begin
            eq_valid <= 1'b0;
            // The reliability takes e and t of step i - 3 in the cycle that replaces them.
            if (walking && slot == 2'd0) begin
                reliability <= {exponent, mantissa[5:3]};
                exponent <= power_exponent;
                mantissa <= power[30:25];
            end
            if (walking && slot == 2'd1) begin
                operand_scaled_re <= scaled_re;
                operand_scaled_im <= scaled_im;
            end
            if (walking && slot == 2'd2) begin
                eq_valid <= tag_d[8];
                eq_word <= {value_re, value_im, reliability, stream, ~tag_d[5], tag_d[4:0], symbol, tag_d[7], tag_d[6], 1'b0};
            end
        end
    end

endmodule
