// Hit merge and slice ring

module gl_merge (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             l0_valid,
    input      [47:0] l0_data,
    input             l1_valid,
    input      [47:0] l1_data,
    input      [1:0]  link_en,
    input      [15:0] lag_max,
    input      [15:0] idle_max,
    input             status_clear,
    input             close_ready,
    input             free_valid,
    input      [1:0]  free_pos,
    output            l0_pop,
    output            l1_pop,
    output reg        wr_valid,
    output reg [2:0]  wr_bank,
    output reg [7:0]  wr_addr,
    output reg [47:0] wr_data,
    output reg [2:0]  wr_stamp,
    output reg [2:0]  cycle,
    output            inc_valid,
    output     [1:0]  inc_pos,
    output     [9:0]  inc_fine,
    output reg        close_valid,
    output reg        close_flush,
    output reg [1:0]  close_pos,
    output reg [11:0] close_coarse,
    output reg [9:0]  close_count,
    output reg [2:0]  close_flags,
    output reg [11:0] late_cnt,
    output reg [11:0] overflow_cnt,
    output reg [11:0] busy_cnt,
    output reg [11:0] jump_cnt,
    output reg [11:0] forced_cnt
);

    localparam STATE_RUN       = 2'd0;
    localparam STATE_CLOSE_ALL = 2'd1;
    localparam STATE_FLUSH     = 2'd2;
    localparam STATE_HELD      = 2'd3;

    // Merge register
    reg         merge_valid;
    reg         merge_link;
    reg  [47:0] merge_hit;

    // Held far-ahead hits
    reg  [1:0]  held_valid;
    reg  [47:0] held_hit0;
    reg  [47:0] held_hit1;

    // Ring base and watermarks
    reg  [11:0] base;
    reg         base_valid;
    reg  [11:0] watermark0;
    reg  [11:0] watermark1;
    reg  [1:0]  watermark_valid;

    // Ring positions
    reg  [9:0]  slice_count [0:3];
    reg  [3:0]  slice_busy;
    reg  [3:0]  slice_overflow;

    // Timers
    reg  [15:0] lag_timer;
    reg  [15:0] idle_timer;

    // Sequencer
    reg  [1:0]  state;
    reg  [1:0]  close_step;
    reg  [1:0]  held_pending;
    reg         held_older1;

    // Events for the status counters
    reg         late_seen;
    reg         overflow_seen;
    reg         busy_seen;
    reg         jump_seen;
    reg         forced_seen;

    wire        link0_ready;
    wire        link1_ready;
    wire        take_link0;
    wire        take_link1;
    wire        take;
    wire        merge_load;
    wire        consume;

    wire        run;
    wire        in_held;
    wire [1:0]  held_todo;
    wire        held_pick;
    wire        item_link;
    wire        item_from_held;
    wire [47:0] item_hit;
    wire [11:0] item_coarse;
    wire [1:0]  item_pos;
    wire [2:0]  late_candidates;
    wire [2:0]  far_candidates;
    wire [1:0]  item_select;
    wire        item_late;
    wire        item_near;
    wire        item_far;
    wire [9:0]  item_count;
    wire        item_busy;
    wire        item_full;

    wire [1:0]  passed;
    wire        all_passed;
    wire        any_passed;
    wire        lag_expired;
    wire [1:0]  base_pos;
    wire        base_has_hits;
    wire        close_fire;
    wire [3:0]  position_has_hits;
    wire        idle_fire;

    wire        judge_run;
    wire        judge_again;
    wire        judge;
    wire        wait_free;
    wire        write;
    wire        drop_late;
    wire        drop_busy;
    wire        drop_overflow;
    wire        hold;
    wire        merge_before_held;
    wire        jump_confirm;
    wire        jump_drop;
    wire        held_done;
    wire        forced_event;

    wire [1:0]  step_pos;
    wire        step_has_hits;
    wire        step_close;
    wire        step_advance;
    wire        flush_emit;

    wire        merge_clock;
    wire        held_clock0;
    wire        held_clock1;
    wire        station_clock;
    wire        held_load0;
    wire        held_load1;

    integer     position;

    // Step a saturating status counter
    // A clear keeps the event of its own cycle, because the snapshot has
    // already taken the value before it.
    function automatic [11:0] counter_next;
        input [11:0] value;
        input        event_seen;
        input        clear;
        begin
            if (clear) begin
                counter_next = {11'd0, event_seen};
            end else if (event_seen && value != 12'hfff) begin
                counter_next = value + 12'd1;
            end else begin
                counter_next = value;
            end
        end
    endfunction

    // Tell whether time a comes before time b, modulo 4096
    function automatic earlier;
        input [11:0] a;
        input [11:0] b;
        begin
            earlier = ((a - b) >= 12'd2048);
        end
    endfunction

    // Tell whether time a lies four or more slices after time b
    function automatic far_ahead;
        input [11:0] a;
        input [11:0] b;
        begin
            far_ahead = ((a - b) >= 12'd4) && ((a - b) < 12'd2048);
        end
    endfunction

    // Select the older head
    assign link0_ready = l0_valid & link_en[0];
    assign link1_ready = l1_valid & link_en[1];
    assign take_link1 = link1_ready & (~link0_ready | earlier(l1_data[47:36], l0_data[47:36]));
    assign take_link0 = link0_ready & ~take_link1;
    assign merge_load = ~merge_valid | consume;
    assign take = merge_load & (take_link0 | take_link1);

    // Pop the taken head and every disabled head
    assign l0_pop = (l0_valid & ~link_en[0]) | (take_link0 & merge_load);
    assign l1_pop = (l1_valid & ~link_en[1]) | (take_link1 & merge_load);

    // Pick the item to judge
    assign run = (state == STATE_RUN);
    assign in_held = (state == STATE_HELD);
    assign held_todo = held_pending & held_valid;
    assign held_pick = held_todo[1] & (~held_todo[0] | held_older1);
    assign item_link = in_held ? held_pick : merge_link;
    assign item_from_held = in_held | held_valid[merge_link];
    assign item_hit = item_from_held ? (item_link ? held_hit1 : held_hit0) : merge_hit;
    assign item_coarse = item_hit[47:36];
    assign item_pos = item_coarse[1:0];

    // Place every candidate against the base, then select
    // Comparing all three in parallel keeps the wide mux off the subtractors.
    assign late_candidates[0] = earlier(merge_hit[47:36], base);
    assign late_candidates[1] = earlier(held_hit0[47:36], base);
    assign late_candidates[2] = earlier(held_hit1[47:36], base);
    assign far_candidates[0] = far_ahead(merge_hit[47:36], base);
    assign far_candidates[1] = far_ahead(held_hit0[47:36], base);
    assign far_candidates[2] = far_ahead(held_hit1[47:36], base);
    assign item_select = item_from_held ? (item_link ? 2'd2 : 2'd1) : 2'd0;
    assign item_late = base_valid & late_candidates[item_select];
    assign item_far = base_valid & far_candidates[item_select];
    assign item_near = ~item_late & ~item_far;
    assign item_count = slice_count[item_pos];
    assign item_busy = slice_busy[item_pos];
    assign item_full = item_count[9];

    // Compare the watermarks with the base
    assign passed[0] = link_en[0] & watermark_valid[0] & (watermark0 != base) & ~earlier(watermark0, base);
    assign passed[1] = link_en[1] & watermark_valid[1] & (watermark1 != base) & ~earlier(watermark1, base);
    assign all_passed = (link_en != 2'b00) & ((passed | ~link_en) == 2'b11);
    assign any_passed = |passed;
    assign lag_expired = (lag_timer >= lag_max);

    // Decide a close of the base slice
    assign base_pos = base[1:0];
    assign base_has_hits = ~slice_busy[base_pos] & (slice_count[base_pos] != 10'd0);
    assign close_fire = run & base_valid & ~close_valid & (all_passed | (any_passed & lag_expired));

    // Decide an idle flush
    assign position_has_hits[0] = ~slice_busy[0] & (slice_count[0] != 10'd0);
    assign position_has_hits[1] = ~slice_busy[1] & (slice_count[1] != 10'd0);
    assign position_has_hits[2] = ~slice_busy[2] & (slice_count[2] != 10'd0);
    assign position_has_hits[3] = ~slice_busy[3] & (slice_count[3] != 10'd0);
    assign idle_fire = run & base_valid & ~merge_valid & ~close_fire & (idle_timer >= idle_max);

    // Judge one item a cycle
    // A hit that loads the base waits while its position is still sorting,
    // so that a jump or flush onto a busy position loses no hit.
    assign judge_run = run & merge_valid & ~close_fire;
    assign judge_again = judge_run & held_valid[merge_link];
    assign judge = judge_run | (in_held & (held_todo != 2'b00));
    assign wait_free = judge & ~base_valid & item_busy;
    assign write = judge & item_near & ~item_busy & ~item_full;
    assign drop_late = judge & item_late;
    assign drop_busy = judge & base_valid & item_near & item_busy;
    assign drop_overflow = judge & item_near & ~item_busy & item_full;
    assign hold = judge & ~judge_again & item_far;
    assign merge_before_held = merge_link ? earlier(merge_hit[47:36], held_hit1[47:36]) : earlier(merge_hit[47:36], held_hit0[47:36]);
    assign jump_confirm = judge_again & item_far & ~merge_before_held;
    assign jump_drop = judge_again & item_far & merge_before_held;
    assign held_done = (judge_again | in_held) & judge & ~item_far & ~wait_free;
    assign consume = judge_run & ~judge_again & ~wait_free;
    assign forced_event = jump_confirm | (idle_fire & (position_has_hits != 4'd0));

    // Close every open slice in ring order
    assign step_pos = base_pos + close_step;
    assign step_has_hits = position_has_hits[step_pos];
    assign step_close = (state == STATE_CLOSE_ALL) & step_has_hits & ~close_valid;
    assign step_advance = (state == STATE_CLOSE_ALL) & (~step_has_hits | ~close_valid);
    assign flush_emit = (state == STATE_FLUSH) & ~close_valid;

    // Gate the wide registers
    assign held_load0 = hold & ~in_held & ~merge_link;
    assign held_load1 = hold & ~in_held & merge_link;

    gl_ckgate u_merge_gate (
        .clk  (clk),
        .en   (take),
        .te   (scan_en),
        .gclk (merge_clock)
    );

    gl_ckgate u_held_gate0 (
        .clk  (clk),
        .en   (held_load0),
        .te   (scan_en),
        .gclk (held_clock0)
    );

    gl_ckgate u_held_gate1 (
        .clk  (clk),
        .en   (held_load1),
        .te   (scan_en),
        .gclk (held_clock1)
    );

    gl_ckgate u_station_gate (
        .clk  (clk),
        .en   (write),
        .te   (scan_en),
        .gclk (station_clock)
    );

    // Load the merge register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else if (merge_load) begin
            merge_valid <= take_link0 | take_link1;
        end
    end

    always @(posedge merge_clock or negedge rst_n) begin
        if (!rst_n) begin
            merge_link <= 1'b0;
            merge_hit <= 48'd0;
        end else begin
            merge_link <= take_link1;
            merge_hit <= take_link1 ? l1_data : l0_data;
        end
    end

    // Hold far-ahead hits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 2'b00;
        end else begin
            if (held_load0) begin
                held_valid[0] <= 1'b1;
            end else if ((held_done | jump_drop) & ~item_link) begin
                held_valid[0] <= 1'b0;
            end
            if (held_load1) begin
                held_valid[1] <= 1'b1;
            end else if ((held_done | jump_drop) & item_link) begin
                held_valid[1] <= 1'b0;
            end
            if (!link_en[0]) begin
                held_valid[0] <= 1'b0;
            end
            if (!link_en[1]) begin
                held_valid[1] <= 1'b0;
            end
        end
    end

    // Order the held hits ahead of a flush
    // One cycle late is safe: the close and flush steps always come between
    // the last load of a held hit and its judgement in the held state.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_older1 <= 1'b0;
        end else begin
            held_older1 <= earlier(held_hit1[47:36], held_hit0[47:36]);
        end
    end

    always @(posedge held_clock0 or negedge rst_n) begin
        if (!rst_n) begin
            held_hit0 <= 48'd0;
        end else begin
            held_hit0 <= merge_hit;
        end
    end

    always @(posedge held_clock1 or negedge rst_n) begin
        if (!rst_n) begin
            held_hit1 <= 48'd0;
        end else begin
            held_hit1 <= merge_hit;
        end
    end

    // Step the sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_RUN;
            close_step <= 2'd0;
            held_pending <= 2'b00;
        end else begin
            case (state)
                STATE_RUN: begin
                    close_step <= 2'd0;
                    if (idle_fire) begin
                        state <= STATE_CLOSE_ALL;
                        held_pending <= 2'b11;
                    end else if (jump_confirm) begin
                        state <= STATE_CLOSE_ALL;
                        held_pending <= merge_link ? 2'b10 : 2'b01;
                    end
                end
                STATE_CLOSE_ALL: begin
                    if (step_advance) begin
                        close_step <= close_step + 2'd1;
                        if (close_step == 2'd3) begin
                            state <= STATE_FLUSH;
                        end
                    end
                end
                STATE_FLUSH: begin
                    if (flush_emit) begin
                        state <= STATE_HELD;
                    end
                end
                default: begin
                    if (held_todo == 2'b00) begin
                        state <= STATE_RUN;
                    end else if (!wait_free) begin
                        held_pending[held_pick] <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Track the base
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= 12'd0;
            base_valid <= 1'b0;
        end else if (close_fire) begin
            base <= base + 12'd1;
        end else if (flush_emit) begin
            base_valid <= 1'b0;
        end else if (write & ~base_valid) begin
            base <= item_coarse;
            base_valid <= 1'b1;
        end
    end

    // Track the watermarks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watermark0 <= 12'd0;
            watermark1 <= 12'd0;
            watermark_valid <= 2'b00;
        end else begin
            if (flush_emit) begin
                watermark_valid <= 2'b00;
            end else if (write) begin
                if (item_link) begin
                    watermark1 <= item_coarse;
                    watermark_valid[1] <= 1'b1;
                end else begin
                    watermark0 <= item_coarse;
                    watermark_valid[0] <= 1'b1;
                end
            end
            if (!link_en[0]) begin
                watermark_valid[0] <= 1'b0;
            end
            if (!link_en[1]) begin
                watermark_valid[1] <= 1'b0;
            end
        end
    end

    // Count hits and mark slices busy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (position = 0; position < 4; position = position + 1) begin
                slice_count[position] <= 10'd0;
            end
            slice_busy <= 4'd0;
            slice_overflow <= 4'd0;
        end else begin
            for (position = 0; position < 4; position = position + 1) begin
                if (free_valid && free_pos == position[1:0]) begin
                    slice_busy[position] <= 1'b0;
                    slice_count[position] <= 10'd0;
                end
                if ((close_fire && base_has_hits && base_pos == position[1:0]) || (step_close && step_pos == position[1:0])) begin
                    slice_busy[position] <= 1'b1;
                    slice_overflow[position] <= 1'b0;
                end
                if (write && item_pos == position[1:0]) begin
                    slice_count[position] <= item_count + 10'd1;
                end
                if (drop_overflow && item_pos == position[1:0]) begin
                    slice_overflow[position] <= 1'b1;
                end
            end
        end
    end

    // Run the lag and idle timers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_timer <= 16'd0;
            idle_timer <= 16'd0;
        end else begin
            if (close_fire || !any_passed) begin
                lag_timer <= 16'd0;
            end else if (lag_timer != 16'hffff) begin
                lag_timer <= lag_timer + 16'd1;
            end
            if (take || idle_fire) begin
                idle_timer <= 16'd0;
            end else if (idle_timer != 16'hffff) begin
                idle_timer <= idle_timer + 16'd1;
            end
        end
    end

    // Send closes and flush tokens
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            close_flush <= 1'b0;
            close_pos <= 2'd0;
            close_coarse <= 12'd0;
            close_count <= 10'd0;
            close_flags <= 3'd0;
        end else if (close_fire) begin
            close_valid <= 1'b1;
            close_flush <= ~base_has_hits;
            close_pos <= base_pos;
            close_coarse <= base;
            close_count <= base_has_hits ? slice_count[base_pos] : 10'd0;
            close_flags <= {base_has_hits & slice_overflow[base_pos], 1'b0, ~all_passed};
        end else if (step_close) begin
            close_valid <= 1'b1;
            close_flush <= 1'b0;
            close_pos <= step_pos;
            close_coarse <= base + {10'd0, close_step};
            close_count <= slice_count[step_pos];
            close_flags <= {slice_overflow[step_pos], 2'b10};
        end else if (flush_emit) begin
            close_valid <= 1'b1;
            close_flush <= 1'b1;
            close_pos <= base_pos;
            close_coarse <= base;
            close_count <= 10'd0;
            close_flags <= 3'b010;
        end else if (close_ready) begin
            close_valid <= 1'b0;
        end
    end

    // Load the station
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= write;
        end
    end

    always @(posedge station_clock or negedge rst_n) begin
        if (!rst_n) begin
            wr_bank <= 3'd0;
            wr_addr <= 8'd0;
            wr_data <= 48'd0;
            wr_stamp <= 3'd0;
        end else begin
            wr_bank <= {item_pos, item_count[8]};
            wr_addr <= item_count[7:0];
            wr_data <= item_hit;
            wr_stamp <= cycle;
        end
    end

    // Count cycles for the latency stamp
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= 3'd0;
        end else begin
            cycle <= cycle + 3'd1;
        end
    end

    // Increment the histogram beside the station
    assign inc_valid = wr_valid;
    assign inc_pos = wr_bank[2:1];
    assign inc_fine = wr_data[35:26];

    // Count the drops and forced closes
    // The events are registered first, to keep the counters off the judgement path.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_seen <= 1'b0;
            overflow_seen <= 1'b0;
            busy_seen <= 1'b0;
            jump_seen <= 1'b0;
            forced_seen <= 1'b0;
        end else begin
            late_seen <= drop_late;
            overflow_seen <= drop_overflow;
            busy_seen <= drop_busy;
            jump_seen <= jump_drop;
            forced_seen <= forced_event;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_cnt <= 12'd0;
            overflow_cnt <= 12'd0;
            busy_cnt <= 12'd0;
            jump_cnt <= 12'd0;
            forced_cnt <= 12'd0;
        end else begin
            late_cnt <= counter_next(late_cnt, late_seen, status_clear);
            overflow_cnt <= counter_next(overflow_cnt, overflow_seen, status_clear);
            busy_cnt <= counter_next(busy_cnt, busy_seen, status_clear);
            jump_cnt <= counter_next(jump_cnt, jump_seen, status_clear);
            forced_cnt <= counter_next(forced_cnt, forced_seen, status_clear);
        end
    end

endmodule
