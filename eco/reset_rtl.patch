--- a/rtl/top/vbf_host_link.sv
+++ b/rtl/top/vbf_host_link.sv
@@ -12,7 +12,8 @@
   input  logic                  host_rst_n,
   input  logic                  test_mode,
 
-  // synchronized resets for the rest of the top
+  // synchronized resets for the rest of the top: the core reset alone, and
+  // the reset of the sequencer, the transmit pipeline and the accumulator
   output logic                  core_rst_sync_n,
   output logic                  core_link_rst_n,
 
@@ -63,6 +64,14 @@
   logic                    link_raw_rst_n;
   logic                    host_rst_sync_n;
   logic                    host_link_rst_n;
+  logic                    host_link_stage1;
+  logic                    host_link_stage2;
+  logic                    core_side_rst_n;
+  logic                    core_link_stage1;
+  logic                    core_link_stage2;
+  logic                    out_write_rst_n;
+  logic                    out_write_stage1;
+  logic                    out_write_stage2;
 
   logic                    host_accept;
   logic                    first_word;
@@ -88,8 +97,12 @@
   logic                    out_fifo_valid;
   logic [HOST_BITS-1:0]    out_fifo_data;
 
-  // Resets. The link resets follow both raw resets, so a reset of either
-  // domain empties both FIFOs on both sides and holds the host ports idle.
+  // Resets. A reset of either domain empties both FIFOs on both sides and
+  // holds the host ports idle. Each domain's own reset acts at once; the other
+  // domain's reset reaches the ports through a two-flop synchronizer, so that
+  // every port changes only at an edge of its own clock. Each FIFO's read
+  // side is cleared no later than its write side, so that no read side runs
+  // while the pointer it follows returns to zero.
   assign link_raw_rst_n = core_rst_n & host_rst_n;
 
   vbf_reset_sync u_core_rst_sync (
@@ -99,13 +112,31 @@
     .rst_n     (core_rst_sync_n)
   );
 
+  // core side of the link: the input FIFO's read side, the decoder, the
+  // register file's link state, the response queue and the output arbiter,
+  // cleared at once by either reset
   vbf_reset_sync u_core_link_rst_sync (
     .clk       (core_clk),
     .raw_rst_n (link_raw_rst_n),
     .test_mode (test_mode),
-    .rst_n     (core_link_rst_n)
+    .rst_n     (core_side_rst_n)
   );
 
+  // the sequencer, the transmit pipeline and the accumulator: at once on a
+  // core reset, at a core_clk edge on a host reset, so that seq_ready and
+  // seq_done change only at core_clk edges
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_link_stage1 <= 1'b0;
+      core_link_stage2 <= 1'b0;
+    end else begin
+      core_link_stage1 <= host_rst_n;
+      core_link_stage2 <= core_link_stage1;
+    end
+  end
+
+  assign core_link_rst_n = test_mode ? link_raw_rst_n : core_link_stage2;
+
   vbf_reset_sync u_host_rst_sync (
     .clk       (host_clk),
     .raw_rst_n (host_rst_n),
@@ -113,12 +144,34 @@
     .rst_n     (host_rst_sync_n)
   );
 
-  vbf_reset_sync u_host_link_rst_sync (
-    .clk       (host_clk),
-    .raw_rst_n (link_raw_rst_n),
-    .test_mode (test_mode),
-    .rst_n     (host_link_rst_n)
-  );
+  // host side of the link: the input FIFO's write side and the output FIFO's
+  // read side, at once on a host reset and at a host_clk edge on a core reset
+  always_ff @(posedge host_clk or negedge host_rst_n) begin
+    if (!host_rst_n) begin
+      host_link_stage1 <= 1'b0;
+      host_link_stage2 <= 1'b0;
+    end else begin
+      host_link_stage1 <= core_rst_n;
+      host_link_stage2 <= host_link_stage1;
+    end
+  end
+
+  assign host_link_rst_n = test_mode ? link_raw_rst_n : host_link_stage2;
+
+  // the output FIFO's write side: at once on a host reset, and on a core
+  // reset only once the host side has been cleared, so that the read side
+  // hands the host whole words until its own reset edge
+  always_ff @(posedge core_clk or negedge host_rst_n) begin
+    if (!host_rst_n) begin
+      out_write_stage1 <= 1'b0;
+      out_write_stage2 <= 1'b0;
+    end else begin
+      out_write_stage1 <= host_link_stage2;
+      out_write_stage2 <= out_write_stage1;
+    end
+  end
+
+  assign out_write_rst_n = test_mode ? link_raw_rst_n : out_write_stage2;
 
   // Input framer. It keeps its state through a core reset, so the words
   // left of a packet cut by that reset still arrive unmarked.
@@ -144,7 +197,7 @@
     .write_ready (host_in_ready),
     .write_room  (in_room_unused),
     .read_clk    (core_clk),
-    .read_rst_n  (core_link_rst_n),
+    .read_rst_n  (core_side_rst_n),
     .read_valid  (word_valid),
     .read_data   (word_data),
     .read_ready  (word_ready)
@@ -153,7 +206,7 @@
   // decoder and registers
   vbf_packet_decoder u_decoder (
     .clk             (core_clk),
-    .rst_n           (core_link_rst_n),
+    .rst_n           (core_side_rst_n),
     .word_valid      (word_valid),
     .word_data       (word_data),
     .word_ready      (word_ready),
@@ -167,7 +220,7 @@
   vbf_register_file u_registers (
     .clk             (core_clk),
     .rst_n           (core_rst_sync_n),
-    .link_rst_n      (core_link_rst_n),
+    .link_rst_n      (core_side_rst_n),
     .command_write   (command_write),
     .command_address (command_address),
     .command_data    (command_data),
@@ -197,7 +250,7 @@
   // responses and the output side
   vbf_response_queue u_responses (
     .clk          (core_clk),
-    .rst_n        (core_link_rst_n),
+    .rst_n        (core_side_rst_n),
     .push         (command_read),
     .push_address (command_address),
     .push_value   (read_data),
@@ -210,7 +263,7 @@
 
   vbf_output_arbiter u_arbiter (
     .clk          (core_clk),
-    .rst_n        (core_link_rst_n),
+    .rst_n        (core_side_rst_n),
     .count_rst_n  (core_rst_sync_n),
     .slab_request (slab_request),
     .slab_grant   (slab_grant),
@@ -231,7 +284,7 @@
     .DEPTH (OUT_FIFO_DEPTH)
   ) u_out_fifo (
     .write_clk   (core_clk),
-    .write_rst_n (core_link_rst_n),
+    .write_rst_n (out_write_rst_n),
     .write_valid (out_fifo_valid),
     .write_data  (out_fifo_data),
     .write_ready (out_fifo_ready),
