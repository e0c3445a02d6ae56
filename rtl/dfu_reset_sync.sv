// Reset synchronizer that asserts at once and releases after two clock edges.
module dfu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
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
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
