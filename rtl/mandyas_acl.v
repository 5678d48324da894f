// IPv6 and SRv6 extension-header ACL classifier for one ingress pipeline.
module mandyas_acl #(
    parameter TREE_LEVELS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_clk,
    input  wire         axi_aresetn,

    input  wire         hdr_valid,
    output wire         hdr_ready,
    input  wire [511:0] hdr_data,
    input  wire [31:0]  hdr_meta,
    input  wire         hdr_last,

    output wire         res_valid,
    output wire [11:0]  res_handle,
    output wire [31:0]  res_action,
    output wire [3:0]   res_status,

    input  wire [15:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [15:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // CORE RESET SEQUENCE
    // Ports take the pin's reset at once and are released one cycle after the logic, so no port
    // accepts a transfer while the logic behind it is in reset. In test mode the pin drives both
    // resets directly, so that scan capture controls them.
    reg rst_pin_q;
    reg rst_delay_q;
    reg rst_logic_q;
    wire rst_logic_n;
    wire rst_port_n;

    always @(posedge clk) begin
        rst_pin_q <= rst_n;
        rst_delay_q <= rst_pin_q;
        rst_logic_q <= rst_logic_n;
    end

    assign rst_logic_n = test_mode ? rst_n : rst_delay_q;
    assign rst_port_n = test_mode ? rst_n : (rst_n & rst_delay_q & rst_logic_q);

    // SLOT PHASE
    reg phase;

    always @(posedge clk) begin
        if (!rst_logic_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // FRONT TO BACK BOUNDARY
    wire         fv_valid;
    wire [511:0] fv_data;
    wire [3:0]   fv_status;
    wire         cnt_packet;
    wire         cnt_recirc;
    wire         cnt_discard;
    wire [5:0]   free_contexts;
    wire [3:0]   walks_in_progress;
    wire [3:0]   pass_limit;

    // AXI SLAVE
    wire         axi_reset_copy_n;
    wire         request_toggle;
    wire         request_write;
    wire [13:0]  request_address;
    wire [15:0]  request_data;
    wire [3:0]   request_strobe;
    wire         response_toggle;
    wire [31:0]  response_data;
    wire [1:0]   response_code;
    wire [127:0] stage_words;

    acl_axi_slave #(
        .TREE_LEVELS (TREE_LEVELS)
    ) axi_slave (
        .axi_clk          (axi_clk),
        .axi_aresetn      (axi_aresetn),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .axi_reset_copy_n (axi_reset_copy_n),
        .request_toggle   (request_toggle),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .request_strobe   (request_strobe),
        .response_toggle  (response_toggle),
        .response_data    (response_data),
        .response_code    (response_code),
        .stage_words      (stage_words)
    );

    // CONTROL AND STATUS
    wire [TREE_LEVELS-1:0] write_node;
    wire                   write_action;
    wire                   write_format;
    wire [8:0]             write_address;

    acl_csr #(
        .TREE_LEVELS (TREE_LEVELS)
    ) csr (
        .clk               (clk),
        .rst_logic_n       (rst_logic_n),
        .rst_port_n        (rst_port_n),
        .phase             (phase),
        .axi_reset_copy_n  (axi_reset_copy_n),
        .request_toggle    (request_toggle),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .request_strobe    (request_strobe),
        .response_toggle   (response_toggle),
        .response_data     (response_data),
        .response_code     (response_code),
        .pass_limit        (pass_limit),
        .write_node        (write_node),
        .write_action      (write_action),
        .write_format      (write_format),
        .write_address     (write_address),
        .cnt_packet        (cnt_packet),
        .cnt_recirc        (cnt_recirc),
        .cnt_discard       (cnt_discard),
        .free_contexts     (free_contexts),
        .walks_in_progress (walks_in_progress),
        .res_valid         (res_valid),
        .res_status        (res_status)
    );

    // KEY BUILDER
    wire         key_valid;
    wire [319:0] key;
    wire [7:0]   key_root;
    wire [11:0]  key_handle;
    wire [3:0]   key_status;

    acl_key_builder key_builder (
        .clk          (clk),
        .rst_logic_n  (rst_logic_n),
        .scan_en      (scan_en),
        .phase        (phase),
        .fv_valid     (fv_valid),
        .fv_data      (fv_data),
        .fv_status    (fv_status),
        .format_write (write_format),
        .format_index (write_address[3:0]),
        .format_data  (stage_words[107:0]),
        .key_valid    (key_valid),
        .key          (key),
        .key_root     (key_root),
        .key_handle   (key_handle),
        .key_status   (key_status)
    );

    // TREE
    // Stage 0 is the key builder, stage n+1 the output of level n.
    wire [TREE_LEVELS:0]     stage_valid;
    wire [TREE_LEVELS:0]     stage_leaf;
    wire [9*TREE_LEVELS+8:0] stage_action;
    wire [8*TREE_LEVELS+7:0] stage_address;
    wire [320*TREE_LEVELS+319:0] stage_key;
    wire [12*TREE_LEVELS+11:0]   stage_handle;
    wire [4*TREE_LEVELS+3:0]     stage_status;

    assign stage_valid[0]          = key_valid;
    assign stage_leaf[0]           = 1'b0;
    assign stage_action[8:0]       = 9'd0;
    assign stage_address[7:0]      = key_root;
    assign stage_key[319:0]        = key;
    assign stage_handle[11:0]      = key_handle;
    assign stage_status[3:0]       = key_status;

    genvar level;
    generate
        for (level = 0; level < TREE_LEVELS; level = level + 1) begin : tree
            acl_tree_level #(
                .LAST (level == TREE_LEVELS - 1)
            ) tree_level (
                .clk           (clk),
                .rst_logic_n   (rst_logic_n),
                .scan_en       (scan_en),
                .phase         (phase),
                .in_valid      (stage_valid[level]),
                .in_leaf       (stage_leaf[level]),
                .in_action     (stage_action[9*level +: 9]),
                .in_address    (stage_address[8*level +: 8]),
                .in_key        (stage_key[320*level +: 320]),
                .in_handle     (stage_handle[12*level +: 12]),
                .in_status     (stage_status[4*level +: 4]),
                .write_enable  (write_node[level]),
                .write_address (write_address[7:0]),
                .write_data    (stage_words),
                .out_valid     (stage_valid[level+1]),
                .out_leaf      (stage_leaf[level+1]),
                .out_action    (stage_action[9*(level+1) +: 9]),
                .out_address   (stage_address[8*(level+1) +: 8]),
                .out_key       (stage_key[320*(level+1) +: 320]),
                .out_handle    (stage_handle[12*(level+1) +: 12]),
                .out_status    (stage_status[4*(level+1) +: 4])
            );
        end
    endgenerate

    // ACTION TABLE
    acl_action_table action_table (
        .clk           (clk),
        .rst_port_n    (rst_port_n),
        .phase         (phase),
        .in_valid      (stage_valid[TREE_LEVELS]),
        .in_index      (stage_action[9*TREE_LEVELS +: 9]),
        .in_handle     (stage_handle[12*TREE_LEVELS +: 12]),
        .in_status     (stage_status[4*TREE_LEVELS +: 4]),
        .write_enable  (write_action),
        .write_address (write_address),
        .write_data    (stage_words[31:0]),
        .res_valid     (res_valid),
        .res_handle    (res_handle),
        .res_action    (res_action),
        .res_status    (res_status)
    );

    // HEADER INGRESS
    wire [511:0] beat_data;
    wire [31:0]  beat_meta;
    wire         first_beat;
    wire         second_beat;
    wire [4:0]   arrival_context;
    wire         window_write;
    wire [5:0]   window_row;
    wire         fifo_waiting;
    wire         fifo_slot;
    wire         walk_done;
    wire [4:0]   done_context;

    acl_hdr_ingress ingress (
        .clk               (clk),
        .rst_port_n        (rst_port_n),
        .rst_logic_n       (rst_logic_n),
        .phase             (phase),
        .scan_en           (scan_en),
        .hdr_valid         (hdr_valid),
        .hdr_ready         (hdr_ready),
        .hdr_data          (hdr_data),
        .hdr_meta          (hdr_meta),
        .hdr_last          (hdr_last),
        .fifo_waiting      (fifo_waiting),
        .walk_done         (walk_done),
        .done_context      (done_context),
        .fifo_slot         (fifo_slot),
        .beat_data         (beat_data),
        .beat_meta         (beat_meta),
        .first_beat        (first_beat),
        .second_beat       (second_beat),
        .arrival_context   (arrival_context),
        .window_write      (window_write),
        .window_row        (window_row),
        .cnt_packet        (cnt_packet),
        .cnt_discard       (cnt_discard),
        .free_contexts     (free_contexts),
        .walks_in_progress (walks_in_progress)
    );

    // HEADER WINDOW
    wire         read_enable_a;
    wire         read_enable_b;
    wire [5:0]   read_row_a;
    wire [5:0]   read_row_b;
    wire [255:0] read_data_a;
    wire [255:0] read_data_b;

    acl_hdr_window window (
        .clk           (clk),
        .write_enable  (window_write),
        .write_row     (window_row),
        .write_data    (beat_data),
        .read_enable_a (read_enable_a),
        .read_enable_b (read_enable_b),
        .read_row_a    (read_row_a),
        .read_row_b    (read_row_b),
        .read_data_a   (read_data_a),
        .read_data_b   (read_data_b)
    );

    // WALKER AND RECIRCULATION FIFO
    wire         fifo_push;
    wire [328:0] fifo_push_static;
    wire [127:0] fifo_push_sid;
    wire [91:0]  fifo_push_state;
    wire         fifo_update;
    wire [2:0]   fifo_update_id;
    wire         fifo_update_sid_write;
    wire [127:0] fifo_update_sid;
    wire [91:0]  fifo_update_state;
    wire         fifo_requeue;
    wire         fifo_pop;
    wire [2:0]   fifo_head_id;
    wire [4:0]   fifo_head_context;
    wire [7:0]   fifo_head_capture;
    wire [91:0]  fifo_head_state;
    wire [7:0]   fifo_read_select;
    wire [328:0] fifo_read_static;
    wire [127:0] fifo_read_sid;
    wire [91:0]  fifo_read_state;

    acl_walker walker (
        .clk              (clk),
        .rst_logic_n      (rst_logic_n),
        .scan_en          (scan_en),
        .pass_limit       (pass_limit),
        .beat_data        (beat_data),
        .beat_meta        (beat_meta),
        .first_beat       (first_beat),
        .second_beat      (second_beat),
        .arrival_context  (arrival_context),
        .fifo_slot        (fifo_slot),
        .read_enable_a    (read_enable_a),
        .read_enable_b    (read_enable_b),
        .read_row_a       (read_row_a),
        .read_row_b       (read_row_b),
        .read_data_a      (read_data_a),
        .read_data_b      (read_data_b),
        .push             (fifo_push),
        .push_static      (fifo_push_static),
        .push_sid         (fifo_push_sid),
        .push_state       (fifo_push_state),
        .update           (fifo_update),
        .update_id        (fifo_update_id),
        .update_sid_write (fifo_update_sid_write),
        .update_sid       (fifo_update_sid),
        .update_state     (fifo_update_state),
        .requeue          (fifo_requeue),
        .pop              (fifo_pop),
        .head_id          (fifo_head_id),
        .head_context     (fifo_head_context),
        .head_capture     (fifo_head_capture),
        .head_state       (fifo_head_state),
        .read_select      (fifo_read_select),
        .read_static      (fifo_read_static),
        .read_sid         (fifo_read_sid),
        .read_state       (fifo_read_state),
        .fv_valid         (fv_valid),
        .fv_data          (fv_data),
        .fv_status        (fv_status),
        .walk_done        (walk_done),
        .done_context     (done_context),
        .cnt_recirc       (cnt_recirc)
    );

    acl_recirc_fifo recirc_fifo (
        .clk              (clk),
        .rst_logic_n      (rst_logic_n),
        .scan_en          (scan_en),
        .push             (fifo_push),
        .push_static      (fifo_push_static),
        .push_sid         (fifo_push_sid),
        .push_state       (fifo_push_state),
        .update           (fifo_update),
        .update_id        (fifo_update_id),
        .update_sid_write (fifo_update_sid_write),
        .update_sid       (fifo_update_sid),
        .update_state     (fifo_update_state),
        .requeue          (fifo_requeue),
        .waiting          (fifo_waiting),
        .pop              (fifo_pop),
        .head_id          (fifo_head_id),
        .head_context     (fifo_head_context),
        .head_capture     (fifo_head_capture),
        .head_state       (fifo_head_state),
        .read_select      (fifo_read_select),
        .read_static      (fifo_read_static),
        .read_sid         (fifo_read_sid),
        .read_state       (fifo_read_state)
    );

    // SCAN
    // Chains are stitched after placement, which rewires these ports.
    assign scan_out = 16'd0;

endmodule
