// Schmidl-Cox half-symbol correlation P and the energies of both half windows for 16 streams on
// one shared datapath. Each sample reads x[n-64] and x[n-32] as one pair from the history, forms
// its terms on two multipliers and two squarers over four cycles and updates its stream's sums,
// and the plateau and peak tests follow, with P held against the larger of the two energies.
// Every stream keeps its state behind clock gates of its own, and a detection waits in a
// four-entry queue for det_ready.
module coarse_detector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cap_valid,
    output reg         cap_ready,
    input  wire [3:0]  cap_stream,
    input  wire [23:0] cap_index,
    input  wire [23:0] cap_sample,

    output reg         cd_req,
    output wire [3:0]  cd_stream,
    output reg  [6:0]  cd_index,
    input  wire        cd_gnt,
    input  wire        cd_rvalid,
    input  wire [47:0] cd_rdata,

    output wire        det_valid,
    input  wire        det_ready,
    output wire [3:0]  det_stream,
    output wire [23:0] det_start,
    output wire [31:0] det_p,
    input  wire [15:0] stream_release,

    input  wire        search_enable,
    input  wire [7:0]  thr_coarse,
    input  wire [15:0] energy_floor,
    input  wire [3:0]  plateau_min
);

    // sample taken
    wire take = cap_valid & cap_ready;
    wire load_clk;

    clock_gate u_load_gate (
        .clk(clk),
        .enable(take),
        .scan_en(scan_en),
        .gated_clk(load_clk)
    );

    reg [23:0] load_sample;
    reg [3:0]  load_stream;
    reg [23:0] load_index;

    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_sample <= 24'd0;
            load_stream <= 4'd0;
            load_index <= 24'd0;
            cd_index <= 7'd0;
        end else begin
            load_sample <= cap_sample;
            load_stream <= cap_stream;
            load_index <= cap_index;
            cd_index <= {~cap_index[6], cap_index[5:0]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cd_req <= 1'b0;
        end else begin
            cd_req <= take | (cd_req & ~cd_gnt);
        end
    end

    // The pair at n+64 (mod 128) is {x[n-64], x[n-32]}.
    assign cd_stream = load_stream;

    // term pipeline, four phases
    wire mul_clk;

    clock_gate u_mul_gate (
        .clk(clk),
        .enable(cd_rvalid),
        .scan_en(scan_en),
        .gated_clk(mul_clk)
    );

    reg [23:0] mul_y;
    reg [23:0] mul_z;
    reg [3:0]  mul_stream;
    reg [23:0] mul_index;
    reg [3:0]  phase;
    reg [15:0] energy_x;
    wire [15:0] energy;

    always @(posedge mul_clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_y <= 24'd0;
            mul_z <= 24'd0;
            mul_stream <= 4'd0;
            mul_index <= 24'd0;
            energy_x <= 16'd0;
        end else begin
            mul_y <= cd_rdata[23:0];
            mul_z <= cd_rdata[47:24];
            mul_stream <= load_stream;
            mul_index <= load_index;
            energy_x <= energy;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 4'd0;
        end else begin
            phase <= {phase[2:0], cd_rvalid};
        end
    end

    wire signed [11:0] yi = mul_y[23:12];
    wire signed [11:0] yq = mul_y[11:0];
    wire signed [11:0] zi = mul_z[23:12];
    wire signed [11:0] zq = mul_z[11:0];

    // operands: x conj(y) in phases 0 and 1, y conj(z) in phases 2 and 3
    // The operands load a phase ahead, so the products start from registers and not from a
    // select decoded out of the phase. The right factors are held as radix-4 digits. Phases 1
    // and 3 swap the left pair and negate the digits of right_b, so the two products are
    // always added.
    reg signed [11:0] left_a;
    reg signed [11:0] left_b;
    reg [17:0]        right_a;
    reg [17:0]        right_b;
    wire              operand_clk;
    wire              right_clk;

    // radix-4 digits of a 12-bit factor, {negative, two, one} for each pair of bits
    function [17:0] digits;
        input [11:0] value;
        integer k;
        reg   [2:0]  group;
        begin
            for (k = 0; k < 6; k = k + 1) begin
                group = {value[2 * k + 1], value[2 * k], k == 0 ? 1'b0 : value[2 * k - 1]};
                digits[3 * k] = group[1] ^ group[0];
                digits[3 * k + 1] = group == 3'b011 || group == 3'b100;
                digits[3 * k + 2] = group[2] && !(group[1] && group[0]);
            end
        end
    endfunction

    // the same digits with the opposite sign
    function [17:0] negated;
        input [17:0] value;
        integer k;
        begin
            for (k = 0; k < 6; k = k + 1) begin
                negated[3 * k +: 2] = value[3 * k +: 2];
                negated[3 * k + 2] = !value[3 * k + 2] && (value[3 * k] || value[3 * k + 1]);
            end
        end
    endfunction

    // A negative partial product is inverted here and completed by its carry-in.
    function [24:0] partial;
        input [11:0] factor;
        input [2:0]  digit;
        reg   [24:0] magnitude;
        begin
            if (digit[0])
                magnitude = {{13{factor[11]}}, factor};
            else if (digit[1])
                magnitude = {{12{factor[11]}}, factor, 1'b0};
            else
                magnitude = 25'd0;
            partial = magnitude ^ {25{digit[2]}};
        end
    endfunction

    // product modulo 2^25, six partial products and their carry-ins
    function [24:0] product;
        input [11:0] factor;
        input [17:0] digit_row;
        integer k;
        reg   [24:0] carries;
        begin
            carries = 25'd0;
            product = 25'd0;
            for (k = 0; k < 6; k = k + 1) begin
                carries[2 * k] = digit_row[3 * k + 2];
                product = product + (partial(factor, digit_row[3 * k +: 3]) << (2 * k));
            end
            product = product + carries;
        end
    endfunction

    clock_gate u_operand_gate (
        .clk(clk),
        .enable(cd_rvalid | phase[0] | phase[1] | phase[2]),
        .scan_en(scan_en),
        .gated_clk(operand_clk)
    );

    clock_gate u_right_gate (
        .clk(clk),
        .enable(cd_rvalid | phase[1]),
        .scan_en(scan_en),
        .gated_clk(right_clk)
    );

    always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            left_a <= 12'sd0;
            left_b <= 12'sd0;
            right_b <= 18'd0;
        end else if (cd_rvalid) begin
            left_a <= load_sample[23:12];
            left_b <= load_sample[11:0];
            right_b <= digits(cd_rdata[11:0]);
        end else if (phase[1]) begin
            left_a <= yi;
            left_b <= yq;
            right_b <= digits(zq);
        end else begin
            left_a <= left_b;
            left_b <= left_a;
            right_b <= negated(right_b);
        end
    end

    always @(posedge right_clk or negedge rst_n) begin
        if (!rst_n) begin
            right_a <= 18'd0;
        end else if (cd_rvalid) begin
            right_a <= digits(cd_rdata[23:12]);
        end else begin
            right_a <= digits(zi);
        end
    end

    // The scaling to the accumulator format drops the low eight bits of every term.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] cross_sum = product(left_a, right_a) + product(left_b, right_b);
    wire [23:0]        square_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [16:0] cross_term = cross_sum[24:8];
    assign energy = square_sum[23:8];

    // The squarer takes x in cycles 3 and 4, counted from the grant, and y in phases 0 and 1.
    // Both energies are then ready in cycle 7, when the stream's R is read.
    reg  [1:0]  grant_delay;
    reg  [22:0] square_first;
    reg  [15:0] energy_y;
    reg  [11:0] square_in;
    wire        square_in_clk;
    wire [22:0] square = $signed(square_in) * $signed(square_in);

    assign square_sum = square_first + square;

    // squarer inputs, a cycle ahead
    // The history grants a request at once, so cd_rvalid comes exactly one cycle after
    // grant_delay[1], and each input can be picked by the flag of the cycle before.
    clock_gate u_square_in_gate (
        .clk(clk),
        .enable(grant_delay[0] | grant_delay[1] | cd_rvalid | phase[0]),
        .scan_en(scan_en),
        .gated_clk(square_in_clk)
    );

    always @(posedge square_in_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_in <= 12'd0;
        end else if (grant_delay[0]) begin
            square_in <= load_sample[23:12];
        end else if (grant_delay[1]) begin
            square_in <= load_sample[11:0];
        end else if (cd_rvalid) begin
            square_in <= cd_rdata[23:12];
        end else begin
            square_in <= yq;
        end
    end

    // z has a squarer of its own in phases 0 and 1, because the first one is busy every cycle
    // at the full sample rate.
    reg  [22:0] older_first;
    reg  [15:0] energy_z;
    reg  [11:0] older_in;
    wire        older_in_clk;
    wire [22:0] older_square = $signed(older_in) * $signed(older_in);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] older_sum = older_first + older_square;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gate u_older_in_gate (
        .clk(clk),
        .enable(cd_rvalid | phase[0]),
        .scan_en(scan_en),
        .gated_clk(older_in_clk)
    );

    always @(posedge older_in_clk or negedge rst_n) begin
        if (!rst_n) begin
            older_in <= 12'd0;
        end else if (cd_rvalid) begin
            older_in <= cd_rdata[47:36];
        end else begin
            older_in <= zq;
        end
    end

    // cross terms in a three-stage line
    reg signed [16:0] term_0;
    reg signed [16:0] term_1;
    reg signed [16:0] term_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_delay <= 2'd0;
        end else begin
            grant_delay <= {grant_delay[0], cd_req & cd_gnt};
        end
    end

    // square of xI and of yI, read in the next cycle
    wire square_first_clk;

    clock_gate u_square_first_gate (
        .clk(clk),
        .enable(grant_delay[1] | phase[0]),
        .scan_en(scan_en),
        .gated_clk(square_first_clk)
    );

    always @(posedge square_first_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_first <= 23'd0;
        end else begin
            square_first <= square;
        end
    end

    // square of zI and the ring's stream, both in phase 0
    reg  [3:0]  read_stream;
    wire        older_first_clk;

    clock_gate u_older_first_gate (
        .clk(clk),
        .enable(phase[0]),
        .scan_en(scan_en),
        .gated_clk(older_first_clk)
    );

    always @(posedge older_first_clk or negedge rst_n) begin
        if (!rst_n) begin
            older_first <= 23'd0;
            read_stream <= 4'd0;
        end else begin
            older_first <= older_square;
            read_stream <= mul_stream;
        end
    end

    // e[n-32] and e[n-64], held until cycle 10
    wire held_energy_clk;

    clock_gate u_held_energy_gate (
        .clk(clk),
        .enable(phase[1]),
        .scan_en(scan_en),
        .gated_clk(held_energy_clk)
    );

    always @(posedge held_energy_clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_y <= 16'd0;
            energy_z <= 16'd0;
        end else begin
            energy_y <= energy;
            energy_z <= older_sum[23:8];
        end
    end

    // term line
    // Each stage loads only where the one behind it or the ring update reads it: term_0 in
    // phases 0 to 3, term_1 in phases 1 and 2, term_2 in phases 2 and 3.
    wire term_0_clk;
    wire term_1_clk;
    wire term_2_clk;

    clock_gate u_term_0_gate (
        .clk(clk),
        .enable(|phase),
        .scan_en(scan_en),
        .gated_clk(term_0_clk)
    );

    clock_gate u_term_1_gate (
        .clk(clk),
        .enable(phase[1] | phase[2]),
        .scan_en(scan_en),
        .gated_clk(term_1_clk)
    );

    clock_gate u_term_2_gate (
        .clk(clk),
        .enable(phase[2] | phase[3]),
        .scan_en(scan_en),
        .gated_clk(term_2_clk)
    );

    always @(posedge term_0_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_0 <= 17'sd0;
        end else begin
            term_0 <= cross_term;
        end
    end

    always @(posedge term_1_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_1 <= 17'sd0;
        end else begin
            term_1 <= term_0;
        end
    end

    always @(posedge term_2_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_2 <= 17'sd0;
        end else begin
            term_2 <= term_1;
        end
    end

    // Each stream keeps R with its warm-up bit, Re P, Im P and the older half's energy as four
    // 22-bit words in a ring. The ring of the sample's stream shifts in cycles 7 to 10, so
    // one word at a time comes out of its head and the updated word goes in at its tail.
    reg        acc_valid;
    reg  [3:0] acc_stream;
    reg  [3:0] stage;
    wire       older_step = stage[0];

    // ring select
    // The stream and the shift enables are registered a cycle ahead, so neither the ring
    // gates nor the head read wait on a stream multiplexer.
    reg  [15:0] ring_shift;
    wire        ring_busy = phase[2] | phase[3] | acc_valid;

    // The clear loads only a word that is not zero yet, so the gate stays shut while the rings
    // are at rest. Loading zero again would change nothing.
    wire ring_shift_load = phase[1] | (~ring_busy & (|ring_shift));
    wire ring_shift_clk;

    clock_gate u_ring_shift_gate (
        .clk(clk),
        .enable(ring_shift_load),
        .scan_en(scan_en),
        .gated_clk(ring_shift_clk)
    );

    always @(posedge ring_shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_shift <= 16'd0;
        end else if (phase[1]) begin
            ring_shift <= 16'd1 << mul_stream;
        end else begin
            ring_shift <= 16'd0;
        end
    end

    // head read, one cycle ahead
    // The word needed next is the head of a ring at rest, or the word behind the head of a
    // ring that shifts in this cycle. The second case covers cycles 7 to 9 and a sample that
    // follows one of its own stream four cycles apart.
    wire [21:0] ring_head [0:15];
    wire [21:0] ring_next [0:15];
    reg  [21:0] head;
    wire        head_clk;

    // The ring update reads the head register in cycles 7 to 10 alone.
    clock_gate u_head_gate (
        .clk(clk),
        .enable(phase[1] | ring_busy),
        .scan_en(scan_en),
        .gated_clk(head_clk)
    );

    // warm-up rules, from the word of R in cycle 7, kept for cycles 8 to 10
    // One sticky bit, set from sample 64 on, keeps both rules after the index wraps. The rules
    // load with the head register, so the OR of the sticky bit and the index is not part of
    // the ring update.
    wire [21:0] head_word = ring_next[read_stream];
    reg         take_add;
    reg         take_sub;
    reg         add_on;
    reg         sub_on;

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 22'd0;
            take_add <= 1'b0;
            take_sub <= 1'b0;
        end else begin
            head <= head_word;
            take_add <= head_word[21] | (|mul_index[23:5]);
            take_sub <= head_word[21] | (|mul_index[23:6]);
        end
    end

    // R + e[n] - e[n-32] in cycle 7, the older energy + e[n-32] - e[n-64] in cycle 10
    wire signed [21:0] addend = phase[2] ? $signed({6'd0, energy_x}) :
                                ~add_on ? 22'sd0 :
                                older_step ? $signed({6'd0, energy_y}) : {{5{term_2[16]}}, term_2};
    wire signed [21:0] subtrahend = phase[2] ? (take_add ? $signed({6'd0, energy_y}) : 22'sd0) :
                                    ~sub_on ? 22'sd0 :
                                    older_step ? $signed({6'd0, energy_z}) : {{5{term_0[16]}}, term_0};
    wire signed [21:0] head_value = (phase[2] | older_step) ? $signed({1'b0, head[20:0]})
                                                            : $signed(head[21:0]);
    wire signed [21:0] updated = head_value + addend - subtrahend;
    wire [21:0]        ring_in = phase[2] ? {take_sub, updated[20:0]} : updated;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_ring
            wire ring_clk;
            reg [21:0] word_r;
            reg [21:0] word_re;
            reg [21:0] word_im;
            reg [21:0] word_older;

            clock_gate u_ring_gate (
                .clk(clk),
                .enable(ring_shift[g]),
                .scan_en(scan_en),
                .gated_clk(ring_clk)
            );

            always @(posedge ring_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word_r <= 22'd0;
                    word_re <= 22'd0;
                    word_im <= 22'd0;
                    word_older <= 22'd0;
                end else begin
                    word_r <= word_re;
                    word_re <= word_im;
                    word_im <= word_older;
                    word_older <= ring_in;
                end
            end

            assign ring_head[g] = word_r;
            assign ring_next[g] = ring_shift[g] ? word_re : ring_head[g];
        end
    endgenerate

    // accumulate stage
    wire acc_clk;

    clock_gate u_acc_gate (
        .clk(clk),
        .enable(phase[3]),
        .scan_en(scan_en),
        .gated_clk(acc_clk)
    );

    reg [23:0]        acc_index;
    reg signed [21:0] acc_re;

    always @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_stream <= 4'd0;
            acc_index <= 24'd0;
            acc_re <= 22'sd0;
        end else begin
            acc_stream <= mul_stream;
            acc_index <= mul_index;
            acc_re <= updated;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= 1'b0;
        end else begin
            acc_valid <= phase[3];
        end
    end

    // plateau pipeline
    wire pl_clk;

    clock_gate u_pl_gate (
        .clk(clk),
        .enable(acc_valid),
        .scan_en(scan_en),
        .gated_clk(pl_clk)
    );

    reg [3:0]         pl_stream;
    reg [23:0]        pl_start;
    reg signed [21:0] pl_re;
    reg signed [21:0] pl_im;
    reg [20:0]        pl_r;

    always @(posedge pl_clk or negedge rst_n) begin
        if (!rst_n) begin
            pl_stream <= 4'd0;
            pl_start <= 24'd0;
            pl_re <= 22'sd0;
            pl_im <= 22'sd0;
        end else begin
            pl_stream <= acc_stream;
            pl_start <= acc_index - 24'd63;
            pl_re <= acc_re;
            pl_im <= updated;
        end
    end

    // R is ready in cycle 7 and is read until stage 1. The warm-up rules are kept with it.
    wire energy_clk;

    clock_gate u_energy_gate (
        .clk(clk),
        .enable(phase[2]),
        .scan_en(scan_en),
        .gated_clk(energy_clk)
    );

    always @(posedge energy_clk or negedge rst_n) begin
        if (!rst_n) begin
            pl_r <= 21'd0;
            add_on <= 1'b0;
            sub_on <= 1'b0;
        end else begin
            pl_r <= updated[20:0];
            add_on <= take_add;
            sub_on <= take_sub;
        end
    end

    // The threshold scales the larger of the two half energies, which comes out of stage 0 with
    // the older energy. Strong samples in the older half then cannot pass the ratio test.
    // Both energies are held from stage 0 and compared in stage 1, because the ring read, the
    // sum and the compare do not fit one cycle.
    wire [20:0] older_energy = updated[20:0];
    wire        older_clk;
    reg  [20:0] pl_older;
    reg  [20:0] pl_newer;
    wire [20:0] pl_energy = (pl_older > pl_newer) ? pl_older : pl_newer;

    clock_gate u_older_gate (
        .clk(clk),
        .enable(older_step),
        .scan_en(scan_en),
        .gated_clk(older_clk)
    );

    always @(posedge older_clk or negedge rst_n) begin
        if (!rst_n) begin
            pl_older <= 21'd0;
            pl_newer <= 21'd0;
        end else begin
            pl_older <= older_energy;
            pl_newer <= pl_r;
        end
    end

    wire signed [21:0] peak_re [0:15];
    wire signed [21:0] peak_im [0:15];
    wire [3:0]         run [0:15];
    wire [3:0]         since_peak [0:15];
    reg  [15:0]        fired;

    wire signed [21:0] stored_re = peak_re[pl_stream];
    wire signed [21:0] stored_im = peak_im[pl_stream];
    wire [3:0]         stored_run = run[pl_stream];
    wire [3:0]         stored_since = since_peak[pl_stream];

    // magnitude, max plus 3/8 min, on P in stage 0 and on the stored peak in stage 1
    wire signed [21:0] mag_in_re = stage[0] ? pl_re : stored_re;
    wire signed [21:0] mag_in_im = stage[0] ? pl_im : stored_im;
    wire [21:0]        abs_re = mag_in_re[21] ? -mag_in_re : mag_in_re;
    wire [21:0]        abs_im = mag_in_im[21] ? -mag_in_im : mag_in_im;
    wire               re_bigger = abs_re > abs_im;

    reg [21:0] mag_big;
    reg [21:0] mag_small;
    // three eighths of min, floored
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] small_triple = {2'b00, mag_small} + {1'b0, mag_small, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [22:0] level = {1'b0, mag_big} + {2'b00, small_triple[23:3]};

    // Stage 1 picks the larger energy and holds it with thr_coarse, and stage 2 forms the
    // threshold product from the two registers. The energy compare and the multiplier then
    // take a cycle each.
    reg  [7:0]  thr_held;
    reg  [20:0] energy_held;
    reg  [22:0] level_now;
    wire [28:0] thr_product = thr_held * energy_held;

    // The compare is the sign of the product less 256 * mag(P), so the multiplier's rows and
    // the compare share one carry chain.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] thr_margin = {3'b000, thr_product} - {1'b0, level_now, 8'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    // n - 64 - (count since the peak), from pl_start = n - 63
    // The subtraction is kept to the low five bits, whose borrow then selects the upper bits
    // or the upper bits less one. The latter are a register of their own, loaded in stage 0,
    // because synthesis turns a choice between x and x - 1 back into a carry chain.
    reg  [18:0] start_upper_less;
    wire [5:0]  back_low = {1'b0, pl_start[4:0]} - ({2'b00, stored_since} + 6'd1);
    wire [18:0] back_upper = back_low[5] ? start_upper_less : pl_start[23:5];
    wire [23:0] start_back = {back_upper, back_low[4:0]};
    reg  [23:0] start_held;

    // shifts of P and of the stored peak for the queue entry
    reg [2:0] scale_now;
    reg [2:0] scale_peak;

    // Above and the peak test are read in stage 3 alone, but load in every cycle, because a
    // gate would cost as much as the two flops.
    reg        floor_ok;
    reg        above;
    reg        new_peak;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 4'd0;
            above <= 1'b0;
            new_peak <= 1'b0;
        end else begin
            stage <= {stage[2:0], acc_valid};
            above <= thr_margin[31] & floor_ok;
            new_peak <= (stored_run == 4'd0) | (level_now > level);
        end
    end

    // magnitude of P in stage 0 and of the peak in stage 1, and the start's upper bits less one
    wire magnitude_clk;

    clock_gate u_magnitude_gate (
        .clk(clk),
        .enable(stage[0] | stage[1]),
        .scan_en(scan_en),
        .gated_clk(magnitude_clk)
    );

    always @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_big <= 22'd0;
            mag_small <= 22'd0;
            start_upper_less <= 19'd0;
        end else begin
            mag_big <= re_bigger ? abs_re : abs_im;
            mag_small <= re_bigger ? abs_im : abs_re;
            start_upper_less <= pl_start[23:5] - 19'd1;
        end
    end

    // smallest right shift that fits both parts into 16 bits
    // Stage 1 finds it for P of this sample and for the stored peak, and stage 3 only picks
    // one, so the stream multiplexer of the peak is not followed by the fit test.
    wire [6:0] fits_now;
    wire [6:0] fits_peak;

    generate
        for (g = 0; g < 7; g = g + 1) begin : g_fit
            wire [6-g:0] now_re = pl_re[21:15+g];
            wire [6-g:0] now_im = pl_im[21:15+g];
            wire [6-g:0] peak_top_re = stored_re[21:15+g];
            wire [6-g:0] peak_top_im = stored_im[21:15+g];
            assign fits_now[g] = (&now_re | ~|now_re) & (&now_im | ~|now_im);
            assign fits_peak[g] = (&peak_top_re | ~|peak_top_re) & (&peak_top_im | ~|peak_top_im);
        end
    endgenerate

    function [2:0] first_fit;
        input [6:0] fits;
        integer k;
        begin
            first_fit = 3'd6;
            for (k = 5; k >= 0; k = k - 1) begin
                if (fits[k]) begin
                    first_fit = k[2:0];
                end
            end
        end
    endfunction

    // level, threshold and floor, loaded in stage 1 for the test in stage 2
    wire threshold_clk;

    clock_gate u_threshold_gate (
        .clk(clk),
        .enable(stage[1]),
        .scan_en(scan_en),
        .gated_clk(threshold_clk)
    );

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            level_now <= 23'd0;
            thr_held <= 8'd0;
            energy_held <= 21'd0;
            start_held <= 24'd0;
            scale_now <= 3'd0;
            scale_peak <= 3'd0;
            floor_ok <= 1'b0;
        end else begin
            level_now <= level;
            thr_held <= thr_coarse;
            energy_held <= pl_energy;
            start_held <= start_back;
            scale_now <= first_fit(fits_now);
            scale_peak <= first_fit(fits_peak);
            floor_ok <= pl_r >= {1'b0, energy_floor, 4'd0};
        end
    end

    // decision in stage 3
    wire armed = search_enable & ~fired[pl_stream];
    wire full_run = above & (stored_run == 4'd15);
    wire ended_run = ~above & (stored_run != 4'd0) & (stored_run >= plateau_min);
    wire fire = stage[3] & armed & (full_run | ended_run);

    wire [3:0] since_next = new_peak ? 4'd0 : stored_since + 4'd1;

    // The start is n - 63 when this sample is the new peak, else n - 64 - (count since the
    // peak), which stage 1 has already formed. The queue entry then waits on no subtraction.
    wire take_current = above & new_peak;
    wire [23:0] start = take_current ? pl_start : start_held;
    wire signed [21:0] fire_re = take_current ? pl_re : stored_re;
    wire signed [21:0] fire_im = take_current ? pl_im : stored_im;

    // what stage 3 writes back; the run wraps from 15 to 0 when it reaches 16
    wire               tracking = armed & above;
    wire [3:0]         run_write = tracking ? stored_run + 4'd1 : 4'd0;
    wire [3:0]         since_write = tracking ? since_next : stored_since;
    wire signed [21:0] peak_re_write = (tracking & new_peak) ? pl_re : stored_re;
    wire signed [21:0] peak_im_write = (tracking & new_peak) ? pl_im : stored_im;

    // per-stream tracking state
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_stream
            localparam [3:0] STREAM = g;

            wire track_clk;
            reg signed [21:0] best_re;
            reg signed [21:0] best_im;
            reg [3:0]         length;
            reg [3:0]         since;

            clock_gate u_track_gate (
                .clk(clk),
                .enable(stage[3] & (pl_stream == STREAM)),
                .scan_en(scan_en),
                .gated_clk(track_clk)
            );

            always @(posedge track_clk or negedge rst_n) begin
                if (!rst_n) begin
                    best_re <= 22'sd0;
                    best_im <= 22'sd0;
                    length <= 4'd0;
                    since <= 4'd0;
                end else begin
                    best_re <= peak_re_write;
                    best_im <= peak_im_write;
                    length <= run_write;
                    since <= since_write;
                end
            end

            assign peak_re[g] = best_re;
            assign peak_im[g] = best_im;
            assign run[g] = length;
            assign since_peak[g] = since;
        end
    endgenerate

    wire fired_clk;

    clock_gate u_fired_gate (
        .clk(clk),
        .enable(fire | (|stream_release)),
        .scan_en(scan_en),
        .gated_clk(fired_clk)
    );

    always @(posedge fired_clk or negedge rst_n) begin
        if (!rst_n) begin
            fired <= 16'd0;
        end else begin
            // A release and a detection of one stream in one cycle leave it fired.
            fired <= (fired & ~stream_release) | ({15'd0, fire} << pl_stream);
        end
    end

    wire [2:0] scale = take_current ? scale_now : scale_peak;

    // a shift rather than a part-select, which would run past the word for scale 7
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] shifted_re = fire_re >> scale;
    wire [21:0] shifted_im = fire_im >> scale;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] scaled_re = shifted_re[15:0];
    wire [15:0] scaled_im = shifted_im[15:0];

    // detection queue, a ring of four entries
    reg  [1:0] queue_head;
    reg  [1:0] queue_tail;
    reg  [2:0] queue_count;
    wire [59:0] queue [0:3];

    wire pop = det_valid & det_ready;
    wire [2:0] queue_kept = queue_count - {2'b00, pop};
    wire [59:0] entry = {pl_stream, start, scaled_re, scaled_im};

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_queue
            localparam [1:0] SLOT = g;

            wire slot_clk;
            reg [59:0] slot;

            clock_gate u_slot_gate (
                .clk(clk),
                .enable(fire & (queue_tail == SLOT)),
                .scan_en(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot <= 60'd0;
                end else begin
                    slot <= entry;
                end
            end

            assign queue[g] = slot;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_head <= queue_head + {1'b0, pop};
            queue_tail <= queue_tail + {1'b0, fire};
            queue_count <= queue_kept + {2'b00, fire};
        end
    end

    wire [59:0] queue_front = queue[queue_head];

    assign det_valid = queue_count != 3'd0;
    assign det_stream = queue_front[59:56];
    assign det_start = queue_front[55:32];
    assign det_p = queue_front[31:0];

    // sample rate and back-pressure
    // A sample is taken only while the queue has a free entry for it and for every sample
    // still short of its decision, so no detection is ever lost to a slow det_ready.
    reg [1:0] gap;
    reg [2:0] in_flight;
    wire [1:0] gap_next = take ? 2'd3 : (gap != 2'd0 ? gap - 2'd1 : 2'd0);
    wire [2:0] queue_next = queue_kept + {2'b00, fire};
    wire [2:0] in_flight_next = in_flight + {2'b00, take} - {2'b00, stage[3]};
    wire [3:0] claimed = {1'b0, queue_next} + {1'b0, in_flight_next};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= 2'd0;
            in_flight <= 3'd0;
            cap_ready <= 1'b0;
        end else begin
            gap <= gap_next;
            in_flight <= in_flight_next;
            cap_ready <= (gap_next == 2'd0) & (claimed <= 4'd3);
        end
    end

endmodule
