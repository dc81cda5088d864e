`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam realtime PERIOD = 10ns;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  logic [31:0] pattern [WIDTH];
  logic [WIDTH-1:0] next_in;

  `include "scan_dut.svh"

  always #(PERIOD / 2) clock = ~clock;

  // SHIFT
  // Each chain gets its own 32-bit LFSR. scan_out is sampled at the falling
  // edge before scan_in changes, so a chain of L flops returns the bit
  // driven L cycles earlier.
  initial begin
    for (int chain = 0; chain < WIDTH; chain++) begin
      pattern[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < WIDTH; chain++) begin
        next_in[chain] = pattern[chain][31];
        pattern[chain] = {pattern[chain][30:0], 1'b0} ^ (pattern[chain][31] ? 32'h04C1_1DB7 : 32'h0);
      end
      $display("SCAN %0d %b %b", cycle, next_in, scan_out);
      scan_in = next_in;
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
