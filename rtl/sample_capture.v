// Channelizer input: pin registers, a two-entry skid buffer and the per-stream sample counters.
// chan_ready is a flop that assumes a transfer in every cycle where it was high, so no
// chan_* input reaches anything but a pin register. Each sample gets its index from its
// stream's counter as it enters the buffer, and the counter moves when the sample leaves
// on cap_*.
module sample_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [23:0]  chan_data,
    input  wire [3:0]   chan_tag,
    input  wire         chan_valid,
    output reg          chan_ready,

    output wire         cap_valid,
    input  wire         cap_ready,
    output wire [3:0]   cap_stream,
    output wire [23:0]  cap_index,
    output wire [23:0]  cap_sample,
    output wire [383:0] stream_count
);

    // pin registers
    reg        pin_valid;
    reg [23:0] pin_data;
    reg [3:0]  pin_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_data <= 24'd0;
            pin_tag <= 4'd0;
        end else begin
            pin_valid <= chan_valid & chan_ready;
            pin_data <= chan_data;
            pin_tag <= chan_tag;
        end
    end

    // per-stream counters
    // Every counter has a clock gate and an always block of its own, which Verilator reports
    // as several drivers of one array.
    /* verilator lint_off MULTIDRIVEN */
    reg [23:0] count [0:15];
    /* verilator lint_on MULTIDRIVEN */

    // skid buffer, head and tail
    reg        head_valid;
    reg [3:0]  head_stream;
    reg [23:0] head_index;
    reg [23:0] head_sample;
    reg        tail_valid;
    reg [3:0]  tail_stream;
    reg [23:0] tail_index;
    reg [23:0] tail_sample;

    wire pop = head_valid & cap_ready;

    // The increment takes its upper half, plain or plus one, by the carry out of the lower
    // half, because a ripple over all 24 bits fills most of the cycle ahead of the entry
    // multiplexers.
    function [23:0] increment;
        input [23:0] value;
        begin
            increment[11:0] = value[11:0] + 12'd1;
            increment[23:12] = (&value[11:0]) ? value[23:12] + 12'd1 : value[23:12];
        end
    endfunction

    // index of the entering sample
    // It is one more than the index of the newest buffer entry of its stream, or the stream's
    // count when the buffer holds none, so no adder waits on pin_tag.
    wire head_same = head_valid & (head_stream == pin_tag);
    wire tail_same = tail_valid & (tail_stream == pin_tag);
    wire [23:0] head_next = increment(head_index);
    wire [23:0] tail_next = increment(tail_index);
    wire [23:0] pin_index = tail_same ? tail_next :
                            head_same ? head_next : count[pin_tag];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            if (pop) begin
                if (tail_valid) begin
                    tail_valid <= pin_valid;
                end else begin
                    head_valid <= pin_valid;
                end
            end else if (pin_valid) begin
                if (head_valid) begin
                    tail_valid <= 1'b1;
                end else begin
                    head_valid <= 1'b1;
                end
            end
        end
    end

    // head entry
    wire head_load = pop | (pin_valid & ~head_valid);
    wire head_clk;

    clock_gate u_head_gate (
        .clk(clk),
        .enable(head_load),
        .scan_en(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_stream <= 4'd0;
            head_index <= 24'd0;
            head_sample <= 24'd0;
        end else if (pop & tail_valid) begin
            head_stream <= tail_stream;
            head_index <= tail_index;
            head_sample <= tail_sample;
        end else begin
            head_stream <= pin_tag;
            head_index <= pin_index;
            head_sample <= pin_data;
        end
    end

    // tail entry
    wire tail_load = (pop & tail_valid) | (~pop & pin_valid & head_valid);
    wire tail_clk;

    clock_gate u_tail_gate (
        .clk(clk),
        .enable(tail_load),
        .scan_en(scan_en),
        .gated_clk(tail_clk)
    );

    always @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_stream <= 4'd0;
            tail_index <= 24'd0;
            tail_sample <= 24'd0;
        end else begin
            tail_stream <= pin_tag;
            tail_index <= pin_index;
            tail_sample <= pin_data;
        end
    end

    // counter update, one gate per stream
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_count
            localparam [3:0] STREAM = g;

            wire count_clk;

            clock_gate u_count_gate (
                .clk(clk),
                .enable(pop & (head_stream == STREAM)),
                .scan_en(scan_en),
                .gated_clk(count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count[g] <= 24'd0;
                end else begin
                    count[g] <= head_next;
                end
            end

            assign stream_count[24*g +: 24] = count[g];
        end
    endgenerate

    // ready for the next cycle
    // Held places after this edge, counting a transfer in this cycle whenever chan_ready is
    // high, because chan_valid must not reach this flop.
    wire [2:0] held = {1'b0, head_valid} + {2'b00, tail_valid} + {2'b00, pin_valid}
                    + {2'b00, chan_ready} - {2'b00, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_ready <= 1'b0;
        end else begin
            chan_ready <= (held <= 3'd1);
        end
    end

    assign cap_valid = head_valid;
    assign cap_stream = head_stream;
    assign cap_index = head_index;
    assign cap_sample = head_sample;

endmodule
