Metal-only change of release 2.1: CTRL bit 2 HALT_ON_EXHAUST, the halt after an exhausted search, and ID 0xAC03

diff -ruN a/rtl/acq_regs.sv b/rtl/acq_regs.sv
--- a/rtl/acq_regs.sv	2026-12-21 22:44:21.943838658 +0000
+++ b/rtl/acq_regs.sv	2026-12-21 22:44:28.698648467 +0000
@@ -9,6 +9,7 @@
   input  logic         cfg_req,
   output logic         cfg_ack,
   input  logic         held_fft_mode,
+  input  logic         held_halt_on_exhaust,
   input  logic [10:0]  held_cp_len,
   input  logic [7:0]   held_plc_frame,
   input  logic [11:0]  held_det_thresh,
@@ -34,6 +35,7 @@
   output logic         run,
   output logic         cfg_ready,
   output logic         cfg_fft_mode,
+  output logic         cfg_halt_on_exhaust,
   output logic [10:0]  cfg_cp_len,
   output logic [7:0]   cfg_plc_frame,
   output logic [11:0]  cfg_det_thresh,
@@ -117,6 +119,7 @@
     if (rst) begin
       cfg_taken <= 1'b0;
       cfg_fft_mode <= 1'b0;
+      cfg_halt_on_exhaust <= 1'b0;
       cfg_det_thresh <= 12'd2048;
       cfg_sum_thresh <= 15'd16384;
       cfg_loop_gains <= 16'h8484;
@@ -130,6 +133,7 @@
       cfg_taken <= take;
       if (take) begin
         cfg_fft_mode <= held_fft_mode;
+        cfg_halt_on_exhaust <= held_halt_on_exhaust;
         cfg_det_thresh <= held_det_thresh;
         cfg_sum_thresh <= held_sum_thresh;
         cfg_loop_gains <= held_loop_gains;
diff -ruN a/rtl/acq_seq.sv b/rtl/acq_seq.sv
--- a/rtl/acq_seq.sv	2026-12-21 22:44:21.942764828 +0000
+++ b/rtl/acq_seq.sv	2026-12-21 22:44:28.700189471 +0000
@@ -6,6 +6,7 @@
 
   input  logic        run,
   input  logic        cfg_ready,
+  input  logic        halt_on_exhaust,
   input  logic [10:0] cfg_cp_len,
 
   input  logic        lock_valid,
@@ -34,18 +35,23 @@
   logic       next_restart;
   logic       next_loss;
   logic       next_exhausted;
+  logic       halted;
+  logic       next_halted;
 
   always_comb begin
     next_state = state;
     next_restart = 1'b0;
     next_loss = 1'b0;
     next_exhausted = 1'b0;
+    next_halted = halted;
     if (!run) begin
       next_state = STATE_IDLE;
+      next_halted = 1'b0;
     end else begin
       case (state)
         STATE_IDLE: begin
-          if (cfg_ready) begin
+          // a halt after an exhausted search keeps the sequencer here until RUN is cleared
+          if (cfg_ready && !halted) begin
             next_state = STATE_TIMING;
             next_restart = 1'b1;
           end
@@ -58,7 +64,11 @@
           end
         end
         STATE_SEARCH: begin
-          if (smp_rst || plc_exhausted) begin
+          if (!smp_rst && plc_exhausted && halt_on_exhaust) begin
+            next_state = STATE_IDLE;
+            next_exhausted = 1'b1;
+            next_halted = 1'b1;
+          end else if (smp_rst || plc_exhausted) begin
             next_state = STATE_TIMING;
             next_restart = 1'b1;
             next_exhausted = ~smp_rst;
@@ -84,6 +94,7 @@
       restart <= 1'b0;
       loss_event <= 1'b0;
       exhausted_event <= 1'b0;
+      halted <= 1'b0;
       fwd_enable <= 1'b0;
       search_enable <= 1'b0;
       track_enable <= 1'b0;
@@ -92,6 +103,7 @@
       restart <= next_restart;
       loss_event <= next_loss;
       exhausted_event <= next_exhausted;
+      halted <= next_halted;
       fwd_enable <= (next_state == STATE_SEARCH) | (next_state == STATE_TRACK);
       search_enable <= next_state == STATE_SEARCH;
       track_enable <= next_state == STATE_TRACK;
diff -ruN a/rtl/ofdm_acq.sv b/rtl/ofdm_acq.sv
--- a/rtl/ofdm_acq.sv	2026-12-21 22:44:21.942854255 +0000
+++ b/rtl/ofdm_acq.sv	2026-12-21 22:44:31.546562132 +0000
@@ -126,6 +126,7 @@
   logic         cfg_req;
   logic         cfg_ack;
   logic         held_fft_mode;
+  logic         held_halt_on_exhaust;
   logic [10:0]  held_cp_len;
   logic [7:0]   held_plc_frame;
   logic [11:0]  held_det_thresh;
@@ -162,6 +163,7 @@
     .cfg_req          (cfg_req),
     .cfg_ack          (cfg_ack),
     .held_fft_mode    (held_fft_mode),
+    .held_halt_on_exhaust (held_halt_on_exhaust),
     .held_cp_len      (held_cp_len),
     .held_plc_frame   (held_plc_frame),
     .held_det_thresh  (held_det_thresh),
@@ -187,6 +189,7 @@
   logic         run;
   logic         cfg_ready;
   logic         cfg_fft_mode;
+  logic         cfg_halt_on_exhaust;
   logic [10:0]  cfg_cp_len;
   logic [7:0]   cfg_plc_frame;
   logic [11:0]  cfg_det_thresh;
@@ -232,6 +235,7 @@
     .cfg_req          (cfg_req),
     .cfg_ack          (cfg_ack),
     .held_fft_mode    (held_fft_mode),
+    .held_halt_on_exhaust (held_halt_on_exhaust),
     .held_cp_len      (held_cp_len),
     .held_plc_frame   (held_plc_frame),
     .held_det_thresh  (held_det_thresh),
@@ -255,6 +259,7 @@
     .run              (run),
     .cfg_ready        (cfg_ready),
     .cfg_fft_mode     (cfg_fft_mode),
+    .cfg_halt_on_exhaust (cfg_halt_on_exhaust),
     .cfg_cp_len       (cfg_cp_len),
     .cfg_plc_frame    (cfg_plc_frame),
     .cfg_det_thresh   (cfg_det_thresh),
@@ -282,6 +287,7 @@
     .smp_rst         (smp_rst_core),
     .run             (run),
     .cfg_ready       (cfg_ready),
+    .halt_on_exhaust (cfg_halt_on_exhaust),
     .cfg_cp_len      (cfg_cp_len),
     .lock_valid      (lock_valid),
     .lock_index      (lock_index),
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv	2026-12-21 22:44:21.943275544 +0000
+++ b/rtl/ring_node.sv	2026-12-21 22:44:28.697711433 +0000
@@ -15,6 +15,7 @@
   output logic         cfg_req,
   input  logic         cfg_ack,
   output logic         held_fft_mode,
+  output logic         held_halt_on_exhaust,
   output logic [10:0]  held_cp_len,
   output logic [7:0]   held_plc_frame,
   output logic [11:0]  held_det_thresh,
@@ -37,7 +38,7 @@
   input  logic         stat_tracking
 );
 
-  localparam logic [15:0] NODE_ID_VALUE = 16'hAC02;
+  localparam logic [15:0] NODE_ID_VALUE = 16'hAC03;
 
   localparam logic [7:0] ADDR_CTRL         = 8'h00;
   localparam logic [7:0] ADDR_CP_LEN       = 8'h01;
@@ -152,6 +153,7 @@
   // configuration registers
   logic         ctrl_run;
   logic         ctrl_fft_mode;
+  logic         ctrl_halt_on_exhaust;
   logic [10:0]  cp_len;
   logic [7:0]   plc_frame;
   logic [11:0]  det_thresh;
@@ -166,6 +168,7 @@
     if (rst) begin
       ctrl_run <= 1'b0;
       ctrl_fft_mode <= 1'b0;
+      ctrl_halt_on_exhaust <= 1'b0;
       cp_len <= 11'd192;
       plc_frame <= 8'd128;
       det_thresh <= 12'd2048;
@@ -179,6 +182,7 @@
         ADDR_CTRL: begin
           ctrl_run <= in_data[0];
           ctrl_fft_mode <= in_data[1];
+          ctrl_halt_on_exhaust <= in_data[2];
         end
         ADDR_CP_LEN: cp_len <= in_data[10:0];
         ADDR_PLC_FRAME: plc_frame <= in_data[7:0];
@@ -286,6 +290,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       held_fft_mode <= 1'b0;
+      held_halt_on_exhaust <= 1'b0;
       held_cp_len <= 11'd192;
       held_plc_frame <= 8'd128;
       held_det_thresh <= 12'd2048;
@@ -297,6 +302,7 @@
       held_preamble <= 128'd0;
     end else if (send) begin
       held_fft_mode <= ctrl_fft_mode;
+      held_halt_on_exhaust <= ctrl_halt_on_exhaust;
       held_cp_len <= cp_len;
       held_plc_frame <= plc_frame;
       held_det_thresh <= det_thresh;
@@ -348,7 +354,7 @@
 
   always_comb begin
     case (frame_addr)
-      ADDR_CTRL: read_data = {14'd0, ctrl_fft_mode, ctrl_run};
+      ADDR_CTRL: read_data = {13'd0, ctrl_halt_on_exhaust, ctrl_fft_mode, ctrl_run};
       ADDR_CP_LEN: read_data = {5'd0, cp_len};
       ADDR_PLC_FRAME: read_data = {8'd0, plc_frame};
       ADDR_DET_THRESH: read_data = {4'd0, det_thresh};
