// Slice sum capture and the four-way slice adder
module vbf_slice_adder
  import vbf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  capture,
  input  logic                                  add,
  input  logic [SLICES*SLICE_SUM_BITS-1:0]      slice_sum,
  output logic signed [TOTAL_SUM_BITS-1:0]      total
);

  logic [SLICES*SLICE_SUM_BITS-1:0] slice_sum_q;
  logic signed [TOTAL_SUM_BITS-1:0] addend [SLICES];

  always_ff @(posedge clk) begin
    if (capture) begin
      slice_sum_q <= slice_sum;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_addend
    assign addend[k] = TOTAL_SUM_BITS'(signed'(slice_sum_q[k*SLICE_SUM_BITS +: SLICE_SUM_BITS]));
  end

  always_ff @(posedge clk) begin
    if (add) begin
      total <= (addend[0] + addend[1]) + (addend[2] + addend[3]);
    end
  end

endmodule
