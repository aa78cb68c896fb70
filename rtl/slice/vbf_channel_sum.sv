// Sum of the four lanes, accumulated over the four phases into the sum_data register
module vbf_channel_sum
  import vbf_pkg::*;
(
  input  logic                             clk,
  input  logic                             first,
  input  logic signed [WEIGHTED_BITS-1:0]  value [LANES],
  output logic signed [SLICE_SUM_BITS-1:0] sum
);

  logic signed [SLICE_SUM_BITS-1:0] lanes;
  logic signed [SLICE_SUM_BITS-1:0] previous;

  always_comb begin
    lanes = '0;
    for (int b = 0; b < LANES; b++) begin
      lanes = lanes + SLICE_SUM_BITS'(value[b]);
    end
  end

  // phase 0 starts a new voxel
  assign previous = first ? '0 : sum;

  always_ff @(posedge clk) begin
    sum <= previous + lanes;
  end

endmodule
