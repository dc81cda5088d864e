// ASAP7 clock gate cell: the enable is latched while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// CROSSBAR AGAINST ITS MUTANT
// bre_xbar_mutant is the crossbar with '~granted[i]' taken out of
// eligible_upper_free. Both run on the same inputs, and every register of the
// two must agree from the first reset on. The counts come from a model of the
// neighbor queues, which a grant pops at the next edge, and the map is written
// only while every count is zero. The copy data is left out of the comparison,
// since both crossbar muxes select it by select_delay_q alone.
module bre_granted_term
  import bre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [2*NEIGHBORS-1:0]     hits,
  input  logic [SLICES*2-1:0]        ret_valid,
  input  logic [SLICES*2*COPY_W-1:0] ret_data,
  input  logic [PORTS-1:0]           transfer,
  input  logic                       map_write,
  input  logic [W-1:0]               map_neighbor,
  input  logic [1:0]                 map_port
);

  logic [SLICES*N*COUNT_W-1:0] req_count;
  logic [SLICES*2*N-1:0]       grant [2];
  logic [PORTS-1:0]            load [2];
  logic [PORTS*COPY_W-1:0]     load_data [2];
  logic                        idle [2];

  bre_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req_count    (req_count),
    .grant        (grant[0]),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .load         (load[0]),
    .load_data    (load_data[0]),
    .transfer     (transfer),
    .map_write    (map_write),
    .map_neighbor (map_neighbor),
    .map_port     (map_port),
    .idle         (idle[0])
  );

  bre_xbar_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req_count    (req_count),
    .grant        (grant[1]),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .load         (load[1]),
    .load_data    (load_data[1]),
    .transfer     (transfer),
    .map_write    (map_write),
    .map_neighbor (map_neighbor),
    .map_port     (map_port),
    .idle         (idle[1])
  );

  // NEIGHBOR QUEUE COUNTS
  for (genvar i = 0; i < NEIGHBORS; i++) begin : g_queue
    logic [COUNT_W-1:0] count;
    logic               pop;

    assign req_count[i*COUNT_W +: COUNT_W] = count;
    assign pop = grant[0][2*i] | grant[0][2*i+1];

    always @(posedge clk)
      if (!rst_n)
        count <= '0;
      else
        count <= count + COUNT_W'(hits[2*i]) + COUNT_W'(hits[2*i+1]) - COUNT_W'(pop);

    always_comb
      assume (int'(count) + int'(hits[2*i]) + int'(hits[2*i+1]) <= QUEUE_DEPTH + int'(pop));
  end

  // ENVIRONMENT
  always_comb begin
    assume (!scan_en);
    if (map_write)
      assume (req_count == '0);
  end

  // SAME REGISTERS
  always_comb begin
    if (u_xbar.u_granted_term.armed) begin
      assert (grant[1] == grant[0]);
      assert (load[1] == load[0]);
      assert (idle[1] == idle[0]);
      assert (u_mutant.grant_q == u_xbar.grant_q);
      assert (u_mutant.map_q == u_xbar.map_q);
      assert (u_mutant.port_pointer_q == u_xbar.port_pointer_q);
      assert (u_mutant.slice_pointer_q == u_xbar.slice_pointer_q);
      assert (u_mutant.credit_q == u_xbar.credit_q);
      assert (u_mutant.has_credit_q == u_xbar.has_credit_q);
      assert (u_mutant.credit_loaded_q == u_xbar.credit_loaded_q);
      assert (u_mutant.select_q == u_xbar.select_q);
      assert (u_mutant.select_delay_q == u_xbar.select_delay_q);
    end
  end

endmodule

// GRANTED TERM
// The term drops a neighbor in the grant register from a port's upper
// candidates. A grant on an accepted pick moves the port pointer past its
// neighbor, so only a retry leaves a granted neighbor at or after the
// pointer. The pick that was refused then stays pending, at or after the
// pointer and in a lower slice, and the slice pointer has put the port first
// or second at that slice. The port is therefore accepted there if it asks
// again, it never retries at the granted neighbor's slice, and the masked
// candidate can change no pick, grant or pointer. The assertions below
// state these steps one by one, so that each is inductive.
module bre_xbar_granted_term
  import bre_pkg::*;
(
  input logic                            clk,
  input logic                            rst_n,
  input logic [SLICES*N*COUNT_W-1:0]     req_count,
  input logic [2*NEIGHBORS-1:0]          grant_q,
  input logic [2*NEIGHBORS-1:0]          grant_out_q,
  input logic [NEIGHBORS-1:0]            granted,
  input logic [NEIGHBORS-1:0]            count_many,
  input logic [NEIGHBORS-1:0]            count_one,
  input logic [1:0]                      map_q [NEIGHBORS],
  input logic [NEIGHBORS-1:0]            port_pointer_q [PORTS],
  input logic [PORTS-1:0]                slice_pointer_q [SLICES],
  input logic [NEIGHBORS-1:0]            eligible [PORTS],
  input logic [NEIGHBORS-1:0]            eligible_upper [PORTS],
  input logic [NEIGHBORS-1:0]            eligible_upper_free [PORTS],
  input logic [SLICES-1:0][PORTS-1:0]    request,
  input logic [NEIGHBORS-1:0][PORTS-1:0] choice,
  input logic [SLICES-1:0][PORTS-1:0]    retry
);

  // Set at the first reset edge and never cleared, so that the checks depend
  // on registers alone.
  logic armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      armed <= 1'b1;

  // RETRY RECORD
  logic [PORTS-1:0] retried;
  logic [W-1:0]     retried_neighbor [PORTS];
  logic [W-1:0]     pick [PORTS];
  logic [PORTS-1:0] retried_q;                 // the port retried at the last edge
  logic [W-1:0]     retried_neighbor_q [PORTS];
  logic [W-1:0]     pick_q [PORTS];            // and was refused at this neighbor

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      retried[p] = 1'b0;
      retried_neighbor[p] = '0;
      pick[p] = '0;
      for (int i = 0; i < NEIGHBORS; i++) begin
        if (choice[i][p] && retry[i/N][p]) begin
          retried[p] = 1'b1;
          retried_neighbor[p] = retried_neighbor[p] | W'(i);
        end
        if (choice[i][p] && request[i/N][p])
          pick[p] = pick[p] | W'(i);
      end
    end
  end

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      retried_q[p] <= rst_n && retried[p];
      retried_neighbor_q[p] <= retried_neighbor[p];
      pick_q[p] <= pick[p];
    end

  // UPPER CANDIDATES
  logic [NEIGHBORS-1:0] upper [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign upper[p] = (eligible_upper[p] & count_many) | (eligible_upper_free[p] & count_one);
  end

  function automatic int count_of(int i);
    return int'(req_count[i*COUNT_W +: COUNT_W]);
  endfunction

  function automatic int ports_ahead(int s, int p);
    int total = 0;
    for (int a = 0; a < PORTS; a++)
      if (a < p && (slice_pointer_q[s][a] || !slice_pointer_q[s][p]))
        total++;
      else if (a > p && slice_pointer_q[s][a] && !slice_pointer_q[s][p])
        total++;
    return total;
  endfunction

  // STEPS
  always_comb begin
    if (armed) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < NEIGHBORS; i++)
          if (eligible_upper[p][i] && granted[i] && count_one[i])
            assert (|(upper[p] & NEIGHBORS'((1 << (i / N * N)) - 1)) && !retry[i/N][p]);

      assert (grant_out_q == grant_q);
      for (int i = 0; i < NEIGHBORS; i++)
        assert (count_of(i) >= int'(grant_q[2*i]) + int'(grant_q[2*i+1]));

      for (int p = 0; p < PORTS; p++)
        assert ((port_pointer_q[p] & (port_pointer_q[p] << 1)) == (port_pointer_q[p] << 1));
      for (int s = 0; s < SLICES; s++)
        assert ((slice_pointer_q[s] & (slice_pointer_q[s] << 1)) == (slice_pointer_q[s] << 1));

      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < NEIGHBORS; i++)
          if (granted[i] && map_q[i] == 2'(p) && port_pointer_q[p][i])
            assert (retried_q[p] && retried_neighbor_q[p] == W'(i));

      for (int p = 0; p < PORTS; p++)
        if (retried_q[p]) begin
          assert (ports_ahead(int'(pick_q[p]) / N, p) <= 1);
          if (port_pointer_q[p][retried_neighbor_q[p]])
            assert (map_q[pick_q[p]] == 2'(p) && port_pointer_q[p][pick_q[p]] && !granted[pick_q[p]]
                    && count_of(int'(pick_q[p])) >= 1 && int'(pick_q[p]) / N < int'(retried_neighbor_q[p]) / N);
        end

      // The surviving mutant's own place, neighbor 8 on port 3, and the term
      // masking it there after a retry
      cover (granted[8] && eligible[3][8]);
      cover (eligible_upper[3][8] && count_of(8) == 1 && !granted[8]);
      cover (eligible_upper[3][8] && count_of(8) == 1 && granted[8]);
    end
  end

endmodule

bind bre_xbar bre_xbar_granted_term u_granted_term (
  .clk                 (clk),
  .rst_n               (rst_n),
  .req_count           (req_count),
  .grant_q             (grant_q),
  .grant_out_q         (grant_out_q),
  .granted             (granted),
  .count_many          (count_many),
  .count_one           (count_one),
  .map_q               (map_q),
  .port_pointer_q      (port_pointer_q),
  .slice_pointer_q     (slice_pointer_q),
  .eligible            (eligible),
  .eligible_upper      (eligible_upper),
  .eligible_upper_free (eligible_upper_free),
  .request             (request),
  .choice              (choice),
  .retry               (retry)
);
