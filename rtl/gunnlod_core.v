// Event builder core

module gunnlod_core #(
    parameter NBINS = 36
) (
    input         lk0_clk,
    input         lk0_frame,
    input  [5:0]  lk0_d,
    input         lk1_clk,
    input         lk1_frame,
    input  [5:0]  lk1_d,
    input         host_clk,
    input         core_clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input         ring_clk,
    input         ring_in,
    input         ring_load,
    output [11:0] out_d,
    output        out_frame,
    output        out_clk,
    output        ring_out
);

    // Clocks and resets
    wire        clk;
    wire        clk_lk0;
    wire        clk_lk1;
    wire        clk_host;
    wire        clk_ring;
    wire        rst_core_n;
    wire        rst_lk0_n;
    wire        rst_lk1_n;
    wire        rst_host_n;
    wire        rst_ring_n;

    // Link FIFO heads
    wire        l0_valid;
    wire [47:0] l0_data;
    wire        l0_pop;
    wire        l1_valid;
    wire [47:0] l1_data;
    wire        l1_pop;

    // Write pipe
    wire        wr_valid;
    wire [2:0]  wr_bank;
    wire [7:0]  wr_addr;
    wire [47:0] wr_data;
    wire [2:0]  wr_stamp;
    wire [2:0]  cycle;

    // Histogram increments and prefix sums
    wire        inc_valid;
    wire [1:0]  inc_pos;
    wire [9:0]  inc_fine;
    wire        pfx_start;
    wire [1:0]  pfx_pos;
    wire        pfx_busy;
    wire        pfx_valid;
    wire [3:0]  pfx_group;
    wire [39:0] pfx_offset;
    wire        pfx_done;

    // Slice close
    wire        close_valid;
    wire        close_flush;
    wire [1:0]  close_pos;
    wire [11:0] close_coarse;
    wire [9:0]  close_count;
    wire [2:0]  close_flags;
    wire        close_ready;
    wire        free_valid;
    wire [1:0]  free_pos;

    // Bank reads
    wire        rd_valid;
    wire [2:0]  rd_bank;
    wire [7:0]  rd_addr;
    wire        rd_ready;
    wire        rd_data_valid;
    wire [47:0] rd_data;

    // Slice buffer writes and descriptors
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

    // Scanner stream
    wire        out_valid;
    wire        out_flush;
    wire        out_first;
    wire [47:0] out_hit;
    wire [9:0]  out_count;
    wire [2:0]  out_flags;
    wire        out_ready;

    // Output records
    wire        rec_valid;
    wire        rec_header;
    wire [35:0] rec_data;
    wire        rec_ready;

    // Configuration
    wire [1:0]  link_en;
    wire [9:0]  veto_win;
    wire [9:0]  coinc_win;
    wire [15:0] lag_max;
    wire [15:0] idle_max;
    wire        status_clear;

    // Status
    wire [11:0] late_cnt;
    wire [11:0] overflow_cnt;
    wire [11:0] busy_cnt;
    wire [11:0] jump_cnt;
    wire [11:0] forced_cnt;
    wire [7:0]  frame_err0;
    wire [7:0]  frame_err1;
    wire [7:0]  overrun0;
    wire [7:0]  overrun1;
    wire [2:0]  lat_max;
    wire [7:0]  lat_viol;
    wire [15:0] vetoed_cnt;

    gl_clkrst u_clkrst (
        .core_clk   (core_clk),
        .lk0_clk    (lk0_clk),
        .lk1_clk    (lk1_clk),
        .host_clk   (host_clk),
        .ring_clk   (ring_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .clk_core   (clk),
        .clk_lk0    (clk_lk0),
        .clk_lk1    (clk_lk1),
        .clk_host   (clk_host),
        .clk_ring   (clk_ring),
        .rst_core_n (rst_core_n),
        .rst_lk0_n  (rst_lk0_n),
        .rst_lk1_n  (rst_lk1_n),
        .rst_host_n (rst_host_n),
        .rst_ring_n (rst_ring_n)
    );

    gl_lrx u_lrx0 (
        .lk_clk        (clk_lk0),
        .lk_rst_n      (rst_lk0_n),
        .lk_d          (lk0_d),
        .lk_frame      (lk0_frame),
        .clk           (clk),
        .rst_n         (rst_core_n),
        .hit_pop       (l0_pop),
        .status_clear  (status_clear),
        .hit_valid     (l0_valid),
        .hit_data      (l0_data),
        .frame_err_cnt (frame_err0),
        .overrun_cnt   (overrun0)
    );

    gl_lrx u_lrx1 (
        .lk_clk        (clk_lk1),
        .lk_rst_n      (rst_lk1_n),
        .lk_d          (lk1_d),
        .lk_frame      (lk1_frame),
        .clk           (clk),
        .rst_n         (rst_core_n),
        .hit_pop       (l1_pop),
        .status_clear  (status_clear),
        .hit_valid     (l1_valid),
        .hit_data      (l1_data),
        .frame_err_cnt (frame_err1),
        .overrun_cnt   (overrun1)
    );

    gl_merge u_merge (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .l0_valid     (l0_valid),
        .l0_data      (l0_data),
        .l1_valid     (l1_valid),
        .l1_data      (l1_data),
        .link_en      (link_en),
        .lag_max      (lag_max),
        .idle_max     (idle_max),
        .status_clear (status_clear),
        .close_ready  (close_ready),
        .free_valid   (free_valid),
        .free_pos     (free_pos),
        .l0_pop       (l0_pop),
        .l1_pop       (l1_pop),
        .wr_valid     (wr_valid),
        .wr_bank      (wr_bank),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .wr_stamp     (wr_stamp),
        .cycle        (cycle),
        .inc_valid    (inc_valid),
        .inc_pos      (inc_pos),
        .inc_fine     (inc_fine),
        .close_valid  (close_valid),
        .close_flush  (close_flush),
        .close_pos    (close_pos),
        .close_coarse (close_coarse),
        .close_count  (close_count),
        .close_flags  (close_flags),
        .late_cnt     (late_cnt),
        .overflow_cnt (overflow_cnt),
        .busy_cnt     (busy_cnt),
        .jump_cnt     (jump_cnt),
        .forced_cnt   (forced_cnt)
    );

    gl_banks u_banks (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .wr_valid      (wr_valid),
        .wr_bank       (wr_bank),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .wr_stamp      (wr_stamp),
        .cycle         (cycle),
        .rd_valid      (rd_valid),
        .rd_bank       (rd_bank),
        .rd_addr       (rd_addr),
        .status_clear  (status_clear),
        .rd_ready      (rd_ready),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data),
        .lat_max       (lat_max),
        .lat_viol      (lat_viol)
    );

    gl_hist #(.NBINS(NBINS)) u_hist (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .inc_valid  (inc_valid),
        .inc_pos    (inc_pos),
        .inc_fine   (inc_fine),
        .pfx_start  (pfx_start),
        .pfx_pos    (pfx_pos),
        .pfx_busy   (pfx_busy),
        .pfx_valid  (pfx_valid),
        .pfx_group  (pfx_group),
        .pfx_offset (pfx_offset),
        .pfx_done   (pfx_done)
    );

    gl_sort #(.NBINS(NBINS)) u_sort (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .close_valid   (close_valid),
        .close_flush   (close_flush),
        .close_pos     (close_pos),
        .close_coarse  (close_coarse),
        .close_count   (close_count),
        .close_flags   (close_flags),
        .close_ready   (close_ready),
        .free_valid    (free_valid),
        .free_pos      (free_pos),
        .pfx_start     (pfx_start),
        .pfx_pos       (pfx_pos),
        .pfx_busy      (pfx_busy),
        .pfx_valid     (pfx_valid),
        .pfx_group     (pfx_group),
        .pfx_offset    (pfx_offset),
        .pfx_done      (pfx_done),
        .rd_valid      (rd_valid),
        .rd_bank       (rd_bank),
        .rd_addr       (rd_addr),
        .rd_ready      (rd_ready),
        .rd_data_valid (rd_data_valid),
        .rd_data       (rd_data),
        .sb_free       (sb_free),
        .sb_wr_valid   (sb_wr_valid),
        .sb_wr_sel     (sb_wr_sel),
        .sb_wr_addr    (sb_wr_addr),
        .sb_wr_data    (sb_wr_data),
        .desc_valid    (desc_valid),
        .desc_flush    (desc_flush),
        .desc_sel      (desc_sel),
        .desc_count    (desc_count),
        .desc_flags    (desc_flags),
        .desc_ready    (desc_ready)
    );

    gl_slicebuf u_sbuf (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .sb_wr_valid (sb_wr_valid),
        .sb_wr_sel   (sb_wr_sel),
        .sb_wr_addr  (sb_wr_addr),
        .sb_wr_data  (sb_wr_data),
        .desc_valid  (desc_valid),
        .desc_flush  (desc_flush),
        .desc_sel    (desc_sel),
        .desc_count  (desc_count),
        .desc_flags  (desc_flags),
        .desc_ready  (desc_ready),
        .sb_free     (sb_free),
        .out_ready   (out_ready),
        .out_valid   (out_valid),
        .out_flush   (out_flush),
        .out_first   (out_first),
        .out_hit     (out_hit),
        .out_count   (out_count),
        .out_flags   (out_flags)
    );

    gl_coinc u_coinc (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .out_valid    (out_valid),
        .out_flush    (out_flush),
        .out_first    (out_first),
        .out_hit      (out_hit),
        .out_count    (out_count),
        .out_flags    (out_flags),
        .out_ready    (out_ready),
        .veto_win     (veto_win),
        .coinc_win    (coinc_win),
        .rec_valid    (rec_valid),
        .rec_header   (rec_header),
        .rec_data     (rec_data),
        .rec_ready    (rec_ready),
        .status_clear (status_clear),
        .vetoed_cnt   (vetoed_cnt)
    );

    gl_framer u_framer (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .rec_valid  (rec_valid),
        .rec_header (rec_header),
        .rec_data   (rec_data),
        .rec_ready  (rec_ready),
        .host_clk   (clk_host),
        .host_rst_n (rst_host_n),
        .out_d      (out_d),
        .out_frame  (out_frame),
        .out_clk    (out_clk)
    );

    gl_ring u_ring (
        .ring_clk     (clk_ring),
        .ring_rst_n   (rst_ring_n),
        .ring_in      (ring_in),
        .ring_load    (ring_load),
        .ring_out     (ring_out),
        .clk          (clk),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .late_cnt     (late_cnt),
        .overflow_cnt (overflow_cnt),
        .busy_cnt     (busy_cnt),
        .jump_cnt     (jump_cnt),
        .forced_cnt   (forced_cnt),
        .frame_err0   (frame_err0),
        .frame_err1   (frame_err1),
        .overrun0     (overrun0),
        .overrun1     (overrun1),
        .lat_max      (lat_max),
        .lat_viol     (lat_viol),
        .vetoed_cnt   (vetoed_cnt),
        .link_en      (link_en),
        .veto_win     (veto_win),
        .coinc_win    (coinc_win),
        .lag_max      (lag_max),
        .idle_max     (idle_max),
        .status_clear (status_clear)
    );

endmodule
