// Bank array

module gl_banks (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             wr_valid,
    input      [2:0]  wr_bank,
    input      [7:0]  wr_addr,
    input      [47:0] wr_data,
    input      [2:0]  wr_stamp,
    input      [2:0]  cycle,
    input             rd_valid,
    input      [2:0]  rd_bank,
    input      [7:0]  rd_addr,
    input             status_clear,
    output            rd_ready,
    output reg        rd_data_valid,
    output reg [47:0] rd_data,
    output reg [2:0]  lat_max,
    output reg [7:0]  lat_viol
);

    // Bank input registers
    reg  [7:0]      bank_enable;
    reg  [7:0]      bank_write;
    reg  [7:0]      bank_read;
    reg  [8*8-1:0]  bank_addr;
    wire [48*8-1:0] bank_din;

    // Read data path
    reg  [7:0]      read_open;
    wire [48*8-1:0] bank_dout;
    wire [48*8-1:0] bank_capture;
    reg  [2:0]      read_bank;
    reg             read_valid;
    reg  [47:0]     channel_a;
    reg  [47:0]     channel_b;
    wire            read_data_clock;

    // Latency monitor
    reg  [2:0]      write_stamp;
    wire            write_landing;
    wire [2:0]      write_latency;
    wire            write_late;

    wire [7:0]      write_here;
    wire [7:0]      read_here;
    wire            read_accept;

    integer         index;
    genvar          bank;

    // Give writes the bank
    assign rd_ready = ~(wr_valid & (wr_bank == rd_bank));
    assign read_accept = rd_valid & rd_ready;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_regs
            wire din_clock;
            wire capture_clock;
            reg  [47:0] din;
            reg  [47:0] capture;

            // Decode the requests
            assign write_here[bank] = wr_valid & (wr_bank == bank);
            assign read_here[bank] = read_accept & (rd_bank == bank);

            // Register the write data
            gl_ckgate u_din_gate (
                .clk  (clk),
                .en   (write_here[bank]),
                .te   (scan_en),
                .gclk (din_clock)
            );

            always @(posedge din_clock or negedge rst_n) begin
                if (!rst_n) begin
                    din <= 48'd0;
                end else begin
                    din <= wr_data;
                end
            end

            assign bank_din[48*bank +: 48] = din;

            // Capture the read data beside the macro
            // DOUT feeds this register with no logic between, because the
            // macro's clock-to-output leaves about 2 ns of the cycle.
            gl_ckgate u_capture_gate (
                .clk  (clk),
                .en   (read_open[bank]),
                .te   (scan_en),
                .gclk (capture_clock)
            );

            always @(posedge capture_clock or negedge rst_n) begin
                if (!rst_n) begin
                    capture <= 48'd0;
                end else begin
                    capture <= bank_dout[48*bank +: 48];
                end
            end

            assign bank_capture[48*bank +: 48] = capture;
        end
    endgenerate

    // Register the bank controls and addresses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 8'd0;
            bank_write <= 8'd0;
            bank_read <= 8'd0;
            bank_addr <= 64'd0;
            read_open <= 8'd0;
        end else begin
            bank_enable <= write_here | read_here;
            bank_write <= write_here;
            bank_read <= read_here;
            for (index = 0; index < 8; index = index + 1) begin
                bank_addr[8*index +: 8] <= write_here[index] ? wr_addr : rd_addr;
            end
            read_open <= bank_read;
        end
    end

    // Place the eight banks
    gl_sram256x48 u_bank0 (
        .clk  (clk),
        .men  (bank_enable[0]),
        .wen  (bank_write[0]),
        .ren  (bank_read[0]),
        .addr (bank_addr[7:0]),
        .din  (bank_din[47:0]),
        .dout (bank_dout[47:0])
    );

    gl_sram256x48 u_bank1 (
        .clk  (clk),
        .men  (bank_enable[1]),
        .wen  (bank_write[1]),
        .ren  (bank_read[1]),
        .addr (bank_addr[15:8]),
        .din  (bank_din[95:48]),
        .dout (bank_dout[95:48])
    );

    gl_sram256x48 u_bank2 (
        .clk  (clk),
        .men  (bank_enable[2]),
        .wen  (bank_write[2]),
        .ren  (bank_read[2]),
        .addr (bank_addr[23:16]),
        .din  (bank_din[143:96]),
        .dout (bank_dout[143:96])
    );

    gl_sram256x48 u_bank3 (
        .clk  (clk),
        .men  (bank_enable[3]),
        .wen  (bank_write[3]),
        .ren  (bank_read[3]),
        .addr (bank_addr[31:24]),
        .din  (bank_din[191:144]),
        .dout (bank_dout[191:144])
    );

    gl_sram256x48 u_bank4 (
        .clk  (clk),
        .men  (bank_enable[4]),
        .wen  (bank_write[4]),
        .ren  (bank_read[4]),
        .addr (bank_addr[39:32]),
        .din  (bank_din[239:192]),
        .dout (bank_dout[239:192])
    );

    gl_sram256x48 u_bank5 (
        .clk  (clk),
        .men  (bank_enable[5]),
        .wen  (bank_write[5]),
        .ren  (bank_read[5]),
        .addr (bank_addr[47:40]),
        .din  (bank_din[287:240]),
        .dout (bank_dout[287:240])
    );

    gl_sram256x48 u_bank6 (
        .clk  (clk),
        .men  (bank_enable[6]),
        .wen  (bank_write[6]),
        .ren  (bank_read[6]),
        .addr (bank_addr[55:48]),
        .din  (bank_din[335:288]),
        .dout (bank_dout[335:288])
    );

    gl_sram256x48 u_bank7 (
        .clk  (clk),
        .men  (bank_enable[7]),
        .wen  (bank_write[7]),
        .ren  (bank_read[7]),
        .addr (bank_addr[63:56]),
        .din  (bank_din[383:336]),
        .dout (bank_dout[383:336])
    );

    // Encode the bank being captured
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_bank <= 3'd0;
        end else begin
            read_valid <= |read_open;
            read_bank[2] <= |read_open[7:4];
            read_bank[1] <= |{read_open[7:6], read_open[3:2]};
            read_bank[0] <= |{read_open[7], read_open[5], read_open[3], read_open[1]};
        end
    end

    // Select within each channel
    always @(*) begin
        case (read_bank[1:0])
            2'd0: channel_a = bank_capture[47:0];
            2'd1: channel_a = bank_capture[95:48];
            2'd2: channel_a = bank_capture[143:96];
            default: channel_a = bank_capture[191:144];
        endcase
        case (read_bank[1:0])
            2'd0: channel_b = bank_capture[239:192];
            2'd1: channel_b = bank_capture[287:240];
            2'd2: channel_b = bank_capture[335:288];
            default: channel_b = bank_capture[383:336];
        endcase
    end

    // Return the read data four cycles after the accepted request
    // A read accepted in cycle R passes the bank input register, the SRAM edge,
    // the capture register and this register, so rd_data_valid is high in
    // cycle R + 4, in request order.
    gl_ckgate u_read_data_gate (
        .clk  (clk),
        .en   (read_valid),
        .te   (scan_en),
        .gclk (read_data_clock)
    );

    always @(posedge read_data_clock or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= 48'd0;
        end else begin
            rd_data <= read_bank[2] ? channel_b : channel_a;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data_valid <= 1'b0;
        end else begin
            rd_data_valid <= read_valid;
        end
    end

    // Measure each write from its stamp to its SRAM edge
    // The write reaches the SRAM at the end of this cycle, hence the one added.
    assign write_landing = |bank_write;
    assign write_latency = cycle + 3'd1 - write_stamp;
    assign write_late = write_landing & (write_latency > 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stamp <= 3'd0;
        end else if (wr_valid) begin
            write_stamp <= wr_stamp;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lat_max <= 3'd0;
            lat_viol <= 8'd0;
        end else begin
            if (status_clear) begin
                lat_max <= write_landing ? write_latency : 3'd0;
            end else if (write_landing && write_latency > lat_max) begin
                lat_max <= write_latency;
            end
            if (status_clear) begin
                lat_viol <= {7'd0, write_late};
            end else if (write_late && lat_viol != 8'hff) begin
                lat_viol <= lat_viol + 8'd1;
            end
        end
    end

endmodule
