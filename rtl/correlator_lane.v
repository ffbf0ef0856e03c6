// One correlator lane: holds one hypothesis and accumulates x * conj(r) over segments of 8 taps.
// Its tap register is one stage of the delay line that runs from lane 0 upward, so lane l+1
// sees lane l's tap one broadcast sample later. Selects pick a shifted odd multiple from the
// shift-add block for each product and invert it for a negative tap, and a register holds the
// four products with their signs and the tap flags. The accumulators then add them in two halves
// of 11 bits, the high half one cycle after the low half, and the segment sums go to the peak
// search.
module correlator_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         shift,
    input  wire [18:0]  tap_in,
    output reg  [18:0]  tap_out,
    input  wire         mult_valid,
    input  wire [143:0] mult_i,
    input  wire [143:0] mult_q,
    output reg          seg_done,
    output reg          seg_first,
    output reg          seg_last,
    output wire [21:0]  seg_re,
    output wire [21:0]  seg_im
);

    // tap fields
    wire       tap_active = tap_out[18];
    wire       tap_open = tap_out[17];
    wire       tap_close = tap_out[16];
    wire       tap_first_segment = tap_out[15];
    wire       tap_last_segment = tap_out[14];
    wire [6:0] code_i = tap_out[13:7];
    wire [6:0] code_q = tap_out[6:0];

    // code is {zero, shift[1:0], odd index[2:0]}; the sign is applied in the accumulator
    function [17:0] select_multiple;
        input [143:0] multiples;
        input [5:0]   code;
        reg   [17:0]  odd_multiple;
        begin
            odd_multiple = multiples[18 * code[2:0] +: 18];
            if (code[5])
                select_multiple = 18'd0;
            else
                select_multiple = odd_multiple << code[4:3];
        end
    endfunction

    // tap delay line stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tap_out <= 19'd0;
        else if (clear)
            tap_out <= 19'd0;
        else if (shift)
            tap_out <= tap_in;
    end

    // selects
    wire [17:0] selected_ii = select_multiple(mult_i, {code_i[6], code_i[4:0]});
    wire [17:0] selected_qq = select_multiple(mult_q, {code_q[6], code_q[4:0]});
    wire [17:0] selected_qi = select_multiple(mult_q, {code_i[6], code_i[4:0]});
    wire [17:0] selected_iq = select_multiple(mult_i, {code_q[6], code_q[4:0]});
    wire        selected_valid = mult_valid & tap_active & ~clear;

    // ones' complement of a negative term, whose +1 enters the low half as a carry
    wire [17:0] inverted_ii = selected_ii ^ {18{code_i[5]}};
    wire [17:0] inverted_qq = selected_qq ^ {18{code_q[5]}};
    wire [17:0] inverted_qi = selected_qi ^ {18{code_i[5]}};
    wire [17:0] inverted_iq = selected_iq ^ {18{~code_q[5]}};

    // product register
    reg  [17:0] product_ii;
    reg  [17:0] product_qq;
    reg  [17:0] product_qi;
    reg  [17:0] product_iq;
    reg         sign_i;
    reg         sign_q;
    reg         product_valid;
    reg         product_open;
    reg         product_close;
    reg         product_first_segment;
    reg         product_last_segment;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ii <= 18'd0;
            product_qq <= 18'd0;
            product_qi <= 18'd0;
            product_iq <= 18'd0;
            sign_i <= 1'b0;
            sign_q <= 1'b0;
            product_valid <= 1'b0;
            product_open <= 1'b0;
            product_close <= 1'b0;
            product_first_segment <= 1'b0;
            product_last_segment <= 1'b0;
        end else begin
            product_ii <= inverted_ii;
            product_qq <= inverted_qq;
            product_qi <= inverted_qi;
            product_iq <= inverted_iq;
            sign_i <= code_i[5];
            sign_q <= code_q[5];
            product_valid <= selected_valid;
            product_open <= tap_open;
            product_close <= tap_close;
            product_first_segment <= tap_first_segment;
            product_last_segment <= tap_last_segment;
        end
    end

    // A product registered just before a clear belongs to the round that ended, so the clear
    // cycle keeps it out of the accumulators and out of seg_done.
    wire        accumulate = product_valid & ~clear;

    // Low half. Each term is split at bit 11 into an unsigned low part and a signed high part.
    // Two low parts, the base and the two carries make at most 6,143, so the low half hands a
    // carry of 0 to 2 to the high half. The high parts are summed here, beside the low half.
    reg  [10:0] low_re;
    reg  [10:0] low_im;
    wire [10:0] low_base_re = product_open ? 11'd0 : low_re;
    wire [10:0] low_base_im = product_open ? 11'd0 : low_im;
    wire [12:0] low_sum_re = {2'b00, low_base_re} + {2'b00, product_ii[10:0]} + {2'b00, product_qq[10:0]} + {12'd0, sign_i} + {12'd0, sign_q};
    wire [12:0] low_sum_im = {2'b00, low_base_im} + {2'b00, product_qi[10:0]} + {2'b00, product_iq[10:0]} + {12'd0, sign_i} + {12'd0, ~sign_q};
    wire [7:0]  high_sum_re = {product_ii[17], product_ii[17:11]} + {product_qq[17], product_qq[17:11]};
    wire [7:0]  high_sum_im = {product_qi[17], product_qi[17:11]} + {product_iq[17], product_iq[17:11]};

    // The low half of a finished segment is held for the peak search, because the running low
    // half already takes the next segment's first product while the high half finishes.
    reg  [10:0] closed_low_re;
    reg  [10:0] closed_low_im;
    reg  [1:0]  carry_re;
    reg  [1:0]  carry_im;
    reg  [7:0]  high_step_re;
    reg  [7:0]  high_step_im;
    reg         high_valid;
    reg         high_open;
    reg         high_close;
    reg         high_first_segment;
    reg         high_last_segment;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_re <= 11'd0;
            low_im <= 11'd0;
            closed_low_re <= 11'd0;
            closed_low_im <= 11'd0;
            carry_re <= 2'd0;
            carry_im <= 2'd0;
            high_step_re <= 8'd0;
            high_step_im <= 8'd0;
            high_valid <= 1'b0;
            high_open <= 1'b0;
            high_close <= 1'b0;
            high_first_segment <= 1'b0;
            high_last_segment <= 1'b0;
        end else begin
            if (accumulate) begin
                low_re <= low_sum_re[10:0];
                low_im <= low_sum_im[10:0];
            end
            if (accumulate && product_close) begin
                closed_low_re <= low_sum_re[10:0];
                closed_low_im <= low_sum_im[10:0];
            end
            carry_re <= low_sum_re[12:11];
            carry_im <= low_sum_im[12:11];
            high_step_re <= high_sum_re;
            high_step_im <= high_sum_im;
            high_valid <= accumulate;
            high_open <= product_open;
            high_close <= product_close;
            high_first_segment <= product_first_segment;
            high_last_segment <= product_last_segment;
        end
    end

    // high half
    wire        accumulate_high = high_valid & ~clear;
    reg  [10:0] high_re;
    reg  [10:0] high_im;
    wire [10:0] high_base_re = high_open ? 11'd0 : high_re;
    wire [10:0] high_base_im = high_open ? 11'd0 : high_im;
    wire [10:0] high_next_re = high_base_re + {{3{high_step_re[7]}}, high_step_re} + {9'd0, carry_re};
    wire [10:0] high_next_im = high_base_im + {{3{high_step_im[7]}}, high_step_im} + {9'd0, carry_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_re <= 11'd0;
            high_im <= 11'd0;
            seg_done <= 1'b0;
            seg_first <= 1'b0;
            seg_last <= 1'b0;
        end else begin
            if (accumulate_high) begin
                high_re <= high_next_re;
                high_im <= high_next_im;
            end
            seg_done <= accumulate_high & high_close;
            seg_first <= high_first_segment;
            seg_last <= high_last_segment;
        end
    end

    assign seg_re = {high_re, closed_low_re};
    assign seg_im = {high_im, closed_low_im};

endmodule
