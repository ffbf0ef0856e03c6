// Odd multiples 1 to 15 of the broadcast sample, one register stage, shared by every lane
module shift_add (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         bc_valid,
    input  wire [31:0]  bc_sample,
    input  wire [27:0]  bc_sample_copy,
    output reg          mult_valid,
    output wire [143:0] mult_i,
    output wire [143:0] mult_q
);

    // the two low bits of each half never reach a score
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] sample = bc_sample;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0] in_i = sample[31:18];
    wire [13:0] in_q = sample[15:2];
    wire [15:0] i16 = {{2{in_i[13]}}, in_i};
    wire [16:0] i17 = {{3{in_i[13]}}, in_i};
    wire [15:0] q16 = {{2{in_q[13]}}, in_q};
    wire [16:0] q17 = {{3{in_q[13]}}, in_q};

    // The multiples 9 to 15 read their own copy of the sample, which halves the load on each
    // broadcast bit, and 11x and 13x are sums of three rows rather than sums of 3x and 5x.
    wire [13:0] copy_i = bc_sample_copy[27:14];
    wire [13:0] copy_q = bc_sample_copy[13:0];
    wire [17:0] copy_i18 = {{4{copy_i[13]}}, copy_i};
    wire [17:0] copy_q18 = {{4{copy_q[13]}}, copy_q};

    // multiples of I
    wire [15:0] i3 = i16 + {i16[14:0], 1'b0};
    wire [16:0] i5 = i17 + {i17[14:0], 2'b00};
    wire [16:0] i7 = {i17[13:0], 3'b000} - i17;
    wire [17:0] i9 = copy_i18 + {copy_i18[14:0], 3'b000};
    wire [17:0] i11 = copy_i18 + {copy_i18[16:0], 1'b0} + {copy_i18[14:0], 3'b000};
    wire [17:0] i13 = copy_i18 + {copy_i18[15:0], 2'b00} + {copy_i18[14:0], 3'b000};
    wire [17:0] i15 = {copy_i18[13:0], 4'b0000} - copy_i18;

    // multiples of Q
    wire [15:0] q3 = q16 + {q16[14:0], 1'b0};
    wire [16:0] q5 = q17 + {q17[14:0], 2'b00};
    wire [16:0] q7 = {q17[13:0], 3'b000} - q17;
    wire [17:0] q9 = copy_q18 + {copy_q18[14:0], 3'b000};
    wire [17:0] q11 = copy_q18 + {copy_q18[16:0], 1'b0} + {copy_q18[14:0], 3'b000};
    wire [17:0] q13 = copy_q18 + {copy_q18[15:0], 2'b00} + {copy_q18[14:0], 3'b000};
    wire [17:0] q15 = {copy_q18[13:0], 4'b0000} - copy_q18;

    // registers at their natural widths
    reg [13:0] reg_i1;
    reg [15:0] reg_i3;
    reg [16:0] reg_i5;
    reg [16:0] reg_i7;
    reg [17:0] reg_i9;
    reg [17:0] reg_i11;
    reg [17:0] reg_i13;
    reg [17:0] reg_i15;
    reg [13:0] reg_q1;
    reg [15:0] reg_q3;
    reg [16:0] reg_q5;
    reg [16:0] reg_q7;
    reg [17:0] reg_q9;
    reg [17:0] reg_q11;
    reg [17:0] reg_q13;
    reg [17:0] reg_q15;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mult_valid <= 1'b0;
        else
            mult_valid <= bc_valid;
    end

    // the lanes take the multiples only behind mult_valid
    wire multiple_clk;

    clock_gate u_multiple_gate (
        .clk(clk),
        .enable(bc_valid),
        .scan_en(scan_en),
        .gated_clk(multiple_clk)
    );

    always @(posedge multiple_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_i1 <= 14'd0;
            reg_i3 <= 16'd0;
            reg_i5 <= 17'd0;
            reg_i7 <= 17'd0;
            reg_i9 <= 18'd0;
            reg_i11 <= 18'd0;
            reg_i13 <= 18'd0;
            reg_i15 <= 18'd0;
            reg_q1 <= 14'd0;
            reg_q3 <= 16'd0;
            reg_q5 <= 17'd0;
            reg_q7 <= 17'd0;
            reg_q9 <= 18'd0;
            reg_q11 <= 18'd0;
            reg_q13 <= 18'd0;
            reg_q15 <= 18'd0;
        end else begin
            reg_i1 <= in_i;
            reg_i3 <= i3;
            reg_i5 <= i5;
            reg_i7 <= i7;
            reg_i9 <= i9;
            reg_i11 <= i11;
            reg_i13 <= i13;
            reg_i15 <= i15;
            reg_q1 <= in_q;
            reg_q3 <= q3;
            reg_q5 <= q5;
            reg_q7 <= q7;
            reg_q9 <= q9;
            reg_q11 <= q11;
            reg_q13 <= q13;
            reg_q15 <= q15;
        end
    end

    // multiple 2k+1 in bits 18k+17:18k, sign-extended
    assign mult_i = {reg_i15, reg_i13, reg_i11, reg_i9,
                     {reg_i7[16], reg_i7}, {reg_i5[16], reg_i5},
                     {{2{reg_i3[15]}}, reg_i3}, {{4{reg_i1[13]}}, reg_i1}};
    assign mult_q = {reg_q15, reg_q13, reg_q11, reg_q9,
                     {reg_q7[16], reg_q7}, {reg_q5[16], reg_q5},
                     {{2{reg_q3[15]}}, reg_q3}, {{4{reg_q1[13]}}, reg_q1}};

endmodule
