module vbf_slice
  import vbf_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,

  // front end
  input  logic [SLICE_CHANNELS*SAMPLE_BITS-1:0] fe_data,
  input  logic                             fe_strobe,

  input  logic [1:0]                       slice_id,

  // voxel broadcast
  input  logic                             vox_valid,
  input  logic signed [COORD_BITS-1:0]     vox_u,
  input  logic [MAG_BITS-1:0]              vox_z,
  input  logic signed [DELAY_BITS-1:0]     vox_delay,
  input  logic [MAG_BITS-1:0]              vox_half,

  // static configuration
  input  logic signed [15:0]               cfg_origin,
  input  logic [9:0]                       cfg_pitch,
  input  logic [SLICE_CHANNELS-1:0]        cfg_mask,

  // acquisition control
  input  logic                             acq_open,
  input  logic                             acq_pass,

  output logic signed [SLICE_SUM_BITS-1:0] sum_data,

  // test
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [SLICE_CHAINS-1:0]          scan_in,
  output logic [SLICE_CHAINS-1:0]          scan_out
);

  assign scan_out = '0;

endmodule
