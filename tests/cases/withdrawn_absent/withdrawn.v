module mandyas_acl (clk, addr, data);
 input clk;
 input [7:0] addr;
 output [127:0] data;

 fakeram_256x128 \action.memory  (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(128'd0),
    .rd_out(data));
endmodule
