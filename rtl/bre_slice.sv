// Replication slice: mask RAMs, lookup AND, neighbor queues and return lanes.
module bre_slice
  import bre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slice_id,

  // BROADCAST
  input  logic                  bc0_valid,
  input  logic                  bc0_write,
  input  logic [DESC_W-1:0]     bc0_data,
  input  logic                  bc1_valid,
  input  logic                  bc1_write,
  input  logic [DESC_W-1:0]     bc1_data,
  input  logic                  bc_older,
  output logic                  bc_credit,

  // REQUESTS, GRANTS AND RETURN LANES
  output logic [COUNT_W*N-1:0]  req_count,
  input  logic [2*N-1:0]        grant,
  output logic                  ret0_valid,
  output logic [COPY_W-1:0]     ret0_data,
  output logic                  ret1_valid,
  output logic [COPY_W-1:0]     ret1_data,

  // SCAN
  input  logic                  scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic                           pop;
  logic [1:0]                     head_lookup;
  logic [1:0][DESC_W-1:0]         head_data;
  logic [1:0][DESC_W-1:0]         stage_data;
  logic [1:0][N-1:0]              ram_enable;
  logic [1:0][N-1:0]              ram_write;
  logic [1:0][N-1:0][BITS-1:0]    ram_data;
  logic [1:0]                     stage_lookup;
  logic                           stage_older;
  logic [N-1:0][1:0]              hit;
  logic [N-1:0][1:0][DESC_W-1:0]  result;
  logic [N-1:0][COUNT_W-1:0]      queue_count;
  logic [N-1:0][DESC_W-1:0]       queue_head;
  logic [N-1:0]                   queue_pop;

  // RECEIVE FIFO
  bre_slice_rx u_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_id     (slice_id),
    .bc0_valid    (bc0_valid),
    .bc0_write    (bc0_write),
    .bc0_data     (bc0_data),
    .bc1_valid    (bc1_valid),
    .bc1_write    (bc1_write),
    .bc1_data     (bc1_data),
    .bc_older     (bc_older),
    .bc_credit    (bc_credit),
    .queue_count  (queue_count),
    .queue_leaving (queue_pop),
    .stage_lookup (stage_lookup),
    .pop          (pop),
    .head_lookup  (head_lookup),
    .head_data    (head_data),
    .stage_data   (stage_data),
    .stage_older  (stage_older),
    .ram_enable   (ram_enable),
    .ram_write    (ram_write)
  );

  // MASK RAMS AND NEIGHBOR QUEUES
  for (genvar n = 0; n < N; n++) begin : gen_neighbor
    bre_mask_ram u_ram_even (
      .clk        (clk),
      .enable     (ram_enable[0][n]),
      .write      (ram_write[0][n]),
      .address    (head_data[0][BITS+1 +: SET_W-1]),
      .write_data (head_data[0][BITS-1:0]),
      .read_data  (ram_data[0][n])
    );

    bre_mask_ram u_ram_odd (
      .clk        (clk),
      .enable     (ram_enable[1][n]),
      .write      (ram_write[1][n]),
      .address    (head_data[1][BITS+1 +: SET_W-1]),
      .write_data (head_data[1][BITS-1:0]),
      .read_data  (ram_data[1][n])
    );

    bre_neighbor_queue u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .lookup   (stage_lookup),
      .hit      (hit[n]),
      .older    (stage_older),
      .incoming (result[n]),
      .pop      (queue_pop[n]),
      .head     (queue_head[n]),
      .count    (queue_count[n])
    );
  end

  assign req_count = queue_count;

  // MATCH
  bre_match u_match (
    .clk          (clk),
    .rst_n        (rst_n),
    .pop          (pop),
    .head_lookup  (head_lookup),
    .stage_data   (stage_data),
    .ram_data     (ram_data),
    .stage_lookup (stage_lookup),
    .hit          (hit),
    .result       (result)
  );

  // RETURN LANES
  bre_drain u_drain (
    .clk        (clk),
    .rst_n      (rst_n),
    .slice_id   (slice_id),
    .grant      (grant),
    .head       (queue_head),
    .pop        (queue_pop),
    .ret0_valid (ret0_valid),
    .ret0_data  (ret0_data),
    .ret1_valid (ret1_valid),
    .ret1_data  (ret1_data)
  );

  // SCAN
  // The chains are stitched after placement, and the outputs stay low until then.
  assign scan_out = '0;

endmodule
