// Channel estimate for the equalizer walk, one used position per three-cycle step.
// It keeps the pilots a <= i < b and the next one c, with their LS estimates (the bin
// times the pilot's sign), and interpolates with an accumulator of (i - a) * (Hb - Ha)
// that is shifted by log2(b - a). Each shift fetches the bin of the pilot after c from
// u_ram1; it lands three cycles later, in Hc, or in Hb if another shift came first. The
// first three steps of a walk only fill the window, from the first pilot above the walk's
// first position plus one.
module channel_estimator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [63:0] pilot_mask,
    input  wire [63:0] pilot_sign,
    input  wire        step_update,
    input  wire [5:0]  step_position,
    input  wire [63:0] read_word,
    output wire        pilot_read,
    output wire [4:0]  pilot_address,
    output reg  [31:0] channel
);

    function [4:0] word_address;
        input [5:1] position;
        begin
            word_address = {position[1], position[2], position[3], position[4], ~position[5]};
        end
    endfunction

    // Lowest set bit, in two levels of eight
    function [6:0] first_set;
        input [63:0] bits;
        reg [7:0] group_any;
        reg [7:0] group_bits;
        reg [2:0] group;
        reg [2:0] offset;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                group_any[k] = |bits[8 * k +: 8];
            group = 3'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (group_any[k])
                    group = k[2:0];
            group_bits = bits[8 * group +: 8];
            offset = 3'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (group_bits[k])
                    offset = k[2:0];
            first_set = {|group_any, group, offset};
        end
    endfunction

    reg [5:0]  a_position;
    reg [5:0]  b_position;
    reg [5:0]  c_position;
    reg        b_valid;
    reg        c_valid;
    reg [5:0]  next_position;
    reg        next_valid;
    reg [31:0] a_channel;
    reg [31:0] b_channel;
    reg [31:0] c_channel;
    reg [19:0] sum_re;
    reg [19:0] sum_im;
    reg [4:0]  gap_select;
    reg [2:0]  fetch_valid;
    reg [2:0]  fetch_half;
    reg [2:0]  fetch_sign;
    reg [1:0]  fill;
    reg        update_done;

    // Next pilot after c
    reg [63:0] above_c;
    integer position;

    always @(*) begin
        for (position = 0; position < 64; position = position + 1)
            above_c[position] = position > c_position;
    end

    wire [6:0] next_pilot = first_set(pilot_mask & above_c);

    // Pilot bin as it lands
    wire [31:0] landed_bin = fetch_half[2] ? read_word[63:32] : read_word[31:0];
    wire [15:0] landed_re = fetch_sign[2] ? -landed_bin[31:16] : landed_bin[31:16];
    wire [15:0] landed_im = fetch_sign[2] ? -landed_bin[15:0] : landed_bin[15:0];
    wire [31:0] landed = {landed_re, landed_im};
    wire        landing = fetch_valid[2];

    wire shift = step_update && (fill != 2'd0 || (b_valid && step_position == b_position));
    wire between = b_valid && step_position > a_position;

    assign pilot_read = shift && next_valid;
    assign pilot_address = word_address(next_position[5:1]);

    wire [19:0] delta_re = {{4{b_channel[31]}}, b_channel[31:16]} - {{4{a_channel[31]}}, a_channel[31:16]};
    wire [19:0] delta_im = {{4{b_channel[15]}}, b_channel[15:0]} - {{4{a_channel[15]}}, a_channel[15:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_position <= 6'd0;
            b_position <= 6'd0;
            c_position <= 6'd0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            next_position <= 6'd0;
            next_valid <= 1'b0;
            a_channel <= 32'd0;
            b_channel <= 32'd0;
            c_channel <= 32'd0;
            sum_re <= 20'd0;
            sum_im <= 20'd0;
            gap_select <= 5'd1;
            fetch_valid <= 3'd0;
            fetch_half <= 3'd0;
            fetch_sign <= 3'd0;
            fill <= 2'd0;
        end else begin
            next_position <= next_pilot[5:0];
            next_valid <= next_pilot[6];
            fetch_valid <= {fetch_valid[1:0], pilot_read};
            fetch_half <= {fetch_half[1:0], next_position[0]};
            fetch_sign <= {fetch_sign[1:0], pilot_sign[next_position]};

            // log2(b - a) as one bit a shift, so that the shift is one level of gates
            case (b_position - a_position)
                6'd2: gap_select <= 5'b00010;
                6'd4: gap_select <= 5'b00100;
                6'd8: gap_select <= 5'b01000;
                6'd16: gap_select <= 5'b10000;
                default: gap_select <= 5'b00001;
            endcase

            // Until the walk, c follows the walk's first position plus one, so that the first
            // fill step fetches the pilot after it.
            if (start) begin
                c_valid <= 1'b0;
                b_valid <= 1'b0;
                fill <= 2'd3;
            end else if (shift) begin
                a_position <= b_position;
                a_channel <= b_channel;
                b_position <= c_position;
                b_valid <= c_valid;
                b_channel <= landing ? landed : c_channel;
                c_position <= next_position;
                c_valid <= next_valid;
                sum_re <= 20'd0;
                sum_im <= 20'd0;
                if (fill != 2'd0)
                    fill <= fill - 2'd1;
            end else begin
                if (fill == 2'd3)
                    c_position <= step_position + 6'd1;
                if (landing)
                    c_channel <= landed;
                if (step_update) begin
                    sum_re <= between ? sum_re + delta_re : 20'd0;
                    sum_im <= between ? sum_im + delta_im : 20'd0;
                end
            end
        end
    end

    // Interpolated estimate, one cycle after the update. The step is the sum shifted by
    // log2(b - a) and rounded half up. The bit below the shift goes in as the carry of the
    // add to Ha, which gives the same low 16 bits as adding half a step before the shift.
    wire [15:0] step_re = ({16{gap_select[0]}} & sum_re[15:0])
                        | ({16{gap_select[1]}} & sum_re[16:1])
                        | ({16{gap_select[2]}} & sum_re[17:2])
                        | ({16{gap_select[3]}} & sum_re[18:3])
                        | ({16{gap_select[4]}} & sum_re[19:4]);
    wire [15:0] step_im = ({16{gap_select[0]}} & sum_im[15:0])
                        | ({16{gap_select[1]}} & sum_im[16:1])
                        | ({16{gap_select[2]}} & sum_im[17:2])
                        | ({16{gap_select[3]}} & sum_im[18:3])
                        | ({16{gap_select[4]}} & sum_im[19:4]);
    wire        carry_re = |(gap_select[4:1] & sum_re[3:0]);
    wire        carry_im = |(gap_select[4:1] & sum_im[3:0]);

    // The carry enters as the low bit of both addends, so each sum is one plain add.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] interpolated_re = {a_channel[31:16], carry_re} + {step_re, carry_re};
    wire [16:0] interpolated_im = {a_channel[15:0], carry_im} + {step_im, carry_im};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_done <= 1'b0;
            channel <= 32'd0;
        end else begin
            update_done <= step_update;
            if (update_done)
                channel <= {interpolated_re[16:1], interpolated_im[16:1]};
        end
    end

endmodule
