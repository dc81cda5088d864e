// Descriptor intake: lane registers, age-ordered parity arbitration and command insertion.
module bre_intake
  import bre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                              // engine reset, one edge longer than ready_rst_n
  input  logic ready_rst_n,                        // synchronized core reset
  input  logic scan_en,

  // DESCRIPTOR LANES
  input  logic desc0_valid,
  output logic desc0_ready,
  input  logic [DESC_W-1:0] desc0_data,
  input  logic desc1_valid,
  output logic desc1_ready,
  input  logic [DESC_W-1:0] desc1_data,

  // COMMAND
  input  logic cmd_take,
  input  logic cmd_op,
  input  logic [SET_W-1:0] cmd_set,
  input  logic [1:0] cmd_slice,
  input  logic [2:0] cmd_target,
  input  logic [1:0] cmd_port,
  input  logic [BITS-1:0] cmd_mask,
  output logic cmd_done,

  // BEAT TO THE BROADCAST REGISTERS
  output logic [1:0] beat_valid,
  output logic [1:0] beat_write,
  output logic [DESC_W-1:0] beat0_data,
  output logic [DESC_W-1:0] beat1_data,
  output logic beat_older,

  // SLICE CREDITS AND ENGINE STATE
  input  logic [SLICES-1:0] bc_credit,
  input  logic [SLICES*N*COUNT_W-1:0] req_count,
  input  logic xbar_idle,

  // MAP WRITE
  output logic map_write,
  output logic [W-1:0] map_neighbor,
  output logic [1:0] map_port
);

  localparam int CREDIT_W = $clog2(RX_DEPTH + 1);
  localparam int TAGS = 5;
  localparam int PARITY = BITS;                    // set[0] within a descriptor

  // Tags are one-hot: bit 0 lane 0, bit 1 lane 1, bit 2 command.
  localparam logic [2:0] TAG_LANE0 = 3'b001;
  localparam logic [2:0] TAG_LANE1 = 3'b010;
  localparam logic [2:0] TAG_CMD = 3'b100;

  logic [1:0] lane_valid;
  logic [DESC_W-1:0] lane_data [2];
  logic [1:0] lane_ready;
  logic [1:0] lane_push;
  logic [1:0] lane_pop_one;
  logic [1:0] lane_pop_two;
  logic [1:0] held0;
  logic [1:0] held1;
  logic [DESC_W-1:0] entry0 [2];
  logic [DESC_W-1:0] entry1 [2];
  logic [1:0] parity0;                             // set[0] of each entry, beside the data banks
  logic [1:0] parity1;

  logic [2:0] tag [TAGS];
  logic [2:0] shifted [TAGS];
  logic [TAGS-1:0] shifted_held;
  logic [2:0] fresh [3];
  logic [2:0] tag_next [TAGS];
  logic lane1_first;

  logic [2:0] head;
  logic [2:0] data_head;                           // copies of tag[0] and tag[1] that drive the data selects
  logic [1:0] data_second;
  logic data_first_odd;
  logic [1:0] second;
  logic head_desc;
  logic second_desc;
  logic first_odd;
  logic second_odd;
  logic pair;
  logic issue;
  logic map_go;
  logic pop_first;
  logic pop_second;
  logic [DESC_W-1:0] cmd_word;
  logic [DESC_W-1:0] first_data;
  logic [DESC_W-1:0] second_data;

  logic [CREDIT_W-1:0] credit [SLICES];
  logic [CREDIT_W-1:0] credit_next [SLICES];
  logic credit_ok;
  logic [SLICES-1:0] credit_ok_next;
  logic [SLICES-1:0] credit_home;

  logic requests_clear;
  logic queues_full;
  logic queues_full_q;
  logic xbar_idle_q;
  logic engine_empty;
  logic engine_empty_q;
  logic engine_empty_qq;

  logic write_issue;
  logic write_wait;
  logic [CREDIT_W-1:0] write_outstanding;
  logic target_credit;
  logic write_finish;

  // LANE FIFOS
  assign lane_valid = {desc1_valid, desc0_valid};
  assign lane_data[0] = desc0_data;
  assign lane_data[1] = desc1_data;
  assign desc0_ready = lane_ready[0];
  assign desc1_ready = lane_ready[1];
  assign lane_push = lane_valid & lane_ready;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic left0;                                   // entry 0 still held after the pops
    logic left1;
    logic shift;
    logic load0;
    logic load1;
    logic held0_next;
    logic held1_next;
    logic gated_clk0;
    logic gated_clk1;
    logic [DESC_W-1:0] entry0_in;
    logic [DESC_W-1:0] entry0_q;
    logic [DESC_W-1:0] entry1_q;

    assign left0 = lane_pop_two[l] ? 1'b0 : (lane_pop_one[l] ? held1[l] : held0[l]);
    assign left1 = held1[l] & ~lane_pop_one[l] & ~lane_pop_two[l];
    assign shift = lane_pop_one[l] & held1[l];
    assign load0 = shift | (lane_push[l] & ~left0);
    assign load1 = lane_push[l] & left0;
    assign held0_next = left0 | lane_push[l];
    assign held1_next = left1 | (lane_push[l] & left0);
    assign entry0_in = shift ? entry1[l] : lane_data[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held0[l] <= 1'b0;
        held1[l] <= 1'b0;
      end else begin
        held0[l] <= held0_next;
        held1[l] <= held1_next;
      end
    end

    // Ready leaves reset one edge before the engine, so the first transfer
    // lands on an edge at which the lane registers run again.
    always_ff @(posedge clk) begin
      if (!ready_rst_n) begin
        lane_ready[l] <= 1'b0;
      end else begin
        lane_ready[l] <= ~held1_next;
      end
    end

    bre_clock_gate u_gate0 (
      .clk       (clk),
      .enable    (load0),
      .scan_en   (scan_en),
      .gated_clk (gated_clk0)
    );

    bre_clock_gate u_gate1 (
      .clk       (clk),
      .enable    (load1),
      .scan_en   (scan_en),
      .gated_clk (gated_clk1)
    );

    always_ff @(posedge gated_clk0) begin
      entry0_q <= entry0_in;
    end

    always_ff @(posedge gated_clk1) begin
      entry1_q <= lane_data[l];
    end

    assign entry0[l] = entry0_q;
    assign entry1[l] = entry1_q;

    // The arbitration reads these copies, so it does not wait for the wide
    // fan-out of the data bank outputs.
    always_ff @(posedge clk) begin
      if (load0) begin
        parity0[l] <= entry0_in[PARITY];
      end
      if (load1) begin
        parity1[l] <= lane_data[l][PARITY];
      end
    end
  end

  // HEAD DECODE
  assign head = tag[0];
  assign second = tag[1][1:0];
  assign head_desc = head[0] | head[1];
  assign second_desc = second[0] | second[1];

  assign first_odd = (head[0] & parity0[0])
                   | (head[1] & parity0[1])
                   | (head[2] & cmd_set[0]);
  assign second_odd = (head[0] & second[0] & parity1[0])
                    | (head[0] & second[1] & parity0[1])
                    | (head[1] & second[1] & parity1[1])
                    | (head[1] & second[0] & parity0[0]);

  // While a neighbor queue held four copies or more at the last edge, each beat carries one
  // lookup. The slices charge every lookup ahead to every queue, so single lookups let the
  // queues run fuller before a receive FIFO stops, and the ports then set the rate.
  assign pair = head_desc & second_desc & (first_odd ^ second_odd) & ~queues_full_q;

  // ISSUE
  // A map write issues no beat. It waits at the head until the engine has
  // been empty for two cycles in a row.
  assign issue = credit_ok & (head_desc | (head[2] & ~cmd_op));
  assign map_go = head[2] & cmd_op & engine_empty_q & engine_empty_qq;
  assign pop_first = issue | map_go;
  assign pop_second = issue & pair;

  assign lane_pop_two[0] = pop_second & head[0] & second[0];
  assign lane_pop_two[1] = pop_second & head[1] & second[1];
  assign lane_pop_one[0] = issue & ((head[0] & ~(pair & second[0])) | (~head[0] & pair & second[0]));
  assign lane_pop_one[1] = issue & ((head[1] & ~(pair & second[1])) | (~head[1] & pair & second[1]));

  // BEAT
  assign cmd_word = {{(DESC_W - BITS - SET_W - 5){1'b0}}, cmd_target, cmd_slice, cmd_set, cmd_mask};

  // The data selects have their own tag copies, so the wide fan-out stays
  // off the issue and queue logic.
  assign data_first_odd = (data_head[0] & entry0[0][PARITY])
                        | (data_head[1] & entry0[1][PARITY])
                        | (data_head[2] & cmd_set[0]);

  assign first_data = ({DESC_W{data_head[0]}} & entry0[0])
                    | ({DESC_W{data_head[1]}} & entry0[1])
                    | ({DESC_W{data_head[2]}} & cmd_word);
  assign second_data = ({DESC_W{data_head[0] & data_second[0]}} & entry1[0])
                     | ({DESC_W{data_head[0] & data_second[1]}} & entry0[1])
                     | ({DESC_W{data_head[1] & data_second[1]}} & entry1[1])
                     | ({DESC_W{data_head[1] & data_second[0]}} & entry0[0]);

  assign beat0_data = data_first_odd ? second_data : first_data;
  assign beat1_data = data_first_odd ? first_data : second_data;
  assign beat_valid[0] = issue & (~first_odd | pair);
  assign beat_valid[1] = issue & (first_odd | pair);
  assign beat_write[0] = issue & head[2] & ~first_odd;
  assign beat_write[1] = issue & head[2] & first_odd;
  assign beat_older = first_odd;

  // ORDER QUEUE
  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      if (pop_second) begin
        shifted[i] = (i + 2 < TAGS) ? tag[(i + 2) % TAGS] : 3'b000;
      end else if (pop_first) begin
        shifted[i] = (i + 1 < TAGS) ? tag[(i + 1) % TAGS] : 3'b000;
      end else begin
        shifted[i] = tag[i];
      end
      shifted_held[i] = |shifted[i];
    end
  end

  // Same-edge arrivals: the lane named by the toggle first, the command last.
  always_comb begin
    logic [2:0] first_tag;
    logic [2:0] other_tag;
    logic first_push;
    logic other_push;

    first_tag = lane1_first ? TAG_LANE1 : TAG_LANE0;
    other_tag = lane1_first ? TAG_LANE0 : TAG_LANE1;
    first_push = lane1_first ? lane_push[1] : lane_push[0];
    other_push = lane1_first ? lane_push[0] : lane_push[1];

    if (first_push) begin
      fresh[0] = first_tag;
    end else if (other_push) begin
      fresh[0] = other_tag;
    end else if (cmd_take) begin
      fresh[0] = TAG_CMD;
    end else begin
      fresh[0] = 3'b000;
    end

    if (first_push && other_push) begin
      fresh[1] = other_tag;
    end else if ((first_push || other_push) && cmd_take) begin
      fresh[1] = TAG_CMD;
    end else begin
      fresh[1] = 3'b000;
    end

    fresh[2] = (first_push && other_push && cmd_take) ? TAG_CMD : 3'b000;
  end

  // New tags fill the places behind the last held one.
  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      if (shifted_held[i]) begin
        tag_next[i] = shifted[i];
      end else if (i == 0) begin
        tag_next[i] = fresh[0];
      end else if (shifted_held[(i + TAGS - 1) % TAGS]) begin
        tag_next[i] = fresh[0];
      end else if (i == 1) begin
        tag_next[i] = fresh[1];
      end else if (shifted_held[(i + TAGS - 2) % TAGS]) begin
        tag_next[i] = fresh[1];
      end else if (i == 2) begin
        tag_next[i] = fresh[2];
      end else if (shifted_held[(i + TAGS - 3) % TAGS]) begin
        tag_next[i] = fresh[2];
      end else begin
        tag_next[i] = 3'b000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TAGS; i++) begin
        tag[i] <= 3'b000;
      end
      data_head <= 3'b000;
      data_second <= 2'b00;
      lane1_first <= 1'b0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        tag[i] <= tag_next[i];
      end
      data_head <= tag_next[0];
      data_second <= tag_next[1][1:0];
      lane1_first <= lane1_first ^ (lane_push[0] & lane_push[1]);
    end
  end

  // SLICE CREDITS
  // The issue flag is registered from the next counts, so the issue
  // decision starts from flops.
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign credit_next[s] = credit[s] + CREDIT_W'(bc_credit[s]) - CREDIT_W'(issue);
    assign credit_ok_next[s] = credit_next[s] != '0;
    assign credit_home[s] = credit[s] == CREDIT_W'(RX_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= '0;
      end else begin
        credit[s] <= credit_next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= &credit_ok_next;
    end
  end

  // ENGINE EMPTY
  // The slice counts and the crossbar state are registered here first, so
  // they are a cycle older than the credits. Two empty cycles in a row then
  // cover one consistent cycle: a beat that lands in a neighbor queue has
  // not returned its credit one cycle earlier. A beat in the broadcast
  // register also holds a credit, so full credits cover that register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_clear <= 1'b0;
      xbar_idle_q <= 1'b0;
      engine_empty_q <= 1'b0;
      engine_empty_qq <= 1'b0;
    end else begin
      requests_clear <= ~|req_count;
      xbar_idle_q <= xbar_idle;
      engine_empty_q <= engine_empty;
      engine_empty_qq <= engine_empty_q;
    end
  end

  // QUEUE FILL
  always_comb begin
    queues_full = 1'b0;
    for (int i = 0; i < SLICES * N; i++) begin
      queues_full = queues_full | (req_count[i*COUNT_W +: COUNT_W] >= COUNT_W'(4));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queues_full_q <= 1'b0;
    end else begin
      queues_full_q <= queues_full;
    end
  end

  assign engine_empty = (&credit_home) & requests_clear & xbar_idle_q;

  // MASK WRITE COMPLETION
  // Count the target slice credits that are out at issue, the write's own
  // included. Credits come back in pop order behind the older beats, so the
  // RAM has been written when the count reaches zero. The credit pulse is
  // counted from a register, one cycle late, which also takes the pulse of
  // the issue edge into the count.
  assign write_issue = issue & head[2];
  assign write_finish = write_wait & target_credit & (write_outstanding == CREDIT_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_credit <= 1'b0;
    end else begin
      target_credit <= bc_credit[cmd_slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
      write_outstanding <= '0;
    end else if (write_issue) begin
      write_wait <= 1'b1;
      write_outstanding <= CREDIT_W'(RX_DEPTH + 1) - credit[cmd_slice];
    end else if (write_wait && target_credit) begin
      write_wait <= ~write_finish;
      write_outstanding <= write_outstanding - CREDIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= write_finish | map_go;
    end
  end

  // MAP WRITE
  // A reserved local target would name a neighbor of the next slice, so it
  // writes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_write <= 1'b0;
    end else begin
      map_write <= map_go & (cmd_target < 3'(N));
    end
  end

  always_ff @(posedge clk) begin
    map_neighbor <= W'(cmd_slice) * W'(N) + W'(cmd_target);
    map_port <= cmd_port;
  end

endmodule
