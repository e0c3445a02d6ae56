// Reset synchronizer that asserts at once and releases after two clock edges.
module dfu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic port_rst_n
);

  logic released;

  dfu_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Scan mode passes the pin straight through so that the tester controls every reset.
  assign port_rst_n = scan_mode ? rst_n_in : released;

  // The registers' reset is a copy of the port gating, which synthesis drives through a buffer of
  // its own. The gated outputs and the partitions then keep a lightly loaded net, apart from the
  // reset tree of the top's registers, for their one-cycle assertion bound.
  assign rst_n_out = port_rst_n;

endmodule
