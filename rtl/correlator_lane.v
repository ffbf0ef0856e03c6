// One correlator lane: holds one hypothesis and accumulates x * conj(r) over segments of 8 taps.
// Its tap register is one stage of the delay line that runs from lane 0 upward, so lane l+1
// sees lane l's tap one broadcast sample later. Selects pick a shifted odd multiple from the
// shift-add block for each product, and a register holds the four products with their signs and
// the tap flags for the accumulators in the next cycle. The segment sums go to the peak search.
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
    output reg  [21:0]  seg_re,
    output reg  [21:0]  seg_im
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
            product_ii <= selected_ii;
            product_qq <= selected_qq;
            product_qi <= selected_qi;
            product_iq <= selected_iq;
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

    // signed terms: the negation's +1 enters as a carry
    wire [21:0] term_ii = {{4{product_ii[17] ^ sign_i}}, product_ii ^ {18{sign_i}}};
    wire [21:0] term_qq = {{4{product_qq[17] ^ sign_q}}, product_qq ^ {18{sign_q}}};
    wire [21:0] term_qi = {{4{product_qi[17] ^ sign_i}}, product_qi ^ {18{sign_i}}};
    wire [21:0] term_iq = {{4{product_iq[17] ^ ~sign_q}}, product_iq ^ {18{~sign_q}}};
    wire [21:0] base_re = product_open ? 22'd0 : seg_re;
    wire [21:0] base_im = product_open ? 22'd0 : seg_im;
    wire [21:0] next_re = base_re + term_ii + term_qq + {21'd0, sign_i} + {21'd0, sign_q};
    wire [21:0] next_im = base_im + term_qi + term_iq + {21'd0, sign_i} + {21'd0, ~sign_q};

    // segment accumulators
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_re <= 22'd0;
            seg_im <= 22'd0;
            seg_done <= 1'b0;
            seg_first <= 1'b0;
            seg_last <= 1'b0;
        end else begin
            if (accumulate) begin
                seg_re <= next_re;
                seg_im <= next_im;
            end
            seg_done <= accumulate & product_close;
            seg_first <= product_first_segment;
            seg_last <= product_last_segment;
        end
    end

endmodule
