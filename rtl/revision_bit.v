// One bit of the block's revision, drawn from a tie cell. Both ties stay through synthesis and
// layout and the bit's net sits on the one that VALUE selects, so a new revision is a change of
// that net alone, on metal.
module revision_bit #(
    parameter VALUE = 1'b0
) (
    output wire bit_out
);

    wire high;
    wire low;

    (* keep *) sg13g2_tiehi u_high (
        .L_HI(high)
    );

    (* keep *) sg13g2_tielo u_low (
        .L_LO(low)
    );

    generate
        if (VALUE) begin : g_high
            assign bit_out = high;
        end else begin : g_low
            assign bit_out = low;
        end
    endgenerate

endmodule
