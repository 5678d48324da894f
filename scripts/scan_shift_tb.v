`timescale 1ns/1ps
module scan_shift_tb;

    localparam CHAINS = 16;
    localparam AXI_CHAIN = 15;
    localparam EXTRA_CYCLES = 256;
    localparam MAX_CYCLES = 8192;

    // CHAIN LENGTHS AND STREAMS
    reg [31:0] lengths [0:CHAINS-1];
    reg [1023:0] lengths_file;
    reg [31:0] streams [0:CHAINS-1];
    integer core_cycles = 0;
    integer axi_cycles = 0;
    integer chain;

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL no +lengths= file given");
            $finish;
        end
        $readmemh(lengths_file, lengths);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            streams[chain] = 32'h2545_F491 ^ (chain * 32'h9E37_79B9);
            if (chain == AXI_CHAIN)
                axi_cycles = lengths[chain] + EXTRA_CYCLES;
            else if (lengths[chain] + EXTRA_CYCLES > core_cycles)
                core_cycles = lengths[chain] + EXTRA_CYCLES;
        end
        if (core_cycles > MAX_CYCLES || axi_cycles > MAX_CYCLES) begin
            $display("SCAN FAIL a chain is longer than the bench's %0d cycles", MAX_CYCLES - EXTRA_CYCLES);
            $finish;
        end
    end

    // CLOCKS
    // Shift at 100 MHz. axi_clk runs at half the rate and rises with clk, as at the chip top.
    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg clocks_on = 1'b1;
    integer tick = 0;

    always #5 if (clocks_on) begin
        clk = ~clk;
        if (tick % 2 == 0)
            axi_clk = ~axi_clk;
        tick = tick + 1;
    end

    // DUT
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    mandyas_acl dut (
        .clk (clk), .axi_clk (axi_clk), .rst_n (1'b1), .axi_aresetn (1'b1),
        .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
    );

    // SHIFT
    // Each chain takes a bit of its own pseudo-random stream before every rising edge of its clock, and its
    // scan_out is sampled at the same moment, after the edge before.
    reg        sent [0:CHAINS-1][0:MAX_CYCLES-1];
    reg        seen [0:CHAINS-1][0:MAX_CYCLES-1];

    task shift_chain(input integer index, input integer cycle);
        reg [31:0] state;
        begin
            state = streams[index];
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            streams[index] = state;
            seen[index][cycle] = scan_out[index];
            sent[index][cycle] = state[0];
            scan_in[index] = state[0];
        end
    endtask

    integer core_cycle;
    integer axi_cycle;
    integer core_chain;
    reg core_done = 1'b0;
    reg axi_done = 1'b0;

    initial begin
        #1;
        for (core_cycle = 0; core_cycle < core_cycles; core_cycle = core_cycle + 1) begin
            for (core_chain = 0; core_chain < CHAINS; core_chain = core_chain + 1)
                if (core_chain != AXI_CHAIN)
                    shift_chain(core_chain, core_cycle);
            @(negedge clk);
        end
        core_done = 1'b1;
    end

    initial begin
        #1;
        for (axi_cycle = 0; axi_cycle < axi_cycles; axi_cycle = axi_cycle + 1) begin
            shift_chain(AXI_CHAIN, axi_cycle);
            @(negedge axi_clk);
        end
        axi_done = 1'b1;
    end

    // CHECK
    // A bit sent before edge k leaves scan_out before edge k + length, inverted once by every flop of the chain.
    // A chain that fails is searched for the delay and polarity that it does have.
    function integer mismatches(input integer index, input integer delay, input integer inverted,
                                input integer cycles);
        integer cycle;
        begin
            mismatches = 0;
            for (cycle = delay; cycle < cycles; cycle = cycle + 1)
                if (seen[index][cycle] !== (sent[index][cycle - delay] ^ inverted[0]))
                    mismatches = mismatches + 1;
        end
    endfunction

    integer failed = 0;
    integer cycles;
    integer length;
    integer delay;
    integer found;

    initial begin
        wait (core_done && axi_done);
        clocks_on = 1'b0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            cycles = (chain == AXI_CHAIN) ? axi_cycles : core_cycles;
            length = lengths[chain];
            if (mismatches(chain, length, length % 2, cycles) == 0) begin
                $display("SCAN chain %2d ok: %0d flops on %0s, %0d bits out after %0d edges, %0s", chain, length,
                         chain == AXI_CHAIN ? "axi_clk" : "clk", cycles - length, length,
                         length % 2 ? "inverted" : "not inverted");
            end else begin
                failed = failed + 1;
                found = -1;
                for (delay = 0; delay < cycles - 64 && found < 0; delay = delay + 1) begin
                    if (mismatches(chain, delay, 0, cycles) == 0)
                        found = 2 * delay;
                    else if (mismatches(chain, delay, 1, cycles) == 0)
                        found = 2 * delay + 1;
                end
                if (found < 0)
                    $display("SCAN chain %2d FAIL: %0d of %0d bits wrong, and no delay fits the bits out", chain,
                             mismatches(chain, length, length % 2, cycles), cycles - length);
                else
                    $display("SCAN chain %2d FAIL: bits come out after %0d edges %0s, expected %0d edges %0s",
                             chain, found / 2, found % 2 ? "inverted" : "not inverted", length,
                             length % 2 ? "inverted" : "not inverted");
            end
        end
        if (failed)
            $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        else
            $display("SCAN PASS %0d chains", CHAINS);
        $finish;
    end

endmodule
