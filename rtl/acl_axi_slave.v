// AXI4-Lite slave with the identity, configuration and staging registers.
module acl_axi_slave #(
    parameter TREE_LEVELS = 8
) (
    input  wire         axi_clk,
    input  wire         axi_aresetn,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output reg  [1:0]   s_axi_bresp,
    output reg          s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [15:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output reg          s_axi_arready,
    output reg  [31:0]  s_axi_rdata,
    output reg  [1:0]   s_axi_rresp,
    output reg          s_axi_rvalid,
    input  wire         s_axi_rready,

    output reg          axi_reset_copy_n,
    output reg          request_toggle,
    output reg          request_write,
    output reg  [13:0]  request_address,
    output reg  [15:0]  request_data,
    output reg  [3:0]   request_strobe,
    input  wire         response_toggle,
    input  wire [31:0]  response_data,
    input  wire [1:0]   response_code,

    output wire [127:0] stage_words
);

    localparam OKAY   = 2'b00;
    localparam SLVERR = 2'b10;
    localparam DECERR = 2'b11;

    localparam [31:0] IDENTITY = 32'h4D41_0001;
    localparam [31:0] CONFIG   = {8'd0, 8'd8, 8'd32, TREE_LEVELS[7:0]};

    // HANDSHAKE CLEARING
    // Either reset, as sampled here, holds the toggle and the copy at zero and
    // keeps the readies low until both have been released for 2 cycles.
    wire      reset_seen = ~axi_aresetn | ~rst_n;
    reg [1:0] quiet_count;
    wire      quiet = reset_seen | ~quiet_count[1];

    always @(posedge axi_clk) begin
        if (reset_seen)
            quiet_count <= 2'd0;
        else if (~quiet_count[1])
            quiet_count <= quiet_count + 2'd1;
    end

    always @(posedge axi_clk)
        axi_reset_copy_n <= axi_aresetn;

    // ARBITRATION
    reg  write_ready;
    reg  waiting;
    reg  prefer_read;
    wire idle = ~write_ready & ~s_axi_arready & ~waiting & ~s_axi_bvalid & ~s_axi_rvalid;
    wire write_offered = s_axi_awvalid & s_axi_wvalid;
    wire start_write = ~quiet & idle & write_offered & (~s_axi_arvalid | ~prefer_read);
    wire start_read = ~quiet & idle & s_axi_arvalid & ~start_write;

    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;

    always @(posedge axi_clk) begin
        if (quiet) begin
            write_ready   <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            write_ready   <= start_write;
            s_axi_arready <= start_read;
        end
    end

    always @(posedge axi_clk) begin
        if (!axi_aresetn)
            prefer_read <= 1'b0;
        else if (start_write)
            prefer_read <= 1'b1;
        else if (start_read)
            prefer_read <= 1'b0;
    end

    // ADDRESS DECODE
    wire        write_accept = axi_aresetn & write_ready & write_offered;
    wire        read_accept = axi_aresetn & s_axi_arready & s_axi_arvalid;
    wire [13:0] write_word = s_axi_awaddr[15:2];
    wire [13:0] read_word = s_axi_araddr[15:2];
    wire        write_fixed = write_word[13:1] == 13'd0;
    wire        write_stage = write_word[13:2] == 12'd1;
    wire        read_fixed = read_word[13:1] == 13'd0;
    wire        read_stage = read_word[13:2] == 12'd1;
    wire        core_write = write_accept & ~write_fixed & ~write_stage;
    wire        core_read = read_accept & ~read_fixed & ~read_stage;
    wire        core_accept = (core_write | core_read) & rst_n;

    // STAGING WORDS
    wire [3:0] stage_select = 4'b0001 << write_word[1:0];

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : stage
            wire      lane_clk;
            reg [7:0] value;

            acl_clock_gate gate (
                .clk       (axi_clk),
                .enable    (write_accept & write_stage & stage_select[lane / 4] & s_axi_wstrb[lane % 4]),
                .scan_en   (scan_en),
                .gated_clk (lane_clk)
            );

            always @(posedge lane_clk)
                value <= s_axi_wdata[8*(lane % 4) +: 8];

            assign stage_words[8*lane +: 8] = value;
        end
    endgenerate

    // LOCAL READ DATA
    reg [31:0] local_data;

    always @(*) begin
        if (read_stage)
            local_data = stage_words[32*read_word[1:0] +: 32];
        else if (read_word[0])
            local_data = CONFIG;
        else
            local_data = IDENTITY;
    end

    // REQUEST TO THE CORE
    wire payload_clk;

    acl_clock_gate payload_gate (
        .clk       (axi_clk),
        .enable    (core_accept),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
    );

    always @(posedge payload_clk) begin
        request_write   <= core_write;
        request_address <= core_write ? write_word : read_word;
        request_data    <= s_axi_wdata[15:0];
        request_strobe  <= s_axi_wstrb;
    end

    // RESPONSE FROM THE CORE
    // A transfer that the core took before its reset is answered SLVERR at
    // the first edge that samples rst_n low, whatever the core did with it.
    reg  response_copy;
    wire core_answer = waiting & ~quiet & (response_toggle ^ response_copy);
    wire core_finish = waiting & (core_answer | ~rst_n);

    always @(posedge axi_clk) begin
        if (quiet) begin
            request_toggle <= 1'b0;
            response_copy  <= 1'b0;
        end else begin
            if (core_accept)
                request_toggle <= ~request_toggle;
            if (core_answer)
                response_copy <= response_toggle;
        end
    end

    always @(posedge axi_clk) begin
        if (!axi_aresetn)
            waiting <= 1'b0;
        else if (core_accept)
            waiting <= 1'b1;
        else if (core_finish)
            waiting <= 1'b0;
    end

    // WRITE RESPONSE
    always @(posedge axi_clk) begin
        if (!axi_aresetn)
            s_axi_bvalid <= 1'b0;
        else if ((write_accept & ~core_accept) | (core_finish & request_write))
            s_axi_bvalid <= 1'b1;
        else if (s_axi_bready)
            s_axi_bvalid <= 1'b0;
    end

    always @(posedge axi_clk) begin
        if (write_accept)
            s_axi_bresp <= write_fixed ? DECERR : (write_stage ? OKAY : SLVERR);
        else if (core_finish)
            s_axi_bresp <= rst_n ? response_code : SLVERR;
    end

    // READ RESPONSE
    always @(posedge axi_clk) begin
        if (!axi_aresetn)
            s_axi_rvalid <= 1'b0;
        else if ((read_accept & ~core_accept) | (core_finish & ~request_write))
            s_axi_rvalid <= 1'b1;
        else if (s_axi_rready)
            s_axi_rvalid <= 1'b0;
    end

    always @(posedge axi_clk) begin
        if (read_accept) begin
            s_axi_rresp <= (read_fixed | read_stage) ? OKAY : SLVERR;
            s_axi_rdata <= local_data;
        end else if (core_finish) begin
            s_axi_rresp <= rst_n ? response_code : SLVERR;
            s_axi_rdata <= response_data;
        end
    end

endmodule
