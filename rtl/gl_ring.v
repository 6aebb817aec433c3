// Control ring

module gl_ring (
    input         ring_clk,
    input         ring_rst_n,
    input         ring_in,
    input         ring_load,
    output        ring_out,
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [11:0] late_cnt,
    input  [11:0] overflow_cnt,
    input  [11:0] busy_cnt,
    input  [11:0] jump_cnt,
    input  [11:0] forced_cnt,
    input  [7:0]  frame_err0,
    input  [7:0]  frame_err1,
    input  [7:0]  overrun0,
    input  [7:0]  overrun1,
    input  [2:0]  lat_max,
    input  [7:0]  lat_viol,
    input  [15:0] vetoed_cnt,
    output [1:0]  link_en,
    output [9:0]  veto_win,
    output [9:0]  coinc_win,
    output [15:0] lag_max,
    output [15:0] idle_max,
    output        status_clear
);

    localparam [54:0] CONFIG_RESET = {1'b0, 16'd8192, 16'd1024, 10'd16, 10'd16, 2'b11};

    reg  [127:0] shift_register;
    reg  [54:0]  shadow;
    reg          load_toggle;
    reg          acknowledge;
    reg  [53:0]  configuration;
    reg          capture_pending;
    reg          clear_pending;
    reg  [118:0] holding;
    wire         acknowledge_synced;
    wire         core_alive;
    wire         ring_alive;
    wire         load_toggle_synced;
    wire         handshake_busy;
    wire         load_accept;
    wire         shift_enable;
    wire         shift_clock;
    wire         shadow_clock;
    wire         load_event;
    wire         configuration_clock;
    wire         holding_clock;
    wire [118:0] status;

    // See each domain's reset from the other
    // Each flag drops with the other domain's reset at once and rises two edges after its release.
    gl_sync2 u_sync_core_alive (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_alive)
    );

    gl_sync2 u_sync_ring_alive (
        .clk   (clk),
        .rst_n (ring_rst_n),
        .d     (1'b1),
        .q     (ring_alive)
    );

    // Accept a load only with the core out of reset and the last handshake done
    gl_sync2 u_sync_ack (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    assign handshake_busy = load_toggle ^ acknowledge_synced;
    assign load_accept = ring_load & ~handshake_busy & core_alive;

    // Shift, or load the snapshot
    // A refused load stops the clock, so the register holds for that cycle.
    assign shift_enable = ~ring_load | load_accept;

    gl_ckgate u_gate_shift (
        .clk  (ring_clk),
        .en   (shift_enable),
        .te   (scan_en),
        .gclk (shift_clock)
    );

    always @(posedge shift_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shift_register <= 128'd0;
        end else if (ring_load) begin
            shift_register <= {9'd0, holding};
        end else begin
            shift_register <= {shift_register[126:0], ring_in};
        end
    end

    assign ring_out = shift_register[127];

    // Copy the configuration into the shadow
    gl_ckgate u_gate_shadow (
        .clk  (ring_clk),
        .en   (load_accept),
        .te   (scan_en),
        .gclk (shadow_clock)
    );

    always @(posedge shadow_clock or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shadow <= CONFIG_RESET;
        end else begin
            shadow <= shift_register[54:0];
        end
    end

    // Toggle the load flag
    // A core reset clears the acknowledge, so the flag clears with it.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            load_toggle <= 1'b0;
        end else if (!core_alive) begin
            load_toggle <= 1'b0;
        end else if (load_accept) begin
            load_toggle <= ~load_toggle;
        end
    end

    // Detect the load in the core domain
    gl_sync2 u_sync_load (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (load_toggle),
        .q     (load_toggle_synced)
    );

    // Ignore the flag clearing in a ring reset
    // The configuration then keeps its values through a ring reset alone.
    assign load_event = ring_alive & (load_toggle_synced ^ acknowledge);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            capture_pending <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            acknowledge <= load_toggle_synced;
            capture_pending <= load_event;
            clear_pending <= load_event & shadow[54];
        end
    end

    assign status_clear = clear_pending;

    // Take the shadow into the configuration
    // The shadow was written at least two core edges before the toggle arrived.
    gl_ckgate u_gate_configuration (
        .clk  (clk),
        .en   (load_event),
        .te   (scan_en),
        .gclk (configuration_clock)
    );

    always @(posedge configuration_clock or negedge rst_n) begin
        if (!rst_n) begin
            configuration <= CONFIG_RESET[53:0];
        end else begin
            configuration <= shadow[53:0];
        end
    end

    assign link_en = configuration[1:0];
    assign veto_win = configuration[11:2];
    assign coinc_win = configuration[21:12];
    assign lag_max = configuration[37:22];
    assign idle_max = configuration[53:38];

    // Capture the status snapshot
    // The snapshot is taken on the edge that applies status_clear, so no count is lost between them.
    assign status = {vetoed_cnt,
                     lat_viol,
                     lat_max,
                     overrun1,
                     overrun0,
                     frame_err1,
                     frame_err0,
                     forced_cnt,
                     jump_cnt,
                     busy_cnt,
                     overflow_cnt,
                     late_cnt};

    gl_ckgate u_gate_holding (
        .clk  (clk),
        .en   (capture_pending),
        .te   (scan_en),
        .gclk (holding_clock)
    );

    always @(posedge holding_clock or negedge rst_n) begin
        if (!rst_n) begin
            holding <= 119'd0;
        end else begin
            holding <= status;
        end
    end

endmodule
