// Copy FIFO in front of one copy port, with registered outputs.
module bre_copy_builder
  import bre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load,
  input  logic [COPY_W-1:0] load_data,
  output logic              copy_valid,
  input  logic              copy_ready,
  output logic [COPY_W-1:0] copy_data,
  output logic              transfer
);

  localparam int FILL_W = $clog2(BUILDER_DEPTH + 1);

  // CONTROL
  logic [BUILDER_DEPTH-1:0] write_slot_q;  // one-hot
  logic [BUILDER_DEPTH-1:0] read_slot_q;   // one-hot
  logic [FILL_W-1:0]        fill_q;
  logic [FILL_W-1:0]        fill_next;
  logic                     valid_q;

  assign transfer = valid_q & copy_ready;
  assign fill_next = fill_q + FILL_W'(load) - FILL_W'(transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= BUILDER_DEPTH'(1);
      read_slot_q <= BUILDER_DEPTH'(1);
      fill_q <= '0;
      valid_q <= 1'b0;
    end else begin
      if (load) begin
        write_slot_q <= {write_slot_q[BUILDER_DEPTH-2:0], write_slot_q[BUILDER_DEPTH-1]};
      end
      if (transfer) begin
        read_slot_q <= {read_slot_q[BUILDER_DEPTH-2:0], read_slot_q[BUILDER_DEPTH-1]};
      end
      fill_q <= fill_next;
      valid_q <= fill_next != '0;
    end
  end

  assign copy_valid = valid_q;

  // ENTRIES
  // Each entry loads through its own clock gate, so the entries need no hold mux and no reset.
  logic [COPY_W-1:0] selected [BUILDER_DEPTH];

  for (genvar e = 0; e < BUILDER_DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [COPY_W-1:0] data_q;

    bre_clock_gate u_gate (
      .clk       (clk),
      .enable    (load & write_slot_q[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= load_data;
    end

    assign selected[e] = {COPY_W{read_slot_q[e]}} & data_q;
  end

  // OUTPUT SELECT
  always_comb begin
    copy_data = '0;
    for (int e = 0; e < BUILDER_DEPTH; e++) begin
      copy_data = copy_data | selected[e];
    end
  end

  // FIFO CHECKS
  // The allocator's credits leave room for every copy that it loads.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!load || (fill_q != FILL_W'(BUILDER_DEPTH)));
      assert (fill_q <= FILL_W'(BUILDER_DEPTH));
      assert (valid_q == (fill_q != '0));
    end
  end

endmodule
