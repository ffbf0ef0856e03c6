`timescale 1ns/1ps
// host_link with both clocks running: traffic both ways, core resets at random phase
// (some shorter than a core cycle), a core reset in mid rx packet and in mid report, host
// resets alone and both together. Everything is checked against the interface rules.
module control_link_tb;

    reg core_clk = 1'b0;
    reg host_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg host_rst_n = 1'b0;
    integer seed = 7;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 7;
        end
        #(1.3 + (seed % 7));
        forever #3.571 core_clk = ~core_clk;
    end

    always #10 host_clk = ~host_clk;

    wire        rst_n;
    wire [31:0] host_rx_tdata;
    reg         host_rx_tvalid = 1'b0;
    wire        host_rx_tlast;
    wire        host_rx_tready;
    wire [31:0] host_tx_tdata;
    wire        host_tx_tvalid;
    wire        host_tx_tlast;
    reg         host_tx_tready = 1'b0;
    wire        rx_valid;
    reg         rx_ready = 1'b0;
    wire [31:0] rx_data;
    wire        rx_last;
    wire        rx_marker;
    reg         tx_valid = 1'b0;
    wire        tx_ready;
    reg  [31:0] tx_data = 32'd0;
    reg         tx_last = 1'b0;
    wire [4:0]  tx_free;
    reg         sweep_done = 1'b0;

    // the top's core reset synchronizer
    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .test_mode(1'b0),
        .rst_out_n(rst_n)
    );

    host_link dut (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .core_rst_n(core_rst_n),
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .host_rx_tdata(host_rx_tdata),
        .host_rx_tvalid(host_rx_tvalid),
        .host_rx_tlast(host_rx_tlast),
        .host_rx_tready(host_rx_tready),
        .host_tx_tdata(host_tx_tdata),
        .host_tx_tvalid(host_tx_tvalid),
        .host_tx_tlast(host_tx_tlast),
        .host_tx_tready(host_tx_tready),
        .rx_valid(rx_valid),
        .rx_ready(rx_ready),
        .rx_data(rx_data),
        .rx_last(rx_last),
        .rx_marker(rx_marker),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_data(tx_data),
        .tx_last(tx_last),
        .tx_free(tx_free),
        .sweep_done(sweep_done)
    );

    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            $display("FAIL %0t: %0s", $time, message);
            errors = errors + 1;
        end
    endtask

    // sweep after every core reset, as the slot tracker does it
    reg [8:0] sweep_count = 9'd0;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_count <= 9'd0;
            sweep_done <= 1'b0;
        end else if (sweep_count != 9'd256) begin
            sweep_count <= sweep_count + 9'd1;
        end else begin
            sweep_done <= 1'b1;
        end
    end

    // host rx driver: packets of 1 to 6 words, id in every word
    reg  [23:0] rx_id = 24'd1;
    reg  [3:0]  rx_length = 4'd3;
    reg  [3:0]  rx_position = 4'd0;
    reg         rx_enable = 1'b1;
    reg  [23:0] rx_last_whole = 24'd0;
    reg         rx_host_in_packet = 1'b0;
    integer     rx_handshakes = 0;

    assign host_rx_tdata = (rx_position == 4'd0) ? {4'h5, rx_length, rx_id} : {4'h6, rx_position, rx_id};
    assign host_rx_tlast = (rx_position == rx_length - 4'd1);

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            host_rx_tvalid <= 1'b0;
            rx_position <= 4'd0;
            rx_host_in_packet <= 1'b0;
            rx_id <= rx_id + 24'd1;
        end else begin
            if (host_rx_tvalid && host_rx_tready) begin
                rx_handshakes = rx_handshakes + 1;
                if (host_rx_tlast) begin
                    rx_last_whole <= rx_id;
                    rx_id <= rx_id + 24'd1;
                    rx_length <= 4'd1 + ($random(seed) & 4'd3) + ($random(seed) & 4'd1);
                    rx_position <= 4'd0;
                    rx_host_in_packet <= 1'b0;
                end else begin
                    rx_position <= rx_position + 4'd1;
                    rx_host_in_packet <= 1'b1;
                end
            end
            if (!host_rx_tvalid || host_rx_tready) begin
                host_rx_tvalid <= (rx_enable | rx_host_in_packet | (rx_position != 4'd0)) & (($random(seed) & 3) != 0);
            end
        end
    end

    // DR-2: from the first host edge after core_rst_n falls until the end of the sweep has
    // reached host_clk, no rx handshake, and on host_tx only the word that was on offer and
    // then the abort word if that word left its report open; host_tx_tvalid is never withdrawn
    reg     rx_closed = 1'b0;
    reg     tx_closed = 1'b0;
    reg     tx_offer_due = 1'b0;
    reg     tx_abort_due = 1'b0;
    reg [32:0] tx_offer_word = 33'd0;
    integer sweep_seen_edges = 0;
    integer core_cuts = 0;
    integer core_resets = 0;

    reg [23:0] cut_id = 24'd0;

    always @(negedge core_rst_n) begin
        rx_closed = 1'b1;
        core_resets = core_resets + 1;
        if (rx_host_in_packet && cut_id != rx_id) begin
            core_cuts = core_cuts + 1;
            cut_id = rx_id;
        end
    end

    always @(posedge host_clk) begin
        if (rx_closed && host_rx_tvalid && host_rx_tready) begin
            fail("rx handshake between a core reset and the end of the sweep");
        end
        if (!host_rst_n && (host_rx_tready || host_tx_tvalid)) begin
            fail("host port active in host reset");
        end
        if (!host_rst_n) begin
            tx_offer_due = 1'b0;
            tx_abort_due = 1'b0;
        end else if (tx_closed && host_tx_tvalid && host_tx_tready) begin
            if (tx_offer_due) begin
                if ({host_tx_tlast, host_tx_tdata} != tx_offer_word) begin
                    fail("tx word taken after a core reset is not the one on offer");
                end
                tx_offer_due = 1'b0;
                tx_abort_due = ~host_tx_tlast;
            end else if (tx_abort_due) begin
                if (host_tx_tdata != 32'h8f000000) begin
                    fail("cut report not closed by the abort word");
                end
                tx_abort_due = ~host_tx_tlast;
            end else begin
                fail("tx handshake between a core reset and the end of the sweep");
            end
        end
        if (sweep_done && core_rst_n) begin
            sweep_seen_edges = sweep_seen_edges + 1;
        end else begin
            sweep_seen_edges = 0;
        end
        if (sweep_seen_edges >= 2) begin
            if (tx_closed && tx_abort_due && host_rst_n) begin
                fail("cut report got no abort word before the link reopened");
            end
            rx_closed = 1'b0;
            tx_closed = 1'b0;
            tx_abort_due = 1'b0;
        end
    end

    // core rx consumer: every packet whole, or a marker alone after a core reset cut, or
    // a prefix closed by the marker after a host reset
    reg  [23:0] core_id = 24'd0;
    reg  [3:0]  core_length = 4'd0;
    reg  [3:0]  core_position = 4'd0;
    reg  [23:0] core_last_id = 24'd0;
    reg  [23:0] core_last_whole = 24'd0;
    realtime    host_reset_time = -1.0e9;
    integer     packets_received = 0;
    integer     markers_alone = 0;
    integer     markers_closing = 0;
    reg         host_reset_recent = 1'b0;
    reg         rx_ready_after_valid = 1'b0;
    integer     rx_taken = 0;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_ready <= 1'b0;
            core_position <= 4'd0;
        end else begin
            if (rx_ready_after_valid) begin
                rx_ready <= rx_valid & ~rx_ready & (($random(seed) & 1) != 0);
            end else begin
                rx_ready <= ($random(seed) & 3) != 0;
            end
            if (rx_valid && rx_ready) begin
                rx_taken = rx_taken + 1;
                if (rx_marker && (rx_data != 32'd0 || !rx_last || core_position == 4'd0)) begin
                    fail("rx_marker on a word that closes no packet");
                end
                if (rx_data == 32'd0 && rx_last) begin
                    if (core_position == 4'd0) begin
                        markers_alone = markers_alone + 1;
                    end else if (!rx_marker) begin
                        fail("marker that closes a packet without rx_marker");
                    end else if ($realtime - host_reset_time < 2000.0) begin
                        markers_closing = markers_closing + 1;
                    end else begin
                        fail("packet closed by a marker without a host reset");
                    end
                    core_position <= 4'd0;
                end else if (core_position == 4'd0) begin
                    if (rx_data[31:28] != 4'h5) begin
                        fail("rx packet does not start with its header");
                    end
                    if (rx_data[23:0] <= core_last_id) begin
                        fail("rx packet repeated or out of order");
                    end
                    core_id <= rx_data[23:0];
                    core_last_id <= rx_data[23:0];
                    core_length <= rx_data[27:24];
                    if (rx_last != (rx_data[27:24] == 4'd1)) begin
                        fail("rx last misplaced");
                    end
                    if (rx_last) begin
                        packets_received = packets_received + 1;
                        core_last_whole <= rx_data[23:0];
                    end else begin
                        core_position <= 4'd1;
                    end
                end else begin
                    if (rx_data != {4'h6, core_position, core_id}) begin
                        fail("rx word out of place");
                    end
                    if (rx_last != (core_position == core_length - 4'd1)) begin
                        fail("rx last misplaced");
                    end
                    if (rx_last) begin
                        packets_received = packets_received + 1;
                        core_last_whole <= core_id;
                        core_position <= 4'd0;
                    end else begin
                        core_position <= core_position + 4'd1;
                    end
                end
            end
        end
    end

    // A consumer may hold rx_ready low until it sees rx_valid, so a word that the host has
    // handed over must reach rx_valid while rx_ready is low. The count of words in flight is
    // exact only between resets, so it is taken from a quiet link at the start of the phase.
    localparam RX_WAIT_LIMIT = 16;
    integer rx_in_flight_base = 0;
    integer rx_wait = 0;
    integer worst_rx_wait = 0;

    always @(posedge core_clk) begin
        if (rx_ready_after_valid && !rx_valid && rx_handshakes - rx_taken > rx_in_flight_base) begin
            rx_wait = rx_wait + 1;
        end else begin
            rx_wait = 0;
        end
        if (rx_wait > worst_rx_wait) begin
            worst_rx_wait = rx_wait;
        end
        if (rx_wait == RX_WAIT_LIMIT) begin
            fail("rx_valid waits for rx_ready");
        end
    end

    // core tx publisher: whole reports only when tx_free covers them. A header carries the
    // report's length in words in [26:24], its id in [23:3] and, as every report header does,
    // the words after it in its low bits.
    reg  [23:0] tx_id = 24'd1;
    reg  [23:0] tx_last_whole = 24'd0;
    reg  [2:0]  tx_length = 3'd0;
    reg  [2:0]  tx_position = 3'd0;
    reg         tx_busy = 1'b0;
    reg         tx_enable = 1'b1;
    integer     reports_published = 0;
    integer     reports_dropped = 0;
    reg  [2:0]  wanted;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            tx_busy <= 1'b0;
            tx_position <= 3'd0;
        end else if (!tx_busy) begin
            tx_valid <= 1'b0;
            wanted = 3'd1 + ($random(seed) & 3'd3);
            if (tx_enable && ($random(seed) & 7) == 0) begin
                if (tx_free >= {2'd0, wanted}) begin
                    tx_busy <= 1'b1;
                    tx_length <= wanted;
                    tx_position <= 3'd1;
                    tx_valid <= 1'b1;
                    tx_data <= {4'hA, 1'b0, wanted, tx_id[20:0], wanted - 3'd1};
                    tx_last <= (wanted == 3'd1);
                    reports_published = reports_published + 1;
                end else begin
                    reports_dropped = reports_dropped + 1;
                    tx_id <= tx_id + 24'd1;
                end
            end
        end else begin
            if (tx_position == tx_length) begin
                tx_busy <= 1'b0;
                tx_valid <= 1'b0;
                tx_id <= tx_id + 24'd1;
                tx_last_whole <= tx_id;
            end else begin
                tx_position <= tx_position + 3'd1;
                tx_data <= {4'hB, 1'b0, tx_position, tx_id};
                tx_last <= (tx_position == tx_length - 3'd1);
            end
        end
    end

    // host tx receiver
    reg  [23:0] host_id = 24'd0;
    reg  [23:0] host_last_id = 24'd0;
    reg  [2:0]  host_length = 3'd0;
    reg  [2:0]  host_position = 3'd0;
    reg         held_valid = 1'b0;
    reg  [32:0] held_word = 33'd0;
    integer     reports_received = 0;
    integer     aborts = 0;
    reg         core_reset_recent = 1'b0;

    always @(negedge core_rst_n) begin
        core_reset_recent = 1'b1;
        tx_closed = 1'b1;
        tx_offer_due = host_tx_tvalid;
        tx_offer_word = {host_tx_tlast, host_tx_tdata};
        if (!host_tx_tvalid) begin
            tx_abort_due = (host_position != 3'd0);
        end
    end

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            host_tx_tready <= 1'b0;
            host_position <= 3'd0;
            held_valid <= 1'b0;
        end else begin
            if (held_valid && (!host_tx_tvalid || {host_tx_tlast, host_tx_tdata} != held_word)) begin
                fail("host_tx word withdrawn or changed before it was taken");
            end
            held_valid <= host_tx_tvalid & ~host_tx_tready;
            held_word <= {host_tx_tlast, host_tx_tdata};
            host_tx_tready <= ($random(seed) % 5) < 3;
            if (host_tx_tvalid && host_tx_tready) begin
                // A cut report ends with the abort word and never has its header's length. Where
                // the abort falls in the report's last place, it goes without tlast and a second
                // one with tlast follows.
                if (host_tx_tdata == 32'h8f000000) begin
                    if (host_position == 3'd0 || !core_reset_recent) begin
                        fail("abort word out of place");
                    end else if (host_position == host_length) begin
                        if (!host_tx_tlast) begin
                            fail("second abort word without tlast");
                        end
                        aborts = aborts + 1;
                        host_position <= 3'd0;
                    end else if (host_position == host_length - 3'd1) begin
                        if (host_tx_tlast) begin
                            fail("cut report has its header's length");
                            aborts = aborts + 1;
                            host_position <= 3'd0;
                        end else begin
                            host_position <= host_length;
                        end
                    end else begin
                        if (!host_tx_tlast) begin
                            fail("abort word without tlast before the report's last place");
                        end
                        aborts = aborts + 1;
                        host_position <= 3'd0;
                    end
                end else if (host_position == host_length && host_position != 3'd0) begin
                    fail("cut report goes on after an abort word without tlast");
                    host_position <= 3'd0;
                end else if (host_position == 3'd0) begin
                    if (host_tx_tdata[31:28] != 4'hA || {3'd0, host_tx_tdata[23:3]} <= host_last_id) begin
                        fail("report header wrong, repeated or out of order");
                    end
                    host_id <= {3'd0, host_tx_tdata[23:3]};
                    host_last_id <= {3'd0, host_tx_tdata[23:3]};
                    host_length <= host_tx_tdata[26:24];
                    if (host_tx_tlast != (host_tx_tdata[26:24] == 3'd1)) begin
                        fail("report last misplaced");
                    end
                    if (host_tx_tlast) begin
                        reports_received = reports_received + 1;
                    end else begin
                        host_position <= 3'd1;
                    end
                end else begin
                    if (host_tx_tdata != {4'hB, 1'b0, host_position, host_id}) begin
                        fail("report word out of place");
                    end
                    if (host_tx_tlast != (host_position == host_length - 3'd1)) begin
                        fail("report last misplaced");
                    end
                    if (host_tx_tlast) begin
                        reports_received = reports_received + 1;
                        host_position <= 3'd0;
                    end else begin
                        host_position <= host_position + 3'd1;
                    end
                end
            end
        end
    end

    // resets
    task core_reset;
        input real width;
        begin
            core_rst_n = 1'b0;
            #(width);
            core_rst_n = 1'b1;
        end
    endtask

    task host_reset;
        input real width;
        begin
            host_reset_recent = 1'b1;
            host_reset_time = $realtime;
            host_rst_n = 1'b0;
            #(width);
            host_rst_n = 1'b1;
        end
    endtask

    // first access after a release
    integer edges;

    task measure_rx_reopen;
        output integer count;
        begin
            count = 0;
            while (!host_rx_tready && count < 2000) begin
                @(posedge host_clk);
                count = count + 1;
            end
        end
    endtask

    task settle;
        begin
            #20000;
            rx_enable = 1'b0;
            tx_enable = 1'b0;
            #20000;
            if (core_position != 4'd0 || host_position != 3'd0 || tx_busy) begin
                fail("traffic did not settle");
            end
            if (core_last_whole != rx_last_whole) begin
                $display("FAIL %0t: last rx packet %0d delivered %0d", $time, rx_last_whole, core_last_whole);
                errors = errors + 1;
            end
            if (host_last_id != tx_last_whole) begin
                $display("FAIL %0t: last report %0d received %0d", $time, tx_last_whole, host_last_id);
                errors = errors + 1;
            end
            rx_enable = 1'b1;
            tx_enable = 1'b1;
            core_reset_recent = 1'b0;
            host_reset_recent = 1'b0;
        end
    endtask

    integer trial;
    integer quiet_resets = 0;
    real    width;
    integer reopen;
    integer worst_reopen = 0;
    integer packets_before;
    integer last_place_cuts = 0;
    integer aborts_before;
    integer missed_offers = 0;
    reg     slot_was_free;

    initial begin
        #100;
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;

        // first rx access after both resets
        measure_rx_reopen(reopen);
        $display("rx ready %0d host edges after release of both resets", reopen);
        #30000;
        settle;
        $display("quiet traffic: %0d rx packets, %0d reports published, %0d received", packets_received, reports_published, reports_received);
        if (packets_received < 50 || reports_received < 50) begin
            fail("too little traffic");
        end

        // core resets alone at random phase, some shorter than one core cycle
        for (trial = 0; trial < 24; trial = trial + 1) begin
            #(1000.37 + ($random(seed) & 4095));
            case (trial % 4)
                0: width = 2.0 + ($random(seed) & 3);
                1: width = 7.142;
                2: width = 30.0 + ($random(seed) & 63);
                default: width = 500.0;
            endcase
            core_reset(width);
        end
        settle;

        if (markers_alone > core_cuts) begin
            fail("more markers than cut rx packets");
        end

        // core reset in mid rx packet, then in mid report
        core_cuts = 0;
        markers_alone = 0;
        for (trial = 0; trial < 6; trial = trial + 1) begin
            while (!(rx_host_in_packet && rx_length > 3)) @(posedge host_clk);
            #(($random(seed) & 15) + 0.37);
            core_reset(20.0);
            #8000;
            while (!(host_position != 3'd0)) @(posedge host_clk);
            #(($random(seed) & 15) + 0.11);
            core_reset(9.0);
            #8000;

            // a report just written and not yet offered, words still on their way to host_clk
            @(posedge core_clk);
            while (!(tx_valid && tx_position == 3'd1 && !host_tx_tvalid)) @(posedge core_clk);
            #(22.0 + ($random(seed) & 15) + 0.23);
            if (!host_tx_tvalid) begin
                quiet_resets = quiet_resets + 1;
            end
            core_reset(7.142);
            #8000;
        end
        if (quiet_resets == 0) begin
            fail("no core reset came with nothing on offer and a report on its way");
        end
        settle;
        if (aborts == 0) begin
            fail("no report was cut, the abort path was not exercised");
        end
        if (markers_alone != core_cuts) begin
            $display("FAIL %0t: %0d rx packets cut by core resets, %0d markers", $time, core_cuts, markers_alone);
            errors = errors + 1;
        end

        // core reset while the word before a report's last one is on offer, so that the abort
        // falls in the report's last place
        aborts_before = aborts;
        for (trial = 0; trial < 8; trial = trial + 1) begin
            @(posedge host_clk);
            #1;
            while (!(host_tx_tvalid && !host_tx_tlast && host_tx_tdata[31:28] != 4'h8
                     && (host_position == 3'd0 ? host_tx_tdata[26:24] == 3'd2 : host_position == host_length - 3'd2))) begin
                @(posedge host_clk);
                #1;
            end
            last_place_cuts = last_place_cuts + 1;
            core_reset(9.0);
            #8000;
        end

        // A core reset in the setup window of the edge that offers a report's last word. The
        // flop behind host_tx_tvalid is made to miss that offer, as it can when the enable
        // cleared by the reset falls just before the edge, and the rest of the link must
        // follow its decision: the report is cut and closed by the abort word.
        for (trial = 0; trial < 4; trial = trial + 1) begin
            slot_was_free = 1'b0;
            while (!(slot_was_free && host_tx_tvalid && host_tx_tlast && host_position != 3'd0
                     && host_tx_tdata[31:28] == 4'hB)) begin
                @(negedge host_clk);
                slot_was_free = !host_tx_tvalid || host_tx_tready;
                @(posedge host_clk);
                #0.1;
            end
            force dut.tx_valid_host = 1'b0;
            #0.01;
            missed_offers = missed_offers + 1;
            core_reset(9.0);
            release dut.tx_valid_host;
            #8000;
        end
        settle;
        $display("link: %0d core resets with a report's last word next, %0d with its offer missed, %0d aborts",
                 last_place_cuts, missed_offers, aborts - aborts_before);
        if (aborts - aborts_before != last_place_cuts + missed_offers) begin
            $display("FAIL %0t: %0d aborts for %0d cuts in the last place and %0d missed offers", $time,
                     aborts - aborts_before, last_place_cuts, missed_offers);
            errors = errors + 1;
        end

        // host resets alone in mid traffic
        for (trial = 0; trial < 12; trial = trial + 1) begin
            #(1000.37 + ($random(seed) & 4095));
            width = (trial % 3 == 0) ? 3.0 : 45.0 + ($random(seed) & 255);
            host_reset(width);
            measure_rx_reopen(reopen);
            if (reopen > worst_reopen) begin
                worst_reopen = reopen;
            end
        end
        $display("host reset alone: rx ready at most %0d host edges after host_rst_n rose", worst_reopen);
        if (worst_reopen > 10) begin
            fail("rx not ready within 8 host cycles of the synchronized host reset release");
        end
        settle;

        // both together
        for (trial = 0; trial < 6; trial = trial + 1) begin
            #(1000.37 + ($random(seed) & 4095));
            fork
                core_reset(12.0 + ($random(seed) & 31));
                host_reset(7.0 + ($random(seed) & 63));
            join
        end
        settle;

        // consumer that raises rx_ready only while rx_valid is high
        rx_in_flight_base = rx_handshakes - rx_taken;
        packets_before = packets_received;
        rx_ready_after_valid = 1'b1;
        #20000;
        settle;
        rx_ready_after_valid = 1'b0;
        $display("rx_ready after rx_valid: %0d rx packets, rx_valid at most %0d core cycles after a word was due",
                 packets_received - packets_before, worst_rx_wait);
        if (packets_received - packets_before < 50) begin
            fail("too little traffic with rx_ready after rx_valid");
        end

        $display("link: %0d core resets (%0d cut an rx packet, %0d with a report on its way), %0d aborts, %0d lone markers, %0d markers after host resets",
                 core_resets, core_cuts, quiet_resets, aborts, markers_alone, markers_closing);
        $display("link: %0d rx packets, %0d rx handshakes, %0d reports received, %0d dropped at the source",
                 packets_received, rx_handshakes, reports_received, reports_dropped);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL watchdog");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
