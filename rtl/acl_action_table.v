// Action table and result register.
module acl_action_table (
    input  wire        clk,
    input  wire        rst_port_n,
    input  wire        phase,

    input  wire        in_valid,
    input  wire [8:0]  in_index,
    input  wire [11:0] in_handle,
    input  wire [3:0]  in_status,

    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,

    output reg         res_valid,
    output reg  [11:0] res_handle,
    output reg  [31:0] res_action,
    output reg  [3:0]  res_status
);

    // ACTION MEMORIES
    wire        read = ~phase & in_valid;
    wire [7:0]  memory_address = write_enable ? write_address[7:0] : in_index[7:0];
    wire [31:0] bank0_read;
    wire [31:0] bank1_read;

    acl_sram_256x32 bank0 (
        .clk        (clk),
        .enable     ((write_enable & ~write_address[8]) | (read & ~in_index[8])),
        .write      (write_enable),
        .address    (memory_address),
        .write_data (write_data),
        .read_data  (bank0_read)
    );

    acl_sram_256x32 bank1 (
        .clk        (clk),
        .enable     ((write_enable & write_address[8]) | (read & in_index[8])),
        .write      (write_enable),
        .address    (memory_address),
        .write_data (write_data),
        .read_data  (bank1_read)
    );

    // RESULT REGISTER
    always @(posedge clk) begin
        if (!rst_port_n)
            res_valid <= 1'b0;
        else
            res_valid <= phase & in_valid;
    end

    always @(posedge clk) begin
        if (phase & in_valid) begin
            res_handle <= in_handle;
            res_action <= in_index[8] ? bank1_read : bank0_read;
            res_status <= in_status;
        end
    end

endmodule
