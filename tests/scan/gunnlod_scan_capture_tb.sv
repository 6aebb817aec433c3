// Scan capture

`timescale 1ns/1ps

module gunnlod_scan_capture_tb;

    // Test timing
    localparam int  CHAINS         = 8;
    localparam real CORE_PERIOD_NS = 40.0;
    localparam int  RESET_CYCLES   = 4;
    localparam int  MAX_CYCLES     = 4096;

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

    gunnlod_core dut (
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

`ifdef CAPTURE_RTL

    // Predict the capture in the RTL
    // The registers take the loaded state directly, with no shift, and the
    // first rising edge of core_clk is the capture, in test mode with scan_en
    // low and every other input at 0, as in the netlist's capture cycle.
    initial begin
        rst_n = 1'b1;
        scan_en = 1'b0;
        #1;
`include "capture_load.svh"
        $display("scan capture: RTL registers loaded at %0t", $time);
        @(posedge core_clk);
        #(CORE_PERIOD_NS / 4);
        $display("scan capture: RTL captured at %0t", $time);
`include "capture_dump.svh"
        $display("scan capture: RTL prediction written");
        $finish;
    end

`else

    // Chain lengths and the pattern
    int         length [CHAINS];
    int         longest;
    logic [7:0] pattern [MAX_CYCLES];
    string      pattern_file;

    // Drive a chain's input port
    task automatic drive(int chain, logic value);
        if (chain < 6) begin
            lk0_d[chain] = value;
        end else begin
            lk1_d[chain - 6] = value;
        end
    endtask

    // Shift in, capture once, shift out
    // Inputs change and outputs are read on the falling edge, half a cycle
    // from the rising edge on which the chains shift or capture.
    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1
                    || length[chain] > MAX_CYCLES) begin
                $error("scan capture: no length for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (!$value$plusargs("pattern=%s", pattern_file)) begin
            $error("scan capture: no pattern file");
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, longest - 1);

        // Reset with the clock running
        repeat (RESET_CYCLES) @(negedge core_clk);
        rst_n = 1'b1;
        $display("scan capture: reset released at %0t", $time);

        // Load every chain
        for (int cycle = 0; cycle < longest; cycle++) begin
            if ($isunknown(pattern[cycle])) begin
                $error("scan capture: pattern cycle %0d unreadable", cycle);
                $finish;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                drive(chain, pattern[cycle][chain]);
            end
            @(negedge core_clk);
        end
        $display("scan capture: %0d cycles shifted in", longest);

        // One capture edge with scan_en low and the inputs at 0
        lk0_d = '0;
        lk1_d = '0;
        scan_en = 1'b0;
        @(negedge core_clk);
        scan_en = 1'b1;
        #1;
        $display("scan capture: captured at %0t", $time);

        // Unload: cycle j shows position length - 1 - j at each output
        for (int cycle = 0; cycle < longest; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < length[chain]) begin
                    $display("unload %0d %0d %b", chain, cycle, out_d[chain]);
                end
            end
            @(negedge core_clk);
        end
        $display("scan capture: %0d cycles shifted out", longest);
        $finish;
    end

`endif

endmodule
