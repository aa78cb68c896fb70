--- a/rtl/top/vbf_output_format.sv
+++ b/rtl/top/vbf_output_format.sv
@@ -1,7 +1,8 @@
-// Output word: rounding, arithmetic right shift and clamp to 16 bits.
-// Rounding is done after the shift, as floor(A / 2^S) plus bit S-1 of A,
-// which equals (A + 2^(S-1)) >>> S and needs a 17-bit increment instead of a
-// full-width add.
+// Output word: convergent rounding, arithmetic right shift and clamp to 16
+// bits. Rounding is done after the shift, as floor(A / 2^S) plus a round bit,
+// which needs a 17-bit increment instead of a full-width add. The round bit
+// is bit S-1 of A, except at a tie (bits S-2 to 0 all zero), where it is
+// taken only if the quotient is odd (bit S of A), so that ties go to even.
 module vbf_output_format
   import vbf_pkg::*;
 (
@@ -16,11 +17,26 @@
   // shift and round bit
   logic signed [ACCUM_BITS-1:0] shifted;
   logic                         round_bit;
+  logic signed [ACCUM_BITS-1:0] shifted_next;
+  logic [13:0]                  low_any;
+  logic                         below_half;
+
+  assign shifted_next = accumulated >>> shift;
+
+  // any of bits i to 0 of A, then bits S-2 to 0 selected
+  always_comb begin
+    low_any[0] = accumulated[0];
+    for (int bit_index = 1; bit_index < 14; bit_index++) begin
+      low_any[bit_index] = low_any[bit_index - 1] || accumulated[bit_index];
+    end
+  end
+
+  assign below_half = (shift >= 4'd2) && low_any[shift - 4'd2];
 
   always_ff @(posedge clk) begin
     if (shift_load) begin
-      shifted <= accumulated >>> shift;
-      round_bit <= (shift != 4'd0) && accumulated[{1'b0, shift} - 5'd1];
+      shifted <= shifted_next;
+      round_bit <= (shift != 4'd0) && accumulated[{1'b0, shift} - 5'd1] && (shifted_next[0] || below_half);
     end
   end
 
