// Stage-3 beat register and the AND of each lookup with every neighbor mask.
module bre_match
  import bre_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              pop,
  input  logic [1:0]                        head_lookup,
  input  logic [1:0][DESC_W-1:0]            head_data,
  input  logic                              head_older,
  input  logic [1:0][N-1:0][BITS-1:0]       ram_data,       // [parity][neighbor]

  output logic [1:0]                        stage_lookup,
  output logic                              stage_older,
  output logic [N-1:0][1:0]                 hit,            // [neighbor][slot]
  output logic [N-1:0][1:0][DESC_W-1:0]     result          // {handle, set, AND result}
);

  // STAGE-3 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_lookup <= '0;
    end else begin
      stage_lookup <= head_lookup & {2{pop}};
    end
  end

  logic [1:0][DESC_W-1:0] stage_data;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic              slot_clk;
    logic [DESC_W-1:0] data_q;

    bre_clock_gate u_gate (
      .clk       (clk),
      .enable    (pop & head_lookup[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= head_data[s];
    end

    assign stage_data[s] = data_q;

    // The age bit matters only when both slots hold lookups, so it rides in
    // the odd slot's bank.
    if (s == 1) begin : gen_older
      logic older_q;

      always_ff @(posedge slot_clk) begin
        older_q <= head_older;
      end

      assign stage_older = older_q;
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
