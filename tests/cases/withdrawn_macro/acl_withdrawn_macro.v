// Node memory on the withdrawn 256x128 shape, which synthesis must refuse.
module acl_withdrawn_macro (
  input          clk,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wd,
  output [127:0] rd
);

  fakeram_256x128 u_node (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
