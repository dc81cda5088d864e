// Port allocator, neighbor-to-port map and crossbar into the copy builders.
module bre_xbar
  import bre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [SLICES*N*COUNT_W-1:0] req_count,
  output logic [SLICES*2*N-1:0]       grant,
  input  logic [SLICES*2-1:0]         ret_valid,
  input  logic [SLICES*2*COPY_W-1:0]  ret_data,
  output logic [PORTS-1:0]            load,
  output logic [PORTS*COPY_W-1:0]     load_data,
  input  logic [PORTS-1:0]            transfer,
  input  logic                        map_write,
  input  logic [W-1:0]                map_neighbor,
  input  logic [1:0]                  map_port,
  output logic                        idle
);

  localparam int LANES = SLICES * 2;
  localparam int URGENT = 3;  // one below the fill at which intake issues single lookups
  localparam int DEFER = 4;   // urgent requests that a due port may still make
  localparam int FULL = 3;    // edges in a row at which a full slice was granted two copies
  localparam int DEFER_W = $clog2(DEFER + 1);
  localparam int HISTORY = FULL - 1;

  // REGISTERS
  logic [2*NEIGHBORS-1:0]   grant_q;                   // for the pending counts, kept beside the allocator
  logic [2*NEIGHBORS-1:0]   grant_out_q;               // the same grants, placed toward the slices
  logic [1:0]               map_q [NEIGHBORS];
  logic [NEIGHBORS-1:0]     port_pointer_q [PORTS];    // thermometer, neighbors at or after the pointer
  logic [PORTS-1:0]         slice_pointer_q [SLICES];  // thermometer, ports at or after the pointer
  logic [BUILDER_DEPTH-1:0] credit_q [PORTS];          // thermometer, bit k set above k credits
  logic [PORTS-1:0]         has_credit_q;              // bit 0 of the count, for the port masks
  logic                     credit_loaded_q;
  logic [LANES-1:0]         select_q [PORTS];          // one-hot slice and lane of the grant
  logic [LANES-1:0]         select_delay_q [PORTS];    // the same, while the lane holds the copy
  logic [PORTS-1:0]         urgent_pick_q;             // the port's pick starts at a pulling neighbor
  logic [NEIGHBORS-1:0]     urgent_start_q [PORTS];    // thermometer from the port's next pulling neighbor
  logic [PORTS-1:0]         refused_q;                 // the port's last round-robin pick was refused
  logic [PORTS-1:0]         starved_q;                 // and the one before it
  logic [PORTS-1:0]         turn_q;                    // one-hot, the port whose turn it is
  logic [PORTS-1:0]         due_q;                     // its turn passed without a round-robin request
  logic [DEFER_W-1:0]       deferred_q [PORTS];        // urgent requests made while due
  logic [HISTORY-1:0]       full_q [SLICES];           // two copies granted at the edges before
  logic [NEIGHBORS-1:0]     urgent_q;                  // queue held URGENT copies or more at the last edge
  logic [NEIGHBORS-1:0]     pull_q;                    // neighbor pulled its port at the last edge

  // NEIGHBOR-TO-PORT MAP
  logic map_clk;

  bre_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int i = 0; i < NEIGHBORS; i++) begin
      if (!rst_n) begin
        map_q[i] <= 2'(i % PORTS);
      end else if (map_neighbor == W'(i)) begin
        map_q[i] <= map_port;
      end
    end
  end

  // PENDING NEIGHBORS
  // A count of one with a grant in the register is the copy that the slice pops at the next
  // edge, so that neighbor has nothing left to grant.
  logic [NEIGHBORS-1:0] count_many;  // two or more, pending whatever the grant
  logic [NEIGHBORS-1:0] count_one;
  logic [NEIGHBORS-1:0] granted;

  for (genvar i = 0; i < NEIGHBORS; i++) begin : g_pending
    logic [COUNT_W-1:0] count;

    assign count = req_count[i*COUNT_W +: COUNT_W];
    assign count_many[i] = |count[COUNT_W-1:1];
    assign count_one[i] = count[0];
    assign granted[i] = grant_q[2*i] | grant_q[2*i+1];
  end

  // PORT MASKS FROM REGISTERS
  // Each mask comes in two forms, with and without the neighbors granted at the last edge, so
  // that the late count only selects between them. The upper masks start at the port pointer,
  // or for an urgent pick at the port's pulling neighbor.
  logic [NEIGHBORS-1:0] on_port [PORTS];               // mapped to the port
  logic [NEIGHBORS-1:0] eligible [PORTS];              // mapped to the port, which has a credit
  logic [NEIGHBORS-1:0] eligible_upper [PORTS];        // and at or after the pick's start
  logic [NEIGHBORS-1:0] eligible_free [PORTS];
  logic [NEIGHBORS-1:0] eligible_upper_free [PORTS];
  logic [NEIGHBORS-1:0] pick_start [PORTS];            // thermometer, neighbors at or after the start

  for (genvar p = 0; p < PORTS; p++) begin : g_mask
    for (genvar i = 0; i < NEIGHBORS; i++) begin : g_neighbor
      assign on_port[p][i] = map_q[i] == 2'(p);
      assign eligible[p][i] = has_credit_q[p] & on_port[p][i];
      assign pick_start[p][i] = urgent_pick_q[p] ? urgent_start_q[p][i] : port_pointer_q[p][i];
      assign eligible_upper[p][i] = eligible[p][i] & pick_start[p][i];
      assign eligible_free[p][i] = eligible[p][i] & ~granted[i];
      assign eligible_upper_free[p][i] = eligible_upper[p][i] & ~granted[i];
    end
  end

  // URGENT PICKS
  // A queue is urgent when it holds URGENT copies or more. A slice with an urgent queue has no
  // lane to spare when the traffic asks it for two copies a lookup, so every neighbor there
  // with a copy pulls its port. A port with a pulling neighbor makes an urgent pick unless its
  // round-robin pick is due (TURNS) or its last round-robin pick was refused.
  //
  // An urgent pick starts at one of the port's pulling neighbors, the first at or after the
  // pointer, else the first, and leaves the pointer where it is. Neighbors in a slice that a
  // pulled port leaves in the next cycle come first, so that another port takes the lane that
  // the leaving port gives up, and among those the urgent queues. Should the starting copy
  // have been granted meanwhile, the pick takes the next candidate in neighbor order, in any
  // slice.
  logic [NEIGHBORS-1:0] urgent_next;
  logic [NEIGHBORS-1:0] pull_next;    // a copy in a slice with an urgent queue
  logic [NEIGHBORS-1:0] urgent_start_next [PORTS];
  logic [PORTS-1:0]     turn_next;
  logic [PORTS-1:0]     leaves_next;  // the port makes a round-robin pick in the next cycle
  logic [SLICES-1:0]    left_next;    // a pulled port leaves the slice in the next cycle

  for (genvar i = 0; i < NEIGHBORS; i++) begin : g_urgent
    assign urgent_next[i] = req_count[i*COUNT_W +: COUNT_W] >= COUNT_W'(URGENT);
  end

  for (genvar i = 0; i < NEIGHBORS; i++) begin : g_pull
    assign pull_next[i] = (count_many[i] | count_one[i]) & |urgent_next[(i/N)*N +: N];
  end

  // TURNS
  // The ports take turns, one a cycle, and a turn stays due until the port makes a round-robin
  // request. A slice is full when it was granted two copies at each of the last FULL edges. A
  // due port still makes an urgent request while a full slice pulls it and another port,
  // since leaving would cost that slice a lane for good, but only DEFER times in a row. So no
  // port makes more than DEFER + 3 urgent requests in a row.
  logic [SLICES-1:0] full;
  logic [PORTS-1:0]  defers;  // a due port that stays

  assign turn_next = {turn_q[PORTS-2:0], turn_q[PORTS-1]};

  for (genvar s = 0; s < SLICES; s++) begin : g_full
    logic [N-1:0] second;

    for (genvar n = 0; n < N; n++) begin : g_neighbor
      assign second[n] = grant_q[2*(s*N+n)+1];
    end

    assign full[s] = |second & &full_q[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full_q[s] <= '0;
      end else begin
        full_q[s] <= HISTORY'({full_q[s], |second});
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_defers
    logic [SLICES-1:0] pulled;
    logic [SLICES-1:0] shared;  // full slices that pull another port too

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic [PORTS-1:0] other;

      for (genvar q = 0; q < PORTS; q++) begin : g_other
        assign other[q] = q != p && |(on_port[q][s*N +: N] & pull_q[s*N +: N]);
      end

      assign pulled[s] = |(on_port[p][s*N +: N] & pull_q[s*N +: N]);
      assign shared[s] = pulled[s] & full[s] & |other;
    end

    assign defers[p] = |shared & (deferred_q[p] != DEFER_W'(DEFER));
  end

  // The leaving ports and the slices they leave come from registers, the pulls of the last
  // edge included, to keep the late counts off the start's path.
  for (genvar p = 0; p < PORTS; p++) begin : g_leaves
    assign leaves_next[p] = (turn_next[p] | refused_q[p]) & ~defers[p];
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_left
    logic [PORTS-1:0] pulled_out;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign pulled_out[p] = leaves_next[p] & |(on_port[p][s*N +: N] & pull_q[s*N +: N]);
    end

    assign left_next[s] = |pulled_out;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_urgent_start
    logic [NEIGHBORS-1:0] on_port_pull;
    logic [NEIGHBORS-1:0] fill_pull;     // pulling neighbors in slices that a port leaves
    logic [NEIGHBORS-1:0] among;
    logic [NEIGHBORS-1:0] longest;       // and urgent, where any is
    logic [NEIGHBORS-1:0] upper_pull;
    logic [NEIGHBORS-1:0] first_from;

    assign on_port_pull = on_port[p] & pull_next;

    for (genvar i = 0; i < NEIGHBORS; i++) begin : g_fill
      assign fill_pull[i] = on_port_pull[i] & left_next[i/N];
    end

    assign among = |fill_pull ? fill_pull : on_port_pull;

    assign longest = |(among & urgent_q) ? among & urgent_q : among;

    assign upper_pull = longest & port_pointer_q[p];
    assign first_from = |upper_pull ? upper_pull : longest;

    for (genvar i = 0; i < NEIGHBORS; i++) begin : g_neighbor
      assign urgent_start_next[p][i] = |(first_from & NEIGHBORS'((2 << i) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_q <= '0;
      pull_q <= '0;
      for (int p = 0; p < PORTS; p++) begin
        urgent_start_q[p] <= '0;
      end
    end else begin
      urgent_q <= urgent_next;
      pull_q <= pull_next;
      for (int p = 0; p < PORTS; p++) begin
        urgent_start_q[p] <= urgent_start_next[p];
      end
    end
  end

  // PORT STEP
  // Each port finds its round-robin choice slice by slice: the slice of the first candidate at
  // or after the pointer, else the slice of the first candidate, and within every slice the
  // first candidate of the same kind. Only the slice request feeds the slice step.
  logic [SLICES-1:0][PORTS-1:0]    request;       // port p picked a neighbor of slice s
  logic [NEIGHBORS-1:0][PORTS-1:0] choice;        // port p's pick if its slice is that of neighbor i
  logic [NEIGHBORS-1:0]            pointer_next [PORTS];
  logic [SLICES-1:0]               candidate [PORTS];  // slices with a candidate of port p

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [NEIGHBORS-1:0] upper;
    logic [NEIGHBORS-1:0] every;
    logic [NEIGHBORS-1:0] upper_below;   // an upper candidate lower in the same slice
    logic [NEIGHBORS-1:0] every_below;
    logic [SLICES-1:0]    upper_in;
    logic [SLICES-1:0]    every_in;
    logic [SLICES-1:0]    upper_before;  // an upper candidate in a lower slice
    logic [SLICES-1:0]    every_before;
    logic                 upper_found;

    assign upper = (eligible_upper[p] & count_many) | (eligible_upper_free[p] & count_one);
    assign every = (eligible[p] & count_many) | (eligible_free[p] & count_one);

    assign upper_found = |upper_in;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign upper_in[s] = |upper[s*N +: N];
      assign every_in[s] = |every[s*N +: N];
      assign candidate[p][s] = every_in[s];
      assign upper_before[s] = |(upper_in & SLICES'((1 << s) - 1));
      assign every_before[s] = |(every_in & SLICES'((1 << s) - 1));

      assign request[s][p] = ~upper_before[s] & (upper_in[s] | (~upper_found & every_in[s] & ~every_before[s]));

      for (genvar n = 0; n < N; n++) begin : g_neighbor
        localparam int I = s * N + n;

        assign upper_below[I] = |(upper[s*N +: N] & N'((1 << n) - 1));
        assign every_below[I] = |(every[s*N +: N] & N'((1 << n) - 1));

        // The slice's own upper flag selects as well as the global one, and sooner.
        assign choice[I][p] = upper_in[s] ? upper[I] & ~upper_below[I] : every[I] & ~every_below[I];
        assign pointer_next[p][I] = upper_found ? upper_before[s] | upper_below[I]
                                                : every_before[s] | every_below[I];
      end
    end
  end

  // SLICE STEP
  // A port is accepted on lane 0 when no requesting port comes before it in the slice's order
  // and on lane 1 when exactly one does. The order ranks ports by four flags, then by the
  // slice pointer:
  // - starved: its round-robin pick was refused at its last two requests, so that it gets its
  //   turn even against ports that would idle;
  // - alone: it has no candidate in another slice, because a port refused with one retries
  //   there;
  // - refused: its last round-robin pick was refused;
  // - urgent here: one of its neighbors in the slice was urgent at the last edge, so that a
  //   slice with no spare lane drains its fullest queues.
  logic [SLICES-1:0][PORTS-1:0] accept_first;
  logic [SLICES-1:0][PORTS-1:0] accept_second;
  logic [SLICES-1:0][PORTS-1:0] accept_any;
  logic [SLICES-1:0][PORTS-1:0] refuse;
  logic [SLICES-1:0]            refused;         // a port lost at the slice
  logic [PORTS-1:0]             slice_pointer_next [SLICES];
  logic [SLICES-1:0][PORTS-1:0] alone;           // port p has candidates in slice s only
  logic [1:0]                   rank [SLICES][PORTS];  // refused and urgent here

  for (genvar p = 0; p < PORTS; p++) begin : g_rank
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign alone[s][p] = ~|(candidate[p] & ~SLICES'(1 << s));
      assign rank[s][p] = {refused_q[p], |(on_port[p][s*N +: N] & urgent_q[s*N +: N])};
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_accept
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic [PORTS-1:0] pointer_order;  // ports before port p in pointer order
      logic [PORTS-1:0] flag_order;     // by the refusal and urgent flags, then the pointer
      logic [PORTS-1:0] order;          // ports served before port p
      logic [PORTS-1:0] ahead;          // requesting ports served before port p
      logic             some_ahead;
      logic             two_ahead;

      for (genvar a = 0; a < PORTS; a++) begin : g_other
        if (a < p) begin : g_lower
          assign pointer_order[a] = slice_pointer_q[s][a] | ~slice_pointer_q[s][p];
        end else if (a > p) begin : g_higher
          assign pointer_order[a] = slice_pointer_q[s][a] & ~slice_pointer_q[s][p];
        end else begin : g_self
          assign pointer_order[a] = 1'b0;
        end

        // Only the alone flags come from this cycle's counts, so they select last.
        assign flag_order[a] = rank[s][a] > rank[s][p] || (rank[s][a] == rank[s][p] && pointer_order[a]);
        assign order[a] = (starved_q[a] & ~starved_q[p])
                        | (~(starved_q[a] ^ starved_q[p])
                           & (alone[s][p] ? alone[s][a] & flag_order[a] : alone[s][a] | flag_order[a]));
      end

      assign ahead = request[s] & order;

      always_comb begin
        two_ahead = 1'b0;
        for (int a = 0; a < PORTS; a++) begin
          for (int b = a + 1; b < PORTS; b++) begin
            two_ahead = two_ahead | (ahead[a] & ahead[b]);
          end
        end
      end

      assign some_ahead = |ahead;
      assign accept_first[s][p] = request[s][p] & ~some_ahead;
      assign accept_second[s][p] = request[s][p] & some_ahead & ~two_ahead;
      assign accept_any[s][p] = request[s][p] & ~two_ahead;
      assign refuse[s][p] = request[s][p] & two_ahead;
    end

    // The pointer moves only when a port lost, and then past the port on lane 1. Moving it
    // after a slice served every request as well would hand the priority back to ports that
    // just won, and at N = 3 and 5 ports then collide at one slice in a fixed cycle.
    assign refused[s] = |refuse[s];

    for (genvar p = 0; p < PORTS; p++) begin : g_pointer
      assign slice_pointer_next[s][p] = |(accept_second[s] & PORTS'((1 << p) - 1));
    end
  end

  // SECOND CHANCE
  // A port refused at its slice asks the next slice in which it has a candidate, in the same
  // cycle. A refusal means that three or four ports picked one slice, so every other slice has
  // at most one request, on lane 0, and lane 1 free. Where a slice has no request, both refused
  // ports of a slice that all four picked can land there, the lower port on lane 0.
  logic [SLICES-1:0][PORTS-1:0] retry_target;  // port p's next slice with a candidate after its pick
  logic [PORTS-1:0]             refused_port;
  logic [SLICES-1:0][PORTS-1:0] retry;
  logic [SLICES-1:0][PORTS-1:0] retry_first;
  logic [SLICES-1:0][PORTS-1:0] retry_second;

  for (genvar p = 0; p < PORTS; p++) begin : g_retry
    for (genvar t = 0; t < SLICES; t++) begin : g_target
      logic [SLICES-1:1] picked_before;  // picked d slices before t, no candidate in between

      for (genvar d = 1; d < SLICES; d++) begin : g_distance
        localparam int PICKED = (t + SLICES - d) % SLICES;
        logic [SLICES-1:0] between;

        for (genvar k = 0; k < SLICES; k++) begin : g_between
          localparam int STEP = (k + SLICES - PICKED) % SLICES;

          assign between[k] = (STEP > 0) && (STEP < d);
        end

        assign picked_before[d] = request[PICKED][p] & ~|(candidate[p] & between);
      end

      assign retry_target[t][p] = candidate[p][t] & |picked_before;
    end

    always_comb begin
      refused_port[p] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        refused_port[p] = refused_port[p] | refuse[s][p];
      end
    end
  end

  for (genvar t = 0; t < SLICES; t++) begin : g_retry_lane
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign retry[t][p] = refused_port[p] & retry_target[t][p];
      assign retry_first[t][p] = retry[t][p] & ~|request[t] & ~|(retry[t] & PORTS'((1 << p) - 1));
      assign retry_second[t][p] = retry[t][p] & ~retry_first[t][p];
    end
  end

  // GRANTS
  logic [2*NEIGHBORS-1:0] grant_next;
  logic [PORTS-1:0]       pick_accepted;  // moves the port pointer unless the pick was urgent
  logic [PORTS-1:0]       asked;
  logic [PORTS-1:0]       due_next;
  logic [PORTS-1:0]       refused_next;
  logic [PORTS-1:0]       starved_next;
  logic [PORTS-1:0]       urgent_pick_next;
  logic [PORTS-1:0]       due_any;        // due in the next cycle
  logic [PORTS-1:0]       accepted;       // takes a builder credit
  logic [LANES-1:0]       select_next [PORTS];

  for (genvar i = 0; i < NEIGHBORS; i++) begin : g_grant
    assign grant_next[2*i] = |(choice[i] & (accept_first[i/N] | retry_first[i/N]));
    assign grant_next[2*i+1] = |(choice[i] & (accept_second[i/N] | retry_second[i/N]));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_turn
    assign due_next[p] = (turn_q[p] | due_q[p]) & ~(asked[p] & ~urgent_pick_q[p]);
    assign due_any[p] = turn_next[p] | due_next[p];
    assign urgent_pick_next[p] = ~refused_next[p] & |(on_port[p] & pull_next) & (~due_any[p] | defers[p]);
    assign refused_next[p] = asked[p] ? refused_port[p] & ~urgent_pick_q[p] : refused_q[p];
    assign starved_next[p] = asked[p] ? refused_port[p] & ~urgent_pick_q[p] & refused_q[p] : starved_q[p];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_select
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign select_next[p][2*s] = accept_first[s][p] | retry_first[s][p];
      assign select_next[p][2*s+1] = accept_second[s][p] | retry_second[s][p];
    end

    // A port requests at most one slice and retries at most one other. A retry leaves the
    // port pointer on the refused pick, so the port asks for it again at once, with its
    // refusal flag set.
    always_comb begin
      pick_accepted[p] = 1'b0;
      asked[p] = 1'b0;
      accepted[p] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        pick_accepted[p] = pick_accepted[p] | accept_any[s][p];
        asked[p] = asked[p] | request[s][p];
        accepted[p] = accepted[p] | accept_any[s][p] | retry[s][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      grant_out_q <= '0;
      turn_q <= PORTS'(1);
      due_q <= '0;
      for (int p = 0; p < PORTS; p++) begin
        port_pointer_q[p] <= '1;
        urgent_pick_q[p] <= 1'b0;
        deferred_q[p] <= '0;
        select_q[p] <= '0;
        select_delay_q[p] <= '0;
        refused_q[p] <= 1'b0;
        starved_q[p] <= 1'b0;
      end
      for (int s = 0; s < SLICES; s++) begin
        slice_pointer_q[s] <= '1;
      end
    end else begin
      grant_q <= grant_next;
      grant_out_q <= grant_next;
      turn_q <= turn_next;
      due_q <= due_next;
      for (int p = 0; p < PORTS; p++) begin
        if (pick_accepted[p] && !urgent_pick_q[p]) begin
          port_pointer_q[p] <= pointer_next[p];
        end
        refused_q[p] <= refused_next[p];
        starved_q[p] <= starved_next[p];
        urgent_pick_q[p] <= urgent_pick_next[p];
        if (!due_any[p]) begin
          deferred_q[p] <= '0;
        end else if (urgent_pick_next[p]) begin
          deferred_q[p] <= deferred_q[p] + DEFER_W'(1);
        end
        select_q[p] <= select_next[p];
        select_delay_q[p] <= select_q[p];
      end
      for (int s = 0; s < SLICES; s++) begin
        if (refused[s]) begin
          slice_pointer_q[s] <= slice_pointer_next[s];
        end
      end
    end
  end

  assign grant = grant_out_q;

  // BUILDER CREDITS
  // The counters reset to zero and take the builder depth in the first cycle after reset. Both
  // next counts are formed ahead of the late accept, which only selects one of them.
  logic [BUILDER_DEPTH-1:0] credit_kept [PORTS];   // next count without a grant
  logic [BUILDER_DEPTH-1:0] credit_taken [PORTS];  // next count with a grant

  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    assign credit_kept[p] = transfer[p] ? {credit_q[p][BUILDER_DEPTH-2:0], 1'b1} : credit_q[p];
    assign credit_taken[p] = transfer[p] ? credit_q[p] : {1'b0, credit_q[p][BUILDER_DEPTH-1:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_loaded_q <= 1'b0;
      has_credit_q <= '0;
      for (int p = 0; p < PORTS; p++) begin
        credit_q[p] <= '0;
      end
    end else if (!credit_loaded_q) begin
      credit_loaded_q <= 1'b1;
      has_credit_q <= '1;
      for (int p = 0; p < PORTS; p++) begin
        credit_q[p] <= '1;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        credit_q[p] <= accepted[p] ? credit_taken[p] : credit_kept[p];
        has_credit_q[p] <= accepted[p] ? credit_taken[p][0] : credit_kept[p][0];
      end
    end
  end

  // A credit is taken at the grant edge and comes back only after the transfer, so full credits
  // also mean that the grant and select registers are empty.
  always_comb begin
    idle = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      idle = idle & credit_q[p][BUILDER_DEPTH-1];
    end
  end

  // CROSSBAR
  // The select comes from registers, so only the return data is late.
  for (genvar p = 0; p < PORTS; p++) begin : g_crossbar
    assign load[p] = |(select_delay_q[p] & ret_valid);

    always_comb begin
      load_data[p*COPY_W +: COPY_W] = '0;
      for (int k = 0; k < LANES; k++) begin
        load_data[p*COPY_W +: COPY_W] = load_data[p*COPY_W +: COPY_W]
                                      | ({COPY_W{select_delay_q[p][k]}} & ret_data[k*COPY_W +: COPY_W]);
      end
    end
  end

endmodule
