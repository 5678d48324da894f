// One level of the decision tree: node memory pair, node and key registers, index logic.
module acl_tree_level #(
    parameter LAST = 0
) (
    input  wire         clk,
    input  wire         rst_logic_n,
    input  wire         scan_en,
    input  wire         phase,

    input  wire         in_valid,
    input  wire         in_leaf,
    input  wire [8:0]   in_action,
    input  wire [7:0]   in_address,
    input  wire [319:0] in_key,
    input  wire [11:0]  in_handle,
    input  wire [3:0]   in_status,

    input  wire         write_enable,
    input  wire [7:0]   write_address,
    input  wire [127:0] write_data,

    output reg          out_valid,
    output reg          out_leaf,
    output wire [8:0]   out_action,
    output wire [7:0]   out_address,
    output reg  [319:0] out_key,
    output reg  [11:0]  out_handle,
    output reg  [3:0]   out_status
);

    // NODE MEMORY
    wire         memory_enable = write_enable | (~phase & in_valid & ~in_leaf);
    wire [7:0]   memory_address = write_enable ? write_address : in_address;
    wire [127:0] node_read;

    acl_sram_256x64 lo (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (write_enable),
        .address    (memory_address),
        .write_data (write_data[63:0]),
        .read_data  (node_read[63:0])
    );

    acl_sram_256x64 hi (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (write_enable),
        .address    (memory_address),
        .write_data (write_data[127:64]),
        .read_data  (node_read[127:64])
    );

    // NODE AND KEY REGISTERS
    // A packet already at a leaf keeps its old key and cut fields, which
    // nothing reads, so only the leaf and its action index move on.
    reg  [8:0] node_action;
    reg  [7:0] child_base;
    reg  [3:0] cut_count;
    wire       carry_clk;
    wire       walk_clk;

    acl_clock_gate carry_gate (
        .clk       (clk),
        .enable    (phase & in_valid),
        .scan_en   (scan_en),
        .gated_clk (carry_clk)
    );

    acl_clock_gate walk_gate (
        .clk       (clk),
        .enable    (phase & in_valid & ~in_leaf),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
    );

    always @(posedge carry_clk) begin
        out_leaf    <= in_leaf | node_read[127];
        node_action <= in_leaf ? in_action : node_read[8:0];
        out_handle  <= in_handle;
        out_status  <= in_status;
    end

    always @(posedge walk_clk) begin
        out_key    <= in_key;
        child_base <= node_read[79:72];
        cut_count  <= node_read[83:80];
    end

    always @(posedge clk) begin
        if (!rst_logic_n)
            out_valid <= 1'b0;
        else if (phase)
            out_valid <= in_valid;
    end

    // INDEX LOGIC
    // Each cut selects its key bit in four-way stages on 2-bit groups of the
    // bit index, which maps to fewer and shallower cells than a flat select.
    // The first group is decoded before the node register because its lines
    // drive 80 gates each. Indices of 320 and above select zero.
    wire [7:0] offset;

    genvar cut;
    genvar group;
    generate
        for (cut = 0; cut < 8; cut = cut + 1) begin : cuts
            reg  [3:0]  select0;
            reg  [8:2]  bit_index;
            wire [3:0]  select1 = 4'b0001 << bit_index[3:2];
            wire [3:0]  select2 = 4'b0001 << bit_index[5:4];
            wire [3:0]  select3 = 4'b0001 << bit_index[7:6];
            wire [79:0] stage1;
            wire [19:0] stage2;
            wire [4:0]  stage3;
            wire        key_bit;

            always @(posedge walk_clk) begin
                select0   <= 4'b0001 << node_read[9*cut +: 2];
                bit_index <= node_read[9*cut+2 +: 7];
            end

            for (group = 0; group < 80; group = group + 1) begin : first
                assign stage1[group] = |(out_key[4*group +: 4] & select0);
            end
            for (group = 0; group < 20; group = group + 1) begin : second
                assign stage2[group] = |(stage1[4*group +: 4] & select1);
            end
            for (group = 0; group < 5; group = group + 1) begin : third
                assign stage3[group] = |(stage2[4*group +: 4] & select2);
            end

            assign key_bit = bit_index[8] ? (stage3[4] & ~bit_index[7] & ~bit_index[6]) : |(stage3[3:0] & select3);
            assign offset[cut] = key_bit & (cut_count > cut);
        end
    endgenerate

    assign out_address = child_base + offset;

    // ACTION INDEX
    generate
        if (LAST) begin : last
            assign out_action = out_leaf ? node_action : {1'b0, out_address};
        end else begin : inner
            assign out_action = node_action;
        end
    endgenerate

endmodule
