// Clock gates of the search unit and the reset state of its multiples, on the cases of the
// search unit testbench
`timescale 1ns/1ps
module gates_search_tb;

    parameter LANES = 4;
    parameter IDLE = 300;

    localparam UNITS = (LANES + 7) / 8;
    localparam FIXED = 25;
    localparam GATES = FIXED + 3 * UNITS + LANES;
    localparam ENTRY = 93;
    localparam [1:0] EMPTY = 2'd0;
    localparam [1:0] WB_STATE = 2'd0;
    localparam [1:0] WB_PASS = 2'd1;

    // The unit testbench runs every case and idles IDLE cycles after each one with searching on.
    search_tb #(
        .LANES(LANES),
        .IDLE(IDLE)
    ) bench ();

    wire clk = bench.clk;

    // enables of the new gates
    wire [GATES-1:0] enable;
    string           name [0:GATES-1];

    genvar position;
    genvar unit;
    genvar lane;
    generate
        for (position = 0; position < 16; position = position + 1) begin : g_ring
            assign enable[position] = bench.dut.g_ring[position].u_ring_gate.enable;
            initial name[position] = $sformatf("g_ring[%0d].u_ring_gate", position);
        end
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : g_unit
            assign enable[FIXED + 3 * unit] = bench.dut.u_peak_search.g_unit[unit].u_part_gate.enable;
            assign enable[FIXED + 3 * unit + 1] = bench.dut.u_peak_search.g_unit[unit].u_final_gate.enable;
            assign enable[FIXED + 3 * unit + 2] = bench.dut.u_peak_search.g_unit[unit].u_abs_gate.enable;
            initial begin
                name[FIXED + 3 * unit] = $sformatf("u_peak_search.g_unit[%0d].u_part_gate", unit);
                name[FIXED + 3 * unit + 1] = $sformatf("u_peak_search.g_unit[%0d].u_final_gate", unit);
                name[FIXED + 3 * unit + 2] = $sformatf("u_peak_search.g_unit[%0d].u_abs_gate", unit);
            end
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_score
            assign enable[FIXED + 3 * UNITS + lane] =
                bench.dut.u_peak_search.g_unit[lane / 8].g_score[lane % 8].u_score_gate.enable;
            initial name[FIXED + 3 * UNITS + lane] =
                $sformatf("u_peak_search.g_unit[%0d].g_score[%0d].u_score_gate", lane / 8, lane % 8);
        end
    endgenerate

    assign enable[16] = bench.dut.u_intake_gate.enable;
    assign enable[17] = bench.dut.u_angle_gate.enable;
    assign enable[18] = bench.dut.u_work_gate.enable;
    assign enable[19] = bench.dut.u_wb_state_gate.enable;
    assign enable[20] = bench.dut.u_position_gate.enable;
    assign enable[21] = bench.dut.u_broadcast_gate.enable;
    assign enable[22] = bench.dut.u_shift_add.u_multiple_gate.enable;
    assign enable[23] = bench.dut.u_peak_search.u_prior_gate.enable;
    assign enable[24] = bench.dut.u_peak_search.u_product_gate.enable;

    initial begin
        name[16] = "u_intake_gate";
        name[17] = "u_angle_gate";
        name[18] = "u_work_gate";
        name[19] = "u_wb_state_gate";
        name[20] = "u_position_gate";
        name[21] = "u_broadcast_gate";
        name[22] = "u_shift_add.u_multiple_gate";
        name[23] = "u_peak_search.u_prior_gate";
        name[24] = "u_peak_search.u_product_gate";
    end

    // Idle and busy cycles. search_busy is registered, so it tells whether the unit held work in
    // the cycle before; the enables and det_valid of that cycle are kept to be judged with it.
    // Everything is sampled at the falling edge, when the enables have settled.
    reg [GATES-1:0] enable_before = {GATES{1'b0}};
    reg             det_before = 1'b0;
    reg             reset_before = 1'b1;
    integer         opened [0:GATES-1];
    integer         idle_cycles = 0;
    integer         busy_cycles = 0;
    integer         idle_run = 0;
    integer         longest_idle = 0;
    integer         errors = 0;
    integer         gate;

    initial
        for (gate = 0; gate < GATES; gate = gate + 1)
            opened[gate] = 0;

    always @(negedge clk) begin
        if (!bench.rst_n || reset_before) begin
            idle_run = 0;
        end else if (!bench.search_busy && !det_before) begin
            idle_cycles = idle_cycles + 1;
            idle_run = idle_run + 1;
            if (idle_run > longest_idle)
                longest_idle = idle_run;
            for (gate = 0; gate < GATES; gate = gate + 1) begin
                if (enable_before[gate]) begin
                    if (errors < 20)
                        $display("gates_search: FAIL at %0t, %0s open while the unit is idle", $time, name[gate]);
                    errors = errors + 1;
                end
            end
        end else begin
            busy_cycles = busy_cycles + 1;
            idle_run = 0;
            for (gate = 0; gate < GATES; gate = gate + 1)
                if (enable_before[gate])
                    opened[gate] = opened[gate] + 1;
        end
        enable_before = enable;
        det_before = bench.det_valid;
        reset_before = !bench.rst_n;
    end

    // Shadow of the ungated ring: every payload turns every cycle, and the tail takes the head's
    // payload with the fields that a write-back or the intake writes. Its payloads must equal the
    // gated ring's in every full entry.
    reg [90:0] shadow [0:15];
    reg [90:0] shadow_tail;
    integer    entry;
    integer    full_compared = 0;

    always @(negedge clk) begin
        if (!bench.rst_n) begin
            for (entry = 0; entry < 16; entry = entry + 1)
                shadow[entry] = 91'd0;
        end else begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (bench.dut.ring[ENTRY * entry + 91 +: 2] != EMPTY) begin
                    full_compared = full_compared + 1;
                    if (bench.dut.ring[ENTRY * entry +: 91] !== shadow[entry]) begin
                        if (errors < 20)
                            $display("gates_search: FAIL at %0t, ring entry %0d (stream %0d) holds %h, the ungated ring %h",
                                     $time, entry, (bench.dut.head_stream + entry) % 16,
                                     bench.dut.ring[ENTRY * entry +: 91], shadow[entry]);
                        errors = errors + 1;
                    end
                end
            end

            // an empty entry's payload must never reach a full entry or an output
            if (bench.dut.head_is_wb && bench.dut.head_stage == EMPTY) begin
                if (errors < 20)
                    $display("gates_search: FAIL at %0t, a write-back meets the empty entry of stream %0d",
                             $time, bench.dut.head_stream);
                errors = errors + 1;
            end
            if (bench.dut.tail[92:91] != EMPTY && !enable[15]) begin
                if (errors < 20)
                    $display("gates_search: FAIL at %0t, a full tail with the gate of entry 15 closed", $time);
                errors = errors + 1;
            end

            shadow_tail = shadow[0];
            if (bench.dut.head_is_wb) begin
                if (bench.dut.search_enable && bench.dut.wb_kind == WB_STATE)
                    shadow_tail[55:0] = {bench.dut.wb_round, bench.dut.wb_state};
                else if (bench.dut.search_enable && bench.dut.wb_kind == WB_PASS)
                    shadow_tail[52:32] = bench.dut.wb_state[52:32];
            end else if (bench.dut.head_is_intake && bench.dut.search_enable) begin
                shadow_tail = {bench.dut.intake_start, bench.dut.intake_angle, 56'd0};
            end
            for (entry = 0; entry < 15; entry = entry + 1)
                shadow[entry] = shadow[entry + 1];
            shadow[15] = shadow_tail;
        end
    end

    // Multiples under reset. The lanes read them only behind mult_valid, so no output shows a
    // register of the shift-add that keeps the previous case's sample through the reset.
    integer reset_checks = 0;

    always @(negedge clk) begin
        if (!bench.rst_n) begin
            reset_checks = reset_checks + 1;
            if (bench.dut.mult_i !== 144'd0 || bench.dut.mult_q !== 144'd0) begin
                if (errors < 20)
                    $display("gates_search: FAIL at %0t, u_shift_add holds I %h Q %h under reset",
                             $time, bench.dut.mult_i, bench.dut.mult_q);
                errors = errors + 1;
            end
        end
    end

    // verdict, after the unit testbench has finished
    final begin
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            if (opened[gate] == 0) begin
                $display("gates_search: FAIL, %0s never opened", name[gate]);
                errors = errors + 1;
            end else begin
                $display("gates_search: %0s open in %0d of %0d busy cycles", name[gate], opened[gate], busy_cycles);
            end
        end
        if (longest_idle < IDLE) begin
            $display("gates_search: FAIL, the longest idle stretch is %0d cycles, %0d expected", longest_idle, IDLE);
            errors = errors + 1;
        end
        if (reset_checks == 0) begin
            $display("gates_search: FAIL, the multiples were never checked under reset");
            errors = errors + 1;
        end
        if (full_compared == 0) begin
            $display("gates_search: FAIL, no full ring entry was compared");
            errors = errors + 1;
        end
        $display("gates_search: %0d gates, %0d idle cycles (longest stretch %0d), %0d full ring entries compared",
                 GATES, idle_cycles, longest_idle, full_compared);
        if (errors == 0)
            $display("gates_search: PASS");
        else
            $display("gates_search: FAIL, %0d errors", errors);
    end

endmodule
