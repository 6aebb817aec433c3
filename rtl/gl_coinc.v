// Veto and coincidence scanner

module gl_coinc (
    input         clk,
    input         rst_n,
    input         out_valid,
    input         out_flush,
    input         out_first,
    input  [47:0] out_hit,
    input  [9:0]  out_count,
    input  [2:0]  out_flags,
    output        out_ready,
    input  [9:0]  veto_win,
    input  [9:0]  coinc_win,
    output        rec_valid,
    output        rec_header,
    output [35:0] rec_data,
    input         rec_ready,
    input         status_clear,
    output [15:0] vetoed_cnt
);

    reg         input_valid;
    reg         input_flush;
    reg         input_first;
    reg  [47:0] input_hit;
    reg  [9:0]  input_count;
    reg  [2:0]  input_flags;

    reg  [7:0]  window_valid;
    reg  [7:0]  window_veto;
    reg  [7:0]  window_first;
    reg  [47:0] window_hit [0:7];
    reg  [9:0]  window_count [0:7];
    reg  [2:0]  window_flags [0:7];

    reg  [7:0]  history_valid;
    reg  [21:0] history_time [0:7];
    reg  [9:0]  history_channel [0:7];

    reg         record_valid;
    reg         record_header;
    reg  [35:0] record_data;
    reg  [15:0] vetoed_count;

    reg  [6:0]  veto_near;
    reg  [7:0]  group_near;
    wire [6:0]  window_guard;
    wire [6:0]  veto_strike;
    wire [7:0]  window_veto_next;
    integer     index;

    // Successor test without a carry chain
    // b + 1 flips a run of low bits of b, ones to zeros and the bit above to one.
    // The run must end inside the word, so all ones followed by zero is not a step.
    function automatic one_step_12;
        input [11:0] value_a;
        input [11:0] value_b;
        reg   [11:0] flipped;
        begin
            flipped = value_a ^ value_b;
            one_step_12 = (flipped != 12'h000) && ((value_b & flipped) == {1'b0, flipped[11:1]});
        end
    endfunction

    function automatic one_step_10;
        input [9:0] value_a;
        input [9:0] value_b;
        reg   [9:0] flipped;
        begin
            flipped = value_a ^ value_b;
            one_step_10 = (flipped != 10'h000) && ((value_b & flipped) == {1'b0, flipped[9:1]});
        end
    endfunction

    // Time distance within a window
    // The coarse parts are equal or one apart (coarse time wraps), so only the
    // fine parts need a subtractor, and no carry runs through all 22 bits.
    function automatic near_in_time;
        input [21:0] time_a;
        input [21:0] time_b;
        input [9:0]  limit;
        reg          coarse_equal;
        reg          coarse_ahead;
        reg          coarse_behind;
        reg   [10:0] fine_difference;
        reg          short_ok;
        reg          long_ok;
        begin
            coarse_equal = (time_a[21:10] == time_b[21:10]);
            coarse_ahead = one_step_12(time_a[21:10], time_b[21:10]) || ((time_a[21:10] == 12'h000) && (time_b[21:10] == 12'hfff));
            coarse_behind = one_step_12(time_b[21:10], time_a[21:10]) || ((time_b[21:10] == 12'h000) && (time_a[21:10] == 12'hfff));
            fine_difference = {1'b0, time_a[9:0]} - {1'b0, time_b[9:0]};
            short_ok = (fine_difference[9:0] <= limit);
            long_ok = (({1'b0, fine_difference[9:0]} + {1'b0, limit}) >= 11'd1024);
            if (fine_difference[10]) begin
                near_in_time = (coarse_equal && long_ok) || (coarse_ahead && short_ok);
            end else begin
                near_in_time = (coarse_equal && short_ok) || (coarse_behind && long_ok);
            end
        end
    endfunction

    // Channel distance of one at most
    // Channels do not wrap, so 0 and 1023 are far apart.
    function automatic adjacent_channel;
        input [9:0] channel_a;
        input [9:0] channel_b;
        begin
            adjacent_channel = (channel_a == channel_b) || one_step_10(channel_a, channel_b) || one_step_10(channel_b, channel_a);
        end
    endfunction

    // Decide this cycle's step
    // A header leaves as soon as its slice's first hit is the oldest entry, so it
    // seldom waits for the push that moves that hit out. Only a sent first hit
    // needs two records, and its push waits one cycle behind the header.
    wire        leaving_valid = window_valid[7];
    wire        leaving_first = window_first[7];
    wire        leaving_veto = window_veto[7];
    wire        leaving_sent = leaving_valid & ~leaving_veto;
    wire        leaving_records = leaving_valid & (leaving_first | ~leaving_veto);
    wire        leaving_two = leaving_sent & leaving_first;
    wire        window_empty = (window_valid == 8'h00);
    wire        slot_free = ~record_valid | rec_ready;
    wire        header_go = leaving_valid & leaving_first & slot_free;
    wire        shift_want = input_valid & (~input_flush | ~window_empty);
    wire        shift_go = shift_want & ~leaving_two & (~leaving_records | slot_free);
    wire        arrive_go = shift_go & ~input_flush;
    wire        event_go = shift_go & leaving_sent;
    wire        flush_go = input_valid & input_flush & window_empty;
    wire        vetoed_go = shift_go & leaving_valid & leaving_veto;

    assign out_ready = ~input_valid | arrive_go | flush_go;

    // Register the arriving item
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else if (out_ready) begin
            input_valid <= out_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_flush <= 1'b0;
            input_first <= 1'b0;
            input_hit <= 48'd0;
            input_count <= 10'd0;
            input_flags <= 3'd0;
        end else if (out_ready && out_valid) begin
            input_flush <= out_flush;
            input_first <= out_first;
            input_hit <= out_hit;
            input_count <= out_count;
            input_flags <= out_flags;
        end
    end

    // Compare the arriving hit with the seven newest entries
    always @(*) begin
        for (index = 0; index < 7; index = index + 1) begin
            veto_near[index] = window_valid[index] & near_in_time(input_hit[47:26], window_hit[index][47:26], veto_win);
        end
    end

    genvar position;
    generate
        for (position = 0; position < 7; position = position + 1) begin : guard_bits
            assign window_guard[position] = window_hit[position][1];
        end
    endgenerate

    // Mark vetoes in both directions
    // A flush token shifts a bubble in, and the stale hit register must strike nothing.
    assign veto_strike = {7{input_hit[1] & ~input_flush}} & veto_near;
    assign window_veto_next[0] = input_hit[1] | (|(veto_near & window_guard));
    assign window_veto_next[7:1] = window_veto[6:0] | veto_strike;

    // Shift the window
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 8'h00;
            window_veto <= 8'h00;
        end else if (shift_go) begin
            window_valid <= {window_valid[6:0], arrive_go};
            window_veto <= window_veto_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_first <= 8'h00;
        end else if (shift_go) begin
            window_first <= {window_first[6:0], arrive_go & input_first};
        end else if (header_go) begin
            window_first[7] <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 8; index = index + 1) begin
                window_hit[index] <= 48'd0;
                window_count[index] <= 10'd0;
                window_flags[index] <= 3'd0;
            end
        end else if (shift_go) begin
            window_hit[0] <= input_hit;
            window_count[0] <= input_count;
            window_flags[0] <= input_flags;
            for (index = 1; index < 8; index = index + 1) begin
                window_hit[index] <= window_hit[index - 1];
                window_count[index] <= window_count[index - 1];
                window_flags[index] <= window_flags[index - 1];
            end
        end
    end

    // Compare the leaving hit with the sent history
    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            group_near[index] = history_valid[index]
                              & adjacent_channel(window_hit[7][25:16], history_channel[index])
                              & near_in_time(window_hit[7][47:26], history_time[index], coinc_win);
        end
    end

    // Keep the last eight sent hits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_valid <= 8'h00;
        end else if (flush_go) begin
            history_valid <= 8'h00;
        end else if (event_go) begin
            history_valid <= {history_valid[6:0], 1'b1};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 8; index = index + 1) begin
                history_time[index] <= 22'd0;
                history_channel[index] <= 10'd0;
            end
        end else if (event_go) begin
            history_time[0] <= window_hit[7][47:26];
            history_channel[0] <= window_hit[7][25:16];
            for (index = 1; index < 8; index = index + 1) begin
                history_time[index] <= history_time[index - 1];
                history_channel[index] <= history_channel[index - 1];
            end
        end
    end

    // Load the output record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else if (header_go || event_go) begin
            record_valid <= 1'b1;
        end else if (rec_ready) begin
            record_valid <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_header <= 1'b0;
            record_data <= 36'd0;
        end else if (header_go) begin
            record_header <= 1'b1;
            record_data <= {window_hit[7][47:36], 2'b00, window_count[7], 9'd0, window_flags[7]};
        end else if (event_go) begin
            record_header <= 1'b0;
            record_data <= {window_hit[7][35:26], window_hit[7][25:16], window_hit[7][15:2], window_hit[7][0], ~(|group_near)};
        end
    end

    assign rec_valid = record_valid;
    assign rec_header = record_header;
    assign rec_data = record_data;

    // Count vetoed and guard hits
    // A clear keeps this cycle's hit, so the snapshot and the new count share none.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vetoed_count <= 16'd0;
        end else if (status_clear) begin
            vetoed_count <= {15'd0, vetoed_go};
        end else if (vetoed_go) begin
            vetoed_count <= vetoed_count + 16'd1;
        end
    end

    assign vetoed_cnt = vetoed_count;

endmodule
