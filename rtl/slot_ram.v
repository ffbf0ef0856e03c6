// Single-port slot-map RAM, 256x64, or 512x64 with MUSKIE_SLOTS_32. Every input must come straight
// from a register in the caller.
// A_REN is low on writes (through one inverter), so a write leaves the last read data on the output.
module slot_ram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
`ifdef MUSKIE_SLOTS_32
    input  wire [8:0]  addr,
`else
    input  wire [7:0]  addr,
`endif
    input  wire [63:0] wr_data,
    output wire [63:0] rd_data
);

`ifdef MUSKIE_SLOTS_32
    localparam INDEX_BITS = 9;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
`else
    localparam INDEX_BITS = 8;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
`endif
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(addr),
        .A_DIN(wr_data),
        .A_DLY(1'b1),
        .A_DOUT(rd_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR({INDEX_BITS{1'b0}}),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
