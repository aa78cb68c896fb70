// Output word: rounding, arithmetic right shift and clamp to 16 bits.
// Rounding is done after the shift, as floor(A / 2^S) plus bit S-1 of A,
// which equals (A + 2^(S-1)) >>> S and needs a 17-bit increment instead of a
// full-width add.
module vbf_output_format
  import vbf_pkg::*;
(
  input  logic                          clk,
  input  logic [3:0]                    shift,
  input  logic                          shift_load,
  input  logic                          word_load,
  input  logic signed [ACCUM_BITS-1:0]  accumulated,
  output logic [HOST_BITS-1:0]          word
);

  // shift and round bit
  logic signed [ACCUM_BITS-1:0] shifted;
  logic                         round_bit;

  always_ff @(posedge clk) begin
    if (shift_load) begin
      shifted <= accumulated >>> shift;
      round_bit <= (shift != 4'd0) && accumulated[{1'b0, shift} - 5'd1];
    end
  end

  // increment and clamp
  logic signed [HOST_BITS:0] rounded_low;
  logic                      upper_fits;
  logic                      in_range;

  assign rounded_low = {shifted[HOST_BITS-1], shifted[HOST_BITS-1:0]} + (HOST_BITS + 1)'(round_bit);
  assign upper_fits = (shifted[ACCUM_BITS-1:HOST_BITS-1] == '0) || (shifted[ACCUM_BITS-1:HOST_BITS-1] == '1);
  assign in_range = upper_fits && (rounded_low[HOST_BITS] == rounded_low[HOST_BITS-1]);

  always_ff @(posedge clk) begin
    if (word_load) begin
      if (in_range) begin
        word <= rounded_low[HOST_BITS-1:0];
      end else if (shifted[ACCUM_BITS-1]) begin
        word <= {1'b1, {(HOST_BITS - 1){1'b0}}};
      end else begin
        word <= {1'b0, {(HOST_BITS - 1){1'b1}}};
      end
    end
  end

endmodule
