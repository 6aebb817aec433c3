// Output link framer

module gl_framer (
    input         clk,
    input         rst_n,
    input         rec_valid,
    input         rec_header,
    input  [35:0] rec_data,
    output        rec_ready,
    input         host_clk,
    input         host_rst_n,
    output [11:0] out_d,
    output        out_frame,
    output        out_clk
);

    wire        fifo_full;
    wire        record_valid;
    wire [36:0] record;
    wire        record_pop;
    reg  [11:0] beat_data;
    reg  [1:0]  beat;
    reg  [11:0] link_data;
    reg         link_frame;

    // Cross into the host clock
    gl_afifo #(.WIDTH(37)) u_records (
        .wclk     (clk),
        .wrst_n   (rst_n),
        .wr_valid (rec_valid),
        .wr_data  ({rec_header, rec_data}),
        .wr_full  (fifo_full),
        .rclk     (host_clk),
        .rrst_n   (host_rst_n),
        .rd_valid (record_valid),
        .rd_data  (record),
        .rd_pop   (record_pop)
    );

    assign rec_ready = ~fifo_full;

    // Select the beat, most significant first
    always @(*) begin
        case (beat)
            2'd0:    beat_data = record[35:24];
            2'd1:    beat_data = record[23:12];
            default: beat_data = record[11:0];
        endcase
    end

    // Release the head with its last beat
    assign record_pop = record_valid & (beat == 2'd2);

    // Drive the link registers
    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            beat <= 2'd0;
            link_data <= 12'd0;
            link_frame <= 1'b0;
        end else if (record_valid) begin
            beat <= record_pop ? 2'd0 : beat + 2'd1;
            link_data <= beat_data;
            link_frame <= (beat == 2'd0) | record[36];
        end else begin
            link_data <= 12'd0;
            link_frame <= 1'b0;
        end
    end

    assign out_d = link_data;
    assign out_frame = link_frame;

    // Forward the host clock
    assign out_clk = host_clk;

endmodule
