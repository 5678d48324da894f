// Header window of 32 packet contexts, even chunks in SRAM A and odd chunks in SRAM B.
module acl_hdr_window (
    input          clk,
    input          write_enable,
    input  [5:0]   write_row,
    input  [511:0] write_data,
    input          read_enable_a,
    input          read_enable_b,
    input  [5:0]   read_row_a,
    input  [5:0]   read_row_b,
    output [255:0] read_data_a,
    output [255:0] read_data_b
);

    // Beats are written only in arrival slots and reads happen only in FIFO slots, so the two
    // never meet on one edge.
    acl_sram_64x256 sram_a (
        .clk          (clk),
        .chip_enable  (write_enable | read_enable_a),
        .write_enable (write_enable),
        .address      (write_enable ? write_row : read_row_a),
        .write_data   (write_data[511:256]),
        .read_data    (read_data_a)
    );

    acl_sram_64x256 sram_b (
        .clk          (clk),
        .chip_enable  (write_enable | read_enable_b),
        .write_enable (write_enable),
        .address      (write_enable ? write_row : read_row_b),
        .write_data   (write_data[255:0]),
        .read_data    (read_data_b)
    );

endmodule
