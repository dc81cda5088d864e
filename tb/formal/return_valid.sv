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

// CROSSBAR AND RETURN LANES
// The crossbar drives the grants of all four slices, and each slice's drain
// returns its lane valids. Counts, heads, transfers and map writes are free.
module bre_return_lanes
  import bre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICES*N*COUNT_W-1:0]  req_count,
  input  logic [SLICES*N*DESC_W-1:0]   head,
  input  logic [PORTS-1:0]             transfer,
  input  logic                         map_write,
  input  logic [W-1:0]                 map_neighbor,
  input  logic [1:0]                   map_port,
  output logic [PORTS-1:0]             load,
  output logic [PORTS*COPY_W-1:0]      load_data,
  output logic                         idle
);

  logic [SLICES*2*N-1:0]      grant;
  logic [SLICES*2-1:0]        ret_valid;
  logic [SLICES*2*COPY_W-1:0] ret_data;
  logic [SLICES*N-1:0]        queue_pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    bre_drain u_drain (
      .clk        (clk),
      .rst_n      (rst_n),
      .slice_id   (2'(s)),
      .grant      (grant[s*2*N +: 2*N]),
      .head       (head[s*N*DESC_W +: N*DESC_W]),
      .pop        (queue_pop[s*N +: N]),
      .ret0_valid (ret_valid[2*s]),
      .ret0_data  (ret_data[2*s*COPY_W +: COPY_W]),
      .ret1_valid (ret_valid[2*s+1]),
      .ret1_data  (ret_data[(2*s+1)*COPY_W +: COPY_W])
    );
  end

  bre_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req_count    (req_count),
    .grant        (grant),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .load         (load),
    .load_data    (load_data),
    .transfer     (transfer),
    .map_write    (map_write),
    .map_neighbor (map_neighbor),
    .map_port     (map_port),
    .idle         (idle)
  );

endmodule

// RETURN VALIDS
// A lane's valid is read only through the select that the crossbar keeps
// for its own grant, and the drain registers that grant as the valid at the
// same edge. So the valid is high whenever a select reads it, and a valid
// stuck at 1 loads nothing more.
module bre_xbar_return_valid
  import bre_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                scan_en,
  input logic [SLICES*2-1:0] ret_valid,
  input logic [SLICES*2-1:0] select_delay_q [PORTS]
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb begin
    assume (!scan_en);

    if (reset_seen && rst_n) begin
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < SLICES * 2; k++)
          assert (!select_delay_q[p][k] || ret_valid[k]);

      // The surviving mutant's own lane: slice 0, lane 1
      for (int p = 0; p < PORTS; p++)
        cover (select_delay_q[p][1]);
    end
  end

endmodule

bind bre_xbar bre_xbar_return_valid u_return_valid (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .ret_valid      (ret_valid),
  .select_delay_q (select_delay_q)
);
