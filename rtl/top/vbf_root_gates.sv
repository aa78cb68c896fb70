// Root clock gates at the core_clk entry of the top
module vbf_root_gates
  import vbf_pkg::*;
(
  input  logic              core_clk,
  input  logic              enable,
  input  logic              test_mode,
  output logic [SLICES-1:0] slice_clk,
  output logic              accumulator_clk,
  output logic              transmit_clk
);

  // slice trunks
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    vbf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gated_clk (slice_clk[k])
    );
  end

  // accumulator banks, slice adder and output word
  vbf_clock_gate u_accumulator_gate (
    .clk       (core_clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (accumulator_clk)
  );

  // voxel grid and transmit-delay pipeline
  vbf_clock_gate u_transmit_gate (
    .clk       (core_clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (transmit_clk)
  );

endmodule
