diff -ruN a/rtl/slice/lqp_coarsen.sv b/rtl/slice/lqp_coarsen.sv
--- a/rtl/slice/lqp_coarsen.sv
+++ b/rtl/slice/lqp_coarsen.sv
@@ -30,6 +30,7 @@
   output logic [6:0]  f1_entry,
   output logic [15:0] f1_footprint,
   output logic [63:0] f1_cover,
+  output logic [3:0]  f1_lanes,
   output logic [15:0] f1_full,
   output logic [7:0]  held_draws
 );
@@ -85,6 +86,7 @@
 
   // Lane coverage
   logic [63:0] lane_cover;
+  logic [3:0]  lanes;
   logic [15:0] full;
 
   always_comb begin
@@ -108,6 +110,21 @@
     end
   end
 
+  // Lanes are taken from the pixels rather than from the lane coverage, which
+  // gives the same mask at every clamped rate with far less depth.
+  always_comb begin
+    logic [2:0] pixel_x;
+    logic [2:0] pixel_y;
+    lanes = '0;
+    for (int pixel = 0; pixel < 4; pixel++) begin
+      pixel_x = {offset_x, 1'b0} + 3'(pixel % 2);
+      pixel_y = {offset_y, 1'b0} + 3'(pixel / 2);
+      if (|coverage[pixel*4 +: 4]) begin
+        lanes[{1'(pixel_y >> y_log2), 1'(pixel_x >> x_log2)}] = 1'b1;
+      end
+    end
+  end
+
   // One bit for each sample of a coarse pixel, at most 16
   always_comb begin
     logic [2:0] total;
@@ -142,6 +159,7 @@
       f1_entry <= {qy[3:2], qx[3:2], place};
       f1_footprint <= footprint;
       f1_cover <= lane_cover;
+      f1_lanes <= lanes;
       f1_full <= full;
     end
   end
diff -ruN a/rtl/slice/lqp_pq_buffer.sv b/rtl/slice/lqp_pq_buffer.sv
--- a/rtl/slice/lqp_pq_buffer.sv
+++ b/rtl/slice/lqp_pq_buffer.sv
@@ -2,15 +2,18 @@
 // Fine quads at a coarse rate gather their coverage in one entry per coarse
 // quad of the tile, held one lane per SRAM, with valid, draw and rate in flops.
 // Each quad first sends out the older entries of its texel that overlap it,
-// then merges into its own entry at F2 and writes it back at F3. A full entry,
-// or one displaced by another primitive, draw or rate, goes to the packer queue.
-// At the end of a tile, and on a flush, every valid entry is walked out in
-// entry order and a close-all marker follows.
+// then adds to its own entry at F2 and writes it back at F3. With MERGE_EN set,
+// a quad of another primitive fills the entry's helper lanes instead, or splits
+// the other primitives' lanes off when it overlaps them. A full entry of one
+// primitive, a split, or an entry displaced by another primitive, draw or rate
+// goes to the packer queue, and at the end of a tile or on a flush every valid
+// entry is walked out in entry order, followed by a close-all marker.
 module lqp_pq_buffer (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
   input  logic        cfg_flush,
+  input  logic        cfg_merge_en,
 
   input  logic        f1_valid,
   output logic        f1_ready,
@@ -28,6 +31,7 @@
   input  logic [6:0]  f1_entry,
   input  logic [15:0] f1_footprint,
   input  logic [63:0] f1_cover,
+  input  logic [3:0]  f1_lanes,
   input  logic [15:0] f1_full,
   input  logic [7:0]  upstream_draws,
   input  logic [1:0]  upstream_quads,
@@ -46,7 +50,8 @@
   output logic [63:0] cq_cover,
   output logic [39:0] cq_prim,
 
-  output logic [7:0]  entry_draw_busy
+  output logic [7:0]  entry_draw_busy,
+  output logic        quad_merged
 );
 
   localparam int ENTRIES = 128;
@@ -137,6 +142,7 @@
   logic [3:0]  f2_qx;
   logic [3:0]  f2_qy;
   logic [63:0] f2_cover;
+  logic [3:0]  f2_lanes;
   logic [15:0] f2_full;
 
   // Write back and the write before it
@@ -362,6 +368,7 @@
       f2_qx <= f1_qx;
       f2_qy <= f1_qy;
       f2_cover <= f1_cover;
+      f2_lanes <= f1_lanes;
       f2_full <= f1_full;
     end
   end
@@ -396,38 +403,40 @@
   // one in F3 now. A stalled F2 reads again on every edge to keep this true.
   logic [DATA_BITS-1:0] stored;
   logic [DATA_BITS-1:0] current;
+  logic                 from_f3;
+  logic                 from_last;
+
+  assign from_f3 = f3_write && f3_addr == f2_entry;
+  assign from_last = last_write && last_addr == f2_entry;
 
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       stored[lane*LANE_BITS +: LANE_BITS] = read_data[lane][LANE_BITS-1:0];
     end
     stored[4*LANE_BITS +: META_BITS] = read_data[0][LANE_BITS +: META_BITS];
-    if (f3_write && f3_addr == f2_entry) begin
+    if (from_f3) begin
       current = f3_data;
-    end else if (last_write && last_addr == f2_entry) begin
+    end else if (from_last) begin
       current = last_data;
     end else begin
       current = stored;
     end
   end
 
-  // Merge and decide
+  // Own entry
   logic        own_valid;
+  logic        fresh;
+  logic        full_alone;
   logic [1:0]  old_samples;
   logic [2:0]  old_draw;
   logic [3:0]  old_rate;
   logic [3:0]  old_qx;
   logic [3:0]  old_qy;
-  logic        keep;
-  logic        displace;
-  logic        full_merged;
-  logic        full_alone;
-  logic        complete;
   logic [63:0] old_cover;
   logic [39:0] old_prim;
-  logic [63:0] new_cover;
 
   assign own_valid = entry_valid[f2_entry];
+  assign fresh = f2_coarse && !own_valid;
   assign {old_qy, old_qx, old_rate, old_draw, old_samples} = current[4*LANE_BITS +: META_BITS];
 
   always_comb begin
@@ -437,34 +446,117 @@
     end
   end
 
-  assign keep = f2_coarse && own_valid && old_draw == f2_draw && old_rate == f2_rate &&
-                old_prim[9:0] == f2_prim;
-  assign displace = f2_coarse && own_valid && !keep;
-
   always_comb begin
-    full_merged = 1'b1;
     full_alone = 1'b1;
     for (int lane = 0; lane < 4; lane++) begin
-      full_merged &= &(old_cover[lane*16 +: 16] | f2_cover[lane*16 +: 16] | ~f2_full);
       full_alone &= &(f2_cover[lane*16 +: 16] | ~f2_full);
     end
   end
 
-  assign complete = f2_coarse && !displace && (keep ? full_merged : full_alone);
-  assign new_cover = (keep ? old_cover : 64'd0) | f2_cover;
+  // Checks of each source
+  // The SRAM data is late, so the checks are made on the SRAM word and on both
+  // forwarded words side by side, and the forwarding select picks the results.
+  // That keeps the compares out of the path behind the mux.
+  localparam int CHECK_BITS = 8;
+
+  // {draw and rate alike, full, overlapped, shared, other lanes}
+  logic [CHECK_BITS-1:0] source_checks [3];
+  logic [CHECK_BITS-1:0] checks;
+  logic [DATA_BITS-1:0]  source [3];
+
+  assign source[0] = stored;
+  assign source[1] = f3_data;
+  assign source[2] = last_data;
+
+  always_comb begin
+    logic [3:0] other_lanes;
+    logic       alike;
+    logic       full;
+    for (int index = 0; index < 3; index++) begin
+      full = 1'b1;
+      for (int lane = 0; lane < 4; lane++) begin
+        other_lanes[lane] = |source[index][lane*LANE_BITS +: 16] &&
+                            source[index][lane*LANE_BITS+16 +: 10] != f2_prim;
+        full &= &(source[index][lane*LANE_BITS +: 16] | f2_cover[lane*16 +: 16] | ~f2_full);
+      end
+      alike = source[index][4*LANE_BITS+2 +: 7] == {f2_rate, f2_draw};
+      source_checks[index] = {alike, full, |(other_lanes & f2_lanes), |other_lanes, other_lanes};
+    end
+  end
+
+  always_comb begin
+    if (from_f3) begin
+      checks = source_checks[1];
+    end else if (from_last) begin
+      checks = source_checks[2];
+    end else begin
+      checks = source_checks[0];
+    end
+  end
+
+  // Outcome
+  logic        matched;
+  logic        full_merged;
+  logic        overlapped;
+  logic        shared;
+  logic [3:0]  other;
+  logic        keep;
+  logic        merge;
+  logic        split;
+  logic        displace;
+  logic        complete;
+  logic [3:0]  cover_kept;
+  logic [3:0]  prim_kept;
+  logic [63:0] new_cover;
+  logic [39:0] new_prim;
+
+  assign matched = f2_coarse && own_valid && checks[7];
+  assign full_merged = checks[6];
+  assign overlapped = checks[5];
+  assign shared = checks[4];
+  assign other = checks[3:0];
+  assign keep = matched && !shared;
+  assign merge = matched && shared && cfg_merge_en && !overlapped;
+  assign split = matched && shared && cfg_merge_en && overlapped;
+  assign displace = f2_coarse && own_valid && !keep && !merge && !split;
+
+  // An entry that holds several primitives, or that a split leaves full, is
+  // held so that a later quad of its last primitive still finds it.
+  assign complete = (keep && full_merged) || (fresh && full_alone);
+
+  // Lane words
+  // A merge leaves the other lanes as they are. A split sends them and clears
+  // them, so the entry keeps the arriving primitive's lanes alone.
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      cover_kept[lane] = keep || merge || (split && !other[lane]);
+      prim_kept[lane] = merge && other[lane];
+      new_cover[lane*16 +: 16] = (cover_kept[lane] ? old_cover[lane*16 +: 16] : 16'd0) | f2_cover[lane*16 +: 16];
+      new_prim[lane*10 +: 10] = prim_kept[lane] ? old_prim[lane*10 +: 10] : f2_prim;
+    end
+  end
 
   // Queue payload {quad, close_all, draw, rate, samples, tile_y, tile_x, qy, qx, prim, cover}
-  logic use_old;
+  logic        use_old;
+  logic [63:0] old_sent;
+
+  assign use_old = f2_emit || displace || split;
+  assign push = advance && (f2_emit || f2_mark || (f2_quad && !f2_coarse) || displace || split || complete);
+  assign quad_merged = advance && merge;
 
-  assign use_old = f2_emit || displace;
-  assign push = advance && (f2_emit || f2_mark || (f2_quad && !f2_coarse) || displace || complete);
+  // A split sends the other lanes, and the arriving primitive's lanes go as helpers
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      old_sent[lane*16 +: 16] = (split && !other[lane]) ? 16'd0 : old_cover[lane*16 +: 16];
+    end
+  end
 
   always_comb begin
     if (f2_mark) begin
       push_data = {1'b0, 1'b1, 135'd0};
     end else if (use_old) begin
       push_data = {1'b1, 1'b0, old_draw, old_rate, old_samples,
-                   f2_tile_y, f2_tile_x, old_qy, old_qx, old_prim, old_cover};
+                   f2_tile_y, f2_tile_x, old_qy, old_qx, old_prim, old_sent};
     end else begin
       push_data = {1'b1, f2_close, f2_draw, f2_rate, f2_samples,
                    f2_tile_y, f2_tile_x, f2_qy, f2_qx, {4{f2_prim}}, new_cover};
@@ -531,7 +623,7 @@
     if (advance) begin
       f3_addr <= f2_entry;
       for (int lane = 0; lane < 4; lane++) begin
-        f3_data[lane*LANE_BITS +: LANE_BITS] <= {f2_prim, new_cover[lane*16 +: 16]};
+        f3_data[lane*LANE_BITS +: LANE_BITS] <= {new_prim[lane*10 +: 10], new_cover[lane*16 +: 16]};
       end
       f3_data[4*LANE_BITS +: META_BITS] <= {f2_qy, f2_qx, f2_rate, f2_draw, f2_samples};
     end
diff -ruN a/rtl/slice/lqp_slice.sv b/rtl/slice/lqp_slice.sv
--- a/rtl/slice/lqp_slice.sv
+++ b/rtl/slice/lqp_slice.sv
@@ -34,11 +34,10 @@
   output logic [lqp_pkg::SLICE_CHAINS-1:0] scan_out
 );
 
-  // Chains are stitched in the layout, and the merge comes with the final
-  // revision, so these inputs have no load here.
+  // Chains are stitched in the layout, so these inputs have no load here
   logic unused_inputs;
 
-  assign unused_inputs = ^{cfg_merge_en, scan_en, scan_in};
+  assign unused_inputs = ^{scan_en, scan_in};
   assign scan_out = '0;
 
   // Configuration inputs
@@ -46,6 +45,7 @@
   // between draws and the flush is a pulse, so one more cycle is harmless.
   logic [3:0] credits;
   logic [7:0] timeout;
+  logic       merge_enable;
   logic       flush;
   logic [3:0] counter_select;
 
@@ -53,11 +53,13 @@
     if (!rst_n) begin
       credits <= '0;
       timeout <= '0;
+      merge_enable <= 1'b0;
       flush <= 1'b0;
       counter_select <= '0;
     end else begin
       credits <= cfg_credits;
       timeout <= cfg_timeout;
+      merge_enable <= cfg_merge_en;
       flush <= cfg_flush;
       counter_select <= stat_sel;
     end
@@ -104,6 +106,7 @@
   logic [6:0]  f1_entry;
   logic [15:0] f1_footprint;
   logic [63:0] f1_cover;
+  logic [3:0]  f1_lanes;
   logic [15:0] f1_full;
   logic [7:0]  coarsen_draws;
 
@@ -130,6 +133,7 @@
     .f1_entry       (f1_entry),
     .f1_footprint   (f1_footprint),
     .f1_cover       (f1_cover),
+    .f1_lanes       (f1_lanes),
     .f1_full        (f1_full),
     .held_draws     (coarsen_draws)
   );
@@ -149,12 +153,14 @@
   logic [63:0] cq_cover;
   logic [39:0] cq_prim;
   logic [7:0]  entry_draw_busy;
+  logic        quad_merged;
 
   lqp_pq_buffer u_pq_buffer (
     .clk             (clk),
     .rst_n           (rst_n),
     .test_mode       (test_mode),
     .cfg_flush       (flush),
+    .cfg_merge_en    (merge_enable),
     .f1_valid        (f1_valid),
     .f1_ready        (f1_ready),
     .f1_live         (f1_live),
@@ -171,6 +177,7 @@
     .f1_entry        (f1_entry),
     .f1_footprint    (f1_footprint),
     .f1_cover        (f1_cover),
+    .f1_lanes        (f1_lanes),
     .f1_full         (f1_full),
     .upstream_draws  (coarsen_draws),
     .upstream_quads  (input_quads),
@@ -187,7 +194,8 @@
     .cq_qy           (cq_qy),
     .cq_cover        (cq_cover),
     .cq_prim         (cq_prim),
-    .entry_draw_busy (entry_draw_busy)
+    .entry_draw_busy (entry_draw_busy),
+    .quad_merged     (quad_merged)
   );
 
   // P0 and P1 packer
@@ -329,6 +337,7 @@
     .beat_lanes      (beat_lanes),
     .warp_returned   (return_taken),
     .select_beat     (beat_taken),
+    .quad_merged     (quad_merged),
     .entry_draw_busy (entry_draw_busy),
     .open_draws      (open_draws),
     .warp_closed     (warp_closed),
diff -ruN a/rtl/slice/lqp_slice_stats.sv b/rtl/slice/lqp_slice_stats.sv
--- a/rtl/slice/lqp_slice_stats.sv
+++ b/rtl/slice/lqp_slice_stats.sv
@@ -17,6 +17,7 @@
   input  logic [3:0]  beat_lanes,
   input  logic        warp_returned,
   input  logic        select_beat,
+  input  logic        quad_merged,
 
   input  logic [7:0]  entry_draw_busy,
   input  logic [7:0]  open_draws,
@@ -45,7 +46,7 @@
   assign increment[6] = {2'd0, warp_returned};
   assign increment[7] = {2'd0, select_beat};
   assign increment[8] = {2'd0, fine_stall};
-  assign increment[9] = 3'd0;
+  assign increment[9] = {2'd0, quad_merged};
 
   // Events are registered before the adders because fq_valid arrives late in
   // the cycle and would otherwise ride the 32-bit carry chain.
