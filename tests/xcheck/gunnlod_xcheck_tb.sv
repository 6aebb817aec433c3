// Four-state reset check

`timescale 1ns/1ps

module gunnlod_xcheck_tb;

    // Board timing
    localparam real POWER_NS       = 100.0;
    localparam real RESET_NS       = 400.0;
    localparam real RELEASE_NS     = POWER_NS + RESET_NS;
    localparam real SETTLE_NS      = 200.0;
    localparam real CORE_PERIOD_NS = 8.51;
    localparam real LINK_PERIOD_NS = 10.0;
    localparam real LINK_LAUNCH_NS = 2.5;
    localparam real HOST_PERIOD_NS = 10.0;
    localparam real RING_PERIOD_NS = 100.0;
    localparam real RING_LAUNCH_NS = 20.0;
    localparam real PROGRESS_NS    = 5000.0;
    localparam real LIMIT_NS       = 80000.0;

    // Traffic
    localparam int   HITS_PER_LINK  = 24;
    localparam real  HIT_SPACING_NS = 100.0;
    localparam real  SECOND_BURST_NS = 16000.0;
    localparam int   MIN_HEADERS    = 4;
    localparam int   MIN_EVENTS     = 20;

    // Configuration: lag_max 64 and idle_max 256 cycles, so the last slices flush early
    localparam [127:0] CONFIG = {74'd0, 16'd256, 16'd64, 10'd16, 10'd16, 2'b11};

    // Chip pins
    logic       core_clk = 1'b0;
    logic       host_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic       ring_in = 1'b0;
    logic       ring_load = 1'b0;
    logic       link_clock [2];
    logic       link_frame [2];
    logic [5:0] link_data [2];
    wire [11:0] out_d;
    wire        out_frame;
    wire        out_clk;
    wire        ring_out;

    gunnlod dut (
        .lk0_clk   (link_clock[0]),
        .lk0_frame (link_frame[0]),
        .lk0_d     (link_data[0]),
        .lk1_clk   (link_clock[1]),
        .lk1_frame (link_frame[1]),
        .lk1_d     (link_data[1]),
        .out_d     (out_d),
        .out_frame (out_frame),
        .out_clk   (out_clk),
        .host_clk  (host_clk),
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ring_clk  (ring_clk),
        .ring_in   (ring_in),
        .ring_load (ring_load),
        .ring_out  (ring_out)
    );

    // Check state
    bit    in_reset;
    bit    checking;
    int    unknowns;
    int    other_faults;
    int    headers;
    int    events;
    int    ring_bits_known;
    string first_fault;

    // Note a fault
    function automatic void fault(input string reason);
        if (unknowns + other_faults == 0)
            first_fault = reason;
        if (unknowns + other_faults < 20)
            $display("FAULT at %0.1f ns: %s", $realtime, reason);
    endfunction

    // Run the clocks
    initial begin
        #2.0;
        forever begin
            core_clk = 1'b1;
            #(CORE_PERIOD_NS / 2.0);
            core_clk = 1'b0;
            #(CORE_PERIOD_NS / 2.0);
        end
    end

    initial begin
        #3.3;
        forever begin
            host_clk = 1'b1;
            #(HOST_PERIOD_NS / 2.0);
            host_clk = 1'b0;
            #(HOST_PERIOD_NS / 2.0);
        end
    end

    initial begin
        #30.0;
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD_NS / 2.0);
        end
    end

    // Apply the reset from the power-up state
    // Every register starts unknown. rst_n is high for the first 100 ns, so the
    // design runs from X before the reset clears it.
    initial begin
        $display("power-up: every register unknown, rst_n high");
        #(POWER_NS - 1.0);
        $display("before reset: out_d %b out_frame %b ring_out %b", out_d, out_frame, ring_out);
        #1.0;
        rst_n = 1'b0;
        in_reset = 1'b1;
        $display("rst_n low at %0.1f ns for %0.1f ns, every clock running", $realtime, RESET_NS);
        #(RESET_NS);
        rst_n = 1'b1;
        in_reset = 1'b0;
        $display("rst_n released at %0.1f ns", $realtime);
        #(SETTLE_NS);
        checking = 1'b1;
        $display("checking every output from %0.1f ns (release + %0.1f ns)", $realtime, SETTLE_NS);
        check_outputs("at the start of the check");
    end

    // Check the outputs for X and Z
    task automatic check_outputs(input string when);
        if ($isunknown({out_d, out_frame, out_clk, ring_out})) begin
            fault($sformatf("unknown output %s: out_d %b out_frame %b out_clk %b ring_out %b",
                            when, out_d, out_frame, out_clk, ring_out));
            unknowns++;
        end
    endtask

    always @(out_d or out_frame or out_clk or ring_out) begin
        if (checking)
            check_outputs("on a change");
    end

    always @(posedge core_clk) begin
        if (checking)
            check_outputs("at a core clock edge");
    end

    // Hold the output link idle during reset
    always @(posedge core_clk) begin
        if (in_reset && $realtime > POWER_NS + 1.0 && (out_frame !== 1'b0 || out_d !== 12'd0)) begin
            fault($sformatf("output link not idle in reset: out_frame %b out_d %b", out_frame, out_d));
            other_faults++;
        end
    end

    // Link transmitters
    for (genvar link = 0; link < 2; link++) begin : g_link
        localparam real PHASE_NS = link == 0 ? 1.0 : 6.0;

        bit [6:0]  beats [$];
        bit [47:0] hits [$];
        real       times [$];

        // Run the link clock
        initial begin
            link_clock[link] = 1'b0;
            link_frame[link] = 1'b0;
            link_data[link] = 6'd0;
            #(PHASE_NS);
            forever begin
                link_clock[link] = 1'b1;
                #(LINK_PERIOD_NS / 2.0);
                link_clock[link] = 1'b0;
                #(LINK_PERIOD_NS / 2.0);
            end
        end

        // Queue two bursts of hits
        // Each burst spans four slices on channels 100+ (link 0) and 300+ (link 1),
        // with one guard hit and one neighbour pair a slice.
        initial begin
            bit [11:0] coarse;
            bit [9:0]  fine;
            bit [9:0]  channel;
            bit        guard;

            for (int burst = 0; burst < 2; burst++) begin
                for (int index = 0; index < HITS_PER_LINK; index++) begin
                    coarse = 12'(16 + 100 * burst + index / 6);
                    fine = 10'((index % 6) * 150 + 20 * link);
                    channel = 10'(100 + 200 * link + (index % 3));
                    guard = (index % 6) == 5;
                    hits.push_back({coarse, fine, channel, 14'(1000 + index), guard, 1'b0});
                    times.push_back(RELEASE_NS + 200.0 + burst * SECOND_BURST_NS + index * HIT_SPACING_NS);
                end
            end
        end

        // Launch one beat after each link clock edge
        always @(posedge link_clock[link]) begin
            bit [47:0] hit;

            #(LINK_LAUNCH_NS);
            if (beats.size() == 0 && times.size() > 0 && times[0] <= $realtime) begin
                hit = hits.pop_front();
                void'(times.pop_front());
                for (int beat = 0; beat < 8; beat++)
                    beats.push_back({beat == 0, hit[47 - 6 * beat -: 6]});
            end
            if (beats.size() > 0) begin
                {link_frame[link], link_data[link]} = beats.pop_front();
            end else begin
                link_frame[link] = 1'b0;
                link_data[link] = 6'd0;
            end
        end
    end

    // Output receiver
    // Beats are taken at the falling edge of out_clk, which holds the value
    // that the host captures at the next rising edge.
    int beat_index;
    bit record_header;

    always @(negedge out_clk) begin
        if (checking && !$isunknown({out_frame, out_d})) begin
            case (beat_index)
                0: begin
                    if (out_frame)
                        beat_index = 1;
                end
                1: begin
                    record_header = out_frame;
                    beat_index = 2;
                end
                default: begin
                    beat_index = 0;
                    if (record_header)
                        headers++;
                    else
                        events++;
                end
            endcase
        end
    end

    // Run one ring clock cycle
    task automatic ring_cycle(input bit shift_in, input bit load);
        @(posedge ring_clk);
        #(RING_LAUNCH_NS);
        ring_in = shift_in;
        ring_load = load;
    endtask

    // Shift a word in, counting the known bits that come out
    task automatic ring_shift(input bit [127:0] word);
        for (int index = 127; index >= 0; index--) begin
            ring_cycle(word[index], 1'b0);
            #(RING_PERIOD_NS / 2.0);
            if (!$isunknown(ring_out))
                ring_bits_known++;
        end
    endtask

    // Report progress
    initial begin
        forever begin
            #(PROGRESS_NS);
            $display("progress at %0.1f us: %0d headers, %0d events, %0d unknown outputs",
                     $realtime / 1000.0, headers, events, unknowns);
        end
    end

    // Watchdog
    initial begin
        #(LIMIT_NS);
        $display("XCHECK FAIL watchdog at %0.1f ns", $realtime);
        $fatal(1, "watchdog");
    end

    // Configure, run the traffic, read the status and judge
    initial begin
        #(RELEASE_NS + 300.0);
        $display("shifting the configuration in at %0.1f ns", $realtime);
        ring_shift(CONFIG);
        ring_cycle(1'b0, 1'b1);
        ring_cycle(1'b0, 1'b0);
        $display("configuration loaded at %0.1f ns", $realtime);

        // Wait for both bursts to drain
        #(RELEASE_NS + SECOND_BURST_NS + HITS_PER_LINK * HIT_SPACING_NS + 6000.0 - $realtime);

        // Snapshot the status and shift it out
        $display("reading the status at %0.1f ns", $realtime);
        ring_cycle(1'b0, 1'b1);
        ring_cycle(1'b0, 1'b0);
        ring_bits_known = 0;
        ring_shift(CONFIG);
        ring_cycle(1'b0, 1'b0);

        // Judge the run
        $display("%0d headers and %0d events received, %0d of 128 status bits known",
                 headers, events, ring_bits_known);
        $display("%0d unknown outputs after reset, %0d output faults in reset", unknowns, other_faults);
        if (ring_bits_known != 128) begin
            fault($sformatf("%0d of 128 status bits known", ring_bits_known));
            other_faults++;
        end
        if (headers < MIN_HEADERS || events < MIN_EVENTS) begin
            fault($sformatf("too little traffic came out: %0d headers (at least %0d), %0d events (at least %0d)",
                            headers, MIN_HEADERS, events, MIN_EVENTS));
            other_faults++;
        end
        if (unknowns + other_faults > 0) begin
            $display("XCHECK FAIL %s", first_fault);
            $error("four-state reset check failed");
            $fatal(1);
        end
        $display("XCHECK PASS");
        $finish;
    end

endmodule
