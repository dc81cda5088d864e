// APB register block: mask staging, command request and status.
module bre_apb_regs
  import bre_pkg::*;
(
  input  logic pclk,
  input  logic rst_n,                              // synchronized APB reset
  input  logic logic_rst_n,                        // one edge longer than rst_n
  input  logic scan_en,

  // APB
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // COMMAND
  output logic request,
  output logic cmd_op,
  output logic [SET_W-1:0] cmd_set,
  output logic [1:0] cmd_slice,
  output logic [2:0] cmd_target,
  output logic [1:0] cmd_port,
  output logic [BITS-1:0] cmd_mask,
  input  logic core_busy,                          // clk registers
  input  logic core_done,
  input  logic core_result
);

  localparam int WORDS = BITS / 32;

  logic busy_sync;
  logic done_sync;
  logic done_seen;
  logic result_sync;
  logic status_done;
  logic status_dropped;
  logic busy;

  logic setup;
  logic complete;
  logic sel_mask;
  logic sel_cmd;
  logic sel_status;
  logic sel_config;
  logic error;
  logic write_ok;
  logic cmd_write;
  logic answer;
  logic [31:0] cmd_read;
  logic [31:0] status_read;
  logic [31:0] config_read;
  logic [31:0] read_data;
  logic [31:0] mask_word [WORDS];
  logic cmd_gated_clk;

  // CORE STATE
  bre_sync u_busy_sync (
    .clk      (pclk),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  bre_sync u_done_sync (
    .clk      (pclk),
    .async_in (core_done),
    .sync_out (done_sync)
  );

  bre_sync u_result_sync (
    .clk      (pclk),
    .async_in (core_result),
    .sync_out (result_sync)
  );

  // The core sets its result one clk cycle before done, but the two wires
  // are not matched, so the result is taken one pclk edge after done is
  // seen. BUSY holds until done has fallen here as well, so a new command
  // never meets the old done.
  assign busy = request | busy_sync | done_sync | done_seen;

  // ADDRESS DECODE
  assign sel_mask = (paddr[11:5] == 7'd0) & (paddr[1:0] == 2'd0);
  assign sel_cmd = paddr == ADDR_CMD;
  assign sel_status = paddr == ADDR_STATUS;
  assign sel_config = paddr == ADDR_CONFIG;

  assign error = ~(sel_mask | sel_cmd | sel_status | sel_config)
               | (pwrite & (sel_status | sel_config))
               | (pwrite & busy & (sel_mask | sel_cmd));

  // READ DATA
  assign cmd_read = {7'd0, cmd_op, 6'd0, cmd_port, 1'b0, cmd_target, 2'd0, cmd_slice, 1'b0, cmd_set};
  // The answer is latched when the core gives it, but shows only once the
  // handshake has closed, so BUSY is never read together with DONE or DROPPED.
  assign status_read = {29'd0, status_dropped & ~busy, status_done & ~busy, busy};
  assign config_read = {20'd0, 4'(PORTS), 4'(SLICES), 4'(N)};

  always_comb begin
    if (sel_mask) begin
      read_data = mask_word[paddr[4:2]];
    end else if (sel_cmd) begin
      read_data = cmd_read;
    end else if (sel_status) begin
      read_data = status_read;
    end else if (sel_config) begin
      read_data = config_read;
    end else begin
      read_data = 32'd0;
    end
  end

  // RESPONSE
  // An access completes in its first access cycle, but one whose setup
  // cycle meets the last edge of the synchronized reset takes a wait state.
  // Error and read data are decided in the setup cycle, and a write takes
  // effect as it completes unless it was refused then.
  assign setup = psel & ~(penable & pready);
  assign complete = psel & penable & pready;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= setup;
      pslverr <= setup & error;
      prdata <= (setup & ~pwrite) ? read_data : 32'd0;
    end
  end

  assign write_ok = complete & pwrite & ~pslverr;
  assign cmd_write = write_ok & sel_cmd;

  // MASK WORDS
  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic gated_clk;
    logic [31:0] word;

    bre_clock_gate u_gate (
      .clk       (pclk),
      .enable    (write_ok & sel_mask & (paddr[4:2] == 3'(k))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= pwdata;
    end

    assign mask_word[k] = word;
    assign cmd_mask[32*k +: 32] = word;
  end

  // COMMAND REGISTER
  bre_clock_gate u_cmd_gate (
    .clk       (pclk),
    .enable    (cmd_write),
    .scan_en   (scan_en),
    .gated_clk (cmd_gated_clk)
  );

  always_ff @(posedge cmd_gated_clk) begin
    cmd_set <= pwdata[6:0];
    cmd_slice <= pwdata[9:8];
    cmd_target <= pwdata[14:12];
    cmd_port <= pwdata[17:16];
    cmd_op <= pwdata[24];
  end

  // REQUEST AND STATUS
  // The request is raised by a command write and held until the core
  // answers. The answer is taken only while the request is high.
  assign answer = request & done_seen;

  always_ff @(posedge pclk) begin
    if (!logic_rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!logic_rst_n) begin
      request <= 1'b0;
      status_done <= 1'b0;
      status_dropped <= 1'b0;
    end else if (cmd_write) begin
      request <= 1'b1;
      status_done <= 1'b0;
      status_dropped <= 1'b0;
    end else if (answer) begin
      request <= 1'b0;
      status_done <= ~result_sync;
      status_dropped <= result_sync;
    end
  end

endmodule
