// ASAP7 clock gate cell: the enable is latched while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// GRANTED TERM
// eligible_upper_free drops a neighbor whose copy is in the grant register.
// The port that made that grant moved its pointer past the neighbor at the
// same edge, so eligible_upper already drops it and the term changes
// nothing. That holds while the map stays still under a grant, which intake
// keeps by writing the map only on an empty engine.
module bre_xbar_granted_term
  import bre_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        scan_en,
  input logic                        map_write,
  input logic [SLICES*N*COUNT_W-1:0] req_count,
  input logic [NEIGHBORS-1:0]        granted,
  input logic [NEIGHBORS-1:0]        eligible [PORTS],
  input logic [NEIGHBORS-1:0]        eligible_upper [PORTS],
  input logic [NEIGHBORS-1:0]        eligible_upper_free [PORTS]
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb begin
    assume (!scan_en);
    if (map_write)
      assume (req_count == '0);

    if (reset_seen && rst_n) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < NEIGHBORS; i++)
          assert (eligible_upper_free[p][i] == eligible_upper[p][i]);

      // The surviving mutant's own place: neighbor 8 on port 3
      cover (granted[8] && eligible[3][8]);
      cover (eligible_upper[3][8] && req_count[8*COUNT_W +: COUNT_W] == COUNT_W'(1) && !granted[8]);
    end
  end

endmodule

bind bre_xbar bre_xbar_granted_term u_granted_term (
  .clk                 (clk),
  .rst_n               (rst_n),
  .scan_en             (scan_en),
  .map_write           (map_write),
  .req_count           (req_count),
  .granted             (granted),
  .eligible            (eligible),
  .eligible_upper      (eligible_upper),
  .eligible_upper_free (eligible_upper_free)
);
