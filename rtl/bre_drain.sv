// Grant decode and the two return lanes of the slice.
module bre_drain
  import bre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 slice_id,

  input  logic [2*N-1:0]             grant,      // grant[2n + lane]
  input  logic [N-1:0][DESC_W-1:0]   head,
  output logic [N-1:0]               pop,

  output logic                       ret0_valid,
  output logic [COPY_W-1:0]          ret0_data,
  output logic                       ret1_valid,
  output logic [COPY_W-1:0]          ret1_data
);

  // GLOBAL NEIGHBOR NUMBERS
  logic [W-1:0]         neighbor_base;
  logic [N-1:0][W-1:0]  neighbor;

  assign neighbor_base = W'(slice_id) * W'(N);

  for (genvar n = 0; n < N; n++) begin : gen_neighbor
    assign neighbor[n] = neighbor_base + W'(n);
    assign pop[n] = grant[2 * n] | grant[2 * n + 1];
  end

  // RETURN LANES
  logic [1:0]              lane_valid;
  logic [1:0][COPY_W-1:0]  lane_data;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [N-1:0]      select;
    logic [COPY_W-1:0] selected;
    logic [COPY_W-1:0] data_q;

    for (genvar n = 0; n < N; n++) begin : gen_select
      assign select[n] = grant[2 * n + lane];
    end

    always_comb begin
      selected = '0;
      for (int n = 0; n < N; n++) begin
        selected |= {neighbor[n], head[n]} & {COPY_W{select[n]}};
      end
    end

    // The data loads at every edge, with zeros when the lane is idle. A clock
    // gate enabled by the grant would need the late grant well before the
    // edge.
    always_ff @(posedge clk) begin
      data_q <= selected;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= |select;
      end
    end

    assign lane_data[lane] = data_q;
  end

  assign ret0_valid = lane_valid[0];
  assign ret0_data = lane_data[0];
  assign ret1_valid = lane_valid[1];
  assign ret1_data = lane_data[1];

endmodule
