// Scores and peak-to-others decision for the lanes.
// Lanes finish segments on distinct cycles (lane l one sample after lane l-1), so one magnitude
// unit serves eight lanes: it picks the finished segment and registers abs re and abs im, forms
// max + 3/8 min in the next cycle, and adds it to that lane's score. Finished scores arrive in
// hypothesis order and update a running peak, the best score at least two hypotheses away from
// it, and the best score before the latest one.
module peak_search #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire [LANES-1:0]    seg_done,
    input  wire [LANES-1:0]    seg_first,
    input  wire [LANES-1:0]    seg_last,
    input  wire [22*LANES-1:0] seg_re,
    input  wire [22*LANES-1:0] seg_im,
    input  wire [4:0]          base_index,
    input  wire                load,
    input  wire [4:0]          load_index,
    input  wire [15:0]         load_peak,
    input  wire [15:0]         load_others,
    input  wire [15:0]         load_prior,
    output reg  [4:0]          peak_index,
    output reg  [15:0]         peak,
    output reg  [15:0]         others,
    output reg  [15:0]         prior,
    input  wire                decide,
    input  wire [7:0]          threshold,
    output reg                 decided,
    output reg                 pass
);

    localparam UNITS = (LANES + 7) / 8;

    wire [UNITS-1:0]    unit_event;
    wire [5*UNITS-1:0]  unit_event_index;
    wire [16*UNITS-1:0] unit_event_score;

    genvar unit;
    genvar score_lane;
    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : g_unit
            localparam FIRST_LANE = 8 * unit;
            localparam UNIT_LANES = (LANES - FIRST_LANE > 8) ? 8 : LANES - FIRST_LANE;

            // pick the lane whose segment ended
            reg        pick_valid;
            reg        pick_first;
            reg        pick_last;
            reg [2:0]  pick_lane;
            reg [21:0] pick_re;
            reg [21:0] pick_im;
            integer    lane;

            always @* begin
                pick_valid = 1'b0;
                pick_first = 1'b0;
                pick_last = 1'b0;
                pick_lane = 3'd0;
                pick_re = 22'd0;
                pick_im = 22'd0;
                for (lane = 0; lane < UNIT_LANES; lane = lane + 1) begin
                    if (seg_done[FIRST_LANE + lane]) begin
                        pick_valid = 1'b1;
                        pick_first = pick_first | seg_first[FIRST_LANE + lane];
                        pick_last = pick_last | seg_last[FIRST_LANE + lane];
                        pick_lane = pick_lane | lane[2:0];
                        pick_re = pick_re | seg_re[22 * (FIRST_LANE + lane) +: 22];
                        pick_im = pick_im | seg_im[22 * (FIRST_LANE + lane) +: 22];
                    end
                end
            end

            // abs, and the compare of abs re with abs im. Both start from the ones' complement, so
            // the compare runs beside the abs rather than after it (diff = abs re - abs im).
            wire        sign_re = pick_re[21];
            wire        sign_im = pick_im[21];
            wire [20:0] ones_re = pick_re[20:0] ^ {21{sign_re}};
            wire [20:0] ones_im = pick_im[20:0] ^ {21{sign_im}};
            wire [20:0] abs_a = ones_re + {20'd0, sign_re};
            wire [20:0] abs_b = ones_im + {20'd0, sign_im};
            // only the sign of the difference is read
            /* verilator lint_off UNUSEDSIGNAL */
            wire [21:0] diff = {1'b0, ones_re} + {1'b1, ~ones_im} + {21'd0, sign_re} + {21'd0, ~sign_im};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [20:0] pick_larger = diff[21] ? abs_b : abs_a;
            wire [20:0] pick_smaller = diff[21] ? abs_a : abs_b;

            // abs register
            reg        abs_valid;
            reg        abs_first;
            reg        abs_last;
            reg [2:0]  abs_lane;
            reg [20:0] abs_larger;
            reg [20:0] abs_smaller;
            wire       abs_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    abs_valid <= 1'b0;
                    abs_first <= 1'b0;
                    abs_last <= 1'b0;
                    abs_lane <= 3'd0;
                end else begin
                    abs_valid <= pick_valid;
                    abs_first <= pick_first;
                    abs_last <= pick_last;
                    abs_lane <= pick_lane;
                end
            end

            // the magnitude reads the larger and the smaller abs only behind abs_valid
            clock_gate u_abs_gate (
                .clk(clk),
                .enable(pick_valid),
                .scan_en(scan_en),
                .gated_clk(abs_clk)
            );

            always @(posedge abs_clk or negedge rst_n) begin
                if (!rst_n) begin
                    abs_larger <= 21'd0;
                    abs_smaller <= 21'd0;
                end else begin
                    abs_larger <= pick_larger;
                    abs_smaller <= pick_smaller;
                end
            end

            // max + 3/8 min, then the score scale. The low bits of 8 max are zero, so
            // max + floor(3 min / 8) is (8 max + min + 2 min) / 8, one sum of three rows.
            // the low bits of the magnitude fall away by design
            /* verilator lint_off UNUSEDSIGNAL */
            wire [24:0] eight_mag = {1'b0, abs_larger, 3'b000} + {4'd0, abs_smaller} + {3'd0, abs_smaller, 1'b0};
            wire [21:0] mag = eight_mag[24:3];
            /* verilator lint_on UNUSEDSIGNAL */

            reg        part_valid;
            reg        part_first;
            reg        part_last;
            reg [2:0]  part_lane;
            reg [16:0] part;
            wire       part_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    part_valid <= 1'b0;
                    part_first <= 1'b0;
                    part_last <= 1'b0;
                    part_lane <= 3'd0;
                end else begin
                    part_valid <= abs_valid;
                    part_first <= abs_first;
                    part_last <= abs_last;
                    part_lane <= abs_lane;
                end
            end

            // scores and the finished score read the part only behind part_valid
            clock_gate u_part_gate (
                .clk(clk),
                .enable(abs_valid),
                .scan_en(scan_en),
                .gated_clk(part_clk)
            );

            always @(posedge part_clk or negedge rst_n) begin
                if (!rst_n)
                    part <= 17'd0;
                else
                    part <= mag[21:5];
            end

            // one score per lane, saturating, each written on the clock of its own gate
            /* verilator lint_off MULTIDRIVEN */
            reg [15:0] score [0:UNIT_LANES-1];
            /* verilator lint_on MULTIDRIVEN */
            reg [15:0] score_old;
            integer    slot;

            always @* begin
                score_old = 16'd0;
                for (slot = 0; slot < UNIT_LANES; slot = slot + 1) begin
                    if (part_lane == slot[2:0])
                        score_old = score[slot];
                end
            end

            wire [17:0] score_sum = (part_first ? 18'd0 : {2'b00, score_old}) + {1'b0, part};
            wire [15:0] score_new = (score_sum[17:16] != 2'b00) ? 16'hFFFF : score_sum[15:0];

            for (score_lane = 0; score_lane < UNIT_LANES; score_lane = score_lane + 1) begin : g_score
                localparam [2:0] LANE_NUMBER = score_lane;
                wire score_clk;

                clock_gate u_score_gate (
                    .clk(clk),
                    .enable(part_valid && part_lane == LANE_NUMBER),
                    .scan_en(scan_en),
                    .gated_clk(score_clk)
                );

                always @(posedge score_clk or negedge rst_n) begin
                    if (!rst_n)
                        score[score_lane] <= 16'd0;
                    else
                        score[score_lane] <= score_new;
                end
            end

            // finished score of one hypothesis
            reg        final_valid;
            reg [4:0]  final_index;
            reg [15:0] final_score;
            wire       final_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    final_valid <= 1'b0;
                else
                    final_valid <= part_valid & part_last;
            end

            // index and score are read only behind final_valid
            clock_gate u_final_gate (
                .clk(clk),
                .enable(part_valid & part_last),
                .scan_en(scan_en),
                .gated_clk(final_clk)
            );

            always @(posedge final_clk or negedge rst_n) begin
                if (!rst_n) begin
                    final_index <= 5'd0;
                    final_score <= 16'd0;
                end else begin
                    final_index <= base_index + FIRST_LANE[4:0] + {2'b00, part_lane};
                    final_score <= score_new;
                end
            end

            assign unit_event[unit] = final_valid;
            assign unit_event_index[5 * unit +: 5] = final_valid ? final_index : 5'd0;
            assign unit_event_score[16 * unit +: 16] = final_valid ? final_score : 16'd0;
        end
    endgenerate

    // units never finish a hypothesis in the same cycle
    reg        event_valid;
    reg [4:0]  event_index;
    reg [15:0] event_score;
    integer    unit_number;

    always @* begin
        event_valid = 1'b0;
        event_index = 5'd0;
        event_score = 16'd0;
        for (unit_number = 0; unit_number < UNITS; unit_number = unit_number + 1) begin
            event_valid = event_valid | unit_event[unit_number];
            event_index = event_index | unit_event_index[5 * unit_number +: 5];
            event_score = event_score | unit_event_score[16 * unit_number +: 16];
        end
    end

    // running peak and others
    wire       event_first = event_index == 5'd0;
    wire       take = event_first | (event_score > peak);
    wire [5:0] beyond_neighbour = {1'b0, peak_index} + 6'd2;
    wire       is_other = {1'b0, event_index} >= beyond_neighbour;

    // The loads of peak and others wait on the score comparisons, so only prior is gated.
    wire prior_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_index <= 5'd0;
            peak <= 16'd0;
            others <= 16'd0;
        end else if (load) begin
            peak_index <= load_index;
            peak <= load_peak;
            others <= load_others;
        end else if (event_valid) begin
            if (take) begin
                others <= prior;
                peak <= event_score;
                peak_index <= event_index;
            end else if (is_other && event_score > others) begin
                others <= event_score;
            end
        end
    end

    clock_gate u_prior_gate (
        .clk(clk),
        .enable(load | event_valid),
        .scan_en(scan_en),
        .gated_clk(prior_clk)
    );

    always @(posedge prior_clk or negedge rst_n) begin
        if (!rst_n)
            prior <= 16'd0;
        else if (load)
            prior <= load_prior;
        else
            prior <= event_first ? 16'd0 : peak;
    end

    // 16 * peak > threshold * others, threshold taken one bit per cycle from the top
    reg [23:0] product;
    reg [7:0]  multiplier;
    reg [3:0]  steps;
    wire       product_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps <= 4'd0;
            decided <= 1'b0;
            pass <= 1'b0;
        end else if (decide) begin
            steps <= 4'd9;
            decided <= 1'b0;
        end else if (steps == 4'd1) begin
            steps <= 4'd0;
            decided <= 1'b1;
            pass <= {4'd0, peak, 4'd0} > product;
        end else if (steps != 4'd0) begin
            steps <= steps - 4'd1;
        end
    end

    clock_gate u_product_gate (
        .clk(clk),
        .enable(decide || steps > 4'd1),
        .scan_en(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 24'd0;
            multiplier <= 8'd0;
        end else if (decide) begin
            product <= 24'd0;
            multiplier <= threshold;
        end else begin
            product <= {product[22:0], 1'b0} + (multiplier[7] ? {8'd0, others} : 24'd0);
            multiplier <= {multiplier[6:0], 1'b0};
        end
    end

endmodule
