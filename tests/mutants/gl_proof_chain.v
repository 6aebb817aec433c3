// Mutant proof tops

// Each top joins the mutated unit to the units that its differing outputs
// reach, as gunnlod_core joins them. Every net from another unit of the core
// is a free input and every net to another unit is an output, so a proof of
// a top holds in the core.

// Merge, sort and slice buffer: the descriptors of the slice buffer come
// from the close port of the merge through the sort's close queue.
module gl_proof_merge_sbuf #(
    parameter NBINS = 36
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         l0_valid,
    input  [47:0] l0_data,
    input         l1_valid,
    input  [47:0] l1_data,
    input  [1:0]  link_en,
    input  [15:0] lag_max,
    input  [15:0] idle_max,
    input         status_clear,
    input         pfx_busy,
    input         pfx_valid,
    input  [3:0]  pfx_group,
    input  [39:0] pfx_offset,
    input         pfx_done,
    input         rd_ready,
    input         rd_data_valid,
    input  [47:0] rd_data,
    input         out_ready,
    output        l0_pop,
    output        l1_pop,
    output        wr_valid,
    output [2:0]  wr_bank,
    output [7:0]  wr_addr,
    output [47:0] wr_data,
    output [2:0]  wr_stamp,
    output [2:0]  cycle,
    output        inc_valid,
    output [1:0]  inc_pos,
    output [9:0]  inc_fine,
    output [11:0] late_cnt,
    output [11:0] overflow_cnt,
    output [11:0] busy_cnt,
    output [11:0] jump_cnt,
    output [11:0] forced_cnt,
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

    wire        close_valid;
    wire        close_flush;
    wire [1:0]  close_pos;
    wire [11:0] close_coarse;
    wire [9:0]  close_count;
    wire [2:0]  close_flags;
    wire        close_ready;
    wire        free_valid;
    wire [1:0]  free_pos;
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
    wire [1:0]  sb_free;

    gl_merge u_merge (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .l0_valid (l0_valid), .l0_data (l0_data), .l1_valid (l1_valid), .l1_data (l1_data),
        .link_en (link_en), .lag_max (lag_max), .idle_max (idle_max), .status_clear (status_clear),
        .close_ready (close_ready), .free_valid (free_valid), .free_pos (free_pos),
        .l0_pop (l0_pop), .l1_pop (l1_pop),
        .wr_valid (wr_valid), .wr_bank (wr_bank), .wr_addr (wr_addr), .wr_data (wr_data),
        .wr_stamp (wr_stamp), .cycle (cycle),
        .inc_valid (inc_valid), .inc_pos (inc_pos), .inc_fine (inc_fine),
        .close_valid (close_valid), .close_flush (close_flush), .close_pos (close_pos),
        .close_coarse (close_coarse), .close_count (close_count), .close_flags (close_flags),
        .late_cnt (late_cnt), .overflow_cnt (overflow_cnt), .busy_cnt (busy_cnt),
        .jump_cnt (jump_cnt), .forced_cnt (forced_cnt)
    );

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

// Merge, sort, slice buffer and scanner: the close flags of the merge reach
// the core's records only through the scanner's headers.
module gl_proof_merge_coinc #(
    parameter NBINS = 36
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         l0_valid,
    input  [47:0] l0_data,
    input         l1_valid,
    input  [47:0] l1_data,
    input  [1:0]  link_en,
    input  [15:0] lag_max,
    input  [15:0] idle_max,
    input         status_clear,
    input         pfx_busy,
    input         pfx_valid,
    input  [3:0]  pfx_group,
    input  [39:0] pfx_offset,
    input         pfx_done,
    input         rd_ready,
    input         rd_data_valid,
    input  [47:0] rd_data,
    input  [9:0]  veto_win,
    input  [9:0]  coinc_win,
    input         rec_ready,
    output        l0_pop,
    output        l1_pop,
    output        wr_valid,
    output [2:0]  wr_bank,
    output [7:0]  wr_addr,
    output [47:0] wr_data,
    output [2:0]  wr_stamp,
    output [2:0]  cycle,
    output        inc_valid,
    output [1:0]  inc_pos,
    output [9:0]  inc_fine,
    output [11:0] late_cnt,
    output [11:0] overflow_cnt,
    output [11:0] busy_cnt,
    output [11:0] jump_cnt,
    output [11:0] forced_cnt,
    output        pfx_start,
    output [1:0]  pfx_pos,
    output        rd_valid,
    output [2:0]  rd_bank,
    output [7:0]  rd_addr,
    output        rec_valid,
    output        rec_header,
    output [35:0] rec_data,
    output [15:0] vetoed_cnt
);

    wire        out_ready;
    wire        out_valid;
    wire        out_flush;
    wire        out_first;
    wire [47:0] out_hit;
    wire [9:0]  out_count;
    wire [2:0]  out_flags;

    gl_proof_merge_sbuf #(.NBINS(NBINS)) u_chain (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .l0_valid (l0_valid), .l0_data (l0_data), .l1_valid (l1_valid), .l1_data (l1_data),
        .link_en (link_en), .lag_max (lag_max), .idle_max (idle_max), .status_clear (status_clear),
        .pfx_busy (pfx_busy), .pfx_valid (pfx_valid), .pfx_group (pfx_group),
        .pfx_offset (pfx_offset), .pfx_done (pfx_done),
        .rd_ready (rd_ready), .rd_data_valid (rd_data_valid), .rd_data (rd_data),
        .out_ready (out_ready),
        .l0_pop (l0_pop), .l1_pop (l1_pop),
        .wr_valid (wr_valid), .wr_bank (wr_bank), .wr_addr (wr_addr), .wr_data (wr_data),
        .wr_stamp (wr_stamp), .cycle (cycle),
        .inc_valid (inc_valid), .inc_pos (inc_pos), .inc_fine (inc_fine),
        .late_cnt (late_cnt), .overflow_cnt (overflow_cnt), .busy_cnt (busy_cnt),
        .jump_cnt (jump_cnt), .forced_cnt (forced_cnt),
        .pfx_start (pfx_start), .pfx_pos (pfx_pos),
        .rd_valid (rd_valid), .rd_bank (rd_bank), .rd_addr (rd_addr),
        .out_valid (out_valid), .out_flush (out_flush), .out_first (out_first),
        .out_hit (out_hit), .out_count (out_count), .out_flags (out_flags)
    );

    gl_coinc u_coinc (
        .clk (clk), .rst_n (rst_n),
        .out_valid (out_valid), .out_flush (out_flush), .out_first (out_first),
        .out_hit (out_hit), .out_count (out_count), .out_flags (out_flags),
        .out_ready (out_ready), .veto_win (veto_win), .coinc_win (coinc_win),
        .rec_valid (rec_valid), .rec_header (rec_header), .rec_data (rec_data),
        .rec_ready (rec_ready), .status_clear (status_clear), .vetoed_cnt (vetoed_cnt)
    );

endmodule
