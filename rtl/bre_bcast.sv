// Beat registers, one copy for the west slices and one for the east slices.
module bre_bcast
  import bre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // BEAT FROM INTAKE
  input  logic [1:0] beat_valid,
  input  logic [1:0] beat_write,
  input  logic [DESC_W-1:0] beat0_data,
  input  logic [DESC_W-1:0] beat1_data,
  input  logic beat_older,

  // SIDE COPIES, WEST AT INDEX 0
  output logic [1:0] side_valid0,
  output logic [1:0] side_write0,
  output logic [2*DESC_W-1:0] side_data0,
  output logic [1:0] side_valid1,
  output logic [1:0] side_write1,
  output logic [2*DESC_W-1:0] side_data1,
  output logic [1:0] side_older
);

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic gated_clk0;
    logic gated_clk1;
    logic [DESC_W-1:0] data0;
    logic [DESC_W-1:0] data1;

    // CONTROL
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_valid0[side] <= 1'b0;
        side_valid1[side] <= 1'b0;
        side_write0[side] <= 1'b0;
        side_write1[side] <= 1'b0;
        side_older[side] <= 1'b0;
      end else begin
        side_valid0[side] <= beat_valid[0];
        side_valid1[side] <= beat_valid[1];
        side_write0[side] <= beat_write[0];
        side_write1[side] <= beat_write[1];
        side_older[side] <= beat_older;
      end
    end

    // SLOT DATA
    bre_clock_gate u_gate0 (
      .clk       (clk),
      .enable    (beat_valid[0]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk0)
    );

    bre_clock_gate u_gate1 (
      .clk       (clk),
      .enable    (beat_valid[1]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk1)
    );

    always_ff @(posedge gated_clk0) begin
      data0 <= beat0_data;
    end

    always_ff @(posedge gated_clk1) begin
      data1 <= beat1_data;
    end

    assign side_data0[side*DESC_W +: DESC_W] = data0;
    assign side_data1[side*DESC_W +: DESC_W] = data1;
  end

endmodule
