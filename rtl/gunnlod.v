// Event builder chip

module gunnlod (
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

    wire        core_lk0_clk;
    wire        core_lk0_frame;
    wire [5:0]  core_lk0_d;
    wire        core_lk1_clk;
    wire        core_lk1_frame;
    wire [5:0]  core_lk1_d;
    wire        core_host_clk;
    wire        core_core_clk;
    wire        core_rst_n;
    wire        core_test_mode;
    wire        core_scan_en;
    wire        core_ring_clk;
    wire        core_ring_in;
    wire        core_ring_load;
    wire [11:0] core_out_d;
    wire        core_out_frame;
    wire        core_out_clk;
    wire        core_ring_out;

    // West side: link inputs
    sg13g2_IOPadIn u_pad_lk0_clk (
        .pad (lk0_clk),
        .p2c (core_lk0_clk)
    );

    sg13g2_IOPadIn u_pad_lk0_frame (
        .pad (lk0_frame),
        .p2c (core_lk0_frame)
    );

    sg13g2_IOPadIn u_pad_lk0_d0 (
        .pad (lk0_d[0]),
        .p2c (core_lk0_d[0])
    );

    sg13g2_IOPadIn u_pad_lk0_d1 (
        .pad (lk0_d[1]),
        .p2c (core_lk0_d[1])
    );

    sg13g2_IOPadIn u_pad_lk0_d2 (
        .pad (lk0_d[2]),
        .p2c (core_lk0_d[2])
    );

    sg13g2_IOPadIn u_pad_lk0_d3 (
        .pad (lk0_d[3]),
        .p2c (core_lk0_d[3])
    );

    sg13g2_IOPadIn u_pad_lk0_d4 (
        .pad (lk0_d[4]),
        .p2c (core_lk0_d[4])
    );

    sg13g2_IOPadIn u_pad_lk0_d5 (
        .pad (lk0_d[5]),
        .p2c (core_lk0_d[5])
    );

    sg13g2_IOPadIn u_pad_lk1_clk (
        .pad (lk1_clk),
        .p2c (core_lk1_clk)
    );

    sg13g2_IOPadIn u_pad_lk1_frame (
        .pad (lk1_frame),
        .p2c (core_lk1_frame)
    );

    sg13g2_IOPadIn u_pad_lk1_d0 (
        .pad (lk1_d[0]),
        .p2c (core_lk1_d[0])
    );

    sg13g2_IOPadIn u_pad_lk1_d1 (
        .pad (lk1_d[1]),
        .p2c (core_lk1_d[1])
    );

    sg13g2_IOPadIn u_pad_lk1_d2 (
        .pad (lk1_d[2]),
        .p2c (core_lk1_d[2])
    );

    sg13g2_IOPadIn u_pad_lk1_d3 (
        .pad (lk1_d[3]),
        .p2c (core_lk1_d[3])
    );

    sg13g2_IOPadIn u_pad_lk1_d4 (
        .pad (lk1_d[4]),
        .p2c (core_lk1_d[4])
    );

    sg13g2_IOPadIn u_pad_lk1_d5 (
        .pad (lk1_d[5]),
        .p2c (core_lk1_d[5])
    );

    // South side: core clock, reset, test and ring

    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_core_clk)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    sg13g2_IOPadIn u_pad_ring_clk (
        .pad (ring_clk),
        .p2c (core_ring_clk)
    );

    sg13g2_IOPadIn u_pad_ring_in (
        .pad (ring_in),
        .p2c (core_ring_in)
    );

    sg13g2_IOPadIn u_pad_ring_load (
        .pad (ring_load),
        .p2c (core_ring_load)
    );

    sg13g2_IOPadOut30mA u_pad_ring_out (
        .pad (ring_out),
        .c2p (core_ring_out)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_s0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_s0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_s0 ();

    // East side: output link and host clock

    sg13g2_IOPadIn u_pad_host_clk (
        .pad (host_clk),
        .p2c (core_host_clk)
    );

    sg13g2_IOPadOut30mA u_pad_out_clk (
        .pad (out_clk),
        .c2p (core_out_clk)
    );

    sg13g2_IOPadOut30mA u_pad_out_frame (
        .pad (out_frame),
        .c2p (core_out_frame)
    );

    sg13g2_IOPadOut30mA u_pad_out_d0 (
        .pad (out_d[0]),
        .c2p (core_out_d[0])
    );

    sg13g2_IOPadOut30mA u_pad_out_d1 (
        .pad (out_d[1]),
        .c2p (core_out_d[1])
    );

    sg13g2_IOPadOut30mA u_pad_out_d2 (
        .pad (out_d[2]),
        .c2p (core_out_d[2])
    );

    sg13g2_IOPadOut30mA u_pad_out_d3 (
        .pad (out_d[3]),
        .c2p (core_out_d[3])
    );

    sg13g2_IOPadOut30mA u_pad_out_d4 (
        .pad (out_d[4]),
        .c2p (core_out_d[4])
    );

    sg13g2_IOPadOut30mA u_pad_out_d5 (
        .pad (out_d[5]),
        .c2p (core_out_d[5])
    );

    sg13g2_IOPadOut30mA u_pad_out_d6 (
        .pad (out_d[6]),
        .c2p (core_out_d[6])
    );

    sg13g2_IOPadOut30mA u_pad_out_d7 (
        .pad (out_d[7]),
        .c2p (core_out_d[7])
    );

    sg13g2_IOPadOut30mA u_pad_out_d8 (
        .pad (out_d[8]),
        .c2p (core_out_d[8])
    );

    sg13g2_IOPadOut30mA u_pad_out_d9 (
        .pad (out_d[9]),
        .c2p (core_out_d[9])
    );

    sg13g2_IOPadOut30mA u_pad_out_d10 (
        .pad (out_d[10]),
        .c2p (core_out_d[10])
    );

    sg13g2_IOPadOut30mA u_pad_out_d11 (
        .pad (out_d[11]),
        .c2p (core_out_d[11])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_e0 ();

    // North side: supplies only

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_n0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_n1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_n2 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n2 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_n0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_n1 ();

    gunnlod_core u_core (
        .lk0_clk   (core_lk0_clk),
        .lk0_frame (core_lk0_frame),
        .lk0_d     (core_lk0_d),
        .lk1_clk   (core_lk1_clk),
        .lk1_frame (core_lk1_frame),
        .lk1_d     (core_lk1_d),
        .host_clk  (core_host_clk),
        .core_clk  (core_core_clk),
        .rst_n     (core_rst_n),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .ring_clk  (core_ring_clk),
        .ring_in   (core_ring_in),
        .ring_load (core_ring_load),
        .out_d     (core_out_d),
        .out_frame (core_out_frame),
        .out_clk   (core_out_clk),
        .ring_out  (core_ring_out)
    );

endmodule
