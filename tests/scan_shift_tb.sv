// Scan shift through all six chains of a layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = 6;
    localparam integer PATTERN_BITS = 48;
    localparam integer PERIOD = 40;

    // one tester clock on both clock ports, shift mode held throughout
    reg        clock = 1'b0;
    reg  [5:0] scan_in = 6'd0;
    wire [5:0] scan_out;

`ifdef MUSKIE_SLOTS_32
    muskie_sync_512 dut (
`else
    muskie_sync dut (
`endif
        .core_clk(clock),
        .core_rst_n(1'b1),
        .host_clk(clock),
        .host_rst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .chan_data(24'd0),
        .chan_tag(4'd0),
        .chan_valid(1'b0),
        .chan_ready(),
        .dm_data(),
        .dm_valid(),
        .dm_ready(1'b0),
        .host_rx_tdata(32'd0),
        .host_rx_tvalid(1'b0),
        .host_rx_tlast(1'b0),
        .host_rx_tready(),
        .host_tx_tdata(),
        .host_tx_tvalid(),
        .host_tx_tlast(),
        .host_tx_tready(1'b0)
    );

    always #(PERIOD / 2) clock = ~clock;

    // Pattern of a chain, in shift order: a zero background, a one that walks to a position of
    // its own for each chain, a code of the chain, then a run of ones. A swapped pair of chains
    // shows as a wrong code, a wrong length as a displaced one, a cut link as x.
    function automatic [15:0] chain_code(input integer chain);
        chain_code = 16'hc5a0 ^ (16'h1111 * chain[3:0]);
    endfunction

    function automatic pattern_bit(input integer chain, input integer index);
        if (index < 8)
            pattern_bit = 1'b0;
        else if (index < 16)
            pattern_bit = (index - 8 == chain);
        else if (index < 32)
            pattern_bit = chain_code(chain) >> (31 - index);
        else if (index < 40)
            pattern_bit = 1'b1;
        else
            pattern_bit = 1'b0;
    endfunction

    integer length [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_one [0:CHAINS-1];
    integer chain;
    integer shift;
    integer shifts;
    integer flops;
    integer failures;
    reg     expected;
    string  name;
    string  seen;

    task automatic check_outputs(input integer edge_number);
        integer index;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            index = edge_number - length[chain] + 1;
            if (scan_out[chain] === 1'b1 && first_one[chain] < 0)
                first_one[chain] = edge_number;
            if (index >= 0 && index < PATTERN_BITS) begin
                expected = pattern_bit(chain, index);
                checked[chain] = checked[chain] + 1;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain] = mismatches[chain] + 1;
                    if (mismatches[chain] <= 4)
                        $display("scan_shift: chain %0d: shift %0d, pattern bit %0d: scan_out %b, expected %b",
                                 chain, edge_number + 1, index, scan_out[chain], expected);
                end
            end
        end
    endtask

    initial begin
        shifts = 0;
        flops = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
                $display("scan_shift: FAIL, no length for chain %0d (+length%0d=N)", chain, chain);
                $error("scan_shift: chain lengths missing");
                $finish;
            end
            checked[chain] = 0;
            mismatches[chain] = 0;
            first_one[chain] = -1;
            flops = flops + length[chain];
            if (length[chain] + PATTERN_BITS > shifts)
                shifts = length[chain] + PATTERN_BITS;
        end

        // Drive scan_in at the falling edge and read scan_out there too, half a period after the
        // rising edge. After rising edge number shift, scan_out shows pattern bit shift - length + 1.
        for (shift = 0; shift <= shifts; shift = shift + 1) begin
            @(negedge clock);
            if (shift > 0)
                check_outputs(shift - 1);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern_bit(chain, shift);
        end

        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (first_one[chain] < 0)
                seen = "never";
            else
                seen = $sformatf("after %0d shifts", first_one[chain] + 1);
            $display("scan_shift: chain %0d: %0d flops, %0d bits checked, %0d mismatches, walking one out %s (expected after %0d)",
                     chain, length[chain], checked[chain], mismatches[chain], seen, length[chain] + 8 + chain);
            if (mismatches[chain] != 0 || checked[chain] != PATTERN_BITS)
                failures = failures + 1;
        end
        if (failures == 0) begin
            $display("scan_shift: PASS, %0d chains, %0d flops, %0d shifts", CHAINS, flops, shifts);
        end else begin
            $display("scan_shift: FAIL, %0d of %0d chains wrong", failures, CHAINS);
            $error("scan_shift: chains wrong");
        end
        $finish;
    end

endmodule
