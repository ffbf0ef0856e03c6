// Output queue between the equalizer and the demapper, on the 256-word queue RAM.
// Words are queued in the order they arrive, equalizer words ahead of error words in
// the same cycle. A word skips the RAM only when nothing is held behind dm_data (RAM,
// reads in flight and skid all empty) and the output register is free. Reads start only
// while the two-entry skid can take every read in flight, so dm_ready reaches only the
// output and skid registers and the clock gates of the skid and of pending.
module output_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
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
    wire       access = write || read;

    // Output register and skid
    wire out_load = !dm_valid || dm_ready;
    wire from_skid = skid_count != 2'd0;
    wire move = out_load && (from_skid || read_valid_c);
    wire pop = out_load && from_skid;
    wire push = read_valid_c && !(out_load && !from_skid);
    wire skid_first_load = pop || (push && skid_count == 2'd0);
    wire skid_second_load = (pop && push && skid_count != 2'd1) || (!pop && push && skid_count != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dm_valid <= 1'b0;
            dm_data <= 48'd0;
            skid_count <= 2'd0;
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

            if (pop && !push)
                skid_count <= skid_count - 2'd1;
            else if (push && !pop)
                skid_count <= skid_count + 2'd1;
        end
    end

    // Skid entries
    wire skid_first_clk;
    wire skid_second_clk;

    clock_gate u_skid_first_gate (
        .clk(clk),
        .enable(skid_first_load),
        .scan_en(scan_en),
        .gated_clk(skid_first_clk)
    );

    clock_gate u_skid_second_gate (
        .clk(clk),
        .enable(skid_second_load),
        .scan_en(scan_en),
        .gated_clk(skid_second_clk)
    );

    // The gate opens on pop, or on a push into an empty skid, so from_skid stands for pop here. It
    // keeps dm_ready off the select, and so out of the few cells that would make this a port register.
    always @(posedge skid_first_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_first <= 48'd0;
        end else if (from_skid && !(read_valid_c && skid_count == 2'd1)) begin
            skid_first <= skid_second;
        end else begin
            skid_first <= read_data;
        end
    end

    always @(posedge skid_second_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_second <= 48'd0;
        end else begin
            skid_second <= read_data;
        end
    end

    // Counts and pointers
    wire queue_change = reserve_valid || err_fire || taken;
    wire queue_free_clk;
    wire pending_clk;
    wire write_clk;
    wire access_clk;
    wire read_clk;

    // The gate also opens in reset, so that queue_free takes its non-zero reset value from a
    // clock edge. A two-state simulation starts with the internal reset already low, and the
    // falling edge that the asynchronous reset waits for never comes.
    clock_gate u_queue_free_gate (
        .clk(clk),
        .enable(queue_change || !rst_n),
        .scan_en(scan_en),
        .gated_clk(queue_free_clk)
    );

    clock_gate u_pending_gate (
        .clk(clk),
        .enable(write || move),
        .scan_en(scan_en),
        .gated_clk(pending_clk)
    );

    clock_gate u_write_gate (
        .clk(clk),
        .enable(write),
        .scan_en(scan_en),
        .gated_clk(write_clk)
    );

    clock_gate u_access_gate (
        .clk(clk),
        .enable(access),
        .scan_en(scan_en),
        .gated_clk(access_clk)
    );

    clock_gate u_read_gate (
        .clk(clk),
        .enable(read),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            taken <= 1'b0;
        else
            taken <= dm_valid && dm_ready;
    end

    always @(posedge queue_free_clk or negedge rst_n) begin
        if (!rst_n)
            queue_free <= 9'd256;
        else
            queue_free <= queue_free - (reserve_valid ? {2'd0, reserve_count} : 9'd0) - {8'd0, err_fire} + {8'd0, taken};
    end

    // The count one up and one down are ready before dm_ready arrives, which then only
    // selects, because the port leaves too little of the cycle for an add behind it.
    wire [8:0] pending_up = pending + 9'd1;
    wire [8:0] pending_down = pending - 9'd1;

    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n)
            pending <= 9'd0;
        else if (write && !move)
            pending <= pending_up;
        else if (move && !write)
            pending <= pending_down;
    end

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n)
            ram_count <= 9'd0;
        else
            ram_count <= ram_count + {8'd0, write} - {8'd0, read};
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            write_pointer <= 8'd0;
        else
            write_pointer <= write_pointer + 8'd1;
    end

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            read_pointer <= 8'd0;
        else
            read_pointer <= read_pointer + 8'd1;
    end

    // RAM port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            read_valid_a <= 1'b0;
            read_valid_b <= 1'b0;
            read_valid_c <= 1'b0;
        end else begin
            ram_enable <= access;
            ram_write <= write;
            read_valid_a <= read;
            read_valid_b <= read_valid_a;
            read_valid_c <= read_valid_b;
        end
    end

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_address <= 8'd0;
        end else if (write) begin
            ram_address <= write_pointer;
        end else begin
            ram_address <= read_pointer;
        end
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
            write_data <= 48'd0;
        else
            write_data <= arrival_word;
    end

    // The read register loads only in the cycle a read's data leaves the RAM. Every user
    // takes it under read_valid_c, and what it holds in other cycles is never used.
    wire read_data_clk;

    clock_gate u_read_data_gate (
        .clk(clk),
        .enable(read_valid_b),
        .scan_en(scan_en),
        .gated_clk(read_data_clk)
    );

    always @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 48'd0;
        else
            read_data <= ram_data;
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
