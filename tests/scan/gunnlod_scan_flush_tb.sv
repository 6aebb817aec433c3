// Scan chain flush

`timescale 1ns/1ps

// Core or chip under test; both carry the chip's pin names
`ifndef FLUSH_TOP
`define FLUSH_TOP gunnlod_core
`endif

module gunnlod_scan_flush_tb;

    // Shift timing
    localparam int  CHAINS         = 8;
    localparam real CORE_PERIOD_NS = 40.0;
    localparam int  RESET_CYCLES   = 4;
    localparam int  PROGRESS_CYCLES = 500;

    // Pattern after the marker
    localparam int       PATTERN_BITS = 64;
    localparam bit [7:0] PATTERN      = 8'b0011_0101;

    // Pins
    logic       core_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       test_mode = 1'b1;
    logic       scan_en = 1'b1;
    logic [5:0] lk0_d = '0;
    logic [5:0] lk1_d = '0;
    wire [11:0] out_d;
    wire        out_frame;
    wire        out_clk;
    wire        ring_out;

    `FLUSH_TOP dut (
        .lk0_clk   (1'b0),
        .lk0_frame (1'b0),
        .lk0_d     (lk0_d),
        .lk1_clk   (1'b0),
        .lk1_frame (1'b0),
        .lk1_d     (lk1_d),
        .host_clk  (1'b0),
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ring_clk  (1'b0),
        .ring_in   (1'b0),
        .ring_load (1'b0),
        .out_d     (out_d),
        .out_frame (out_frame),
        .out_clk   (out_clk),
        .ring_out  (ring_out)
    );

    always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

    // Chain lengths from the plusargs
    int length [CHAINS];
    int longest;
    int fill_cycles;
    int total_cycles;

    // Results by chain
    int checked [CHAINS];
    int errors [CHAINS];
    int unknown [CHAINS];
    bit missing [CHAINS];

    // Bit shifted into a chain in a cycle
    // Zeros fill every chain first; then a 1 marks the pattern's start, and
    // each chain takes the pattern from its own rotation.
    function automatic logic stream_bit(int chain, int cycle);
        int offset;
        offset = cycle - fill_cycles;
        if (offset < 0 || offset > PATTERN_BITS) begin
            return 1'b0;
        end
        if (offset == 0) begin
            return 1'b1;
        end
        return PATTERN[7 - ((offset - 1 + chain) % 8)];
    endfunction

    // Drive a chain's input port
    task automatic drive(int chain, logic value);
        if (chain < 6) begin
            lk0_d[chain] = value;
        end else begin
            lk1_d[chain - 6] = value;
        end
    endtask

    // Check the bits shifted out in a cycle
    task automatic check_outputs(int cycle);
        logic expected;
        logic seen;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (missing[chain] || cycle < fill_cycles || cycle > fill_cycles + length[chain] + PATTERN_BITS) begin
                continue;
            end
            expected = stream_bit(chain, cycle - length[chain]);
            seen = out_d[chain];
            checked[chain]++;
            if ($isunknown(seen)) begin
                unknown[chain]++;
                if (unknown[chain] + errors[chain] <= 4) begin
                    $display("FAULT chain %0d: cycle %0d, out_d[%0d] is %b, expected %b", chain, cycle, chain, seen, expected);
                end
            end else if (seen !== expected) begin
                errors[chain]++;
                if (unknown[chain] + errors[chain] <= 4) begin
                    $display("FAULT chain %0d: cycle %0d, out_d[%0d] is %b, expected %b", chain, cycle, chain, seen, expected);
                end
            end
            if (cycle == fill_cycles + length[chain] + PATTERN_BITS) begin
                $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown: %s",
                         chain, length[chain], checked[chain], errors[chain], unknown[chain],
                         errors[chain] + unknown[chain] == 0 ? "pass" : "FAIL");
            end
        end
    endtask

    initial begin
        int passed;
        int failed;

        // Read the chain lengths
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            missing[chain] = !$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1;
            if (missing[chain]) begin
                $display("FAULT chain %0d: no length given", chain);
                length[chain] = 0;
            end else if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        fill_cycles = longest + 8;
        total_cycles = fill_cycles + longest + PATTERN_BITS + 1;
        $display("shifting %0d cycles of %0.1f ns: %0d fill, marker and %0d pattern bits, longest chain %0d",
                 total_cycles, CORE_PERIOD_NS, fill_cycles, PATTERN_BITS, longest);

        // Reset with the clock running
        repeat (RESET_CYCLES) @(negedge core_clk);
        rst_n = 1'b1;
        $display("reset released at %0t", $time);

        // Shift, one bit a chain each cycle
        // Inputs change and outputs are read on the falling edge, half a cycle
        // from the rising edge on which the chains shift.
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            check_outputs(cycle);
            for (int chain = 0; chain < CHAINS; chain++) begin
                drive(chain, stream_bit(chain, cycle));
            end
            if (cycle % PROGRESS_CYCLES == 0) begin
                $display("progress: cycle %0d of %0d", cycle, total_cycles);
            end
            @(negedge core_clk);
        end

        // Judge each chain
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!missing[chain] && errors[chain] == 0 && unknown[chain] == 0 && checked[chain] > 0) begin
                passed++;
            end else begin
                failed++;
            end
        end
        $display("scan flush: %0d chains pass, %0d fail", passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("scan flush failed");
        end
        $finish;
    end

endmodule
