`timescale 1ns/1ps

module fourstate_tb;

  localparam int DESC_W = bre_pkg::DESC_W;
  localparam int COPY_W = bre_pkg::COPY_W;
  localparam int CHAINS = bre_pkg::TOP_CHAINS;
  localparam realtime CLK_PERIOD = 0.888ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int RESET_CYCLES = 8;              // of each clock
  localparam int CHECK_CYCLES = 600;            // of clk, after its reset

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc0_valid = 1'b0;
  logic desc0_ready;
  logic [DESC_W-1:0] desc0_data = '0;
  logic desc1_valid = 1'b0;
  logic desc1_ready;
  logic [DESC_W-1:0] desc1_data = '0;
  logic copy0_valid;
  logic copy0_ready = 1'b1;
  logic [COPY_W-1:0] copy0_data;
  logic copy1_valid;
  logic copy1_ready = 1'b1;
  logic [COPY_W-1:0] copy1_data;
  logic copy2_valid;
  logic copy2_ready = 1'b1;
  logic [COPY_W-1:0] copy2_data;
  logic copy3_valid;
  logic copy3_ready = 1'b1;
  logic [COPY_W-1:0] copy3_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bre_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // CONTROL OUTPUTS
  // Each domain's outputs are sampled at its falling edge once its reset has
  // been released.
  logic clk_checking = 1'b0;
  logic pclk_checking = 1'b0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (clk_checking) begin
      clk_samples++;
      if ($isunknown({desc0_ready, desc1_ready, copy0_valid, copy1_valid, copy2_valid, copy3_valid})) begin
        unknown++;
        if (unknown <= 20) begin
          $display("UNKNOWN %.3f ns desc_ready %b%b copy_valid %b%b%b%b", $realtime, desc1_ready, desc0_ready,
                   copy3_valid, copy2_valid, copy1_valid, copy0_valid);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_samples++;
      if ($isunknown({pready, pslverr})) begin
        unknown++;
        if (unknown <= 20) begin
          $display("UNKNOWN %.3f ns pready %b pslverr %b", $realtime, pready, pslverr);
        end
      end
    end
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    @(negedge pclk);
    $display("READ %h prdata %h pready %b pslverr %b", address, prdata, pready, pslverr);
    @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // RESETS
  // Both clocks run from time 0 with every register unknown, and each reset
  // is held low for RESET_CYCLES of its own clock.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    clk_checking <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    @(posedge pclk);
    pclk_checking <= 1'b1;
    repeat (4) @(posedge pclk);
    apb_read(bre_pkg::ADDR_STATUS);
    apb_read(bre_pkg::ADDR_CONFIG);
    apb_read(12'h100);
  end

  initial begin
    wait (clk_checking && pclk_checking);
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("FOURSTATE %0d clk samples, %0d pclk samples, %0d unknown", clk_samples, pclk_samples, unknown);
    $finish;
  end

endmodule
