// Memory-based 64-point FFT with one radix-2 DIF butterfly per cycle, and the job control.
// Every stage has the same constant geometry: butterfly j takes positions j and j + 32 (one
// word) and gives positions 2j and 2j + 1, so butterflies run in the order 0, 16, 1, 17, ...
// and a hold register pairs j with j + 16 into the two whole words 2j and 2j + 1. The first
// stage takes its pairs from the history through the rotator, the other five alternate
// between u_ram0 and u_ram1, and the bins end in u_ram1 in bit-reversed order. A data job
// reads its window from the symbol's on-time start, B samples into the window it was given,
// and takes the last B samples from the cyclic prefix, so its bins carry no ramp from the
// back-off. It then lends the multiplier and the u_ram1 read port to the estimator and
// equalizer.
module fft64 (
    input  wire        clk,
    input  wire        data_clk,
    input  wire        rst_n,

    input  wire        job_valid,
    output reg         job_ready,
    input  wire [3:0]  job_stream,
    input  wire [6:0]  job_index,
    input  wire        job_data,
    output wire        job_accept,
    output wire        clock_enable,

    input  wire        acq_valid,
    input  wire [3:0]  acq_stream,
    input  wire [1:0]  backoff,

    output reg         ff_req,
    input  wire        ff_gnt,
    output reg  [3:0]  ff_stream,
    output reg  [6:0]  ff_index,
    output reg         ff_wrap,
    output wire        load_issue,
    output wire        load_odd,

    input  wire        rotated_valid,
    input  wire [4:0]  rotated_tag,
    input  wire [31:0] rotated_low,
    input  wire [31:0] rotated_high,

    output reg         fft_done,
    input  wire        bin_req,
    input  wire [5:0]  bin_index,
    output reg         bin_rvalid,
    output wire [31:0] bin_rdata,
    input  wire        acq_release,

    output reg         walk_start,
    input  wire        walk_done,
    input  wire        pilot_read,
    input  wire [4:0]  pilot_address,
    input  wire        symbol_read,
    input  wire [4:0]  symbol_address,
    output wire [63:0] read_word,
    input  wire        operand_load,
    input  wire [16:0] operand_a_re,
    input  wire [16:0] operand_a_im,
    input  wire        operand_scale,
    input  wire [15:0] operand_scaled_re,
    input  wire [15:0] operand_scaled_im,
    input  wire [15:0] operand_b_re,
    input  wire [15:0] operand_b_sum,
    input  wire [15:0] operand_b_negated,
    output wire [33:0] product_re,
    output wire [33:0] product_im
);

    localparam IDLE = 2'd0;
    localparam TRANSFORM = 2'd1;
    localparam WALK = 2'd2;
    localparam BINS = 2'd3;

    // Twiddles W = c + jd = exp(-j 2 pi e / 64), 1.0 = 16384, kept as {c, c + d, -d}
    function [47:0] twiddle;
        input [4:0] exponent;
        begin
            case (exponent)
                5'd0: twiddle = {16'sd16384, 16'sd16384, 16'sd0};
                5'd1: twiddle = {16'sd16305, 16'sd14699, 16'sd1606};
                5'd2: twiddle = {16'sd16069, 16'sd12873, 16'sd3196};
                5'd3: twiddle = {16'sd15679, 16'sd10923, 16'sd4756};
                5'd4: twiddle = {16'sd15137, 16'sd8867, 16'sd6270};
                5'd5: twiddle = {16'sd14449, 16'sd6726, 16'sd7723};
                5'd6: twiddle = {16'sd13623, 16'sd4521, 16'sd9102};
                5'd7: twiddle = {16'sd12665, 16'sd2271, 16'sd10394};
                5'd8: twiddle = {16'sd11585, 16'sd0, 16'sd11585};
                5'd9: twiddle = {16'sd10394, -16'sd2271, 16'sd12665};
                5'd10: twiddle = {16'sd9102, -16'sd4521, 16'sd13623};
                5'd11: twiddle = {16'sd7723, -16'sd6726, 16'sd14449};
                5'd12: twiddle = {16'sd6270, -16'sd8867, 16'sd15137};
                5'd13: twiddle = {16'sd4756, -16'sd10923, 16'sd15679};
                5'd14: twiddle = {16'sd3196, -16'sd12873, 16'sd16069};
                5'd15: twiddle = {16'sd1606, -16'sd14699, 16'sd16305};
                5'd16: twiddle = {16'sd0, -16'sd16384, 16'sd16384};
                5'd17: twiddle = {-16'sd1606, -16'sd17911, 16'sd16305};
                5'd18: twiddle = {-16'sd3196, -16'sd19265, 16'sd16069};
                5'd19: twiddle = {-16'sd4756, -16'sd20435, 16'sd15679};
                5'd20: twiddle = {-16'sd6270, -16'sd21407, 16'sd15137};
                5'd21: twiddle = {-16'sd7723, -16'sd22172, 16'sd14449};
                5'd22: twiddle = {-16'sd9102, -16'sd22725, 16'sd13623};
                5'd23: twiddle = {-16'sd10394, -16'sd23059, 16'sd12665};
                5'd24: twiddle = {-16'sd11585, -16'sd23170, 16'sd11585};
                5'd25: twiddle = {-16'sd12665, -16'sd23059, 16'sd10394};
                5'd26: twiddle = {-16'sd13623, -16'sd22725, 16'sd9102};
                5'd27: twiddle = {-16'sd14449, -16'sd22172, 16'sd7723};
                5'd28: twiddle = {-16'sd15137, -16'sd21407, 16'sd6270};
                5'd29: twiddle = {-16'sd15679, -16'sd20435, 16'sd4756};
                5'd30: twiddle = {-16'sd16069, -16'sd19265, 16'sd3196};
                default: twiddle = {-16'sd16305, -16'sd17911, 16'sd1606};
            endcase
        end
    endfunction

    // Radix-4 digits of a 16-bit second factor, {negative, two, one} for each pair of bits
    function [23:0] digits;
        input [15:0] value;
        integer k;
        reg   [2:0]  group;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                group = {value[2 * k + 1], value[2 * k], k == 0 ? 1'b0 : value[2 * k - 1]};
                digits[3 * k] = group[1] ^ group[0];
                digits[3 * k + 1] = group == 3'b011 || group == 3'b100;
                digits[3 * k + 2] = group[2] && !(group[1] && group[0]);
            end
        end
    endfunction

    // Back-off of each stream's burst, taken at the acquisition as the job scheduler takes it
    // for the data windows. A thresholds packet can change the back-off while a burst is
    // under way, so the live value would not match that burst's windows. Each entry has a
    // block of its own with a constant slice, because a write at a variable index came out of
    // the mutation check's netlist reading as a shift that its simulation evaluated as 0.
    reg  [31:0] stream_backoff;

    genvar stream_number;
    generate
        for (stream_number = 0; stream_number < 16; stream_number = stream_number + 1) begin : g_backoff
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    stream_backoff[2 * stream_number +: 2] <= 2'd0;
                else if (acq_valid && acq_stream == stream_number)
                    stream_backoff[2 * stream_number +: 2] <= backoff;
            end
        end
    endgenerate

    // Job and stage control
    reg [1:0] state;
    reg       busy;
    reg       data_job;
    reg [6:0] window_index;
    reg [1:0] window_shift;
    reg [2:0] stage;
    reg [4:0] issue_count;
    reg       reading;
    reg [4:0] read_count;
    reg       last_write;
    reg       first_stage;
    reg       odd_stage;

    assign job_accept = job_valid && job_ready;
    assign clock_enable = busy || job_accept;
    assign load_issue = ff_req && ff_gnt;
    assign load_odd = issue_count[0];

    wire [4:0] next_issue = issue_count + 5'd1;

    // Pair n of a data job is {x[i], x[i + 32]} at i = window_index + B + n, from the on-time
    // start. When n + B reaches 32 the upper sample lies past the symbol, and ff_wrap asks for
    // its copy in the cyclic prefix, x[i - 32], instead.
    wire [1:0] job_shift = job_data ? stream_backoff[{job_stream, 1'b0} +: 2] : 2'd0;
    wire [5:0] next_offset = {1'b0, next_issue[0], next_issue[4:1]} + {4'd0, window_shift};

    wire       stage_end = last_write && stage != 3'd5;
    wire       transform_end = last_write && stage == 3'd5;
    wire       read_now = reading || stage_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            busy <= 1'b0;
            job_ready <= 1'b0;
            data_job <= 1'b0;
            window_index <= 7'd0;
            window_shift <= 2'd0;
            stage <= 3'd0;
            first_stage <= 1'b1;
            odd_stage <= 1'b0;
            issue_count <= 5'd0;
            ff_req <= 1'b0;
            ff_stream <= 4'd0;
            ff_index <= 7'd0;
            ff_wrap <= 1'b0;
            reading <= 1'b0;
            read_count <= 5'd0;
            fft_done <= 1'b0;
            walk_start <= 1'b0;
        end else begin
            fft_done <= 1'b0;
            walk_start <= 1'b0;

            // Pair reads of the first stage, every other cycle at most for the one rotator
            if (job_accept) begin
                ff_req <= 1'b1;
                ff_stream <= job_stream;
                ff_index <= job_index + {5'd0, job_shift};
                ff_wrap <= 1'b0;
                issue_count <= 5'd0;
            end else if (load_issue) begin
                issue_count <= next_issue;
                ff_index <= window_index + {1'b0, next_offset};
                ff_wrap <= next_offset[5];
                ff_req <= 1'b0;
            end else if (issue_count != 5'd0) begin
                ff_req <= 1'b1;
            end

            // Reads of the RAM stages
            if (read_now) begin
                read_count <= read_count + 5'd1;
                reading <= read_count != 5'd31;
            end

            case (state)
                IDLE: begin
                    job_ready <= !job_accept;
                    if (job_accept) begin
                        state <= TRANSFORM;
                        busy <= 1'b1;
                        data_job <= job_data;
                        window_index <= job_index;
                        window_shift <= job_shift;
                        stage <= 3'd0;
                        first_stage <= 1'b1;
                        odd_stage <= 1'b0;
                    end
                end
                TRANSFORM: begin
                    if (stage_end) begin
                        stage <= stage + 3'd1;
                        first_stage <= 1'b0;
                        odd_stage <= !odd_stage;
                    end
                    if (transform_end) begin
                        state <= data_job ? WALK : BINS;
                        walk_start <= data_job;
                        fft_done <= !data_job;
                    end
                end
                WALK: begin
                    if (walk_done) begin
                        state <= IDLE;
                        busy <= 1'b0;
                        job_ready <= 1'b1;
                        fft_done <= 1'b1;
                    end
                end
                default: begin
                    if (acq_release) begin
                        state <= IDLE;
                        busy <= 1'b0;
                        job_ready <= 1'b1;
                    end
                end
            endcase
        end
    end

    // RAM read registers
    wire [63:0] ram0_data;
    wire [63:0] ram1_data;
    reg  [63:0] ram0_read;
    reg  [63:0] ram1_read;

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram0_read <= 64'd0;
            ram1_read <= 64'd0;
        end else begin
            ram0_read <= ram0_data;
            ram1_read <= ram1_data;
        end
    end

    assign read_word = ram1_read;

    // Read pipeline of the RAM stages
    reg       read_valid_a;
    reg       read_valid_b;
    reg       read_valid_c;
    reg [4:0] read_tag_a;
    reg [4:0] read_tag_b;
    reg [4:0] read_tag_c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_a <= 1'b0;
            read_valid_b <= 1'b0;
            read_valid_c <= 1'b0;
            read_tag_a <= 5'd0;
            read_tag_b <= 5'd0;
            read_tag_c <= 5'd0;
        end else begin
            read_valid_a <= read_now;
            read_valid_b <= read_valid_a;
            read_valid_c <= read_valid_b;
            read_tag_a <= read_count;
            read_tag_b <= read_tag_a;
            read_tag_c <= read_tag_b;
        end
    end

    // Butterfly
    // first_stage and odd_stage are registered copies of stage == 0 and stage[0], so that
    // no decode of stage sits in front of the 130 select loads.
    wire [63:0] stage_word = odd_stage ? ram0_read : ram1_read;
    wire [31:0] low = first_stage ? rotated_low : stage_word[31:0];
    wire [31:0] high = first_stage ? rotated_high : stage_word[63:32];

    // Bit 0 of the sums drops out with the halving.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] sum_re = {low[31], low[31:16]} + {high[31], high[31:16]} + 17'd1;
    wire [16:0] sum_im = {low[15], low[15:0]} + {high[15], high[15:0]} + 17'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [16:0] diff_re = {low[31], low[31:16]} - {high[31], high[31:16]};
    wire [16:0] diff_im = {low[15], low[15:0]} - {high[15], high[15:0]};

    // Butterfly registers
    // The butterfly's sum and difference are registered before the operand adds, because
    // the select on stage and two chained adds do not fit one cycle. Every stage is one
    // cycle longer for it.
    reg        butterfly_valid;
    reg [4:0]  butterfly_tag;
    reg [31:0] butterfly_sum;
    reg [16:0] butterfly_re;
    reg [16:0] butterfly_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            butterfly_valid <= 1'b0;
            butterfly_tag <= 5'd0;
        end else begin
            butterfly_valid <= first_stage ? rotated_valid : read_valid_c;
            butterfly_tag <= first_stage ? rotated_tag : read_tag_c;
        end
    end

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            butterfly_sum <= 32'd0;
            butterfly_re <= 17'd0;
            butterfly_im <= 17'd0;
        end else begin
            butterfly_sum <= {sum_re[16:1], sum_im[16:1]};
            butterfly_re <= diff_re;
            butterfly_im <= diff_im;
        end
    end

    reg  [4:0] exponent_mask;
    wire [4:0] butterfly_index = {butterfly_tag[0], butterfly_tag[4:1]};
    wire [47:0] butterfly_twiddle = twiddle(butterfly_index & exponent_mask);

    always @(*) begin
        case (stage)
            3'd0: exponent_mask = 5'b11111;
            3'd1: exponent_mask = 5'b11110;
            3'd2: exponent_mask = 5'b11100;
            3'd3: exponent_mask = 5'b11000;
            3'd4: exponent_mask = 5'b10000;
            default: exponent_mask = 5'b00000;
        endcase
    end

    // Operands of the three products, from the butterfly or the equalizer
    wire        walking = state == WALK;
    wire [16:0] factor_re = walking ? operand_a_re : butterfly_re;
    wire [16:0] factor_im = walking ? operand_a_im : butterfly_im;
    // The sums of both components stay within 17 bits, because every complex point
    // and every difference of two points is bounded in magnitude.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] factor_sum = {factor_re[16], factor_re} + {factor_im[16], factor_im};
    wire [17:0] factor_difference = {factor_im[16], factor_im} - {factor_re[16], factor_re};
    /* verilator lint_on UNUSEDSIGNAL */

    // For the scaling the equalizer gives R, 0 and R, and P' goes straight into the sum and
    // difference registers. The barrel shift and saturation leave no time for an add.
    wire [16:0] walk_a_sum = operand_scale ? {operand_scaled_re[15], operand_scaled_re} : factor_sum[16:0];
    wire [16:0] walk_a_difference = operand_scale ? {operand_scaled_im[15], operand_scaled_im} : factor_difference[16:0];

    reg        sum_valid;
    reg [4:0]  sum_tag;
    reg [31:0] sum_point;
    reg [16:0] operand_a_re_held;
    reg [16:0] operand_a_sum_held;
    reg [16:0] operand_a_difference_held;
    reg [23:0] operand_b_re_held;
    reg [23:0] operand_b_sum_held;
    reg [23:0] operand_b_negated_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_tag <= 5'd0;
        end else begin
            sum_valid <= butterfly_valid && state == TRANSFORM;
            sum_tag <= butterfly_tag;
        end
    end

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_point <= 32'd0;
            operand_a_re_held <= 17'd0;
            operand_a_sum_held <= 17'd0;
            operand_a_difference_held <= 17'd0;
            operand_b_re_held <= 24'd0;
            operand_b_sum_held <= 24'd0;
            operand_b_negated_held <= 24'd0;
        end else if (walking) begin
            if (operand_load) begin
                operand_a_re_held <= factor_re;
                operand_a_sum_held <= walk_a_sum;
                operand_a_difference_held <= walk_a_difference;
                operand_b_re_held <= digits(operand_b_re);
                operand_b_sum_held <= digits(operand_b_sum);
                operand_b_negated_held <= digits(operand_b_negated);
            end
        end else begin
            sum_point <= butterfly_sum;
            operand_a_re_held <= factor_re;
            operand_a_sum_held <= factor_sum[16:0];
            operand_a_difference_held <= factor_difference[16:0];
            operand_b_re_held <= digits(butterfly_twiddle[47:32]);
            operand_b_sum_held <= digits(butterfly_twiddle[31:16]);
            operand_b_negated_held <= digits(butterfly_twiddle[15:0]);
        end
    end

    complex_multiplier u_multiplier (
        .clk(data_clk),
        .rst_n(rst_n),
        .a_re(operand_a_re_held),
        .a_sum(operand_a_sum_held),
        .a_difference(operand_a_difference_held),
        .b_re(operand_b_re_held),
        .b_sum(operand_b_sum_held),
        .b_negated(operand_b_negated_held),
        .p_re(product_re),
        .p_im(product_im)
    );

    // Products two cycles behind the operands, and the sums moved along to meet them
    reg        pair_valid;
    reg [4:0]  pair_tag;
    reg [31:0] pair_point;
    reg        product_valid;
    reg [4:0]  product_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_tag <= 5'd0;
            product_valid <= 1'b0;
            product_tag <= 5'd0;
        end else begin
            pair_valid <= sum_valid;
            pair_tag <= sum_tag;
            product_valid <= pair_valid;
            product_tag <= pair_tag;
        end
    end

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n)
            pair_point <= 32'd0;
        else
            pair_point <= sum_point;
    end

    // Products scaled by 2^-15 with rounding; the top bits are sign copies.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0] rounded_re = product_re + 34'd16384;
    wire [33:0] rounded_im = product_im + 34'd16384;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] product_point = {rounded_re[30:15], rounded_im[30:15]};

    // Pairing of butterflies j and j + 16 into words 2j and 2j + 1
    wire sum_word = pair_valid && pair_tag[0];
    wire product_word = product_valid && product_tag[0];

    reg [31:0] held_sum;
    reg [31:0] held_product;
    reg [63:0] write_data;

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_sum <= 32'd0;
            held_product <= 32'd0;
            write_data <= 64'd0;
        end else begin
            if (pair_valid && !pair_tag[0])
                held_sum <= pair_point;
            if (product_valid && !product_tag[0])
                held_product <= product_point;
            if (sum_word)
                write_data <= {pair_point, held_sum};
            else if (product_word)
                write_data <= {product_point, held_product};
        end
    end

    // RAM controls
    wire       write_now = sum_word || product_word;
    wire [5:0] write_address = sum_word ? {1'b0, pair_tag[4:1], 1'b0} : {1'b0, product_tag[4:1], 1'b1};
    wire [4:0] read_address = {read_count[0], read_count[4:1]};
    wire [4:0] bin_address = {bin_index[1], bin_index[2], bin_index[3], bin_index[4], ~bin_index[5]};
    wire       bin_read = bin_req && state == BINS;

    reg       ram0_enable;
    reg       ram0_write;
    reg [5:0] ram0_address;
    reg       ram1_enable;
    reg       ram1_write;
    reg [5:0] ram1_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram0_enable <= 1'b0;
            ram0_write <= 1'b0;
            ram0_address <= 6'd0;
            ram1_enable <= 1'b0;
            ram1_write <= 1'b0;
            ram1_address <= 6'd0;
            last_write <= 1'b0;
        end else begin
            last_write <= product_valid && product_tag == 5'd31;
            ram0_enable <= 1'b0;
            ram0_write <= 1'b0;
            ram1_enable <= 1'b0;
            ram1_write <= 1'b0;

            if (write_now && !stage[0]) begin
                ram0_enable <= 1'b1;
                ram0_write <= 1'b1;
                ram0_address <= write_address;
            end else if (read_now && stage_end != stage[0]) begin
                ram0_enable <= 1'b1;
                ram0_address <= {1'b0, read_address};
            end

            if (write_now && stage[0]) begin
                ram1_enable <= 1'b1;
                ram1_write <= 1'b1;
                ram1_address <= write_address;
            end else if (read_now && stage_end == stage[0]) begin
                ram1_enable <= 1'b1;
                ram1_address <= {1'b0, read_address};
            end else if (bin_read) begin
                ram1_enable <= 1'b1;
                ram1_address <= {1'b0, bin_address};
            end else if (pilot_read) begin
                ram1_enable <= 1'b1;
                ram1_address <= {1'b0, pilot_address};
            end else if (symbol_read) begin
                ram1_enable <= 1'b1;
                ram1_address <= {1'b0, symbol_address};
            end
        end
    end

    fft_ram u_ram0 (
        .clk(clk),
        .enable(ram0_enable),
        .write(ram0_write),
        .addr(ram0_address),
        .wr_data(write_data),
        .rd_data(ram0_data)
    );

    fft_ram u_ram1 (
        .clk(clk),
        .enable(ram1_enable),
        .write(ram1_write),
        .addr(ram1_address),
        .wr_data(write_data),
        .rd_data(ram1_data)
    );

    // Bin port for the frequency search
    reg bin_valid_a;
    reg bin_valid_b;
    reg bin_half_a;
    reg bin_half_b;
    reg bin_half_c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid_a <= 1'b0;
            bin_valid_b <= 1'b0;
            bin_rvalid <= 1'b0;
            bin_half_a <= 1'b0;
            bin_half_b <= 1'b0;
            bin_half_c <= 1'b0;
        end else begin
            bin_valid_a <= bin_read;
            bin_valid_b <= bin_valid_a;
            bin_rvalid <= bin_valid_b;
            bin_half_a <= bin_index[0];
            bin_half_b <= bin_half_a;
            bin_half_c <= bin_half_b;
        end
    end

    // Odd positions sit in the upper half of their word. The half is picked after the
    // read register, so this is the one output of the engine that is not a flop.
    assign bin_rdata = bin_half_c ? ram1_read[63:32] : ram1_read[31:0];

endmodule
