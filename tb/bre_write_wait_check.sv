// Checks the two-cycle timing of the RAM write data in every slice.
module bre_write_wait_check
  import bre_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  pop,
  input logic                  beat_in,
  input logic [RX_DEPTH-1:0]   read_pointer,
  input logic [RX_DEPTH-1:0]   write_pointer,
  input logic [1:0][N-1:0]     ram_enable,
  input logic [1:0][N-1:0]     ram_write
);

  // The constraints time the head select to wd_in over two cycles. That holds
  // only if no RAM write follows a pop or a write into the head entry at the
  // edge before.
  logic previous_pop;
  logic previous_head_written;
  logic armed;

  always_ff @(posedge clk) begin
    if (armed && rst_n && |(ram_enable & ram_write) && (previous_pop || previous_head_written)) begin
      $error("RAM write in %m one cycle after its head changed");
    end
    previous_pop <= pop;
    previous_head_written <= beat_in && |(write_pointer & read_pointer);
    armed <= rst_n;
  end

endmodule

bind bre_slice_rx bre_write_wait_check u_write_wait_check (.*);
