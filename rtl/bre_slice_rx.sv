// Receive FIFO of the slice, with its credit return and mask write decode.
module bre_slice_rx
  import bre_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [1:0]                      slice_id,

  input  logic                            bc0_valid,
  input  logic                            bc0_write,
  input  logic [DESC_W-1:0]               bc0_data,
  input  logic                            bc1_valid,
  input  logic                            bc1_write,
  input  logic [DESC_W-1:0]               bc1_data,
  input  logic                            bc_older,
  output logic                            bc_credit,

  input  logic [N-1:0][COUNT_W-1:0]       queue_count,
  input  logic [N-1:0]                    queue_leaving,  // granted, leaves at this edge
  input  logic [1:0]                      stage_lookup,   // lookups in the stage-3 register

  output logic                            pop,
  output logic [1:0]                      head_lookup,
  output logic [1:0][DESC_W-1:0]          head_data,
  output logic [1:0][DESC_W-1:0]          stage_data,     // the beat popped at the last edge
  output logic                            stage_older,
  output logic [1:0][N-1:0]               ram_enable,     // [parity][neighbor]
  output logic [1:0][N-1:0]               ram_write
);

  localparam int CREDIT_W = $clog2(RX_DEPTH + 1);
  localparam int SUM_W = COUNT_W + 1;
  localparam int SLICE_LSB = BITS + SET_W;       // mask write fields in the handle
  localparam int TARGET_LSB = BITS + SET_W + 2;

  // WRITE DECODE
  // A mask write is decoded to its RAM as it enters, and a local target of N
  // or above selects no RAM.
  logic                 beat_in;
  logic [1:0]           incoming_lookup;
  logic [1:0][N-1:0]    incoming_target;

  assign beat_in = bc0_valid | bc1_valid;
  assign incoming_lookup = {bc1_valid & ~bc1_write, bc0_valid & ~bc0_write};

  for (genvar n = 0; n < N; n++) begin : gen_decode
    assign incoming_target[0][n] = bc0_valid & bc0_write & (bc0_data[SLICE_LSB +: 2] == slice_id) & (bc0_data[TARGET_LSB +: 3] == 3'(n));
    assign incoming_target[1][n] = bc1_valid & bc1_write & (bc1_data[SLICE_LSB +: 2] == slice_id) & (bc1_data[TARGET_LSB +: 3] == 3'(n));
  end

  // RECEIVE ENTRIES
  logic [RX_DEPTH-1:0]                    write_pointer;
  logic [RX_DEPTH-1:0]                    read_pointer;
  logic [RX_DEPTH-1:0]                    occupied;
  logic [RX_DEPTH-1:0][1:0]               entry_lookup;
  logic [RX_DEPTH-1:0][1:0][N-1:0]        entry_target;
  logic [RX_DEPTH-1:0][1:0][DESC_W-1:0]   entry_data;
  logic [RX_DEPTH-1:0]                    entry_older;

  for (genvar k = 0; k < RX_DEPTH; k++) begin : gen_entry
    logic                   entry_clk;
    logic [1:0]             lookup_q;
    logic [1:0][N-1:0]      target_q;
    logic [1:0][DESC_W-1:0] data_q;
    logic                   older_q;

    bre_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_in & write_pointer[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lookup_q <= incoming_lookup;
      target_q <= incoming_target;
      data_q <= {bc1_data, bc0_data};
      older_q <= bc_older;
    end

    assign entry_lookup[k] = lookup_q;
    assign entry_target[k] = target_q;
    assign entry_data[k] = data_q;
    assign entry_older[k] = older_q;
  end

  // POINTERS AND OCCUPANCY
  logic [RX_DEPTH-1:0] write_entry;     // entry loaded at this edge
  logic [RX_DEPTH-1:0] read_next;
  logic [RX_DEPTH-1:0] occupied_next;

  assign write_entry = write_pointer & {RX_DEPTH{beat_in}};
  assign read_next = pop ? {read_pointer[RX_DEPTH-2:0], read_pointer[RX_DEPTH-1]} : read_pointer;
  assign occupied_next = (occupied & ~(read_pointer & {RX_DEPTH{pop}})) | write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= RX_DEPTH'(1);
      read_pointer <= RX_DEPTH'(1);
      occupied <= '0;
    end else begin
      if (beat_in) begin
        write_pointer <= {write_pointer[RX_DEPTH-2:0], write_pointer[RX_DEPTH-1]};
      end
      read_pointer <= read_next;
      occupied <= occupied_next;
    end
  end

  // HEAD CONTROL
  // The presence, lookups and write targets of the head have registers of
  // their own, loaded with the next head at every edge, so that the pop and
  // the RAM enables do not wait for the wide head select.
  logic              head_present;
  logic [1:0][N-1:0] head_target;
  logic [1:0]        head_lookup_next;
  logic [1:0][N-1:0] head_target_next;

  always_comb begin
    head_lookup_next = '0;
    head_target_next = '0;
    for (int k = 0; k < RX_DEPTH; k++) begin
      head_lookup_next |= (write_entry[k] ? incoming_lookup : entry_lookup[k]) & {2{read_next[k] & occupied_next[k]}};
      head_target_next |= (write_entry[k] ? incoming_target : entry_target[k]) & {2 * N{read_next[k] & occupied_next[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_present <= 1'b0;
      head_lookup <= '0;
      head_target <= '0;
    end else begin
      head_present <= |(occupied_next & read_next);
      head_lookup <= head_lookup_next;
      head_target <= head_target_next;
    end
  end

  // HEAD SELECT
  always_comb begin
    head_data = '0;
    for (int k = 0; k < RX_DEPTH; k++) begin
      head_data |= entry_data[k] & {2 * DESC_W{read_pointer[k]}};
    end
  end

  // STAGE-3 SELECT
  // The beat read from the RAMs at a pop stays in its entry for the next
  // cycle, where the AND reads it, so it needs no register of its own. Its
  // credit leaves at the pop, but the entry cannot be written again before
  // the credit has reached the spine, been spent on a beat and that beat has
  // crossed back, three edges later.
  //
  // The select starts the slice's longest path, through the AND and the hit
  // into the queue entries. One pointer register for all 576 bits took five
  // buffer levels to reach its loads, so each group of STAGE_GROUP_W bits has
  // a copy of its own, loaded alike; stage_pointer itself selects the first
  // group and the older flag.
  localparam int STAGE_COPIES = 6;
  localparam int STAGE_GROUP_W = 2 * DESC_W / STAGE_COPIES;

  logic [STAGE_COPIES-1:0][RX_DEPTH-1:0] stage_select;
  logic [RX_DEPTH-1:0]                   stage_pointer;
  logic [RX_DEPTH-1:0]                   stage_copy [1:STAGE_COPIES-1];
  logic [2*DESC_W-1:0]                   stage_flat;
  logic [RX_DEPTH-1:0][2*DESC_W-1:0]     entry_flat;

  assign entry_flat = entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_pointer <= '0;
      for (int c = 1; c < STAGE_COPIES; c++) begin
        stage_copy[c] <= '0;
      end
    end else begin
      stage_pointer <= read_pointer & {RX_DEPTH{pop}};
      for (int c = 1; c < STAGE_COPIES; c++) begin
        stage_copy[c] <= read_pointer & {RX_DEPTH{pop}};
      end
    end
  end

  assign stage_select[0] = stage_pointer;
  for (genvar c = 1; c < STAGE_COPIES; c++) begin : gen_stage_copy
    assign stage_select[c] = stage_copy[c];
  end

  always_comb begin
    stage_flat = '0;
    stage_older = 1'b0;
    for (int k = 0; k < RX_DEPTH; k++) begin
      for (int c = 0; c < STAGE_COPIES; c++) begin
        stage_flat[c*STAGE_GROUP_W +: STAGE_GROUP_W] |=
          entry_flat[k][c*STAGE_GROUP_W +: STAGE_GROUP_W] & {STAGE_GROUP_W{stage_select[c][k]}};
      end
      stage_older |= entry_older[k] & stage_pointer[k];
    end
  end

  assign stage_data = stage_flat;

  // QUEUE ROOM
  // Counts, stage-3 lookups and head lookups are registers, so both sums are
  // settled early. Every lookup ahead is charged to every neighbor, because
  // the hits are known only after the RAM read. A copy granted in this cycle
  // frees its entry at the same edge, and counting it keeps a neighbor that
  // every lookup hits draining a copy a cycle. The grant arrives late, so it
  // only selects between the two sums.
  logic [2:0]       lookups_ahead;
  logic [N-1:0]     room;

  assign lookups_ahead = 3'(stage_lookup[0]) + 3'(stage_lookup[1]) + 3'(head_lookup[0]) + 3'(head_lookup[1]);

  for (genvar n = 0; n < N; n++) begin : gen_room
    logic [SUM_W-1:0] needed;
    logic             room_now;
    logic             room_after_leave;

    assign needed = SUM_W'(queue_count[n]) + SUM_W'(lookups_ahead);
    assign room_now = needed <= SUM_W'(QUEUE_DEPTH);
    assign room_after_leave = needed <= SUM_W'(QUEUE_DEPTH + 1);
    assign room[n] = room_now | (room_after_leave & queue_leaving[n]);
  end

  // WRITE WAIT
  // A mask write waits one cycle at the head before it can pop, so its RAM
  // write comes two edges or more after the head select settles. The write
  // data wires to the RAM rows go round by the edge gaps and are timed over
  // two cycles (a multicycle path in the constraints, checked in the bench).
  logic       write_loaded;
  logic       head_write;

  assign head_write = |head_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_loaded <= 1'b0;
    end else begin
      write_loaded <= head_write & ~pop;
    end
  end

  assign pop = head_present & (&room) & (~head_write | write_loaded);

  // RAM ENABLES
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    assign ram_enable[s] = {N{pop}} & ({N{head_lookup[s]}} | head_target[s]);
    assign ram_write[s] = head_target[s];
  end

  // CREDIT RETURN
  // The initial credits after reset wait for any cycle without a pop, so a
  // pop never hides one of them.
  logic [CREDIT_W-1:0] initial_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= CREDIT_W'(RX_DEPTH);
      bc_credit <= 1'b0;
    end else begin
      bc_credit <= pop | (initial_credits != '0);
      if (!pop && initial_credits != '0) begin
        initial_credits <= initial_credits - 1'b1;
      end
    end
  end

endmodule
