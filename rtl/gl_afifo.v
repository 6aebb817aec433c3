// Asynchronous FIFO

module gl_afifo #(
    parameter WIDTH = 48
) (
    input              wclk,
    input              wrst_n,
    input              wr_valid,
    input  [WIDTH-1:0] wr_data,
    output             wr_full,
    input              rclk,
    input              rrst_n,
    output             rd_valid,
    output [WIDTH-1:0] rd_data,
    input              rd_pop
);

    reg  [WIDTH-1:0] storage [0:7];
    reg              write_ready;
    reg  [3:0]       write_binary;
    reg  [3:0]       write_gray;
    reg  [3:0]       read_binary;
    reg  [3:0]       read_gray;
    wire             read_alive;
    wire             write_alive;
    wire [3:0]       read_gray_synced;
    wire [3:0]       write_gray_synced;
    wire [3:0]       write_binary_next;
    wire [3:0]       read_binary_next;
    wire             full;
    wire             write_accept;
    wire             read_accept;
    integer          index;

    // See each side's reset from the other
    // Each flag drops with the other side's reset at once and rises two edges after its release.
    // A side whose partner is in reset empties itself, so both restart from zero.
    gl_sync2 u_sync_read_alive (
        .clk   (wclk),
        .rst_n (rrst_n),
        .d     (1'b1),
        .q     (read_alive)
    );

    gl_sync2 u_sync_write_alive (
        .clk   (rclk),
        .rst_n (wrst_n),
        .d     (1'b1),
        .q     (write_alive)
    );

    // Synchronise the pointers
    gl_sync2 #(.WIDTH(4)) u_sync_rptr (
        .clk   (wclk),
        .rst_n (wrst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    gl_sync2 #(.WIDTH(4)) u_sync_wptr (
        .clk   (rclk),
        .rst_n (rrst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    // Compare for full
    assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    assign wr_full = full | ~write_ready | ~read_alive;
    assign write_accept = wr_valid & ~wr_full;
    assign write_binary_next = write_binary + 4'd1;

    // Hold writes off until one cycle after reset
    always @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= 1'b1;
        end
    end

    // Advance the write pointer
    always @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (!read_alive) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
        end
    end

    // Write the storage
    always @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            for (index = 0; index < 8; index = index + 1) begin
                storage[index] <= {WIDTH{1'b0}};
            end
        end else if (write_accept) begin
            storage[write_binary[2:0]] <= wr_data;
        end
    end

    // Compare for empty
    assign rd_valid = write_alive & (read_gray != write_gray_synced);
    assign read_accept = rd_valid & rd_pop;
    assign read_binary_next = read_binary + 4'd1;

    // Advance the read pointer
    always @(posedge rclk or negedge rrst_n) begin
        if (!rrst_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (!write_alive) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (read_accept) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

    // Read the head entry
    // The entry was written at least two read edges before its pointer arrived.
    assign rd_data = storage[read_binary[2:0]];

endmodule
