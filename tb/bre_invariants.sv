`timescale 1ns/1ps

package bre_invariant_pkg;

  // The first broken invariant ends the run, because the units behind it no
  // longer hold what the other checkers count on.
  function automatic void failed(string name, string scope, string text);
    $display("BENCH FAIL invariant %s: %s (%s)", name, text, scope);
    $error("invariant %s: %s", name, text);
    $finish;
  endfunction

endpackage

// RESET TRACKING
// Each checker judges its unit once the unit's own reset has been low on two
// edges in a row and has risen again, and pauses while that reset is low. A
// single low edge may come from the start value of a reset register.

// NEIGHBOR QUEUE
// A copy enters on each hit and leaves on a grant. The checker keeps its own
// occupancy, which the reported count must equal.
module bre_queue_invariants
  import bre_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic [1:0]         hit,
  input logic               pop,
  input logic [COUNT_W-1:0] count
);

  string scope;
  int reset_edges = 0;
  int held = 0;

  initial scope = $sformatf("%m");

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_edges < 2)
        reset_edges++;
      held = 0;
    end else if (rst_n === 1'b1 && reset_edges == 2) begin
      if (pop && held == 0)
        bre_invariant_pkg::failed("queue_grant", scope, "grant to an empty neighbor queue");
      else if (int'(count) != held)
        bre_invariant_pkg::failed("queue_depth", scope,
                                  $sformatf("count %0d against %0d copies held", count, held));
      else if (held + int'(hit[0]) + int'(hit[1]) - int'(pop) > QUEUE_DEPTH)
        bre_invariant_pkg::failed("queue_depth", scope,
                                  $sformatf("%0d copies held and %0d more arrive in a queue of %0d",
                                            held, int'(hit[0]) + int'(hit[1]) - int'(pop), QUEUE_DEPTH));
      held = held + int'(hit[0]) + int'(hit[1]) - int'(pop);
    end else begin
      reset_edges = 0;
    end
  end

endmodule

// RECEIVE FIFO
// A popped beat stays in its entry for one more cycle while the AND reads
// it, so it still takes up room then.
module bre_receive_invariants
  import bre_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic                          beat_in,
  input logic                          pop,
  input logic [$clog2(RX_DEPTH+1)-1:0] initial_credits
);

  string scope;
  int reset_edges = 0;
  int held = 0;                    // beats in entries not yet popped
  int staged = 0;                  // the beat popped at the last edge

  initial scope = $sformatf("%m");

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_edges < 2)
        reset_edges++;
      held = 0;
      staged = 0;
    end else if (rst_n === 1'b1 && reset_edges == 2) begin
      if (int'(initial_credits) > RX_DEPTH)
        bre_invariant_pkg::failed("receive_credits", scope,
                                  $sformatf("%0d initial credits against a depth of %0d", initial_credits, RX_DEPTH));
      if (pop && held == 0)
        bre_invariant_pkg::failed("receive_depth", scope, "pop of an empty receive FIFO");
      else if (beat_in && held + staged >= RX_DEPTH)
        bre_invariant_pkg::failed("receive_depth", scope,
                                  $sformatf("a beat arrives with %0d entries in use of %0d", held + staged, RX_DEPTH));
      held = held + int'(beat_in) - int'(pop);
      staged = int'(pop);
    end else begin
      reset_edges = 0;
    end
  end

endmodule

// SLICE CREDITS
// Intake holds at most the receive depth of each slice, and every beat takes
// a credit of every slice.
module bre_intake_invariants
  import bre_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic                          issue,
  input logic [$clog2(RX_DEPTH+1)-1:0] credit [SLICES]
);

  string scope;
  int reset_edges = 0;

  initial scope = $sformatf("%m");

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_edges < 2)
        reset_edges++;
    end else if (rst_n === 1'b1 && reset_edges == 2) begin
      for (int s = 0; s < SLICES; s++) begin
        if (int'(credit[s]) > RX_DEPTH)
          bre_invariant_pkg::failed("slice_credits", scope,
                                    $sformatf("slice %0d: %0d credits against a depth of %0d", s, credit[s], RX_DEPTH));
        else if (issue && credit[s] == '0)
          bre_invariant_pkg::failed("slice_credits", scope,
                                    $sformatf("slice %0d: beat issued with no credit", s));
      end
    end else begin
      reset_edges = 0;
    end
  end

endmodule

// ALLOCATOR
// A neighbor's count does not include the grant in the grant register, which
// the slice pops at the next edge. A new grant needs a copy beyond that one,
// and no copy is granted on both return lanes. A retry lands on a slice that
// other ports may have picked, so each return lane of a slice is checked for
// a single grant, and every grant must take one builder credit. Builder
// credits are a thermometer code of 0 to BUILDER_DEPTH credits. The map is
// written only while no copy is pending or granted.
module bre_xbar_invariants
  import bre_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic [SLICES*N*COUNT_W-1:0] req_count,
  input logic [2*NEIGHBORS-1:0]      grant_q,
  input logic [2*NEIGHBORS-1:0]      grant_next,
  input logic [PORTS-1:0]            accepted,
  input logic [PORTS-1:0]            transfer,
  input logic [BUILDER_DEPTH-1:0]    credit_q [PORTS],
  input logic                        map_write
);

  string scope;
  int reset_edges = 0;

  initial scope = $sformatf("%m");

  always @(posedge clk) begin
    int count;
    int granted;
    int credits;
    int lane_grants;

    if (rst_n === 1'b0) begin
      if (reset_edges < 2)
        reset_edges++;
    end else if (rst_n === 1'b1 && reset_edges == 2) begin
      for (int i = 0; i < NEIGHBORS; i++) begin
        count = int'(req_count[i*COUNT_W +: COUNT_W]);
        granted = int'(grant_q[2*i]) + int'(grant_q[2*i+1]);
        if (grant_next[2*i] && grant_next[2*i+1])
          bre_invariant_pkg::failed("allocator_grant", scope,
                                    $sformatf("neighbor %0d granted on both return lanes", i));
        else if (count < granted)
          bre_invariant_pkg::failed("allocator_grant", scope,
                                    $sformatf("neighbor %0d: pending count below zero (count %0d, %0d granted)",
                                              i, count, granted));
        else if ((grant_next[2*i] || grant_next[2*i+1]) && count - granted < 1)
          bre_invariant_pkg::failed("allocator_grant", scope,
                                    $sformatf("neighbor %0d: copy granted twice (count %0d, %0d granted)",
                                              i, count, granted));
      end

      for (int s = 0; s < SLICES; s++)
        for (int lane = 0; lane < 2; lane++) begin
          lane_grants = 0;
          for (int n = 0; n < N; n++)
            lane_grants += int'(grant_next[2*(s*N+n)+lane]);
          if (lane_grants > 1)
            bre_invariant_pkg::failed("allocator_lane", scope,
                                      $sformatf("slice %0d: %0d grants on return lane %0d", s, lane_grants, lane));
        end

      if ($countones(grant_next) != $countones(accepted))
        bre_invariant_pkg::failed("allocator_credit", scope,
                                  $sformatf("%0d grants against %0d builder credits taken",
                                            $countones(grant_next), $countones(accepted)));

      if (map_write && (req_count != '0 || grant_q != '0))
        bre_invariant_pkg::failed("map_write", scope, "neighbor map written while copies are pending or granted");

      for (int p = 0; p < PORTS; p++) begin
        credits = $countones(credit_q[p]);
        if ((credit_q[p] & (credit_q[p] + 1'b1)) != '0)
          bre_invariant_pkg::failed("builder_credits", scope,
                                    $sformatf("port %0d: credit register %b is no count", p, credit_q[p]));
        else if (accepted[p] && credits == 0)
          bre_invariant_pkg::failed("builder_credits", scope,
                                    $sformatf("port %0d: grant with no builder credit", p));
        else if (transfer[p] && !accepted[p] && credits == BUILDER_DEPTH)
          bre_invariant_pkg::failed("builder_credits", scope,
                                    $sformatf("port %0d: credit returned beyond %0d", p, BUILDER_DEPTH));
      end
    end else begin
      reset_edges = 0;
    end
  end

endmodule

// COPY BUILDER
// Copies enter on a load and leave on a transfer at the port.
module bre_builder_invariants
  import bre_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic load,
  input logic copy_valid,
  input logic copy_ready
);

  string scope;
  int reset_edges = 0;
  int held = 0;

  initial scope = $sformatf("%m");

  always @(posedge clk) begin
    int leaving;

    if (rst_n === 1'b0) begin
      if (reset_edges < 2)
        reset_edges++;
      held = 0;
    end else if (rst_n === 1'b1 && reset_edges == 2) begin
      leaving = int'(copy_valid && copy_ready);
      if (leaving > held)
        bre_invariant_pkg::failed("builder_depth", scope, "copy leaves an empty builder");
      else if (held + int'(load) - leaving > BUILDER_DEPTH)
        bre_invariant_pkg::failed("builder_depth", scope,
                                  $sformatf("a copy is loaded into a builder holding %0d of %0d", held, BUILDER_DEPTH));
      held = held + int'(load) - leaving;
    end else begin
      reset_edges = 0;
    end
  end

endmodule

// BINDINGS
bind bre_neighbor_queue bre_queue_invariants u_invariants (
  .clk   (clk),
  .rst_n (rst_n),
  .hit   (hit),
  .pop   (pop),
  .count (count)
);

bind bre_slice_rx bre_receive_invariants u_invariants (
  .clk             (clk),
  .rst_n           (rst_n),
  .beat_in         (beat_in),
  .pop             (pop),
  .initial_credits (initial_credits)
);

bind bre_intake bre_intake_invariants u_invariants (
  .clk    (clk),
  .rst_n  (rst_n),
  .issue  (issue),
  .credit (credit)
);

bind bre_xbar bre_xbar_invariants u_invariants (
  .clk        (clk),
  .rst_n      (rst_n),
  .req_count  (req_count),
  .grant_q    (grant_q),
  .grant_next (grant_next),
  .accepted   (accepted),
  .transfer   (transfer),
  .credit_q   (credit_q),
  .map_write  (map_write)
);

bind bre_copy_builder bre_builder_invariants u_invariants (
  .clk        (clk),
  .rst_n      (rst_n),
  .load       (load),
  .copy_valid (copy_valid),
  .copy_ready (copy_ready)
);
