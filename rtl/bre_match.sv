// Stage-3 lookups and the AND of each lookup with every neighbor mask.
module bre_match
  import bre_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              pop,
  input  logic [1:0]                        head_lookup,
  input  logic [1:0][DESC_W-1:0]            stage_data,     // held in the receive FIFO
  input  logic [1:0][N-1:0][BITS-1:0]       ram_data,       // [parity][neighbor]

  output logic [1:0]                        stage_lookup,
  output logic [N-1:0][1:0]                 hit,            // [neighbor][slot]
  output logic [N-1:0][1:0][DESC_W-1:0]     result          // {handle, set, AND result}
);

  // STAGE-3 LOOKUPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_lookup <= '0;
    end else begin
      stage_lookup <= head_lookup & {2{pop}};
    end
  end

  // AND AND REDUCTION
  for (genvar n = 0; n < N; n++) begin : gen_neighbor
    for (genvar s = 0; s < 2; s++) begin : gen_slot
      logic [BITS-1:0] masked;

      assign masked = ram_data[s][n] & stage_data[s][BITS-1:0];
      assign hit[n][s] = stage_lookup[s] & (|masked);
      assign result[n][s] = {stage_data[s][DESC_W-1:BITS], masked};
    end
  end

endmodule
