// Configuration decoder: parses packets from the rx FIFO, one word per cycle, into the
// thresholds, the control flags, the reference and pilot tables and the slot-map seeds.
// Table packets are taken only while searching is disabled and the block is drained.
// A reference or pilot-map packet clears its table's valid bit at the header and sets it
// again only when the whole packet has arrived and checked correctly. The decoder also
// keeps the error counts and builds the status report, whose word 1 carries the block's revision
// from eight revision_bit wrappers and the capability bit (1 on the 32-slot derivative) from a ninth.

// Revision of the block, given in bits [23:16] of word 1 of the status report
`ifndef MUSKIE_REVISION
`define MUSKIE_REVISION 8'h60
`endif

module config_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         rx_valid,
    output wire         rx_ready,
    input  wire [31:0]  rx_data,
    input  wire         rx_last,
    input  wire         rx_marker,
    input  wire         drained,
    output reg          search_enable,
    output reg  [7:0]   thr_coarse,
    output reg  [7:0]   thr_timing,
    output reg  [7:0]   thr_freq,
    output reg  [3:0]   plateau_min,
    output reg  [1:0]   backoff,
    output reg  [15:0]  energy_floor,
    output reg  [7:0]   max_age,
    output reg  [3:0]   slot_shift,
    output reg  [3:0]   data_symbols,
    output wire [63:0]  pilot_mask,
    output wire [63:0]  pilot_sign,
    input  wire         ref_select,
    input  wire [5:0]   ref_index,
    output reg  [9:0]   ref_tap,
    output reg          seed_valid,
    input  wire         seed_ready,
`ifdef MUSKIE_SLOTS_32
    output reg  [8:0]   seed_index,
`else
    output reg  [7:0]   seed_index,
`endif
    output reg  [63:0]  seed_entry,
    output reg          cfg_rep_valid,
    input  wire         cfg_rep_ready,
    output wire [2:0]   cfg_rep_len,
    output reg  [127:0] cfg_rep_words,
    input  wire         report_dropped,
    input  wire         symbol_dropped,
    input  wire         rej_valid,
    input  wire         entry_evicted
);

    localparam [1:0] STATE_HEADER = 2'd0;
    localparam [1:0] STATE_BODY = 2'd1;
    localparam [1:0] STATE_SKIP = 2'd2;
    localparam [1:0] STATE_CHECK = 2'd3;

    localparam [7:0] TYPE_THRESHOLDS = 8'h01;
    localparam [7:0] TYPE_CONTROL = 8'h02;
    localparam [7:0] TYPE_REFERENCE1 = 8'h03;
    localparam [7:0] TYPE_REFERENCE2 = 8'h04;
    localparam [7:0] TYPE_PILOT = 8'h05;
    localparam [7:0] TYPE_SEED = 8'h06;

    localparam [4:0] TAP_INVALID = 5'b10000;

    // timing and frequency ratios at or under 1.0 (16 sixteenths) are bad fields
    localparam [7:0] RATIO_FLOOR = 8'd16;

    // slot-map index {stream, slot} of a seed, and the capability bit of the status report
`ifdef MUSKIE_SLOTS_32
    localparam SLOT_BITS = 5;
    localparam CAPABILITY = 1'b1;
`else
    localparam SLOT_BITS = 4;
    localparam CAPABILITY = 1'b0;
`endif
    localparam INDEX_BITS = SLOT_BITS + 4;

    // mod 3 of a 16-bit length, from the alternating bit sum
    function [5:0] modulo3;
        input [15:0] value;
        integer position;
        reg [4:0] even_sum;
        reg [4:0] odd_sum;
        reg [5:0] difference;
        begin
            even_sum = 5'd0;
            odd_sum = 5'd0;
            for (position = 0; position < 16; position = position + 2) begin
                even_sum = even_sum + {4'd0, value[position]};
                odd_sum = odd_sum + {4'd0, value[position + 1]};
            end
            difference = {1'b0, even_sum} + 6'd9 - {1'b0, odd_sum};
            modulo3 = difference % 6'd3;
        end
    endfunction

    reg  [1:0]  state;
    reg  [7:0]  packet_type;
    reg  [15:0] packet_last;
    reg  [15:0] word_index;
    reg  [1:0]  seed_phase;
    reg         reference1_valid;
    reg         reference2_valid;
    reg         pilot_valid;
    reg  [15:0] rejected_packets;
    reg  [15:0] dropped_reports;
    reg  [15:0] dropped_symbols;
    reg  [15:0] rejected_searches;
    reg  [15:0] evictions;
    reg  [29:0] threshold_word1;

    wire        rx_take;
    wire [7:0]  header_type;
    wire [15:0] header_length;
    wire        header_known;
    wire        header_length_ok;
    wire        header_table;
    wire        header_good;
    wire        table_allowed;
    wire        tables_valid;
    wire        body_last_expected;
    wire        body_end;
    wire        body_early;
    wire        body_missing_last;
    wire        ratio_floor_bad;
    wire        seed_index_bad;
    wire        body_field_bad;
    wire        body_complete;
    wire        reject_now;

    assign rx_ready = (state != STATE_CHECK) & ~seed_valid & ~cfg_rep_valid;
    assign rx_take = rx_valid & rx_ready;
    assign tables_valid = reference1_valid & reference2_valid & pilot_valid;
    assign table_allowed = ~search_enable & drained;

    // header checks
    assign header_type = rx_data[31:24];
    assign header_length = rx_data[15:0];
    assign header_known = (header_type >= TYPE_THRESHOLDS) & (header_type <= TYPE_SEED);
    assign header_table = (header_type >= TYPE_REFERENCE1) & (header_type <= TYPE_SEED);

    assign header_length_ok = ((header_type == TYPE_THRESHOLDS) & (header_length == 16'd2))
                            | ((header_type == TYPE_CONTROL) & (header_length == 16'd1))
                            | ((header_type == TYPE_REFERENCE1) & (header_length == 16'd64))
                            | ((header_type == TYPE_REFERENCE2) & (header_length == 16'd64))
                            | ((header_type == TYPE_PILOT) & (header_length == 16'd4))
                            | ((header_type == TYPE_SEED) & (header_length != 16'd0) & (modulo3(header_length) == 6'd0));

    assign header_good = (rx_data[23:16] == 8'd0) & header_known & header_length_ok
                       & (~header_table | table_allowed) & ~rx_last;

    // body checks
    // Banks loaded through this 16-bit compare keep their hold multiplexers, because it is too deep
    // for a clock gate enable (table_data, seed_index, seed_entry, the thresholds).
    assign body_last_expected = (word_index == packet_last);

    // The link's marker ends a cut packet early even where it falls in the last place.
    assign body_end = body_last_expected & ~rx_marker;
    assign body_early = rx_last & ~body_end;
    assign body_missing_last = ~rx_last & body_last_expected;

    // The ratios are read from the staged first word at the second word, beside data_symbols.
    assign ratio_floor_bad = (threshold_word1[21:14] <= RATIO_FLOOR) | (threshold_word1[13:6] <= RATIO_FLOOR);

    // A seed index past the 256 entries of the main product's map is a bad field.
`ifdef MUSKIE_SLOTS_32
    assign seed_index_bad = 1'b0;
`else
    assign seed_index_bad = (packet_type == TYPE_SEED) & (seed_phase == 2'd0) & rx_data[8];
`endif

    assign body_field_bad = (((packet_type == TYPE_REFERENCE1) | (packet_type == TYPE_REFERENCE2))
                             & ((rx_data[9:5] == TAP_INVALID) | (rx_data[4:0] == TAP_INVALID)))
                          | ((packet_type == TYPE_THRESHOLDS) & (word_index == 16'd1)
                             & ((rx_data[3:0] == 4'd0) | (rx_data[3:0] > 4'd8) | ratio_floor_bad))
                          | ((packet_type == TYPE_CONTROL) & rx_data[0] & ~tables_valid)
                          | seed_index_bad;

    assign body_complete = rx_last & body_end & ~body_field_bad;

    assign reject_now = rx_take & (((state == STATE_HEADER) & ~header_good)
                                 | ((state == STATE_BODY) & (body_early | body_missing_last | body_field_bad)));

    // packet state
    reg check_done;
    reg check_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_HEADER;
        end else begin
            case (state)
                STATE_HEADER: begin
                    if (rx_take) begin
                        if (header_good) begin
                            state <= STATE_BODY;
                        end else if (!rx_last) begin
                            state <= STATE_SKIP;
                        end
                    end
                end
                STATE_BODY: begin
                    if (rx_take) begin
                        if (rx_last) begin
                            if (body_complete && packet_type == TYPE_PILOT) begin
                                state <= STATE_CHECK;
                            end else begin
                                state <= STATE_HEADER;
                            end
                        end else if (body_missing_last || body_field_bad) begin
                            state <= STATE_SKIP;
                        end
                    end
                end
                STATE_SKIP: begin
                    if (rx_take && rx_last) begin
                        state <= STATE_HEADER;
                    end
                end
                default: begin
                    if (check_done) begin
                        state <= STATE_HEADER;
                    end
                end
            endcase
        end
    end

    // header fields and word count
    wire header_load;
    wire index_load;
    wire header_clk;
    wire index_clk;

    assign header_load = rx_take & (state == STATE_HEADER);
    assign index_load = rx_take & ((state == STATE_HEADER) | (state == STATE_BODY));

    clock_gate u_header_gate (
        .clk(clk),
        .enable(header_load),
        .scan_en(scan_en),
        .gated_clk(header_clk)
    );

    clock_gate u_index_gate (
        .clk(clk),
        .enable(index_load),
        .scan_en(scan_en),
        .gated_clk(index_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_type <= 8'd0;
            packet_last <= 16'd0;
        end else begin
            packet_type <= header_type;
            packet_last <= header_length - 16'd1;
        end
    end

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 16'd0;
            seed_phase <= 2'd0;
        end else if (state == STATE_HEADER) begin
            word_index <= 16'd0;
            seed_phase <= 2'd0;
        end else begin
            word_index <= word_index + 16'd1;
            if (seed_phase == 2'd2) begin
                seed_phase <= 2'd0;
            end else begin
                seed_phase <= seed_phase + 2'd1;
            end
        end
    end

    // thresholds and control
    wire threshold_apply;
    wire control_apply;
    reg  status_request;

    assign threshold_apply = rx_take & (state == STATE_BODY) & (packet_type == TYPE_THRESHOLDS) & body_complete;
    assign control_apply = rx_take & (state == STATE_BODY) & (packet_type == TYPE_CONTROL) & body_complete;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            thr_coarse <= 8'd192;
            thr_timing <= 8'd20;
            thr_freq <= 8'd20;
            backoff <= 2'd2;
            plateau_min <= 4'd8;
            energy_floor <= 16'd90;
            max_age <= 8'd4;
            slot_shift <= 4'd10;
            data_symbols <= 4'd4;
            search_enable <= 1'b0;
            status_request <= 1'b0;
        end else begin
            status_request <= 1'b0;
            if (threshold_apply) begin
                thr_coarse <= threshold_word1[29:22];
                thr_timing <= threshold_word1[21:14];
                thr_freq <= threshold_word1[13:6];
                backoff <= threshold_word1[5:4];
                plateau_min <= threshold_word1[3:0];
                energy_floor <= rx_data[31:16];
                max_age <= rx_data[15:8];
                slot_shift <= rx_data[7:4];
                data_symbols <= rx_data[3:0];
            end
            if (control_apply) begin
                search_enable <= rx_data[0];
                status_request <= rx_data[1];
            end
        end
    end

    // first threshold word, staged
    wire threshold_word_load;
    wire threshold_word_clk;

    assign threshold_word_load = rx_take & (state == STATE_BODY) & (packet_type == TYPE_THRESHOLDS) & (word_index == 16'd0);

    clock_gate u_threshold_word_gate (
        .clk(clk),
        .enable(threshold_word_load),
        .scan_en(scan_en),
        .gated_clk(threshold_word_clk)
    );

    always @(posedge threshold_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_word1 <= 30'd0;
        end else begin
            threshold_word1 <= {rx_data[31:8], rx_data[5:0]};
        end
    end

    // table write stage
    reg        write_reference1;
    reg        write_reference2;
    reg        write_pilot;
    reg [31:0] table_data;
    wire       table_word;

    assign table_word = rx_take & (state == STATE_BODY) & ~body_early & ~body_missing_last & ~body_field_bad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_reference1 <= 1'b0;
            write_reference2 <= 1'b0;
            write_pilot <= 1'b0;
            table_data <= 32'd0;
        end else begin
            write_reference1 <= table_word & (packet_type == TYPE_REFERENCE1);
            write_reference2 <= table_word & (packet_type == TYPE_REFERENCE2);
            write_pilot <= table_word & (packet_type == TYPE_PILOT);
            if (table_word) begin
                table_data <= rx_data;
            end
        end
    end

    // Table packets always carry every word in order, so each table is a shift register
    // on its own gated clock and needs no address decode: after a whole packet, word i
    // sits at entry i.
    wire        reference1_clk;
    wire        reference2_clk;
    wire        pilot_clk;
    reg [639:0] reference1;
    reg [639:0] reference2;
    reg [127:0] pilot_table;

    clock_gate u_reference1_clock_gate (
        .clk(clk),
        .enable(write_reference1),
        .scan_en(scan_en),
        .gated_clk(reference1_clk)
    );

    clock_gate u_reference2_clock_gate (
        .clk(clk),
        .enable(write_reference2),
        .scan_en(scan_en),
        .gated_clk(reference2_clk)
    );

    clock_gate u_pilot_clock_gate (
        .clk(clk),
        .enable(write_pilot),
        .scan_en(scan_en),
        .gated_clk(pilot_clk)
    );

    always @(posedge reference1_clk or negedge rst_n) begin
        if (!rst_n) begin
            reference1 <= 640'd0;
        end else begin
            reference1 <= {table_data[9:0], reference1[639:10]};
        end
    end

    always @(posedge reference2_clk or negedge rst_n) begin
        if (!rst_n) begin
            reference2 <= 640'd0;
        end else begin
            reference2 <= {table_data[9:0], reference2[639:10]};
        end
    end

    always @(posedge pilot_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_table <= 128'd0;
        end else begin
            pilot_table <= {table_data, pilot_table[127:32]};
        end
    end

    assign pilot_mask = pilot_table[63:0];
    assign pilot_sign = pilot_table[127:64];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_tap <= 10'd0;
        end else if (ref_select) begin
            ref_tap <= reference2[ref_index*10 +: 10];
        end else begin
            ref_tap <= reference1[ref_index*10 +: 10];
        end
    end

    // pilot map check, one position per cycle after the packet
    reg  [5:0] check_position;
    reg  [5:0] last_pilot;
    reg  [1:0] pilot_count;
    reg        check_bad;
    wire       position_pilot;
    wire       position_used;
    wire [5:0] pilot_gap;
    wire       gap_good;

    assign position_pilot = pilot_table[{1'b0, check_position}];
    assign position_used = ((check_position >= 6'd7) & (check_position <= 6'd31))
                         | ((check_position >= 6'd33) & (check_position <= 6'd57));
    assign pilot_gap = check_position - last_pilot;
    assign gap_good = (pilot_gap == 6'd1) | (pilot_gap == 6'd2) | (pilot_gap == 6'd4)
                    | (pilot_gap == 6'd8) | (pilot_gap == 6'd16);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_position <= 6'd0;
            last_pilot <= 6'd0;
            pilot_count <= 2'd0;
            check_bad <= 1'b0;
            check_done <= 1'b0;
        end else if (state != STATE_CHECK) begin
            check_position <= 6'd0;
            last_pilot <= 6'd0;
            pilot_count <= 2'd0;
            check_bad <= 1'b0;
            check_done <= 1'b0;
        end else if (!check_done && !write_pilot) begin
            if (position_pilot) begin
                last_pilot <= check_position;
                if (pilot_count != 2'd2) begin
                    pilot_count <= pilot_count + 2'd1;
                end
                if (!position_used || (pilot_count != 2'd0 && !gap_good)) begin
                    check_bad <= 1'b1;
                end
            end
            check_position <= check_position + 6'd1;
            if (check_position == 6'd63) begin
                check_done <= 1'b1;
            end
        end
    end

    always @(*) begin
        check_good = ~check_bad & (pilot_count == 2'd2);
    end

    // valid bits
    wire accepted_header;

    assign accepted_header = rx_take & (state == STATE_HEADER) & header_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference1_valid <= 1'b0;
            reference2_valid <= 1'b0;
            pilot_valid <= 1'b0;
        end else begin
            if (accepted_header && header_type == TYPE_REFERENCE1) begin
                reference1_valid <= 1'b0;
            end else if (rx_take && state == STATE_BODY && packet_type == TYPE_REFERENCE1 && body_complete) begin
                reference1_valid <= 1'b1;
            end
            if (accepted_header && header_type == TYPE_REFERENCE2) begin
                reference2_valid <= 1'b0;
            end else if (rx_take && state == STATE_BODY && packet_type == TYPE_REFERENCE2 && body_complete) begin
                reference2_valid <= 1'b1;
            end
            if (accepted_header && header_type == TYPE_PILOT) begin
                pilot_valid <= 1'b0;
            end else if (state == STATE_CHECK && check_done) begin
                pilot_valid <= check_good;
            end
        end
    end

    // slot-map seeds
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_valid <= 1'b0;
            seed_index <= {INDEX_BITS{1'b0}};
            seed_entry <= 64'd0;
        end else begin
            if (seed_ready) begin
                seed_valid <= 1'b0;
            end
            if (rx_take && state == STATE_BODY && packet_type == TYPE_SEED && !body_early && !body_missing_last) begin
                case (seed_phase)
                    2'd0: seed_index <= rx_data[INDEX_BITS-1:0];
                    2'd1: seed_entry[63:32] <= rx_data;
                    default: begin
                        seed_entry[31:0] <= rx_data;
                        seed_valid <= 1'b1;
                    end
                endcase
            end
        end
    end

    // error counts
    wire check_failed;
    reg  rejected_seen;

    assign check_failed = (state == STATE_CHECK) & check_done & ~check_good;

    // A rejected packet is counted a cycle after its word, which keeps the header and body
    // checks out of the count. The status report still sees every packet rejected before the
    // control packet that asks for it, because it is loaded a cycle after that packet's end.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rejected_seen <= 1'b0;
            rejected_packets <= 16'd0;
        end else begin
            rejected_seen <= reject_now | check_failed;
            if (rejected_seen && rejected_packets != 16'hffff) begin
                rejected_packets <= rejected_packets + 16'd1;
            end
        end
    end

    wire dropped_reports_load;
    wire dropped_symbols_load;
    wire rejected_searches_load;
    wire evictions_load;
    wire dropped_reports_clk;
    wire dropped_symbols_clk;
    wire rejected_searches_clk;
    wire evictions_clk;

    assign dropped_reports_load = report_dropped & (dropped_reports != 16'hffff);
    assign dropped_symbols_load = symbol_dropped & (dropped_symbols != 16'hffff);
    assign rejected_searches_load = rej_valid & (rejected_searches != 16'hffff);
    assign evictions_load = entry_evicted & (evictions != 16'hffff);

    clock_gate u_dropped_reports_gate (
        .clk(clk),
        .enable(dropped_reports_load),
        .scan_en(scan_en),
        .gated_clk(dropped_reports_clk)
    );

    clock_gate u_dropped_symbols_gate (
        .clk(clk),
        .enable(dropped_symbols_load),
        .scan_en(scan_en),
        .gated_clk(dropped_symbols_clk)
    );

    clock_gate u_rejected_searches_gate (
        .clk(clk),
        .enable(rejected_searches_load),
        .scan_en(scan_en),
        .gated_clk(rejected_searches_clk)
    );

    clock_gate u_evictions_gate (
        .clk(clk),
        .enable(evictions_load),
        .scan_en(scan_en),
        .gated_clk(evictions_clk)
    );

    always @(posedge dropped_reports_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_reports <= 16'd0;
        end else begin
            dropped_reports <= dropped_reports + 16'd1;
        end
    end

    always @(posedge dropped_symbols_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_symbols <= 16'd0;
        end else begin
            dropped_symbols <= dropped_symbols + 16'd1;
        end
    end

    always @(posedge rejected_searches_clk or negedge rst_n) begin
        if (!rst_n) begin
            rejected_searches <= 16'd0;
        end else begin
            rejected_searches <= rejected_searches + 16'd1;
        end
    end

    always @(posedge evictions_clk or negedge rst_n) begin
        if (!rst_n) begin
            evictions <= 16'd0;
        end else begin
            evictions <= evictions + 16'd1;
        end
    end

    // revision and capability: each bit from a tie cell, so that a new value is a change of metal only
    localparam [7:0] REVISION = `MUSKIE_REVISION;
    wire [7:0] revision;
    wire       capability;

    genvar revision_index;
    generate
        for (revision_index = 0; revision_index < 8; revision_index = revision_index + 1) begin : g_revision
            revision_bit #(
                .VALUE(REVISION[revision_index])
            ) u_revision_bit (
                .bit_out(revision[revision_index])
            );
        end
    endgenerate

    revision_bit #(
        .VALUE(CAPABILITY)
    ) u_capability_bit (
        .bit_out(capability)
    );

    // status report
    assign cfg_rep_len = 3'd4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rep_valid <= 1'b0;
        end else if (status_request) begin
            cfg_rep_valid <= 1'b1;
        end else if (cfg_rep_ready) begin
            cfg_rep_valid <= 1'b0;
        end
    end

    wire report_clk;

    clock_gate u_report_gate (
        .clk(clk),
        .enable(status_request),
        .scan_en(scan_en),
        .gated_clk(report_clk)
    );

    always @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rep_words <= 128'd0;
        end else begin
            cfg_rep_words <= {32'h84000003,
                              search_enable, drained, reference1_valid, reference2_valid, pilot_valid, 2'd0, capability, revision,
                              rejected_packets,
                              dropped_reports, dropped_symbols,
                              rejected_searches, evictions};
        end
    end

endmodule
