// Asynchronous FIFO in flops with Gray pointers and a synchronous clear on each side.
// Incoming pointers pass a two-flop synchronizer and one more register, so that a
// reset status synchronized with two flops is always seen no later than a pointer
// that jumped when the other side was reset. With GATED_STORAGE set, each storage word
// has its own clock gate, opened by its write.
module async_fifo #(
    parameter WIDTH = 33,
    parameter ADDR_BITS = 4,
    parameter GATED_STORAGE = 0
) (
    input  wire                 write_clk,
    input  wire                 scan_en,
    input  wire                 write_rst_n,
    input  wire                 write_clear,
    input  wire                 write_enable,
    input  wire [WIDTH-1:0]     write_data,
    output wire                 write_full,
    output reg  [ADDR_BITS:0]   write_free,
    input  wire                 memory_rst_n,
    input  wire                 read_clk,
    input  wire                 read_rst_n,
    input  wire                 read_clear,
    input  wire                 read_enable,
    output wire [WIDTH-1:0]     read_data,
    output wire                 read_empty
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg  [ADDR_BITS:0]       write_binary;
    reg  [ADDR_BITS:0]       write_gray;
    reg  [ADDR_BITS:0]       read_binary;
    reg  [ADDR_BITS:0]       read_gray;
    reg  [WIDTH*DEPTH-1:0]   memory;
    wire [ADDR_BITS:0]       read_gray_stage2;
    reg  [ADDR_BITS:0]       read_gray_synced;
    wire [ADDR_BITS:0]       write_gray_stage2;
    reg  [ADDR_BITS:0]       write_gray_synced;
    reg  [ADDR_BITS:0]       read_synced_binary;
    reg  [ADDR_BITS:0]       write_binary_next;
    wire                     write_accepted;
    wire                     read_accepted;
    wire [ADDR_BITS:0]       read_binary_next;
    integer                  bit_index;

    // write side
    assign write_full = (write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]});
    assign write_accepted = write_enable & ~write_full;

    always @(*) begin
        write_binary_next = write_binary + {{ADDR_BITS{1'b0}}, write_accepted};
        read_synced_binary[ADDR_BITS] = read_gray_synced[ADDR_BITS];
        for (bit_index = ADDR_BITS - 1; bit_index >= 0; bit_index = bit_index - 1) begin
            read_synced_binary[bit_index] = read_synced_binary[bit_index + 1] ^ read_gray_synced[bit_index];
        end
    end

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= {(ADDR_BITS + 1){1'b0}};
            write_gray <= {(ADDR_BITS + 1){1'b0}};
            write_free <= DEPTH[ADDR_BITS:0];
        end else if (write_clear) begin
            write_binary <= {(ADDR_BITS + 1){1'b0}};
            write_gray <= {(ADDR_BITS + 1){1'b0}};
            write_free <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
            write_free <= DEPTH[ADDR_BITS:0] - (write_binary_next - read_synced_binary);
        end
    end

    // storage
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : storage
            wire entry_write;

            assign entry_write = write_accepted & (write_binary[ADDR_BITS-1:0] == entry);

            if (GATED_STORAGE) begin : gated
                wire entry_clk;

                clock_gate u_memory_gate (
                    .clk(write_clk),
                    .enable(entry_write),
                    .scan_en(scan_en),
                    .gated_clk(entry_clk)
                );

                always @(posedge entry_clk or negedge memory_rst_n) begin
                    if (!memory_rst_n) begin
                        memory[entry*WIDTH +: WIDTH] <= {WIDTH{1'b0}};
                    end else begin
                        memory[entry*WIDTH +: WIDTH] <= write_data;
                    end
                end
            end else begin : plain
                always @(posedge write_clk or negedge memory_rst_n) begin
                    if (!memory_rst_n) begin
                        memory[entry*WIDTH +: WIDTH] <= {WIDTH{1'b0}};
                    end else if (entry_write) begin
                        memory[entry*WIDTH +: WIDTH] <= write_data;
                    end
                end
            end
        end
    endgenerate

    // read side
    assign read_empty = (read_gray == write_gray_synced);
    assign read_accepted = read_enable & ~read_empty;
    assign read_binary_next = read_binary + {{ADDR_BITS{1'b0}}, read_accepted};
    assign read_data = memory[read_binary[ADDR_BITS-1:0]*WIDTH +: WIDTH];

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= {(ADDR_BITS + 1){1'b0}};
            read_gray <= {(ADDR_BITS + 1){1'b0}};
        end else if (read_clear) begin
            read_binary <= {(ADDR_BITS + 1){1'b0}};
            read_gray <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // pointer synchronizers
    genvar bit_number;
    generate
        for (bit_number = 0; bit_number <= ADDR_BITS; bit_number = bit_number + 1) begin : pointer_sync
            sync_cell u_read_pointer_sync (
                .clk(write_clk),
                .rst_n(write_rst_n),
                .data_in(read_gray[bit_number]),
                .data_out(read_gray_stage2[bit_number])
            );
            sync_cell u_write_pointer_sync (
                .clk(read_clk),
                .rst_n(read_rst_n),
                .data_in(write_gray[bit_number]),
                .data_out(write_gray_stage2[bit_number])
            );
        end
    endgenerate

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            read_gray_synced <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            read_gray_synced <= read_gray_stage2;
        end
    end

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_gray_synced <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            write_gray_synced <= write_gray_stage2;
        end
    end

endmodule
