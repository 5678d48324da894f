// Four-state check that no control output is unknown after reset.
`timescale 1ns/1ps
module xprop_tb;

    // CLOCKS
    // Both clocks come from one time base: axi_clk rises on every other clk rising edge.
    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    integer tick;

    initial begin
        for (tick = 0; tick < 40000; tick = tick + 1) begin
            #0.4705 clk = ~clk;
            if (tick % 2 == 0)
                axi_clk = ~axi_clk;
        end
    end

    // DUT
    reg          rst_n = 1'b0;
    reg          axi_aresetn = 1'b0;
    reg          hdr_valid = 1'b0;
    reg  [511:0] hdr_data = 512'd0;
    reg  [31:0]  hdr_meta = 32'd0;
    reg          hdr_last = 1'b0;
    reg  [15:0]  s_axi_awaddr = 16'd0;
    reg          s_axi_awvalid = 1'b0;
    reg  [31:0]  s_axi_wdata = 32'd0;
    reg  [3:0]   s_axi_wstrb = 4'hF;
    reg          s_axi_wvalid = 1'b0;
    reg          s_axi_bready = 1'b1;
    reg  [15:0]  s_axi_araddr = 16'd0;
    reg          s_axi_arvalid = 1'b0;
    reg          s_axi_rready = 1'b1;
    wire         hdr_ready;
    wire         res_valid;
    wire [11:0]  res_handle;
    wire [31:0]  res_action;
    wire [3:0]   res_status;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire [15:0]  scan_out;

    mandyas_acl dut (
        .clk (clk), .rst_n (rst_n), .axi_clk (axi_clk), .axi_aresetn (axi_aresetn),
        .hdr_valid (hdr_valid), .hdr_ready (hdr_ready), .hdr_data (hdr_data), .hdr_meta (hdr_meta),
        .hdr_last (hdr_last),
        .res_valid (res_valid), .res_handle (res_handle), .res_action (res_action), .res_status (res_status),
        .s_axi_awaddr (s_axi_awaddr), .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready),
        .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready), .s_axi_bresp (s_axi_bresp), .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready), .s_axi_araddr (s_axi_araddr), .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp),
        .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (s_axi_rready),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
    );

    // CONTROL OUTPUTS
    // Data outputs may stay unknown while no table is written; these may not.
    wire [6:0] control = {hdr_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                          s_axi_rvalid};
    reg checking = 1'b0;
    integer unknown_cycles = 0;

    always @(posedge clk) begin
        if (checking && ((^control) === 1'bx || (^scan_out) === 1'bx)) begin
            if (unknown_cycles < 5)
                $display("XPROP unknown control output at %0.3f ns: %b", $realtime, control);
            unknown_cycles = unknown_cycles + 1;
        end
    end

    // STIMULUS
    // Packets and AXI transfers run through a block whose registers, tables and formats all start unknown.
    integer cycle;
    integer packets = 0;

    initial begin
        repeat (8) @(posedge axi_clk);
        #0.1;
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        @(posedge clk);
        #0.1;
        checking = 1'b1;

        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;
            if (hdr_valid && hdr_ready) begin
                hdr_last = ~hdr_last;
                if (!hdr_last)
                    hdr_valid = 1'b0;
                packets = packets + hdr_last;
            end else if (!hdr_valid && cycle % 7 != 0) begin
                hdr_valid = 1'b1;
                hdr_last = 1'b0;
                hdr_meta = {2'b00, 8'd128, 2'd1, 4'd7, cycle[3:0], cycle[11:0]};
                hdr_data = {16{cycle[31:0] * 32'h9E37_79B9}};
            end
            if (cycle % 50 == 10) begin
                s_axi_awvalid = 1'b1;
                s_axi_wvalid = 1'b1;
                s_axi_awaddr = (cycle % 100 == 10) ? 16'h0010 : 16'h0020;
                s_axi_wdata = 32'd0;
            end
            if (s_axi_awready)
                s_axi_awvalid = 1'b0;
            if (s_axi_wready)
                s_axi_wvalid = 1'b0;
            if (cycle % 50 == 30) begin
                s_axi_arvalid = 1'b1;
                s_axi_araddr = (cycle % 100 == 30) ? 16'h0040 : 16'h000C;
            end
            if (s_axi_arready)
                s_axi_arvalid = 1'b0;
            if (cycle == 1500)
                rst_n = 1'b0;
            if (cycle == 1508)
                rst_n = 1'b1;
            if (cycle == 2000)
                axi_aresetn = 1'b0;
            if (cycle == 2008)
                axi_aresetn = 1'b1;
        end

        if (unknown_cycles != 0)
            $display("XPROP FAIL: a control output was unknown in %0d cycles", unknown_cycles);
        else if (packets < 500)
            $display("XPROP FAIL: only %0d packets were taken", packets);
        else
            $display("XPROP PASS: %0d packets, no unknown control output after reset", packets);
        $finish;
    end

endmodule
