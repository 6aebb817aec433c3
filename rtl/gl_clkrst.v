// Clocks and resets

module gl_clkrst (
    input  core_clk,
    input  lk0_clk,
    input  lk1_clk,
    input  host_clk,
    input  ring_clk,
    input  rst_n,
    input  test_mode,
    output clk_core,
    output clk_lk0,
    output clk_lk1,
    output clk_host,
    output clk_ring,
    output rst_core_n,
    output rst_lk0_n,
    output rst_lk1_n,
    output rst_host_n,
    output rst_ring_n
);

    // Put every domain on core_clk in test mode
    assign clk_core = core_clk;

    gl_ckmux u_tm_lk0 (
        .clk_func (lk0_clk),
        .clk_test (core_clk),
        .sel      (test_mode),
        .clk      (clk_lk0)
    );

    gl_ckmux u_tm_lk1 (
        .clk_func (lk1_clk),
        .clk_test (core_clk),
        .sel      (test_mode),
        .clk      (clk_lk1)
    );

    gl_ckmux u_tm_host (
        .clk_func (host_clk),
        .clk_test (core_clk),
        .sel      (test_mode),
        .clk      (clk_host)
    );

    gl_ckmux u_tm_ring (
        .clk_func (ring_clk),
        .clk_test (core_clk),
        .sel      (test_mode),
        .clk      (clk_ring)
    );

    // Synchronise the reset release in each domain
    gl_rstsync u_rst_core (
        .clk    (clk_core),
        .arst_n (rst_n),
        .bypass (test_mode),
        .rst_n  (rst_core_n)
    );

    gl_rstsync u_rst_lk0 (
        .clk    (clk_lk0),
        .arst_n (rst_n),
        .bypass (test_mode),
        .rst_n  (rst_lk0_n)
    );

    gl_rstsync u_rst_lk1 (
        .clk    (clk_lk1),
        .arst_n (rst_n),
        .bypass (test_mode),
        .rst_n  (rst_lk1_n)
    );

    gl_rstsync u_rst_host (
        .clk    (clk_host),
        .arst_n (rst_n),
        .bypass (test_mode),
        .rst_n  (rst_host_n)
    );

    gl_rstsync u_rst_ring (
        .clk    (clk_ring),
        .arst_n (rst_n),
        .bypass (test_mode),
        .rst_n  (rst_ring_n)
    );

endmodule
