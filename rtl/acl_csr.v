// Core-side registers, counters and table-write engine.
module acl_csr #(
    parameter TREE_LEVELS = 8
) (
    input  wire                   clk,
    input  wire                   rst_logic_n,
    input  wire                   rst_port_n,
    input  wire                   phase,

    input  wire                   axi_reset_copy_n,
    input  wire                   request_toggle,
    input  wire                   request_write,
    input  wire [13:0]            request_address,
    input  wire [15:0]            request_data,
    input  wire [3:0]             request_strobe,
    output reg                    response_toggle,
    output reg  [31:0]            response_data,
    output reg  [1:0]             response_code,

    output reg  [3:0]             pass_limit,

    output reg  [TREE_LEVELS-1:0] write_node,
    output reg                    write_action,
    output reg                    write_format,
    output reg  [8:0]             write_address,

    input  wire                   cnt_packet,
    input  wire                   cnt_recirc,
    input  wire                   cnt_discard,
    input  wire [5:0]             free_contexts,
    input  wire [3:0]             walks_in_progress,
    input  wire                   res_valid,
    input  wire [3:0]             res_status
);

    localparam OKAY   = 2'b00;
    localparam SLVERR = 2'b10;
    localparam DECERR = 2'b11;

    // HANDSHAKE CLEARING
    // Either reset holds the toggle and the copy at zero and blocks detection
    // until both resets have been released for 4 cycles. The AXI domain does
    // the same, so both sides restart from zero whatever order they clear in.
    wire      reset_seen = ~rst_port_n | ~axi_reset_copy_n;
    reg [2:0] quiet_count;
    wire      quiet = reset_seen | ~quiet_count[2];

    always @(posedge clk) begin
        if (reset_seen)
            quiet_count <= 3'd0;
        else if (~quiet_count[2])
            quiet_count <= quiet_count + 3'd1;
    end

    // REQUEST DECODE
    reg  request_copy;
    wire pending = ~quiet & (request_toggle ^ request_copy);

    wire is_control = request_address == 14'h0002;
    wire is_status  = request_address == 14'h0003;
    wire is_commit  = request_address == 14'h0008;
    wire is_counter = request_address[13:3] == 11'h002;

    wire [8:0] commit_index = request_data[8:0];
    wire [3:0] commit_level = request_data[12:9];
    wire [1:0] commit_kind  = request_data[15:14];

    wire node_ok   = commit_kind == 2'd0 && commit_level < TREE_LEVELS && ~commit_index[8];
    wire action_ok = commit_kind == 2'd1;
    wire format_ok = commit_kind == 2'd2 && commit_index[8:4] == 5'd0;
    wire commit_ok = request_strobe == 4'hF && (node_ok || action_ok || format_ok);
    wire table_write = request_write & is_commit & commit_ok;

    // COUNTERS
    wire [7:0] increment = {
        cnt_discard,
        cnt_recirc,
        res_valid & res_status[0],
        res_valid & res_status[2],
        res_valid & res_status[1],
        res_valid & res_status[3],
        res_valid,
        cnt_packet
    };
    wire [255:0] counters;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : counter
            reg [31:0] count;

            always @(posedge clk) begin
                if (!rst_logic_n)
                    count <= 32'd0;
                else if (increment[index])
                    count <= count + 32'd1;
            end

            assign counters[32*index +: 32] = count;
        end
    endgenerate

    // READ DATA
    reg [31:0] read_data;
    reg [1:0]  read_code;

    always @(*) begin
        read_data = 32'd0;
        read_code = OKAY;
        if (is_control)
            read_data = {28'd0, pass_limit};
        else if (is_status)
            read_data = {20'd0, walks_in_progress, 2'd0, free_contexts};
        else if (is_counter)
            read_data = counters[32*request_address[2:0] +: 32];
        else if (~is_commit)
            read_code = DECERR;
    end

    // WRITE RESULT
    reg [1:0] write_code;

    always @(*) begin
        if (is_control)
            write_code = OKAY;
        else if (is_commit)
            write_code = commit_ok ? OKAY : SLVERR;
        else
            write_code = DECERR;
    end

    // RESPONSES
    // A table write is issued on an odd edge and lands on the next even edge,
    // which also toggles the response, so the B response follows the write.
    wire writing = write_action | write_format | (|write_node);
    wire respond = pending & ~table_write;

    always @(posedge clk) begin
        if (quiet) begin
            request_copy    <= 1'b0;
            response_toggle <= 1'b0;
        end else begin
            if (pending & (~table_write | ~phase))
                request_copy <= request_toggle;
            if (respond | writing)
                response_toggle <= ~response_toggle;
        end
    end

    always @(posedge clk) begin
        if (writing)
            response_code <= OKAY;
        else if (respond)
            response_code <= request_write ? write_code : read_code;
        if (respond & ~request_write)
            response_data <= read_data;
    end

    // TABLE-WRITE ENGINE
    wire issue = pending & table_write & ~phase;

    always @(posedge clk) begin
        if (!rst_logic_n) begin
            write_action <= 1'b0;
            write_format <= 1'b0;
        end else begin
            write_action <= issue & action_ok;
            write_format <= issue & format_ok;
        end
    end

    genvar level;
    generate
        for (level = 0; level < TREE_LEVELS; level = level + 1) begin : node_enable
            always @(posedge clk) begin
                if (!rst_logic_n)
                    write_node[level] <= 1'b0;
                else
                    write_node[level] <= issue & node_ok & (commit_level == level);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (issue)
            write_address <= commit_index;
    end

    // CONTROL
    always @(posedge clk) begin
        if (!rst_logic_n)
            pass_limit <= 4'd15;
        else if (respond & request_write & is_control & request_strobe[0])
            pass_limit <= request_data[3:0];
    end

endmodule
