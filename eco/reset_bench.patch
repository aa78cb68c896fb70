--- a/tb/vbf_tb.sv
+++ b/tb/vbf_tb.sv
@@ -15,6 +15,15 @@
   localparam int SLAB_REPORT_LIMIT = 8;
   localparam int ARM_READY_CYCLES = 32;
   localparam int REGION_TERMS_MIN = 1000;
+  // Pins are read EDGE_LEAD before an edge for what the block's flops take.
+  // The host and the pulser capture the outputs through longer paths.
+  localparam real EDGE_LEAD = 0.05;
+  // An output counts as changed at an edge up to OUTPUT_SETTLE after it,
+  // since netlist runs give every flop's Q 0.1 ns. Resets that the bench
+  // places stay at least 0.2 ns from an edge.
+  localparam real OUTPUT_SETTLE = 0.2;
+  localparam real PULSER_CAPTURE = 3.0;
+  localparam real HOST_CAPTURE = 4.0;
 
   typedef enum int {PACKET_NONE, PACKET_READ, PACKET_WRITE} packet_kind_t;
   typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_STRETCH, READY_REACTIVE} ready_mode_t;
@@ -47,6 +56,11 @@
   } unconfirmed_write_t;
 
   typedef struct {
+    real time_ns;
+    bit [15:0] word;
+  } logged_word_t;
+
+  typedef struct {
     int source;
     bit explicit_phase;
     int phase[SLICES];
@@ -139,6 +153,8 @@
   longint core_cycle;
   real core_edge_time;
   real host_edge_time;
+  real core_rise_time;
+  real host_rise_time;
 
   task automatic finish_run();
     if (error_count == 0) begin
@@ -169,19 +185,29 @@
   // ---------------------------------------------------------------------------
   // clocks
 
+  // The generators note each rising edge before any process sees it, so the
+  // port edge monitors do not depend on the order of processes in a time step.
   initial begin
     core_clk = 1'b0;
     core_period = 10.0;
     void'($value$plusargs("period_ns=%f", core_period));
     if (core_period < 4.0) core_period = 4.0;
     core_skew = core_period * 0.2;
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+    forever begin
+      #(core_period / 2.0);
+      if (!core_clk) core_rise_time = $realtime;
+      core_clk = ~core_clk;
+    end
   end
 
   initial begin
     host_clk = 1'b0;
     #(HOST_PHASE);
-    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
+    forever begin
+      #(HOST_PERIOD / 2.0);
+      if (!host_clk) host_rise_time = $realtime;
+      host_clk = ~host_clk;
+    end
   end
 
   initial begin
@@ -252,6 +278,37 @@
   int reset_epoch;
   int host_edges_since_release;
   bit release_watch;
+
+  // A reset in one domain clears the other domain's side at its second edge
+  int link_epoch;
+  int link_clear_edges;
+  bit link_held;
+  bit in_ready_kept;
+  int sequencer_clear_edges;
+  bit sequencer_held;
+  bit seq_ready_kept;
+  bit start_taken;
+  bit start_taken_before;
+
+  // pins just before the last edge of their clock
+  bit host_pin_ready;
+  bit host_pin_valid;
+  bit [15:0] host_pin_data;
+  bit host_pin_in_valid;
+  bit core_pin_ready;
+  bit core_pin_done;
+  bit core_pin_start;
+
+  // pulser with a capture path on seq_ready and seq_done
+  bit pulser_active;
+  bit pulser_owns_start;
+  bit pulser_ready_view;
+  bit pulser_done_view;
+  int pulser_starts;
+  int pulser_dones;
+  int block_starts;
+  int block_dones;
+  real pulser_start_time;
   longint acquisition_end;
   real acquiring_from;
   real acquiring_until;
@@ -349,6 +406,12 @@
   int in_epoch;
   int in_stall_cycles;
   int in_words_sent;
+  real host_capture_path;
+  int cut_window_in_words;
+  int cut_window_out_words;
+  bit word_log;
+  logged_word_t in_log[$];
+  logged_word_t out_log[$];
 
   ready_mode_t ready_mode;
   int ready_percent;
@@ -560,6 +623,7 @@
   endtask
 
   task automatic word_received(bit [15:0] word);
+    if (word_log) out_log.push_back('{host_edge_time, word});
     case (rx_state)
       RX_HEADER: begin
         if (word[15:8] == HEADER_RESPONSE[15:8]) begin
@@ -608,17 +672,50 @@
     endcase
   endfunction
 
+  // host_clk pins just before each edge
+  initial begin
+    forever begin
+      @(posedge host_clk);
+      #(HOST_PERIOD - EDGE_LEAD);
+      host_pin_ready = (host_in_ready === 1'b1);
+      host_pin_valid = (host_out_valid === 1'b1);
+      host_pin_data = host_out_data;
+      host_pin_in_valid = (host_in_valid === 1'b1);
+    end
+  end
+
   initial begin
     host_in_valid = 1'b0;
     host_in_data = 16'h0000;
     host_out_ready = 1'b0;
     forever begin
+      bit in_moved;
+      bit cut_window;
       @(posedge host_clk);
       host_edge_time = $realtime;
       if (release_watch) host_edges_since_release++;
 
-      // transfers at this edge
-      if (in_presented && in_ready_seen && in_epoch == reset_epoch) begin
+      // what the host counts against what the block took
+      if (checks_enabled && in_presented && in_epoch == link_epoch && in_ready_seen != host_pin_ready) begin
+        report_error(in_ready_seen ? "host counted a host_in word that the block did not take"
+                                   : "block took a host_in word that the host did not count");
+      end
+      if (checks_enabled && out_ready_driven && out_epoch == link_epoch &&
+          (out_valid_seen != host_pin_valid || (out_valid_seen && out_data_seen !== host_pin_data))) begin
+        report_error($sformatf("host saw host_out valid %0d data 0x%04h, the pins held valid %0d data 0x%04h at the edge",
+                               out_valid_seen, out_data_seen, host_pin_valid, host_pin_data));
+      end
+
+      // transfers at this edge; after a core reset alone a word that moves
+      // before the host side is cleared belongs to a cut packet
+      cut_window = (link_clear_edges > 0);
+      in_moved = in_presented && in_ready_seen && in_epoch == link_epoch;
+      if (in_moved) begin
+        if (word_log) in_log.push_back('{host_edge_time, (current_word == 0) ? current_packet.header : current_packet.data});
+        if (cut_window) begin
+          current_cut = 1'b1;
+          cut_window_in_words++;
+        end
         in_words_sent++;
         current_word++;
         if (current_word == current_packet.length) begin
@@ -628,7 +725,20 @@
         if (gap_percent > 0 && chance(gap_percent)) gap_left = random_range(1, 6);
       end
       if (in_presented && !in_ready_seen) in_stall_cycles++;
-      if (out_ready_driven && out_valid_seen && out_epoch == reset_epoch) word_received(out_data_seen);
+      if (out_ready_driven && out_valid_seen && out_epoch == link_epoch) begin
+        if (cut_window) cut_window_out_words++;
+        word_received(out_data_seen);
+      end
+
+      // host side of the link cleared at the second edge after a core reset
+      if (link_clear_edges > 0) begin
+        link_clear_edges--;
+        if (link_clear_edges == 1) begin
+          in_ready_kept = host_pin_ready && !host_pin_in_valid;
+        end else begin
+          link_cleared(1'b1, 1'b0);
+        end
+      end
 
       #(HOST_SKEW);
 
@@ -636,11 +746,15 @@
       if (checks_enabled) begin
         if ($isunknown({host_in_ready, host_out_valid})) report_error("host_in_ready or host_out_valid unknown");
         if (host_out_valid === 1'b1 && $isunknown(host_out_data)) report_error("host_out_data unknown while valid");
-        if (!core_rst_n || !host_rst_n) begin
+        if (link_held) begin
           if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0) begin
-            report_error("host_in_ready or host_out_valid high during a reset");
+            report_error("host_in_ready or host_out_valid high while the host side of the link is in reset");
           end
         end
+        if (in_ready_kept) begin
+          if (host_in_ready !== 1'b1) report_error("host_in_ready fell at the first host_clk edge after a core reset");
+          in_ready_kept = 1'b0;
+        end
         if (release_watch) begin
           if (host_edges_since_release <= 2 && host_in_ready !== 1'b0) begin
             report_error($sformatf("host_in_ready high %0d host_clk edges after the reset ended",
@@ -652,7 +766,7 @@
             release_watch = 1'b0;
           end
         end
-        if (out_valid_seen && !out_ready_driven && out_epoch == reset_epoch) begin
+        if (out_valid_seen && !out_ready_driven && out_epoch == link_epoch) begin
           if (host_out_valid !== 1'b1 || host_out_data !== out_data_seen) begin
             report_error("host_out word changed or withdrew before it was taken");
           end
@@ -680,14 +794,17 @@
         end
       end
       in_presented = host_in_valid;
-      in_ready_seen = host_in_ready;
-      in_epoch = reset_epoch;
-
+      in_epoch = link_epoch;
       host_out_ready = choose_ready();
       out_ready_driven = host_out_ready;
+      out_epoch = link_epoch;
+
+      // The host's capture registers see the block's outputs through a path
+      // of host_capture_path, so they hold the pins of that long before the edge.
+      if (host_capture_path > 0.0) #(HOST_PERIOD - HOST_SKEW - host_capture_path);
+      in_ready_seen = host_in_ready;
       out_valid_seen = (host_out_valid === 1'b1);
       out_data_seen = host_out_data;
-      out_epoch = reset_epoch;
     end
   end
 
@@ -712,6 +829,61 @@
   // ---------------------------------------------------------------------------
   // core-side monitor
 
+  // core_clk pins just before each edge, and the pulser's capture of them
+  initial begin
+    forever begin
+      @(posedge core_clk);
+      #(core_period - PULSER_CAPTURE);
+      pulser_ready_view = (seq_ready === 1'b1);
+      pulser_done_view = (seq_done === 1'b1);
+      #(PULSER_CAPTURE - EDGE_LEAD);
+      core_pin_ready = (seq_ready === 1'b1);
+      core_pin_done = (seq_done === 1'b1);
+      core_pin_start = (seq_start === 1'b1);
+    end
+  end
+
+  // starts taken, the sequencer cleared at the second edge after a host
+  // reset alone, and the pulser's count against the block's
+  initial begin
+    forever begin
+      @(posedge core_clk);
+      start_taken_before = start_taken;
+      start_taken = core_pin_start && core_pin_ready;
+      if (sequencer_clear_edges > 0) begin
+        sequencer_clear_edges--;
+        if (sequencer_clear_edges == 1) begin
+          seq_ready_kept = core_pin_ready && !start_taken && !start_taken_before;
+        end else begin
+          sequencer_cleared();
+        end
+      end
+      if (pulser_active) begin
+        if (core_pin_start) begin
+          if (pulser_ready_view != core_pin_ready) begin
+            report_error(pulser_ready_view ? "pulser counted a seq_start that the block did not take"
+                                           : "block took a seq_start that the pulser did not count");
+          end
+          if (pulser_ready_view) begin
+            pulser_starts++;
+            pulser_start_time = $realtime;
+          end
+          if (core_pin_ready) block_starts++;
+        end
+        if (pulser_done_view != core_pin_done) begin
+          report_error(pulser_done_view ? "pulser saw a seq_done that the block did not send at the edge"
+                                        : "pulser missed a seq_done that the block sent");
+        end
+        if (pulser_done_view) pulser_dones++;
+        if (core_pin_done) block_dones++;
+        if (pulser_owns_start && core_pin_start && pulser_ready_view) begin
+          #(core_skew);
+          seq_start = 1'b0;
+        end
+      end
+    end
+  end
+
   initial begin
     forever begin
       core_step();
@@ -721,10 +893,13 @@
       end
       if (checks_enabled) begin
         if ($isunknown({seq_ready, seq_done})) report_error("seq_ready or seq_done unknown");
-        if (!core_rst_n && (seq_ready !== 1'b0 || seq_done !== 1'b0)) begin
-          report_error("seq_ready or seq_done high during a core reset");
+        if (sequencer_held && (seq_ready !== 1'b0 || seq_done !== 1'b0)) begin
+          report_error("seq_ready or seq_done high while the sequencer is in reset");
+        end
+        if (seq_ready_kept) begin
+          if (seq_ready !== 1'b1) report_error("seq_ready fell at the first core_clk edge after a host reset");
+          seq_ready_kept = 1'b0;
         end
-        if (!host_rst_n && seq_ready !== 1'b0) report_error("seq_ready high during a host reset");
         if ((seq_ready === 1'b1) != seq_ready_value) begin
           seq_ready_value = (seq_ready === 1'b1);
           seq_ready_change_time = $realtime;
@@ -751,17 +926,89 @@
   end
 
   // ---------------------------------------------------------------------------
+  // port edges: an output changes only at a rising edge of its own clock,
+  // or at once when its own domain's reset is asserted
+
+  initial begin
+    bit ready_before;
+    bit valid_before;
+    ready_before = host_in_ready;
+    valid_before = host_out_valid;
+    forever begin
+      @(host_in_ready or host_out_valid or host_out_data);
+      if (host_rst_n === 1'b1 && $realtime - host_rise_time >= OUTPUT_SETTLE) begin
+        report_error($sformatf("%0s changed %0.3f ns after a host_clk edge, outside a host reset",
+                               (host_in_ready !== ready_before) ? "host_in_ready" :
+                               (host_out_valid !== valid_before) ? "host_out_valid" : "host_out_data",
+                               $realtime - host_rise_time));
+      end
+      ready_before = host_in_ready;
+      valid_before = host_out_valid;
+    end
+  end
+
+  initial begin
+    bit ready_before;
+    ready_before = seq_ready;
+    forever begin
+      @(seq_ready or seq_done);
+      if (core_rst_n === 1'b1 && $realtime - core_rise_time >= OUTPUT_SETTLE) begin
+        report_error($sformatf("%0s changed %0.3f ns after a core_clk edge, outside a core reset",
+                               (seq_ready !== ready_before) ? "seq_ready" : "seq_done", $realtime - core_rise_time));
+      end
+      ready_before = seq_ready;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // resets
 
-  function automatic void reset_asserted(bit core, bit host);
-    reset_epoch++;
-    release_watch = 1'b0;
+  // Shortest reset allowed: three host_clk periods plus four core_clk periods
+  function automatic real reset_min_width();
+    return 3.0 * HOST_PERIOD + 4.0 * core_period;
+  endfunction
+
+  // Host side of the link cleared: at once for a host reset, at the second
+  // host_clk edge for a core reset alone
+  function automatic void link_cleared(bit core, bit host);
+    link_epoch++;
+    link_held = 1'b1;
     pending_reads.delete();
     rx_state = RX_HEADER;
     if (core) begin
-      reset_register_image();
       slab_count = 0;
       slab_count_uncertain = 1'b0;
+    end else if (slab_ready) begin
+      slab_count_uncertain = 1'b1;
+    end
+    slab_ready = 1'b0;
+    if (host) begin
+      current_active = 1'b0;
+      gap_left = 0;
+    end
+  endfunction
+
+  // Sequencer cleared: at once for a core reset, at the second core_clk edge
+  // for a host reset alone
+  function automatic void sequencer_cleared();
+    sequencer_held = 1'b1;
+    compound_active = 1'b0;
+    compound_change_time = $realtime;
+    last_pass_active = 1'b0;
+    acquiring_until = 0.0;
+    pass_until = 0.0;
+    window_valid = 1'b0;
+  endfunction
+
+  function automatic void reset_asserted(bit core, bit host);
+    reset_epoch++;
+    release_watch = 1'b0;
+    if (core || !pulser_owns_start) seq_start = 1'b0;
+    if (core) begin
+      reset_register_image();
+      // Responses still on their way carry values from before the reset, so
+      // none of them may settle an alternative in the new image.
+      foreach (write_serial[a]) write_serial[a]++;
     end else begin
       foreach (unconfirmed[i]) begin
         bit [7:0] a;
@@ -772,22 +1019,20 @@
         end
       end
       unconfirmed.delete();
-      if (slab_ready) slab_count_uncertain = 1'b1;
     end
+    // A core reset alone cuts the packet in progress. The host link driver
+    // cuts any packet that moves a word before the host side is cleared.
     if (host) begin
-      current_active = 1'b0;
-      gap_left = 0;
-    end else if (current_active && current_word > 0) begin
-      current_cut = 1'b1;
+      link_cleared(core, host);
+    end else begin
+      link_clear_edges = 2;
+      if (current_active && current_word > 0) current_cut = 1'b1;
+    end
+    if (core) begin
+      sequencer_cleared();
+    end else begin
+      sequencer_clear_edges = 2;
     end
-    compound_active = 1'b0;
-    compound_change_time = $realtime;
-    last_pass_active = 1'b0;
-    acquiring_until = 0.0;
-    pass_until = 0.0;
-    slab_ready = 1'b0;
-    window_valid = 1'b0;
-    seq_start = 1'b0;
   endfunction
 
   task automatic apply_reset(bit core, bit host, real width);
@@ -795,20 +1040,24 @@
     string where;
     kind = core ? (host ? "core and host" : "core") : "host";
     where = (rx_state == RX_SLAB) ? $sformatf(", %0d voxel words into a slab", rx_voxel) : "";
+    if (width < reset_min_width()) width = reset_min_width();
     $display("%0s reset for %0.1f ns at %0.3f ns (core cycle %0d)%0s", kind, width, $realtime, core_cycle, where);
     if (core) core_rst_n = 1'b0;
     if (host) host_rst_n = 1'b0;
     reset_asserted(core, host);
     #0.1;
-    if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0) begin
+    if (host && (host_in_ready !== 1'b0 || host_out_valid !== 1'b0)) begin
       report_error($sformatf("host_in_ready or host_out_valid still high after a %0s reset was asserted", kind));
     end
-    if (seq_ready !== 1'b0 || (core && seq_done !== 1'b0)) begin
-      report_error("seq_ready or seq_done still high after a reset was asserted");
+    if (core && (seq_ready !== 1'b0 || seq_done !== 1'b0)) begin
+      report_error($sformatf("seq_ready or seq_done still high after a %0s reset was asserted", kind));
     end
     #(clear_of_edges($realtime + width - 0.1) - $realtime);
+    if (link_clear_edges > 0 || sequencer_clear_edges > 0) bench_fault("reset released before the other domain was cleared");
     core_rst_n = 1'b1;
     host_rst_n = 1'b1;
+    link_held = 1'b0;
+    sequencer_held = 1'b0;
     host_edges_since_release = 0;
     release_watch = 1'b1;
   endtask
@@ -820,7 +1069,7 @@
     distance = instant - core_period / 2.0;
     distance = distance - core_period * $floor(distance / core_period + 0.5);
     if (distance > -0.2 && distance < 0.2) instant = instant + 0.45;
-    distance = instant - HOST_PHASE;
+    distance = instant - HOST_PHASE - HOST_PERIOD / 2.0;
     distance = distance - HOST_PERIOD * $floor(distance / HOST_PERIOD + 0.5);
     if (distance > -0.2 && distance < 0.2) instant = instant + 0.45;
     return instant;
@@ -1173,7 +1422,7 @@
   task automatic start_block();
     core_rst_n = 1'b0;
     host_rst_n = 1'b0;
-    #(HOST_PERIOD * 2.0 + 7.3);
+    #(clear_of_edges(reset_min_width() + 7.3) - $realtime);
     checks_enabled = 1'b1;
     core_rst_n = 1'b1;
     host_rst_n = 1'b1;
@@ -1522,8 +1771,10 @@
     int kinds[6];
     real widths[6];
     int stages[6];
+    real min_width;
+    min_width = reset_min_width();
     kinds = '{1, 2, 3, 1, 2, 3};
-    widths = '{40.0, 40.0, 40.0, 130.7, 263.1, 97.3};
+    widths = '{min_width, min_width, min_width, 130.7, 263.1, 97.3};
     stages = '{0, 3, 2, 1, 0, 4};
     start_block();
 
@@ -1577,8 +1828,11 @@
     read_register(ADDR_Y0);
     wait (current_active && current_packet.address == ADDR_X0 && current_packet.kind == PACKET_WRITE &&
           current_word == 1);
+    // The host holds the data word back past the second host_clk edge, where
+    // the host side is cleared; offered earlier it would move and not be held.
+    gap_left = 3;
     #(HOST_SKEW + 2.3);
-    apply_reset(1'b1, 1'b0, 40.0);
+    apply_reset(1'b1, 1'b0, min_width);
     wait_host_quiet();
     if (registers[ADDR_X0] != 16'h0000 || registers[ADDR_Z0] != 16'h0777) bench_fault("cut write case lost its way");
 
@@ -1612,7 +1866,7 @@
           end
         end
         #(HOST_SKEW + 1.5 + 1.9 * point);
-        apply_reset(core, host, 40.0 + 11.3 * point);
+        apply_reset(core, host, min_width + 11.3 * point);
         ready_mode = READY_HIGH;
         read_register(ADDR_X0);
         read_register(ADDR_DX);
@@ -1635,7 +1889,7 @@
       write_register(ADDR_X0, 16'(random_word()));
       read_register(ADDR_X0);
       wait (current_active && current_packet.address == ADDR_X0 && current_packet.kind == PACKET_WRITE);
-      reset_at(core, host, offset, 40.0 + 3.7 * (step % 5));
+      reset_at(core, host, offset, min_width + 3.7 * (step % 5));
       read_register(ADDR_X0);
       read_register(ADDR_Z0);
       wait_host_quiet();
@@ -1651,7 +1905,7 @@
       read_register(ADDR_DZ);
       read_register(ADDR_STATUS);
       wait (current_active && current_packet.kind == PACKET_READ && current_packet.address == ADDR_DZ);
-      reset_at(core, host, offset + 40.0, 40.0);
+      reset_at(core, host, offset + 40.0, min_width);
       read_register(ADDR_DZ);
       wait_host_quiet();
     end
@@ -1666,6 +1920,8 @@
       compound_checked(plans);
     end
     check_after_reset();
+    $display("%0d host_in and %0d host_out words moved between a core reset and the second host_clk edge",
+             cut_window_in_words, cut_window_out_words);
   endtask
 
   task automatic run_phases();
@@ -1706,7 +1962,7 @@
         run_compound(plans, aborted);
         begin
           wait (compound_active && starts_in_compound == 1 && core_cycle > window_open + 400 + 131 * c);
-          reset_at(1'b0, 1'b1, 2.1 + 1.3 * c, 40.0);
+          reset_at(1'b0, 1'b1, 2.1 + 1.3 * c, reset_min_width());
         end
       join
       if (!aborted) report_error($sformatf("acquisition of restart case %0d was not cut by the host reset", c));
@@ -1827,6 +2083,315 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // resets seen through the capture paths of the host and the pulser
+
+  bit [15:0] expected_words[$];
+  bit [15:0] expected_masks[$];
+
+  task automatic send_packet(packet_kind_t kind, bit [15:0] header, bit [15:0] data);
+    packet_t packet;
+    packet.kind = kind;
+    packet.address = header[7:0];
+    packet.data = data;
+    packet.header = header;
+    packet.length = (kind == PACKET_WRITE) ? 2 : 1;
+    tx_queue.push_back(packet);
+  endtask
+
+  function automatic void expect_response(bit [7:0] address, bit [15:0] value, bit [15:0] mask);
+    expected_words.push_back(HEADER_RESPONSE | 16'(address));
+    expected_masks.push_back(16'hFFFF);
+    expected_words.push_back(value);
+    expected_masks.push_back(mask);
+  endfunction
+
+  function automatic void start_log();
+    in_log.delete();
+    out_log.delete();
+    expected_words.delete();
+    expected_masks.delete();
+    word_log = 1'b1;
+  endfunction
+
+  // host_out words of the case against the expected ones, in order
+  task automatic check_out_log(string label);
+    int count;
+    word_log = 1'b0;
+    count = (out_log.size() < expected_words.size()) ? out_log.size() : expected_words.size();
+    for (int i = 0; i < count; i++) begin
+      if (((out_log[i].word ^ expected_words[i]) & expected_masks[i]) != 16'h0000) begin
+        report_error($sformatf("%0s: host_out word %0d is 0x%04h, expected 0x%04h (mask 0x%04h)", label, i,
+                               out_log[i].word, expected_words[i], expected_masks[i]));
+      end
+    end
+    if (out_log.size() != expected_words.size()) begin
+      report_error($sformatf("%0s: %0d host_out words, expected %0d", label, out_log.size(), expected_words.size()));
+    end
+  endtask
+
+  function automatic bit same_instant(real a, real b);
+    return (a > b) ? (a - b < 0.001) : (b - a < 0.001);
+  endfunction
+
+  function automatic bit logged_at(int index, real time_ns, bit [15:0] word);
+    return index < in_log.size() && same_instant(in_log[index].time_ns, time_ns) && in_log[index].word == word;
+  endfunction
+
+  // A write of X0 whose header is offered after H0 and moves at H1, with
+  // core_rst_n alone falling lead ns before H1 (after H1 when lead is
+  // negative). The host offers the data word at H1, or with held it holds
+  // the word back past the second host_clk edge so that it waits through the
+  // reset. The packets behind read STATUS and X0 and write and read Z0.
+  task automatic cut_write_case(bit [15:0] data, real lead, bit held, bit write_first);
+    string label;
+    real h1;
+    real instant;
+    real first_edge;
+    real release_time;
+    bit [15:0] z_value;
+    bit first_cut;
+
+    label = $sformatf("cut write 0x%04h, core reset %0.1f ns before H1, data word %0s", data, lead,
+                      held ? "held" : "offered");
+    z_value = 16'(random_word()) | 16'h0100;
+    wait_host_quiet();
+    start_log();
+    send_packet(PACKET_WRITE, 16'h800C, data);
+    if (write_first) begin
+      send_packet(PACKET_WRITE, 16'h800E, z_value);
+      send_packet(PACKET_READ, 16'h400E, 16'h0000);
+    end
+    send_packet(PACKET_READ, 16'h4001, 16'h0000);
+    send_packet(PACKET_READ, 16'h400C, 16'h0000);
+    if (!write_first) begin
+      send_packet(PACKET_WRITE, 16'h800E, z_value);
+      send_packet(PACKET_READ, 16'h400E, 16'h0000);
+    end
+
+    wait (current_active && current_packet.header == 16'h800C && current_word == 0);
+    h1 = host_edge_time + HOST_PERIOD;
+    instant = clear_of_edges(h1 - lead);
+    first_edge = (instant < h1) ? h1 : h1 + HOST_PERIOD;
+    fork
+      begin
+        #(instant - $realtime);
+        apply_reset(1'b1, 1'b0, reset_min_width());
+        release_time = $realtime;
+      end
+      begin
+        @(posedge host_clk);
+        #(HOST_SKEW / 2.0);
+        if (held && current_active && current_packet.header == 16'h800C && current_word == 1) gap_left = 3;
+      end
+      begin
+        #(first_edge + HOST_SKEW - $realtime);
+        if (host_in_ready !== 1'b1) begin
+          report_error($sformatf("%0s: host_in_ready low after the first host_clk edge of the reset", label));
+        end
+        #(HOST_PERIOD);
+        if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0) begin
+          report_error($sformatf("%0s: host_in_ready or host_out_valid high after the second host_clk edge", label));
+        end
+      end
+    join
+    wait_host_quiet(2000);
+
+    // words moved: the header at H1, the data word at the next edge unless held
+    if (!logged_at(0, h1, 16'h800C)) report_error($sformatf("%0s: header 0x800C did not move at H1", label));
+    if (held) begin
+      if (in_log.size() < 2 || in_log[1].word != data || in_log[1].time_ns < release_time) begin
+        report_error($sformatf("%0s: the held data word did not wait through the reset", label));
+      end
+    end else if (!logged_at(1, h1 + HOST_PERIOD, data)) begin
+      report_error($sformatf("%0s: data word did not move at the edge after H1", label));
+    end
+
+    // The first packet behind moves at the second edge when the reset fell
+    // after H1 and the data word was offered, and is dropped with the cut one.
+    first_cut = !held && first_edge > h1;
+    if (first_cut && !logged_at(2, h1 + 2.0 * HOST_PERIOD, write_first ? 16'h800E : 16'h4001)) begin
+      report_error($sformatf("%0s: the next packet did not move at the second host_clk edge", label));
+    end
+
+    // responses: STATUS idle after the reset, X0 at its reset value
+    if (write_first) begin
+      expect_response(ADDR_Z0, first_cut ? 16'h0000 : z_value, 16'hFFFF);
+    end else if (!first_cut) begin
+      expect_response(ADDR_STATUS, 16'h0000, 16'hFFFF);
+    end
+    if (write_first) expect_response(ADDR_STATUS, 16'h0000, 16'hFFFF);
+    expect_response(ADDR_X0, 16'h0000, 16'hFFFF);
+    if (!write_first) expect_response(ADDR_Z0, z_value, 16'hFFFF);
+    check_out_log(label);
+    if (registers[ADDR_X0] != 16'h0000) report_error($sformatf("%0s: the host image holds X0 = 0x%04h", label,
+                                                                 registers[ADDR_X0]));
+  endtask
+
+  // A compound armed with seq_ready high and host_rst_n alone falling lead
+  // ns before core edge C1. seq_ready falls only at the second core_clk edge,
+  // so with offer the block takes the start that the pulser offers for C1,
+  // and the pulser, seeing seq_ready 3 ns before C1, counts it. Without
+  // offer seq_ready stays high through C1.
+  task automatic host_reset_start_case(real lead, bit offer);
+    string label;
+    int arms_before;
+    int pulser_before;
+    int block_before;
+    int waited;
+    real c1;
+    real instant;
+
+    // seq_start rises core_skew after C0, and the reset must fall after it
+    if (lead > core_period - core_skew - 0.2) begin
+      $display("host reset %0.1f ns before C1 left out at a %0.1f ns core_clk period", lead, core_period);
+      return;
+    end
+    arms_before = arm_count;
+    write_register(ADDR_CONTROL, 16'h0001);
+    waited = 0;
+    while (arm_count == arms_before || seq_ready !== 1'b1) begin
+      core_step();
+      waited++;
+      if (waited == 5000) begin
+        report_error("seq_ready did not rise after the ARM write");
+        return;
+      end
+    end
+    core_steps(3);
+
+    // C1 far from host_clk edges, so that the reset instants are not moved
+    @(posedge core_clk);
+    while ($realtime - host_rise_time > core_period / 2.0) @(posedge core_clk);
+    c1 = $realtime + core_period;
+    #(core_skew);
+    instant = clear_of_edges(c1 - lead);
+    label = $sformatf("host reset %0.2f ns before core edge C1, seq_start %0s", c1 - instant,
+                      offer ? "offered for C1" : "not offered");
+    pulser_before = pulser_starts;
+    block_before = block_starts;
+    if (offer) begin
+      pulser_owns_start = 1'b1;
+      seq_start = 1'b1;
+      seq_source = 4'(random_word());
+    end
+    fork
+      begin
+        #(instant - $realtime);
+        apply_reset(1'b0, 1'b1, reset_min_width());
+      end
+      begin
+        #(c1 + core_skew - $realtime);
+        if (!offer && seq_ready !== 1'b1) report_error($sformatf("%0s: seq_ready low after C1", label));
+        #(core_period);
+        if (seq_ready !== 1'b0 || seq_done !== 1'b0) begin
+          report_error($sformatf("%0s: seq_ready or seq_done high after the second core_clk edge", label));
+        end
+      end
+    join
+    seq_start = 1'b0;
+    pulser_owns_start = 1'b0;
+    if (pulser_starts != pulser_before + offer || block_starts != block_before + offer ||
+        (offer && !same_instant(pulser_start_time, c1))) begin
+      report_error($sformatf("%0s: the pulser counted %0d starts and the block took %0d, expected %0d each at C1",
+                             label, pulser_starts - pulser_before, block_starts - block_before, offer));
+    end
+
+    // idle after the release: the register file kept its values
+    start_log();
+    read_register(ADDR_STATUS);
+    read_register(ADDR_COMPOUND);
+    expect_response(ADDR_STATUS, 16'h0000, 16'hFF0F);
+    expect_response(ADDR_COMPOUND, 16'h0000, 16'hFFFF);
+    wait_host_quiet(2000);
+    check_out_log(label);
+  endtask
+
+  // A compound of one transmit whose seq_done pulse is cut by host_rst_n
+  // alone, lead ns before the core edge that ends the pulse. The pulser sees
+  // seq_done 3 ns before that edge; the pulse must still be whole.
+  task automatic host_reset_done_case(real lead);
+    transmit_plan_t plans[$];
+    bit aborted;
+    int pulser_before;
+    int block_before;
+    real done_rise;
+    real instant;
+
+    write_geometry_random(0, 3);
+    read_register(ADDR_CONTROL);
+    wait_host_quiet();
+    plans.push_back(plan_free(random_range(0, 15), random_range(0, 3), 2));
+    pulser_before = pulser_dones;
+    block_before = block_dones;
+    fork
+      run_compound(plans, aborted);
+      begin
+        wait (last_pass_active);
+        wait (seq_done === 1'b1);
+        done_rise = $realtime;
+        instant = clear_of_edges(done_rise + core_period - lead);
+        #(instant - $realtime);
+        apply_reset(1'b0, 1'b1, reset_min_width());
+      end
+    join
+    $display("seq_done rose at %0.3f ns, host reset %0.2f ns before the next core edge, compound %0s", done_rise,
+             done_rise + core_period - instant, aborted ? "cut" : "complete");
+    if (pulser_dones != pulser_before + 1 || block_dones != block_before + 1) begin
+      report_error($sformatf("host reset %0.2f ns before the end of seq_done: the pulser saw %0d pulses and the edges %0d, expected one each",
+                             done_rise + core_period - instant, pulser_dones - pulser_before, block_dones - block_before));
+    end
+    start_log();
+    read_register(ADDR_STATUS);
+    expect_response(ADDR_STATUS, 16'h0000, 16'hFF0F);
+    wait_host_quiet(2000);
+    check_out_log("STATUS after the seq_done case");
+  endtask
+
+  task automatic run_cutreset();
+    real leads[10];
+    real start_leads[6];
+    bit [15:0] data_words[3];
+    int cases;
+    leads = '{2.0, 0.5, 1.0, 3.0, 3.6, 4.4, 5.5, 7.0, -1.0, -3.0};
+    start_leads = '{2.0, 1.0, 2.6, 3.5, 5.0, 7.0};
+    data_words = '{16'h8000, 16'h4064, 16'h8001};
+    start_block();
+    gap_percent = 0;
+    ready_mode = READY_HIGH;
+    host_capture_path = HOST_CAPTURE;
+    pulser_active = 1'b1;
+
+    // the cut write, then its data words and reset instants
+    cut_write_case(16'h8000, 2.0, 1'b0, 1'b0);
+    cases = 1;
+    foreach (data_words[w]) begin
+      foreach (leads[i]) begin
+        for (int held = 0; held < 2; held++) begin
+          if (w == 0 && i == 0 && held == 0) continue;
+          cut_write_case(data_words[w], leads[i], held == 1, cases % 2 == 1);
+          cases++;
+        end
+      end
+    end
+    $display("%0d cut write cases; %0d host_in words moved between a core reset and the second host_clk edge",
+             cases, cut_window_in_words);
+
+    // host resets against the pulser
+    write_geometry_random(0, 3);
+    read_register(ADDR_CONTROL);
+    wait_host_quiet();
+    foreach (start_leads[i]) host_reset_start_case(start_leads[i], 1'b1);
+    host_reset_start_case(2.0, 1'b0);
+    host_reset_start_case(6.0, 1'b0);
+    host_reset_done_case(2.0);
+    host_reset_done_case(5.0);
+    $display("pulser: %0d starts and %0d seq_done pulses counted, block %0d and %0d", pulser_starts, pulser_dones,
+             block_starts, block_dones);
+    host_capture_path = 0.0;
+    pulser_active = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // rounding
 
   // Transmits of the compound at each OUT_SHIFT. From 1 to 8 they are the
@@ -2055,6 +2620,10 @@
     in_epoch = 0;
     in_stall_cycles = 0;
     in_words_sent = 0;
+    host_capture_path = 0.0;
+    cut_window_in_words = 0;
+    cut_window_out_words = 0;
+    word_log = 1'b0;
     ready_mode = READY_HIGH;
     ready_percent = 100;
     stretch_left = 0;
@@ -2096,6 +2665,22 @@
     reset_epoch = 0;
     host_edges_since_release = 0;
     release_watch = 1'b0;
+    link_epoch = 0;
+    link_clear_edges = 0;
+    link_held = 1'b0;
+    in_ready_kept = 1'b0;
+    sequencer_clear_edges = 0;
+    sequencer_held = 1'b0;
+    seq_ready_kept = 1'b0;
+    start_taken = 1'b0;
+    start_taken_before = 1'b0;
+    pulser_active = 1'b0;
+    pulser_owns_start = 1'b0;
+    pulser_starts = 0;
+    pulser_dones = 0;
+    block_starts = 0;
+    block_dones = 0;
+    pulser_start_time = 0.0;
     acquisition_end = 0;
     acquiring_from = 0.0;
     acquiring_until = 0.0;
@@ -2125,6 +2710,7 @@
       "midwrite": watchdog_cycles = 250000;
       "stall": watchdog_cycles = 500000;
       "rounding": watchdog_cycles = 1900000;
+      "cutreset": watchdog_cycles = 300000;
       default: bench_fault($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2138,6 +2724,7 @@
       "phases": run_phases();
       "midwrite": run_midwrite();
       "rounding": run_rounding();
+      "cutreset": run_cutreset();
       default: run_stall();
     endcase
 
