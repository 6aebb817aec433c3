// Slice buffers

module gl_slicebuf (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         sb_wr_valid,
    input         sb_wr_sel,
    input  [8:0]  sb_wr_addr,
    input  [47:0] sb_wr_data,
    input         desc_valid,
    input         desc_flush,
    input         desc_sel,
    input  [9:0]  desc_count,
    input  [2:0]  desc_flags,
    output        desc_ready,
    output [1:0]  sb_free,
    input         out_ready,
    output        out_valid,
    output        out_flush,
    output        out_first,
    output [47:0] out_hit,
    output [9:0]  out_count,
    output [2:0]  out_flags
);

    // Descriptor queue: an entry stays until its first beat leaves
    reg         entry_flush [0:3];
    reg         entry_sel [0:3];
    reg  [9:0]  entry_count [0:3];
    reg  [2:0]  entry_flags [0:3];
    reg  [2:0]  write_ptr;
    reg  [2:0]  issue_ptr;
    reg  [2:0]  out_ptr;
    reg  [1:0]  full;

    // Reader
    reg  [8:0]  read_index;

    // Memory port registers
    reg  [1:0]  port_men;
    reg  [1:0]  port_wen;
    reg  [1:0]  port_ren;
    reg  [8:0]  port_addr [0:1];
    reg  [47:0] port_din;

    // Beat pipeline: port, memory output, capture
    reg         port_valid;
    reg         port_flush;
    reg         port_first;
    reg         port_sel;
    reg         memory_valid;
    reg         memory_flush;
    reg         memory_first;
    reg         memory_sel;
    reg         capture_valid;
    reg         capture_flush;
    reg         capture_first;
    reg         capture_sel;

    // Output FIFO
    reg         fifo_flush [0:3];
    reg         fifo_first [0:3];
    reg  [47:0] fifo_hit [0:3];
    reg  [1:0]  fifo_head;
    reg  [1:0]  fifo_tail;
    reg  [2:0]  fifo_count;

    wire        out_ahead;
    wire [2:0]  oldest_ptr;
    wire        queue_full;
    wire        desc_accept;
    wire        issue_pending;
    wire        issue_flush;
    wire        issue_sel;
    wire [9:0]  issue_count;
    wire [9:0]  read_next;
    wire        issue_last;
    wire [2:0]  occupancy;
    wire        out_accept;
    wire        credit;
    wire        issue;
    wire [1:0]  write_here;
    wire [1:0]  read_here;
    wire [1:0]  capture_enable;
    wire [1:0]  capture_clock;
    wire [47:0] capture_hit [0:1];
    integer     slot;

    // Accept descriptors
    // A slice's first beat can leave before its last read is issued, so the
    // queue counts from whichever of the two pointers is behind.
    assign out_ahead = ((issue_ptr - out_ptr) == 3'd7);
    assign oldest_ptr = out_ahead ? issue_ptr : out_ptr;
    assign queue_full = (write_ptr[2] != oldest_ptr[2]) & (write_ptr[1:0] == oldest_ptr[1:0]);
    assign desc_ready = ~queue_full;
    assign desc_accept = desc_valid & ~queue_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                entry_flush[slot] <= 1'b0;
                entry_sel[slot] <= 1'b0;
                entry_count[slot] <= 10'd0;
                entry_flags[slot] <= 3'd0;
            end
        end else if (desc_accept) begin
            entry_flush[write_ptr[1:0]] <= desc_flush;
            entry_sel[write_ptr[1:0]] <= desc_sel;
            entry_count[write_ptr[1:0]] <= desc_count;
            entry_flags[write_ptr[1:0]] <= desc_flags;
        end
    end

    // Issue a read when the FIFO has room for every beat in flight
    assign issue_pending = (issue_ptr != write_ptr);
    assign issue_flush = entry_flush[issue_ptr[1:0]];
    assign issue_sel = entry_sel[issue_ptr[1:0]];
    assign issue_count = entry_count[issue_ptr[1:0]];
    assign read_next = {1'b0, read_index} + 10'd1;
    assign issue_last = issue_flush | (read_next == issue_count);
    assign out_accept = (fifo_count != 3'd0) & out_ready;
    assign occupancy = fifo_count + {2'd0, port_valid} + {2'd0, memory_valid} + {2'd0, capture_valid};
    assign credit = (occupancy < 3'd4) | out_accept;
    assign issue = issue_pending & credit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            issue_ptr <= 3'd0;
            out_ptr <= 3'd0;
            read_index <= 9'd0;
        end else begin
            if (desc_accept) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (issue) begin
                read_index <= issue_last ? 9'd0 : read_next[8:0];
            end
            if (issue & issue_last) begin
                issue_ptr <= issue_ptr + 3'd1;
            end
            if (out_accept & (fifo_first[fifo_head] | fifo_flush[fifo_head])) begin
                out_ptr <= out_ptr + 3'd1;
            end
        end
    end

    // Mark a buffer full from its descriptor to its last read
    // The buffer is free as soon as its last read is issued. The sort's first
    // write into it follows a bank read, many cycles after that read is done.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 2'b00;
        end else begin
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (desc_accept & ~desc_flush & (desc_sel == slot[0])) begin
                    full[slot] <= 1'b1;
                end else if (issue & issue_last & ~issue_flush & (issue_sel == slot[0])) begin
                    full[slot] <= 1'b0;
                end
            end
        end
    end

    assign sb_free = ~full;

    // Load the port registers; a write wins
    assign write_here[0] = sb_wr_valid & ~sb_wr_sel;
    assign write_here[1] = sb_wr_valid & sb_wr_sel;
    assign read_here[0] = issue & ~issue_flush & ~issue_sel;
    assign read_here[1] = issue & ~issue_flush & issue_sel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_men <= 2'b00;
            port_wen <= 2'b00;
            port_ren <= 2'b00;
            port_addr[0] <= 9'd0;
            port_addr[1] <= 9'd0;
            port_din <= 48'd0;
        end else begin
            port_men <= write_here | read_here;
            port_wen <= write_here;
            port_ren <= read_here & ~write_here;
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (write_here[slot]) begin
                    port_addr[slot] <= sb_wr_addr;
                end else if (read_here[slot]) begin
                    port_addr[slot] <= read_index;
                end
            end
            if (sb_wr_valid) begin
                port_din <= sb_wr_data;
            end
        end
    end

    // Carry each beat down the pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_flush <= 1'b0;
            port_first <= 1'b0;
            port_sel <= 1'b0;
            memory_valid <= 1'b0;
            memory_flush <= 1'b0;
            memory_first <= 1'b0;
            memory_sel <= 1'b0;
            capture_valid <= 1'b0;
            capture_flush <= 1'b0;
            capture_first <= 1'b0;
            capture_sel <= 1'b0;
        end else begin
            port_valid <= issue;
            port_flush <= issue_flush;
            port_first <= ~issue_flush & (read_index == 9'd0);
            port_sel <= issue_sel;
            memory_valid <= port_valid;
            memory_flush <= port_flush;
            memory_first <= port_first;
            memory_sel <= port_sel;
            capture_valid <= memory_valid;
            capture_flush <= memory_flush;
            capture_first <= memory_first;
            capture_sel <= memory_sel;
        end
    end

    // Slice buffers
    // verilator lint_off UNUSEDSIGNAL
    // A hit fills 48 of the 64 bits
    wire [63:0] sb0_dout;
    wire [63:0] sb1_dout;
    // verilator lint_on UNUSEDSIGNAL

    gl_sram512x64 u_sb0 (
        .clk  (clk),
        .men  (port_men[0]),
        .wen  (port_wen[0]),
        .ren  (port_ren[0]),
        .addr (port_addr[0]),
        .din  ({16'd0, port_din}),
        .dout (sb0_dout)
    );

    gl_sram512x64 u_sb1 (
        .clk  (clk),
        .men  (port_men[1]),
        .wen  (port_wen[1]),
        .ren  (port_ren[1]),
        .addr (port_addr[1]),
        .din  ({16'd0, port_din}),
        .dout (sb1_dout)
    );

    // Capture flops beside each buffer
    genvar memory;
    generate
        for (memory = 0; memory < 2; memory = memory + 1) begin : gen_memory
            wire [47:0] dout;
            reg  [47:0] hit;

            assign dout = (memory == 0) ? sb0_dout[47:0] : sb1_dout[47:0];

            assign capture_enable[memory] = memory_valid & ~memory_flush & (memory_sel == memory);

            // The read data has about 1.1 ns left at the slow corner, so the capture flops take it with no logic before them
            gl_ckgate u_capture_gate (
                .clk  (clk),
                .en   (capture_enable[memory]),
                .te   (scan_en),
                .gclk (capture_clock[memory])
            );

            always @(posedge capture_clock[memory] or negedge rst_n) begin
                if (!rst_n) begin
                    hit <= 48'd0;
                end else begin
                    hit <= dout;
                end
            end

            assign capture_hit[memory] = hit;
        end
    endgenerate

    // Queue beats for the scanner
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 3'd0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                fifo_flush[slot] <= 1'b0;
                fifo_first[slot] <= 1'b0;
                fifo_hit[slot] <= 48'd0;
            end
        end else begin
            if (capture_valid) begin
                fifo_flush[fifo_tail] <= capture_flush;
                fifo_first[fifo_tail] <= capture_first;
                fifo_hit[fifo_tail] <= capture_flush ? 48'd0 : capture_hit[capture_sel];
                fifo_tail <= fifo_tail + 2'd1;
            end
            if (out_accept) begin
                fifo_head <= fifo_head + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, capture_valid} - {2'd0, out_accept};
        end
    end

    assign out_valid = (fifo_count != 3'd0);
    assign out_flush = fifo_flush[fifo_head];
    assign out_first = fifo_first[fifo_head];
    assign out_hit = fifo_hit[fifo_head];
    assign out_count = entry_count[out_ptr[1:0]];
    assign out_flags = entry_flags[out_ptr[1:0]];

endmodule
