// Reset synchronizer that times both assertion and release to the clock.
module bre_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  bre_sync u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (rst_n)
  );

endmodule
