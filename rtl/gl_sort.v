// Counting sort

module gl_sort #(
    parameter NBINS = 32
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         close_valid,
    input         close_flush,
    input  [1:0]  close_pos,
    // verilator lint_off UNUSEDSIGNAL
    // Every hit carries its coarse time, so the close port's copy is not needed here
    input  [11:0] close_coarse,
    // verilator lint_on UNUSEDSIGNAL
    input  [9:0]  close_count,
    input  [2:0]  close_flags,
    output        close_ready,
    output        free_valid,
    output [1:0]  free_pos,
    output        pfx_start,
    output [1:0]  pfx_pos,
    input         pfx_busy,
    input         pfx_valid,
    input  [3:0]  pfx_group,
    input  [39:0] pfx_offset,
    input         pfx_done,
    output        rd_valid,
    output [2:0]  rd_bank,
    output [7:0]  rd_addr,
    input         rd_ready,
    input         rd_data_valid,
    input  [47:0] rd_data,
    input  [1:0]  sb_free,
    output        sb_wr_valid,
    output        sb_wr_sel,
    output [8:0]  sb_wr_addr,
    output [47:0] sb_wr_data,
    output        desc_valid,
    output        desc_flush,
    output        desc_sel,
    output [9:0]  desc_count,
    output [2:0]  desc_flags,
    input         desc_ready
);

    localparam [5:0] BIN_SCALE = NBINS[5:0];
    localparam [1:0] STATE_FREE = 2'd0;
    localparam [1:0] STATE_PREFIX = 2'd1;
    localparam [1:0] STATE_READY = 2'd2;
    localparam [1:0] STATE_READING = 2'd3;

    // Close queue: one entry from close to descriptor
    reg         entry_flush [0:7];
    reg  [1:0]  entry_pos [0:7];
    reg  [9:0]  entry_count [0:7];
    reg  [2:0]  entry_flags [0:7];
    reg  [3:0]  write_ptr;
    reg  [3:0]  dispatch_ptr;
    reg  [3:0]  read_ptr;
    reg  [3:0]  out_ptr;

    // Offset arrays and their slices
    reg  [1:0]  array_state [0:1];
    reg  [1:0]  array_pos [0:1];
    reg  [8:0]  array_final [0:1];
    reg  [1:0]  array_done;
    reg  [1:0]  array_owned;
    reg         dispatch_array;
    reg         prefix_array;
    reg         read_array;
    reg         receive_array;
    reg         out_array;

    // Read pass
    reg         read_active;
    reg  [1:0]  read_pos;
    reg  [8:0]  read_index;
    reg  [8:0]  read_final;
    reg  [8:0]  receive_index;

    // Capture and read-modify-write
    reg         capture_valid;
    reg         capture_last;
    reg         capture_array;
    reg  [2*NBINS-1:0] capture_select;
    reg  [47:0] capture_hit;
    reg         free_pulse;
    reg  [1:0]  free_position;
    reg         settle_valid;
    reg         settle_array;
    reg  [NBINS-1:0] settle_select;
    reg  [9:0]  settle_next;
    reg         write_valid;
    reg         write_sel;
    reg  [8:0]  write_addr;
    reg  [47:0] write_data;

    wire        queue_full;
    wire        close_accept;
    wire        dispatch_pending;
    wire        dispatch_flush;
    wire        dispatch_start;
    wire        dispatch_step;
    wire        read_pending;
    wire        read_flush;
    wire        read_ready;
    wire        read_start;
    wire [8:0]  entry_final;
    wire        read_step;
    wire        read_accept;
    wire        read_last;
    wire        receive_last;
    // verilator lint_off UNUSEDSIGNAL
    // The low ten bits are the fraction below the bin
    wire [15:0] scaled_fine;
    // verilator lint_on UNUSEDSIGNAL
    wire [5:0]  data_bin;
    reg  [2*NBINS-1:0] data_select;
    wire [NBINS-1:0] capture_bins;
    wire        forward;
    wire        out_pending;
    wire        out_flush;
    wire        desc_accept;
    wire        prefix_end;
    wire [1:0]  array_enable;
    wire [1:0]  array_clock;
    wire [9:0]  offset [0:1][0:NBINS-1];
    reg  [9:0]  stored_offset;
    wire [9:0]  rmw_offset;
    integer     slot;

    // Accept closes
    assign queue_full = (write_ptr[3] != out_ptr[3]) & (write_ptr[2:0] == out_ptr[2:0]);
    assign close_ready = ~queue_full;
    assign close_accept = close_valid & ~queue_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 8; slot = slot + 1) begin
                entry_flush[slot] <= 1'b0;
                entry_pos[slot] <= 2'd0;
                entry_count[slot] <= 10'd0;
                entry_flags[slot] <= 3'd0;
            end
        end else if (close_accept) begin
            entry_flush[write_ptr[2:0]] <= close_flush;
            entry_pos[write_ptr[2:0]] <= close_pos;
            entry_count[write_ptr[2:0]] <= close_count;
            entry_flags[write_ptr[2:0]] <= close_flags;
        end
    end

    // Start the prefix of the next slice
    // An array is free once its last hit has returned. That hit's offset is
    // written back two cycles later, still ahead of the first prefix write.
    assign dispatch_pending = (dispatch_ptr != write_ptr);
    assign dispatch_flush = entry_flush[dispatch_ptr[2:0]];
    assign dispatch_start = dispatch_pending & ~dispatch_flush & ~pfx_busy & (array_state[dispatch_array] == STATE_FREE);
    assign dispatch_step = dispatch_pending & (dispatch_flush | dispatch_start);
    assign pfx_start = dispatch_start;
    assign pfx_pos = entry_pos[dispatch_ptr[2:0]];
    assign prefix_end = pfx_valid & pfx_done;

    // Start the read pass of the next slice
    // The pass may start as the last offsets arrive, because its first hit
    // reaches the array several cycles later. The prefix alone keeps the first
    // read at least eight cycles after the close, past the last bank write.
    assign read_pending = (read_ptr != dispatch_ptr);
    assign read_flush = entry_flush[read_ptr[2:0]];
    assign read_ready = (array_state[read_array] == STATE_READY) | (prefix_end & (prefix_array == read_array));
    assign read_start = read_pending & ~read_flush & ~read_active & read_ready & sb_free[read_array] & ~array_owned[read_array];
    assign read_step = read_pending & (read_flush | read_start);

    // Find the last index; a count of 512 wraps to 0 and still gives 511
    assign entry_final = entry_count[read_ptr[2:0]][8:0] - 9'd1;

    // Issue one read a cycle
    assign rd_valid = read_active;
    assign rd_bank = {read_pos, read_index[8]};
    assign rd_addr = read_index[7:0];
    assign read_accept = read_active & rd_ready;
    assign read_last = (read_index == read_final);

    // Receive in request order
    assign receive_last = (receive_index == array_final[receive_array]);
    assign scaled_fine = {6'd0, rd_data[35:26]} * {10'd0, BIN_SCALE};
    assign data_bin = scaled_fine[15:10];

    always @(*) begin
        for (slot = 0; slot < NBINS; slot = slot + 1) begin
            data_select[slot] = ~receive_array & (data_bin == slot[5:0]);
            data_select[NBINS + slot] = receive_array & (data_bin == slot[5:0]);
        end
    end

    // Hand descriptors on in close order
    assign out_pending = (out_ptr != read_ptr);
    assign out_flush = entry_flush[out_ptr[2:0]];
    assign desc_valid = out_pending & (out_flush | array_done[out_array]);
    assign desc_flush = out_flush;
    assign desc_sel = out_array;
    assign desc_count = entry_count[out_ptr[2:0]];
    assign desc_flags = entry_flags[out_ptr[2:0]];
    assign desc_accept = desc_valid & desc_ready;

    // Advance the queue pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 4'd0;
            dispatch_ptr <= 4'd0;
            read_ptr <= 4'd0;
            out_ptr <= 4'd0;
        end else begin
            if (close_accept) begin
                write_ptr <= write_ptr + 4'd1;
            end
            if (dispatch_step) begin
                dispatch_ptr <= dispatch_ptr + 4'd1;
            end
            if (read_step) begin
                read_ptr <= read_ptr + 4'd1;
            end
            if (desc_accept) begin
                out_ptr <= out_ptr + 4'd1;
            end
        end
    end

    // Alternate the arrays in slice order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_array <= 1'b0;
            prefix_array <= 1'b0;
            read_array <= 1'b0;
            receive_array <= 1'b0;
            out_array <= 1'b0;
        end else begin
            if (dispatch_start) begin
                dispatch_array <= ~dispatch_array;
            end
            if (prefix_end) begin
                prefix_array <= ~prefix_array;
            end
            if (read_start) begin
                read_array <= ~read_array;
            end
            if (rd_data_valid & receive_last) begin
                receive_array <= ~receive_array;
            end
            if (desc_accept & ~out_flush) begin
                out_array <= ~out_array;
            end
        end
    end

    // Track each array through prefix, read pass and descriptor
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 2; slot = slot + 1) begin
                array_state[slot] <= STATE_FREE;
                array_pos[slot] <= 2'd0;
                array_final[slot] <= 9'd0;
                array_owned[slot] <= 1'b0;
                array_done[slot] <= 1'b0;
            end
        end else begin
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (dispatch_start & (dispatch_array == slot[0])) begin
                    array_state[slot] <= STATE_PREFIX;
                end else if (read_start & (read_array == slot[0])) begin
                    array_state[slot] <= STATE_READING;
                    array_pos[slot] <= entry_pos[read_ptr[2:0]];
                    array_final[slot] <= entry_final;
                end else if (prefix_end & (prefix_array == slot[0])) begin
                    array_state[slot] <= STATE_READY;
                end else if (rd_data_valid & receive_last & (receive_array == slot[0])) begin
                    array_state[slot] <= STATE_FREE;
                end

                if (read_start & (read_array == slot[0])) begin
                    array_owned[slot] <= 1'b1;
                end else if (capture_valid & capture_last & (capture_array == slot[0])) begin
                    array_done[slot] <= 1'b1;
                end else if (desc_accept & ~out_flush & (out_array == slot[0])) begin
                    array_owned[slot] <= 1'b0;
                    array_done[slot] <= 1'b0;
                end
            end
        end
    end

    // Step the read pass
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_pos <= 2'd0;
            read_index <= 9'd0;
            read_final <= 9'd0;
        end else if (read_start) begin
            read_active <= 1'b1;
            read_pos <= entry_pos[read_ptr[2:0]];
            read_index <= 9'd0;
            read_final <= entry_final;
        end else if (read_accept) begin
            read_active <= ~read_last;
            read_index <= read_index + 9'd1;
        end
    end

    // Capture the returned hit and its bin
    // The data registers load every cycle, qualified by the valid bit, so no
    // enable fans out to them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_index <= 9'd0;
            capture_valid <= 1'b0;
            capture_last <= 1'b0;
            capture_array <= 1'b0;
            capture_select <= {2*NBINS{1'b0}};
            capture_hit <= 48'd0;
            free_pulse <= 1'b0;
            free_position <= 2'd0;
        end else begin
            capture_valid <= rd_data_valid;
            capture_last <= receive_last;
            capture_array <= receive_array;
            capture_select <= data_select;
            capture_hit <= rd_data;
            free_pulse <= rd_data_valid & receive_last;
            if (rd_data_valid) begin
                receive_index <= receive_last ? 9'd0 : receive_index + 9'd1;
                free_position <= array_pos[receive_array];
            end
        end
    end

    assign free_valid = free_pulse;
    assign free_pos = free_position;

    // Gate each offset array
    assign array_enable[0] = (pfx_valid & ~prefix_array) | (settle_valid & ~settle_array);
    assign array_enable[1] = (pfx_valid & prefix_array) | (settle_valid & settle_array);

    genvar array;
    genvar bin;
    generate
        for (array = 0; array < 2; array = array + 1) begin : gen_offsets
            gl_ckgate u_gate (
                .clk  (clk),
                .en   (array_enable[array]),
                .te   (scan_en),
                .gclk (array_clock[array])
            );

            for (bin = 0; bin < NBINS; bin = bin + 1) begin : gen_bin
                localparam integer GROUP_INDEX = bin / 4;
                localparam [3:0] GROUP = GROUP_INDEX[3:0];
                localparam LANE = bin % 4;

                reg  [9:0] value;
                wire       load;
                wire       step;

                assign load = pfx_valid & (prefix_array == array) & (pfx_group == GROUP);
                assign step = settle_valid & (settle_array == array) & settle_select[bin];

                // Load from the prefix, or step past a placed hit
                always @(posedge array_clock[array] or negedge rst_n) begin
                    if (!rst_n) begin
                        value <= 10'd0;
                    end else if (load) begin
                        value <= pfx_offset[10 * LANE +: 10];
                    end else if (step) begin
                        value <= settle_next;
                    end
                end

                assign offset[array][bin] = value;
            end
        end
    endgenerate

    // Read the offset of the hit's bin
    // The previous hit's step is still being written back, so a hit of the
    // same bin takes its value from the write-back register.
    always @(*) begin
        stored_offset = 10'd0;
        for (slot = 0; slot < 2 * NBINS; slot = slot + 1) begin
            if (capture_select[slot]) begin
                stored_offset = stored_offset | offset[slot / NBINS][slot % NBINS];
            end
        end
    end

    assign capture_bins = capture_select[NBINS-1:0] | capture_select[2*NBINS-1:NBINS];
    assign forward = settle_valid & (settle_array == capture_array) & ((settle_select & capture_bins) != {NBINS{1'b0}});
    assign rmw_offset = forward ? settle_next : stored_offset;

    // Place the hit and step its bin's offset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_valid <= 1'b0;
            settle_array <= 1'b0;
            settle_select <= {NBINS{1'b0}};
            settle_next <= 10'd0;
            write_valid <= 1'b0;
            write_sel <= 1'b0;
            write_addr <= 9'd0;
            write_data <= 48'd0;
        end else begin
            settle_valid <= capture_valid;
            settle_array <= capture_array;
            settle_select <= capture_bins;
            settle_next <= rmw_offset + 10'd1;
            write_valid <= capture_valid;
            write_sel <= capture_array;
            write_addr <= rmw_offset[8:0];
            write_data <= capture_hit;
        end
    end

    assign sb_wr_valid = write_valid;
    assign sb_wr_sel = write_sel;
    assign sb_wr_addr = write_addr;
    assign sb_wr_data = write_data;

endmodule
