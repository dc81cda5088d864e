// Core side of the command handshake: takes the APB request and answers it.
module bre_cmd_sync
  import bre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // APB SIDE
  input  logic request,                            // pclk level
  input  logic apb_op,
  input  logic [SET_W-1:0] apb_set,
  input  logic [1:0] apb_slice,
  input  logic [2:0] apb_target,
  input  logic [1:0] apb_port,
  input  logic [BITS-1:0] apb_mask,
  output logic busy,
  output logic done,
  output logic result,                             // 1: dropped

  // INTAKE
  output logic cmd_take,
  output logic cmd_op,
  output logic [SET_W-1:0] cmd_set,
  output logic [1:0] cmd_slice,
  output logic [2:0] cmd_target,
  output logic [1:0] cmd_port,
  output logic [BITS-1:0] cmd_mask,
  input  logic cmd_done
);

  // The two upper state bits are busy and done, and every transition changes
  // one of them at most. The result changes one cycle before done rises.
  localparam logic [3:0] IDLE = 4'b0000;
  localparam logic [3:0] WORK = 4'b1000;
  localparam logic [3:0] DROP = 4'b1001;
  localparam logic [3:0] CLOSE = 4'b1010;
  localparam logic [3:0] ANSWER = 4'b1100;

  logic request_sync;
  logic [3:0] state;
  logic [3:0] state_next;
  logic after_reset;
  logic gated_clk;

  bre_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // STATE
  // After its own reset the core answers a request that is already high as
  // dropped, because the command may have been lost in the reset.
  assign cmd_take = (state == IDLE) & ~after_reset & request_sync;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_sync) begin
          state_next = after_reset ? DROP : WORK;
        end
      end
      WORK: begin
        if (cmd_done) begin
          state_next = request_sync ? ANSWER : IDLE;
        end
      end
      DROP: begin
        state_next = request_sync ? ANSWER : IDLE;
      end
      ANSWER: begin
        if (!request_sync) begin
          state_next = CLOSE;
        end
      end
      default: begin                             // CLOSE
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      after_reset <= 1'b1;
      result <= 1'b0;
    end else begin
      state <= state_next;
      after_reset <= 1'b0;
      if (state == IDLE && request_sync) begin
        result <= after_reset;
      end
    end
  end

  assign busy = state[3];
  assign done = state[2];

  // COMMAND COPY
  bre_clock_gate u_gate (
    .clk       (clk),
    .enable    (cmd_take),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    cmd_op <= apb_op;
    cmd_set <= apb_set;
    cmd_slice <= apb_slice;
    cmd_target <= apb_target;
    cmd_port <= apb_port;
    cmd_mask <= apb_mask;
  end

endmodule
