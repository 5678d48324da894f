// Header walker: first pass from the bus, recirculation passes from the header window.
module acl_walker (
    input              clk,
    input              rst_logic_n,
    input              scan_en,
    input      [3:0]   pass_limit,

    input      [511:0] beat_data,
    input      [31:0]  beat_meta,
    input              first_beat,
    input              second_beat,
    input      [4:0]   arrival_context,
    input              fifo_slot,

    output             read_enable_a,
    output             read_enable_b,
    output     [5:0]   read_row_a,
    output     [5:0]   read_row_b,
    input      [255:0] read_data_a,
    input      [255:0] read_data_b,

    output             push,
    output     [328:0] push_static,
    output     [127:0] push_sid,
    output     [91:0]  push_state,
    output             update,
    output     [2:0]   update_id,
    output             update_sid_write,
    output     [127:0] update_sid,
    output     [91:0]  update_state,
    output             requeue,
    output             pop,
    input      [2:0]   head_id,
    input      [4:0]   head_context,
    input      [7:0]   head_capture,
    input      [91:0]  head_state,
    output     [7:0]   read_select,
    input      [328:0] read_static,
    input      [127:0] read_sid,
    input      [91:0]  read_state,

    output reg         fv_valid,
    output reg [511:0] fv_data,
    output reg [3:0]   fv_status,
    output             walk_done,
    output     [4:0]   done_context,
    output             cnt_recirc
);

    // Entry layout shared with acl_recirc_fifo.
    // static: context 328:324, metadata 323:292, source 291:164, destination 163:36,
    //         traffic class 35:28, flow label 27:8, hop limit 7:0
    // state:  status 91:89 (pass_limit, truncated, fragment), protocol 88:81, L4 source 80:65,
    //         L4 destination 64:49, TCP flags 48:41, chain flags 40:37, segments left 36:29,
    //         passes 28:25, kind 24:23, offset 22:16, next header 15:8, units from SID to next header 7:0
    localparam KIND_HEADER = 2'd0;
    localparam KIND_SID = 2'd1;
    localparam KIND_L4 = 2'd2;

    function [511:0] field_vector;
        input [328:0] fixed;
        input [127:0] sid;
        input [91:0]  state;
        begin
            field_vector = {fixed[323:36], sid, state[88:81], fixed[35:28], fixed[23:8], fixed[27:24], state[40:29],
                            state[80:41], fixed[7:0]};
        end
    endfunction

    function extension;
        input [7:0] next_header;
        begin
            extension = (next_header == 8'd0) | (next_header == 8'd43) | (next_header == 8'd44) | (next_header == 8'd60);
        end
    endfunction

    // hop-by-hop, destination options, routing, fragment
    function [3:0] chain_flag;
        input [7:0] next_header;
        begin
            chain_flag = {next_header == 8'd0, next_header == 8'd60, next_header == 8'd43, next_header == 8'd44};
        end
    endfunction

    // byte l3 + offset, for an L3 offset of 2 * j where select[j] is set
    function [7:0] byte_after_l3;
        input [1023:0] bytes;
        input [6:0]    offset;
        input [15:0]   select;
        integer        j;
        begin
            byte_after_l3 = 8'd0;
            for (j = 0; j < 16; j = j + 1)
                byte_after_l3 = byte_after_l3 | ({8{select[j]}} & bytes[1023 - 8 * (2 * j + {25'd0, offset}) -: 8]);
        end
    endfunction

    // FIRST PASS, STAGE 0: beat 0 held while beat 1 is on the port register
    wire        first0_clk;
    reg         first0_valid;
    reg [511:0] first0_data;
    reg [31:0]  first0_meta;
    reg [4:0]   first0_context;
    reg [15:0]  first0_select;
    reg [3:0]   first0_chain_units;

    acl_clock_gate first0_gate (
        .clk       (clk),
        .enable    (first_beat),
        .scan_en   (scan_en),
        .gated_clk (first0_clk)
    );

    always @(posedge first0_clk) begin
        first0_data <= beat_data;
        first0_meta <= beat_meta;
        first0_context <= arrival_context;
        first0_select <= 16'd1 << beat_meta[19:16];
        first0_chain_units <= {2'b00, beat_meta[19:18]} + 4'd6;
    end

    // FIRST PASS, STAGE 1: header offsets
    // Offsets are kept as (offset / 8, offset mod 8). The chain starts at l3 + 40, and
    // first0_chain_units is (l3 + 48) / 8, so no sum waits on the selected bytes longer than one add.
    wire [1023:0] early_bytes = {first0_data, beat_data};
    wire [3:0]    l3_half = first0_meta[19:16];
    wire [6:0]    l3 = {2'b00, l3_half, 1'b0};
    wire [2:0]    l3_low = {l3_half[1:0], 1'b0};
    wire          ipv4 = first0_meta[21:20] == 2'd0;
    wire [7:0]    version_byte = byte_after_l3(early_bytes, 7'd0, first0_select);
    wire [7:0]    early_next = byte_after_l3(early_bytes, 7'd6, first0_select);
    wire [7:0]    early_length = byte_after_l3(early_bytes, 7'd41, first0_select);
    wire [7:0]    early_segments = byte_after_l3(early_bytes, 7'd43, first0_select);
    wire [3:0]    ihl = (version_byte[3:0] < 4'd5) ? 4'd5 : version_byte[3:0];
    wire [8:0]    second_units = {5'd0, first0_chain_units} + ((early_next == 8'd44) ? 9'd0 : {1'b0, early_length});
    wire [11:0]   chain_offset = {5'd0, l3} + 12'd40;
    wire [11:0]   second_offset = {second_units, l3_low};
    wire [9:0]    sid_units = {6'd0, first0_chain_units} + {1'b0, early_segments, 1'b0};
    wire [12:0]   sid_offset = {sid_units, l3_low};
    wire [11:0]   ipv4_upper = {5'd0, l3} + {6'd0, ihl, 2'b00};
    wire [11:0]   upper_offset = ipv4 ? ipv4_upper : (extension(early_next) ? second_offset : chain_offset);

    wire        first1_clk;
    reg         first1_valid;
    reg [511:0] first1_data;
    reg         first1_framing;
    reg [7:0]   first1_next;
    reg [7:0]   first1_length;
    reg [7:0]   first1_segments;
    reg         first1_options;
    reg [11:0]  first1_second;
    reg [12:0]  first1_sid;
    reg [11:0]  first1_upper;

    acl_clock_gate first1_gate (
        .clk       (clk),
        .enable    (first0_valid),
        .scan_en   (scan_en),
        .gated_clk (first1_clk)
    );

    always @(posedge first1_clk) begin
        first1_data <= beat_data;
        first1_framing <= ~second_beat;
        first1_next <= early_next;
        first1_length <= early_length;
        first1_segments <= early_segments;
        first1_options <= version_byte[3:0] > 4'd5;
        first1_second <= second_offset;
        first1_sid <= sid_offset;
        first1_upper <= upper_offset;
    end

    // FIRST PASS, STAGE 2: field selection and checks against the captured length
    wire [1023:0] packet = {first0_data, first1_data};
    wire [7:0]    capture = (first0_meta[29:22] > 8'd128) ? 8'd128 : first0_meta[29:22];

    // bytes l3 to l3+47
    wire [623:0] base_in = packet[1023:400];
    wire [495:0] base_16 = l3_half[3] ? base_in[495:0] : base_in[623:128];
    wire [431:0] base_8 = l3_half[2] ? base_16[431:0] : base_16[495:64];
    wire [399:0] base_4 = l3_half[1] ? base_8[399:0] : base_8[431:32];
    wire [383:0] base = l3_half[0] ? base_4[383:0] : base_4[399:16];

    // bytes u to u+13, bytes past 127 read as zero
    wire [6:0]    upper_half = first1_upper[7:1];
    wire [1135:0] upper_in = {packet, 112'd0};
    wire [607:0]  upper_64 = upper_half[5] ? upper_in[623:16] : upper_in[1135:528];
    wire [351:0]  upper_32 = upper_half[4] ? upper_64[351:0] : upper_64[607:256];
    wire [223:0]  upper_16 = upper_half[3] ? upper_32[223:0] : upper_32[351:128];
    wire [159:0]  upper_8 = upper_half[2] ? upper_16[159:0] : upper_16[223:64];
    wire [127:0]  upper_4 = upper_half[1] ? upper_8[127:0] : upper_8[159:32];
    wire [111:0]  upper = upper_half[0] ? upper_4[111:0] : upper_4[127:16];

    // bytes s to s+15
    wire [6:0]    sid_half = first1_sid[7:1];
    wire [1151:0] sid_in = {packet, 128'd0};
    wire [623:0]  sid_64 = sid_half[5] ? sid_in[639:16] : sid_in[1151:528];
    wire [367:0]  sid_32 = sid_half[4] ? sid_64[367:0] : sid_64[623:256];
    wire [239:0]  sid_16 = sid_half[3] ? sid_32[239:0] : sid_32[367:128];
    wire [175:0]  sid_8 = sid_half[2] ? sid_16[175:0] : sid_16[239:64];
    wire [143:0]  sid_4 = sid_half[1] ? sid_8[143:0] : sid_8[175:32];
    wire [127:0]  sid_value = sid_half[0] ? sid_4[127:0] : sid_4[143:16];

    wire        first2_clk;
    reg         first2_valid;
    reg [383:0] first2_base;
    reg [39:0]  first2_upper;
    reg [127:0] first2_sid;
    reg [31:0]  first2_meta;
    reg [4:0]   first2_context;
    reg         first2_framing;
    reg [7:0]   first2_next;
    reg         first2_options;
    reg [6:0]   first2_second;
    reg         first2_base4_fits;
    reg         first2_base6_fits;
    reg         first2_option_fits;
    reg         first2_chain_fits;
    reg         first2_second_fits;
    reg         first2_sid_inside;
    reg         first2_sid_fits;
    reg         first2_upper_fits2;
    reg         first2_upper_fits4;
    reg         first2_upper_fits14;

    acl_clock_gate first2_gate (
        .clk       (clk),
        .enable    (first1_valid),
        .scan_en   (scan_en),
        .gated_clk (first2_clk)
    );

    always @(posedge first2_clk) begin
        first2_base <= base;
        first2_upper <= {upper[111:80], upper[7:0]};
        first2_sid <= sid_value;
        first2_meta <= first0_meta;
        first2_context <= first0_context;
        first2_framing <= first1_framing;
        first2_next <= first1_next;
        first2_options <= first1_options;
        first2_second <= first1_second[6:0];
        first2_base4_fits <= {1'b0, l3} + 8'd20 <= capture;
        first2_base6_fits <= {1'b0, l3} + 8'd40 <= capture;
        first2_option_fits <= {1'b0, l3} + 8'd21 <= capture;
        first2_chain_fits <= {1'b0, l3} + 8'd48 <= capture;
        first2_second_fits <= {1'b0, first1_second} + 13'd8 <= {5'd0, capture};
        first2_sid_inside <= {1'b0, first1_segments} + 9'd1 <= {2'b00, first1_length[7:1]};
        first2_sid_fits <= {1'b0, first1_sid} + 14'd16 <= {6'd0, capture};
        first2_upper_fits2 <= {1'b0, first1_upper} + 13'd2 <= {5'd0, capture};
        first2_upper_fits4 <= {1'b0, first1_upper} + 13'd4 <= {5'd0, capture};
        first2_upper_fits14 <= {1'b0, first1_upper} + 13'd14 <= {5'd0, capture};
    end

    // FIRST PASS, STAGE 3: walk decisions
    wire [7:0] base_version = first2_base[383:376];
    wire [7:0] base_byte1 = first2_base[375:368];
    wire [7:0] base_byte6 = first2_base[335:328];
    wire [7:0] base_byte7 = first2_base[327:320];
    wire [7:0] base_byte9 = first2_base[311:304];
    wire [7:0] chain_next = first2_base[63:56];
    wire [7:0] chain_routing = first2_base[47:40];
    wire [7:0] chain_segments = first2_base[39:32];

    wire       ip4 = ~first2_framing & (first2_meta[21:20] == 2'd0);
    wire       ip6 = ~first2_framing & (first2_meta[21:20] == 2'd1);
    wire       ip4_fields = ip4 & first2_base4_fits;
    wire       ip6_fields = ip6 & first2_base6_fits;
    wire       ip4_later_fragment = {base_byte6[4:0], base_byte7} != 13'd0;
    wire       ip4_fragment = ip4_fields & (base_byte6[5] | ip4_later_fragment);

    wire       first_extension = extension(first2_next);
    wire       chain_decoded = ip6_fields & first_extension & first2_chain_fits;
    wire       chain_truncated = ip6_fields & first_extension & ~first2_chain_fits;
    wire       ip6_later_fragment = chain_decoded & (first2_next == 8'd44) & ({chain_routing, chain_segments[7:3]} != 13'd0);
    wire       segment_routing = chain_decoded & (first2_next == 8'd43) & (chain_routing == 8'd4);
    wire       sid_inside = segment_routing & first2_sid_inside;
    wire       sid_truncated = sid_inside & ~first2_sid_fits;
    wire       second_known = chain_decoded & ~ip6_later_fragment & ~sid_truncated;
    wire       second_extension = second_known & extension(chain_next);
    wire       second_truncated = second_extension & ~first2_second_fits;
    wire       first_more = second_extension & first2_second_fits;
    wire       first_limited = first_more & (pass_limit[3:1] == 3'd0);

    wire [7:0] upper_type = ip4 ? base_byte9 : (first_extension ? chain_next : first2_next);
    wire       upper_known = (ip4_fields & ~ip4_later_fragment) | (ip6_fields & ~first_extension) |
                             (second_known & ~extension(chain_next));
    wire       upper_tcp = upper_type == 8'd6;
    wire       upper_udp = upper_type == 8'd17;
    wire       upper_icmp = ip4 ? (upper_type == 8'd1) : (upper_type == 8'd58);
    wire       upper_fits = upper_tcp ? first2_upper_fits14 : (upper_udp ? first2_upper_fits4 : first2_upper_fits2);
    wire       upper_needed = upper_known & (upper_tcp | upper_udp | upper_icmp);
    wire       upper_taken = upper_needed & upper_fits;

    wire       first_truncated = (ip4 & ~first2_base4_fits) | (ip6 & ~first2_base6_fits) | chain_truncated |
                                 sid_truncated | second_truncated | (upper_needed & ~upper_fits);
    wire       first_fragment = (ip4_fields & ip4_later_fragment) | ip6_later_fragment;

    wire       first3_clk;
    reg        first3_valid;
    reg        first3_more;
    reg [3:0]  first3_status;
    reg [4:0]  first3_context;
    reg        first3_ip4;
    reg        first3_ip6;
    reg        first3_option;
    reg        first3_sid;
    reg [7:0]  first3_protocol;
    reg        first3_upper_first;
    reg        first3_upper_second;
    reg        first3_upper_flags;
    reg [3:0]  first3_flags;
    reg [7:0]  first3_segments;

    acl_clock_gate first3_gate (
        .clk       (clk),
        .enable    (first2_valid),
        .scan_en   (scan_en),
        .gated_clk (first3_clk)
    );

    always @(posedge first3_clk) begin
        first3_more <= first_more & ~first_limited;
        first3_status <= {first2_framing, first_limited, first_truncated, first_fragment};
        first3_context <= first2_context;
        first3_ip4 <= ip4_fields;
        first3_ip6 <= ip6_fields;
        first3_option <= ip4_fields & first2_options & first2_option_fits;
        first3_sid <= sid_inside & first2_sid_fits;
        first3_protocol <= (ip4_fields | upper_known) ? upper_type : 8'd0;
        first3_upper_first <= upper_taken;
        first3_upper_second <= upper_taken & ~upper_icmp;
        first3_upper_flags <= upper_taken & upper_tcp;
        first3_flags <= chain_decoded ? chain_flag(first2_next) : {3'b000, ip4_fragment};
        first3_segments <= segment_routing ? chain_segments : 8'd0;
    end

    // FIRST PASS, STAGE 4: field vector or first push
    wire [127:0] first_source = first3_ip6 ? first2_base[319:192] : (first3_ip4 ? {96'd0, first2_base[287:256]} : 128'd0);
    wire [127:0] first_destination = first3_ip6 ? first2_base[191:64] : (first3_ip4 ? {96'd0, first2_base[255:224]} : 128'd0);
    wire [7:0]   first_class = first3_ip6 ? {base_version[3:0], base_byte1[7:4]} : (first3_ip4 ? base_byte1 : 8'd0);
    wire [19:0]  first_flow = first3_ip6 ? {base_byte1[3:0], first2_base[367:352]} :
                              (first3_option ? {4'd0, first2_base[223:216], 8'd0} : 20'd0);
    wire [7:0]   first_hop = first3_ip6 ? base_byte7 : (first3_ip4 ? first2_base[319:312] : 8'd0);

    assign push_static = {first3_context, first2_meta, first_source, first_destination, first_class, first_flow, first_hop};
    assign push_sid = first3_sid ? first2_sid : 128'd0;
    assign push_state = {first3_status[2:0],
                         first3_protocol,
                         first3_upper_first ? first2_upper[39:24] : 16'd0,
                         first3_upper_second ? first2_upper[23:8] : 16'd0,
                         first3_upper_flags ? first2_upper[7:0] : 8'd0,
                         first3_flags,
                         first3_segments,
                         4'd1,
                         KIND_HEADER,
                         first2_second,
                         chain_next,
                         8'd0};
    assign push = first3_valid & first3_more;

    // RECIRCULATION PASS, STAGE 1: head of the FIFO
    wire        recirc1_clk;
    reg         recirc1_valid;
    reg [2:0]   recirc1_id;
    reg [4:0]   recirc1_context;
    reg [7:0]   recirc1_capture;
    reg [91:0]  recirc1_state;

    assign pop = fifo_slot;

    acl_clock_gate recirc1_gate (
        .clk       (clk),
        .enable    (fifo_slot),
        .scan_en   (scan_en),
        .gated_clk (recirc1_clk)
    );

    always @(posedge recirc1_clk) begin
        recirc1_id <= head_id;
        recirc1_context <= head_context;
        recirc1_capture <= (head_capture > 8'd128) ? 8'd128 : head_capture;
        recirc1_state <= head_state;
    end

    // RECIRCULATION PASS, STAGE 2: window read and pass thresholds
    reg        recirc2_valid;
    wire [6:0] pass_offset = recirc1_state[22:16];
    wire [1:0] chunk = pass_offset[6:5];

    // chunk 4 does not exist, so a window at chunk 3 leaves SRAM A idle
    assign read_row_a = {recirc1_context, chunk != 2'd0};
    assign read_row_b = {recirc1_context, chunk[1]};
    assign read_enable_a = recirc2_valid & (chunk != 2'd3);
    assign read_enable_b = recirc2_valid;

    // Checks are made relative to the pass offset. A field that starts 8 * units bytes after it
    // and needs n bytes fits the captured length when units < (room + 8 - n) / 8 and lies inside
    // the window when units < (window room + 9 - n) / 8. A SID at 8 + 16 * segments fits when
    // segments < (room - 8) / 16 and lies inside when segments < (window room - 7) / 16.
    wire [7:0] cap_room = recirc1_capture - {1'b0, pass_offset};
    wire [5:0] window_room = 6'd63 - {1'b0, pass_offset[4:0]};
    wire [7:0] cap_room2 = cap_room + 8'd6;
    wire [7:0] cap_room4 = cap_room + 8'd4;
    wire [7:0] cap_room14 = cap_room - 8'd6;
    wire [7:0] cap_room_sid = cap_room - 8'd8;
    wire [6:0] window_room2 = {1'b0, window_room} + 7'd7;
    wire [6:0] window_room4 = {1'b0, window_room} + 7'd5;
    wire [5:0] window_room14 = window_room - 6'd5;
    wire [5:0] window_room_sid = window_room - 6'd7;
    wire [4:0] next_count = cap_room[7:3];
    wire [4:0] l4_count2 = cap_room2[7:3];
    wire [4:0] l4_count4 = cap_room4[7:3];
    wire [4:0] l4_count14 = (cap_room < 8'd6) ? 5'd0 : cap_room14[7:3];
    wire [3:0] window_count2 = window_room2[6:3];
    wire [3:0] window_count4 = window_room4[6:3];
    wire [2:0] window_count14 = window_room14[5:3];
    wire [4:0] limit = (pass_limit == 4'd0) ? 5'd1 : {1'b0, pass_limit};

    // A fragment header is 8 bytes, a SID pass knows its distance to the next header and an L4
    // pass reads at its own offset, so their checks are settled here. A header pass compares its length byte b (units b + 1)
    // against count - 1 instead.
    wire       known_fragment = recirc1_state[15:8] == 8'd44;
    wire [7:0] known_units = (recirc1_state[24:23] == KIND_SID) ? recirc1_state[7:0] :
                             ((recirc1_state[24:23] == KIND_L4) ? 8'd0 : 8'd1);

    function [3:0] length_bound;
        input [4:0] count;
        begin
            length_bound = (count == 5'd0) ? 4'd0 : count[3:0] - 4'd1;
        end
    endfunction

    wire        recirc3_clk;
    reg         recirc3_valid;
    reg [2:0]   recirc3_id;
    reg [4:0]   recirc3_context;
    reg [91:0]  recirc3_state;
    reg         recirc3_known;
    reg         recirc3_header;
    reg         recirc3_sid;
    reg         recirc3_l4;
    reg [2:0]   recirc3_known_position;
    reg [6:0]   recirc3_known_offset;
    reg [6:0]   recirc3_header_offset;
    reg         recirc3_known_next;
    reg [2:0]   recirc3_known_fits;
    reg [2:0]   recirc3_known_inside;
    reg [3:0]   recirc3_next_bound;
    reg [3:0]   recirc3_fits_bound2;
    reg [3:0]   recirc3_fits_bound4;
    reg [3:0]   recirc3_fits_bound14;
    reg [3:0]   recirc3_inside_bound2;
    reg [3:0]   recirc3_inside_bound4;
    reg [3:0]   recirc3_inside_bound14;
    reg [2:0]   recirc3_sid_count;
    reg [1:0]   recirc3_sid_window;
    reg         recirc3_limit_hit;

    acl_clock_gate recirc3_gate (
        .clk       (clk),
        .enable    (recirc2_valid),
        .scan_en   (scan_en),
        .gated_clk (recirc3_clk)
    );

    always @(posedge recirc3_clk) begin
        recirc3_id <= recirc1_id;
        recirc3_context <= recirc1_context;
        recirc3_state <= recirc1_state;
        recirc3_known <= known_fragment | (recirc1_state[24:23] != KIND_HEADER);
        recirc3_header <= recirc1_state[24:23] == KIND_HEADER;
        recirc3_sid <= recirc1_state[24:23] == KIND_SID;
        recirc3_l4 <= recirc1_state[24:23] == KIND_L4;
        recirc3_known_position <= known_units[2:0];
        recirc3_known_offset <= pass_offset + {known_units[3:0], 3'b000};
        recirc3_header_offset <= pass_offset + 7'd8;
        recirc3_known_next <= {1'b0, known_units} < {4'd0, next_count};
        recirc3_known_fits <= {{1'b0, known_units} < {4'd0, l4_count14},
                               {1'b0, known_units} < {4'd0, l4_count4},
                               {1'b0, known_units} < {4'd0, l4_count2}};
        recirc3_known_inside <= {known_units < {5'd0, window_count14},
                                 known_units < {4'd0, window_count4},
                                 known_units < {4'd0, window_count2}};
        recirc3_next_bound <= length_bound(next_count);
        recirc3_fits_bound2 <= length_bound(l4_count2);
        recirc3_fits_bound4 <= length_bound(l4_count4);
        recirc3_fits_bound14 <= length_bound(l4_count14);
        recirc3_inside_bound2 <= length_bound({1'b0, window_count2});
        recirc3_inside_bound4 <= length_bound({1'b0, window_count4});
        recirc3_inside_bound14 <= length_bound({2'b00, window_count14});
        recirc3_sid_count <= (cap_room < 8'd8) ? 3'd0 : cap_room_sid[6:4];
        recirc3_sid_window <= window_room_sid[5:4];
        recirc3_limit_hit <= {1'b0, recirc1_state[28:25]} + 5'd1 >= limit;
    end

    // RECIRCULATION PASS, STAGE 3: rotate the window to the pass offset
    wire [5:0]   rotate = recirc3_state[21:16];
    wire [511:0] window_raw = {read_data_a, read_data_b};
    wire [511:0] window_32 = rotate[5] ? {window_raw[255:0], window_raw[511:256]} : window_raw;
    wire [511:0] window_16 = rotate[4] ? {window_32[383:0], window_32[511:384]} : window_32;
    wire [511:0] window_8 = rotate[3] ? {window_16[447:0], window_16[511:448]} : window_16;
    wire [511:0] window_4 = rotate[2] ? {window_8[479:0], window_8[511:480]} : window_8;
    wire [511:0] window_2 = rotate[1] ? {window_4[495:0], window_4[511:496]} : window_4;

    // Byte checks of the header at the pass offset are made here, where the cycle has room.
    wire [7:0] rotated_next = window_2[511:504];
    wire [7:0] rotated_length = window_2[503:496];
    wire [7:0] rotated_routing = window_2[495:488];
    wire [7:0] rotated_segments = window_2[487:480];
    wire       rotated_small = rotated_length[7:4] == 4'd0;

    wire        recirc4_clk;
    reg         recirc4_valid;
    reg [511:0] recirc4_window;
    reg         recirc4_extension;
    reg         recirc4_tcp;
    reg         recirc4_udp;
    reg         recirc4_icmp;
    reg         recirc4_later_fragment;
    reg         recirc4_routing_four;
    reg         recirc4_sid_inside;
    reg         recirc4_sid_fits;
    reg         recirc4_sid_window;
    reg         recirc4_next_fits;
    reg [2:0]   recirc4_length_fits;
    reg [2:0]   recirc4_length_inside;

    acl_clock_gate recirc4_gate (
        .clk       (clk),
        .enable    (recirc3_valid),
        .scan_en   (scan_en),
        .gated_clk (recirc4_clk)
    );

    always @(posedge recirc4_clk) begin
        recirc4_window <= window_2;
        recirc4_extension <= extension(rotated_next);
        recirc4_tcp <= rotated_next == 8'd6;
        recirc4_udp <= rotated_next == 8'd17;
        recirc4_icmp <= rotated_next == 8'd58;
        recirc4_later_fragment <= {rotated_routing, rotated_segments[7:3]} != 13'd0;
        recirc4_routing_four <= rotated_routing == 8'd4;
        recirc4_sid_inside <= rotated_segments < {1'b0, rotated_length[7:1]};
        recirc4_sid_fits <= rotated_segments < {5'd0, recirc3_sid_count};
        recirc4_sid_window <= rotated_segments < {6'd0, recirc3_sid_window};
        recirc4_next_fits <= rotated_small & (rotated_length[3:0] < recirc3_next_bound);
        recirc4_length_fits <= {3{rotated_small}} & {rotated_length[3:0] < recirc3_fits_bound14,
                                                     rotated_length[3:0] < recirc3_fits_bound4,
                                                     rotated_length[3:0] < recirc3_fits_bound2};
        recirc4_length_inside <= {3{rotated_small}} & {rotated_length[3:0] < recirc3_inside_bound14,
                                                       rotated_length[3:0] < recirc3_inside_bound4,
                                                       rotated_length[3:0] < recirc3_inside_bound2};
    end

    // RECIRCULATION PASS, STAGE 4: decode one header and write the walk state back
    wire [7:0]  header_type = recirc3_state[15:8];
    wire        header_pass = recirc3_header;
    wire        sid_pass = recirc3_sid;
    wire        l4_pass = recirc3_l4;
    wire [7:0]  window_next = recirc4_window[511:504];
    wire [7:0]  window_length = recirc4_window[503:496];
    wire [7:0]  window_segments = recirc4_window[487:480];

    wire        fragment_header = header_type == 8'd44;
    wire        later_fragment = header_pass & fragment_header & recirc4_later_fragment;
    wire        routing_four = header_pass & (header_type == 8'd43) & recirc4_routing_four;
    wire        pass_sid_inside = routing_four & recirc4_sid_inside;
    wire        pass_sid_truncated = pass_sid_inside & ~recirc4_sid_fits;
    wire        sid_wait = pass_sid_inside & recirc4_sid_fits & ~recirc4_sid_window;
    wire        sid_here = pass_sid_inside & recirc4_sid_fits & recirc4_sid_window;
    wire [127:0] sid_found = (window_segments[1:0] == 2'd0) ? recirc4_window[447:320] :
                             ((window_segments[1:0] == 2'd1) ? recirc4_window[319:192] : recirc4_window[191:64]);

    // a SID pass carries the next header type in its state
    wire        next_known = sid_pass | (header_pass & ~later_fragment & ~pass_sid_truncated & ~sid_wait);
    wire [7:0]  next_type = header_pass ? window_next : header_type;
    wire        next_extension = header_pass ? recirc4_extension : extension(header_type);
    wire        next_tcp = header_pass ? recirc4_tcp : (header_type == 8'd6);
    wire        next_udp = header_pass ? recirc4_udp : (header_type == 8'd17);
    wire        next_icmp = header_pass ? recirc4_icmp : (header_type == 8'd58);
    wire [1:0]  need = next_tcp ? 2'd2 : (next_udp ? 2'd1 : 2'd0);
    wire        next_fits = recirc3_known ? recirc3_known_next : recirc4_next_fits;
    wire        l4_fits = recirc3_known ? recirc3_known_fits[need] : recirc4_length_fits[need];
    wire        l4_inside = recirc3_known ? recirc3_known_inside[need] : recirc4_length_inside[need];
    wire        upper_next = next_known & ~next_extension;
    wire        l4_needed = upper_next & (next_tcp | next_udp | next_icmp);
    wire        l4_wait = l4_needed & l4_fits & ~l4_inside;
    wire        l4_here = l4_pass | (l4_needed & l4_fits & l4_inside);

    wire        chain_more = next_known & next_extension & next_fits;
    wire        pass_more = chain_more | sid_wait | l4_wait;
    wire        pass_limited = pass_more & recirc3_limit_hit;
    wire        pass_truncated = pass_sid_truncated | (next_known & next_extension & ~next_fits) | (l4_needed & ~l4_fits);

    // L4 bytes 8 * units onward, wrapped at the window end where no fit is possible
    wire [623:0] l4_source = {recirc4_window, recirc4_window[511:400]};
    wire [2:0]   l4_position = recirc3_known ? recirc3_known_position : window_length[2:0] + 3'd1;
    wire [111:0] l4_bytes = l4_source[623 - 64 * l4_position -: 112];
    wire         l4_ports = next_tcp | next_udp;

    // a SID has at most 7 segments before it inside the captured bytes
    wire [6:0]  sid_offset_next = recirc3_header_offset + {window_segments[2:0], 4'b0000};
    wire [6:0]  header_offset_next = recirc3_header_offset + {window_length[3:0], 3'b000};
    wire [6:0]  next_offset = sid_wait ? sid_offset_next : (recirc3_known ? recirc3_known_offset : header_offset_next);

    assign update = recirc4_valid;
    assign update_id = recirc3_id;
    assign update_sid_write = sid_pass | routing_four;
    assign update_sid = sid_pass ? recirc4_window[511:384] : (sid_here ? sid_found : 128'd0);
    assign update_state = {pass_limited,
                           pass_truncated,
                           later_fragment,
                           (l4_pass | upper_next) ? next_type : 8'd0,
                           l4_here ? {l4_bytes[111:96]} : 16'd0,
                           (l4_here & l4_ports) ? l4_bytes[95:80] : 16'd0,
                           (l4_here & next_tcp) ? l4_bytes[7:0] : 8'd0,
                           recirc3_state[40:37] | (header_pass ? chain_flag(header_type) : 4'd0),
                           routing_four ? window_segments : recirc3_state[36:29],
                           recirc3_state[28:25] + 4'd1,
                           chain_more ? KIND_HEADER : (sid_wait ? KIND_SID : KIND_L4),
                           next_offset,
                           next_type,
                           window_length - {window_segments[6:0], 1'b0}};
    assign requeue = recirc4_valid & pass_more & ~recirc3_limit_hit;

    // RECIRCULATION PASS, STAGE 5: field vector of a finished walk
    reg       recirc5_valid;
    reg       recirc5_done;
    reg [7:0] recirc5_select;
    reg [4:0] recirc5_context;

    always @(posedge clk)
        recirc5_context <= recirc3_context;

    assign read_select = recirc5_select;

    // FIELD VECTOR
    // First passes and recirculation passes finish in different slots, never in one cycle.
    wire first_done = first3_valid & ~first3_more;
    wire recirc_done = recirc5_valid & recirc5_done;
    wire fv_clk;

    assign walk_done = first_done | recirc_done;
    assign done_context = first3_valid ? first3_context : recirc5_context;
    assign cnt_recirc = recirc5_valid;

    acl_clock_gate fv_gate (
        .clk       (clk),
        .enable    (walk_done),
        .scan_en   (scan_en),
        .gated_clk (fv_clk)
    );

    always @(posedge fv_clk) begin
        fv_data <= ({512{first3_valid}} & field_vector(push_static, push_sid, push_state)) |
                   field_vector(read_static, read_sid, read_state);
        fv_status <= ({4{first3_valid}} & first3_status) | {1'b0, read_state[91:89]};
    end

    // VALID BITS
    always @(posedge clk) begin
        if (!rst_logic_n) begin
            first0_valid <= 1'b0;
            first1_valid <= 1'b0;
            first2_valid <= 1'b0;
            first3_valid <= 1'b0;
            recirc1_valid <= 1'b0;
            recirc2_valid <= 1'b0;
            recirc3_valid <= 1'b0;
            recirc4_valid <= 1'b0;
            recirc5_valid <= 1'b0;
            recirc5_done <= 1'b0;
            recirc5_select <= 8'd0;
            fv_valid <= 1'b0;
        end else begin
            first0_valid <= first_beat;
            first1_valid <= first0_valid;
            first2_valid <= first1_valid;
            first3_valid <= first2_valid;
            recirc1_valid <= fifo_slot;
            recirc2_valid <= recirc1_valid;
            recirc3_valid <= recirc2_valid;
            recirc4_valid <= recirc3_valid;
            recirc5_valid <= recirc4_valid;
            recirc5_done <= recirc4_valid & ~(pass_more & ~recirc3_limit_hit);
            recirc5_select <= recirc4_valid ? (8'd1 << recirc3_id) : 8'd0;
            fv_valid <= walk_done;
        end
    end

endmodule
