// The same node memory as two 256x64 halves, which synthesis must accept.
module acl_allowed_macro (
  input          clk,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wd,
  output [127:0] rd
);

  fakeram_256x64 u_node_lo (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd[63:0]),
    .rd_out  (rd[63:0])
  );

  fakeram_256x64 u_node_hi (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd[127:64]),
    .rd_out  (rd[127:64])
  );

endmodule
