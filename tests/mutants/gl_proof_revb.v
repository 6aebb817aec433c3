// Revision B mutant proof tops

// Sort and slice buffer: the sort's descriptors reach the rest of the core
// only through the slice buffer.
module gl_proof_sort_sbuf #(
    parameter NBINS = 36
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         close_valid,
    input         close_flush,
    input  [1:0]  close_pos,
    input  [11:0] close_coarse,
    input  [9:0]  close_count,
    input  [2:0]  close_flags,
    input         pfx_busy,
    input         pfx_valid,
    input  [3:0]  pfx_group,
    input  [39:0] pfx_offset,
    input         pfx_done,
    input         rd_ready,
    input         rd_data_valid,
    input  [47:0] rd_data,
    input         out_ready,
    output        close_ready,
    output        free_valid,
    output [1:0]  free_pos,
    output        pfx_start,
    output [1:0]  pfx_pos,
    output        rd_valid,
    output [2:0]  rd_bank,
    output [7:0]  rd_addr,
    output        out_valid,
    output        out_flush,
    output        out_first,
    output [47:0] out_hit,
    output [9:0]  out_count,
    output [2:0]  out_flags
);

    wire [1:0]  sb_free;
    wire        sb_wr_valid;
    wire        sb_wr_sel;
    wire [8:0]  sb_wr_addr;
    wire [47:0] sb_wr_data;
    wire        desc_valid;
    wire        desc_flush;
    wire        desc_sel;
    wire [9:0]  desc_count;
    wire [2:0]  desc_flags;
    wire        desc_ready;

    gl_sort #(.NBINS(NBINS)) u_sort (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .close_valid (close_valid), .close_flush (close_flush), .close_pos (close_pos),
        .close_coarse (close_coarse), .close_count (close_count), .close_flags (close_flags),
        .close_ready (close_ready), .free_valid (free_valid), .free_pos (free_pos),
        .pfx_start (pfx_start), .pfx_pos (pfx_pos), .pfx_busy (pfx_busy), .pfx_valid (pfx_valid),
        .pfx_group (pfx_group), .pfx_offset (pfx_offset), .pfx_done (pfx_done),
        .rd_valid (rd_valid), .rd_bank (rd_bank), .rd_addr (rd_addr), .rd_ready (rd_ready),
        .rd_data_valid (rd_data_valid), .rd_data (rd_data),
        .sb_free (sb_free), .sb_wr_valid (sb_wr_valid), .sb_wr_sel (sb_wr_sel),
        .sb_wr_addr (sb_wr_addr), .sb_wr_data (sb_wr_data),
        .desc_valid (desc_valid), .desc_flush (desc_flush), .desc_sel (desc_sel),
        .desc_count (desc_count), .desc_flags (desc_flags), .desc_ready (desc_ready)
    );

    gl_slicebuf u_sbuf (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .sb_wr_valid (sb_wr_valid), .sb_wr_sel (sb_wr_sel), .sb_wr_addr (sb_wr_addr),
        .sb_wr_data (sb_wr_data),
        .desc_valid (desc_valid), .desc_flush (desc_flush), .desc_sel (desc_sel),
        .desc_count (desc_count), .desc_flags (desc_flags), .desc_ready (desc_ready),
        .sb_free (sb_free), .out_ready (out_ready), .out_valid (out_valid),
        .out_flush (out_flush), .out_first (out_first), .out_hit (out_hit),
        .out_count (out_count), .out_flags (out_flags)
    );

endmodule
