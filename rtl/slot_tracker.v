// Slot tracker: keeps the slot map (one RAM entry per stream and slot) and publishes the host
// reports. After a core reset the map is swept invalid; then acquisitions, frame ageing and seeds
// are carried out one at a time in the order they arrived. An ageing pass reads one entry while it
// writes back the one before, two cycles an entry, and never waits for its evicted reports. The
// report arbiter takes whole reports from the tracker, the search and the decoder, oldest first.
// An acquired report may wait up to 64 cycles for room in the tx FIFO; any other report is written
// whole or dropped at once.
module slot_tracker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         acq_valid,
    input  wire [3:0]   acq_stream,
    input  wire [23:0]  acq_timing,
    input  wire [15:0]  acq_frac,
    input  wire [2:0]   acq_int,
    input  wire [15:0]  acq_score,
    input  wire         rej_valid,
    input  wire [3:0]   rej_stream,
    input  wire         rej_stage,
    input  wire [23:0]  rej_start,
    input  wire [23:0]  stream0_count,
    input  wire [3:0]   slot_shift,
    input  wire [7:0]   max_age,
    input  wire         seed_valid,
    output reg          seed_ready,
`ifdef MUSKIE_SLOTS_32
    input  wire [8:0]   seed_index,
`else
    input  wire [7:0]   seed_index,
`endif
    input  wire [63:0]  seed_entry,
    input  wire         cfg_rep_valid,
    output wire         cfg_rep_ready,
    input  wire [2:0]   cfg_rep_len,
    input  wire [127:0] cfg_rep_words,
    output reg          tx_valid,
    input  wire         tx_ready,
    output reg  [31:0]  tx_data,
    output reg          tx_last,
    input  wire [4:0]   tx_free,
    output reg          sweep_done,
    output reg          report_dropped,
    output reg          entry_evicted
);

    // slots a frame, slot-map index {stream, slot}, and the longest report (the acquired one)
`ifdef MUSKIE_SLOTS_32
    localparam [4:0] SLOT_BITS = 5'd5;
    localparam [2:0] REPORT_WORDS = 3'd5;
`else
    localparam [4:0] SLOT_BITS = 5'd4;
    localparam [2:0] REPORT_WORDS = 3'd4;
`endif
    localparam INDEX_BITS = SLOT_BITS + 4;
    localparam ENTRIES = 1 << INDEX_BITS;
    localparam REPORT_BITS = 32 * REPORT_WORDS;

    localparam [1:0] KIND_ACQUISITION = 2'd0;
    localparam [1:0] KIND_AGEING = 2'd1;
    localparam [1:0] KIND_SEED = 2'd2;

    localparam [3:0] STATE_SWEEP = 4'd0;
    localparam [3:0] STATE_IDLE = 4'd1;
    localparam [3:0] STATE_ACQ_READ = 4'd2;
    localparam [3:0] STATE_ACQ_WAIT1 = 4'd3;
    localparam [3:0] STATE_ACQ_WAIT2 = 4'd4;
    localparam [3:0] STATE_ACQ_PREDICT = 4'd5;
    localparam [3:0] STATE_ACQ_WRITE = 4'd6;
    localparam [3:0] STATE_REPORT = 4'd7;
    localparam [3:0] STATE_SEED = 4'd8;
    localparam [3:0] STATE_AGE_READ = 4'd9;
    localparam [3:0] STATE_AGE_WRITE = 4'd10;

    // RAM, every input from a register
    reg                   ram_enable;
    reg                   ram_write;
    reg  [INDEX_BITS-1:0] ram_address;
    reg  [63:0]           ram_write_data;
    wire [63:0]           ram_read_port;
    reg  [63:0]           ram_read_data;

    slot_ram u_ram (
        .clk(clk),
        .enable(ram_enable),
        .write(ram_write),
        .addr(ram_address),
        .wr_data(ram_write_data),
        .rd_data(ram_read_port)
    );

    // Nothing may sit between the RAM output and this register: the 512x64 macro's clock to
    // output takes most of the cycle at the slow corner. The RAM output changes only at the edge
    // that ends a read (A_REN is low on writes), so the capture opens only in the cycle after it.
    wire ram_read_clk;
    wire ram_read_load;

    clock_gate u_ram_read_gate (
        .clk(clk),
        .enable(ram_read_load),
        .scan_en(scan_en),
        .gated_clk(ram_read_clk)
    );

    always @(posedge ram_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_read_data <= 64'd0;
        end else begin
            ram_read_data <= ram_read_port;
        end
    end

    // frame end of stream 0
    // The count steps by one for each written sample, so a change of its bit 0 marks a write.
    // Testing the low bits rather than watching one bit of the count for a change keeps a
    // change of slot_shift from ending a frame.
    wire [4:0]  frame_bit_index;
    wire [23:0] frame_mask;
    wire        frame_end;
    reg         count_bit_previous;
    reg         ageing_waiting;

    assign frame_bit_index = {1'b0, slot_shift} + SLOT_BITS;
    assign frame_mask = ~(24'hffffff << frame_bit_index);
    assign frame_end = (stream0_count[0] != count_bit_previous) && ((stream0_count & frame_mask) == 24'd0);

    // acquisition queue
    reg  [62:0] acq_queue [0:3];
    reg  [2:0]  acq_write_pointer;
    reg  [2:0]  acq_read_pointer;
    wire        acq_queue_full;
    wire        acq_push;
    wire [62:0] acq_head;
    reg         acq_pop;

    assign acq_queue_full = (acq_write_pointer[1:0] == acq_read_pointer[1:0]) & (acq_write_pointer[2] != acq_read_pointer[2]);
    assign acq_push = acq_valid & ~acq_queue_full;
    assign acq_head = acq_queue[acq_read_pointer[1:0]];

    integer slot_number;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acq_write_pointer <= 3'd0;
            acq_read_pointer <= 3'd0;
        end else begin
            if (acq_push) begin
                acq_write_pointer <= acq_write_pointer + 3'd1;
            end
            if (acq_pop) begin
                acq_read_pointer <= acq_read_pointer + 3'd1;
            end
        end
    end

    // one clock gate per queue entry
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : acq_entry
            wire entry_clk;
            wire entry_load;

            assign entry_load = acq_push & (acq_write_pointer[1:0] == entry);

            clock_gate u_acq_gate (
                .clk(clk),
                .enable(entry_load),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    acq_queue[entry] <= 63'd0;
                end else begin
                    acq_queue[entry] <= {acq_stream, acq_timing, acq_frac, acq_int, acq_score};
                end
            end
        end
    endgenerate

    // order of arrival: acquisition, ageing, seed when they meet in one cycle
    reg  [1:0] order_queue [0:7];
    reg  [3:0] order_write_pointer;
    reg  [3:0] order_read_pointer;
    reg        seed_queued;
    wire       order_empty;
    wire [1:0] order_head;
    wire       ageing_push;
    wire       seed_push;
    reg        order_pop;

    assign order_empty = (order_write_pointer == order_read_pointer);
    assign order_head = order_queue[order_read_pointer[2:0]];
    assign ageing_push = ageing_waiting & ~acq_push;
    assign seed_push = seed_valid & ~seed_queued & ~acq_push & ~ageing_push;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot_number = 0; slot_number < 8; slot_number = slot_number + 1) begin
                order_queue[slot_number] <= 2'd0;
            end
            order_write_pointer <= 4'd0;
            order_read_pointer <= 4'd0;
            count_bit_previous <= 1'b0;
            ageing_waiting <= 1'b0;
            seed_queued <= 1'b0;
        end else begin
            count_bit_previous <= stream0_count[0];
            if (frame_end) begin
                ageing_waiting <= 1'b1;
            end else if (ageing_push) begin
                ageing_waiting <= 1'b0;
            end
            if (acq_push) begin
                order_queue[order_write_pointer[2:0]] <= KIND_ACQUISITION;
                order_write_pointer <= order_write_pointer + 4'd1;
            end else if (ageing_push) begin
                order_queue[order_write_pointer[2:0]] <= KIND_AGEING;
                order_write_pointer <= order_write_pointer + 4'd1;
            end else if (seed_push) begin
                order_queue[order_write_pointer[2:0]] <= KIND_SEED;
                order_write_pointer <= order_write_pointer + 4'd1;
            end
            if (order_pop) begin
                order_read_pointer <= order_read_pointer + 4'd1;
            end
            if (seed_push) begin
                seed_queued <= 1'b1;
            end else if (seed_ready) begin
                seed_queued <= 1'b0;
            end
        end
    end

    // slot-map operations
    reg  [3:0]             state;
    reg  [INDEX_BITS-1:0]  sweep_address;
    reg  [INDEX_BITS:0]    age_index;
    reg                    age_read_pending;
    reg                    age_write_pending;
    reg  [3:0]             op_stream;
    reg  [23:0]            op_timing;
    reg  [15:0]            op_frac;
    reg  [2:0]             op_int;
    reg  [15:0]            op_score;
    reg  [SLOT_BITS-1:0]   op_slot;
    reg  [23:0]            predicted_timing;
    reg                    track_report_valid;
    reg                    track_report_acquired;
    reg  [2:0]             track_report_len;
    reg  [REPORT_BITS-1:0] track_report_words;
    wire                   track_report_taken;
    wire [SLOT_BITS-1:0]   head_slot;
    wire [23:0]            head_timing;
    wire [INDEX_BITS-1:0]  age_write_index;
    wire                   old_valid;
    wire [23:0]            old_timing;
    wire [7:0]             old_age;
    wire [3:0]             old_count;
    wire [23:0]            drift_full;
    reg  [15:0]            drift;
    wire [7:0]             aged;
    wire                   evict;
    wire [3:0]             new_count;
    wire                   age_read;
    wire                   age_write;
    wire                   age_entry_valid;
    wire                   age_evict;

    assign head_timing = acq_head[58:35];
    assign head_slot = head_timing[{1'b0, slot_shift} +: SLOT_BITS];

    // The pass reads entry i in its (2i)th cycle and writes it back in the (2i+3)th, by which
    // time age_index has counted two steps past it.
    assign age_write_index = age_index[INDEX_BITS-1:0] - {{(INDEX_BITS - 2){1'b0}}, 2'd2};

    assign old_valid = ram_read_data[63];
    assign old_timing = ram_read_data[54:31];
    assign old_age = ram_read_data[11:4];
    assign old_count = ram_read_data[3:0];
    assign new_count = (old_count == 4'd15) ? 4'd15 : old_count + 4'd1;
    assign aged = (old_age == 8'd255) ? 8'd255 : old_age + 8'd1;
    // aged > max_age, taken from the age before the increment so that the report gate's enable
    // does not wait for the adder
    assign evict = (old_age >= max_age) & (max_age != 8'hff);
    // age_write stands for the case default below: AGE_WRITE and the unused codes 11 to 15
    assign age_read = (state == STATE_AGE_READ);
    assign age_write = (state > STATE_AGE_READ);
    assign age_entry_valid = age_write & age_write_pending & old_valid;
    assign age_evict = age_entry_valid & evict;

    // drift saturated to 16 bits
    assign drift_full = op_timing - predicted_timing;

    always @(*) begin
        if (!drift_full[23] && drift_full[22:15] != 8'd0) begin
            drift = 16'h7fff;
        end else if (drift_full[23] && drift_full[22:15] != 8'hff) begin
            drift = 16'h8000;
        end else begin
            drift = drift_full[15:0];
        end
    end

    // entry bits 62:55 and the reports, which differ between the products
    wire [7:0]             op_tag;
    wire [REPORT_BITS-1:0] acquired_refresh_words;
    wire [REPORT_BITS-1:0] acquired_insert_words;
    wire [REPORT_BITS-1:0] evicted_words;

`ifdef MUSKIE_SLOTS_32
    assign op_tag = {3'd0, op_slot};
    assign acquired_refresh_words = {32'h81000004,
                                     op_stream, op_slot[3:0], op_timing,
                                     op_frac, op_int, 1'b0, new_count, old_age,
                                     drift, op_score,
                                     27'd0, op_slot};
    assign acquired_insert_words = {32'h81000004,
                                    op_stream, op_slot[3:0], op_timing,
                                    op_frac, op_int, 1'b1, 4'd0, 8'd0,
                                    16'd0, op_score,
                                    27'd0, op_slot};
    assign evicted_words = {32'h83000002,
                            age_write_index[8:5], ram_read_data[58:31],
                            15'd0, ram_read_data[59:55], old_count, aged,
                            64'd0};
`else
    assign op_tag = {op_stream, op_slot};
    assign acquired_refresh_words = {32'h81000003,
                                     op_stream, op_slot, op_timing,
                                     op_frac, op_int, 1'b0, new_count, old_age,
                                     drift, op_score};
    assign acquired_insert_words = {32'h81000003,
                                    op_stream, op_slot, op_timing,
                                    op_frac, op_int, 1'b1, 4'd0, 8'd0,
                                    16'd0, op_score};
    assign evicted_words = {32'h83000002,
                            ram_read_data[62:31],
                            20'd0, old_count, aged,
                            32'd0};
`endif

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_SWEEP;
            sweep_done <= 1'b0;
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            age_read_pending <= 1'b0;
            age_write_pending <= 1'b0;
            track_report_valid <= 1'b0;
            track_report_acquired <= 1'b0;
            track_report_len <= 3'd0;
            seed_ready <= 1'b0;
            entry_evicted <= 1'b0;
            acq_pop <= 1'b0;
            order_pop <= 1'b0;
        end else begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            seed_ready <= 1'b0;
            entry_evicted <= 1'b0;
            acq_pop <= 1'b0;
            order_pop <= 1'b0;
            if (track_report_taken) begin
                track_report_valid <= 1'b0;
            end
            case (state)
                STATE_SWEEP: begin
                    ram_enable <= 1'b1;
                    ram_write <= 1'b1;
                    if (sweep_address == ENTRIES - 1) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_IDLE: begin
                    sweep_done <= 1'b1;
                    age_read_pending <= 1'b0;
                    age_write_pending <= 1'b0;
                    // An acquisition needs the report register, which the last evicted report
                    // of a pass may still hold.
                    if (!order_empty && !order_pop && !track_report_valid) begin
                        order_pop <= 1'b1;
                        case (order_head)
                            KIND_ACQUISITION: begin
                                acq_pop <= 1'b1;
                                state <= STATE_ACQ_READ;
                            end
                            KIND_AGEING: begin
                                state <= STATE_AGE_READ;
                            end
                            default: begin
                                state <= STATE_SEED;
                            end
                        endcase
                    end
                end
                STATE_ACQ_READ: begin
                    ram_enable <= 1'b1;
                    state <= STATE_ACQ_WAIT1;
                end
                STATE_ACQ_WAIT1: begin
                    state <= STATE_ACQ_WAIT2;
                end
                STATE_ACQ_WAIT2: begin
                    state <= STATE_ACQ_PREDICT;
                end
                STATE_ACQ_PREDICT: begin
                    state <= STATE_ACQ_WRITE;
                end
                STATE_ACQ_WRITE: begin
                    ram_enable <= 1'b1;
                    ram_write <= 1'b1;
                    track_report_valid <= 1'b1;
                    track_report_acquired <= 1'b1;
                    track_report_len <= REPORT_WORDS;
                    state <= STATE_REPORT;
                end
                STATE_REPORT: begin
                    if (track_report_taken) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_SEED: begin
                    ram_enable <= 1'b1;
                    ram_write <= 1'b1;
                    seed_ready <= 1'b1;
                    state <= STATE_IDLE;
                end

                // ageing pass: reads and captures in this state, write-backs in the next
                STATE_AGE_READ: begin
                    if (!age_index[INDEX_BITS]) begin
                        ram_enable <= 1'b1;
                    end
                    age_read_pending <= ~age_index[INDEX_BITS];
                    age_write_pending <= age_read_pending;
                    state <= STATE_AGE_WRITE;
                end
                default: begin
                    if (age_entry_valid) begin
                        ram_enable <= 1'b1;
                        ram_write <= 1'b1;
                    end
                    // An eviction that finds the report register still full is dropped
                    // (drop_flags), so the pass never waits.
                    if (age_evict) begin
                        entry_evicted <= 1'b1;
                        if (!track_report_valid) begin
                            track_report_valid <= 1'b1;
                            track_report_acquired <= 1'b0;
                            track_report_len <= 3'd3;
                        end
                    end
                    if (age_read_pending) begin
                        state <= STATE_AGE_READ;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // load conditions of the gated banks
    wire idle_take;
    wire sweep_load;
    wire age_index_load;
    wire op_load;
    wire predict_load;
    wire ram_address_load;
    wire ram_write_data_load;
    wire track_report_load;

    assign idle_take = (state == STATE_IDLE) & ~order_empty & ~order_pop & ~track_report_valid;
    assign sweep_load = (state == STATE_SWEEP);
    assign age_index_load = (idle_take & (order_head == KIND_AGEING)) | age_read;
    assign op_load = idle_take & (order_head == KIND_ACQUISITION);
    assign predict_load = (state == STATE_ACQ_PREDICT);
    assign ram_address_load = (state == STATE_SWEEP) | (state == STATE_ACQ_READ) | (state == STATE_ACQ_WRITE)
                            | (state == STATE_SEED) | (age_read & ~age_index[INDEX_BITS])
                            | age_entry_valid;
    assign ram_write_data_load = (state == STATE_SWEEP) | (state == STATE_ACQ_WRITE) | (state == STATE_SEED)
                               | age_entry_valid;
    assign track_report_load = (state == STATE_ACQ_WRITE)
                             | (age_evict & ~track_report_valid);
    assign ram_read_load = (state == STATE_ACQ_WAIT2) | (age_read & age_read_pending);

    // clock gates
    wire sweep_clk;
    wire age_index_clk;
    wire op_clk;
    wire predict_clk;
    wire ram_address_clk;
    wire ram_write_data_clk;
    wire track_report_clk;

    clock_gate u_sweep_gate (
        .clk(clk),
        .enable(sweep_load),
        .scan_en(scan_en),
        .gated_clk(sweep_clk)
    );

    clock_gate u_age_index_gate (
        .clk(clk),
        .enable(age_index_load),
        .scan_en(scan_en),
        .gated_clk(age_index_clk)
    );

    clock_gate u_op_gate (
        .clk(clk),
        .enable(op_load),
        .scan_en(scan_en),
        .gated_clk(op_clk)
    );

    clock_gate u_predict_gate (
        .clk(clk),
        .enable(predict_load),
        .scan_en(scan_en),
        .gated_clk(predict_clk)
    );

    clock_gate u_ram_address_gate (
        .clk(clk),
        .enable(ram_address_load),
        .scan_en(scan_en),
        .gated_clk(ram_address_clk)
    );

    clock_gate u_ram_write_data_gate (
        .clk(clk),
        .enable(ram_write_data_load),
        .scan_en(scan_en),
        .gated_clk(ram_write_data_clk)
    );

    clock_gate u_track_report_gate (
        .clk(clk),
        .enable(track_report_load),
        .scan_en(scan_en),
        .gated_clk(track_report_clk)
    );

    // sweep and ageing counters
    always @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address <= {INDEX_BITS{1'b0}};
        end else begin
            sweep_address <= sweep_address + 1'b1;
        end
    end

    // The top bit of age_index marks every read issued. The count goes on through the pass's last
    // read cycle, so that age_write_index stays two behind it.
    always @(posedge age_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            age_index <= {(INDEX_BITS + 1){1'b0}};
        end else if (age_read) begin
            age_index <= age_index + 1'b1;
        end else begin
            age_index <= {(INDEX_BITS + 1){1'b0}};
        end
    end

    // operation taken from the acquisition queue
    always @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_stream <= 4'd0;
            op_timing <= 24'd0;
            op_frac <= 16'd0;
            op_int <= 3'd0;
            op_score <= 16'd0;
            op_slot <= {SLOT_BITS{1'b0}};
        end else begin
            op_stream <= acq_head[62:59];
            op_timing <= head_timing;
            op_frac <= acq_head[34:19];
            op_int <= acq_head[18:16];
            op_score <= acq_head[15:0];
            op_slot <= head_slot;
        end
    end

    always @(posedge predict_clk or negedge rst_n) begin
        if (!rst_n) begin
            predicted_timing <= 24'd0;
        end else begin
            predicted_timing <= old_timing + (24'd1 << frame_bit_index);
        end
    end

    // RAM address and write data
    always @(posedge ram_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_address <= {INDEX_BITS{1'b0}};
        end else if (state == STATE_SWEEP) begin
            ram_address <= sweep_address;
        end else if (state == STATE_SEED) begin
            ram_address <= seed_index;
        end else if (state == STATE_ACQ_READ || state == STATE_ACQ_WRITE) begin
            ram_address <= {op_stream, op_slot};
        end else if (age_read) begin
            ram_address <= age_index[INDEX_BITS-1:0];
        end else begin
            ram_address <= age_write_index;
        end
    end

    always @(posedge ram_write_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_write_data <= 64'd0;
        end else if (state == STATE_SWEEP) begin
            ram_write_data <= 64'd0;
        end else if (state == STATE_SEED) begin
            ram_write_data <= seed_entry;
        end else if (state == STATE_ACQ_WRITE) begin
            if (old_valid) begin
                ram_write_data <= {1'b1, op_tag, op_timing, op_frac, op_int, 8'd0, new_count};
            end else begin
                ram_write_data <= {1'b1, op_tag, op_timing, op_frac, op_int, 8'd0, 4'd0};
            end
        end else begin
            ram_write_data <= {~evict, ram_read_data[62:12], aged, old_count};
        end
    end

    // tracker report: acquired or evicted
    always @(posedge track_report_clk or negedge rst_n) begin
        if (!rst_n) begin
            track_report_words <= {REPORT_BITS{1'b0}};
        end else if (state == STATE_ACQ_WRITE) begin
            if (old_valid) begin
                track_report_words <= acquired_refresh_words;
            end else begin
                track_report_words <= acquired_insert_words;
            end
        end else begin
            track_report_words <= evicted_words;
        end
    end

    // report arbiter: tracker, search, decoder; oldest first, ties in that order
    reg                      reject_valid;
    reg  [31:0]              reject_word;
    reg  [3:0]               wait_track;
    reg  [3:0]               wait_reject;
    reg  [3:0]               wait_config;
    reg  [6:0]               hold_count;
    reg                      sending;
    reg  [2:0]               send_count;
    reg  [REPORT_BITS-33:0]  send_rest;
    reg                      send_lost;
    reg                      choose_track;
    reg                      choose_reject;
    reg                      choose_config;
    reg  [2:0]               chosen_len;
    reg  [REPORT_BITS-1:0]   chosen_words;
    wire [REPORT_BITS-1:0]   reject_words;
    wire [REPORT_BITS-1:0]   config_words;
    wire                     any_pending;
    wire                     deciding;
    wire                     chosen_fits;
    wire                     chosen_waits;
    wire                     lost_now;

    // A status report is seen one cycle late, like a rejected search that is registered
    // first, so that two arriving together keep their priority.
    reg  config_seen;
    wire config_pending;

`ifdef MUSKIE_SLOTS_32
    assign reject_words = {32'h82000001, reject_word, 96'd0};
    assign config_words = {cfg_rep_words, 32'd0};
`else
    assign reject_words = {32'h82000001, reject_word, 64'd0};
    assign config_words = cfg_rep_words;
`endif

    assign config_pending = cfg_rep_valid & config_seen;
    assign any_pending = track_report_valid | reject_valid | config_pending;
    assign deciding = ~sending & any_pending;
    assign chosen_fits = (tx_free >= {2'd0, chosen_len});
    assign lost_now = sending & ~tx_ready;

    // An acquired report that does not fit keeps the arbiter until it fits, for 64 cycles at most
    // (hold_count bit 6), and is dropped then. Nothing else is chosen meanwhile: a report that
    // arrives later has waited less, and the tracker wins a tie.
    assign chosen_waits = choose_track & track_report_acquired & ~hold_count[6];
    assign track_report_taken = deciding & choose_track & (chosen_fits | ~chosen_waits);
    assign cfg_rep_ready = deciding & choose_config;

    // Drops are registered here and counted out one pulse a cycle, because up to four can
    // happen in one cycle: an acquisition on a full queue, a rejected search on a full
    // register, a report decided without room or cut by a closed link, and an eviction on a
    // full report register.
    reg  [3:0] drop_flags;
    reg  [2:0] drop_backlog;
    wire [3:0] drop_total;

    assign drop_total = {1'b0, drop_backlog} + drop_flags[0] + drop_flags[1] + drop_flags[2] + drop_flags[3];

    always @(*) begin
        choose_track = 1'b0;
        choose_reject = 1'b0;
        choose_config = 1'b0;
        if (track_report_valid
            && (!reject_valid || wait_track >= wait_reject)
            && (!config_pending || wait_track >= wait_config)) begin
            choose_track = 1'b1;
        end else if (reject_valid && (!config_pending || wait_reject >= wait_config)) begin
            choose_reject = 1'b1;
        end else if (config_pending) begin
            choose_config = 1'b1;
        end
        if (choose_track) begin
            chosen_len = track_report_len;
            chosen_words = track_report_words;
        end else if (choose_reject) begin
            chosen_len = 3'd2;
            chosen_words = reject_words;
        end else begin
            chosen_len = cfg_rep_len;
            chosen_words = config_words;
        end
    end

    // rejected search word and the words being sent
    wire reject_load;
    wire send_load;
    wire reject_clk;
    wire send_clk;

    assign reject_load = rej_valid & (~reject_valid | (deciding & choose_reject));
    assign send_load = (deciding & chosen_fits) | (~deciding & sending & (send_count != 3'd1));

    clock_gate u_reject_gate (
        .clk(clk),
        .enable(reject_load),
        .scan_en(scan_en),
        .gated_clk(reject_clk)
    );

    clock_gate u_send_gate (
        .clk(clk),
        .enable(send_load),
        .scan_en(scan_en),
        .gated_clk(send_clk)
    );

    always @(posedge reject_clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_word <= 32'd0;
        end else begin
            reject_word <= {rej_stream, rej_stage, 3'd0, rej_start};
        end
    end

    always @(posedge send_clk or negedge rst_n) begin
        if (!rst_n) begin
            send_rest <= {(REPORT_BITS - 32){1'b0}};
            tx_data <= 32'd0;
        end else if (deciding) begin
            send_rest <= chosen_words[REPORT_BITS-33:0];
            tx_data <= chosen_words[REPORT_BITS-1 -: 32];
        end else begin
            send_rest <= {send_rest[REPORT_BITS-65:0], 32'd0};
            tx_data <= send_rest[REPORT_BITS-33 -: 32];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_valid <= 1'b0;
            wait_track <= 4'd0;
            wait_reject <= 4'd0;
            wait_config <= 4'd0;
            hold_count <= 7'd0;
            sending <= 1'b0;
            send_count <= 3'd0;
            send_lost <= 1'b0;
            tx_valid <= 1'b0;
            tx_last <= 1'b0;
            drop_flags <= 4'd0;
            drop_backlog <= 3'd0;
            report_dropped <= 1'b0;
            config_seen <= 1'b0;
        end else begin
            // dropped reports
            drop_flags <= {age_evict & track_report_valid,
                           (deciding & ~chosen_fits & ~chosen_waits)
                           | (sending & (send_count == 3'd1) & (send_lost | lost_now)),
                           rej_valid & reject_valid & ~(deciding & choose_reject),
                           acq_valid & acq_queue_full};
            report_dropped <= (drop_total != 4'd0);
            if (drop_total != 4'd0) begin
                drop_backlog <= drop_total[2:0] - 3'd1;
            end

            // waiting times
            if (!track_report_valid || track_report_taken) begin
                wait_track <= 4'd0;
            end else if (wait_track != 4'd15) begin
                wait_track <= wait_track + 4'd1;
            end
            if (!reject_valid || (deciding && choose_reject)) begin
                wait_reject <= 4'd0;
            end else if (wait_reject != 4'd15) begin
                wait_reject <= wait_reject + 4'd1;
            end
            config_seen <= cfg_rep_valid & ~cfg_rep_ready;
            if (!config_pending || (deciding && choose_config)) begin
                wait_config <= 4'd0;
            end else if (wait_config != 4'd15) begin
                wait_config <= wait_config + 4'd1;
            end
            if (deciding && !chosen_fits && chosen_waits) begin
                hold_count <= hold_count + 7'd1;
            end else begin
                hold_count <= 7'd0;
            end

            // rejected searches
            if (reject_load) begin
                reject_valid <= 1'b1;
            end else if (deciding && choose_reject) begin
                reject_valid <= 1'b0;
            end

            // publish whole, or drop, or wait for room
            if (deciding) begin
                if (chosen_fits) begin
                    sending <= 1'b1;
                    send_count <= chosen_len;
                    send_lost <= 1'b0;
                    tx_valid <= 1'b1;
                    tx_last <= (chosen_len == 3'd1);
                end
            end else if (sending) begin
                if (send_count == 3'd1) begin
                    sending <= 1'b0;
                    tx_valid <= 1'b0;
                    tx_last <= 1'b0;
                end else begin
                    send_count <= send_count - 3'd1;
                    tx_last <= (send_count == 3'd2);
                    if (lost_now) begin
                        send_lost <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
