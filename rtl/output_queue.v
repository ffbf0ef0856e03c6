// Output queue between the equalizer and the demapper, on the 256-word queue RAM.
// Words are queued in the order they arrive, equalizer words ahead of error words in
// the same cycle. A word skips the RAM only when nothing is held behind dm_data (RAM,
// reads in flight and skid all empty) and the output register is free. Reads start only
// while the two-entry skid can take every read in flight, so dm_ready drives only the
// output and skid registers.
module output_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        eq_valid,
    input  wire [47:0] eq_word,
    input  wire        err_valid,
    output wire        err_ready,
    input  wire [47:0] err_word,
    input  wire        reserve_valid,
    input  wire [6:0]  reserve_count,
    output reg  [8:0]  queue_free,
    output reg  [47:0] dm_data,
    output reg         dm_valid,
    input  wire        dm_ready
);

    reg  [8:0]  pending;
    reg  [8:0]  ram_count;
    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer;
    reg         taken;
    reg         ram_enable;
    reg         ram_write;
    reg  [7:0]  ram_address;
    reg  [47:0] write_data;
    reg         read_valid_a;
    reg         read_valid_b;
    reg         read_valid_c;
    reg  [47:0] read_data;
    reg  [1:0]  skid_count;
    reg  [47:0] skid_first;
    reg  [47:0] skid_second;
    wire [47:0] ram_data;

    // Arrivals
    assign err_ready = !eq_valid && queue_free != 9'd0;

    wire        err_fire = err_valid && err_ready;
    wire        arrival = eq_valid || err_fire;
    wire [47:0] arrival_word = eq_valid ? eq_word : err_word;
    wire        bypass = arrival && pending == 9'd0 && !dm_valid;
    wire        write = arrival && !bypass;

    // Reads
    wire [1:0] in_flight = {1'b0, read_valid_a} + {1'b0, read_valid_b} + {1'b0, read_valid_c};
    wire [2:0] committed = {1'b0, skid_count} + {1'b0, in_flight};
    wire       read = !write && ram_count != 9'd0 && committed < 3'd2;

    // Output register and skid
    wire out_load = !dm_valid || dm_ready;
    wire from_skid = skid_count != 2'd0;
    wire move = out_load && (from_skid || read_valid_c);
    wire pop = out_load && from_skid;
    wire push = read_valid_c && !(out_load && !from_skid);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dm_valid <= 1'b0;
            dm_data <= 48'd0;
            skid_count <= 2'd0;
            skid_first <= 48'd0;
            skid_second <= 48'd0;
        end else begin
            if (out_load) begin
                if (from_skid) begin
                    dm_valid <= 1'b1;
                    dm_data <= skid_first;
                end else if (read_valid_c) begin
                    dm_valid <= 1'b1;
                    dm_data <= read_data;
                end else if (bypass) begin
                    dm_valid <= 1'b1;
                    dm_data <= arrival_word;
                end else begin
                    dm_valid <= 1'b0;
                end
            end

            if (pop && push) begin
                if (skid_count == 2'd1) begin
                    skid_first <= read_data;
                end else begin
                    skid_first <= skid_second;
                    skid_second <= read_data;
                end
            end else if (pop) begin
                skid_first <= skid_second;
                skid_count <= skid_count - 2'd1;
            end else if (push) begin
                if (skid_count == 2'd0)
                    skid_first <= read_data;
                else
                    skid_second <= read_data;
                skid_count <= skid_count + 2'd1;
            end
        end
    end

    // Counts and pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_free <= 9'd256;
            taken <= 1'b0;
            pending <= 9'd0;
            ram_count <= 9'd0;
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
        end else begin
            taken <= dm_valid && dm_ready;
            queue_free <= queue_free - (reserve_valid ? {2'd0, reserve_count} : 9'd0) - {8'd0, err_fire} + {8'd0, taken};
            pending <= pending + {8'd0, write} - {8'd0, move};
            ram_count <= ram_count + {8'd0, write} - {8'd0, read};
            if (write)
                write_pointer <= write_pointer + 8'd1;
            if (read)
                read_pointer <= read_pointer + 8'd1;
        end
    end

    // RAM port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_address <= 8'd0;
            write_data <= 48'd0;
            read_valid_a <= 1'b0;
            read_valid_b <= 1'b0;
            read_valid_c <= 1'b0;
            read_data <= 48'd0;
        end else begin
            ram_enable <= write || read;
            ram_write <= write;
            if (write) begin
                ram_address <= write_pointer;
                write_data <= arrival_word;
            end else if (read) begin
                ram_address <= read_pointer;
            end
            read_valid_a <= read;
            read_valid_b <= read_valid_a;
            read_valid_c <= read_valid_b;
            read_data <= ram_data;
        end
    end

    queue_ram u_ram (
        .clk(clk),
        .enable(ram_enable),
        .write(ram_write),
        .addr(ram_address),
        .wr_data(write_data),
        .rd_data(ram_data)
    );

endmodule
