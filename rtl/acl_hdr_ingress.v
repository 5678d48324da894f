// Header bus port: slots, framing, admission, context allocation and window writes.
module acl_hdr_ingress (
    input              clk,
    input              rst_port_n,
    input              rst_logic_n,
    input              phase,
    input              scan_en,

    input              hdr_valid,
    output reg         hdr_ready,
    input      [511:0] hdr_data,
    input      [31:0]  hdr_meta,
    input              hdr_last,

    input              fifo_waiting,
    input              walk_done,
    input      [4:0]   done_context,
    output reg         fifo_slot,

    output reg [511:0] beat_data,
    output reg [31:0]  beat_meta,
    output reg         first_beat,
    output reg         second_beat,
    output reg [4:0]   arrival_context,
    output             window_write,
    output     [5:0]   window_row,

    output             cnt_packet,
    output reg         cnt_discard,
    output     [5:0]   free_contexts,
    output reg [3:0]   walks_in_progress
);

    reg        discarding;
    reg        last_slot_fifo;
    reg [31:0] free_map;
    reg [4:0]  lowest_free;
    integer    k;
    integer    m;

    always @(*) begin
        lowest_free = 5'd0;
        for (m = 31; m >= 0; m = m - 1)
            if (free_map[m])
                lowest_free = m[4:0];
    end

    // BEATS
    // The classification uses the pins, so that the ready for the next cycle already knows
    // whether this edge took beat 0, beat 1 or the end of a discarded packet.
    wire taken = hdr_valid & hdr_ready;
    wire admit = taken & ~hdr_last & ~first_beat & ~discarding;
    wire stray_last = taken & hdr_last & ~first_beat & ~discarding;
    wire good_second = taken & hdr_last & first_beat;
    wire discarding_next = (discarding & ~(taken & hdr_last)) | (first_beat & ~good_second);

    // SLOTS
    // A slot is granted on the edge before its first cycle (phase 1 now). Eight walks hold at
    // most eight of the 32 contexts, so the walk count alone decides admission.
    wire admission_open = ~walks_in_progress[3] | walk_done;
    wire arrivals_open = admission_open & ~discarding_next;
    wire arrival_waits = hdr_valid & ~hdr_ready;
    wire grant_fifo = phase & fifo_waiting & ~(arrival_waits & last_slot_fifo & arrivals_open);
    wire grant_arrival = phase & arrivals_open & ~grant_fifo;

    always @(posedge clk) begin
        if (!rst_port_n) begin
            hdr_ready <= 1'b0;
            first_beat <= 1'b0;
            second_beat <= 1'b0;
        end else begin
            hdr_ready <= discarding_next | grant_arrival | admit;
            first_beat <= admit;
            second_beat <= good_second;
        end
    end

    always @(posedge clk) begin
        if (!rst_logic_n) begin
            discarding <= 1'b0;
            last_slot_fifo <= 1'b0;
            fifo_slot <= 1'b0;
            cnt_discard <= 1'b0;
            walks_in_progress <= 4'd0;
            free_map <= 32'hFFFF_FFFF;
        end else begin
            discarding <= discarding_next;
            if (phase)
                last_slot_fifo <= grant_fifo;
            fifo_slot <= grant_fifo;
            cnt_discard <= stray_last | (discarding & taken);
            walks_in_progress <= walks_in_progress + {3'd0, admit} - {3'd0, walk_done};
            for (k = 0; k < 32; k = k + 1)
                if ((admit && lowest_free == k[4:0]) || (walk_done && done_context == k[4:0]))
                    free_map[k] <= walk_done && done_context == k[4:0];
        end
    end

    always @(posedge clk) begin
        if (admit)
            arrival_context <= lowest_free;
    end

    // PORT REGISTER
    wire beat_clk;

    acl_clock_gate beat_gate (
        .clk       (clk),
        .enable    (hdr_ready),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= hdr_data;
        beat_meta <= hdr_meta;
    end

    // WINDOW WRITES AND STATUS
    assign window_write = first_beat | second_beat;
    assign window_row = {arrival_context, second_beat};
    assign cnt_packet = first_beat;
    assign free_contexts = 6'd32 - {2'b00, walks_in_progress};

endmodule
