// Copy FIFO in front of one copy port, with the port driven from a head register.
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

  // The head register and the queue behind it hold BUILDER_DEPTH copies between them.
  localparam int ENTRIES = BUILDER_DEPTH - 1;
  localparam int FILL_W = $clog2(ENTRIES + 1);

  // CONTROL
  logic [ENTRIES-1:0] write_slot_q;  // one-hot
  logic [ENTRIES-1:0] read_slot_q;   // one-hot
  logic [FILL_W-1:0]  fill_q;        // copies in the queue behind the head
  logic               queue_empty_q;
  logic               valid_q;       // the head holds a copy
  logic               head_free;     // the head can take a copy at this edge
  logic               bypass;        // a loaded copy goes straight to the head
  logic               queue_write;
  logic               queue_read;
  logic               head_enable;
  logic [FILL_W-1:0]  fill_next;

  assign transfer = valid_q & copy_ready;
  assign head_free = ~valid_q | copy_ready;
  assign bypass = queue_empty_q & head_free;
  assign queue_write = load & ~bypass;
  assign queue_read = transfer & ~queue_empty_q;
  assign head_enable = queue_read | (load & bypass);
  assign fill_next = fill_q + FILL_W'(queue_write) - FILL_W'(queue_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= ENTRIES'(1);
      read_slot_q <= ENTRIES'(1);
      fill_q <= '0;
      queue_empty_q <= 1'b1;
      valid_q <= 1'b0;
    end else begin
      if (queue_write) begin
        write_slot_q <= {write_slot_q[ENTRIES-2:0], write_slot_q[ENTRIES-1]};
      end
      if (queue_read) begin
        read_slot_q <= {read_slot_q[ENTRIES-2:0], read_slot_q[ENTRIES-1]};
      end
      fill_q <= fill_next;
      queue_empty_q <= fill_next == '0;
      valid_q <= load | ~queue_empty_q | (valid_q & ~copy_ready);
    end
  end

  // QUEUE ENTRIES
  // Each entry loads through its own clock gate, so the entries need no hold mux and no reset.
  logic [COPY_W-1:0] selected [ENTRIES];
  logic [COPY_W-1:0] queue_head;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [COPY_W-1:0] data_q;

    bre_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_write & write_slot_q[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= load_data;
    end

    assign selected[e] = {COPY_W{read_slot_q[e]}} & data_q;
  end

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      queue_head = queue_head | selected[e];
    end
  end

  // HEAD REGISTER
  // The port is driven from this register alone. It takes the oldest queued copy, or the loaded
  // copy when the queue is empty, so a copy loaded into an empty builder leaves at the next edge.
  logic              head_clk;
  logic [COPY_W-1:0] head_q;

  bre_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= queue_empty_q ? load_data : queue_head;
  end

  assign copy_valid = valid_q;
  assign copy_data = head_q;

endmodule
