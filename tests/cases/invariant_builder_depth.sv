// make check-invariants-bad runs this case and expects the builder_depth checker to fire first.
// checker: builder_depth
// run: +test=order
//
// Copy builder 0 is loaded on six edges in a row while its port is held not
// ready, two copies more than it holds.
module bre_case_builder_depth;

  initial begin
    repeat (600) @(posedge bre_tb.clk);
    @(negedge bre_tb.clk);
    force bre_tb.dut.u_spine.g_port[0].u_builder.load = 1'b1;
    force bre_tb.dut.u_spine.g_port[0].u_builder.copy_ready = 1'b0;
    repeat (6) @(negedge bre_tb.clk);
    release bre_tb.dut.u_spine.g_port[0].u_builder.load;
    release bre_tb.dut.u_spine.g_port[0].u_builder.copy_ready;
  end

endmodule

bind bre_tb bre_case_builder_depth u_case ();
