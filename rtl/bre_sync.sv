// Two-stage synchronizer for a level from another clock domain.
module bre_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  // The stages have no reset, so a level that stays high through a reset of
  // this domain is seen at once when the reset ends.
  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
