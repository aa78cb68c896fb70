module vbf_host_link
  import vbf_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  host_clk,
  input  logic                  core_rst_n,
  input  logic                  host_rst_n,
  input  logic                  test_mode,

  // synchronized resets for the rest of the top
  output logic                  core_rst_sync_n,
  output logic                  core_link_rst_n,

  // host ports
  input  logic [HOST_BITS-1:0]  host_in_data,
  input  logic                  host_in_valid,
  output logic                  host_in_ready,
  output logic [HOST_BITS-1:0]  host_out_data,
  output logic                  host_out_valid,
  input  logic                  host_out_ready,

  // sequencer control
  output logic                  arm,
  input  logic                  busy,
  input  logic [7:0]            status,

  // shadow registers, loaded at arm
  output logic [3:0]            sh_compound,
  output logic [3:0]            sh_out_shift,
  output logic [9:0]            sh_window,
  output logic [11:0]           sh_aperture,
  output logic [9:0]            sh_pitch,
  output logic signed [15:0]    sh_origin,
  output logic [CHANNELS-1:0]   sh_mask,
  output logic signed [15:0]    sh_x0,
  output logic signed [15:0]    sh_y0,
  output logic signed [15:0]    sh_z0,
  output logic [9:0]            sh_dx,
  output logic [9:0]            sh_dy,
  output logic [9:0]            sh_dz,
  output logic [16*16-1:0]      sh_lat,
  output logic [16*16-1:0]      sh_depth,
  output logic [16*16-1:0]      sh_corr,
  output logic [15:0]           sh_orient,

  // slab output
  input  logic                  slab_request,
  output logic                  slab_grant,
  input  logic                  voxel_valid,
  input  logic [HOST_BITS-1:0]  voxel_data,
  output logic [5:0]            out_room
);

endmodule
