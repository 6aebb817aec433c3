// Merge mutant miter

// The proof script writes gl_merge_orig from the RTL and gl_merge_mut from the
// mutant's patch. Registers start free.
module miter_merge (
    input         clk,
    input         rst_n,
    input         l0_valid,
    input  [47:0] l0_data,
    input         l1_valid,
    input  [47:0] l1_data,
    input  [1:0]  link_en,
    input  [15:0] lag_max,
    input  [15:0] idle_max,
    input         status_clear,
    input         close_ready,
    input         free_valid,
    input  [1:0]  free_pos
`ifdef SCAN_FREE
    , input       scan_en
`endif
);
    // Hold scan_en at 0 unless SCAN_FREE is defined
`ifndef SCAN_FREE
    wire scan_en = 1'b0;
`endif
    wire [169:0] out_o, out_m;
`define PORTS(o) \
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), \
        .l0_valid (l0_valid), .l0_data (l0_data), .l1_valid (l1_valid), .l1_data (l1_data), \
        .link_en (link_en), .lag_max (lag_max), .idle_max (idle_max), .status_clear (status_clear), \
        .close_ready (close_ready), .free_valid (free_valid), .free_pos (free_pos), \
        .l0_pop (o[0]), .l1_pop (o[1]), .wr_valid (o[2]), .wr_bank (o[5:3]), .wr_addr (o[13:6]), \
        .wr_data (o[61:14]), .wr_stamp (o[64:62]), .cycle (o[67:65]), .inc_valid (o[68]), \
        .inc_pos (o[70:69]), .inc_fine (o[80:71]), .close_valid (o[81]), .close_flush (o[82]), \
        .close_pos (o[84:83]), .close_coarse (o[96:85]), .close_count (o[106:97]), \
        .close_flags (o[109:107]), .late_cnt (o[121:110]), .overflow_cnt (o[133:122]), \
        .busy_cnt (o[145:134]), .jump_cnt (o[157:146]), .forced_cnt (o[169:158])
    gl_merge_orig u_orig (`PORTS(out_o));
    gl_merge_mut  u_mut  (`PORTS(out_m));

    // The first global steps hold rst_n low; then every output must agree
    reg [2:0] steps = 3'd0;
    (* gclk *) reg gclk;
    always @(posedge gclk)
        if (steps != 3'd7)
            steps <= steps + 3'd1;
    always @* begin
        if (steps < 3'd4)
            assume (!rst_n);
        if (steps >= 3'd4)
            assert (out_o[169:0] == out_m[169:0]);
    end
endmodule
