--- a/rtl/bre_slice_rx.sv
+++ b/rtl/bre_slice_rx.sv
@@ -26,20 +26,24 @@
   output logic [1:0][DESC_W-1:0]          stage_data,     // the beat popped at the last edge
   output logic                            stage_older,
   output logic [1:0][N-1:0]               ram_enable,     // [parity][neighbor]
-  output logic [1:0][N-1:0]               ram_write
+  output logic [1:0][N-1:0]               ram_write,
+  output logic [N-1:0]                    neighbor_disable  // 1: the neighbor gets no copies
 );
 
   localparam int CREDIT_W = $clog2(RX_DEPTH + 1);
   localparam int SUM_W = COUNT_W + 1;
   localparam int SLICE_LSB = BITS + SET_W;       // mask write fields in the handle
   localparam int TARGET_LSB = BITS + SET_W + 2;
+  localparam int DISABLE_TARGET = 7;
 
   // WRITE DECODE
   // A mask write is decoded to its RAM as it enters, and a local target of N
-  // or above selects no RAM.
+  // or above selects no RAM. Target 7 is a disable write, which loads the
+  // low mask bits into the neighbor disable register instead.
   logic                 beat_in;
   logic [1:0]           incoming_lookup;
   logic [1:0][N-1:0]    incoming_target;
+  logic [1:0]           incoming_disable;
 
   assign beat_in = bc0_valid | bc1_valid;
   assign incoming_lookup = {bc1_valid & ~bc1_write, bc0_valid & ~bc0_write};
@@ -49,12 +53,16 @@
     assign incoming_target[1][n] = bc1_valid & bc1_write & (bc1_data[SLICE_LSB +: 2] == slice_id) & (bc1_data[TARGET_LSB +: 3] == 3'(n));
   end
 
+  assign incoming_disable[0] = bc0_valid & bc0_write & (bc0_data[SLICE_LSB +: 2] == slice_id) & (bc0_data[TARGET_LSB +: 3] == 3'(DISABLE_TARGET));
+  assign incoming_disable[1] = bc1_valid & bc1_write & (bc1_data[SLICE_LSB +: 2] == slice_id) & (bc1_data[TARGET_LSB +: 3] == 3'(DISABLE_TARGET));
+
   // RECEIVE ENTRIES
   logic [RX_DEPTH-1:0]                    write_pointer;
   logic [RX_DEPTH-1:0]                    read_pointer;
   logic [RX_DEPTH-1:0]                    occupied;
   logic [RX_DEPTH-1:0][1:0]               entry_lookup;
   logic [RX_DEPTH-1:0][1:0][N-1:0]        entry_target;
+  logic [RX_DEPTH-1:0][1:0]               entry_disable;
   logic [RX_DEPTH-1:0][1:0][DESC_W-1:0]   entry_data;
   logic [RX_DEPTH-1:0]                    entry_older;
 
@@ -62,6 +70,7 @@
     logic                   entry_clk;
     logic [1:0]             lookup_q;
     logic [1:0][N-1:0]      target_q;
+    logic [1:0]             disable_q;
     logic [1:0][DESC_W-1:0] data_q;
     logic                   older_q;
 
@@ -75,12 +84,14 @@
     always_ff @(posedge entry_clk) begin
       lookup_q <= incoming_lookup;
       target_q <= incoming_target;
+      disable_q <= incoming_disable;
       data_q <= {bc1_data, bc0_data};
       older_q <= bc_older;
     end
 
     assign entry_lookup[k] = lookup_q;
     assign entry_target[k] = target_q;
+    assign entry_disable[k] = disable_q;
     assign entry_data[k] = data_q;
     assign entry_older[k] = older_q;
   end
@@ -188,20 +199,37 @@
     assign stage_select[c] = stage_copy[c];
   end
 
+  logic [1:0] stage_disable;
+
   always_comb begin
     stage_flat = '0;
     stage_older = 1'b0;
+    stage_disable = '0;
     for (int k = 0; k < RX_DEPTH; k++) begin
       for (int c = 0; c < STAGE_COPIES; c++) begin
         stage_flat[c*STAGE_GROUP_W +: STAGE_GROUP_W] |=
           entry_flat[k][c*STAGE_GROUP_W +: STAGE_GROUP_W] & {STAGE_GROUP_W{stage_select[c][k]}};
       end
       stage_older |= entry_older[k] & stage_pointer[k];
+      stage_disable |= entry_disable[k] & {2{stage_pointer[k]}};
     end
   end
 
   assign stage_data = stage_flat;
 
+  // NEIGHBOR DISABLE
+  // A disable write is taken from the stage beat, one edge after its pop, so
+  // lookups of its own beat and earlier are still replicated with the old bits.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      neighbor_disable <= '0;
+    end else if (stage_disable[1]) begin
+      neighbor_disable <= stage_data[1][N-1:0];
+    end else if (stage_disable[0]) begin
+      neighbor_disable <= stage_data[0][N-1:0];
+    end
+  end
+
   // QUEUE ROOM
   // Counts, stage-3 lookups and head lookups are registers, so both sums are
   // settled early. Every lookup ahead is charged to every neighbor, because
--- a/rtl/bre_match.sv
+++ b/rtl/bre_match.sv
@@ -9,8 +9,10 @@
   input  logic [1:0]                        head_lookup,
   input  logic [1:0][DESC_W-1:0]            stage_data,     // held in the receive FIFO
   input  logic [1:0][N-1:0][BITS-1:0]       ram_data,       // [parity][neighbor]
+  input  logic [N-1:0]                      neighbor_disable,
 
   output logic [1:0]                        stage_lookup,
+  output logic [N-1:0][1:0]                 neighbor_lookup, // [neighbor][slot], none while disabled
   output logic [N-1:0][1:0]                 hit,            // [neighbor][slot]
   output logic [N-1:0][1:0][DESC_W-1:0]     result          // {handle, set, AND result}
 );
@@ -30,7 +32,8 @@
       logic [BITS-1:0] masked;
 
       assign masked = ram_data[s][n] & stage_data[s][BITS-1:0];
-      assign hit[n][s] = stage_lookup[s] & (|masked);
+      assign neighbor_lookup[n][s] = stage_lookup[s] & ~neighbor_disable[n];
+      assign hit[n][s] = neighbor_lookup[n][s] & (|masked);
       assign result[n][s] = {stage_data[s][DESC_W-1:BITS], masked};
     end
   end
--- a/rtl/bre_slice.sv
+++ b/rtl/bre_slice.sv
@@ -38,6 +38,8 @@
   logic [1:0][N-1:0]              ram_write;
   logic [1:0][N-1:0][BITS-1:0]    ram_data;
   logic [1:0]                     stage_lookup;
+  logic [N-1:0]                   neighbor_disable;
+  logic [N-1:0][1:0]              neighbor_lookup;
   logic                           stage_older;
   logic [N-1:0][1:0]              hit;
   logic [N-1:0][1:0][DESC_W-1:0]  result;
@@ -68,7 +70,8 @@
     .stage_data   (stage_data),
     .stage_older  (stage_older),
     .ram_enable   (ram_enable),
-    .ram_write    (ram_write)
+    .ram_write    (ram_write),
+    .neighbor_disable (neighbor_disable)
   );
 
   // MASK RAMS AND NEIGHBOR QUEUES
@@ -95,7 +98,7 @@
       .clk      (clk),
       .rst_n    (rst_n),
       .scan_en  (scan_en),
-      .lookup   (stage_lookup),
+      .lookup   (neighbor_lookup[n]),
       .hit      (hit[n]),
       .older    (stage_older),
       .incoming (result[n]),
@@ -115,7 +118,9 @@
     .head_lookup  (head_lookup),
     .stage_data   (stage_data),
     .ram_data     (ram_data),
+    .neighbor_disable (neighbor_disable),
     .stage_lookup (stage_lookup),
+    .neighbor_lookup (neighbor_lookup),
     .hit          (hit),
     .result       (result)
   );
