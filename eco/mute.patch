diff -ruN a/model/prc_model_pkg.sv b/model/prc_model_pkg.sv
--- a/model/prc_model_pkg.sv
+++ b/model/prc_model_pkg.sv
@@ -21,7 +21,8 @@
     REG_UPDATES = 'h07,
     REG_TAP_SEL = 'h08,
     REG_TAP_I   = 'h09,
-    REG_TAP_Q   = 'h0A
+    REG_TAP_Q   = 'h0A,
+    REG_MUTE    = 'h0B
   } reg_address_t;
 
   // status bits
@@ -32,6 +33,10 @@
   localparam int ST_INIT_DONE   = 12;
   localparam int ST_FETCH       = 13;
   localparam int ST_SWAP        = 14;
+  localparam int ST_MUTE        = 15;
+
+  // MUTE bits
+  localparam int MUTE_RECORD = 8;
 
   // arithmetic helpers
 
@@ -150,6 +155,7 @@
     bit  frame;
     int  correction[STREAMS];
     bit  lock[STREAMS];
+    bit  muted[STREAMS];
   } output_sample_t;
 
   typedef enum int {WINDOW_NONE, WINDOW_WAIT, WINDOW_OPEN, WINDOW_CLOSED} window_state_t;
@@ -168,6 +174,7 @@
     int   tap_select;
     int   tap_i;
     int   tap_q;
+    logic [3:0] mute;
 
     // datapath
     int   index;
@@ -191,6 +198,11 @@
     bit   lost_running[STREAMS];
     bit   lost_record[STREAMS];
     int   window_closed_index;
+    bit   mute_record;
+
+    // east output stage
+    logic [3:0] applied;
+    int   mute_changes[STREAMS][2];
 
     // engine
     engine_state_t engine;
@@ -223,6 +235,9 @@
       tap_select = 0;
       tap_i = 0;
       tap_q = 0;
+      mute = 0;
+      applied = 0;
+      mute_record = 0;
       index = 0;
       foreach (history_i[s, t]) begin
         history_i[s][t] = 0;
@@ -269,6 +284,10 @@
       twin.tap_select = tap_select;
       twin.tap_i = tap_i;
       twin.tap_q = tap_q;
+      twin.mute = mute;
+      twin.applied = applied;
+      twin.mute_record = mute_record;
+      twin.mute_changes = mute_changes;
       twin.index = index;
       twin.history_i = history_i;
       twin.history_q = history_q;
@@ -359,6 +378,7 @@
       if (frame && window == WINDOW_WAIT) begin
         window = WINDOW_OPEN;
         window_start = index;
+        mute_record = 0;
         foreach (lost_running[k])
           lost_running[k] = 0;
       end
@@ -431,6 +451,27 @@
       return result;
     endfunction
 
+    // a sample leaving the east pins, with the applied mute setting
+
+    function void east_output(inout output_sample_t sample);
+      if (sample.valid && sample.frame) begin
+        for (int k = 0; k < STREAMS; k++) begin
+          if (applied[k] != mute[k])
+            mute_changes[k][mute[k]]++;
+        end
+        applied = mute;
+      end
+      for (int k = 0; k < STREAMS; k++) begin
+        sample.muted[k] = applied[k];
+        if (applied[k]) begin
+          sample.y_i[k] = 0;
+          sample.y_q[k] = 0;
+        end
+      end
+      if (applied != 0 && window_start >= 0 && sample.index >= window_start && sample.index < window_start + WINDOW)
+        mute_record = 1;
+    endfunction
+
     // channel reports
 
     function bit window_held();
@@ -505,7 +546,7 @@
         end
       end
       for (int k = 0; k < STREAMS; k++) begin
-        if (!update_enable || lost_record[k])
+        if (!update_enable || lost_record[k] || mute_record)
           continue;
         for (int s = 0; s < STREAMS; s++) begin
           for (int t = 0; t < TAPS; t++) begin
@@ -540,14 +581,14 @@
     // register file
 
     function bit register_exists(int address);
-      return address >= REG_ID && address <= REG_TAP_Q;
+      return address >= REG_ID && address <= REG_MUTE;
     endfunction
 
     function logic [15:0] register_mask(int address);
       case (address)
         REG_ID:      return 16'hffff;
         REG_CTRL:    return 16'h0003;
-        REG_STATUS:  return 16'h7fff;
+        REG_STATUS:  return 16'hffff;
         REG_STEP:    return 16'h00ff;
         REG_LEVEL:   return 16'h1fff;
         REG_LOOP:    return 16'hffff;
@@ -556,6 +597,7 @@
         REG_TAP_SEL: return 16'h003f;
         REG_TAP_I:   return 16'hffff;
         REG_TAP_Q:   return 16'hffff;
+        REG_MUTE:    return 16'h010f;
         default:     return 16'h0000;
       endcase
     endfunction
@@ -574,6 +616,7 @@
       value[ST_INIT_DONE] = engine != ENGINE_RESET;
       value[ST_FETCH] = 0;
       value[ST_SWAP] = swap_armed;
+      value[ST_MUTE] = mute != applied;
       return value;
     endfunction
 
@@ -590,6 +633,7 @@
         REG_TAP_SEL: return 16'(tap_select);
         REG_TAP_I:   return 16'(tap_i);
         REG_TAP_Q:   return 16'(tap_q);
+        REG_MUTE:    return {7'b0, mute_record, 4'b0, mute};
         default:     return 16'h0000;
       endcase
     endfunction
@@ -608,6 +652,7 @@
         REG_STEP:  step_reg = data & 'h00ff;
         REG_LEVEL: level_reg = data & 'h1fff;
         REG_LOOP:  loop_reg = data;
+        REG_MUTE:  mute = data[3:0];
         REG_TAP_SEL: begin
           tap_select = data & 'h3f;
           fetch_tap();
diff -ruN a/rtl/common/keep_net.sv b/rtl/common/keep_net.sv
--- a/rtl/common/keep_net.sv
+++ b/rtl/common/keep_net.sv
@@ -0,0 +1,10 @@
+module keep_net #(
+  parameter int WIDTH = 1
+) (
+  input  logic [WIDTH-1:0] a,
+  output logic [WIDTH-1:0] y
+);
+
+  assign y = a;
+
+endmodule
diff -ruN a/rtl/top/gather.sv b/rtl/top/gather.sv
--- a/rtl/top/gather.sv
+++ b/rtl/top/gather.sv
@@ -5,12 +5,57 @@
   input  logic [55:0] lane_q,
   input  logic        lane_valid,
   input  logic        lane_frame,
+  input  logic [3:0]  mute,
+  input  logic        window_start,
+  input  logic        window_write,
   output logic [55:0] out_i,
   output logic [55:0] out_q,
   output logic        out_valid,
-  output logic        out_frame
+  output logic        out_frame,
+  output logic [3:0]  mute_applied,
+  output logic        mute_record
 );
 
+  logic [55:0] lane_i_kept;
+  logic [55:0] lane_q_kept;
+  logic [55:0] muted_i;
+  logic [55:0] muted_q;
+  logic [3:0]  mute_setting;
+
+  keep_net #(.WIDTH(56)) u_keep_out_i (
+    .a (lane_i),
+    .y (lane_i_kept)
+  );
+
+  keep_net #(.WIDTH(56)) u_keep_out_q (
+    .a (lane_q),
+    .y (lane_q_kept)
+  );
+
+  // transmit mute
+  // a sample with its frame flag high is a boundary and already uses the new setting
+  mute_apply u_mute_apply (
+    .clk_sym  (clk_sym),
+    .rst_n    (rst_n),
+    .mute     (mute),
+    .boundary (lane_frame),
+    .data_i   (lane_i_kept),
+    .data_q   (lane_q_kept),
+    .muted_i  (muted_i),
+    .muted_q  (muted_q),
+    .applied  (mute_applied),
+    .setting  (mute_setting)
+  );
+
+  mute_record u_mute_record (
+    .clk_sym      (clk_sym),
+    .rst_n        (rst_n),
+    .window_start (window_start),
+    .window_write (window_write),
+    .setting      (mute_setting),
+    .record       (mute_record)
+  );
+
   always_ff @(posedge clk_sym or negedge rst_n) begin
     if (!rst_n) begin
       out_i <= '0;
@@ -18,8 +63,8 @@
       out_valid <= 1'b0;
       out_frame <= 1'b0;
     end else begin
-      out_i <= lane_i;
-      out_q <= lane_q;
+      out_i <= muted_i;
+      out_q <= muted_q;
       out_valid <= lane_valid;
       out_frame <= lane_frame;
     end
diff -ruN a/rtl/top/input_capture.sv b/rtl/top/input_capture.sv
--- a/rtl/top/input_capture.sv
+++ b/rtl/top/input_capture.sv
@@ -12,7 +12,8 @@
   input  logic [8:0]  rd_addr,
   output logic [31:0] rd_data,
   output logic        closed,
-  output logic        lock_lost
+  output logic        lock_lost,
+  output logic        writing
 );
 
   logic [23:0] sample_stage1;
@@ -23,6 +24,7 @@
   logic        last_word;
 
   assign last_word = &write_addr;
+  assign writing = write_en;
 
   // delay the sample by two symbols to meet the correction register value that
   // lane s applies to it
diff -ruN a/rtl/top/mute_apply.sv b/rtl/top/mute_apply.sv
--- a/rtl/top/mute_apply.sv
+++ b/rtl/top/mute_apply.sv
@@ -0,0 +1,33 @@
+module mute_apply (
+  input  logic        clk_sym,
+  input  logic        rst_n,
+  input  logic [3:0]  mute,
+  input  logic        boundary,
+  input  logic [55:0] data_i,
+  input  logic [55:0] data_q,
+  output logic [55:0] muted_i,
+  output logic [55:0] muted_q,
+  output logic [3:0]  applied,
+  output logic [3:0]  setting
+);
+
+  // mute is a clk_upd register, taken here as a timed synchronous path
+  assign setting = boundary ? mute : applied;
+
+  always_ff @(posedge clk_sym or negedge rst_n) begin
+    if (!rst_n) begin
+      applied <= 4'h0;
+    end else begin
+      applied <= setting;
+    end
+  end
+
+  // zero the muted streams
+  always_comb begin
+    for (int stream = 0; stream < 4; stream++) begin
+      muted_i[14 * stream +: 14] = setting[stream] ? 14'h0000 : data_i[14 * stream +: 14];
+      muted_q[14 * stream +: 14] = setting[stream] ? 14'h0000 : data_q[14 * stream +: 14];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/mute_record.sv b/rtl/top/mute_record.sv
--- a/rtl/top/mute_record.sv
+++ b/rtl/top/mute_record.sv
@@ -0,0 +1,36 @@
+module mute_record (
+  input  logic       clk_sym,
+  input  logic       rst_n,
+  input  logic       window_start,
+  input  logic       window_write,
+  input  logic [3:0] setting,
+  output logic       record
+);
+
+  logic [3:0] write_delay;
+  logic       window_output;
+
+  // The input capture's write enable is high for index a from the second edge
+  // after the west pins take it, and the east pins take it on the seventh, so
+  // four stages line the enable up with the output register.
+  always_ff @(posedge clk_sym or negedge rst_n) begin
+    if (!rst_n) begin
+      write_delay <= '0;
+    end else begin
+      write_delay <= {write_delay[2:0], window_write};
+    end
+  end
+
+  assign window_output = write_delay[3];
+
+  always_ff @(posedge clk_sym or negedge rst_n) begin
+    if (!rst_n) begin
+      record <= 1'b0;
+    end else if (window_start) begin
+      record <= 1'b0;
+    end else if (window_output && setting != 4'h0) begin
+      record <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/mute_register.sv b/rtl/top/mute_register.sv
--- a/rtl/top/mute_register.sv
+++ b/rtl/top/mute_register.sv
@@ -0,0 +1,46 @@
+module mute_register (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        access,
+  input  logic        access_write,
+  input  logic [7:0]  access_addr,
+  input  logic [3:0]  access_wdata,
+  input  logic [3:0]  mute_applied,
+  input  logic        mute_record,
+  output logic [3:0]  mute,
+  output logic        mute_access,
+  output logic [15:0] read_data
+);
+
+  localparam logic [7:0] ADDR_STATUS = 8'h02;
+  localparam logic [7:0] ADDR_MUTE   = 8'h0B;
+
+  logic pending;
+
+  assign mute_access = access && access_addr == ADDR_MUTE;
+
+  // mute_applied is a clk_sym register, read here as a timed synchronous path
+  assign pending = (mute != mute_applied);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mute <= 4'h0;
+    end else if (mute_access && access_write) begin
+      mute <= access_wdata;
+    end
+  end
+
+  // The released read multiplexer gives 0 for these bits, so the new terms are
+  // ORed onto its result.
+  always_comb begin
+    read_data = '0;
+    if (access && !access_write) begin
+      case (access_addr)
+        ADDR_STATUS: read_data = {pending, 15'b0};
+        ADDR_MUTE: read_data = {7'b0, mute_record, 4'b0, mute};
+        default: ;
+      endcase
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/prc_control.sv b/rtl/top/prc_control.sv
--- a/rtl/top/prc_control.sv
+++ b/rtl/top/prc_control.sv
@@ -29,7 +29,10 @@
   output logic [3:0]   loop_kp,
   output logic [3:0]   loop_ki,
   output logic [7:0]   loop_thr,
-  input  logic [3:0]   loop_lock
+  input  logic [3:0]   loop_lock,
+  output logic [3:0]   mute,
+  input  logic [3:0]   mute_applied,
+  input  logic         mute_record
 );
 
   logic        ring_rst_n;
@@ -133,7 +136,10 @@
     .drop_count      (drop_count),
     .update_count    (update_count),
     .tap_i           (tap_i),
-    .tap_q           (tap_q)
+    .tap_q           (tap_q),
+    .mute            (mute),
+    .mute_applied    (mute_applied),
+    .mute_record     (mute_record)
   );
 
   update_engine u_engine (
@@ -173,7 +179,8 @@
     .in_cap_closed (in_cap_closed),
     .win_arm       (win_arm),
     .win_started   (win_started),
-    .win_lock_lost (win_lock_lost)
+    .win_lock_lost (win_lock_lost),
+    .mute_hold     (mute_record)
   );
 
 endmodule
diff -ruN a/rtl/top/prc_top.sv b/rtl/top/prc_top.sv
--- a/rtl/top/prc_top.sv
+++ b/rtl/top/prc_top.sv
@@ -67,6 +67,7 @@
   logic [127:0] in_cap_rdata;
   logic [3:0]   in_cap_closed;
   logic [3:0]   win_lock_lost;
+  logic [3:0]   in_cap_writing;
 
   logic         tap_we;
   logic [3:0]   tap_addr;
@@ -84,6 +85,10 @@
   logic [3:0]   lane_valid;
   logic [3:0]   lane_frame;
 
+  logic [3:0]   mute;
+  logic [3:0]   mute_applied;
+  logic         mute_record;
+
   // the top's own chains and the ring chain are stitched after placement
   assign scan_out[29:24] = 6'b000000;
 
@@ -220,7 +225,8 @@
     .rd_addr      (in_cap_addr[8:0]),
     .rd_data      (in_cap_rdata[31:0]),
     .closed       (in_cap_closed[0]),
-    .lock_lost    (win_lock_lost[0])
+    .lock_lost    (win_lock_lost[0]),
+    .writing      (in_cap_writing[0])
   );
 
   input_capture u_in_cap1 (
@@ -237,7 +243,8 @@
     .rd_addr      (in_cap_addr[17:9]),
     .rd_data      (in_cap_rdata[63:32]),
     .closed       (in_cap_closed[1]),
-    .lock_lost    (win_lock_lost[1])
+    .lock_lost    (win_lock_lost[1]),
+    .writing      (in_cap_writing[1])
   );
 
   input_capture u_in_cap2 (
@@ -254,7 +261,8 @@
     .rd_addr      (in_cap_addr[26:18]),
     .rd_data      (in_cap_rdata[95:64]),
     .closed       (in_cap_closed[2]),
-    .lock_lost    (win_lock_lost[2])
+    .lock_lost    (win_lock_lost[2]),
+    .writing      (in_cap_writing[2])
   );
 
   input_capture u_in_cap3 (
@@ -271,7 +279,8 @@
     .rd_addr      (in_cap_addr[35:27]),
     .rd_data      (in_cap_rdata[127:96]),
     .closed       (in_cap_closed[3]),
-    .lock_lost    (win_lock_lost[3])
+    .lock_lost    (win_lock_lost[3]),
+    .writing      (in_cap_writing[3])
   );
 
   // lanes
@@ -401,17 +410,23 @@
 
   // east outputs
   // the lanes leave reset together and carry identical flags, and lane 0 gives them
+  // the four input captures write together, and capture 0 marks the window for the mute record
   gather u_gather (
-    .clk_sym    (clk_sym),
-    .rst_n      (rst_domain_n),
-    .lane_i     (lane_i),
-    .lane_q     (lane_q),
-    .lane_valid (lane_valid[0]),
-    .lane_frame (lane_frame[0]),
-    .out_i      (out_i),
-    .out_q      (out_q),
-    .out_valid  (out_valid),
-    .out_frame  (out_frame)
+    .clk_sym      (clk_sym),
+    .rst_n        (rst_domain_n),
+    .lane_i       (lane_i),
+    .lane_q       (lane_q),
+    .lane_valid   (lane_valid[0]),
+    .lane_frame   (lane_frame[0]),
+    .mute         (mute),
+    .window_start (window_start),
+    .window_write (in_cap_writing[0]),
+    .out_i        (out_i),
+    .out_q        (out_q),
+    .out_valid    (out_valid),
+    .out_frame    (out_frame),
+    .mute_applied (mute_applied),
+    .mute_record  (mute_record)
   );
 
   // ring node, registers and update engine
@@ -446,7 +461,10 @@
     .loop_kp       (loop_kp),
     .loop_ki       (loop_ki),
     .loop_thr      (loop_thr),
-    .loop_lock     (loop_lock)
+    .loop_lock     (loop_lock),
+    .mute          (mute),
+    .mute_applied  (mute_applied),
+    .mute_record   (mute_record)
   );
 
 endmodule
diff -ruN a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -25,7 +25,10 @@
   input  logic [15:0] drop_count,
   input  logic [15:0] update_count,
   input  logic [15:0] tap_i,
-  input  logic [15:0] tap_q
+  input  logic [15:0] tap_q,
+  output logic [3:0]  mute,
+  input  logic [3:0]  mute_applied,
+  input  logic        mute_record
 );
 
   localparam logic [7:0] ADDR_ID      = 8'h00;
@@ -47,6 +50,12 @@
   logic        write;
   logic [15:0] read_data;
   logic        bad_address;
+  logic        mute_access;
+  logic [15:0] mute_rdata;
+  logic [15:0] answer_rdata_held;
+  logic [15:0] answer_rdata_kept;
+  logic        answer_bad_held;
+  logic        answer_bad_kept;
 
   sync_2ff #(.WIDTH(1)) u_req_sync (
     .clk   (clk),
@@ -125,13 +134,42 @@
     endcase
   end
 
+  // transmit mute
+  mute_register u_mute (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .access       (access),
+    .access_write (access_write),
+    .access_addr  (access_addr),
+    .access_wdata (access_wdata[3:0]),
+    .mute_applied (mute_applied),
+    .mute_record  (mute_record),
+    .mute         (mute),
+    .mute_access  (mute_access),
+    .read_data    (mute_rdata)
+  );
+
+  // The released answer logic is kept whole up to these cut points. MUTE and
+  // STATUS bit 15 used to read 0, and 0x0B used to answer bad address, so the
+  // new terms act only after them.
+  assign answer_rdata_held = access ? (access_write ? 16'h0000 : read_data) : answer_rdata;
+  assign answer_bad_held = access ? bad_address : answer_bad;
+
+  keep_net #(.WIDTH(16)) u_keep_answer_rdata (
+    .a (answer_rdata_held),
+    .y (answer_rdata_kept)
+  );
+
+  keep_net #(.WIDTH(1)) u_keep_answer_bad (
+    .a (answer_bad_held),
+    .y (answer_bad_kept)
+  );
+
   // Answers are not reset. The ring side takes them only after it sees the
   // acknowledge, which is set on the same edge.
   always_ff @(posedge clk) begin
-    if (access) begin
-      answer_rdata <= access_write ? 16'h0000 : read_data;
-      answer_bad <= bad_address;
-    end
+    answer_rdata <= answer_rdata_kept | mute_rdata;
+    answer_bad <= answer_bad_kept && !mute_access;
   end
 
 endmodule
diff -ruN a/rtl/top/update_engine.sv b/rtl/top/update_engine.sv
--- a/rtl/top/update_engine.sv
+++ b/rtl/top/update_engine.sv
@@ -37,7 +37,8 @@
   input  logic [3:0]   in_cap_closed,
   output logic         win_arm,
   input  logic         win_started,
-  input  logic [3:0]   win_lock_lost
+  input  logic [3:0]   win_lock_lost,
+  input  logic         mute_hold
 );
 
   localparam logic [1:0] LAST_TAP = 2'(TAPS - 1);
@@ -186,7 +187,10 @@
   assign fetch_start = (state == ST_IDLE) && !take_report && fetch_pending;
   assign arm_accept = (window == WIN_NONE) && arm_pending;
   assign release_window = (state == ST_SWAP_WAIT) && !swap_pending;
-  assign row_update = upd_enable && !lock_lost[row];
+
+  // The mute record is read live from clk_sym. It is final once the window's last
+  // output has left, well before ST_UPDATE, and no window can start before release.
+  assign row_update = upd_enable && !mute_hold && !lock_lost[row];
 
   // window state
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/tb/prc_tb.sv b/tb/prc_tb.sv
--- a/tb/prc_tb.sv
+++ b/tb/prc_tb.sv
@@ -205,7 +205,7 @@
         detail = $sformatf("index %0d: out_valid %b out_frame %b, expected both low", expected.index, out_valid, out_frame);
         return 0;
       end
-      return 1;
+      return mute_idle_matches(expected, detail);
     end
     if (out_valid !== 1'b1 || out_frame !== expected.frame) begin
       detail = $sformatf("index %0d: out_valid %b out_frame %b, expected 1 %b", expected.index, out_valid, out_frame,
@@ -238,6 +238,7 @@
     string first_detail;
 
     due = sym_index - 1 - LATENCY_SYM;
+    mute_outputs(due);
     any_due = 0;
     survivors = 0;
     first_detail = "";
@@ -556,6 +557,7 @@
   `include "prc_tb_ring.svh"
   `include "prc_tb_engine.svh"
   `include "prc_tb_tests.svh"
+  `include "prc_tb_mute.svh"
 
   // end of run
 
diff -ruN a/tb/prc_tb_mute.svh b/tb/prc_tb_mute.svh
--- a/tb/prc_tb_mute.svh
+++ b/tb/prc_tb_mute.svh
@@ -0,0 +1,551 @@
+  // MUTE writes on their way to the register file
+
+  class mute_write;
+    ring_frame  record;
+    logic [3:0] value;
+    realtime    byte9_time = 0.0;
+    logic [7:0] status = '0;
+    bit         answered = 0;
+    prc_model   early[$];
+  endclass
+
+  mute_write mute_flight[$];
+  realtime   mute_edge_time = 0.0;
+  int        mute_between = 0;
+  int        mute_took_old = 0;
+  int        mute_took_new = 0;
+  int        mute_took_either = 0;
+  prc_model  mute_fork_old[$];
+  prc_model  mute_fork_new[$];
+  bit        mute_frames_on = 0;
+  int        mute_frame_spacing = 2;
+  int        mute_sources = 0;
+
+  function automatic bit mute_done(logic [7:0] status);
+    return status[7:4] == 4'b1000;
+  endfunction
+
+  // every frame sent is seen here, and writes of MUTE for this node are followed
+  function automatic void mute_track(ring_frame record);
+    mute_write entry;
+    if (!record.bytes[0][7] || record.bytes[0][6:4] != 3'd0 || !record.bytes[0][3] || record.bytes[0][2] ||
+        record.bytes[1] != 8'(REG_MUTE))
+      return;
+    entry = new();
+    entry.record = record;
+    entry.value = record.bytes[3][3:0];
+    mute_flight.push_back(entry);
+  endfunction
+
+  // byte 9 leaves ring_out on the clk_ring edge that takes it from ring_in
+  always @(posedge clk_ring) begin
+    mute_write entry;
+    entry = null;
+    if (ring_driven.frame >= 0 && ring_driven.position == 9) begin
+      foreach (mute_flight[i])
+        if (mute_flight[i].record.id == ring_driven.frame)
+          entry = mute_flight[i];
+    end
+    if (entry != null) begin
+      entry.byte9_time = $realtime;
+      #1.0;
+      entry.status = ring_out;
+      entry.answered = 1;
+    end
+  end
+
+  always @(posedge clk_dsp) mute_edge_time = $realtime;
+
+  // writes in flight when rst_n falls end with the reset
+  always @(negedge rst_n) mute_flight.delete();
+
+  function automatic bit mute_is_early(prc_model candidate, mute_write entry);
+    foreach (entry.early[i])
+      if (entry.early[i] == candidate)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic bit mute_alive(prc_model group[$]);
+    foreach (models[c])
+      foreach (group[i])
+        if (models[c] == group[i])
+          return 1;
+    return 0;
+  endfunction
+
+  // which value the design took at the last boundary that forked the candidates
+  function automatic void mute_count_outcome();
+    bit old_alive;
+    bit new_alive;
+    if (mute_fork_new.size() == 0)
+      return;
+    old_alive = mute_alive(mute_fork_old);
+    new_alive = mute_alive(mute_fork_new);
+    if (old_alive && new_alive)
+      mute_took_either++;
+    else if (old_alive)
+      mute_took_old++;
+    else if (new_alive)
+      mute_took_new++;
+    mute_fork_old.delete();
+    mute_fork_new.delete();
+  endfunction
+
+  // a write whose byte 9 has left: into every candidate if it was made, else the early ones go
+  function automatic void mute_finish(mute_write entry);
+    bit late_alive;
+    late_alive = 0;
+    foreach (models[c])
+      if (!mute_is_early(models[c], entry))
+        late_alive = 1;
+    if (mute_done(entry.status)) begin
+      foreach (models[c])
+        models[c].mute = entry.value;
+      return;
+    end
+    if (entry.early.size() == 0)
+      return;
+    if (!late_alive) begin
+      fail($sformatf("MUTE write answered %02h changed the east outputs", entry.status));
+      return;
+    end
+    for (int c = models.size() - 1; c >= 0; c--) begin
+      if (mute_is_early(models[c], entry))
+        models.delete(c);
+    end
+  endfunction
+
+  // settles the writes in flight at a clk_sym edge, and forks the candidates at a boundary
+  // that lies between byte 3 and byte 9 of a write, where the design may take either value
+  function automatic void mute_settle(bit boundary);
+    mute_write entry;
+    int count;
+    while (mute_flight.size() > 0) begin
+      entry = mute_flight[0];
+      if (entry.answered && mute_edge_time > entry.byte9_time)
+        mute_finish(entry);
+      else if (!(entry.record.done && !entry.answered))
+        break;
+      void'(mute_flight.pop_front());
+    end
+    if (!boundary || mute_flight.size() == 0)
+      return;
+    entry = mute_flight[0];
+    if (entry.record.byte3_time == 0.0 || mute_edge_time <= entry.record.byte3_time)
+      return;
+    if (entry.answered && !mute_done(entry.status))
+      return;
+    mute_between++;
+    count = models.size();
+    for (int c = 0; c < count; c++) begin
+      prc_model twin;
+      if (models[c].mute == entry.value)
+        continue;
+      twin = models[c].copy();
+      twin.mute = entry.value;
+      models.push_back(twin);
+      entry.early.push_back(twin);
+      mute_fork_old.push_back(models[c]);
+      mute_fork_new.push_back(twin);
+    end
+    if (models.size() > 16)
+      fail($sformatf("%0d candidates open at a MUTE boundary", models.size()));
+  endfunction
+
+  // the applied setting on the sample that leaves at this clk_sym edge
+  function automatic void mute_outputs(int due);
+    bit boundary;
+    mute_count_outcome();
+    boundary = 0;
+    foreach (models[0].pending_outputs[i]) begin
+      if (models[0].pending_outputs[i].index == due)
+        boundary = models[0].pending_outputs[i].valid && models[0].pending_outputs[i].frame;
+    end
+    mute_settle(boundary);
+    foreach (models[c]) begin
+      foreach (models[c].pending_outputs[i]) begin
+        output_sample_t sample;
+        if (models[c].pending_outputs[i].index != due)
+          continue;
+        sample = models[c].pending_outputs[i];
+        models[c].east_output(sample);
+        models[c].pending_outputs[i] = sample;
+      end
+    end
+  endfunction
+
+  // a muted stream is zero also while out_valid is low
+  function automatic bit mute_idle_matches(output_sample_t expected, output string detail);
+    detail = "";
+    for (int k = 0; k < 4; k++) begin
+      if (expected.muted[k] && (out_i[14 * k +: 14] !== 14'd0 || out_q[14 * k +: 14] !== 14'd0)) begin
+        detail = $sformatf("index %0d stream %0d: out (%0d, %0d) while muted and not valid", expected.index, k,
+                           $signed(out_i[14 * k +: 14]), $signed(out_q[14 * k +: 14]));
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // checks and waits
+
+  task automatic check_mute_pending(bit expected);
+    logic [15:0] value;
+    int made;
+    if (models[0].status_value()[ST_MUTE] != expected)
+      fail($sformatf("bench: the model's mute pending bit is %b, the test expects %b",
+                     models[0].status_value()[ST_MUTE], expected));
+    register_access(REG_STATUS, 0, 16'h0000, value, made);
+    if (made != 1) begin
+      fail("STATUS read for the mute pending bit not answered with done");
+      return;
+    end
+    registers_judged++;
+    if (value[ST_MUTE] !== expected)
+      fail($sformatf("STATUS %04h: mute pending bit %b, expected %b (MUTE %h, applied %h)", value, value[ST_MUTE],
+                     expected, models[0].mute, models[0].applied));
+  endtask
+
+  // one frame strobe, then wait until its output has left
+  task automatic mute_frame();
+    int index;
+    request_frame(index);
+    wait_samples(LATENCY_SYM + 2);
+  endtask
+
+  // frame strobe on the input sample with this index, which must be valid
+  task automatic frame_at(int index);
+    while (sym_index < index)
+      @(sym_tick);
+    if (sym_index != index)
+      fail($sformatf("frame wanted at sample %0d, already at %0d", index, sym_index));
+    frame_pending++;
+    @(sym_tick);
+    if (last_frame_index != index)
+      fail($sformatf("frame wanted at sample %0d, taken at %0d", index, last_frame_index));
+  endtask
+
+  // frame strobes every few samples while mute_frames_on is set
+  task automatic mute_frame_source();
+    mute_sources++;
+    while (mute_frames_on) begin
+      wait_samples($urandom_range(1, mute_frame_spacing));
+      if (mute_frames_on)
+        frame_pending++;
+    end
+    mute_sources--;
+  endtask
+
+  function automatic void check_mute_changes(int counts[4][2], string where);
+    for (int k = 0; k < 4; k++) begin
+      if (models[0].mute_changes[k][1] <= counts[k][1] || models[0].mute_changes[k][0] <= counts[k][0])
+        fail($sformatf("%s: stream %0d was not muted and unmuted at a judged boundary", where, k));
+    end
+  endfunction
+
+  // register, read-back and pending bit
+
+  task automatic test_mute_registers();
+    check_register(REG_MUTE);
+
+    // bit 8 and the unused bits ignore writes
+    write_register(REG_MUTE, 16'hffff);
+    check_register(REG_MUTE);
+    check_mute_pending(1);
+    write_register(REG_MUTE, 16'h0105);
+    check_register(REG_MUTE);
+    check_mute_pending(1);
+    wait_samples(30);
+    check_mute_pending(1);
+
+    // the boundary applies it
+    mute_frame();
+    check_mute_pending(0);
+    check_register(REG_STATUS);
+    wait_samples(20);
+
+    // a write of the applied value leaves nothing pending
+    write_register(REG_MUTE, 16'h0005);
+    check_mute_pending(0);
+    write_register(REG_MUTE, 16'h0000);
+    check_register(REG_MUTE);
+    check_mute_pending(1);
+    mute_frame();
+    check_mute_pending(0);
+    check_register(REG_MUTE);
+    wait_samples(10);
+  endtask
+
+  // each stream alone, all four, and a change of streams on one boundary
+
+  task automatic test_mute_streams();
+    logic [3:0] settings[$];
+    int counts[4][2];
+
+    counts = models[0].mute_changes;
+    for (int k = 0; k < 4; k++) begin
+      settings.push_back(4'(1 << k));
+      settings.push_back(4'h0);
+    end
+    settings.push_back(4'hf);
+    settings.push_back(4'h0);
+    settings.push_back(4'h3);
+    settings.push_back(4'hc);
+    settings.push_back(4'h9);
+    settings.push_back(4'h6);
+    settings.push_back(4'h0);
+
+    foreach (settings[n]) begin
+      // written in mid-frame, applied only by the next frame strobe
+      wait_samples($urandom_range(3, 17));
+      write_register(REG_MUTE, {12'h000, settings[n]});
+      check_register(REG_MUTE, 16'h000f);
+      check_mute_pending(1);
+      wait_samples($urandom_range(5, 40));
+      mute_frame();
+      check_mute_pending(0);
+      if (n == 10)
+        full_scale = 1;
+      if (n == 13)
+        full_scale = 0;
+    end
+    check_mute_changes(counts, "streams");
+    wait_samples(20);
+  endtask
+
+  // writes in consecutive ring frames while frame strobes come every few samples
+
+  task automatic test_mute_sweep();
+    int counts[4][2];
+    logic [3:0] value;
+
+    counts = models[0].mute_changes;
+    for (int pass = 0; pass < 6; pass++) begin
+      ring_gap = pass % 2 ? 0 : 4;
+      ring_allow_busy = ring_gap == 0;
+      mute_frame_spacing = 2 + pass * 2;
+      mute_frames_on = 1;
+      fork
+        mute_frame_source();
+      join_none
+      for (int n = 0; n < 10; n++) begin
+        do
+          value = 4'($urandom_range(15));
+        while (value == models[0].mute);
+        write_register(REG_MUTE, {12'h000, value});
+        if (n % 4 == 3)
+          check_register(REG_MUTE, 16'h000f);
+      end
+      mute_frames_on = 0;
+      wait (mute_sources == 0 && frame_pending == 0);
+      wait_samples(LATENCY_SYM + 2);
+      ring_allow_busy = 0;
+      ring_gap = 4;
+      ring_irregular = 0;
+      check_register(REG_MUTE, 16'h000f);
+      check_mute_pending(0);
+    end
+    $display("mute sweep: %0d boundaries between byte 3 and byte 9 of a write, forks resolved old %0d, new %0d, open %0d",
+             mute_between, mute_took_old, mute_took_new, mute_took_either);
+    if (mute_between == 0)
+      fail("no boundary fell between byte 3 and byte 9 of a MUTE write");
+    check_mute_changes(counts, "sweep");
+    write_register(REG_MUTE, 16'h0000);
+    mute_frame();
+  endtask
+
+  // the record and the update that follows a window with a muted stream
+
+  function automatic bit tap_differs(prc_model a, prc_model b, int k, int s, int t);
+    return a.master_i[k][s][t] != b.master_i[k][s][t] || a.master_q[k][s][t] != b.master_q[k][s][t];
+  endfunction
+
+  task automatic check_master_tap(int k, int s, int t);
+    write_register(REG_TAP_SEL, 16'({k[1:0], s[1:0], t[1:0]}));
+    check_register(REG_TAP_I);
+    check_register(REG_TAP_Q);
+  endtask
+
+  // Reports for a closed window. A model copy with the other record takes the same reports,
+  // and the taps where the two outcomes part are read back, one per row.
+  task automatic mute_update(bit held);
+    int swap_index;
+    int rows_apart;
+    prc_model other;
+    logic [31:0] words[$];
+
+    if (models[0].mute_record != held)
+      fail($sformatf("bench: the model's mute record is %b, the test expects %b", models[0].mute_record, held));
+    other = models[0].copy();
+    other.mute_record = !held;
+    for (int r = 0; r < 16; r++)
+      words.push_back(report_word(r % 4, $urandom_range(511), r == 15, int'($urandom_range(800)) - 400,
+                                  int'($urandom_range(800)) - 400));
+    foreach (words[r]) begin
+      report_queue.push_back(words[r]);
+      void'(other.report(words[r]));
+    end
+    wait_reports_taken();
+    complete_update(swap_index);
+
+    rows_apart = 0;
+    for (int k = 0; k < 4; k++) begin
+      bit found;
+      found = 0;
+      for (int s = 0; s < 4 && !found; s++) begin
+        for (int t = 0; t < TAPS && !found; t++) begin
+          if (tap_differs(models[0], other, k, s, t)) begin
+            check_master_tap(k, s, t);
+            found = 1;
+          end
+        end
+      end
+      if (found)
+        rows_apart++;
+      else
+        check_master_tap(k, k, 0);
+    end
+    note($sformatf("update after a window with mute record %b: %0d rows told apart", held, rows_apart));
+    if (rows_apart == 0)
+      fail("bench: the reports do not tell a held update from a free one");
+  endtask
+
+  task automatic test_mute_record();
+    int start;
+
+    write_register(REG_STEP, 16'h0013);
+    gap_percent = 15;
+    gap_frames = 1;
+
+    // stream 2 muted by the window's own frame strobe
+    write_register(REG_MUTE, 16'h0004);
+    check_register(REG_MUTE);
+    open_window(start);
+    wait_samples(LATENCY_SYM + 4);
+    check_register(REG_MUTE);
+    wait_window_closed();
+    check_register(REG_MUTE);
+    mute_update(1);
+
+    // the record holds through writes until the next window starts
+    write_register(REG_MUTE, 16'h0000);
+    check_register(REG_MUTE);
+    wait_samples(30);
+
+    // unmuted by the next window's frame strobe, after muted samples of earlier indices
+    open_window(start);
+    wait_samples(LATENCY_SYM + 4);
+    check_register(REG_MUTE);
+    write_register(REG_MUTE, 16'h0100);
+    check_register(REG_MUTE);
+    wait_window_closed();
+    mute_update(0);
+
+    // muted from the window's last sample on
+    gap_percent = 0;
+    gap_frames = 0;
+    open_window(start);
+    write_register(REG_MUTE, 16'h0001);
+    check_register(REG_MUTE);
+    frame_at(start + WINDOW - 1);
+    wait_window_closed();
+    check_register(REG_MUTE);
+    mute_update(1);
+    write_register(REG_MUTE, 16'h0000);
+    mute_frame();
+
+    // muted from the first sample after the window
+    open_window(start);
+    write_register(REG_MUTE, 16'h0008);
+    frame_at(start + WINDOW);
+    wait_window_closed();
+    check_register(REG_MUTE);
+    mute_update(0);
+    write_register(REG_MUTE, 16'h0000);
+    mute_frame();
+    check_register(REG_MUTE);
+    wait_samples(20);
+  endtask
+
+  // rst_n with streams muted, and the first ring frames after it
+
+  task automatic test_mute_reset();
+    int index;
+    int both_reset;
+    int first_served;
+    int offsets[8] = '{-200, 0, 120, 240, 360, 480, 600, 760};
+
+    // streams muted and the record set when rst_n falls
+    write_register(REG_MUTE, 16'h000a);
+    mute_frame();
+    open_window(index);
+    wait_samples(40);
+    check_register(REG_MUTE);
+    assert_datapath_reset();
+    note("rst_n asserted with streams 1 and 3 muted");
+    #(800.0);
+    release_datapath_reset();
+    wait_rpt_ready();
+    check_register(REG_MUTE);
+    check_mute_pending(0);
+    request_frame(index);
+    wait_samples(20);
+    check_register(REG_MUTE);
+
+    // two MUTE writes with the release at offsets from the first header
+    both_reset = 0;
+    first_served = 0;
+    foreach (offsets[trial]) begin
+      ring_frame first;
+      ring_frame second;
+      logic [3:0] value_first;
+      logic [3:0] value_second;
+      string outcome;
+
+      value_first = 4'(1 + trial % 7);
+      value_second = {1'b1, ~value_first[2:0]};
+      ring_idle(2);
+      assert_datapath_reset();
+      #(400.0 + 7.3 * trial);
+      first = new_frame(0, 1, 0, REG_MUTE, {12'h000, value_first});
+      second = new_frame(0, 1, 0, REG_MUTE, {12'h000, value_second});
+      if (offsets[trial] < 0) begin
+        release_datapath_reset();
+        #(-offsets[trial]);
+        ring_send(first, 0);
+        ring_send(second, 4);
+      end else begin
+        ring_send(first, 0);
+        ring_send(second, 4);
+        wait_ring_sampled(first, 0);
+        #(offsets[trial]);
+        release_datapath_reset();
+      end
+      ring_wait(second);
+      outcome = $sformatf("release %0d ns from the header: statuses %02h %02h", offsets[trial], first.status,
+                          second.status);
+      note(outcome);
+      if (!(first.status inside {8'h40, 8'h80}) || !(second.status inside {8'h40, 8'h80}))
+        fail($sformatf("MUTE writes after rst_n: %s, expected reset (40) or done (80)", outcome));
+      if (first.status == 8'h80 && second.status == 8'h40)
+        fail($sformatf("reset status after a done one: %s", outcome));
+      if (first.status == 8'h40 && second.status == 8'h40)
+        both_reset++;
+      if (first.status == 8'h40 && second.status == 8'h80)
+        first_served++;
+
+      wait_rpt_ready();
+      check_register(REG_MUTE);
+      check_mute_pending(models[0].mute != 0);
+      request_frame(index);
+      wait_samples(LATENCY_SYM + 6);
+      check_mute_pending(0);
+    end
+    if (both_reset == 0 || first_served == 0)
+      fail($sformatf("the sweep did not reach both cases: %0d with two reset answers, %0d with the second served",
+                     both_reset, first_served));
+    write_register(REG_MUTE, 16'h0000);
+    mute_frame();
+    wait_samples(20);
+  endtask
diff -ruN a/tb/prc_tb_ring.svh b/tb/prc_tb_ring.svh
--- a/tb/prc_tb_ring.svh
+++ b/tb/prc_tb_ring.svh
@@ -203,6 +203,7 @@
   task automatic ring_send(ring_frame record, int gap, logic [7:0] gap_value = 8'h00);
     record.id = ring_next_id++;
     ring_frames[record.id] = record;
+    mute_track(record);
     for (int p = 0; p < 12; p++)
       ring_queue.push_back('{record.bytes[p], record.id, p});
     repeat (gap)
diff -ruN a/tb/prc_tb_tests.svh b/tb/prc_tb_tests.svh
--- a/tb/prc_tb_tests.svh
+++ b/tb/prc_tb_tests.svh
@@ -29,6 +29,7 @@
       fail($sformatf("%0d valid outputs in %0d samples", measure_valid, measure_ticks));
     request_frame(index);
     wait_samples(40);
+    test_mute_sweep();
   endtask
 
   // rst_n alone, in mid-update and across ring accesses
@@ -140,6 +141,7 @@
       wait_samples(12);
     end
     wait_samples(20);
+    test_mute_reset();
   endtask
 
   // rst_ring_n alone across ring transfers while the datapath runs
@@ -162,6 +164,7 @@
     phase_step = '{0, 45, -60, 30};
     start_up();
     write_register(REG_STEP, 16'h0014);
+    write_register(REG_MUTE, 16'h0006);
 
     for (int i = 0; i < 18; i++) begin
       int target;
@@ -216,7 +219,7 @@
       else if ((value & models[0].register_mask(target)) != (old_value & models[0].register_mask(target)))
         fail($sformatf("register %02h read %04h after a ring reset, neither old %04h nor new %04h", target, value,
                        old_value, new_value));
-      for (int address = REG_ID; address <= REG_TAP_Q; address++) begin
+      for (int address = REG_ID; address <= REG_MUTE; address++) begin
         if (address != REG_STATUS)
           check_register(address);
       end
@@ -430,7 +433,7 @@
   task automatic test_ring();
     logic [15:0] rdata;
     int made;
-    int addresses[8] = '{'h0B, 'h0F, 'h10, 'h3F, 'h7F, 'h80, 'hC5, 'hFF};
+    int addresses[8] = '{'h0C, 'h0F, 'h10, 'h3F, 'h7F, 'h80, 'hC5, 'hFF};
     ring_frame record;
 
     amplitude = '{600, 600, 600, 600};
@@ -519,6 +522,7 @@
       check_register(REG_LEVEL);
     end
     wait_samples(20);
+    test_mute_registers();
   endtask
 
   // rst_n released at offsets across a clk_dsp period
@@ -616,6 +620,7 @@
     $display("saturated outputs judged: %0d", saturated_outputs);
     if (saturated_outputs < 200)
       fail("too few saturated outputs to judge the limits");
+    test_mute_streams();
   endtask
 
   // arm in every clk_sym cycle around a frame strobe
@@ -765,6 +770,7 @@
     gap_percent = 0;
     gap_frames = 0;
     wait_samples(20);
+    test_mute_record();
   endtask
 
   task automatic run_test();
