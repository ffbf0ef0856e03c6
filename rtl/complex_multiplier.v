// Complex multiplier shared by the FFT and the equalizer, three products, two cycles.
// For a = ar + j ai and b = br + j bi the caller gives ar, ar + ai, ai - ar and br,
// br + bi, -bi, and a * b = ar (br + bi) + (ar + ai) (-bi) + j (ar (br + bi) + (ai - ar) br).
// The second factors arrive as radix-4 digits. The first cycle reduces the partial products
// of each result to a sum and a carry row, and the second cycle adds the two.
module complex_multiplier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [16:0] a_re,
    input  wire [16:0] a_sum,
    input  wire [16:0] a_difference,
    input  wire [23:0] b_re,
    input  wire [23:0] b_sum,
    input  wire [23:0] b_negated,
    output reg  [33:0] p_re,
    output reg  [33:0] p_im
);

    // One partial product, digit {negative, two, one}; a negative one is inverted here and
    // completed by its carry-in in the row of carry-ins.
    function [33:0] partial;
        input [16:0] factor;
        input [2:0]  digit;
        reg   [33:0] magnitude;
        begin
            if (digit[0])
                magnitude = {{17{factor[16]}}, factor};
            else if (digit[1])
                magnitude = {{16{factor[16]}}, factor, 1'b0};
            else
                magnitude = 34'd0;
            partial = magnitude ^ {34{digit[2]}};
        end
    endfunction

    // Nine rows of one product: eight partial products at weights 4^k and their carry-ins
    function [305:0] product_rows;
        input [16:0] factor;
        input [23:0] digits;
        integer k;
        reg   [33:0] carries;
        begin
            carries = 34'd0;
            for (k = 0; k < 8; k = k + 1) begin
                carries[2 * k] = digits[3 * k + 2];
                product_rows[34 * k +: 34] = partial(factor, digits[3 * k +: 3]) << (2 * k);
            end
            product_rows[272 +: 34] = carries;
        end
    endfunction

    // Eighteen rows to a sum and a carry row in six levels of full adders, modulo 2^34
    function [67:0] carry_save;
        input [611:0] rows;
        reg   [33:0] row [0:17];
        reg   [33:0] first;
        reg   [33:0] second;
        reg   [33:0] third;
        integer count;
        integer next;
        integer level;
        integer i;
        begin
            for (i = 0; i < 18; i = i + 1)
                row[i] = rows[34 * i +: 34];
            count = 18;
            for (level = 0; level < 6; level = level + 1) begin
                next = 0;
                for (i = 0; i < 18; i = i + 1) begin
                    if (i % 3 == 0 && i + 2 < count) begin
                        first = row[i];
                        second = row[i + 1];
                        third = row[i + 2];
                        row[next] = first ^ second ^ third;
                        row[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
                        next = next + 2;
                    end else if (i >= count - count % 3 && i < count) begin
                        row[next] = row[i];
                        next = next + 1;
                    end
                end
                count = next;
            end
            carry_save = {row[1], row[0]};
        end
    endfunction

    wire [305:0] common_rows = product_rows(a_re, b_sum);
    wire [67:0]  re_rows = carry_save({product_rows(a_sum, b_negated), common_rows});
    wire [67:0]  im_rows = carry_save({product_rows(a_difference, b_re), common_rows});

    reg [67:0] re_held;
    reg [67:0] im_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re_held <= 68'd0;
            im_held <= 68'd0;
            p_re <= 34'd0;
            p_im <= 34'd0;
        end else begin
            re_held <= re_rows;
            im_held <= im_rows;
            p_re <= re_held[67:34] + re_held[33:0];
            p_im <= im_held[67:34] + im_held[33:0];
        end
    end

endmodule
