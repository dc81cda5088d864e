// Copy queue of one neighbor, with its pending count.
module bre_neighbor_queue
  import bre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [1:0]                 lookup,     // stage-3 lookups, early in the cycle
  input  logic [1:0]                 hit,        // late, after the reduction
  input  logic                       older,
  input  logic [1:0][DESC_W-1:0]     incoming,   // [slot]
  input  logic                       pop,

  output logic [DESC_W-1:0]          head,
  output logic [COUNT_W-1:0]         count
);


  logic [QUEUE_DEPTH-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0] write_second;
  logic [QUEUE_DEPTH-1:0] read_pointer;
  logic [1:0]             pushes;
  logic                   first_from_odd;
  logic                   second_from_odd;

  assign write_second = {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
  assign pushes = 2'(hit[0]) + 2'(hit[1]);

  // The older slot with a hit goes first and the younger follows.
  assign first_from_odd = older ? hit[1] : ~hit[0];
  assign second_from_odd = ~older;

  // ENTRIES
  // An entry is clocked whenever it may receive a lookup, before the hits are
  // known, to keep the reduction off the clock gate enable. The entries at
  // the write pointer and the one after it are always free when the stage-3
  // register holds that many lookups, so a miss only overwrites a free entry.
  logic [QUEUE_DEPTH-1:0][DESC_W-1:0] entry;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_entry
    logic              entry_clk;
    logic              from_odd;
    logic [DESC_W-1:0] data_q;

    bre_clock_gate u_gate (
      .clk       (clk),
      .enable    (((|lookup) & write_pointer[k]) | ((&lookup) & write_second[k])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    assign from_odd = write_pointer[k] ? first_from_odd : second_from_odd;

    always_ff @(posedge entry_clk) begin
      data_q <= from_odd ? incoming[1] : incoming[0];
    end

    assign entry[k] = data_q;
  end

  // POINTERS AND COUNT
  // Every possible next count is formed from the register, and the late hits
  // only select one of them.
  logic [COUNT_W-1:0] count_less;
  logic [COUNT_W-1:0] count_more;
  logic [COUNT_W-1:0] count_two_more;
  logic [COUNT_W-1:0] count_next;

  assign count_less = count - 1'b1;
  assign count_more = count + 1'b1;
  assign count_two_more = count + 2'd2;

  always_comb begin
    case ({pushes, pop})
      3'b000: count_next = count;
      3'b001: count_next = count_less;
      3'b010: count_next = count_more;
      3'b011: count_next = count;
      3'b100: count_next = count_two_more;
      default: count_next = count_more;   // two in, one out
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= QUEUE_DEPTH'(1);
      read_pointer <= QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (pushes == 2'd1) begin
        write_pointer <= write_second;
      end
      if (pushes == 2'd2) begin
        write_pointer <= {write_second[QUEUE_DEPTH-2:0], write_second[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]};
      end
      count <= count_next;
    end
  end

  // HEAD SELECT
  always_comb begin
    head = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head |= entry[k] & {DESC_W{read_pointer[k]}};
    end
  end

endmodule
