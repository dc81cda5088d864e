// Bayard-BRE top level: the spine and four replication slices.
module bre_top #(
  parameter int N = bre_pkg::N
) (
  input  logic clk,
  input  logic rst_n,

  // DESCRIPTOR LANES
  input  logic desc0_valid,
  output logic desc0_ready,
  input  logic [bre_pkg::DESC_W-1:0] desc0_data,
  input  logic desc1_valid,
  output logic desc1_ready,
  input  logic [bre_pkg::DESC_W-1:0] desc1_data,

  // COPY PORTS
  output logic copy0_valid,
  input  logic copy0_ready,
  output logic [bre_pkg::DESC_W+$clog2(4*N)-1:0] copy0_data,
  output logic copy1_valid,
  input  logic copy1_ready,
  output logic [bre_pkg::DESC_W+$clog2(4*N)-1:0] copy1_data,
  output logic copy2_valid,
  input  logic copy2_ready,
  output logic [bre_pkg::DESC_W+$clog2(4*N)-1:0] copy2_data,
  output logic copy3_valid,
  input  logic copy3_ready,
  output logic [bre_pkg::DESC_W+$clog2(4*N)-1:0] copy3_data,

  // APB
  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // SCAN
  input  logic scan_en,
  input  logic [bre_pkg::TOP_CHAINS-1:0] scan_in,
  output logic [bre_pkg::TOP_CHAINS-1:0] scan_out
);

  localparam int SLICES = bre_pkg::SLICES;
  localparam int DESC_W = bre_pkg::DESC_W;
  localparam int COPY_W = bre_pkg::COPY_W;
  localparam int COUNT_W = bre_pkg::COUNT_W;
  localparam int CHAINS = bre_pkg::SLICE_CHAINS;

  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] bc0_valid;
  logic [SLICES-1:0] bc0_write;
  logic [SLICES*DESC_W-1:0] bc0_data;
  logic [SLICES-1:0] bc1_valid;
  logic [SLICES-1:0] bc1_write;
  logic [SLICES*DESC_W-1:0] bc1_data;
  logic [SLICES-1:0] bc_older;
  logic [SLICES-1:0] bc_credit;
  logic [SLICES*N*COUNT_W-1:0] req_count;
  logic [SLICES*2*N-1:0] grant;
  logic [SLICES*2-1:0] ret_valid;
  logic [SLICES*2*COPY_W-1:0] ret_data;
  logic [SLICES*CHAINS-1:0] slice_scan_in;
  logic [SLICES*CHAINS-1:0] slice_scan_out;

  // SLICE SCAN ENDS
  // The slices' chains pass through the top gated by scan_en at both ends, so that in functional mode the
  // slices' scan pins and the top's scan ports of their chains carry constants.
  assign slice_scan_in = scan_in[SLICES*CHAINS-1:0] & {SLICES*CHAINS{scan_en}};
  assign scan_out[SLICES*CHAINS-1:0] = slice_scan_out & {SLICES*CHAINS{scan_en}};

  // SPINE
  bre_spine u_spine (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .desc0_valid (desc0_valid),
    .desc0_ready (desc0_ready),
    .desc0_data  (desc0_data),
    .desc1_valid (desc1_valid),
    .desc1_ready (desc1_ready),
    .desc1_data  (desc1_data),
    .copy0_valid (copy0_valid),
    .copy0_ready (copy0_ready),
    .copy0_data  (copy0_data),
    .copy1_valid (copy1_valid),
    .copy1_ready (copy1_ready),
    .copy1_data  (copy1_data),
    .copy2_valid (copy2_valid),
    .copy2_ready (copy2_ready),
    .copy2_data  (copy2_data),
    .copy3_valid (copy3_valid),
    .copy3_ready (copy3_ready),
    .copy3_data  (copy3_data),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_in     (scan_in[bre_pkg::TOP_CHAINS-1 -: 5]),
    .scan_out    (scan_out[bre_pkg::TOP_CHAINS-1 -: 5]),
    .slice_rst_n (slice_rst_n),
    .bc0_valid   (bc0_valid),
    .bc0_write   (bc0_write),
    .bc0_data    (bc0_data),
    .bc1_valid   (bc1_valid),
    .bc1_write   (bc1_write),
    .bc1_data    (bc1_data),
    .bc_older    (bc_older),
    .bc_credit   (bc_credit),
    .req_count   (req_count),
    .grant       (grant),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data)
  );

  // SLICE 0
  bre_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .slice_id   (2'd0),
    .bc0_valid  (bc0_valid[0]),
    .bc0_write  (bc0_write[0]),
    .bc0_data   (bc0_data[0*DESC_W +: DESC_W]),
    .bc1_valid  (bc1_valid[0]),
    .bc1_write  (bc1_write[0]),
    .bc1_data   (bc1_data[0*DESC_W +: DESC_W]),
    .bc_older   (bc_older[0]),
    .bc_credit  (bc_credit[0]),
    .req_count  (req_count[0*N*COUNT_W +: N*COUNT_W]),
    .grant      (grant[0*2*N +: 2*N]),
    .ret0_valid (ret_valid[0]),
    .ret0_data  (ret_data[0*COPY_W +: COPY_W]),
    .ret1_valid (ret_valid[1]),
    .ret1_data  (ret_data[1*COPY_W +: COPY_W]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_in[0*CHAINS +: CHAINS]),
    .scan_out   (slice_scan_out[0*CHAINS +: CHAINS])
  );

  // SLICE 1
  bre_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .slice_id   (2'd1),
    .bc0_valid  (bc0_valid[1]),
    .bc0_write  (bc0_write[1]),
    .bc0_data   (bc0_data[1*DESC_W +: DESC_W]),
    .bc1_valid  (bc1_valid[1]),
    .bc1_write  (bc1_write[1]),
    .bc1_data   (bc1_data[1*DESC_W +: DESC_W]),
    .bc_older   (bc_older[1]),
    .bc_credit  (bc_credit[1]),
    .req_count  (req_count[1*N*COUNT_W +: N*COUNT_W]),
    .grant      (grant[1*2*N +: 2*N]),
    .ret0_valid (ret_valid[2]),
    .ret0_data  (ret_data[2*COPY_W +: COPY_W]),
    .ret1_valid (ret_valid[3]),
    .ret1_data  (ret_data[3*COPY_W +: COPY_W]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_in[1*CHAINS +: CHAINS]),
    .scan_out   (slice_scan_out[1*CHAINS +: CHAINS])
  );

  // SLICE 2
  bre_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .slice_id   (2'd2),
    .bc0_valid  (bc0_valid[2]),
    .bc0_write  (bc0_write[2]),
    .bc0_data   (bc0_data[2*DESC_W +: DESC_W]),
    .bc1_valid  (bc1_valid[2]),
    .bc1_write  (bc1_write[2]),
    .bc1_data   (bc1_data[2*DESC_W +: DESC_W]),
    .bc_older   (bc_older[2]),
    .bc_credit  (bc_credit[2]),
    .req_count  (req_count[2*N*COUNT_W +: N*COUNT_W]),
    .grant      (grant[2*2*N +: 2*N]),
    .ret0_valid (ret_valid[4]),
    .ret0_data  (ret_data[4*COPY_W +: COPY_W]),
    .ret1_valid (ret_valid[5]),
    .ret1_data  (ret_data[5*COPY_W +: COPY_W]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_in[2*CHAINS +: CHAINS]),
    .scan_out   (slice_scan_out[2*CHAINS +: CHAINS])
  );

  // SLICE 3
  bre_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .slice_id   (2'd3),
    .bc0_valid  (bc0_valid[3]),
    .bc0_write  (bc0_write[3]),
    .bc0_data   (bc0_data[3*DESC_W +: DESC_W]),
    .bc1_valid  (bc1_valid[3]),
    .bc1_write  (bc1_write[3]),
    .bc1_data   (bc1_data[3*DESC_W +: DESC_W]),
    .bc_older   (bc_older[3]),
    .bc_credit  (bc_credit[3]),
    .req_count  (req_count[3*N*COUNT_W +: N*COUNT_W]),
    .grant      (grant[3*2*N +: 2*N]),
    .ret0_valid (ret_valid[6]),
    .ret0_data  (ret_data[6*COPY_W +: COPY_W]),
    .ret1_valid (ret_valid[7]),
    .ret1_data  (ret_data[7*COPY_W +: COPY_W]),
    .scan_en    (scan_en),
    .scan_in    (slice_scan_in[3*CHAINS +: CHAINS]),
    .scan_out   (slice_scan_out[3*CHAINS +: CHAINS])
  );

endmodule
