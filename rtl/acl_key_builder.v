// Key builder: format store and halfword crossbar from field vector to key.
module acl_key_builder (
    input  wire         clk,
    input  wire         rst_logic_n,
    input  wire         scan_en,
    input  wire         phase,

    input  wire         fv_valid,
    input  wire [511:0] fv_data,
    input  wire [3:0]   fv_status,

    input  wire         format_write,
    input  wire [3:0]   format_index,
    input  wire [107:0] format_data,

    output reg          key_valid,
    output reg  [319:0] key,
    output reg  [7:0]   key_root,
    output reg  [11:0]  key_handle,
    output reg  [3:0]   key_status
);

    // FORMAT STORE
    wire [107:0] format_entry [0:15];

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : store
            wire        entry_clk;
            reg [107:0] value;

            acl_clock_gate gate (
                .clk       (clk),
                .enable    (format_write & (format_index == entry)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                value <= format_data;

            assign format_entry[entry] = value;
        end
    endgenerate

    // FIELD VECTOR AND FORMAT CAPTURE
    // Format and root are taken from one entry on one edge, so a commit between
    // this edge and the level-0 read cannot pair an old key with a new root.
    wire         capture_clk;
    reg          field_valid;
    reg  [511:0] field_vector;
    reg  [99:0]  field_sources;
    reg  [7:0]   field_root;
    reg  [3:0]   field_status;
    wire [107:0] selected_format = format_entry[fv_data[495:492]];

    acl_clock_gate capture_gate (
        .clk       (clk),
        .enable    (fv_valid),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        field_vector  <= fv_data;
        field_sources <= selected_format[99:0];
        field_root    <= selected_format[107:100];
        field_status  <= fv_status;
    end

    always @(posedge clk) begin
        if (!rst_logic_n)
            field_valid <= 1'b0;
        else
            field_valid <= fv_valid;
    end

    // CROSSBAR
    // Each key bit is an eight-way select on the low source bits, then a
    // four-way select on the high ones, both from one-hot lines.
    wire [319:0] crossbar;

    genvar half;
    genvar position;
    genvar group;
    genvar member;
    generate
        for (half = 0; half < 20; half = half + 1) begin : select
            wire [4:0] source = field_sources[5*half +: 5];
            wire [7:0] low_select = 8'd1 << source[2:0];
            wire [3:0] high_select = 4'd1 << source[4:3];

            for (position = 0; position < 16; position = position + 1) begin : bits
                wire [3:0] partial;

                for (group = 0; group < 4; group = group + 1) begin : groups
                    wire [7:0] column;

                    for (member = 0; member < 8; member = member + 1) begin : members
                        assign column[member] = field_vector[496 - 16*(8*group + member) + position];
                    end

                    assign partial[group] = |(column & low_select);
                end

                assign crossbar[16*half + position] = |(partial & high_select);
            end
        end
    endgenerate

    // KEY REGISTER
    wire key_clk;

    acl_clock_gate key_gate (
        .clk       (clk),
        .enable    (phase & field_valid),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
    );

    always @(posedge key_clk) begin
        key        <= crossbar;
        key_root   <= field_root;
        key_handle <= field_vector[491:480];
        key_status <= field_status;
    end

    always @(posedge clk) begin
        if (!rst_logic_n)
            key_valid <= 1'b0;
        else if (phase)
            key_valid <= field_valid;
    end

endmodule
