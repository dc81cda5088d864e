`timescale 1ns/1ps

// The APB block's copy of the command result, delayed against the done wire.
module bre_result_delay (
  input logic source,
  input logic done,
  input logic pclk
);

  real bound_ns;
  real skew_ns;
  logic delayed;
  realtime done_rose;
  int answers;
  int early_edges;                      // answers with a pclk edge between done and the delayed result
  realtime nearest;

  initial begin
    if (!$value$plusargs("path_bound_ns=%f", bound_ns))
      bound_ns = 0.888;
    if (!$value$plusargs("clock_skew_ns=%f", skew_ns))
      skew_ns = 0.040;
    $display("DELAY result into the APB block %0.3f ns (path bound %0.3f ns, launching clock skew %0.3f ns), done not delayed (%m)",
             bound_ns + skew_ns, bound_ns, skew_ns);
    delayed = 1'b0;
    force u_apb_regs.core_result = delayed;
  end

  always @(source)
    delayed <= #(bound_ns + skew_ns) source;

  // PHASE COVERAGE
  // Time from each rise of done to the next pclk edge
  initial begin
    answers = 0;
    early_edges = 0;
    nearest = 1.0e9;
    done_rose = -1.0;
  end

  always @(posedge done) begin
    done_rose = $realtime;
    answers++;
  end

  always @(posedge pclk)
    if (done_rose >= 0.0) begin
      if ($realtime - done_rose < nearest)
        nearest = $realtime - done_rose;
      if (source === 1'b1 && delayed !== 1'b1)
        early_edges++;
      done_rose = -1.0;
    end

  final
    $display("DELAY %0d answers, %0d with a pclk edge before the delayed result arrived, nearest pclk edge %0.3f ns after done",
             answers, early_edges, nearest);

  // The simulator takes a forced expression's new value only when the force
  // runs again, so it runs on every change.
  always @(delayed)
    force u_apb_regs.core_result = delayed;

endmodule

bind bre_spine bre_result_delay u_result_delay (
  .source (core_result),
  .done   (core_done),
  .pclk   (pclk)
);
