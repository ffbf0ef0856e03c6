// Sample history in four two-port banks, with sample n of a stream in bank {n[5], n[0]}.
// Port A writes each captured sample; port B serves the coarse detector, the FFT loader and
// the search, granted in that order when their banks differ. Every RAM input comes from a
// register of its own bank and every read lands in a register, so data come back three
// cycles after the grant.
module sample_history (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cap_valid,
    input  wire        cap_ready,
    input  wire [3:0]  cap_stream,
    // Only the low seven bits place a sample in the 128-sample history.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0] cap_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [23:0] cap_sample,

    input  wire        cd_req,
    input  wire [3:0]  cd_stream,
    input  wire [6:0]  cd_index,
    output wire        cd_gnt,
    output wire        cd_rvalid,
    output wire [47:0] cd_rdata,

    input  wire        ff_req,
    input  wire [3:0]  ff_stream,
    input  wire [6:0]  ff_index,
    input  wire        ff_wrap,
    output wire        ff_gnt,
    output wire        ff_rvalid,
    output wire [47:0] ff_rdata,

    input  wire        sr_req,
    input  wire [3:0]  sr_stream,
    input  wire [6:0]  sr_index,
    output wire        sr_gnt,
    output wire        sr_rvalid,
    output wire [23:0] sr_rdata
);

    // grants
    assign cd_gnt = cd_req;
    assign ff_gnt = ff_req & ~(cd_req & (cd_index[0] == ff_index[0]));
    assign sr_gnt = sr_req
                  & ~(cd_req & (cd_index[0] == sr_index[0]))
                  & ~(ff_gnt & (ff_index[0] == sr_index[0]));

    // addresses, {stream, i[6], i[4:1]}
    // The upper word of a pair is x[i+32], whose bit 6 flips when i[5] carries. With ff_wrap
    // the FFT loader's upper word is x[i-32] from the same bank, whose bit 6 flips when i[5]
    // borrows.
    wire [8:0] cd_addr_low = {cd_stream, cd_index[6], cd_index[4:1]};
    wire [8:0] cd_addr_high = {cd_stream, cd_index[6] ^ cd_index[5], cd_index[4:1]};
    wire [8:0] ff_addr_low = {ff_stream, ff_index[6], ff_index[4:1]};
    wire [8:0] ff_addr_high = {ff_stream, ff_index[6] ^ ff_index[5] ^ ff_wrap, ff_index[4:1]};
    wire [8:0] sr_addr = {sr_stream, sr_index[6], sr_index[4:1]};

    wire write = cap_valid & cap_ready;
    wire [1:0] write_bank = {cap_index[5], cap_index[0]};

    wire [3:0]  wr_en;
    wire [35:0] wr_addr;
    wire [95:0] wr_data;
    wire [3:0]  rd_en;
    wire [35:0] rd_addr;
    wire [95:0] rd_data;
    wire [95:0] landed;

    reg [2:0] cd_pending;
    reg [2:0] ff_pending;
    reg [2:0] sr_pending;
    reg [1:0] cd_route [0:2];
    reg [1:0] ff_route [0:2];
    reg [1:0] sr_route [0:2];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            // bank b holds the samples with {n[5], n[0]} = b
            localparam HIGH = (b >> 1) & 1;
            localparam ODD = b & 1;

            // Banks of one pair read x[i] or x[i+32], depending on which half i[5] names.
            wire cd_hit = cd_gnt & (cd_index[0] == ODD[0]);
            wire ff_hit = ff_gnt & (ff_index[0] == ODD[0]);
            wire sr_hit = sr_gnt & ({sr_index[5], sr_index[0]} == b[1:0]);
            wire [8:0] cd_addr = (cd_index[5] == HIGH[0]) ? cd_addr_low : cd_addr_high;
            wire [8:0] ff_addr = (ff_index[5] == HIGH[0]) ? ff_addr_low : ff_addr_high;

            reg        write_enable;
            reg [8:0]  write_address;
            reg [23:0] write_data;
            reg        read_enable;
            reg [8:0]  read_address;
            reg [23:0] read_data;

            wire write_load = write & (write_bank == b[1:0]);
            wire read_load = cd_hit | ff_hit | sr_hit;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_enable <= 1'b0;
                    read_enable <= 1'b0;
                end else begin
                    write_enable <= write_load;
                    read_enable <= read_load;
                end
            end

            // address and data registers, loaded with the RAM enable of the next cycle
            wire write_clk;
            wire read_clk;

            clock_gate u_write_gate (
                .clk(clk),
                .enable(write_load),
                .scan_en(scan_en),
                .gated_clk(write_clk)
            );

            always @(posedge write_clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_address <= 9'd0;
                    write_data <= 24'd0;
                end else begin
                    write_address <= {cap_stream, cap_index[6], cap_index[4:1]};
                    write_data <= cap_sample;
                end
            end

            clock_gate u_read_gate (
                .clk(clk),
                .enable(read_load),
                .scan_en(scan_en),
                .gated_clk(read_clk)
            );

            always @(posedge read_clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_address <= 9'd0;
                end else if (cd_hit) begin
                    read_address <= cd_addr;
                end else if (ff_hit) begin
                    read_address <= ff_addr;
                end else begin
                    read_address <= sr_addr;
                end
            end

            // landing register, loaded in the cycle after a read of its bank
            // Stage 1 of the return path names the banks read at the last edge. The RAM output
            // holds between reads, so the register shows the last word read, a cycle late, as
            // it did when it loaded in every cycle.
            wire landing_load = (cd_pending[1] & (cd_route[1][0] == ODD[0]))
                              | (ff_pending[1] & (ff_route[1][0] == ODD[0]))
                              | (sr_pending[1] & (sr_route[1] == b[1:0]));
            wire landing_clk;

            clock_gate u_landing_gate (
                .clk(clk),
                .enable(landing_load),
                .scan_en(scan_en),
                .gated_clk(landing_clk)
            );

            always @(posedge landing_clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_data <= 24'd0;
                end else begin
                    read_data <= rd_data[24*b +: 24];
                end
            end

            assign wr_en[b] = write_enable;
            assign wr_addr[9*b +: 9] = write_address;
            assign wr_data[24*b +: 24] = write_data;
            assign rd_en[b] = read_enable;
            assign rd_addr[9*b +: 9] = read_address;
            assign landed[24*b +: 24] = read_data;
        end
    endgenerate

    history_ram u_bank0 (
        .clk(clk),
        .wr_en(wr_en[0]),
        .wr_addr(wr_addr[8:0]),
        .wr_data(wr_data[23:0]),
        .rd_en(rd_en[0]),
        .rd_addr(rd_addr[8:0]),
        .rd_data(rd_data[23:0])
    );

    history_ram u_bank1 (
        .clk(clk),
        .wr_en(wr_en[1]),
        .wr_addr(wr_addr[17:9]),
        .wr_data(wr_data[47:24]),
        .rd_en(rd_en[1]),
        .rd_addr(rd_addr[17:9]),
        .rd_data(rd_data[47:24])
    );

    history_ram u_bank2 (
        .clk(clk),
        .wr_en(wr_en[2]),
        .wr_addr(wr_addr[26:18]),
        .wr_data(wr_data[71:48]),
        .rd_en(rd_en[2]),
        .rd_addr(rd_addr[26:18]),
        .rd_data(rd_data[71:48])
    );

    history_ram u_bank3 (
        .clk(clk),
        .wr_en(wr_en[3]),
        .wr_addr(wr_addr[35:27]),
        .wr_data(wr_data[95:72]),
        .rd_en(rd_en[3]),
        .rd_addr(rd_addr[35:27]),
        .rd_data(rd_data[95:72])
    );

    // return path, three stages of valid and bank routing
    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cd_pending <= 3'd0;
            ff_pending <= 3'd0;
            sr_pending <= 3'd0;
            for (k = 0; k < 3; k = k + 1) begin
                cd_route[k] <= 2'd0;
                ff_route[k] <= 2'd0;
                sr_route[k] <= 2'd0;
            end
        end else begin
            cd_pending <= {cd_pending[1:0], cd_gnt};
            ff_pending <= {ff_pending[1:0], ff_gnt};
            sr_pending <= {sr_pending[1:0], sr_gnt};
            cd_route[0] <= {cd_index[5], cd_index[0]};
            ff_route[0] <= {ff_index[5], ff_index[0]};
            sr_route[0] <= {sr_index[5], sr_index[0]};
            for (k = 1; k < 3; k = k + 1) begin
                cd_route[k] <= cd_route[k-1];
                ff_route[k] <= ff_route[k-1];
                sr_route[k] <= sr_route[k-1];
            end
        end
    end

    // read data from the landing registers
    wire [1:0] cd_first = cd_route[2];
    wire [1:0] cd_second = {~cd_route[2][1], cd_route[2][0]};
    wire [1:0] ff_first = ff_route[2];
    wire [1:0] ff_second = {~ff_route[2][1], ff_route[2][0]};

    assign cd_rvalid = cd_pending[2];
    assign cd_rdata = {landed[24*cd_first +: 24], landed[24*cd_second +: 24]};
    assign ff_rvalid = ff_pending[2];
    assign ff_rdata = {landed[24*ff_first +: 24], landed[24*ff_second +: 24]};
    assign sr_rvalid = sr_pending[2];
    assign sr_rdata = landed[24*sr_route[2] +: 24];

endmodule
