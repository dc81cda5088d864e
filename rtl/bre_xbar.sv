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
  localparam int URGENT = 3;    // one below the fill at which intake issues single lookups
  localparam int OVERDUE = 8;   // cycles that a pending neighbor waits before its port turns to it
  localparam int WAIT_W = $clog2(OVERDUE + 1);
  localparam int WEIGHT_W = $clog2(N * QUEUE_DEPTH + 1);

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
  logic [PORTS-1:0]         load_pick_q;               // the port's pick starts at its load start
  logic [NEIGHBORS-1:0]     load_start_q [PORTS];      // thermometer from the load start
  logic [PORTS-1:0]         behind_q;                  // the port had an overdue neighbor
  logic [NEIGHBORS-1:0]     overdue_start_q [PORTS];   // thermometer from its first overdue neighbor
  logic [PORTS-1:0]         refused_q;                 // the port's last round-robin pick was refused
  logic [PORTS-1:0]         starved_q;                 // and the one before it
  logic [WAIT_W-1:0]        wait_q [NEIGHBORS];        // cycles pending without a grant, up to OVERDUE
  logic [WEIGHT_W-1:0]      weight_q [SLICES];         // copies the slice held at the last edge
  logic [NEIGHBORS-1:0]     urgent_q;                  // queue held URGENT copies or more at the last edge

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
  // at the port's first overdue neighbor, or for a load pick at its load start.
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
      assign pick_start[p][i] = load_pick_q[p]  ? load_start_q[p][i]
                              : behind_q[p]     ? overdue_start_q[p][i]
                              : port_pointer_q[p][i];
      assign eligible_upper[p][i] = eligible[p][i] & pick_start[p][i];
      assign eligible_free[p][i] = eligible[p][i] & ~granted[i];
      assign eligible_upper_free[p][i] = eligible_upper[p][i] & ~granted[i];
    end
  end

  // OVERDUE NEIGHBORS
  // A pending neighbor that has waited OVERDUE cycles without a grant is overdue. A port with an
  // overdue neighbor makes a round-robin pick that starts at the first one at or after its
  // pointer, so every wait stays bounded whatever the load picks prefer.
  logic [NEIGHBORS-1:0] queued;   // the count is at least one
  logic [NEIGHBORS-1:0] overdue;
  logic [PORTS-1:0]     behind;

  for (genvar i = 0; i < NEIGHBORS; i++) begin : g_wait
    assign queued[i] = count_many[i] | count_one[i];
    assign overdue[i] = wait_q[i] == WAIT_W'(OVERDUE);

    always_ff @(posedge clk) begin
      if (!rst_n || granted[i] || !queued[i]) begin
        wait_q[i] <= '0;
      end else if (!overdue[i]) begin
        wait_q[i] <= wait_q[i] + WAIT_W'(1);
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_overdue_start
    logic [NEIGHBORS-1:0] mine;
    logic [NEIGHBORS-1:0] upper_overdue;
    logic [NEIGHBORS-1:0] first_overdue;

    assign mine = on_port[p] & overdue;
    assign behind[p] = |mine;
    assign upper_overdue = mine & port_pointer_q[p];
    assign first_overdue = |upper_overdue ? upper_overdue : mine;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        behind_q[p] <= 1'b0;
        overdue_start_q[p] <= '0;
      end else begin
        behind_q[p] <= behind[p];
        for (int i = 0; i < NEIGHBORS; i++) begin
          overdue_start_q[p][i] <= |(first_overdue & NEIGHBORS'((2 << i) - 1));
        end
      end
    end
  end

  // LOAD PICKS
  // A port with no overdue neighbor and no refused round-robin pick makes a load pick. It
  // starts at a neighbor one copy short of a full queue, since a full queue stops its slice's
  // intake, else in the slice that held the most copies at the last edge. A slice that every
  // lookup asks for two copies gathers the most, and each cycle in which it returns one copy
  // is lost for good. Ties go to the lower slice, and within the slice the pick starts at the
  // first neighbor at or after the pointer, which it leaves where it is. Should the starting
  // copy have been granted meanwhile, the pick takes the next candidate in neighbor order, in
  // any slice.
  logic [NEIGHBORS-1:0]          urgent_next;
  logic [NEIGHBORS-1:0]          nearly_full_next;
  logic [NEIGHBORS-1:0]          load_start_next [PORTS];
  logic [SLICES-1:0][SLICES-1:0] heavier;  // slice s goes before slice t

  for (genvar i = 0; i < NEIGHBORS; i++) begin : g_levels
    assign urgent_next[i] = req_count[i*COUNT_W +: COUNT_W] >= COUNT_W'(URGENT);
    assign nearly_full_next[i] = req_count[i*COUNT_W +: COUNT_W] >= COUNT_W'(QUEUE_DEPTH - 1);
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_weight
    logic [WEIGHT_W-1:0] sum;

    always_comb begin
      sum = '0;
      for (int n = 0; n < N; n++) begin
        sum = sum + WEIGHT_W'(req_count[(s*N+n)*COUNT_W +: COUNT_W]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        weight_q[s] <= '0;
      end else begin
        weight_q[s] <= sum;
      end
    end

    for (genvar t = 0; t < SLICES; t++) begin : g_other
      assign heavier[s][t] = weight_q[s] > weight_q[t] || (weight_q[s] == weight_q[t] && s < t);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_load_start
    logic [NEIGHBORS-1:0] mine;
    logic [NEIGHBORS-1:0] nearly_full;
    logic [SLICES-1:0]    holds;
    logic [SLICES-1:0]    heaviest;
    logic [NEIGHBORS-1:0] in_heaviest;
    logic [NEIGHBORS-1:0] among;
    logic [NEIGHBORS-1:0] upper;
    logic [NEIGHBORS-1:0] first_from;

    assign mine = on_port[p] & queued;
    assign nearly_full = mine & nearly_full_next;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic [SLICES-1:0] beaten;

      for (genvar t = 0; t < SLICES; t++) begin : g_other
        assign beaten[t] = t != s && holds[t] && heavier[t][s];
      end

      assign holds[s] = |mine[s*N +: N];
      assign heaviest[s] = holds[s] & ~|beaten;
    end

    for (genvar i = 0; i < NEIGHBORS; i++) begin : g_neighbor
      assign in_heaviest[i] = heaviest[i/N];
    end

    assign among = |nearly_full ? nearly_full : mine & in_heaviest;
    assign upper = among & port_pointer_q[p];
    assign first_from = |upper ? upper : among;

    for (genvar i = 0; i < NEIGHBORS; i++) begin : g_neighbor_start
      assign load_start_next[p][i] = |(first_from & NEIGHBORS'((2 << i) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_q <= '0;
      for (int p = 0; p < PORTS; p++) begin
        load_start_q[p] <= '0;
      end
    end else begin
      urgent_q <= urgent_next;
      for (int p = 0; p < PORTS; p++) begin
        load_start_q[p] <= load_start_next[p];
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
  logic [PORTS-1:0]       pick_accepted;  // moves the port pointer unless it was a load pick
  logic [PORTS-1:0]       asked;
  logic [PORTS-1:0]       refused_next;
  logic [PORTS-1:0]       starved_next;
  logic [PORTS-1:0]       load_pick_next;
  logic [PORTS-1:0]       accepted;       // takes a builder credit
  logic [LANES-1:0]       select_next [PORTS];

  for (genvar i = 0; i < NEIGHBORS; i++) begin : g_grant
    assign grant_next[2*i] = |(choice[i] & (accept_first[i/N] | retry_first[i/N]));
    assign grant_next[2*i+1] = |(choice[i] & (accept_second[i/N] | retry_second[i/N]));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_kind
    assign load_pick_next[p] = ~refused_next[p] & ~behind[p] & |(on_port[p] & queued);
    assign refused_next[p] = asked[p] ? refused_port[p] & ~load_pick_q[p] : refused_q[p];
    assign starved_next[p] = asked[p] ? refused_port[p] & ~load_pick_q[p] & refused_q[p] : starved_q[p];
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
      for (int p = 0; p < PORTS; p++) begin
        port_pointer_q[p] <= '1;
        load_pick_q[p] <= 1'b0;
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
      for (int p = 0; p < PORTS; p++) begin
        if (pick_accepted[p] && !load_pick_q[p]) begin
          port_pointer_q[p] <= pointer_next[p];
        end
        refused_q[p] <= refused_next[p];
        starved_q[p] <= starved_next[p];
        load_pick_q[p] <= load_pick_next[p];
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
