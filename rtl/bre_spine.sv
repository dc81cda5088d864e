// Spine: resets, intake, broadcast, crossbar, copy builders and the APB block.
module bre_spine
  import bre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,

  // DESCRIPTOR LANES
  input  logic desc0_valid,
  output logic desc0_ready,
  input  logic [DESC_W-1:0] desc0_data,
  input  logic desc1_valid,
  output logic desc1_ready,
  input  logic [DESC_W-1:0] desc1_data,

  // COPY PORTS
  output logic copy0_valid,
  input  logic copy0_ready,
  output logic [COPY_W-1:0] copy0_data,
  output logic copy1_valid,
  input  logic copy1_ready,
  output logic [COPY_W-1:0] copy1_data,
  output logic copy2_valid,
  input  logic copy2_ready,
  output logic [COPY_W-1:0] copy2_data,
  output logic copy3_valid,
  input  logic copy3_ready,
  output logic [COPY_W-1:0] copy3_data,

  // APB
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // SCAN, CHAINS 16 TO 20 OF THE TOP
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0] scan_out,

  // SLICES
  output logic [SLICES-1:0] slice_rst_n,
  output logic [SLICES-1:0] bc0_valid,
  output logic [SLICES-1:0] bc0_write,
  output logic [SLICES*DESC_W-1:0] bc0_data,
  output logic [SLICES-1:0] bc1_valid,
  output logic [SLICES-1:0] bc1_write,
  output logic [SLICES*DESC_W-1:0] bc1_data,
  output logic [SLICES-1:0] bc_older,
  input  logic [SLICES-1:0] bc_credit,
  input  logic [SLICES*N*COUNT_W-1:0] req_count,
  output logic [SLICES*2*N-1:0] grant,
  input  logic [SLICES*2-1:0] ret_valid,
  input  logic [SLICES*2*COPY_W-1:0] ret_data
);

  logic core_rst_n;
  logic engine_rst_n;
  logic apb_rst_n;
  logic apb_logic_rst_n;

  logic request;
  logic apb_op;
  logic [SET_W-1:0] apb_set;
  logic [1:0] apb_slice;
  logic [2:0] apb_target;
  logic [1:0] apb_port;
  logic [BITS-1:0] apb_mask;
  logic core_busy;
  logic core_done;
  logic core_result;

  logic cmd_take;
  logic cmd_op;
  logic [SET_W-1:0] cmd_set;
  logic [1:0] cmd_slice;
  logic [2:0] cmd_target;
  logic [1:0] cmd_port;
  logic [BITS-1:0] cmd_mask;
  logic cmd_done;

  logic [1:0] beat_valid;
  logic [1:0] beat_write;
  logic [DESC_W-1:0] beat0_data;
  logic [DESC_W-1:0] beat1_data;
  logic beat_older;
  logic [1:0] side_valid0;
  logic [1:0] side_write0;
  logic [2*DESC_W-1:0] side_data0;
  logic [1:0] side_valid1;
  logic [1:0] side_write1;
  logic [2*DESC_W-1:0] side_data1;
  logic [1:0] side_older;

  logic xbar_idle;
  logic map_write;
  logic [W-1:0] map_neighbor;
  logic [1:0] map_port;
  logic [PORTS-1:0] load;
  logic [PORTS*COPY_W-1:0] load_data;
  logic [PORTS-1:0] transfer;
  logic [PORTS-1:0] copy_valid;
  logic [PORTS-1:0] copy_ready;
  logic [COPY_W-1:0] copy_data [PORTS];

  // RESETS
  // Ready takes the synchronized reset. Everything else is reset from the
  // same edge and held one edge longer, so that even a pulse that a single
  // edge sampled puts the engine into reset together with ready, and a
  // builder never loads a copy that the crossbar selected before the reset.
  // The slices get the one-edge delay, each from a register of its own.
  logic engine_rst_q;
  logic apb_logic_rst_q;

  bre_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n)
  );

  bre_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .rst_n     (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    engine_rst_q <= core_rst_n;
    for (int s = 0; s < SLICES; s++) begin
      slice_rst_n[s] <= core_rst_n;
    end
  end

  assign engine_rst_n = core_rst_n & engine_rst_q;

  always_ff @(posedge pclk) begin
    apb_logic_rst_q <= apb_rst_n;
  end

  assign apb_logic_rst_n = apb_rst_n & apb_logic_rst_q;

  // APB REGISTERS
  bre_apb_regs u_apb_regs (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .logic_rst_n (apb_logic_rst_n),
    .scan_en     (scan_en),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .request     (request),
    .cmd_op      (apb_op),
    .cmd_set     (apb_set),
    .cmd_slice   (apb_slice),
    .cmd_target  (apb_target),
    .cmd_port    (apb_port),
    .cmd_mask    (apb_mask),
    .core_busy   (core_busy),
    .core_done   (core_done),
    .core_result (core_result)
  );

  // COMMAND HANDSHAKE
  bre_cmd_sync u_cmd_sync (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .scan_en    (scan_en),
    .request    (request),
    .apb_op     (apb_op),
    .apb_set    (apb_set),
    .apb_slice  (apb_slice),
    .apb_target (apb_target),
    .apb_port   (apb_port),
    .apb_mask   (apb_mask),
    .busy       (core_busy),
    .done       (core_done),
    .result     (core_result),
    .cmd_take   (cmd_take),
    .cmd_op     (cmd_op),
    .cmd_set    (cmd_set),
    .cmd_slice  (cmd_slice),
    .cmd_target (cmd_target),
    .cmd_port   (cmd_port),
    .cmd_mask   (cmd_mask),
    .cmd_done   (cmd_done)
  );

  // INTAKE
  bre_intake u_intake (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .ready_rst_n  (core_rst_n),
    .scan_en      (scan_en),
    .desc0_valid  (desc0_valid),
    .desc0_ready  (desc0_ready),
    .desc0_data   (desc0_data),
    .desc1_valid  (desc1_valid),
    .desc1_ready  (desc1_ready),
    .desc1_data   (desc1_data),
    .cmd_take     (cmd_take),
    .cmd_op       (cmd_op),
    .cmd_set      (cmd_set),
    .cmd_slice    (cmd_slice),
    .cmd_target   (cmd_target),
    .cmd_port     (cmd_port),
    .cmd_mask     (cmd_mask),
    .cmd_done     (cmd_done),
    .beat_valid   (beat_valid),
    .beat_write   (beat_write),
    .beat0_data   (beat0_data),
    .beat1_data   (beat1_data),
    .beat_older   (beat_older),
    .bc_credit    (bc_credit),
    .req_count    (req_count),
    .xbar_idle    (xbar_idle),
    .map_write    (map_write),
    .map_neighbor (map_neighbor),
    .map_port     (map_port)
  );

  // BROADCAST
  bre_bcast u_bcast (
    .clk         (clk),
    .rst_n       (engine_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_write  (beat_write),
    .beat0_data  (beat0_data),
    .beat1_data  (beat1_data),
    .beat_older  (beat_older),
    .side_valid0 (side_valid0),
    .side_write0 (side_write0),
    .side_data0  (side_data0),
    .side_valid1 (side_valid1),
    .side_write1 (side_write1),
    .side_data1  (side_data1),
    .side_older  (side_older)
  );

  // Slices 0 and 1 are west of the spine, 2 and 3 east.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int SIDE = s / 2;

    assign bc0_valid[s] = side_valid0[SIDE];
    assign bc0_write[s] = side_write0[SIDE];
    assign bc0_data[s*DESC_W +: DESC_W] = side_data0[SIDE*DESC_W +: DESC_W];
    assign bc1_valid[s] = side_valid1[SIDE];
    assign bc1_write[s] = side_write1[SIDE];
    assign bc1_data[s*DESC_W +: DESC_W] = side_data1[SIDE*DESC_W +: DESC_W];
    assign bc_older[s] = side_older[SIDE];
  end

  // CROSSBAR
  bre_xbar u_xbar (
    .clk          (clk),
    .rst_n        (engine_rst_n),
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
    .idle         (xbar_idle)
  );

  // COPY BUILDERS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    bre_copy_builder u_builder (
      .clk        (clk),
      .rst_n      (engine_rst_n),
      .scan_en    (scan_en),
      .load       (load[p]),
      .load_data  (load_data[p*COPY_W +: COPY_W]),
      .copy_valid (copy_valid[p]),
      .copy_ready (copy_ready[p]),
      .copy_data  (copy_data[p]),
      .transfer   (transfer[p])
    );
  end

  assign copy_ready = {copy3_ready, copy2_ready, copy1_ready, copy0_ready};
  assign copy0_valid = copy_valid[0];
  assign copy1_valid = copy_valid[1];
  assign copy2_valid = copy_valid[2];
  assign copy3_valid = copy_valid[3];
  assign copy0_data = copy_data[0];
  assign copy1_data = copy_data[1];
  assign copy2_data = copy_data[2];
  assign copy3_data = copy_data[3];

  // Spine chains are stitched after placement.
  assign scan_out = '0;

endmodule
