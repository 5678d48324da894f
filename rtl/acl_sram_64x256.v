// Wrapper of the 64 x 256 single-port header window SRAM.
module acl_sram_64x256 (
    input          clk,
    input          chip_enable,
    input          write_enable,
    input  [5:0]   address,
    input  [255:0] write_data,
    output [255:0] read_data
);

    fakeram7_64x256 macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
