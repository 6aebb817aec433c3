// Link receiver

module gl_lrx (
    input         lk_clk,
    input         lk_rst_n,
    input  [5:0]  lk_d,
    input         lk_frame,
    input         clk,
    input         rst_n,
    input         hit_pop,
    input         status_clear,
    output        hit_valid,
    output [47:0] hit_data,
    output [7:0]  frame_err_cnt,
    output [7:0]  overrun_cnt
);

    reg  [5:0]  beat_d;
    reg         beat_frame;
    reg  [41:0] assembly;
    reg  [2:0]  beat_count;
    reg         in_progress;
    reg  [2:0]  frame_err_binary;
    reg  [2:0]  frame_err_gray;
    reg  [2:0]  overrun_binary;
    reg  [2:0]  overrun_gray;
    wire        core_alive;
    wire        link_alive;
    wire        hit_done;
    wire        frame_err;
    wire        fifo_full;
    wire        overrun;
    wire [2:0]  frame_err_binary_next;
    wire [2:0]  overrun_binary_next;
    wire [2:0]  frame_err_gray_synced;
    wire [2:0]  overrun_gray_synced;
    wire [2:0]  frame_err_seen;
    wire [2:0]  overrun_seen;
    wire [2:0]  frame_err_step;
    wire [2:0]  overrun_step;
    wire [8:0]  frame_err_sum;
    wire [8:0]  overrun_sum;
    reg  [2:0]  frame_err_last;
    reg  [2:0]  overrun_last;
    reg  [7:0]  frame_err_count;
    reg  [7:0]  overrun_count;

    // Capture the pins
    always @(posedge lk_clk or negedge lk_rst_n) begin
        if (!lk_rst_n) begin
            beat_d <= 6'd0;
            beat_frame <= 1'b0;
        end else begin
            beat_d <= lk_d;
            beat_frame <= lk_frame;
        end
    end

    // Shift every beat
    // The last seven beats before the eighth always hold the hit, so no enable is needed.
    always @(posedge lk_clk or negedge lk_rst_n) begin
        if (!lk_rst_n) begin
            assembly <= 42'd0;
        end else begin
            assembly <= {assembly[35:0], beat_d};
        end
    end

    // Track the hit in progress
    assign frame_err = beat_frame & in_progress;
    assign hit_done = ~beat_frame & in_progress & (beat_count == 3'd7);

    always @(posedge lk_clk or negedge lk_rst_n) begin
        if (!lk_rst_n) begin
            in_progress <= 1'b0;
            beat_count <= 3'd0;
        end else if (beat_frame) begin
            in_progress <= 1'b1;
            beat_count <= 3'd1;
        end else if (in_progress) begin
            in_progress <= (beat_count != 3'd7);
            beat_count <= beat_count + 3'd1;
        end
    end

    // Queue complete hits
    gl_afifo #(.WIDTH(48)) u_fifo (
        .wclk     (lk_clk),
        .wrst_n   (lk_rst_n),
        .wr_valid (hit_done),
        .wr_data  ({assembly, beat_d}),
        .wr_full  (fifo_full),
        .rclk     (clk),
        .rrst_n   (rst_n),
        .rd_valid (hit_valid),
        .rd_data  (hit_data),
        .rd_pop   (hit_pop)
    );

    assign overrun = hit_done & fifo_full;

    // See the core reset from the link domain
    // While the core is in reset the event counts stay at zero, so the core restarts level with them.
    gl_sync2 u_sync_core_alive (
        .clk   (lk_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_alive)
    );

    // Step the Gray event counts
    assign frame_err_binary_next = frame_err_binary + 3'd1;
    assign overrun_binary_next = overrun_binary + 3'd1;

    always @(posedge lk_clk or negedge lk_rst_n) begin
        if (!lk_rst_n) begin
            frame_err_binary <= 3'd0;
            frame_err_gray <= 3'd0;
        end else if (!core_alive) begin
            frame_err_binary <= 3'd0;
            frame_err_gray <= 3'd0;
        end else if (frame_err) begin
            frame_err_binary <= frame_err_binary_next;
            frame_err_gray <= frame_err_binary_next ^ {1'b0, frame_err_binary_next[2:1]};
        end
    end

    always @(posedge lk_clk or negedge lk_rst_n) begin
        if (!lk_rst_n) begin
            overrun_binary <= 3'd0;
            overrun_gray <= 3'd0;
        end else if (!core_alive) begin
            overrun_binary <= 3'd0;
            overrun_gray <= 3'd0;
        end else if (overrun) begin
            overrun_binary <= overrun_binary_next;
            overrun_gray <= overrun_binary_next ^ {1'b0, overrun_binary_next[2:1]};
        end
    end

    // Synchronise the event counts
    gl_sync2 #(.WIDTH(3)) u_sync_frame_err (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frame_err_gray),
        .q     (frame_err_gray_synced)
    );

    gl_sync2 #(.WIDTH(3)) u_sync_overrun (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (overrun_gray),
        .q     (overrun_gray_synced)
    );

    // See the link reset from the core domain
    // A link reset drops its counts to zero, which the core takes in without counting.
    gl_sync2 u_sync_link_alive (
        .clk   (clk),
        .rst_n (lk_rst_n),
        .d     (1'b1),
        .q     (link_alive)
    );

    // Difference the counts
    assign frame_err_seen = {frame_err_gray_synced[2],
                             frame_err_gray_synced[2] ^ frame_err_gray_synced[1],
                             ^frame_err_gray_synced};
    assign overrun_seen = {overrun_gray_synced[2],
                           overrun_gray_synced[2] ^ overrun_gray_synced[1],
                           ^overrun_gray_synced};
    assign frame_err_step = link_alive ? frame_err_seen - frame_err_last : 3'd0;
    assign overrun_step = link_alive ? overrun_seen - overrun_last : 3'd0;
    assign frame_err_sum = {1'b0, frame_err_count} + {6'd0, frame_err_step};
    assign overrun_sum = {1'b0, overrun_count} + {6'd0, overrun_step};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_err_last <= 3'd0;
            overrun_last <= 3'd0;
        end else begin
            frame_err_last <= frame_err_seen;
            overrun_last <= overrun_seen;
        end
    end

    // Count with saturation
    // A clear keeps the events of its own cycle, which fall after the snapshot.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_err_count <= 8'd0;
        end else if (status_clear) begin
            frame_err_count <= {5'd0, frame_err_step};
        end else if (frame_err_sum[8]) begin
            frame_err_count <= 8'hff;
        end else begin
            frame_err_count <= frame_err_sum[7:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= 8'd0;
        end else if (status_clear) begin
            overrun_count <= {5'd0, overrun_step};
        end else if (overrun_sum[8]) begin
            overrun_count <= 8'hff;
        end else begin
            overrun_count <= overrun_sum[7:0];
        end
    end

    assign frame_err_cnt = frame_err_count;
    assign overrun_cnt = overrun_count;

endmodule
