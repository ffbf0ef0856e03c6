// Known outputs after reset, from an unknown start of every register and RAM
`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_PERIOD = 7.142;
    localparam real HOST_PERIOD = 20.0;
    localparam integer RUN_CYCLES = 4000;
    localparam integer SETTLE_EDGES = 4;

    reg         core_clk = 1'b0;
    reg         host_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         host_rst_n = 1'b0;
    reg  [23:0] chan_data = 24'd0;
    reg  [3:0]  chan_tag = 4'd0;
    reg         chan_valid = 1'b0;
    wire        chan_ready;
    wire [47:0] dm_data;
    wire        dm_valid;
    reg  [31:0] host_rx_tdata = 32'd0;
    reg         host_rx_tvalid = 1'b0;
    reg         host_rx_tlast = 1'b0;
    wire        host_rx_tready;
    wire [31:0] host_tx_tdata;
    wire        host_tx_tvalid;
    wire        host_tx_tlast;
    wire [5:0]  scan_out;

`ifdef MUSKIE_SLOTS_32
    muskie_sync_512 dut (
`else
    muskie_sync dut (
`endif
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .host_clk(host_clk),
        .host_rst_n(host_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(6'd0),
        .scan_out(scan_out),
        .chan_data(chan_data),
        .chan_tag(chan_tag),
        .chan_valid(chan_valid),
        .chan_ready(chan_ready),
        .dm_data(dm_data),
        .dm_valid(dm_valid),
        .dm_ready(1'b1),
        .host_rx_tdata(host_rx_tdata),
        .host_rx_tvalid(host_rx_tvalid),
        .host_rx_tlast(host_rx_tlast),
        .host_rx_tready(host_rx_tready),
        .host_tx_tdata(host_tx_tdata),
        .host_tx_tvalid(host_tx_tvalid),
        .host_tx_tlast(host_tx_tlast),
        .host_tx_tready(1'b1)
    );

    initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end

    // Checking starts once both resets have been low for a few edges of both clocks, and goes on
    // through every later reset, since each output is reset to a known value.
    reg     checking = 1'b0;
    integer core_edges = 0;
    integer host_edges = 0;
    integer core_checks = 0;
    integer host_checks = 0;
    integer unknowns = 0;
    integer samples = 0;
    integer tx_words = 0;
    integer rx_words = 0;
    integer cycle;
    string  view;

    always @(posedge core_clk) if (!core_rst_n && !host_rst_n) core_edges <= core_edges + 1;
    always @(posedge host_clk) if (!core_rst_n && !host_rst_n) host_edges <= host_edges + 1;

    always @(posedge core_clk)
        if (core_edges >= SETTLE_EDGES && host_edges >= SETTLE_EDGES)
            checking <= 1'b1;

    task automatic unknown(input string text);
        unknowns = unknowns + 1;
        if (unknowns <= 20)
            $display("four_state: %0t ns: %s", $realtime, text);
    endtask

    // outputs read half a period after the edge of their own clock
    always @(negedge core_clk) if (checking) begin
        core_checks = core_checks + 1;
        if ($isunknown(chan_ready))
            unknown($sformatf("chan_ready is %b", chan_ready));
        if ($isunknown(dm_valid))
            unknown($sformatf("dm_valid is %b", dm_valid));
        else if (dm_valid && $isunknown(dm_data))
            unknown($sformatf("dm_data is %h while dm_valid is high", dm_data));
        if ($isunknown(scan_out))
            unknown($sformatf("scan_out is %b", scan_out));
    end

    always @(negedge host_clk) if (checking) begin
        host_checks = host_checks + 1;
        if ($isunknown(host_rx_tready))
            unknown($sformatf("host_rx_tready is %b", host_rx_tready));
        if ($isunknown(host_tx_tvalid))
            unknown($sformatf("host_tx_tvalid is %b", host_tx_tvalid));
        if ($isunknown(host_tx_tlast))
            unknown($sformatf("host_tx_tlast is %b", host_tx_tlast));
        if (host_tx_tvalid === 1'b1) begin
            tx_words = tx_words + 1;
            if ($isunknown(host_tx_tdata))
                unknown($sformatf("host_tx_tdata is %h while host_tx_tvalid is high", host_tx_tdata));
        end
        if (host_rx_tvalid && host_rx_tready === 1'b1)
            rx_words = rx_words + 1;
    end

    // Samples of every stream, one every 12 core cycles while the core is out of reset. Inputs
    // change at the falling edge, so chan_ready read there is what the next rising edge sees.
    reg will_take = 1'b0;

    always @(negedge core_clk) begin
        if (will_take) begin
            samples = samples + 1;
            chan_tag = chan_tag + 4'd1;
            chan_valid = 1'b0;
        end
        if (!core_rst_n) begin
            chan_valid = 1'b0;
        end else if (!chan_valid && cycle % 12 == 0) begin
            chan_valid = 1'b1;
            chan_data = $urandom;
        end
        will_take = chan_valid && chan_ready === 1'b1;
    end

    // one word on host_rx, held until taken
    task automatic send_word(input [31:0] data, input last);
        @(negedge host_clk);
        host_rx_tdata = data;
        host_rx_tlast = last;
        host_rx_tvalid = 1'b1;
        @(posedge host_clk);
        while (host_rx_tready !== 1'b1)
            @(posedge host_clk);
        @(negedge host_clk);
        host_rx_tvalid = 1'b0;
        host_rx_tlast = 1'b0;
    endtask

    // A control packet with the status request bit and searching left off, answered by a status
    // report on host_tx.
    task automatic request_status;
        send_word({8'h02, 8'h00, 16'd1}, 1'b0);
        send_word(32'h0000_0002, 1'b1);
    endtask

    task automatic core_cycles(input integer count);
        repeat (count) begin
            @(posedge core_clk);
            cycle = cycle + 1;
        end
    endtask

    initial begin
        cycle = 0;
        if (!$value$plusargs("view=%s", view))
            view = "dut";

        // both resets from time 0, released apart
        core_cycles(20);
        @(negedge core_clk) core_rst_n = 1'b1;
        core_cycles(7);
        @(negedge host_clk) host_rst_n = 1'b1;

        // the slot map sweep and host_rx reopening take a few hundred cycles
        core_cycles(600);
        request_status();
        core_cycles(1000);

        // core reset alone, then host reset alone, each followed by another status request
        @(negedge core_clk) core_rst_n = 1'b0;
        core_cycles(10);
        @(negedge core_clk) core_rst_n = 1'b1;
        core_cycles(600);
        request_status();
        core_cycles(400);
        @(negedge host_clk) host_rst_n = 1'b0;
        repeat (5) @(posedge host_clk);
        @(negedge host_clk) host_rst_n = 1'b1;
        core_cycles(200);
        request_status();
        core_cycles(RUN_CYCLES - cycle > 0 ? RUN_CYCLES - cycle : 1);

        $display("four_state: %s, %0d core cycles, %0d samples taken, %0d host_rx words, %0d host_tx words, %0d core and %0d host checks",
                 view, cycle, samples, rx_words, tx_words, core_checks, host_checks);
        if (unknowns != 0) begin
            $display("four_state: FAIL, %s: %0d unknown outputs after reset", view, unknowns);
            $error("four_state: unknown outputs");
        end else if (samples == 0 || rx_words == 0 || tx_words == 0) begin
            $display("four_state: FAIL, %s: no traffic on a stream, so the run shows nothing", view);
            $error("four_state: no traffic");
        end else begin
            $display("four_state: PASS, %s: 0 unknown outputs in %0d core and %0d host checks",
                     view, core_checks, host_checks);
        end
        $finish;
    end

endmodule
