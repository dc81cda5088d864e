`timescale 1ns/1ps

module bre_tb;

  import bre_pkg::*;
  import bre_model_pkg::*;

  localparam int LANES = 2;
  localparam int CHUNK = BITS / (NEIGHBORS + 4);
  localparam bit [31:0] CMD_FIELDS = 32'h0103_737F;
  localparam bit [31:0] CONFIG_VALUE = 32'(N) | (32'(SLICES) << 4) | (32'(PORTS) << 8);

  // CLOCKS AND RESETS
  real period_ns;
  real drive_ns;
  real pclk_phase_ns;
  real pclk_slip_ns;               // added once to the next low phase of pclk
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // DUT PORTS
  logic desc_valid [LANES];
  wire desc_ready [LANES];
  logic [DESC_W-1:0] desc_data [LANES];
  wire copy_valid [PORTS];
  logic copy_ready [PORTS];
  wire [COPY_W-1:0] copy_data [PORTS];
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  wire [TOP_CHAINS-1:0] scan_out;

  bre_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc0_valid (desc_valid[0]),
    .desc0_ready (desc_ready[0]),
    .desc0_data  (desc_data[0]),
    .desc1_valid (desc_valid[1]),
    .desc1_ready (desc_ready[1]),
    .desc1_data  (desc_data[1]),
    .copy0_valid (copy_valid[0]),
    .copy0_ready (copy_ready[0]),
    .copy0_data  (copy_data[0]),
    .copy1_valid (copy_valid[1]),
    .copy1_ready (copy_ready[1]),
    .copy1_data  (copy_data[1]),
    .copy2_valid (copy_valid[2]),
    .copy2_ready (copy_ready[2]),
    .copy2_data  (copy_data[2]),
    .copy3_valid (copy_valid[3]),
    .copy3_ready (copy_ready[3]),
    .copy3_data  (copy_data[3]),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  bre_model model;
  string test_name;
  string run_name;                 // as the sign-off names the run
  int seed;
  bit [63:0] random_state;
  int unsigned bench_errors;
  longint cycle;
  longint watchdog_cycles;
  longint pclk_count;
  longint apb_last_count;
  realtime last_clk_edge;
  realtime last_pclk_edge;
  bit checks_on;
  bit apb_checks_on;
  int unsigned next_handle;

  // ERRORS
  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // RANDOM NUMBERS
  // A bench generator keeps every run repeatable whatever the simulator seeds.
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit [BITS-1:0] random_bits();
    bit [BITS-1:0] value;
    for (int k = 0; k < BITS / 32; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  // Density in steps: 0 none, 1 one in 64, 2 one in 16, 3 one in 4, 4 one in 2
  function automatic bit [BITS-1:0] sparse_bits(int density);
    case (density)
      0: return '0;
      1: return random_bits() & random_bits() & random_bits() & random_bits() & random_bits() & random_bits();
      2: return random_bits() & random_bits() & random_bits() & random_bits();
      3: return random_bits() & random_bits();
      default: return random_bits();
    endcase
  endfunction

  // CLOCK GENERATION
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    drive_ns = period_ns / 8.0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // The APB clock starts at an offset that is not a multiple of the core
  // clock's period, so the two clocks' edges never coincide.
  initial begin
    real slip;
    pclk = 0;
    pclk_slip_ns = 0.0;
    pclk_phase_ns = 3.1416;
    #(pclk_phase_ns);
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      slip = pclk_slip_ns;
      pclk_slip_ns = 0.0;
      pclk_phase_ns += slip;
      #(5.0 + slip);
    end
  end

  // Distance to the nearest rising edge of clk, as a fraction of the period
  function automatic real clk_phase();
    real position;
    position = ($realtime - period_ns / 2.0) / period_ns;
    return position - $floor(position);
  endfunction

  function automatic real pclk_phase();
    real position;
    position = ($realtime - pclk_phase_ns) / 10.0;
    return position - $floor(position);
  endfunction

  // SAMPLED PORTS
  // Outputs are sampled at the falling edge, half a period after they were
  // registered, so the bench never races the rising edge.
  bit s_desc_valid [LANES];
  bit s_desc_ready [LANES];
  bit [DESC_W-1:0] s_desc_data [LANES];
  bit s_copy_valid [PORTS];
  bit s_copy_ready [PORTS];
  bit [COPY_W-1:0] s_copy_data [PORTS];
  bit s_unknown;
  string s_unknown_name;

  always @(negedge clk) begin
    s_unknown = 0;
    for (int i = 0; i < LANES; i++) begin
      s_desc_valid[i] = desc_valid[i] === 1'b1;
      s_desc_ready[i] = desc_ready[i] === 1'b1;
      s_desc_data[i] = desc_data[i];
      if ($isunknown(desc_ready[i])) begin
        s_unknown = 1;
        s_unknown_name = $sformatf("desc%0d_ready", i);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      s_copy_valid[p] = copy_valid[p] === 1'b1;
      s_copy_ready[p] = copy_ready[p] === 1'b1;
      s_copy_data[p] = copy_data[p];
      if ($isunknown(copy_valid[p]) || (copy_valid[p] === 1'b1 && $isunknown(copy_data[p]))) begin
        s_unknown = 1;
        s_unknown_name = $sformatf("copy%0d_valid or data", p);
      end
    end
  end

  // COPY RATE WINDOWS
  // A measured phase samples every edge. A port is offered the edge when it
  // is ready and a neighbor mapped to it has a copy pending, and the engine
  // is offered as many copies as the slices can serve to the offered ports,
  // two a slice. A copy is pending from the first-copy latency after its
  // acceptance edge until its transfer edge, while the model expects it for
  // certain. Every window of RATE_WINDOW edges inside a phase is checked.
  localparam int RATE_WINDOW = 1000;
  localparam int RATE_PERCENT = 99;
  int rate_floor_ppm;              // share a window must reach, in parts per million
  localparam int FIRST_COPY_LATENCY = 8;
  localparam int RETURN_LANES = 2;

  typedef struct {
    bit known;
    int port;
    longint start;
    int served;
    int offered;
  } rate_window_t;

  bit rate_on;
  bit rate_used;                   // some phase of the run was measured
  longint rate_edges;              // edges sampled in the current phase
  bit port_offered [PORTS][RATE_WINDOW];
  bit port_served [PORTS][RATE_WINDOW];
  int engine_offered [RATE_WINDOW];
  int engine_served [RATE_WINDOW];
  int port_offered_sum [PORTS];
  int port_served_sum [PORTS];
  int engine_offered_sum;
  int engine_served_sum;
  bit port_missed [PORTS];         // a window of the phase fell short, reported once
  bit engine_missed;
  rate_window_t phase_port_worst;
  rate_window_t phase_engine_worst;
  rate_window_t run_port_worst;
  rate_window_t run_engine_worst;

  // Copies for one neighbor leave in acceptance order, so the oldest copies
  // decide.
  function automatic bit copy_pending(int g);
    foreach (model.lists[g].due[i]) begin
      if (model.lists[g].due[i].accepted + FIRST_COPY_LATENCY > cycle)
        return 0;
      if (!model.lists[g].due[i].optional)
        return 1;
    end
    return 0;
  endfunction

  // Largest assignment of offered ports to slices that hold a pending copy
  // for them, two ports a slice. By max-flow min-cut it is the least, over
  // every group of offered ports, of the ports outside the group plus two
  // for each slice that the group reaches.
  function automatic int largest_assignment(bit [PORTS-1:0] offered, bit [SLICES-1:0] reach [PORTS]);
    bit [PORTS-1:0] group;
    bit [SLICES-1:0] reached;
    int best;
    int value;
    best = $countones(offered);
    for (int k = 1; k < (1 << PORTS); k++) begin
      group = PORTS'(k);
      if ((group & ~offered) == '0) begin
        reached = '0;
        for (int p = 0; p < PORTS; p++)
          if (group[p])
            reached |= reach[p];
        value = $countones(offered) - $countones(group) + RETURN_LANES * $countones(reached);
        if (value < best)
          best = value;
      end
    end
    return best;
  endfunction

  function automatic bit lower_share(int served, int offered, rate_window_t held);
    return !held.known || longint'(served) * longint'(held.offered) < longint'(held.served) * longint'(offered);
  endfunction

  function automatic bit below_bound(int served, int offered);
    return 64'd1_000_000 * longint'(served) < longint'(rate_floor_ppm) * longint'(offered);
  endfunction

  function automatic string floor_text();
    return $sformatf("%0.2f %%", real'(rate_floor_ppm) / 10000.0);
  endfunction

  function automatic string share_text(rate_window_t window);
    return $sformatf("%0.4f", real'(window.served) / real'(window.offered));
  endfunction

  function automatic string port_worst_text(rate_window_t window);
    if (!window.known)
      return "none offered";
    return $sformatf("%s (port %0d, window %0d, %0d of %0d)", share_text(window), window.port, window.start,
                     window.served, window.offered);
  endfunction

  function automatic string engine_worst_text(rate_window_t window);
    if (!window.known)
      return "none offered";
    return $sformatf("%s (window %0d, %0d of %0d)", share_text(window), window.start, window.served, window.offered);
  endfunction

  function automatic void rate_window_check(longint start);
    for (int p = 0; p < PORTS; p++)
      if (port_offered_sum[p] > 0) begin
        if (lower_share(port_served_sum[p], port_offered_sum[p], phase_port_worst))
          phase_port_worst = '{1, p, start, port_served_sum[p], port_offered_sum[p]};
        if (below_bound(port_served_sum[p], port_offered_sum[p]) && !port_missed[p]) begin
          port_missed[p] = 1;
          fail($sformatf("rate: port %0d transferred in %0d of the %0d cycles offered to it in the window from cycle %0d, below %s",
                         p, port_served_sum[p], port_offered_sum[p], start, floor_text()));
        end
      end
    if (engine_offered_sum > 0) begin
      if (lower_share(engine_served_sum, engine_offered_sum, phase_engine_worst))
        phase_engine_worst = '{1, -1, start, engine_served_sum, engine_offered_sum};
      if (below_bound(engine_served_sum, engine_offered_sum) && !engine_missed) begin
        engine_missed = 1;
        fail($sformatf("rate: the engine transferred %0d of the %0d copies offered to it in the window from cycle %0d, below %s",
                       engine_served_sum, engine_offered_sum, start, floor_text()));
      end
    end
  endfunction

  function automatic void rate_sample();
    bit [SLICES-1:0] reach [PORTS];
    bit [PORTS-1:0] offered;
    int served;
    int engine;
    int slot;
    int p;

    for (int q = 0; q < PORTS; q++)
      reach[q] = '0;
    for (int g = 0; g < NEIGHBORS; g++) begin
      p = model.map_port(g);
      if (p >= 0 && copy_pending(g))
        reach[p][g / N] = 1;
    end

    slot = int'(rate_edges % RATE_WINDOW);
    served = 0;
    for (int q = 0; q < PORTS; q++) begin
      offered[q] = s_copy_ready[q] && reach[q] != '0;
      if (rate_edges >= RATE_WINDOW) begin
        port_offered_sum[q] -= int'(port_offered[q][slot]);
        port_served_sum[q] -= int'(port_served[q][slot]);
      end
      port_offered[q][slot] = offered[q];
      port_served[q][slot] = offered[q] && s_copy_valid[q] && s_copy_ready[q];
      port_offered_sum[q] += int'(port_offered[q][slot]);
      port_served_sum[q] += int'(port_served[q][slot]);
      served += int'(port_served[q][slot]);
    end

    engine = largest_assignment(offered, reach);
    if (rate_edges >= RATE_WINDOW) begin
      engine_offered_sum -= engine_offered[slot];
      engine_served_sum -= engine_served[slot];
    end
    engine_offered[slot] = engine;
    engine_served[slot] = served < engine ? served : engine;
    engine_offered_sum += engine_offered[slot];
    engine_served_sum += engine_served[slot];

    rate_edges++;
    if (rate_edges >= RATE_WINDOW)
      rate_window_check(cycle - RATE_WINDOW + 1);
  endfunction

  function automatic void rate_begin();
    rate_on = 1;
    rate_used = 1;
    rate_edges = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_offered_sum[p] = 0;
      port_served_sum[p] = 0;
      port_missed[p] = 0;
    end
    engine_offered_sum = 0;
    engine_served_sum = 0;
    engine_missed = 0;
    phase_port_worst.known = 0;
    phase_engine_worst.known = 0;
  endfunction

  function automatic void rate_end(string name);
    rate_on = 0;
    if (rate_edges < RATE_WINDOW) begin
      fail($sformatf("rate %s: %0d cycles measured, fewer than one window", name, rate_edges));
      return;
    end
    note($sformatf("rate %s: worst port %s, engine %s", name, port_worst_text(phase_port_worst),
                   engine_worst_text(phase_engine_worst)));
    if (phase_port_worst.known && lower_share(phase_port_worst.served, phase_port_worst.offered, run_port_worst))
      run_port_worst = phase_port_worst;
    if (phase_engine_worst.known && lower_share(phase_engine_worst.served, phase_engine_worst.offered, run_engine_worst))
      run_engine_worst = phase_engine_worst;
  endfunction

  // CORE MONITOR
  // The bench keeps its own copy of the core's two-stage reset synchronizer.
  // A reset edge is one where its second stage was low: ready and valid are
  // low after it, and the engine's contents are gone. Transfers on the edges
  // from the first one that samples rst_n low through the first reset edge
  // still take place but are lost.
  bit sync_first;                  // rst_n as the first stage took it at the previous edge
  bit sync_second;                 // second stage after the previous edge
  bit reset_edge_before;           // the previous edge was a reset edge
  int since_release;               // edges since the last reset edge
  longint accepted_count;
  longint copy_count;
  longint both_stalled_edges;      // edges in a row with both lanes not ready
  bit held_valid [PORTS];
  bit [COPY_W-1:0] held_data [PORTS];
  bit cmd_outstanding;
  bit cmd_reset_seen;
  longint core_resets;
  longint first_cycle_pairs;       // both lanes offered in the first cycle after a core reset

  // Probe of one descriptor's acceptance and first copy
  bit [HANDLE_W-1:0] probe_handle;
  bit probe_armed;
  longint probe_accepted;
  longint probe_copied;
  longint probe_copied_for [NEIGHBORS];     // first copy of the probe for each neighbor
  longint copies_to [NEIGHBORS];
  longint accepted_at [int unsigned];
  bit record_accepts;
  longint lost_accepted [int];     // acceptance cycle of each descriptor lost in a core reset
  longint last_reset_edge;

  always @(posedge clk) begin : core_monitor
    bit pin_high;
    bit reset_edge;
    bit lost;
    bit [DESC_W-1:0] data;

    cycle++;
    model.cycle = cycle;
    last_clk_edge = $realtime;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $finish;
    end

    pin_high = rst_n === 1'b1;
    reset_edge = !sync_second;
    lost = !pin_high || !sync_first || !sync_second;

    if (checks_on) begin
      if (s_unknown)
        fail($sformatf("%s unknown", s_unknown_name));

      // Ready and valid are low after a reset edge.
      if (reset_edge_before) begin
        for (int i = 0; i < LANES; i++)
          if (s_desc_ready[i])
            fail($sformatf("desc%0d_ready high while the core is in reset", i));
        for (int p = 0; p < PORTS; p++)
          if (s_copy_valid[p])
            fail($sformatf("copy%0d_valid high while the core is in reset", p));
      end

      // Ready rises on the third edge after rst_n rises, so a descriptor
      // offered in the next cycle is taken on this edge.
      if (since_release == 1) begin
        for (int i = 0; i < LANES; i++)
          if (!s_desc_ready[i])
            fail($sformatf("desc%0d_ready still low in the cycle after the third edge since rst_n rose", i));
        if (s_desc_valid[0] && s_desc_valid[1] && !lost)
          first_cycle_pairs++;
      end

      // The engine holds a copy and its data until the transfer, and only a
      // reset edge may take it away.
      for (int p = 0; p < PORTS; p++) begin
        if (held_valid[p] && !reset_edge_before) begin
          if (!s_copy_valid[p])
            fail($sformatf("copy%0d_valid fell before the transfer", p));
          else if (s_copy_data[p] != held_data[p])
            fail($sformatf("copy%0d_data changed before the transfer", p));
        end
        held_valid[p] = s_copy_valid[p] && !s_copy_ready[p];
        held_data[p] = s_copy_data[p];
      end

      if (!pin_high && sync_first)
        model.core_reset_begins();

      if (rate_on)
        rate_sample();

      // Copies, those on the reset edge included
      for (int p = 0; p < PORTS; p++)
        if (s_copy_valid[p] && s_copy_ready[p]) begin
          copy_count++;
          if (lost_accepted.exists(int'(s_copy_data[p][DESC_W-1 -: HANDLE_W])))
            fail($sformatf("port %0d: copy for neighbor %0d, handle %0h, of a descriptor accepted at cycle %0d and lost in the core reset at cycle %0d",
                           p, s_copy_data[p][COPY_W-1:DESC_W], s_copy_data[p][DESC_W-1 -: HANDLE_W],
                           lost_accepted[int'(s_copy_data[p][DESC_W-1 -: HANDLE_W])], last_reset_edge));
          model.check_copy(p, s_copy_data[p]);
          if (s_copy_data[p][COPY_W-1:DESC_W] < NEIGHBORS)
            copies_to[s_copy_data[p][COPY_W-1:DESC_W]]++;
          if (probe_armed && s_copy_data[p][DESC_W-1 -: HANDLE_W] == probe_handle) begin
            if (probe_copied < 0)
              probe_copied = cycle;
            if (s_copy_data[p][COPY_W-1:DESC_W] < NEIGHBORS && probe_copied_for[s_copy_data[p][COPY_W-1:DESC_W]] < 0)
              probe_copied_for[s_copy_data[p][COPY_W-1:DESC_W]] = cycle;
          end
        end

      if (reset_edge) begin
        foreach (model.lists[g])
          foreach (model.lists[g].due[i])
            lost_accepted[int'(model.lists[g].due[i].handle)] = model.lists[g].due[i].accepted;
        last_reset_edge = cycle;
        model.core_reset();
      end

      // Descriptors, lost ones included, only on sets whose masks are all written
      for (int i = 0; i < LANES; i++)
        if (s_desc_valid[i] && s_desc_ready[i]) begin
          accepted_count++;
          data = s_desc_data[i];
          if (!model.set_known(int'(data[BITS +: SET_W])))
            fail($sformatf("bench: lookup %0h on set %0d before every mask of the set was written",
                           data[DESC_W-1 -: HANDLE_W], data[BITS +: SET_W]));
          if (probe_armed && data[DESC_W-1 -: HANDLE_W] == probe_handle)
            probe_accepted = cycle;
          if (record_accepts)
            accepted_at[int'(data[DESC_W-1 -: HANDLE_W])] = cycle;
          if (lost)
            lost_accepted[int'(data[DESC_W-1 -: HANDLE_W])] = cycle;
        end
      if (!lost)
        model.accept(s_desc_valid[0] && s_desc_ready[0], s_desc_data[0],
                     s_desc_valid[1] && s_desc_ready[1], s_desc_data[1]);

      if (!s_desc_ready[0] && !s_desc_ready[1])
        both_stalled_edges++;
      else
        both_stalled_edges = 0;
    end

    // A command that a core reset overlaps may be answered dropped. The core
    // looks at the synchronized request once when it leaves reset.
    if (cmd_outstanding && (lost || since_release < 6))
      cmd_reset_seen = 1;

    if (reset_edge)
      since_release = 0;
    else if (since_release < 1000)
      since_release++;
    if (reset_edge && !reset_edge_before)
      core_resets++;
    reset_edge_before = reset_edge;
    sync_second = sync_first;
    sync_first = pin_high;
  end

  // Ready and valid are registers: they change only at a rising edge of clk,
  // even when rst_n falls between edges.
  always @(desc_ready[0], desc_ready[1], copy_valid[0], copy_valid[1], copy_valid[2], copy_valid[3])
    if (checks_on && $realtime != last_clk_edge)
      fail("desc*_ready or copy*_valid changed away from a rising edge of clk");

  // APB MONITOR
  // Likewise for presetn on pclk: the response is quiet from the first reset
  // edge until an access is under way after the last one. An access set up on
  // the last reset edge ends it on the next edge, with one wait state.
  bit p_sync_first;
  bit p_sync_second;
  bit p_quiet;

  always @(posedge pclk) begin
    pclk_count++;
    last_pclk_edge = $realtime;
    if (!p_sync_second)
      p_quiet = 1;
    else if (psel === 1'b1)
      p_quiet = 0;
    p_sync_second = p_sync_first;
    p_sync_first = presetn === 1'b1;
  end

  always @(negedge pclk)
    if (apb_checks_on && p_quiet)
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)
        fail($sformatf("APB in reset: pready %b pslverr %b prdata %h, expected 0", pready, pslverr, prdata));

  always @(pready, pslverr, prdata)
    if (apb_checks_on && $realtime != last_pclk_edge)
      fail("pready, pslverr or prdata changed away from a rising edge of pclk");

  // LANE DRIVERS
  bit [DESC_W-1:0] lane_queue [LANES][$];
  int lane_gap [LANES];            // percent of cycles a lane holds back a new descriptor
  bit lanes_in_step;               // a lane waits until the other lane's descriptor is taken

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_driver
    initial begin
      bit taken;
      bit other_waits;
      desc_valid[lane] = 0;
      desc_data[lane] = '0;
      forever begin
        @(posedge clk);
        taken = s_desc_valid[lane] && s_desc_ready[lane];
        other_waits = s_desc_valid[1 - lane] && !s_desc_ready[1 - lane];
        #(drive_ns);
        if (taken)
          void'(lane_queue[lane].pop_front());
        // A sender holds valid and data until the transfer.
        if (!desc_valid[lane] || taken) begin
          if (lane_queue[lane].size() > 0 && !(lanes_in_step && other_waits)
              && !(lane_gap[lane] > 0 && chance(lane_gap[lane]))) begin
            desc_valid[lane] = 1;
            desc_data[lane] = lane_queue[lane][0];
          end else begin
            desc_valid[lane] = 0;
          end
        end
      end
    end
  end

  // COPY PORT DRIVERS
  int port_ready [PORTS];          // percent of cycles a port is ready
  int port_gap [PORTS];            // not ready when the cycle count mod 4 is this, unless negative

  for (genvar port = 0; port < PORTS; port++) begin : port_driver
    initial begin
      copy_ready[port] = 0;
      forever begin
        @(posedge clk);
        #(drive_ns);
        copy_ready[port] = (port_gap[port] < 0 || cycle % 4 != port_gap[port])
                         && (port_ready[port] >= 100 || (port_ready[port] > 0 && chance(port_ready[port])));
      end
    end
  end

  function automatic void ports_ready(int percent);
    for (int p = 0; p < PORTS; p++)
      port_ready[p] = percent;
  endfunction

  function automatic void lanes_gap(int percent);
    for (int i = 0; i < LANES; i++)
      lane_gap[i] = percent;
  endfunction

  // TRAFFIC
  typedef enum int {
    KIND_FEW,                      // parity alternates by lane, few_percent hit one target
    KIND_ALL,                      // parity alternates by lane, every target hit
    KIND_SPLIT,                    // parity alternates by lane, each lane its own targets
    KIND_RANDOM,                   // random sets and bitstrings
    KIND_SPREAD                    // parity alternates by lane, 1 to 4N targets drawn anew
  } traffic_kind_t;

  traffic_kind_t traffic_kind;
  bit traffic_on;
  int few_percent;
  bit [NEIGHBORS-1:0] traffic_targets;
  bit [NEIGHBORS-1:0] odd_lane_targets;
  int even_sets [$];
  int odd_sets [$];
  int used_sets [$];
  int traffic_depth;

  // Handles are the count times an odd number, a bijection on 25 bits, so
  // that every handle bit toggles in the copies while handles stay unique.
  function automatic bit [DESC_W-1:0] descriptor(int set, bit [BITS-1:0] bits);
    next_handle++;
    return {HANDLE_W'(next_handle * 32'h0259_C3B5), SET_W'(set), bits};
  endfunction

  function automatic int handle_of(bit [DESC_W-1:0] data);
    return int'(data[DESC_W-1 -: HANDLE_W]);
  endfunction

  function automatic bit [BITS-1:0] chunk(int g);
    bit [BITS-1:0] value;
    value = '0;
    for (int b = 0; b < CHUNK; b++)
      value[g * CHUNK + b] = 1;
    return value;
  endfunction

  // A bitstring that hits each target and adds bits no mask holds
  function automatic bit [BITS-1:0] hit_bits(int set, bit [NEIGHBORS-1:0] targets, int noise);
    bit [BITS-1:0] bits;
    bit [BITS-1:0] mask;
    bit [BITS-1:0] pick;
    bits = sparse_bits(noise) & ~model.owned_by_others(-1, set);
    for (int g = 0; g < NEIGHBORS; g++)
      if (targets[g]) begin
        mask = model.mask_union(g, set);
        pick = mask & sparse_bits(range(2, 4));
        if (pick == '0)
          pick = mask & (~mask + 1'b1);
        bits |= pick;
      end
    return bits;
  endfunction

  function automatic int pick_set(int parity);
    if (parity == 0 && even_sets.size() == 0 || parity == 1 && odd_sets.size() == 0)
      parity = 2;
    if (parity == 0)
      return even_sets[range(0, even_sets.size() - 1)];
    if (parity == 1)
      return odd_sets[range(0, odd_sets.size() - 1)];
    return used_sets[range(0, used_sets.size() - 1)];
  endfunction

  function automatic int pick_target(bit [NEIGHBORS-1:0] targets);
    int g;
    for (int k = 0; k < 64; k++) begin
      g = range(0, NEIGHBORS - 1);
      if (targets[g])
        return g;
    end
    for (g = 0; g < NEIGHBORS; g++)
      if (targets[g])
        return g;
    return 0;
  endfunction

  function automatic bit [DESC_W-1:0] next_descriptor(int lane);
    int set;
    int count;
    bit [NEIGHBORS-1:0] hit;
    case (traffic_kind)
      KIND_FEW: begin
        set = pick_set(lane);
        hit = '0;
        if (chance(few_percent))
          hit[pick_target(traffic_targets)] = 1;
        return descriptor(set, hit_bits(set, hit, 3));
      end
      KIND_ALL: begin
        set = pick_set(lane);
        return descriptor(set, hit_bits(set, traffic_targets, 3));
      end
      KIND_SPLIT: begin
        set = pick_set(lane);
        return descriptor(set, hit_bits(set, lane == 0 ? traffic_targets : odd_lane_targets, 3));
      end
      KIND_SPREAD: begin
        set = pick_set(lane);
        hit = '0;
        count = range(1, NEIGHBORS);
        while ($countones(hit) < count)
          hit[range(0, NEIGHBORS - 1)] = 1;
        return descriptor(set, hit_bits(set, hit, 3));
      end
      default: begin
        set = pick_set(chance(70) ? lane : 2);
        if (chance(35))
          return descriptor(set, random_bits());
        if (chance(30))
          return descriptor(set, sparse_bits(range(0, 3)));
        hit = '0;
        for (int g = 0; g < NEIGHBORS; g++)
          hit[g] = traffic_targets[g] && chance(range(5, 60));
        return descriptor(set, hit_bits(set, hit, range(0, 3)));
      end
    endcase
  endfunction

  initial begin : feeder
    traffic_on = 0;
    traffic_depth = 3;
    few_percent = 25;
    forever begin
      @(negedge clk);
      if (traffic_on)
        for (int lane = 0; lane < LANES; lane++)
          while (lane_queue[lane].size() < traffic_depth)
            lane_queue[lane].push_back(next_descriptor(lane));
    end
  end

  function automatic void traffic(traffic_kind_t kind, bit [NEIGHBORS-1:0] targets);
    traffic_kind = kind;
    traffic_targets = targets;
    traffic_on = 1;
  endfunction

  function automatic bit [NEIGHBORS-1:0] all_neighbors();
    return '1;
  endfunction

  // First neighbor outside slice 0 that the default map gives to neighbor g's port
  function automatic int elsewhere_on_port(int g);
    for (int h = N; h < NEIGHBORS; h++)
      if (h % PORTS == g % PORTS)
        return h;
    return -1;
  endfunction

  function automatic bit [NEIGHBORS-1:0] neighbor_bit(int g);
    bit [NEIGHBORS-1:0] value;
    value = '0;
    value[g] = 1;
    return value;
  endfunction

  function automatic bit [NEIGHBORS-1:0] slice_neighbors(int s);
    bit [NEIGHBORS-1:0] value;
    value = '0;
    for (int n = 0; n < N; n++)
      value[s * N + n] = 1;
    return value;
  endfunction

  // APB ACCESSES
  bit [31:0] mask_shadow [BITS/32];
  bit mask_shadow_known;
  bit [31:0] cmd_shadow;
  bit [1:0] answer_held;           // DONE and DROPPED as they must stay
  bit answer_held_known;
  int apb_waits_allowed;           // wait states the next access may take

  function automatic bit [31:0] cmd_word(bit map, int slice, int target, int set, int port);
    return (32'(map) << 24) | (32'(port & 3) << 16) | (32'(target & 7) << 12) | (32'(slice & 3) << 8) | 32'(set & 127);
  endfunction

  // COMMANDS
  localparam int ANSWER_ANY = 0;
  localparam int ANSWER_DONE = 1;
  localparam int ANSWER_DROPPED = 2;

  // In a shared set every slice splits all 256 bits among its own neighbors,
  // so masks of different slices overlap.
  bit shared_set [128];

  // Bits that another neighbor of g holds and a new mask of g must avoid
  function automatic bit [BITS-1:0] taken_bits(int g, int set);
    bit [BITS-1:0] all;
    if (!shared_set[set])
      return model.owned_by_others(g, set);
    all = '0;
    for (int other = g / N * N; other < g / N * N + N; other++)
      if (other != g)
        all |= model.mask_union(other, set);
    return all;
  endfunction

  // A new mask for g that keeps the set's masks disjoint
  function automatic bit [BITS-1:0] fresh_mask(int g, int set);
    return ~taken_bits(g, set) & sparse_bits(shared_set[set] ? range(3, 4) : range(1, 3));
  endfunction

  function automatic void use_sets(int sets [$]);
    even_sets.delete();
    odd_sets.delete();
    used_sets = sets;
    foreach (sets[k])
      if (sets[k] % 2 == 0)
        even_sets.push_back(sets[k]);
      else
        odd_sets.push_back(sets[k]);
  endfunction

  // MEASUREMENT
  function automatic string rate_text(longint count, int window);
    return $sformatf("%0d in %0d cycles (%0.3f a cycle)", count, window, real'(count) / real'(window));
  endfunction

  // SEQUENCES
  // Tasks live in a class so that the simulator does not inline every
  // nested call into the main process.
  class bre_sequence;

    // RESETS AND WAITS
    // Moves a pin change off the rising edges of both clocks
    task automatic step_off_edges();
      for (int k = 0; k < 4; k++) begin
        if (clk_phase() > 0.1 && clk_phase() < 0.9 && pclk_phase() > 0.05 && pclk_phase() < 0.95)
          return;
        #(period_ns * 0.17);
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_lanes_empty(int limit);
      for (int k = 0; k < limit; k++) begin
        @(negedge clk);
        if (lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !desc_valid[0] && !desc_valid[1])
          return;
      end
      fail("lanes did not empty in time");
    endtask

    // Stops the traffic and waits until every copy due has left.
    task automatic drain(int limit);
      int quiet;
      traffic_on = 0;
      quiet = 0;
      for (int k = 0; k < limit; k++) begin
        @(negedge clk);
        if (lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !desc_valid[0] && !desc_valid[1]
            && model.copies_due() == 0 && !s_copy_valid[0] && !s_copy_valid[1] && !s_copy_valid[2] && !s_copy_valid[3])
          quiet++;
        else
          quiet = 0;
        if (quiet >= 16)
          return;
      end
      fail($sformatf("engine did not drain in %0d cycles: %0d copies due, lanes hold %0d and %0d",
                     limit, model.copies_due(), lane_queue[0].size(), lane_queue[1].size()));
      model.check_drained();
    endtask

    // Stalls every port and offers lookups until both lanes stay not ready.
    task automatic fill_engine(int set_even, int set_odd, bit [NEIGHBORS-1:0] targets = '1);
      ports_ready(0);
      lanes_gap(0);
      traffic_on = 0;
      for (int k = 0; k < 2000; k++) begin
        @(negedge clk);
        if (lane_queue[0].size() < 2)
          lane_queue[0].push_back(descriptor(set_even, hit_bits(set_even, targets, 2)));
        if (lane_queue[1].size() < 2)
          lane_queue[1].push_back(descriptor(set_odd, hit_bits(set_odd, targets, 2)));
        if (both_stalled_edges > 30)
          return;
      end
      fail("fill_engine: the lanes never stalled with every port stalled");
    endtask

    // APB ACCESSES
    task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              input bit expect_error, output bit [31:0] rdata);
      bit got_ready;
      bit got_error;
      if (pclk_count != apb_last_count) begin
        @(posedge pclk);
        #1;
      end
      psel = 1;
      penable = 0;
      pwrite = write;
      paddr = address;
      pwdata = wdata;
      @(posedge pclk);
      #1;
      penable = 1;
      @(negedge pclk);
      while (pready !== 1'b1 && apb_waits_allowed > 0) begin
        note($sformatf("APB %s %03h: wait state", string'(write ? "write" : "read"), address));
        apb_waits_allowed--;
        @(negedge pclk);
      end
      apb_waits_allowed = 0;
      got_ready = pready === 1'b1;
      got_error = pslverr === 1'b1;
      rdata = prdata;
      @(posedge pclk);
      #1;
      apb_last_count = pclk_count;
      psel = 0;
      penable = 0;
      if (!got_ready)
        fail($sformatf("APB %s %03h: pready low in the access phase", string'(write ? "write" : "read"), address));
      if (write && address == ADDR_CMD && !got_error)
        answer_held_known = 0;
      if (got_error != expect_error)
        fail($sformatf("APB %s %03h: pslverr %b, expected %b", string'(write ? "write" : "read"), address, got_error, expect_error));
      if (!write && $isunknown(rdata))
        fail($sformatf("APB read %03h: prdata unknown", address));
      if (!write && expect_error && rdata != 0)
        fail($sformatf("APB read %03h with pslverr: prdata %h, expected 0", address, rdata));
    endtask

    task automatic apb_write(bit [11:0] address, bit [31:0] value, bit expect_error);
      bit [31:0] ignored;
      apb_access(1, address, value, expect_error, ignored);
    endtask

    task automatic apb_read(input bit [11:0] address, input bit expect_error, output bit [31:0] value);
      apb_access(0, address, 32'd0, expect_error, value);
    endtask

    task automatic apb_expect(bit [11:0] address, bit [31:0] expected);
      bit [31:0] value;
      apb_read(address, 0, value);
      if (value != expected)
        fail($sformatf("APB read %03h: %h, expected %h", address, value, expected));
    endtask

    task automatic read_status(output bit busy, output bit done, output bit dropped);
      bit [31:0] value;
      apb_read(ADDR_STATUS, 0, value);
      if (value[31:3] != 0)
        fail($sformatf("STATUS %h: unused bits set", value));
      busy = value[0];
      done = value[1];
      dropped = value[2];
      if (done && dropped)
        fail("STATUS: DONE and DROPPED both set");
      // The answer clears BUSY as it sets DONE or DROPPED.
      if (busy && done)
        fail($sformatf("STATUS %h: BUSY set together with DONE", value));
      if (busy && dropped)
        fail($sformatf("STATUS %h: BUSY set together with DROPPED", value));
      // DONE and DROPPED hold until the next command starts or presetn.
      if (answer_held_known && {done, dropped} != answer_held)
        fail($sformatf("STATUS %h: DONE %b DROPPED %b changed to %b %b without a new command or APB reset",
                       value, answer_held[1], answer_held[0], done, dropped));
      if (done || dropped) begin
        answer_held = {done, dropped};
        answer_held_known = 1;
      end
    endtask

    task automatic expect_status(bit busy, bit done, bit dropped, string context_text);
      bit got_busy;
      bit got_done;
      bit got_dropped;
      read_status(got_busy, got_done, got_dropped);
      if ({got_busy, got_done, got_dropped} != {busy, done, dropped})
        fail($sformatf("%s: STATUS BUSY %b DONE %b DROPPED %b, expected %b %b %b", context_text,
                       got_busy, got_done, got_dropped, busy, done, dropped));
    endtask

    task automatic wait_not_busy(int limit);
      bit busy;
      bit done;
      bit dropped;
      for (int k = 0; k < limit; k++) begin
        read_status(busy, done, dropped);
        if (!busy)
          return;
      end
      fail($sformatf("BUSY still set after %0d reads", limit));
    endtask

    task automatic write_mask_words(bit [BITS-1:0] mask);
      for (int k = 0; k < BITS / 32; k++)
        if (!mask_shadow_known || mask_shadow[k] != mask[32*k +: 32]) begin
          apb_write(ADDR_MASK0 + 12'(4 * k), mask[32*k +: 32], 0);
          mask_shadow[k] = mask[32*k +: 32];
        end
      mask_shadow_known = 1;
    endtask

    // COMMANDS
    task automatic command_start(bit map, int slice, int target, int set, bit [BITS-1:0] mask, int port);
      wait_not_busy(5000);
      if (!map)
        write_mask_words(mask);
      cmd_reset_seen = rst_n !== 1'b1 || !sync_first || !sync_second || since_release < 6;
      cmd_outstanding = 1;
      model.command_issue(map, slice, target, set, mask, port);
      apb_write(ADDR_CMD, cmd_word(map, slice, target, set, port), 0);
      cmd_shadow = cmd_word(map, slice, target, set, port);
      expect_status(1, 0, 0, "first read after a CMD write");
    endtask

    // A command still busy after the deadline cycle fails, and the traffic
    // stops so that the bench can go on.
    task automatic command_finish(input int expect_answer, input int limit, output int answer,
                                  input longint deadline = -1, input string context_text = "");
      bit busy;
      bit done;
      bit dropped;
      bit late;
      int reads;
      reads = 0;
      late = 0;
      do begin
        read_status(busy, done, dropped);
        reads++;
        if (busy && deadline >= 0 && cycle > deadline && !late) begin
          fail($sformatf("command %h (%s): still BUSY at cycle %0d, past its bound at cycle %0d",
                         cmd_shadow, context_text, cycle, deadline));
          late = 1;
          traffic_on = 0;
        end
      end while (busy && reads < limit);
      answer = ANSWER_ANY;
      if (busy) begin
        fail($sformatf("command %h not answered after %0d STATUS reads", cmd_shadow, limit));
        model.command_lost();
        cmd_outstanding = 0;
        return;
      end
      if (!done && !dropped)
        fail($sformatf("command %h: BUSY fell with neither DONE nor DROPPED", cmd_shadow));
      answer = done ? ANSWER_DONE : ANSWER_DROPPED;
      if (dropped && !cmd_reset_seen)
        fail($sformatf("command %h answered DROPPED without a core reset", cmd_shadow));
      if (expect_answer != ANSWER_ANY && answer != expect_answer)
        fail($sformatf("command %h answered %s, expected %s", cmd_shadow, string'(done ? "DONE" : "DROPPED"),
                       string'(expect_answer == ANSWER_DONE ? "DONE" : "DROPPED")));
      model.command_answer(done, cmd_reset_seen);
      cmd_outstanding = 0;
    endtask

    task automatic command(bit map, int slice, int target, int set, bit [BITS-1:0] mask, int port, int expect_answer);
      int answer;
      command_start(map, slice, target, set, mask, port);
      command_finish(expect_answer, 5000, answer);
    endtask

    task automatic write_mask(int g, int set, bit [BITS-1:0] mask);
      command(0, g / N, g % N, set, mask, 0, ANSWER_DONE);
    endtask

    task automatic write_map(int g, int port);
      if (model.map_port(g) != port)
        command(1, g / N, g % N, 0, '0, port, ANSWER_DONE);
    endtask

    task automatic default_map();
      for (int g = 0; g < NEIGHBORS; g++)
        write_map(g, g % PORTS);
    endtask

    // Neighbor g owns its own chunk of every set; the top bits belong to nobody.
    task automatic write_chunk_masks(int sets [$]);
      for (int g = 0; g < NEIGHBORS; g++)
        foreach (sets[k])
          write_mask(g, sets[k], chunk(g));
    endtask

    task automatic write_random_masks(int sets [$]);
      bit [BITS-1:0] masks [NEIGHBORS];
      int owner;
      foreach (sets[k]) begin
        for (int g = 0; g < NEIGHBORS; g++)
          masks[g] = '0;
        for (int b = 0; b < BITS; b++) begin
          owner = range(0, NEIGHBORS + NEIGHBORS / 2 - 1);
          if (owner < NEIGHBORS)
            masks[owner][b] = 1;
        end
        for (int g = 0; g < NEIGHBORS; g++) begin
          if (chance(10))
            masks[g] = '0;
          write_mask(g, sets[k], masks[g]);
        end
      end
    endtask

    // Dense masks that overlap between slices. For every slice and bit, the
    // owner rotates through the slice's neighbors from one set to the next, so
    // four shared sets give every neighbor every bit once. Copies then depend
    // on every data bit of every receive FIFO slot and neighbor queue entry.
    task automatic write_shared_masks(int sets [$]);
      bit [BITS-1:0] masks [NEIGHBORS];
      int offset [SLICES][BITS];
      int order [NEIGHBORS];
      int pick;
      int swap;

      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BITS; b++)
          offset[s][b] = range(0, N - 1);
      foreach (sets[k]) begin
        shared_set[sets[k]] = 1;
        for (int g = 0; g < NEIGHBORS; g++)
          masks[g] = '0;
        for (int s = 0; s < SLICES; s++)
          for (int b = 0; b < BITS; b++)
            masks[s * N + (offset[s][b] + k) % N][b] = 1;

        // Written in a shuffled order, so each neighbor's writes pass
        // different receive FIFO entries
        for (int g = 0; g < NEIGHBORS; g++)
          order[g] = g;
        for (int g = NEIGHBORS - 1; g > 0; g--) begin
          pick = range(0, g);
          swap = order[g];
          order[g] = order[pick];
          order[pick] = swap;
        end
        for (int g = 0; g < NEIGHBORS; g++)
          write_mask(order[g], sets[k], masks[order[g]]);
      end
    endtask

    // RESET PULSES
    // rst_n low for low_ns, falling at the given phase after a rising edge
    task automatic core_reset_pulse(real phase, real low_ns);
      @(posedge clk);
      #(period_ns * phase);
      step_off_edges();
      rst_n = 0;
      #(low_ns);
      step_off_edges();
      rst_n = 1;
    endtask

    task automatic apb_reset_pulse(int low_cycles);
      @(posedge pclk);
      #3.3;
      presetn = 0;
      answer_held = 2'b00;
      answer_held_known = 1;
      if (cmd_outstanding) begin
        model.command_lost();
        cmd_outstanding = 0;
      end
      repeat (low_cycles) @(posedge pclk);
      #4.1;
      presetn = 1;
      // The APB side leaves reset at the third edge; the next access starts in the cycle after it.
      repeat (3) @(posedge pclk);
      #1;
      apb_last_count = pclk_count;
    endtask

    // MEASUREMENT
    task automatic check_rate(string name, longint count, int window, real promised);
      note($sformatf("rate %s: %s, specified %0.1f", name, rate_text(count, window), promised));
      if (real'(count) < 0.98 * promised * real'(window))
        fail($sformatf("rate %s: %s, below the specified %0.1f a cycle", name, rate_text(count, window), promised));
    endtask

    task automatic measure_copies(int warm, int window, output longint count);
      longint start;
      wait_cycles(warm);
      start = copy_count;
      wait_cycles(window);
      count = copy_count - start;
    endtask

    task automatic measure_both(input int warm, input int window, output longint lookups, output longint copies);
      longint lookup_start;
      longint copy_start;
      wait_cycles(warm);
      lookup_start = accepted_count;
      copy_start = copy_count;
      wait_cycles(window);
      lookups = accepted_count - lookup_start;
      copies = copy_count - copy_start;
    endtask

    task automatic measure_lookups(int warm, int window, output longint count);
      longint start;
      wait_cycles(warm);
      start = accepted_count;
      wait_cycles(window);
      count = accepted_count - start;
    endtask

    // Acceptance edge to first transfer edge of one descriptor on an idle engine
    task automatic measure_latency(int lane, int g, int set, output longint latency);
      bit [DESC_W-1:0] data;
      data = descriptor(set, hit_bits(set, neighbor_bit(g), 2));
      probe_handle = HANDLE_W'(handle_of(data));
      probe_accepted = -1;
      probe_copied = -1;
      probe_armed = 1;
      lane_queue[lane].push_back(data);
      for (int k = 0; k < 200 && probe_copied < 0; k++)
        @(negedge clk);
      probe_armed = 0;
      if (probe_copied < 0 || probe_accepted < 0) begin
        fail($sformatf("latency probe for neighbor %0d: no copy", g));
        latency = 9999;
      end else begin
        latency = probe_copied - probe_accepted;
      end
    endtask

    // TEST: WORKLOAD
    // Figures are counted over 1,000-cycle windows that open 200 cycles after
    // the traffic starts. In the lookup phase a quarter of the lookups hit one
    // neighbor, half a copy a cycle. The latency is the worst of eight probes
    // on an idle engine.
    task automatic test_workload();
      int sets [$];
      int shared [$];
      longint count;
      longint lookups;
      longint latency;
      longint worst;
      bit [NEIGHBORS-1:0] targets;
      int g;

      sets = '{20, 21, 84, 85};
      use_sets(sets);
      write_chunk_masks(sets);
      ports_ready(100);
      lanes_gap(0);

      // LOOKUP RATE
      traffic(KIND_FEW, all_neighbors());
      measure_lookups(200, 1000, count);
      $display("FIGURE lookups_per_kcycle %0d", count);
      if (count < 2000)
        fail($sformatf("lookups_per_kcycle %0d with a quarter of the lookups hitting, specified 2 a cycle", count));
      drain(2000);

      // COPY RATE
      traffic(KIND_ALL, all_neighbors());
      measure_copies(200, 1000, count);
      $display("FIGURE copies_per_kcycle %0d", count);
      check_rate("copies, every neighbor hit", count, 1000, 4.0);
      drain(4000);

      // FIRST-COPY LATENCY
      worst = 0;
      for (int k = 0; k < 8; k++) begin
        wait_cycles(20);
        g = (k % SLICES) * N + range(0, N - 1);
        measure_latency(k % LANES, g, sets[k % 4], latency);
        note($sformatf("latency neighbor %0d lane %0d: %0d cycles", g, k % LANES, latency));
        if (latency > worst)
          worst = latency;
      end
      $display("FIGURE first_copy_latency_cycles %0d", worst);
      if (worst > 8)
        fail($sformatf("first-copy latency %0d cycles, specified 8", worst));
      drain(1000);

      // LOCAL NEIGHBORS 0 AND 2 OF ONE SLICE
      targets = neighbor_bit(0) | neighbor_bit(2);
      traffic(KIND_ALL, targets);
      measure_copies(150, 500, count);
      check_rate("local neighbors 0 and 2 of slice 0", count, 500, 2.0);
      drain(2000);

      // LOCAL NEIGHBORS 0 AND 2 OF EVERY SLICE, SPREAD OVER THE PORTS
      targets = '0;
      for (int s = 0; s < SLICES; s++) begin
        write_map(s * N, s % PORTS);
        write_map(s * N + 2, (s + 2) % PORTS);
        targets |= neighbor_bit(s * N) | neighbor_bit(s * N + 2);
      end
      traffic(KIND_ALL, targets);
      measure_copies(150, 500, count);
      check_rate("local neighbors 0 and 2 of every slice", count, 500, 4.0);
      drain(2000);
      default_map();

      // LOCAL NEIGHBORS 0 AND 2 AT BOTH FULL RATES
      // Even lookups hit neighbor 0 of slices 0 and 1 and odd ones their
      // neighbor 2, each of the four on a port of its own.
      write_map(0, 0);
      write_map(2, 1);
      write_map(N, 2);
      write_map(N + 2, 3);
      odd_lane_targets = neighbor_bit(2) | neighbor_bit(N + 2);
      traffic(KIND_SPLIT, neighbor_bit(0) | neighbor_bit(N));
      measure_both(150, 500, lookups, count);
      check_rate("lookups, local neighbors 0 and 2 of two slices", lookups, 500, 2.0);
      check_rate("copies, local neighbors 0 and 2 of two slices", count, 500, 4.0);
      drain(2000);
      default_map();

      // COPIES FROM TWO SLICES
      targets = '0;
      if (N >= 4) begin
        for (int s = 0; s < 2; s++)
          for (int l = 0; l < 4; l++) begin
            write_map(s * N + l, l);
            targets |= neighbor_bit(s * N + l);
          end
      end else begin
        for (int s = 0; s < 2; s++)
          for (int l = 0; l < 2; l++) begin
            write_map(s * N + l, 2 * s + l);
            targets |= neighbor_bit(s * N + l);
          end
      end
      traffic(KIND_ALL, targets);
      measure_copies(150, 500, count);
      check_rate("copies from slices 0 and 1", count, 500, 4.0);
      drain(2000);
      default_map();

      // MIXED TRAFFIC
      // Half of the sets are shared, where dense bitstrings hit every slice.
      shared = '{22, 23, 86, 87};
      write_shared_masks(shared);
      foreach (shared[k])
        sets.push_back(shared[k]);
      use_sets(sets);
      ports_ready(90);
      lanes_gap(15);
      traffic(KIND_RANDOM, all_neighbors());
      wait_cycles(1500);
      drain(4000);
    endtask

    // TEST: RANDOM
    task automatic test_random();
      int sets [$];
      int shared [$];
      int g;
      int set;
      int phase_end;

      // Two sets of each parity with disjoint masks and two shared ones
      while (sets.size() < 8) begin
        set = 2 * range(0, 63) + sets.size() % 2;
        if (!(set inside {sets}))
          sets.push_back(set);
      end
      shared = sets[4:7];
      sets = sets[0:3];
      write_random_masks(sets);
      write_shared_masks(shared);
      foreach (shared[k])
        sets.push_back(shared[k]);
      use_sets(sets);
      for (int g = 0; g < NEIGHBORS; g++)
        write_map(g, range(0, PORTS - 1));

      traffic(KIND_RANDOM, all_neighbors());
      fork
        begin : stress
          for (int phase = 0; phase < 14; phase++) begin
            for (int p = 0; p < PORTS; p++)
              port_ready[p] = chance(30) ? 100 : (chance(15) ? 0 : range(20, 95));
            for (int i = 0; i < LANES; i++)
              lane_gap[i] = chance(40) ? 0 : range(5, 90);
            traffic_targets = chance(50) ? all_neighbors() : NEIGHBORS'(random32());
            wait_cycles(range(100, 400));
          end
          ports_ready(100);
        end
        begin : software
          for (int k = 0; k < 12; k++) begin
            wait_cycles(range(50, 300));
            g = range(0, NEIGHBORS - 1);
            set = sets[range(0, sets.size() - 1)];
            if (chance(75))
              write_mask(g, set, fresh_mask(g, set));
            else
              write_map(g, range(0, PORTS - 1));
          end
        end
      join
      drain(10000);
    endtask

    // TEST: CORE RESET
    task automatic test_core_reset();
      int sets [$];
      int g;
      int set;
      int answer;
      bit [BITS-1:0] old_mask;
      bit [BITS-1:0] new_mask;
      bit [31:0] value;
      bit stop;
      bit busy;
      bit done;
      bit dropped;

      sets = '{6, 7, 70, 71};
      use_sets(sets);
      write_random_masks(sets);

      // RANDOM RESETS IN TRAFFIC, BOTH LANES VALID
      stop = 0;
      ports_ready(80);
      lanes_gap(0);
      traffic(KIND_RANDOM, all_neighbors());
      fork
        begin : resets
          for (int k = 0; k < 10; k++) begin
            wait_cycles(range(30, 400));
            core_reset_pulse(0.05 + 0.9 * real'(range(0, 100)) / 100.0, period_ns * real'(range(3, 40)));
          end
          stop = 1;
        end
        begin : software
          while (!stop) begin
            g = range(0, NEIGHBORS - 1);
            set = sets[range(0, sets.size() - 1)];
            command_start(0, g / N, g % N, set, fresh_mask(g, set), 0);
            command_finish(ANSWER_ANY, 5000, answer);
            apb_expect(ADDR_CONFIG, CONFIG_VALUE);
          end
        end
      join
      drain(5000);

      // PENDING MASK WRITE, 4 NS AND 1 US RESETS
      foreach (sets[k]) begin
        set = sets[k];
        g = range(0, NEIGHBORS - 1);
        old_mask = model.mask_union(g, set);
        new_mask = fresh_mask(g, set);
        fill_engine(sets[0], sets[1]);
        command_start(0, g / N, g % N, set, new_mask, 0);
        wait_cycles(60);
        expect_status(1, 0, 0, "mask write held by stalled ports");
        if (k % 2 == 0) begin
          core_reset_pulse(0.3, 4.0);
        end else begin
          fork
            core_reset_pulse(0.6, 1000.0);
            begin
              wait_cycles(100);
              expect_status(1, 0, 0, "during a 1 us core reset");
              apb_expect(ADDR_CONFIG, CONFIG_VALUE);
              apb_read(ADDR_MASK0, 0, value);
            end
          join
        end
        read_status(busy, done, dropped);
        ports_ready(100);
        command_finish(ANSWER_DROPPED, 5000, answer);
        expect_status(0, 0, 1, "status after a dropped command");
        drain(3000);
        // Software repeats the write, and lookups check it.
        write_mask(g, set, new_mask);
        traffic(KIND_ALL, all_neighbors());
        wait_cycles(100);
        drain(3000);
      end

      // COMMAND WRITTEN DURING A CORE RESET
      ports_ready(100);
      traffic(KIND_RANDOM, all_neighbors());
      fork
        core_reset_pulse(0.4, 400.0);
        begin
          wait_cycles(40);
          g = range(0, NEIGHBORS - 1);
          set = sets[0];
          command_start(0, g / N, g % N, set, fresh_mask(g, set), 0);
          command_finish(ANSWER_ANY, 5000, answer);
          note($sformatf("command written during a core reset answered %s", string'(answer == ANSWER_DONE ? "DONE" : "DROPPED")));
        end
      join
      wait_cycles(200);
      drain(5000);
      g = range(0, NEIGHBORS - 1);
      write_mask(g, sets[0], fresh_mask(g, sets[0]));
      traffic(KIND_ALL, all_neighbors());
      wait_cycles(100);
    endtask

    // TEST: APB RESET
    task automatic test_apb_reset();
      int sets [$];
      int g;
      int set;
      bit [BITS-1:0] mask_a;
      bit [BITS-1:0] mask_b;
      bit [31:0] words [BITS/32];
      int answer;

      sets = '{30, 31, 94, 95};
      use_sets(sets);
      write_random_masks(sets);

      // IN TRAFFIC, NO COMMAND
      ports_ready(70);
      traffic(KIND_RANDOM, all_neighbors());
      for (int k = 0; k < 4; k++) begin
        wait_cycles(range(50, 200));
        apb_reset_pulse(range(2, 12));
        // First access in the first pclk cycle after the reset
        expect_status(0, 0, 0, "first access after an APB reset");
        for (int w = 0; w < BITS / 32; w++)
          apb_expect(ADDR_MASK0 + 12'(4 * w), mask_shadow[w]);
        apb_expect(ADDR_CMD, cmd_shadow & CMD_FIELDS);
        apb_expect(ADDR_CONFIG, CONFIG_VALUE);
      end
      drain(4000);

      // DONE IS CLEARED
      g = range(0, NEIGHBORS - 1);
      write_mask(g, sets[0], fresh_mask(g, sets[0]));
      expect_status(0, 1, 0, "after a command");
      apb_reset_pulse(3);
      expect_status(0, 0, 0, "DONE after an APB reset");

      // PENDING COMMAND WITH NO CREDITS
      for (int k = 0; k < 2; k++) begin
        set = sets[k];
        g = range(0, NEIGHBORS - 1);
        mask_a = fresh_mask(g, set);
        fill_engine(sets[0], sets[1]);
        command_start(0, g / N, g % N, set, mask_a, 0);
        wait_cycles(60);
        apb_reset_pulse(range(2, 5));
        // The core took the command, so it is still performed.
        expect_status(1, 0, 0, "first access after an APB reset with a command in the core");
        for (int r = 0; r < 5; r++)
          expect_status(1, 0, 0, "old command still in the core");
        apb_write(ADDR_MASK0, ~mask_shadow[0], 1);
        apb_write(ADDR_CMD, cmd_word(0, 0, 0, set, 0), 1);
        apb_expect(ADDR_MASK0, mask_shadow[0]);
        apb_expect(ADDR_CMD, cmd_shadow & CMD_FIELDS);
        ports_ready(100);
        wait_not_busy(5000);
        expect_status(0, 0, 0, "after the old command finished");
        model.command_issue(0, g / N, g % N, set, mask_a, 0);
        model.command_answer(1, 0);
        drain(3000);

        // A new command must wait for its own answer.
        mask_b = fresh_mask(g, set);
        fill_engine(sets[0], sets[1]);
        command_start(0, g / N, g % N, set, mask_b, 0);
        for (int r = 0; r < 5; r++)
          expect_status(1, 0, 0, "new command with every port stalled");
        ports_ready(100);
        command_finish(ANSWER_DONE, 5000, answer);
        traffic(KIND_ALL, all_neighbors());
        wait_cycles(60);
        drain(3000);
      end

      // IN TRAFFIC WITH COMMANDS
      ports_ready(90);
      traffic(KIND_RANDOM, all_neighbors());
      for (int k = 0; k < 3; k++) begin
        g = range(0, NEIGHBORS - 1);
        set = sets[range(0, 3)];
        command_start(0, g / N, g % N, set, fresh_mask(g, set), 0);
        apb_reset_pulse(range(2, 6));
        wait_not_busy(5000);
        expect_status(0, 0, 0, "after an APB reset in traffic");
        write_mask(g, set, fresh_mask(g, set));
      end
      wait_cycles(200);
      drain(4000);
    endtask

    // TEST: RACES
    // A mask write is behind at most the lookups in the two-entry lane FIFOs
    // and those in the beats that hold receive credits (RX_DEPTH beats of
    // two). The copies they make, and those already in the neighbor queues
    // and copy builders, leave at the ports' full rate. The bound doubles that
    // time plus 80 ns for the request crossing, the answer crossing and the
    // STATUS read.
    function automatic longint answer_bound(int hits, int copies_per_cycle);
      int lookups_ahead;
      int copies_ahead;
      lookups_ahead = LANES * 2 + 2 * RX_DEPTH;
      copies_ahead = lookups_ahead * hits + NEIGHBORS * QUEUE_DEPTH + PORTS * (BUILDER_DEPTH + 1);
      return 2 * (longint'(copies_ahead / copies_per_cycle) + longint'(80.0 / period_ns));
    endfunction

    // Variant 0 hits every neighbor with every port ready, variant 1 stalls
    // the ports around the CMD write, variant 2 hits the target slice alone,
    // which returns two copies a cycle.
    task automatic mask_write_in_traffic(int s, int variant, int sets [$]);
      int g;
      int set;
      int answer;
      longint start;
      longint bound;
      longint lookups;
      bit [NEIGHBORS-1:0] load;

      g = s * N + range(0, N - 1);
      set = sets[range(0, sets.size() - 1)];
      load = variant == 2 ? slice_neighbors(s) : all_neighbors();
      bound = variant == 2 ? answer_bound(N, 2) : answer_bound(NEIGHBORS, PORTS);
      ports_ready(variant == 1 ? 0 : 100);
      traffic(KIND_ALL, load);
      wait_cycles(200);
      command_start(0, s, g % N, set, chunk(g) & random_bits(), 0);
      if (variant == 1) begin
        wait_cycles(100);
        ports_ready(100);
      end
      start = cycle;
      lookups = accepted_count;
      command_finish(ANSWER_DONE, 5000, answer, start + bound,
                     $sformatf("mask write to neighbor %0d set %0d under traffic, variant %0d", g, set, variant));
      note($sformatf("mask write to neighbor %0d under traffic (variant %0d): DONE read %0d cycles after %s, bound %0d",
                     g, variant, cycle - start, string'(variant == 1 ? "the ports were released" : "the CMD write"), bound));
      if (traffic_on && accepted_count - lookups < 8)
        fail($sformatf("mask write under traffic: only %0d lookups accepted while it waited", accepted_count - lookups));
      wait_cycles(100);
      write_mask(g, set, chunk(g));
      drain(3000);
    endtask

    // Lookups that hit the target slice on ports 0 and 1 and the next slice
    // on ports 2 and 3 fill the engine. With ports 2 and 3 stalled, the next
    // slice holds the lookups ahead of the write while the target slice
    // drains. The write may be answered only once it has been performed, so
    // a second command started after an early answer must not disturb it.
    task automatic mask_write_held(int s, int sets [$]);
      int other;
      int g;
      int g2;
      int set;
      int set2;
      int k;
      int answer;
      bit [NEIGHBORS-1:0] load;
      bit [NEIGHBORS-1:0] mine;
      bit [BITS-1:0] mask;
      bit busy;
      bit done;
      bit dropped;
      int one_set [$];

      other = (s + 1) % SLICES;
      mine = '0;
      load = '0;
      for (int n = 0; n < N; n++) begin
        if (model.map_port(s * N + n) < 2)
          mine[s * N + n] = 1;
        if (model.map_port(other * N + n) >= 2)
          load[other * N + n] = 1;
      end
      if (mine == '0 || load == '0)
        return;
      load |= mine;
      g = pick_target(mine);
      k = range(0, sets.size() - 1);
      set = sets[k];
      mask = ~model.owned_by_others(g, set) & random_bits();

      fill_engine(sets[0], sets[1], load);
      command_start(0, s, g % N, set, mask, 0);
      port_ready[0] = 100;
      port_ready[1] = 100;
      wait_cycles(150);
      read_status(busy, done, dropped);
      note($sformatf("mask write to neighbor %0d held behind slice %0d: %s with ports 0 and 1 released",
                     g, other, string'(busy ? "BUSY" : "answered")));
      if (busy) begin
        ports_ready(100);
        command_finish(ANSWER_DONE, 5000, answer);
      end else begin
        command_finish(ANSWER_DONE, 1, answer);
      end

      // Second command, then every port released
      g2 = other * N + range(0, N - 1);
      set2 = sets[(k + range(1, sets.size() - 1)) % sets.size()];
      command_start(0, other, g2 % N, set2, ~model.owned_by_others(g2, set2) & random_bits(), 0);
      ports_ready(100);
      command_finish(ANSWER_DONE, 5000, answer);

      // Lookups check both masks
      one_set.delete();
      one_set.push_back(set);
      one_set.push_back(set2);
      use_sets(one_set);
      traffic(KIND_ALL, neighbor_bit(g) | neighbor_bit(g2));
      wait_cycles(150);
      drain(3000);
      use_sets(sets);
      write_mask(g, set, chunk(g));
      write_mask(g2, set2, chunk(g2));
    endtask

    task automatic test_races();
      int sets [$];
      int one_set [$];
      int g;
      int set;
      bit [BITS-1:0] masks [2];
      bit [DESC_W-1:0] data;
      bit busy;
      bit done;
      bit dropped;
      int answer;

      sets = '{40, 41, 104, 105};
      use_sets(sets);
      write_chunk_masks(sets);
      default_map();

      // MASK WRITES RACING LOOKUPS ON ONE SET
      ports_ready(100);
      lanes_gap(0);
      for (int k = 0; k < 8; k++) begin
        g = range(0, NEIGHBORS - 1);
        set = sets[k % 4];
        masks[0] = chunk(g);
        masks[1] = chunk(g) & random_bits();
        one_set.delete();
        one_set.push_back(set);
        use_sets(one_set);
        traffic(KIND_ALL, neighbor_bit(g) | neighbor_bit((g + 5) % NEIGHBORS));
        for (int r = 0; r < 6; r++) begin
          wait_cycles(range(0, 30));
          write_mask(g, set, masks[r % 2]);
        end
        write_mask(g, set, chunk(g));
        drain(3000);
      end
      use_sets(sets);

      // MASK WRITE UNDER SUSTAINED TRAFFIC
      // Lookups keep the target slice's receive FIFO from ever emptying, and
      // the write must still be answered within a bound while they go on.
      for (int s = 0; s < SLICES; s++)
        for (int variant = 0; variant < 3; variant++)
          mask_write_in_traffic(s, variant, sets);

      // MASK WRITE HELD BEHIND A STALLED SLICE
      for (int trial = 0; trial < 2 * SLICES; trial++)
        mask_write_held(trial % SLICES, sets);

      // MAP WRITE WITH A COPY HELD AT THE OLD PORT
      for (int s = 0; s < SLICES; s++) begin
        g = s * N + (4 - s * N % 4) % 4;       // first neighbor of slice s on port 0
        if (g < (s + 1) * N) begin
          set = sets[s];
          port_ready[0] = 0;
          data = descriptor(set, hit_bits(set, neighbor_bit(g), 2));
          lane_queue[0].push_back(data);
          wait_cycles(30);
          command_start(1, s, g % N, 0, '0, 1);
          wait_cycles(60);
          model.command_taken();
          lane_queue[1].push_back(descriptor(set, hit_bits(set, neighbor_bit(g), 2)));
          lane_queue[0].push_back(descriptor(sets[(s + 1) % 4], hit_bits(sets[(s + 1) % 4], neighbor_bit(g), 2)));
          wait_cycles(100);
          read_status(busy, done, dropped);
          if (!busy)
            fail("map write finished while a copy for its neighbor was held at port 0");
          if (model.copies_due_to(g) != 3)
            fail($sformatf("neighbor %0d: %0d copies due while port 0 stalls, expected 3", g, model.copies_due_to(g)));
          port_ready[0] = 100;
          command_finish(ANSWER_DONE, 5000, answer);
          drain(2000);
          write_map(g, 0);
        end
      end

      // ONE COPY A DESCRIPTOR, NEVER TWO
      ports_ready(100);
      for (int k = 0; k < 300; k++) begin
        g = range(0, NEIGHBORS - 1);
        set = sets[range(0, 3)];
        lane_queue[range(0, 1)].push_back(descriptor(set, hit_bits(set, neighbor_bit(g), 2)));
        if (chance(30))
          lane_queue[range(0, 1)].push_back(descriptor(set, hit_bits(set, neighbor_bit(g), 2)));
        wait_cycles(range(0, 12));
      end
      drain(3000);

      // MAP WRITES IN TRAFFIC
      ports_ready(85);
      traffic(KIND_RANDOM, all_neighbors());
      for (int k = 0; k < 6; k++) begin
        wait_cycles(range(20, 100));
        write_map(range(0, NEIGHBORS - 1), range(0, PORTS - 1));
      end
      drain(4000);
      default_map();
    endtask

    // TEST: ORDER
    task automatic order_pair(int s, int first_lane, int rep);
      bit [DESC_W-1:0] a;
      bit [DESC_W-1:0] b;
      bit [DESC_W-1:0] c;
      bit [NEIGHBORS-1:0] hit;
      int g;
      g = s * N + rep % N;
      hit = neighbor_bit(g) | neighbor_bit(s * N + (rep + 1) % N);
      a = descriptor(5, hit_bits(5, hit, 2));
      b = descriptor(7, hit_bits(7, hit, 2));
      c = descriptor(4, hit_bits(4, hit, 2));
      drain(2000);
      record_accepts = 1;
      @(negedge clk);
      lane_queue[first_lane].push_back(a);
      lane_queue[first_lane].push_back(c);
      lane_queue[1 - first_lane].push_back(b);
      wait_lanes_empty(200);
      drain(2000);
      record_accepts = 0;
      if (!accepted_at.exists(handle_of(a)) || !accepted_at.exists(handle_of(b)) || !accepted_at.exists(handle_of(c)))
        fail("order: a descriptor of the sequence was not accepted");
      else if (accepted_at[handle_of(a)] != accepted_at[handle_of(b)] || accepted_at[handle_of(c)] != accepted_at[handle_of(a)] + 1)
        fail($sformatf("order: A, B and C accepted at cycles %0d, %0d and %0d, not as the sequence needs",
                       accepted_at[handle_of(a)], accepted_at[handle_of(b)], accepted_at[handle_of(c)]));
      accepted_at.delete();
    endtask

    task automatic test_order();
      int sets [$];
      int pair_sets [$];
      int g;
      bit [NEIGHBORS-1:0] hit;
      bit [BITS-1:0] new_mask;
      int answer;

      sets = '{4, 5, 6, 7};
      use_sets(sets);
      write_chunk_masks(sets);
      ports_ready(100);
      lanes_gap(0);

      // A AND B ODD ON ONE EDGE, THEN C EVEN
      // Each sequence adds one same-edge pair, so consecutive ones meet both alternation states.
      for (int s = 0; s < SLICES; s++)
        for (int rep = 0; rep < 4; rep++)
          order_pair(s, rep / 2, rep);

      // YOUNGER SAME-PARITY LOOKUPS ON THE OTHER LANE
      for (int s = 0; s < SLICES; s++)
        for (int rep = 0; rep < 2; rep++) begin
          g = s * N + range(0, N - 1);
          hit = neighbor_bit(g);
          drain(2000);
          port_ready[g % PORTS] = rep == 0 ? 100 : 30;
          for (int k = 0; k < 6; k++)
            lane_queue[rep].push_back(descriptor(k % 2 == 1 ? 5 : 7, hit_bits(k % 2 == 1 ? 5 : 7, hit, 2)));
          @(negedge clk);
          for (int k = 0; k < 5; k++)
            lane_queue[1 - rep].push_back(descriptor(k % 2 == 1 ? 7 : 5, hit_bits(k % 2 == 1 ? 7 : 5, hit, 2)));
          wait_cycles(3);
          lane_queue[rep].push_back(descriptor(4, hit_bits(4, hit, 2)));
          lane_queue[1 - rep].push_back(descriptor(6, hit_bits(6, hit, 2)));
          wait_lanes_empty(500);
          ports_ready(100);
          drain(2000);
        end

      // A WAITING LOOKUP AND A LATER MASK WRITE
      for (int s = 0; s < SLICES; s++) begin
        g = s * N + range(0, N - 1);
        new_mask = chunk(g) & sparse_bits(3);
        if (new_mask == chunk(g) || new_mask == '0)
          new_mask = chunk(g) & (chunk(g) >> 1);
        fill_engine(4 + 2 * (s % 2), 5 + 2 * (s % 2));
        command_start(0, s, g % N, 4 + 2 * (s % 2), new_mask, 0);
        wait_cycles(40);
        expect_status(1, 0, 0, "mask write behind waiting lookups");
        ports_ready(100);
        command_finish(ANSWER_DONE, 5000, answer);
        traffic(KIND_ALL, all_neighbors());
        pair_sets.delete();
        pair_sets.push_back(4 + 2 * (s % 2));
        pair_sets.push_back(5 + 2 * (s % 2));
        use_sets(pair_sets);
        wait_cycles(50);
        drain(3000);
        use_sets(sets);
        write_mask(g, 4 + 2 * (s % 2), chunk(g));
      end
    endtask

    // TEST: RESERVED TARGETS AND ERRORS
    task automatic test_reserved();
      int sets [$];
      int set;
      int g;
      bit [31:0] value;
      bit [31:0] saved [BITS/32];
      bit [BITS-1:0] new_mask;
      int answer;
      bit [11:0] unmapped [$];

      sets = '{8, 9};
      use_sets(sets);
      write_chunk_masks(sets);
      ports_ready(100);

      // MASK WRITES TO RESERVED TARGETS
      for (int target = N; target < 8; target++)
        for (int s = 0; s < SLICES; s++)
          foreach (sets[k])
            command(0, s, target, sets[k], '1, 0, ANSWER_DONE);
      traffic(KIND_ALL, all_neighbors());
      wait_cycles(200);
      drain(3000);

      // MAP WRITES TO RESERVED TARGETS
      for (int target = N; target < 8; target++)
        for (int s = 0; s < SLICES; s++)
          command(1, s, target, 0, '0, (s + target + 1) % PORTS, ANSWER_DONE);
      traffic(KIND_ALL, all_neighbors());
      wait_cycles(200);
      drain(3000);

      // CMD KEEPS ITS FIELDS ONLY
      command(1, 3, 7, 127, '0, 3, ANSWER_DONE);
      wait_not_busy(100);
      apb_write(ADDR_CMD, 32'hFFFF_FFFF, 0);
      cmd_shadow = 32'hFFFF_FFFF;
      cmd_reset_seen = 0;
      cmd_outstanding = 1;
      model.command_issue(1, 3, 7, 127, '0, 3);
      command_finish(ANSWER_DONE, 1000, answer);
      apb_expect(ADDR_CMD, CMD_FIELDS);
      cmd_shadow = CMD_FIELDS;

      // CONFIG AND STATUS
      apb_expect(ADDR_CONFIG, CONFIG_VALUE);
      expect_status(0, 1, 0, "after a reserved map write");

      // UNMAPPED OFFSETS
      for (int w = 0; w < BITS / 32; w++)
        apb_expect(ADDR_MASK0 + 12'(4 * w), mask_shadow[w]);
      // Offsets inside a listed word are not listed either.
      unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h820, 12'h424,
                   12'h002, 12'h01F, 12'h026, 12'h029};
      foreach (unmapped[k]) begin
        apb_read(unmapped[k], 1, value);
        apb_write(unmapped[k], 32'hA5A5_5A5A ^ 32'(k), 1);
      end
      for (int w = 0; w < BITS / 32; w++)
        apb_expect(ADDR_MASK0 + 12'(4 * w), mask_shadow[w]);
      apb_expect(ADDR_CMD, CMD_FIELDS);
      expect_status(0, 1, 0, "after writes to unmapped offsets");

      // READ-ONLY REGISTERS
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
      apb_write(ADDR_CONFIG, 32'h0000_0000, 1);
      expect_status(0, 1, 0, "after a write to STATUS");
      apb_expect(ADDR_CONFIG, CONFIG_VALUE);

      // MASK AND CMD WRITES WHILE BUSY
      g = range(0, NEIGHBORS - 1);
      set = sets[0];
      new_mask = chunk(g) & sparse_bits(3);
      fill_engine(sets[0], sets[1]);
      command_start(0, g / N, g % N, set, new_mask, 0);
      for (int w = 0; w < BITS / 32; w++)
        saved[w] = mask_shadow[w];
      for (int w = 0; w < BITS / 32; w++)
        apb_write(ADDR_MASK0 + 12'(4 * w), ~saved[w], 1);
      apb_write(ADDR_CMD, cmd_word(0, (g / N + 1) % SLICES, g % N, set ^ 2, 0), 1);
      apb_write(ADDR_CMD, cmd_word(1, g / N, g % N, 0, 3), 1);
      for (int w = 0; w < BITS / 32; w++)
        apb_expect(ADDR_MASK0 + 12'(4 * w), saved[w]);
      apb_expect(ADDR_CMD, cmd_shadow & CMD_FIELDS);
      expect_status(1, 0, 0, "after writes refused while BUSY");
      ports_ready(100);
      command_finish(ANSWER_DONE, 5000, answer);
      traffic(KIND_ALL, all_neighbors());
      wait_cycles(100);
      drain(3000);
    endtask

    // TEST: FAIRNESS
    // Neighbors 0 and 1 of slice 0 keep both of its return lanes busy; a single
    // copy for neighbor 2 must still leave within 64 cycles.
    task automatic fairness_probe(int g, bit [NEIGHBORS-1:0] load, int set);
      longint waited;
      bit [DESC_W-1:0] data;
      traffic(KIND_ALL, load);
      wait_cycles(300);
      for (int k = 0; k < 6; k++) begin
        data = descriptor(set, hit_bits(set, neighbor_bit(g), 2));
        probe_handle = HANDLE_W'(handle_of(data));
        probe_accepted = -1;
        probe_copied = -1;
        probe_armed = 1;
        lane_queue[set % 2].push_back(data);
        for (int c = 0; c < 400 && probe_copied < 0; c++)
          @(negedge clk);
        probe_armed = 0;
        waited = probe_copied - probe_accepted;
        note($sformatf("fairness: neighbor %0d copy %0d cycles after acceptance", g, waited));
        if (probe_copied < 0 || probe_accepted < 0 || waited > 64)
          fail($sformatf("fairness: copy for neighbor %0d waited %0d cycles (accepted %0d, copied %0d), limit 64",
                         g, waited, probe_accepted, probe_copied));
        wait_cycles(range(10, 60));
      end
      drain(4000);
    endtask

    // Every other neighbor keeps all ports busy, and a single lookup hits the
    // neighbor at the given place on each port. The probe is behind at most
    // the lookups in the lane FIFOs and in the beats that hold receive
    // credits, each adding a copy for every other neighbor of the port, and
    // behind the copies already queued for those neighbors and in the
    // builder. Each probe copy must leave within twice that many cycles plus
    // the first-copy latency.
    task automatic port_sweep_probe(int place, int set);
      bit [NEIGHBORS-1:0] probes;
      bit [DESC_W-1:0] data;
      int seen [PORTS];
      int port;
      int on_port;
      longint waited;
      longint limit;
      bit all_copied;

      probes = '0;
      for (int p = 0; p < PORTS; p++)
        seen[p] = 0;
      for (int g = 0; g < NEIGHBORS; g++) begin
        port = model.map_port(g);
        if (seen[port] == place)
          probes |= neighbor_bit(g);
        seen[port] = seen[port] + 1;
      end

      // Copies left from the last load must drain within the same bound.
      traffic(KIND_ALL, ~probes);
      limit = 2 * ((LANES * 2 + 2 * RX_DEPTH) * (NEIGHBORS / PORTS - 1) + NEIGHBORS / PORTS * QUEUE_DEPTH + BUILDER_DEPTH + 1 + 8);
      for (int c = 0; c < limit; c++) begin
        @(negedge clk);
        all_copied = 1;
        for (int g = 0; g < NEIGHBORS; g++)
          if (probes[g] && model.copies_due_to(g) > 0)
            all_copied = 0;
        if (all_copied && c >= 100)
          break;
      end
      for (int g = 0; g < NEIGHBORS; g++)
        if (probes[g] && model.copies_due_to(g) > 0)
          fail($sformatf("fairness: neighbor %0d on port %0d still has %0d copies due %0d cycles after its last lookup",
                         g, model.map_port(g), model.copies_due_to(g), limit));
      data = descriptor(set, hit_bits(set, probes, 2));
      probe_handle = HANDLE_W'(handle_of(data));
      probe_accepted = -1;
      for (int g = 0; g < NEIGHBORS; g++)
        probe_copied_for[g] = -1;
      probe_armed = 1;
      lane_queue[set % 2].push_back(data);
      for (int c = 0; c < 400; c++) begin
        @(negedge clk);
        all_copied = probe_accepted >= 0;
        for (int g = 0; g < NEIGHBORS; g++)
          if (probes[g] && probe_copied_for[g] < 0)
            all_copied = 0;
        if (all_copied)
          break;
      end
      probe_armed = 0;
      for (int g = 0; g < NEIGHBORS; g++)
        if (probes[g]) begin
          on_port = seen[model.map_port(g)];
          limit = 2 * ((LANES * 2 + 2 * RX_DEPTH) * (on_port - 1) + on_port * QUEUE_DEPTH + BUILDER_DEPTH + 1 + 8);
          waited = probe_copied_for[g] - probe_accepted;
          if (probe_copied_for[g] < 0 || probe_accepted < 0)
            fail($sformatf("fairness: no copy for neighbor %0d, place %0d on port %0d, within 400 cycles (accepted %0d), limit %0d",
                           g, place, model.map_port(g), probe_accepted, limit));
          else if (waited > limit)
            fail($sformatf("fairness: copy for neighbor %0d, place %0d on port %0d, waited %0d cycles (accepted %0d, copied %0d), limit %0d",
                           g, place, model.map_port(g), waited, probe_accepted, probe_copied_for[g], limit));
          if (waited > worst_probe_wait)
            worst_probe_wait = waited;
        end
      traffic_on = 0;
    endtask

    // Two busy neighbors of one slice on two ports use both return lanes, so
    // each takes a copy every cycle.
    task automatic slice_pair_rate(int s, int port_a, int port_b, int set);
      longint start [2];
      longint count;
      int g [2];

      drain(3000);
      g[0] = s * N;
      g[1] = s * N + 1;
      write_map(g[0], port_a);
      write_map(g[1], port_b);
      traffic(KIND_ALL, neighbor_bit(g[0]) | neighbor_bit(g[1]));
      wait_cycles(60);
      for (int k = 0; k < 2; k++)
        start[k] = copies_to[g[k]];
      wait_cycles(200);
      for (int k = 0; k < 2; k++) begin
        count = copies_to[g[k]] - start[k];
        if (count < 196)
          fail($sformatf("slice %0d: neighbor %0d on port %0d took %0d copies in 200 cycles beside neighbor %0d on port %0d, expected one a cycle",
                         s, g[k], k == 0 ? port_a : port_b, count, g[1 - k], k == 0 ? port_b : port_a));
      end
      traffic_on = 0;
    endtask

    longint worst_probe_wait;

    task automatic test_fairness();
      int sets [$];
      sets = '{10, 11};
      use_sets(sets);
      write_chunk_masks(sets);
      default_map();
      ports_ready(100);
      lanes_gap(0);

      // Slice step: three ports want two return lanes of slice 0.
      fairness_probe(2, neighbor_bit(0) | neighbor_bit(1), 11);
      fairness_probe(2, neighbor_bit(0) | neighbor_bit(1), 10);

      // The same, with the probe's port also busy in another slice, where it
      // retries each time that slice 0 refuses it.
      fairness_probe(2, neighbor_bit(0) | neighbor_bit(1) | neighbor_bit(elsewhere_on_port(2)), 11);

      // Port step: four neighbors of different slices share port 0.
      for (int s = 0; s < SLICES; s++)
        write_map(s * N + 1, 0);
      fairness_probe(3 * N + 1, neighbor_bit(1) | neighbor_bit(N + 1) | neighbor_bit(2 * N + 1), 10);
      default_map();

      // Port step, with the probe's port not ready one cycle in four while
      // another slice pulls it. Each phase of the gap meets the allocator's
      // turns at another place, and in one of them the port has no builder
      // credit in the cycle of its own turn.
      for (int phase = 0; phase < 4; phase++) begin
        port_gap[0] = phase;
        fairness_probe(0, neighbor_bit(elsewhere_on_port(0)), sets[phase % 2]);
      end
      port_gap[0] = -1;

      // Port step, every neighbor at every place of every port
      worst_probe_wait = 0;
      for (int shift = 0; shift < PORTS; shift++) begin
        for (int g = 0; g < NEIGHBORS; g++)
          write_map(g, (g + shift) % PORTS);
        for (int place = 0; place < (NEIGHBORS + PORTS - 1) / PORTS; place++)
          port_sweep_probe(place, sets[place % 2]);
        drain(4000);
      end
      note($sformatf("fairness: longest wait of a probe copy behind busy neighbors on its port %0d cycles", worst_probe_wait));
      default_map();

      // Slice step, two neighbors of one slice on every pair of ports
      if (N >= 2)
        for (int s = 0; s < SLICES; s++)
          for (int a = 0; a < PORTS; a++)
            for (int b = a + 1; b < PORTS; b++)
              slice_pair_rate(s, a, b, sets[(a + b) % 2]);
      default_map();
    endtask

    // TEST: SLICE SHARE
    // Only one slice is hit, every lookup brings each of its ports the same
    // number of copies, and the slice must return two copies a cycle.
    function automatic string share_ports_text(int ports [$]);
      int copies [PORTS];
      int listed [$];
      string text;
      for (int p = 0; p < PORTS; p++)
        copies[p] = 0;
      foreach (ports[k])
        copies[ports[k]]++;
      for (int p = 0; p < PORTS; p++)
        if (copies[p] > 0)
          listed.push_back(p);
      text = "";
      foreach (listed[k])
        text = {text, k == 0 ? "" : k == listed.size() - 1 ? " and " : ", ", $sformatf("%0d", listed[k])};
      if (copies[listed[0]] == 1)
        return {text, ", one copy each"};
      return $sformatf("%s, %0d copies each", text, copies[listed[0]]);
    endfunction

    // One neighbor of slice s for each entry of ports. Neighbors already on
    // the port are taken first, so that few map entries are written.
    task automatic slice_share_case(int s, int ports [$]);
      bit [NEIGHBORS-1:0] targets;
      int chosen [$];
      longint count;
      int window;

      targets = '0;
      foreach (ports[k])
        chosen.push_back(-1);
      foreach (ports[k])
        for (int g = s * N; g < s * N + N && chosen[k] < 0; g++)
          if (!targets[g] && model.map_port(g) == ports[k]) begin
            chosen[k] = g;
            targets[g] = 1;
          end
      foreach (ports[k])
        for (int g = s * N; g < s * N + N && chosen[k] < 0; g++)
          if (!targets[g]) begin
            chosen[k] = g;
            targets[g] = 1;
          end
      foreach (ports[k])
        write_map(chosen[k], ports[k]);

      window = 1000;
      traffic(KIND_ALL, targets);
      measure_copies(50, window, count);
      note($sformatf("slice_share: slice %0d, ports %s: %s", s, share_ports_text(ports), rate_text(count, window)));
      if (100 * count < longint'(RATE_PERCENT * RETURN_LANES * window))
        fail($sformatf("slice_share: slice %0d returned %s to ports %s, below %0d %% of %0d a cycle", s,
                       rate_text(count, window), share_ports_text(ports), RATE_PERCENT, RETURN_LANES));
      drain(3000);
    endtask

    task automatic test_slice_share();
      int sets [$];
      int pairs [$];
      int ports [$];

      if (cycle + 150000 > watchdog_cycles)
        watchdog_cycles = cycle + 150000;

      // The sets of test fairness, so that a run chained behind it writes no
      // mask here.
      sets = '{10, 11};
      use_sets(sets);
      for (int g = 0; g < NEIGHBORS; g++)
        foreach (sets[k])
          if (!model.mask_certain(g, sets[k]) || model.mask_union(g, sets[k]) != chunk(g))
            write_mask(g, sets[k], chunk(g));
      ports_ready(100);
      lanes_gap(0);

      // Each pair keeps a port of the one before, so two map entries change
      // from one pair to the next.
      pairs = '{0, 1, 0, 2, 1, 2, 1, 3, 0, 3, 2, 3};

      for (int s = 0; s < SLICES; s++) begin
        // Three ports, one copy each
        for (int left_out = PORTS - 1; left_out >= 0; left_out--) begin
          ports.delete();
          for (int p = 0; p < PORTS; p++)
            if (p != left_out)
              ports.push_back(p);
          slice_share_case(s, ports);
        end

        if (N >= 4) begin
          // Four ports, one copy each
          ports.delete();
          for (int p = 0; p < PORTS; p++)
            ports.push_back(p);
          slice_share_case(s, ports);

          // Two ports, two copies each
          for (int k = 0; k < pairs.size(); k += 2) begin
            ports = '{pairs[k], pairs[k], pairs[k + 1], pairs[k + 1]};
            slice_share_case(s, ports);
          end
        end
      end
      default_map();
    endtask

    // TEST: DIRECTED
    // Lookups that make no copy show a receive credit lost in a reset.
    task automatic rates_after_reset(string text);
      longint count;
      few_percent = 0;
      traffic(KIND_FEW, all_neighbors());
      measure_lookups(60, 300, count);
      check_rate({"lookups ", text}, count, 300, 2.0);
      traffic(KIND_ALL, all_neighbors());
      measure_copies(100, 300, count);
      check_rate({"copies ", text}, count, 300, 4.0);
      drain(3000);
      few_percent = 25;
    endtask

    task automatic test_directed();
      int sets [$];
      real phases [$];
      int g;
      int answer;

      sets = '{12, 13, 76, 77};
      use_sets(sets);
      write_chunk_masks(sets);
      ports_ready(100);
      lanes_gap(0);
      rates_after_reset("after the first reset");

      // RESET PIN BETWEEN EDGES, BOTH LANES VALID
      phases = '{0.1, 0.3, 0.45, 0.55, 0.7, 0.9};
      foreach (phases[k]) begin
        ports_ready(k % 2 == 1 ? 60 : 100);
        traffic(k % 3 == 0 ? KIND_ALL : KIND_RANDOM, all_neighbors());
        wait_cycles(range(20, 120));
        core_reset_pulse(phases[k], period_ns * (3.0 + real'(k) * 1.37));
        wait_cycles(30);
      end
      ports_ready(100);
      drain(4000);
      rates_after_reset("after resets in traffic");

      // RESET WITH THE ENGINE FULL AND EVERY CREDIT OUT
      fill_engine(sets[0], sets[1]);
      core_reset_pulse(0.35, 6.0);
      ports_ready(100);
      wait_cycles(20);
      drain(4000);
      rates_after_reset("after a reset of a full engine");

      // MAP WRITE AT A CORE RESET
      g = range(0, NEIGHBORS - 1);
      ports_ready(0);
      lane_queue[0].push_back(descriptor(12, hit_bits(12, neighbor_bit(g), 2)));
      wait_cycles(30);
      command_start(1, g / N, g % N, 0, '0, (g + 1) % PORTS);
      core_reset_pulse(0.5, 20.0);
      ports_ready(100);
      command_finish(ANSWER_DROPPED, 5000, answer);
      traffic(KIND_ALL, all_neighbors());
      wait_cycles(100);
      drain(3000);

      // MAP BACK AT ITS DEFAULT AFTER A CORE RESET
      for (int k = 0; k < 6; k++) begin
        g = range(0, NEIGHBORS - 1);
        write_map(g, (g + 1 + k % 3) % PORTS);
      end
      traffic(KIND_ALL, all_neighbors());
      wait_cycles(50);
      core_reset_pulse(0.65, 10.0);
      wait_cycles(100);
      drain(3000);

      // MAP WRITES WHILE LOOKUPS KEEP ARRIVING
      ports_ready(70);
      traffic(KIND_ALL, all_neighbors());
      for (int k = 0; k < 4; k++) begin
        wait_cycles(range(10, 50));
        write_map(range(0, NEIGHBORS - 1), range(0, PORTS - 1));
      end
      ports_ready(100);
      drain(4000);
      default_map();
      rates_after_reset("after map writes");
    endtask

    // TEST: RESET PULSES
    // rst_n falls a fraction of a period after one edge of clk and rises a
    // fraction after the edge that lies the given number of edges later, so
    // exactly that many edges sample it low. The monitor then checks ready
    // and valid after the third edge, ready again after the third edge since
    // the rise, and that no copy of a lost descriptor leaves.
    task automatic core_reset_edges(int edges, real fall_phase, real rise_phase);
      @(posedge clk);
      #(period_ns * fall_phase);
      rst_n = 0;
      repeat (edges) @(posedge clk);
      #(period_ns * rise_phase);
      rst_n = 1;
    endtask

    // presetn the same way on pclk. Edge e is the one before the fall.
    task automatic apb_reset_edges(input int edges, output longint edge_before);
      @(posedge pclk);
      #3.3;
      edge_before = pclk_count;
      presetn = 0;
      repeat (edges) @(posedge pclk);
      #4.1;
      presetn = 1;
    endtask

    function automatic real edge_phase();
      return 0.1 + 0.8 * real'(range(0, 1000)) / 1000.0;
    endfunction

    function automatic void random_ports();
      for (int p = 0; p < PORTS; p++)
        port_ready[p] = range(30, 100);
    endfunction

    // One APB reset with accesses around it. Reads whose access phase ends
    // by edge e+3 complete as usual. The first access after the reset sets up
    // on the first pclk edge after the rise plus gap edges; at gap 0 it may
    // take one wait state. Variant 0 leaves DONE set before the reset,
    // variant 1 a command in flight, and in variant 2 the first access is
    // the CMD write of the next command.
    task automatic apb_pulse_case(int edges, int gap, int variant, int sets [$]);
      int g;
      int set;
      int answer;
      bit [BITS-1:0] mask;
      bit [31:0] value;
      bit busy;
      bit done;
      bit dropped;
      longint edge_before;
      longint first_edge;
      int word;

      g = range(0, NEIGHBORS - 1);
      set = sets[range(0, sets.size() - 1)];
      mask = chunk(g) & random_bits();
      case (variant)
        0: write_mask(g, set, mask);
        1: command_start(0, g / N, g % N, set, mask, 0);
        default: begin
          write_mask(g, set, chunk(g));
          write_mask_words(mask);
        end
      endcase

      @(posedge pclk);
      #1;
      apb_last_count = pclk_count;
      edge_before = -1;
      fork
        apb_reset_edges(edges, edge_before);
        begin
          apb_expect(ADDR_CONFIG, CONFIG_VALUE);
          if (edges >= 2 || gap > 0) begin
            word = range(0, BITS / 32 - 1);
            apb_expect(ADDR_MASK0 + 12'(4 * word), mask_shadow[word]);
          end
        end
      join

      // The answer of the last command is gone, and one in flight is lost to software.
      answer_held = 2'b00;
      answer_held_known = 1;
      if (cmd_outstanding) begin
        model.command_lost();
        cmd_outstanding = 0;
      end

      first_edge = edge_before + edges + 1 + gap;
      while (pclk_count < first_edge) begin
        @(posedge pclk);
        #1;
      end
      apb_last_count = pclk_count;
      apb_waits_allowed = gap == 0 ? 1 : 0;
      note($sformatf("presetn low on %0d pclk edge(s) from edge %0d, first access set up at edge %0d, variant %0d",
                     edges, edge_before + 1, first_edge, variant));

      if (variant == 2) begin
        model.command_issue(0, g / N, g % N, set, mask, 0);
        cmd_reset_seen = 0;
        cmd_outstanding = 1;
        apb_write(ADDR_CMD, cmd_word(0, g / N, g % N, set, 0), 0);
        cmd_shadow = cmd_word(0, g / N, g % N, set, 0);
        command_finish(ANSWER_DONE, 5000, answer);
      end else begin
        read_status(busy, done, dropped);
        if (done || dropped || busy && variant == 0)
          fail($sformatf("first access after presetn: STATUS BUSY %b DONE %b DROPPED %b", busy, done, dropped));
        wait_not_busy(5000);
        expect_status(0, 0, 0, "after presetn once the core is idle");
        for (int w = 0; w < BITS / 32; w++)
          apb_expect(ADDR_MASK0 + 12'(4 * w), mask_shadow[w]);
        apb_expect(ADDR_CMD, cmd_shadow & CMD_FIELDS);
        write_mask(g, set, chunk(g) & random_bits());
      end
      expect_status(0, 1, 0, "command after presetn");
    endtask

    task automatic test_reset_pulse();
      int sets [$];
      int widths [$];
      int g;
      int set;
      int answer;

      sets = '{24, 25};
      use_sets(sets);
      write_chunk_masks(sets);
      lanes_gap(0);
      traffic(KIND_SPREAD, all_neighbors());

      // CORE RESET IN TRAFFIC
      widths = '{1, 1, 2, 1, 1, 3, 1, 1, 2, 1, 1, 3};
      foreach (widths[k]) begin
        random_ports();
        wait_cycles(range(40, 300));
        core_reset_edges(widths[k], edge_phase(), edge_phase());
        note($sformatf("rst_n low on %0d clk edge(s) from cycle %0d", widths[k], cycle - widths[k] + 1));
        wait_cycles(range(1, 40));
      end
      ports_ready(100);
      drain(4000);

      // CORE RESET OF A FULL ENGINE WITH A COMMAND HELD
      for (int k = 0; k < 3; k++) begin
        g = range(0, NEIGHBORS - 1);
        set = sets[k % 2];
        fill_engine(sets[0], sets[1]);
        command_start(0, g / N, g % N, set, chunk(g) & random_bits(), 0);
        wait_cycles(60);
        core_reset_edges(k + 1, edge_phase(), edge_phase());
        note($sformatf("rst_n low on %0d clk edge(s) from cycle %0d, engine full, mask write held", k + 1, cycle - k));
        ports_ready(100);
        command_finish(ANSWER_DROPPED, 5000, answer);
        wait_cycles(50);
        drain(4000);
        write_mask(g, set, chunk(g));
        traffic(KIND_SPREAD, all_neighbors());
        wait_cycles(100);
      end

      // APB RESET IN TRAFFIC
      random_ports();
      traffic(KIND_SPREAD, all_neighbors());
      widths = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 3, 2};
      foreach (widths[k])
        apb_pulse_case(widths[k], k / 3 % 3, k % 3, sets);
      ports_ready(100);
      drain(4000);
    endtask

    // TEST: DROP ORDER
    // Each mask write is held behind a full engine and dropped by a core
    // reset. rst_n is low on three clk edges, the last one C, and the APB
    // clock slips so that its edges fall at an offset from C that steps
    // through the pclk period from one command to the next. The answer,
    // which follows C by a fixed number of clk cycles, then meets pclk at
    // every phase. Without a delay on the result path the test must pass;
    // make check-drop-order delays it.
    task automatic test_drop_order();
      int sets [$];
      int commands;
      int g;
      int set;
      int answer;
      int read_done;
      int read_dropped;
      realtime first_edge;
      realtime reset_edge;
      real offset;
      real slip;

      if (!$value$plusargs("commands=%d", commands))
        commands = 500;
      watchdog_cycles = cycle + 1000 * longint'(commands) + 20000;
      sets = '{16, 17};
      use_sets(sets);
      write_chunk_masks(sets);
      read_done = 0;
      read_dropped = 0;
      for (int k = 0; k < commands; k++) begin
        g = range(0, NEIGHBORS - 1);
        set = sets[k % 2];
        fill_engine(sets[0], sets[1]);
        command_start(0, g / N, g % N, set, chunk(g), 0);
        wait_cycles(20);

        // The slip applies to the low phase that starts 5 ns after the last
        // rising edge P, so it is set while pclk is high. rst_n falls after
        // the first clk edge past P + 8 ns, so the answer comes after P + 10 ns,
        // where the slipped edges are.
        @(posedge pclk);
        #1;
        first_edge = last_clk_edge + period_ns * $ceil((last_pclk_edge + 8.0 - last_clk_edge) / period_ns);
        reset_edge = first_edge + 3.0 * period_ns;
        offset = 10.0 * real'(k) / real'(commands);
        slip = reset_edge + offset - (last_pclk_edge + 10.0);
        while (slip < 0.0)
          slip += 10.0;
        while (slip >= 10.0)
          slip -= 10.0;
        pclk_slip_ns = slip;
        #(first_edge - $realtime - period_ns / 4.0);
        @(posedge clk);
        if ($realtime > first_edge + 0.002 || $realtime < first_edge - 0.002)
          fail($sformatf("drop order: clk edge at %0.3f ns, expected at %0.3f ns", $realtime, first_edge));
        #(period_ns / 2.0);
        rst_n = 0;
        #(reset_edge + period_ns / 2.0 - $realtime);
        rst_n = 1;

        ports_ready(100);
        command_finish(ANSWER_ANY, 5000, answer);
        if (answer == ANSWER_DONE) begin
          read_done++;
          fail($sformatf("drop order: command %0d (%h), held in the core when rst_n fell, read DONE (pclk edges %0.3f ns after the last clk edge with rst_n low)",
                         k, cmd_shadow, offset));
        end else if (answer == ANSWER_DROPPED) begin
          read_dropped++;
        end
        drain(3000);
      end
      note($sformatf("drop order: %0d commands dropped by a core reset, %0d read DROPPED, %0d read DONE",
                     commands, read_dropped, read_done));
    endtask

    // TEST: LOADED RATE
    // Each cycle every port leaves out one of its neighbors, drawn anew, and
    // the lookups hit the others. Every lookup then brings each port the same
    // number of copies, while the ports' picks keep moving between slices.
    function automatic bit [NEIGHBORS-1:0] loaded_targets();
      int on_port [PORTS][$];
      int left_out;
      bit [NEIGHBORS-1:0] targets;
      for (int g = 0; g < NEIGHBORS; g++)
        on_port[model.map_port(g)].push_back(g);
      targets = '0;
      for (int p = 0; p < PORTS; p++) begin
        left_out = range(0, on_port[p].size() - 1);
        foreach (on_port[p][k])
          if (k != left_out)
            targets[on_port[p][k]] = 1;
      end
      return targets;
    endfunction

    // NEIGHBORS / PORTS neighbors on every port, from any slices
    task automatic shuffled_map();
      int order [NEIGHBORS];
      int pick;
      int swap;
      for (int g = 0; g < NEIGHBORS; g++)
        order[g] = g;
      for (int g = NEIGHBORS - 1; g > 0; g--) begin
        pick = range(0, g);
        swap = order[g];
        order[g] = order[pick];
        order[pick] = swap;
      end
      for (int k = 0; k < NEIGHBORS; k++)
        write_map(order[k], k % PORTS);
    endtask

    // 200 cycles to fill the engine, then the measured ones
    task automatic loaded_phase(string name, int cycles);
      traffic(KIND_ALL, loaded_targets());
      for (int c = 0; c < 200 + cycles; c++) begin
        if (c == 200)
          rate_begin();
        traffic_targets = loaded_targets();
        wait_cycles(1);
      end
      rate_end(name);
      drain(4000);
    endtask

    task automatic test_loaded_rate();
      int sets [$];
      sets = '{60, 61};
      use_sets(sets);
      write_chunk_masks(sets);
      ports_ready(100);
      lanes_gap(0);
      loaded_phase("default map", 4000);
      shuffled_map();
      loaded_phase("shuffled map", 4000);
      default_map();
    endtask

    // ROTATIONS UNDER LOAD
    // Copies that one lookup with these targets brings each port and asks of
    // each slice
    function automatic void pattern_load(input bit [NEIGHBORS-1:0] targets, output int on_port [PORTS],
                                         output int of_slice [SLICES]);
      for (int p = 0; p < PORTS; p++)
        on_port[p] = 0;
      for (int s = 0; s < SLICES; s++)
        of_slice[s] = 0;
      for (int g = 0; g < NEIGHBORS; g++)
        if (targets[g]) begin
          on_port[model.map_port(g)]++;
          of_slice[g / N]++;
        end
    endfunction

    // Neighbors by port, "-" for a port without one
    function automatic string pattern_text(bit [NEIGHBORS-1:0] targets);
      string text;
      string on_port;
      text = "";
      for (int p = 0; p < PORTS; p++) begin
        on_port = "";
        for (int g = 0; g < NEIGHBORS; g++)
          if (targets[g] && model.map_port(g) == p)
            on_port = {on_port, on_port == "" ? "" : " ", $sformatf("%0d", g)};
        text = {text, p == 0 ? "" : ", ", on_port == "" ? "-" : on_port};
      end
      return {"{", text, "}"};
    endfunction

    function automatic string rotation_text(bit [NEIGHBORS-1:0] rotation [$]);
      string text;
      text = "";
      foreach (rotation[k])
        text = {text, k == 0 ? "" : " ", pattern_text(rotation[k])};
      return text;
    endfunction

    // Both lanes hold a descriptor in every cycle, each on a set drawn from
    // those in use. The patterns are handed out in turn as the lanes are
    // topped up, the shorter lane first, so the lanes take alternate turns.
    task automatic rotation_run(string name, bit [NEIGHBORS-1:0] rotation [$], int fill, int cycles);
      int turn;
      int lane;
      int set;
      traffic_on = 0;
      turn = 0;
      for (int c = 0; c < fill + cycles; c++) begin
        if (c == fill)
          rate_begin();
        while (lane_queue[0].size() < traffic_depth || lane_queue[1].size() < traffic_depth) begin
          lane = lane_queue[1].size() < lane_queue[0].size() ? 1 : 0;
          set = pick_set(2);
          lane_queue[lane].push_back(descriptor(set, hit_bits(set, rotation[turn % rotation.size()], 3)));
          turn++;
        end
        wait_cycles(1);
      end
      rate_end(name);
    endtask

    // The lanes are offered in step. A lane holds its next descriptor back
    // until the other lane's has been taken, and the two descriptors of a
    // pair hit the same pattern, so the engine takes the rotation with each
    // pattern twice in a row whichever lane it takes first.
    task automatic step_run(string name, bit [NEIGHBORS-1:0] rotation [$], int fill, int cycles);
      int turn [LANES];
      int set;
      traffic_on = 0;
      wait_lanes_empty(2000);
      lanes_in_step = 1;
      for (int lane = 0; lane < LANES; lane++)
        turn[lane] = 0;
      for (int c = 0; c < fill + cycles; c++) begin
        if (c == fill)
          rate_begin();
        for (int lane = 0; lane < LANES; lane++)
          while (lane_queue[lane].size() < traffic_depth) begin
            set = pick_set(2);
            lane_queue[lane].push_back(descriptor(set, hit_bits(set, rotation[turn[lane] % rotation.size()], 3)));
            turn[lane]++;
          end
        wait_cycles(1);
      end
      rate_end(name);
      wait_lanes_empty(2000);
      lanes_in_step = 0;
    endtask

    // Patterns of four neighbors, listed by port. Each must bring every port
    // one copy on the default map and ask no slice for more than two, and
    // one slice must give two copies in every pattern.
    function automatic bit listed_rotation(string test, int listed [$], output bit [NEIGHBORS-1:0] rotation [$]);
      bit [NEIGHBORS-1:0] targets;
      bit [SLICES-1:0] busy;
      int on_port [PORTS];
      int of_slice [SLICES];
      int g;
      bit broken;

      rotation.delete();
      broken = listed.size() == 0 || listed.size() % PORTS != 0;
      if (broken)
        fail($sformatf("%s: %0d neighbors listed, not four a pattern", test, listed.size()));
      busy = '1;
      for (int k = 0; k < listed.size() / PORTS; k++) begin
        targets = '0;
        for (int c = 0; c < PORTS; c++) begin
          g = listed[k * PORTS + c];
          if (g < 0 || g >= NEIGHBORS) begin
            fail($sformatf("%s: pattern %0d names neighbor %0d, outside 0 to %0d", test, k, g, NEIGHBORS - 1));
            broken = 1;
          end else begin
            targets[g] = 1;
          end
        end
        pattern_load(targets, on_port, of_slice);
        for (int p = 0; p < PORTS; p++)
          if (on_port[p] != 1) begin
            fail($sformatf("%s: pattern %s brings port %0d %0d copies, not one", test, pattern_text(targets), p, on_port[p]));
            broken = 1;
          end
        for (int s = 0; s < SLICES; s++) begin
          if (of_slice[s] > RETURN_LANES) begin
            fail($sformatf("%s: pattern %s asks slice %0d for %0d copies, more than %0d", test, pattern_text(targets), s,
                           of_slice[s], RETURN_LANES));
            broken = 1;
          end
          if (of_slice[s] != RETURN_LANES)
            busy[s] = 0;
        end
        rotation.push_back(targets);
      end
      if (!broken && busy == '0) begin
        fail($sformatf("%s: no slice gives two copies in every pattern of %s", test, rotation_text(rotation)));
        broken = 1;
      end
      return !broken;
    endfunction

    // Chunk masks on two sets of different parity, the default map and every
    // port ready. Returns the cycles to measure.
    task automatic rotation_setup(int sets [$], output int cycles);
      if (!$value$plusargs("cycles=%d", cycles))
        cycles = 12000;
      if (cycle + longint'(cycles) + 40000 > watchdog_cycles)
        watchdog_cycles = cycle + longint'(cycles) + 40000;
      use_sets(sets);
      write_chunk_masks(sets);
      default_map();
      ports_ready(100);
      lanes_gap(0);
    endtask

    // TEST: SLICE ROTATION
    // Every lookup brings each port one copy on the default map, and one slice
    // gives two of them in every lookup, to a pair of ports that changes along
    // the rotation. Both lanes are topped up from the rotation in turn.
    task automatic test_slice_rotation();
      int listed [$];
      bit [NEIGHBORS-1:0] rotation [$];
      int cycles;

      case (N)
        // Slice 1 gives two copies a lookup, to ports 0 and 1, 0 and 3, then 1 and 3 twice, and slice 2 two in the last pattern.
        3: listed = '{4, 5, 2, 11, 4, 9, 6, 3, 0, 5, 10, 3, 8, 5, 6, 3};
        // Slice 0 gives two copies a lookup.
        4: listed = '{0, 1, 14, 11, 12, 1, 2, 7, 12, 13, 2, 3};
        // Slice 1 gives two copies a lookup.
        5: listed = '{12, 9, 2, 7, 8, 1, 14, 7, 0, 9, 2, 7, 8, 1, 6, 11, 4, 1, 6, 7};
        default: begin
          fail($sformatf("slice_rotation: no rotation for N = %0d", N));
          return;
        end
      endcase
      rotation_setup('{56, 57}, cycles);
      if (!listed_rotation("slice_rotation", listed, rotation))
        return;

      rotation_run($sformatf("rotation %s, %0d cycles", rotation_text(rotation), cycles), rotation, 0, cycles);
      drain(4000);
    endtask

    // TEST: STEP ROTATION
    // Rotations of the same kind as in slice_rotation, offered with the lanes
    // in step, so the engine takes each pattern twice in the listed order.
    task automatic test_step_rotation();
      int listed [$];
      bit [NEIGHBORS-1:0] rotation [$];
      int cycles;

      case (N)
        // Slice 1 gives two copies a lookup, to ports 0 and 1, 0 and 3, 1 and 3, 0 and 1, then 1 and 3.
        3: listed = '{4, 5, 2, 7, 4, 9, 6, 3, 0, 5, 10, 3, 4, 5, 10, 11, 8, 5, 2, 3};
        // Slice 2 gives two copies a lookup, to ports 0 and 1 in four patterns and to ports 2 and 3 in the last.
        4: listed = '{8, 9, 2, 3, 8, 9, 14, 3, 8, 9, 6, 7, 8, 9, 14, 7, 0, 13, 10, 11};
        // Slice 0 gives two copies a lookup, to ports 0 and 1 in four patterns, then 0 and 2, 1 and 3, 0 and 2, 2 and 3.
        5: listed = '{0, 1, 14, 11, 0, 1, 18, 7, 0, 1, 10, 7, 4, 1, 6, 11, 4, 13, 2, 19, 8, 1, 18, 3, 0, 9, 2, 19,
                      16, 13, 2, 3};
        default: begin
          fail($sformatf("step_rotation: no rotation for N = %0d", N));
          return;
        end
      endcase
      rotation_setup('{58, 59}, cycles);
      if (!listed_rotation("step_rotation", listed, rotation))
        return;

      step_run($sformatf("rotation %s in step, %0d cycles", rotation_text(rotation), cycles), rotation, 0, cycles);
      drain(4000);
    endtask

  endclass

  bre_sequence run;

  // MAIN
  initial begin : main
    model = new();
    run = new();
    bench_errors = 0;
    cycle = 0;
    watchdog_cycles = 150000;
    checks_on = 0;
    apb_checks_on = 0;
    next_handle = 0;
    pclk_count = 0;
    apb_last_count = -1;
    mask_shadow_known = 0;
    cmd_shadow = 0;
    answer_held = 2'b00;
    answer_held_known = 1;
    cmd_outstanding = 0;
    cmd_reset_seen = 0;
    accepted_count = 0;
    copy_count = 0;
    both_stalled_edges = 0;
    core_resets = 0;
    first_cycle_pairs = 0;
    probe_armed = 0;
    record_accepts = 0;
    rate_on = 0;
    rate_used = 0;
    lanes_in_step = 0;
    rate_floor_ppm = RATE_PERCENT * 10000;
    apb_waits_allowed = 0;
    last_reset_edge = -1;
    run_port_worst.known = 0;
    run_engine_worst.known = 0;
    since_release = 0;
    sync_first = 0;
    sync_second = 0;
    reset_edge_before = 1;
    p_sync_first = 0;
    p_sync_second = 0;
    p_quiet = 1;
    for (int p = 0; p < PORTS; p++) begin
      port_ready[p] = 100;
      port_gap[p] = -1;
      held_valid[p] = 0;
    end
    lanes_gap(0);
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    presetn = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    run_name = $test$plusargs("seed=") ? $sformatf("test=%s,seed=%0d", test_name, seed) : $sformatf("test=%s", test_name);
    note($sformatf("test %s seed %0d, N = %0d, clk period %0.3f ns", test_name, seed, N, period_ns));

    // POWER-UP RESET
    repeat (6) @(posedge clk);
    checks_on = 1;
    repeat (4) @(posedge pclk);
    apb_checks_on = 1;
    #2.3;
    presetn = 1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    repeat (4) @(posedge pclk);
    #1;
    apb_last_count = pclk_count;
    run.apb_expect(ADDR_CONFIG, CONFIG_VALUE);
    run.expect_status(0, 0, 0, "after power-up");

    // TESTS
    // A run may chain tests, separated by commas, each on the engine that the one
    // before left, drained.
    begin
      string tests [$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (tests[t]) begin
        if (t > 0)
          run.drain(10000);
        case (tests[t])
          "workload": run.test_workload();
          "random": run.test_random();
          "core_reset": run.test_core_reset();
          "apb_reset": run.test_apb_reset();
          "reset_pulse": run.test_reset_pulse();
          "drop_order": run.test_drop_order();
          "races": run.test_races();
          "order": run.test_order();
          "reserved": run.test_reserved();
          "fairness": run.test_fairness();
          "slice_share": run.test_slice_share();
          "directed": run.test_directed();
          "loaded_rate": run.test_loaded_rate();
          "slice_rotation": run.test_slice_rotation();
          "step_rotation": run.test_step_rotation();
          default: fail($sformatf("unknown test %s", tests[t]));
        endcase
      end
    end

    // RATE FIGURE
    if (rate_used) begin
      if (!run_port_worst.known && !run_engine_worst.known)
        fail("rate: no measured window offered a cycle to any port");
      note($sformatf("rate %s: worst port %s, engine %s", run_name, port_worst_text(run_port_worst),
                     engine_worst_text(run_engine_worst)));
      if (run_port_worst.known)
        $display("FIGURE rate_worst_port %s", share_text(run_port_worst));
      if (run_engine_worst.known)
        $display("FIGURE rate_worst_engine %s", share_text(run_engine_worst));
    end

    // FINAL DRAIN
    ports_ready(100);
    lanes_gap(0);
    run.drain(10000);
    model.check_drained();
    run.wait_cycles(4);
    for (int i = 0; i < LANES; i++)
      if (!s_desc_ready[i])
        fail($sformatf("desc%0d_ready low on an idle engine", i));
    run.wait_not_busy(100);
    note($sformatf("%0d lookups accepted, %0d copies checked, %0d core resets (%0d with both lanes offered in the first cycle after), %0d cycles",
                   model.lookups, model.copies, core_resets, first_cycle_pairs, cycle));
    if ((test_name == "core_reset" || test_name == "directed" || test_name == "reset_pulse") && first_cycle_pairs == 0)
      fail("no core reset ended with descriptors offered on both lanes in its first cycle");
    if (bench_errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bench_errors + model.errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
