diff -ruN orig/rtl/top/gather.sv rtlwork/rtl/top/gather.sv
--- a/rtl/top/gather.sv
+++ b/rtl/top/gather.sv
@@ -6,6 +6,7 @@
   input  logic        lane_valid,
   input  logic        lane_frame,
   input  logic [3:0]  mute,
+  input  logic        offset,
   input  logic        window_start,
   input  logic        window_write,
   output logic [55:0] out_i,
@@ -21,6 +22,7 @@
   logic [55:0] muted_q;
   logic [3:0]  write_delay;
   logic        window_output;
+  logic [55:0] offset_flip;
 
   // transmit mute
   // A sample with its frame flag high is a boundary and already uses the new setting.
@@ -43,6 +45,11 @@
     end
   end
 
+  // offset binary: bit 13 of every word inverted after the mute select, so that a muted
+  // stream leaves as 0x2000. offset is a clk_upd register, taken here as a timed
+  // synchronous path.
+  assign offset_flip = {4{offset, 13'b0}};
+
   always_ff @(posedge clk_sym or negedge rst_n) begin
     if (!rst_n) begin
       out_i <= '0;
@@ -50,8 +57,8 @@
       out_valid <= 1'b0;
       out_frame <= 1'b0;
     end else begin
-      out_i <= muted_i;
-      out_q <= muted_q;
+      out_i <= muted_i ^ offset_flip;
+      out_q <= muted_q ^ offset_flip;
       out_valid <= lane_valid;
       out_frame <= lane_frame;
     end
diff -ruN orig/rtl/top/prc_control.sv rtlwork/rtl/top/prc_control.sv
--- a/rtl/top/prc_control.sv
+++ b/rtl/top/prc_control.sv
@@ -31,6 +31,7 @@
   output logic [7:0]   loop_thr,
   input  logic [3:0]   loop_lock,
   output logic [3:0]   mute,
+  output logic         offset,
   input  logic [3:0]   mute_applied,
   input  logic         mute_record
 );
@@ -41,6 +42,7 @@
   logic        ring_handshake_rst_n;
   logic        upd_handshake_rst_n;
   logic        frame_rst_n;
+  logic        offset_rst_n;
 
   logic        req;
   logic        ack;
@@ -91,6 +93,8 @@
   assign ring_handshake_rst_n = ring_rst_n & datapath_ring_rst_n;
   assign upd_handshake_rst_n = rst_upd_n & ring_upd_rst_n;
   assign frame_rst_n = ring_rst_n | datapath_ring_rst_n;
+  // OFFSET clears only while both resets are asserted, each as released in clk_upd.
+  assign offset_rst_n = rst_upd_n | ring_upd_rst_n;
 
   ring_node u_ring (
     .clk             (clk_ring),
@@ -113,6 +117,7 @@
     .clk             (clk_upd),
     .rst_n           (rst_upd_n),
     .handshake_rst_n (upd_handshake_rst_n),
+    .offset_rst_n    (offset_rst_n),
     .req             (req),
     .access_write    (access_write),
     .access_addr     (access_addr),
@@ -138,6 +143,7 @@
     .tap_i           (tap_i),
     .tap_q           (tap_q),
     .mute            (mute),
+    .offset          (offset),
     .mute_applied    (mute_applied),
     .mute_record     (mute_record)
   );
diff -ruN orig/rtl/top/prc_top.sv rtlwork/rtl/top/prc_top.sv
--- a/rtl/top/prc_top.sv
+++ b/rtl/top/prc_top.sv
@@ -86,6 +86,7 @@
   logic [3:0]   lane_frame;
 
   logic [3:0]   mute;
+  logic         offset;
   logic [3:0]   mute_applied;
   logic         mute_record;
 
@@ -419,6 +420,7 @@
     .lane_valid   (lane_valid[0]),
     .lane_frame   (lane_frame[0]),
     .mute         (mute),
+    .offset       (offset),
     .window_start (window_start),
     .window_write (in_cap_writing[0]),
     .out_i        (out_i),
@@ -463,6 +465,7 @@
     .loop_thr      (loop_thr),
     .loop_lock     (loop_lock),
     .mute          (mute),
+    .offset        (offset),
     .mute_applied  (mute_applied),
     .mute_record   (mute_record)
   );
diff -ruN orig/rtl/top/reg_file.sv rtlwork/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        handshake_rst_n,
+  input  logic        offset_rst_n,
   input  logic        req,
   input  logic        access_write,
   input  logic [7:0]  access_addr,
@@ -27,6 +28,7 @@
   input  logic [15:0] tap_i,
   input  logic [15:0] tap_q,
   output logic [3:0]  mute,
+  output logic        offset,
   input  logic [3:0]  mute_applied,
   input  logic        mute_record
 );
@@ -112,6 +114,17 @@
     end
   end
 
+  // CTRL bit 2, OFFSET, selects offset binary at the east output register, which reads
+  // it as a timed synchronous path. It is cleared only while both the datapath reset and
+  // the ring reset are asserted, so that a datapath reset alone leaves the format as set.
+  always_ff @(posedge clk or negedge offset_rst_n) begin
+    if (!offset_rst_n) begin
+      offset <= 1'b0;
+    end else if (write && access_addr == ADDR_CTRL) begin
+      offset <= access_wdata[2];
+    end
+  end
+
   // The mute is pending while MUTE differs from the setting that the east output
   // register applies. mute_applied is a clk_sym register, read here as a timed
   // synchronous path.
@@ -123,7 +136,7 @@
     bad_address = 1'b0;
     case (access_addr)
       ADDR_ID: read_data = ID_VALUE;
-      ADDR_CTRL: read_data = {14'b0, update_en, arm_pending};
+      ADDR_CTRL: read_data = {13'b0, offset, update_en, arm_pending};
       ADDR_STATUS: read_data = {mute_pending, status};
       ADDR_STEP: read_data = {8'b0, step_smooth, step_mu};
       ADDR_LEVEL: read_data = {3'b0, level_limit};
