// Recirculation FIFO: eight walk entries held in place and a queue of their numbers.
module acl_recirc_fifo (
    input          clk,
    input          rst_logic_n,
    input          scan_en,

    input          push,
    input  [328:0] push_static,
    input  [127:0] push_sid,
    input  [91:0]  push_state,

    input          update,
    input  [2:0]   update_id,
    input          update_sid_write,
    input  [127:0] update_sid,
    input  [91:0]  update_state,
    input          requeue,

    output         waiting,
    input          pop,
    output [2:0]   head_id,
    output [4:0]   head_context,
    output [7:0]   head_capture,
    output [91:0]  head_state,

    input  [7:0]   read_select,
    output [328:0] read_static,
    output [127:0] read_sid,
    output [91:0]  read_state
);

    // A packet keeps its entry from its first push until its walk ends. A first push happens on
    // an even edge and an update on an odd edge, so the two never write in one cycle.
    reg  [7:0] busy;
    reg  [2:0] free_id;
    reg  [2:0] order [0:7];
    reg  [2:0] head;
    reg  [2:0] tail;
    reg  [3:0] count;
    integer    k;
    integer    m;

    always @(*) begin
        free_id = 3'd0;
        for (m = 7; m >= 0; m = m - 1)
            if (!busy[m])
                free_id = m[2:0];
    end

    // ENTRIES
    wire [127:0] sid_in = push ? push_sid : update_sid;
    wire [91:0]  state_in = push ? push_state : update_state;
    wire [8*329-1:0] static_all;
    wire [8*92-1:0]  state_all;

    // The field-vector read is an AND-OR over the entries, zero when no entry is selected.
    wire [328:0] read_static_or [0:7];
    wire [127:0] read_sid_or [0:7];
    wire [91:0]  read_state_or [0:7];

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : entry
            wire       pushed = push & (free_id == i);
            wire       updated = update & (update_id == i);
            wire       static_clk;
            wire       sid_clk;
            wire       state_clk;
            reg [328:0] static_q;
            reg [127:0] sid_q;
            reg [91:0]  state_q;

            acl_clock_gate static_gate (
                .clk       (clk),
                .enable    (pushed),
                .scan_en   (scan_en),
                .gated_clk (static_clk)
            );

            acl_clock_gate sid_gate (
                .clk       (clk),
                .enable    (pushed | (updated & update_sid_write)),
                .scan_en   (scan_en),
                .gated_clk (sid_clk)
            );

            acl_clock_gate state_gate (
                .clk       (clk),
                .enable    (pushed | updated),
                .scan_en   (scan_en),
                .gated_clk (state_clk)
            );

            always @(posedge static_clk)
                static_q <= push_static;

            always @(posedge sid_clk)
                sid_q <= sid_in;

            always @(posedge state_clk)
                state_q <= state_in;

            assign static_all[329*i +: 329] = static_q;
            assign state_all[92*i +: 92] = state_q;

            if (i == 0) begin : first
                assign read_static_or[i] = {329{read_select[i]}} & static_q;
                assign read_sid_or[i] = {128{read_select[i]}} & sid_q;
                assign read_state_or[i] = {92{read_select[i]}} & state_q;
            end else begin : next
                assign read_static_or[i] = read_static_or[i - 1] | ({329{read_select[i]}} & static_q);
                assign read_sid_or[i] = read_sid_or[i - 1] | ({128{read_select[i]}} & sid_q);
                assign read_state_or[i] = read_state_or[i - 1] | ({92{read_select[i]}} & state_q);
            end
        end
    endgenerate

    // READ PORTS
    assign head_id = order[head];
    wire [328:0] head_static = static_all[329*head_id +: 329];

    assign head_context = head_static[328:324];
    assign head_capture = head_static[321:314];
    assign head_state = state_all[92*head_id +: 92];
    assign read_static = read_static_or[7];
    assign read_sid = read_sid_or[7];
    assign read_state = read_state_or[7];
    assign waiting = count != 4'd0;

    // QUEUE ORDER
    always @(posedge clk) begin
        if (push | requeue)
            order[tail] <= push ? free_id : update_id;
    end

    always @(posedge clk) begin
        if (!rst_logic_n) begin
            busy <= 8'd0;
            head <= 3'd0;
            tail <= 3'd0;
            count <= 4'd0;
        end else begin
            for (k = 0; k < 8; k = k + 1)
                if ((push && free_id == k[2:0]) || (update && !requeue && update_id == k[2:0]))
                    busy[k] <= push && free_id == k[2:0];
            if (push | requeue)
                tail <= tail + 3'd1;
            if (pop)
                head <= head + 3'd1;
            count <= count + {3'd0, push | requeue} - {3'd0, pop};
        end
    end

endmodule
