// Fine-time histogram

module gl_hist #(
    parameter NBINS = 32
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         inc_valid,
    input  [1:0]  inc_pos,
    input  [9:0]  inc_fine,
    input         pfx_start,
    input  [1:0]  pfx_pos,
    output        pfx_busy,
    output        pfx_valid,
    output [3:0]  pfx_group,
    output [39:0] pfx_offset,
    output        pfx_done
);

    localparam GROUPS = (NBINS + 3) / 4;
    localparam [5:0] BIN_SCALE = NBINS[5:0];

    // verilator lint_off UNUSEDSIGNAL
    // The low ten bits are the fraction below the bin
    wire [15:0] scaled_fine;
    // verilator lint_on UNUSEDSIGNAL
    wire [5:0]  inc_bin;
    wire [4*GROUPS-1:0] group_shifted;
    wire [4*GROUPS-1:0] group_started;
    wire [4*GROUPS-1:0] select_next;
    wire        reading;
    wire        read_last;
    wire [3:0]  bank_enable;
    wire [3:0]  bank_clock;
    wire [9:0]  counter [0:4*4*GROUPS-1];
    reg  [9:0]  lane_count [0:3];

    reg  [3:0]  step_pos;
    reg  [NBINS-1:0] step_bin;
    reg  [4*GROUPS-1:0] group_select;
    reg  [3:0]  group_number;
    reg         busy;
    reg         lane_valid;
    reg         lane_last;
    reg  [3:0]  lane_group;
    reg  [9:0]  lane_zero;
    reg  [9:0]  lane_one;
    reg  [9:0]  lane_two;
    reg  [9:0]  lane_three;
    reg  [9:0]  running;
    reg         offset_valid;
    reg         offset_last;
    reg  [3:0]  offset_group;
    reg  [39:0] offset_lanes;
    integer     index;
    integer     lane_index;

    // Find a position's last group in a select
    function automatic last_of;
        input [4*GROUPS-1:0] select;
        begin
            last_of = select[GROUPS-1] | select[2*GROUPS-1] | select[3*GROUPS-1] | select[4*GROUPS-1];
        end
    endfunction

    // Register the increment as one-hot position and bin
    assign scaled_fine = {6'd0, inc_fine} * {10'd0, BIN_SCALE};
    assign inc_bin = scaled_fine[15:10];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_pos <= 4'd0;
            step_bin <= {NBINS{1'b0}};
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                step_pos[index] <= inc_valid & (inc_pos == index[1:0]);
            end
            if (inc_valid) begin
                for (index = 0; index < NBINS; index = index + 1) begin
                    step_bin[index] <= (inc_bin == index[5:0]);
                end
            end
        end
    end

    // Walk a one-hot group select through the position
    // The start is registered with the increment, so the last increment of a
    // closed slice still lands before its first group is read.
    genvar select;
    generate
        for (select = 0; select < 4 * GROUPS; select = select + 1) begin : gen_select
            localparam integer SELECT_GROUP = select % GROUPS;
            localparam integer SELECT_POSITION = select / GROUPS;

            if (SELECT_GROUP == 0) begin : gen_first
                assign group_shifted[select] = 1'b0;
            end else begin : gen_next
                assign group_shifted[select] = group_select[select - 1];
            end
            assign group_started[select] = (SELECT_GROUP == 0) & (pfx_pos == SELECT_POSITION[1:0]);
        end
    endgenerate

    // Drop busy in the cycle of the last read, so that the next start follows it directly
    assign select_next = pfx_start ? group_started : group_shifted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_select <= {4*GROUPS{1'b0}};
            group_number <= 4'd0;
            busy <= 1'b0;
        end else begin
            group_select <= select_next;
            busy <= (select_next != {4*GROUPS{1'b0}}) & ~last_of(select_next);
            if (pfx_start) begin
                group_number <= 4'd0;
            end else if (reading) begin
                group_number <= group_number + 4'd1;
            end
        end
    end

    assign reading = (group_select != {4*GROUPS{1'b0}});
    assign read_last = last_of(group_select);
    assign pfx_busy = busy;

    // Gate each position's bank
    genvar position;
    genvar bin;
    generate
        for (position = 0; position < 4; position = position + 1) begin : gen_position
            assign bank_enable[position] = step_pos[position] | (group_select[GROUPS*position +: GROUPS] != {GROUPS{1'b0}});

            gl_ckgate u_gate (
                .clk  (clk),
                .en   (bank_enable[position]),
                .te   (scan_en),
                .gclk (bank_clock[position])
            );

            for (bin = 0; bin < 4 * GROUPS; bin = bin + 1) begin : gen_bin
                if (bin < NBINS) begin : gen_counter
                    reg  [9:0] value;
                    wire       clear;
                    wire       step;

                    assign clear = group_select[GROUPS * position + bin / 4];
                    assign step = step_pos[position] & step_bin[bin];

                    // Count, or clear as the prefix reads
                    always @(posedge bank_clock[position] or negedge rst_n) begin
                        if (!rst_n) begin
                            value <= 10'd0;
                        end else if (clear) begin
                            value <= 10'd0;
                        end else if (step) begin
                            value <= value + 10'd1;
                        end
                    end

                    assign counter[4 * GROUPS * position + bin] = value;
                end else begin : gen_pad
                    assign counter[4 * GROUPS * position + bin] = 10'd0;
                end
            end
        end
    endgenerate

    // Select the group being read
    always @(*) begin
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
            lane_count[lane_index] = 10'd0;
            for (index = 0; index < 4 * GROUPS; index = index + 1) begin
                if (group_select[index]) begin
                    lane_count[lane_index] = lane_count[lane_index] | counter[4 * index + lane_index];
                end
            end
        end
    end

    // Register the group's counts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
            lane_last <= 1'b0;
            lane_group <= 4'd0;
            lane_zero <= 10'd0;
            lane_one <= 10'd0;
            lane_two <= 10'd0;
            lane_three <= 10'd0;
        end else begin
            lane_valid <= reading;
            if (reading) begin
                lane_last <= read_last;
                lane_group <= group_number;
                lane_zero <= lane_count[0];
                lane_one <= lane_count[1];
                lane_two <= lane_count[2];
                lane_three <= lane_count[3];
            end
        end
    end

    // Add the running sum
    // The sum returns to zero after a position's last group, so the next
    // prefix starts from zero without a select in the adder path.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 10'd0;
            offset_valid <= 1'b0;
            offset_last <= 1'b0;
            offset_group <= 4'd0;
            offset_lanes <= 40'd0;
        end else begin
            offset_valid <= lane_valid;
            offset_last <= lane_valid & lane_last;
            if (lane_valid) begin
                running <= lane_last ? 10'd0 : running + lane_zero + lane_one + lane_two + lane_three;
                offset_group <= lane_group;
                offset_lanes <= {running + lane_zero + lane_one + lane_two, running + lane_zero + lane_one, running + lane_zero, running};
            end
        end
    end

    assign pfx_valid = offset_valid;
    assign pfx_group = offset_group;
    assign pfx_offset = offset_lanes;
    assign pfx_done = offset_last;

endmodule
