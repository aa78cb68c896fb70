module vbf_top
  import vbf_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         host_clk,
  input  logic                         host_rst_n,

  // front end, south edge
  input  logic [CHANNELS*SAMPLE_BITS-1:0] fe_data,
  input  logic [SLICES-1:0]            fe_strobe,

  // pulser sequencer, west edge
  input  logic                         seq_start,
  input  logic [3:0]                   seq_source,
  output logic                         seq_ready,
  output logic                         seq_done,

  // host link, north edge
  input  logic [HOST_BITS-1:0]         host_in_data,
  input  logic                         host_in_valid,
  output logic                         host_in_ready,
  output logic [HOST_BITS-1:0]         host_out_data,
  output logic                         host_out_valid,
  input  logic                         host_out_ready,

  // test
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [TOP_CHAINS-1:0]        scan_in,
  output logic [TOP_CHAINS-1:0]        scan_out
);

endmodule
