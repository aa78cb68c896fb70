--- a/tb/vbf_tb_pkg.sv
+++ b/tb/vbf_tb_pkg.sv
@@ -139,6 +139,22 @@
     return int'($signed(word));
   endfunction
 
+  // A / 2^shift rounded to the nearest integer, a tie to the even one, then clamped
+  function automatic int output_value(longint accumulator, int shift);
+    longint quotient;
+    longint remainder;
+    quotient = accumulator >>> shift;
+    remainder = accumulator - (quotient <<< shift);
+    if (shift > 0) begin
+      longint half;
+      half = longint'(1) << (shift - 1);
+      if (remainder > half || (remainder == half && quotient % 2 != 0)) quotient++;
+    end
+    if (quotient > 32767) return 32767;
+    if (quotient < -32768) return -32768;
+    return int'(quotient);
+  endfunction
+
   // Datapath settings as the shadow copies hold them
   class vbf_settings;
     int compound_length;
@@ -314,14 +330,7 @@
     endfunction
 
     function int output_word(int v);
-      longint rounded;
-      int shift;
-      shift = settings.out_shift;
-      rounded = accumulator[v] + ((shift > 0) ? (longint'(1) << (shift - 1)) : 0);
-      rounded = rounded >>> shift;
-      if (rounded > 32767) return 32767;
-      if (rounded < -32768) return -32768;
-      return int'(rounded);
+      return output_value(accumulator[v], settings.out_shift);
     endfunction
   endclass
 
--- a/tb/vbf_tb.sv
+++ b/tb/vbf_tb.sv
@@ -273,6 +273,12 @@
   int window_phase[SLICES];
   int window_transmit;
 
+  // samples of the rounding run
+  bit rounding_active;
+  int rounding_first;
+  int rounding_length;
+  longint rounding_accumulator[GRID_X];
+
   function automatic int modulo4(longint value);
     return int'(((value % 4) + 4) % 4);
   endfunction
@@ -311,7 +317,11 @@
           for (int c = 0; c < SLICE_CHANNELS; c++) begin
             int n;
             n = k * SLICE_CHANNELS + c;
-            fe_data[n*SAMPLE_BITS +: SAMPLE_BITS] = sample_value(sample_seed, window_transmit, n, index);
+            if (rounding_active) begin
+              fe_data[n*SAMPLE_BITS +: SAMPLE_BITS] = rounding_sample(window_transmit - rounding_first, n, index);
+            end else begin
+              fe_data[n*SAMPLE_BITS +: SAMPLE_BITS] = sample_value(sample_seed, window_transmit, n, index);
+            end
           end
         end else if (strobe || !fe_hold) begin
           for (int c = 0; c < SLICE_CHANNELS; c++) begin
@@ -960,10 +970,12 @@
       pass_until = 1.0e18;
       $display("transmit %0d (%0d of %0d): source %0d, seq_start at core cycle %0d, phases %0d %0d %0d %0d",
                transmit_number, t + 1, length, plan.source, t_seq, phase[0], phase[1], phase[2], phase[3]);
-      model.add_transmit(transmit_number, plan.source, phase);
+      if (!rounding_active) model.add_transmit(transmit_number, plan.source, phase);
       transmit_number++;
       if (t == length - 1) begin
-        for (int v = 0; v < VOXELS; v++) slab_expected[v] = model.output_word(v);
+        for (int v = 0; v < VOXELS; v++) begin
+          slab_expected[v] = rounding_active ? rounding_expected[v % GRID_X] : model.output_word(v);
+        end
         slab_ready = 1'b1;
       end
       for (int h = 0; h < plan.hold; h++) begin
@@ -1040,8 +1052,10 @@
         if (ready_mode == READY_HIGH && cycles > 40000) report_error($sformatf("last pass took %0d cycles", cycles));
       end
     end
-    $display("compound of %0d: %0d channel terms inside the window, %0d outside", length, model.active_terms,
-             model.window_masked_terms);
+    if (!rounding_active) begin
+      $display("compound of %0d: %0d channel terms inside the window, %0d outside", length, model.active_terms,
+               model.window_masked_terms);
+    end
   endtask
 
   task automatic compound_checked(transmit_plan_t plans[$]);
@@ -1180,6 +1194,19 @@
   bit [31:0] setup_words[1024];
   bit [31:0] expect_words[VOXELS];
 
+  // The case files are taken from the tree that holds this file, so that a
+  // patched copy of the bench reads its own patched cases and not those of
+  // the release.
+  function automatic string default_case_dir();
+    string path;
+    int slashes[$];
+    path = `__FILE__;
+    for (int i = 0; i < path.len(); i++) if (path[i] == "/") slashes.push_back(i);
+    if (slashes.size() == 0) return "../tests/cases";
+    if (slashes.size() == 1) return "tests/cases";
+    return {path.substr(0, slashes[slashes.size() - 2]), "tests/cases"};
+  endfunction
+
   task automatic run_workload();
     int count;
     int length;
@@ -1800,6 +1827,200 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // rounding
+
+  // Transmits of the compound at each OUT_SHIFT. From 1 to 8 they are the
+  // fewest that reach the clamp, and the 16 at 9 reach the full scale.
+  // Shifts 10 to 15 take one transmit each, because every pass costs about
+  // 37,000 cycles whatever the geometry, and 16 at each would take the bench
+  // far beyond its 40 s.
+  localparam int ROUNDING_LENGTH[16] = '{0, 1, 1, 1, 1, 2, 3, 5, 9, 16, 1, 1, 1, 1, 1, 1};
+  localparam int ROUNDING_SOURCE = 6;
+  localparam int ROUNDING_BASE = 16;
+  localparam int ROUNDING_DEPTH = 4 * ONE;
+  localparam longint SAMPLE_MAX = (longint'(1) << (SAMPLE_BITS - 1)) - 1;
+  localparam longint FULL_HIGH = longint'(CHANNELS) * SAMPLE_MAX * ONE;
+  localparam longint FULL_LOW = -(longint'(CHANNELS) * (SAMPLE_MAX + 1) * ONE);
+
+  typedef enum int {CASE_TIE, CASE_EDGE, CASE_FULL, CASE_ZERO} case_kind_t;
+
+  int rounding_expected[GRID_X];
+  int case_count;
+  int case_kinds[4];
+  int case_ties;
+  int case_half_up_differs;
+
+  function automatic longint floor_divide(longint value, longint divisor);
+    longint quotient;
+    quotient = value / divisor;
+    if (quotient * divisor > value) quotient--;
+    return quotient;
+  endfunction
+
+  // Part k of total split into parts that differ by at most one
+  function automatic longint share(longint total, int parts, int k);
+    longint base;
+    base = floor_divide(total, parts);
+    return base + ((k < total - base * parts) ? 1 : 0);
+  endfunction
+
+  // Column ix of the slab gathers samples ROUNDING_BASE + 2 ix and the next
+  // one with weight 1, so channel n adds (ONE - 1) * low + high. Each column's
+  // A is split over the transmits and then over the channels. The low sample
+  // is rounded away from zero so that the high one stays in range. Samples
+  // that no voxel gathers are noise.
+  function automatic logic signed [SAMPLE_BITS-1:0] rounding_sample(int transmit, int n, int index);
+    int slot;
+    longint part;
+    longint low;
+    slot = index - ROUNDING_BASE;
+    if (slot < 0 || slot >= 2 * GRID_X) return sample_value(sample_seed, transmit, n, index);
+    part = share(share(rounding_accumulator[slot / 2], rounding_length, transmit), CHANNELS, n);
+    low = (part >= 0) ? -floor_divide(-part, ONE) : floor_divide(part, ONE);
+    if (slot % 2 == 0) return SAMPLE_BITS'(low);
+    return SAMPLE_BITS'(part - (ONE - 1) * low);
+  endfunction
+
+  // Every element and every voxel's u lie at 0, and z at -ROUNDING_DEPTH with
+  // the source as deep. Then R = ROUNDING_DEPTH and Dt = x, and column ix
+  // gathers at ONE * (ROUNDING_BASE + 2 ix) + 1 on all channels.
+  task automatic write_geometry_rounding(int compound, int shift);
+    write_register(ADDR_COMPOUND, 16'(compound));
+    write_register(ADDR_OUT_SHIFT, 16'(shift));
+    write_register(ADDR_WINDOW, 16'd1);
+    write_register(ADDR_APERTURE, 16'd256);
+    write_register(ADDR_PITCH, 16'd0);
+    write_register(ADDR_ORIGIN, 16'd0);
+    for (int j = 0; j < 4; j++) write_register(ADDR_MASK0 + 8'(j), 16'hFFFF);
+    write_register(ADDR_X0, 16'd0);
+    write_register(ADDR_Y0, 16'd0);
+    write_register(ADDR_Z0, 16'(-ROUNDING_DEPTH));
+    write_register(ADDR_DX, 16'(2 * ONE));
+    write_register(ADDR_DY, 16'd0);
+    write_register(ADDR_DZ, 16'd0);
+    write_source(ROUNDING_SOURCE, 0, ROUNDING_DEPTH, ONE * ROUNDING_BASE + 1 + ONE - ROUNDING_DEPTH, 1'b1);
+  endtask
+
+  // A = q * 2^shift + 2^(shift-1) + d, a tie when d = 0, with d from
+  // -2^(shift-1) to 2^(shift-1) - 1. The expected word follows from q and d
+  // alone and must equal the package's rule.
+  task automatic add_case(int shift, longint q, longint d, case_kind_t kind);
+    longint scale;
+    longint accumulator;
+    longint rounded;
+    int expected;
+    int half_up;
+    scale = longint'(1) << shift;
+    accumulator = q * scale + scale / 2 + d;
+    if (case_count == GRID_X) bench_fault("more rounding cases than slab columns");
+    if (accumulator > rounding_length * FULL_HIGH || accumulator < rounding_length * FULL_LOW) begin
+      bench_fault($sformatf("A = %0d is out of reach of %0d transmits", accumulator, rounding_length));
+    end
+    if (d < 0) rounded = q;
+    else if (d > 0) rounded = q + 1;
+    else rounded = (q % 2 == 0) ? q : q + 1;
+    expected = (rounded > 32767) ? 32767 : (rounded < -32768) ? -32768 : int'(rounded);
+    if (expected != output_value(accumulator, shift)) begin
+      report_error($sformatf("OUT_SHIFT %0d, A = %0d: case gives %0d, bench rule %0d", shift, accumulator, expected,
+                             output_value(accumulator, shift)));
+    end
+    half_up = int'((accumulator + scale / 2) >>> shift);
+    if (half_up > 32767) half_up = 32767;
+    if (half_up < -32768) half_up = -32768;
+    if (half_up != expected) case_half_up_differs++;
+    if (d == 0) case_ties++;
+    rounding_accumulator[case_count] = accumulator;
+    rounding_expected[case_count] = expected;
+    case_kinds[kind]++;
+    case_count++;
+  endtask
+
+  task automatic add_value(int shift, longint accumulator, case_kind_t kind);
+    longint q;
+    q = accumulator >>> shift;
+    add_case(shift, q, accumulator - q * (longint'(1) << shift) - (longint'(1) << shift) / 2, kind);
+  endtask
+
+  // Ties of both signs and both parities, at small quotients and at the
+  // largest that the compound reaches, then the clamp edges and the full scale
+  task automatic make_rounding_cases(int shift);
+    longint scale;
+    longint high;
+    longint low;
+    longint top;
+    longint bottom;
+    longint quotients[8];
+    scale = longint'(1) << shift;
+    high = rounding_length * FULL_HIGH;
+    low = rounding_length * FULL_LOW;
+    case_count = 0;
+    case_ties = 0;
+    case_half_up_differs = 0;
+    foreach (case_kinds[k]) case_kinds[k] = 0;
+
+    // ties with their neighbours
+    top = floor_divide(high - scale / 2 - 1, scale);
+    if (top > 32766) top = 32766;
+    bottom = -floor_divide(-(low - scale / 2 + 1), scale);
+    if (bottom < -32768) bottom = -32768;
+    quotients = '{2, 3, -2, -3, top, top - 1, bottom, bottom + 1};
+    foreach (quotients[g]) begin
+      for (int d = -1; d <= 1; d++) add_case(shift, quotients[g], d, CASE_TIE);
+    end
+    add_case(shift, 0, 0, CASE_TIE);
+    add_case(shift, -1, 0, CASE_TIE);
+
+    // largest A that does not saturate and smallest that does
+    if (shift <= 8) begin
+      add_case(shift, 32767, -1, CASE_EDGE);
+      add_case(shift, 32767, 0, CASE_EDGE);
+      add_case(shift, -32769, 0, CASE_EDGE);
+      add_case(shift, -32769, -1, CASE_EDGE);
+    end
+
+    // full scale, then zero in the columns left
+    add_value(shift, high, CASE_FULL);
+    add_value(shift, low, CASE_FULL);
+    while (case_count < GRID_X) add_value(shift, 0, CASE_ZERO);
+    if (case_half_up_differs == 0) bench_fault($sformatf("no case at OUT_SHIFT %0d tells the two rules apart", shift));
+
+    // the samples must sum to A in every column
+    for (int c = 0; c < GRID_X; c++) begin
+      longint total;
+      total = 0;
+      for (int t = 0; t < rounding_length; t++) begin
+        for (int n = 0; n < CHANNELS; n++) begin
+          total += longint'(rounding_sample(t, n, ROUNDING_BASE + 2 * c)) * (ONE - 1) +
+                   longint'(rounding_sample(t, n, ROUNDING_BASE + 2 * c + 1));
+        end
+      end
+      if (total != rounding_accumulator[c]) begin
+        bench_fault($sformatf("column %0d samples sum to %0d, not %0d", c, total, rounding_accumulator[c]));
+      end
+    end
+  endtask
+
+  task automatic run_rounding();
+    start_block();
+    for (int shift = 1; shift <= 15; shift++) begin
+      transmit_plan_t plans[$];
+      rounding_length = ROUNDING_LENGTH[shift];
+      make_rounding_cases(shift);
+      $display("OUT_SHIFT %0d, %0d transmits: %0d ties, %0d beside ties, %0d clamp edges, %0d full scale, %0d zero",
+               shift, rounding_length, case_ties, case_kinds[CASE_TIE] - case_ties, case_kinds[CASE_EDGE],
+               case_kinds[CASE_FULL], case_kinds[CASE_ZERO]);
+      $display("  %0d of %0d columns would differ under round half up", case_half_up_differs, GRID_X);
+      write_geometry_rounding(rounding_length - 1, shift);
+      wait_host_quiet();
+      for (int t = 0; t < rounding_length; t++) plans.push_back(plan_phased(ROUNDING_SOURCE, 0, 0, 0, 0));
+      rounding_first = transmit_number;
+      rounding_active = 1'b1;
+      compound_checked(plans);
+      rounding_active = 1'b0;
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // main
 
   initial begin
@@ -1821,6 +2042,9 @@
     window_open = 0;
     window_phase = '{0, 0, 0, 0};
     window_transmit = 0;
+    rounding_active = 1'b0;
+    rounding_first = 0;
+    rounding_length = 1;
     current_active = 1'b0;
     current_word = 0;
     current_cut = 1'b0;
@@ -1882,7 +2106,7 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
-    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
+    if (!$value$plusargs("cases=%s", case_dir)) case_dir = default_case_dir();
     if (!$value$plusargs("strobe_rest=%d", strobe_rest)) strobe_rest = 3;
     rng_state = 32'h2545_F491 ^ (run_seed * 32'h9E37_79B9);
     if (rng_state == 0) rng_state = 32'h1;
@@ -1900,6 +2124,7 @@
       "phases": watchdog_cycles = 450000;
       "midwrite": watchdog_cycles = 250000;
       "stall": watchdog_cycles = 500000;
+      "rounding": watchdog_cycles = 1900000;
       default: bench_fault($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1912,6 +2137,7 @@
       "resets": run_resets();
       "phases": run_phases();
       "midwrite": run_midwrite();
+      "rounding": run_rounding();
       default: run_stall();
     endcase
 
