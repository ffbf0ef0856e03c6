// Host link: AXI4-Stream on host_clk both ways, with an asynchronous FIFO each way.
// Packet framing lives on host_clk and is reset by host_rst_n alone, so that a core
// reset can cut an rx packet (the rest is replaced by one rejectable marker word) or a
// tx report (closed by an abort word). Each side learns of the other side's reset
// through a synchronizer, clears its own FIFO pointers synchronously and reopens only
// after the other side has shown it is closed and open again.
module host_link (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [31:0] host_rx_tdata,
    input  wire        host_rx_tvalid,
    input  wire        host_rx_tlast,
    output wire        host_rx_tready,
    output wire [31:0] host_tx_tdata,
    output wire        host_tx_tvalid,
    output wire        host_tx_tlast,
    input  wire        host_tx_tready,
    output wire        rx_valid,
    input  wire        rx_ready,
    output wire [31:0] rx_data,
    output wire        rx_last,
    output wire        rx_marker,
    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [31:0] tx_data,
    input  wire        tx_last,
    output wire [4:0]  tx_free,
    input  wire        sweep_done
);

    localparam [32:0] RX_MARKER = {1'b1, 32'h00000000};
    localparam [31:0] TX_ABORT = 32'h8f000000;
    localparam [2:0] REOPEN_CYCLES = 3'd4;

    // host-domain resets
    wire host_reset_n;
    wire core_down_host_n;
    wire host_ready_reset_n;

    reset_sync u_host_reset_sync (
        .clk(host_clk),
        .rst_in_n(host_rst_n),
        .test_mode(test_mode),
        .rst_out_n(host_reset_n)
    );

    // Asserted at once by core_rst_n, so host_rx_tready is already low at the first
    // host edge after a core reset of any length.
    reset_sync u_core_reset_sync (
        .clk(host_clk),
        .rst_in_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_down_host_n)
    );

    assign host_ready_reset_n = host_reset_n & core_down_host_n;

    // core-domain view of the host reset
    // The catcher output clears the tx FIFO storage and is also resampled as data, so
    // that storage survives a core reset while the core side sees the host reset cleanly.
    /* verilator lint_off SYNCASYNCNET */
    wire host_down_core_n;
    /* verilator lint_on SYNCASYNCNET */
    wire host_up;

    reset_sync u_host_reset_catch (
        .clk(core_clk),
        .rst_in_n(host_rst_n),
        .test_mode(test_mode),
        .rst_out_n(host_down_core_n)
    );

    sync_cell u_host_up_sync (
        .clk(core_clk),
        .rst_n(rst_n),
        .data_in(host_down_core_n),
        .data_out(host_up)
    );

    // core open flag and its view on host_clk
    reg        core_open;
    reg  [2:0] reopen_count;
    wire       core_open_host;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_open <= 1'b0;
            reopen_count <= 3'd0;
        end else if (!host_up || !sweep_done) begin
            core_open <= 1'b0;
            reopen_count <= 3'd0;
        end else if (reopen_count != REOPEN_CYCLES) begin
            reopen_count <= reopen_count + 3'd1;
        end else begin
            core_open <= 1'b1;
        end
    end

    sync_cell u_core_open_sync (
        .clk(host_clk),
        .rst_n(host_reset_n),
        .data_in(core_open),
        .data_out(core_open_host)
    );

    // host side link state
    reg  closed_seen;
    wire link_up;

    always @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            closed_seen <= 1'b0;
        end else if (!core_open_host) begin
            closed_seen <= 1'b1;
        end
    end

    assign link_up = core_open_host & closed_seen;

    // A core reset stops offers from the tx FIFO at once, because link_up only follows it two
    // or three host edges later and the FIFO may still show words of the old epoch until then.
    // The flag rises again once core_open has been seen low, so before link_up can return.
    reg tx_offer_enable;

    always @(posedge host_clk or negedge host_ready_reset_n) begin
        if (!host_ready_reset_n) begin
            tx_offer_enable <= 1'b0;
        end else if (!core_open_host) begin
            tx_offer_enable <= 1'b1;
        end
    end

    // rx FIFO
    wire        rx_write_full;
    wire [3:0]  rx_write_free;
    reg         rx_write_enable;
    reg  [32:0] rx_write_word;
    wire [32:0] rx_read_word;
    wire        rx_read_empty;
    wire        rx_read_enable;
    wire        core_clear;

    assign core_clear = ~host_up;

    // The rx storage is loaded straight from host_rx_tdata, so it stays on the ungated clock.
    async_fifo #(
        .WIDTH(33),
        .ADDR_BITS(3),
        .GATED_STORAGE(0)
    ) u_rx_fifo (
        .write_clk(host_clk),
        .scan_en(scan_en),
        .write_rst_n(host_reset_n),
        .write_clear(~link_up),
        .write_enable(rx_write_enable),
        .write_data(rx_write_word),
        .write_full(rx_write_full),
        .write_free(rx_write_free),
        .memory_rst_n(core_down_host_n),
        .read_clk(core_clk),
        .read_rst_n(rst_n),
        .read_clear(core_clear),
        .read_enable(rx_read_enable),
        .read_data(rx_read_word),
        .read_empty(rx_read_empty)
    );

    // rx framing on host_clk
    reg  rx_ready_host;
    reg  rx_in_packet;
    reg  rx_discard;
    wire rx_accept;
    wire rx_room;

    assign rx_accept = host_rx_tvalid & rx_ready_host;
    assign host_rx_tready = rx_ready_host;

    always @(*) begin
        rx_write_enable = rx_accept & link_up & (~rx_discard | host_rx_tlast);
        if (rx_discard) begin
            rx_write_word = RX_MARKER;
        end else begin
            rx_write_word = {host_rx_tlast, host_rx_tdata};
        end
    end

    // Room is counted from the registered free count, less this cycle's write.
    assign rx_room = (rx_write_free > {3'd0, rx_write_enable}) & ~rx_write_full;

    always @(posedge host_clk or negedge host_ready_reset_n) begin
        if (!host_ready_reset_n) begin
            rx_ready_host <= 1'b0;
        end else begin
            rx_ready_host <= link_up & rx_room;
        end
    end

    always @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            rx_in_packet <= 1'b0;
            rx_discard <= 1'b0;
        end else begin
            if (rx_accept) begin
                rx_in_packet <= ~host_rx_tlast;
            end
            if (rx_accept && host_rx_tlast) begin
                rx_discard <= 1'b0;
            end else if (!link_up && rx_in_packet) begin
                rx_discard <= 1'b1;
            end
        end
    end

    // rx output register on core_clk
    reg         rx_valid_core;
    reg  [32:0] rx_word_core;
    reg         rx_packet_open;
    reg         rx_marker_core;
    wire        rx_slot_free;
    wire        rx_load_fifo;
    wire        rx_load_marker;
    reg         rx_marker_owed;
    wire        rx_marker_due;

    // A host reset cuts the packet of the word last loaded when that word is not its last. The
    // marker stays owed until it is loaded, however long the word on offer waits for rx_ready,
    // so it still comes when the host side is up again by then; words of the new host epoch
    // wait in the FIFO meanwhile.
    assign rx_slot_free = ~rx_valid_core | rx_ready;
    assign rx_marker_due = (~host_up | rx_marker_owed) & rx_packet_open;
    assign rx_load_fifo = rx_slot_free & host_up & core_open & ~rx_marker_due & ~rx_read_empty;
    assign rx_load_marker = rx_slot_free & rx_marker_due;
    assign rx_read_enable = rx_load_fifo;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_marker_owed <= 1'b0;
        end else begin
            rx_marker_owed <= rx_marker_due & ~rx_slot_free;
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid_core <= 1'b0;
        end else if (rx_load_fifo || rx_load_marker) begin
            rx_valid_core <= 1'b1;
        end else if (rx_ready) begin
            rx_valid_core <= 1'b0;
        end
    end

    wire rx_word_clk;

    clock_gate u_rx_word_gate (
        .clk(core_clk),
        .enable(rx_load_fifo | rx_load_marker),
        .scan_en(scan_en),
        .gated_clk(rx_word_clk)
    );

    // The marker sent here ends a packet that the decoder has open, and it may fall in the
    // packet's last place, so it is flagged. The host side's marker always meets a decoder
    // that was reset with the core and waits for a header.
    always @(posedge rx_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_word_core <= 33'd0;
            rx_packet_open <= 1'b0;
            rx_marker_core <= 1'b0;
        end else if (rx_load_fifo) begin
            rx_word_core <= rx_read_word;
            rx_packet_open <= ~rx_read_word[32];
            rx_marker_core <= 1'b0;
        end else begin
            rx_word_core <= RX_MARKER;
            rx_packet_open <= 1'b0;
            rx_marker_core <= 1'b1;
        end
    end

    assign rx_valid = rx_valid_core;
    assign rx_data = rx_word_core[31:0];
    assign rx_last = rx_word_core[32];
    assign rx_marker = rx_marker_core;

    // tx FIFO
    wire        tx_write_full;
    wire [3:0]  tx_write_free;
    wire [32:0] tx_read_word;
    wire        tx_read_empty;
    wire        tx_read_enable;
    wire        tx_open;

    assign tx_open = host_up & core_open;
    assign tx_ready = tx_open & ~tx_write_full;
    assign tx_free = tx_open ? {1'b0, tx_write_free} : 5'd0;

    async_fifo #(
        .WIDTH(33),
        .ADDR_BITS(3),
        .GATED_STORAGE(1)
    ) u_tx_fifo (
        .write_clk(core_clk),
        .scan_en(scan_en),
        .write_rst_n(rst_n),
        .write_clear(core_clear),
        .write_enable(tx_valid & tx_open),
        .write_data({tx_last, tx_data}),
        .write_full(tx_write_full),
        .write_free(tx_write_free),
        .memory_rst_n(host_down_core_n),
        .read_clk(host_clk),
        .read_rst_n(host_reset_n),
        .read_clear(~link_up),
        .read_enable(tx_read_enable),
        .read_data(tx_read_word),
        .read_empty(tx_read_empty)
    );

    // tx output register on host_clk
    reg         tx_valid_host;
    reg  [32:0] tx_word_host;
    reg         tx_report_open;
    reg  [2:0]  tx_words_due;
    wire        tx_slot_free;
    wire        tx_taken;
    wire        tx_open_after;
    wire [2:0]  tx_due_after;
    wire        tx_load_fifo;
    wire        tx_offer_fifo;
    wire        tx_load_abort;
    reg         tx_abort_owed;
    wire        tx_abort_due;

    assign tx_slot_free = ~tx_valid_host | host_tx_tready;
    assign tx_taken = tx_valid_host & host_tx_tready;
    assign tx_load_fifo = tx_slot_free & link_up & ~tx_abort_due & ~tx_read_empty;
    assign tx_offer_fifo = tx_load_fifo & tx_offer_enable;
    assign tx_read_enable = tx_load_fifo;

    // Report state after the word taken in this cycle. A header gives the words still due in
    // its length field (at most 4 in any report).
    assign tx_open_after = tx_taken ? ~tx_word_host[32] : tx_report_open;
    assign tx_due_after = !tx_taken ? tx_words_due : tx_report_open ? tx_words_due - 3'd1 : tx_word_host[2:0];

    // The abort word closes a cut report. In the report's last place it goes without tlast and
    // a second one with tlast follows, so that a cut report never has its header's length.
    // A report is cut when the link goes down while it is open or one of its words is on offer.
    // The abort word stays owed until the host takes a word with tlast, however long the host
    // holds host_tx_tready low, so it still comes when the link is up again by then; the next
    // report waits in the FIFO meanwhile. The debt ends at once where no report is open and no
    // word is on offer.
    assign tx_abort_due = (~link_up | tx_abort_owed) & tx_open_after;
    assign tx_load_abort = tx_slot_free & tx_abort_due;

    always @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            tx_abort_owed <= 1'b0;
        end else begin
            tx_abort_owed <= (~link_up | tx_abort_owed) & (tx_open_after | (tx_valid_host & ~host_tx_tready));
        end
    end

    // tx_offer_enable can fall in the setup window of an edge, so tx_valid_host alone samples
    // it. The data register and the read pointer move without it, and the report state
    // follows the words the host takes, so every other flop follows that one decision. A word
    // read but not offered belongs to the old epoch and is dropped with the rest of it.
    always @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            tx_word_host <= 33'd0;
        end else if (tx_load_abort) begin
            tx_word_host <= {tx_due_after != 3'd1, TX_ABORT};
        end else if (tx_load_fifo) begin
            tx_word_host <= tx_read_word;
        end
    end

    always @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            tx_valid_host <= 1'b0;
        end else if (tx_load_abort || tx_offer_fifo) begin
            tx_valid_host <= 1'b1;
        end else if (host_tx_tready) begin
            tx_valid_host <= 1'b0;
        end
    end

    always @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            tx_report_open <= 1'b0;
            tx_words_due <= 3'd0;
        end else if (tx_taken) begin
            tx_report_open <= tx_open_after;
            tx_words_due <= tx_due_after;
        end
    end

    assign host_tx_tvalid = tx_valid_host;
    assign host_tx_tdata = tx_word_host[31:0];
    assign host_tx_tlast = tx_word_host[32];

endmodule
