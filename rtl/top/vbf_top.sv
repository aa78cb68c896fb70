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

  // host link, register file and reset synchronizers
  logic                         core_rst_sync_n;
  logic                         core_link_rst_n;
  logic                         arm;
  logic                         busy;
  logic [7:0]                   status;
  logic [3:0]                   sh_compound;
  logic [3:0]                   sh_out_shift;
  logic [9:0]                   sh_window;
  logic [11:0]                  sh_aperture;
  logic [9:0]                   sh_pitch;
  logic signed [15:0]           sh_origin;
  logic [CHANNELS-1:0]          sh_mask;
  logic signed [15:0]           sh_x0;
  logic signed [15:0]           sh_y0;
  logic signed [15:0]           sh_z0;
  logic [9:0]                   sh_dx;
  logic [9:0]                   sh_dy;
  logic [9:0]                   sh_dz;
  logic [16*16-1:0]             sh_lat;
  logic [16*16-1:0]             sh_depth;
  logic [16*16-1:0]             sh_corr;
  logic [15:0]                  sh_orient;
  logic                         slab_request;
  logic                         slab_grant;
  logic                         voxel_valid;
  logic [HOST_BITS-1:0]         voxel_data;
  logic [5:0]                   out_room;

  vbf_host_link u_link (
    .core_clk        (core_clk),
    .host_clk        (host_clk),
    .core_rst_n      (core_rst_n),
    .host_rst_n      (host_rst_n),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .core_link_rst_n (core_link_rst_n),
    .host_in_data    (host_in_data),
    .host_in_valid   (host_in_valid),
    .host_in_ready   (host_in_ready),
    .host_out_data   (host_out_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .arm             (arm),
    .busy            (busy),
    .status          (status),
    .sh_compound     (sh_compound),
    .sh_out_shift    (sh_out_shift),
    .sh_window       (sh_window),
    .sh_aperture     (sh_aperture),
    .sh_pitch        (sh_pitch),
    .sh_origin       (sh_origin),
    .sh_mask         (sh_mask),
    .sh_x0           (sh_x0),
    .sh_y0           (sh_y0),
    .sh_z0           (sh_z0),
    .sh_dx           (sh_dx),
    .sh_dy           (sh_dy),
    .sh_dz           (sh_dz),
    .sh_lat          (sh_lat),
    .sh_depth        (sh_depth),
    .sh_corr         (sh_corr),
    .sh_orient       (sh_orient),
    .slab_request    (slab_request),
    .slab_grant      (slab_grant),
    .voxel_valid     (voxel_valid),
    .voxel_data      (voxel_data),
    .out_room        (out_room)
  );

  // root clock gates
  logic                         gate_enable;
  logic [SLICES-1:0]            slice_clk;
  logic                         accumulator_clk;
  logic                         transmit_clk;

  vbf_root_gates u_root_gates (
    .core_clk        (core_clk),
    .enable          (gate_enable),
    .test_mode       (test_mode),
    .slice_clk       (slice_clk),
    .accumulator_clk (accumulator_clk),
    .transmit_clk    (transmit_clk)
  );

  // sequencer
  logic                         acq_open;
  logic                         acq_pass;
  logic [1:0]                   slot_phase;
  logic                         issue_valid;
  logic [12:0]                  issue_index;
  logic                         grid_restart;
  logic                         grid_step;
  logic                         transmit_load;
  logic [3:0]                   transmit_source;
  logic                         first_transmit;
  logic                         last_transmit;
  logic                         pass_end;

  vbf_sequencer u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_link_rst_n),
    .seq_start       (seq_start),
    .seq_source      (seq_source),
    .seq_ready       (seq_ready),
    .seq_done        (seq_done),
    .arm             (arm),
    .busy            (busy),
    .status          (status),
    .sh_compound     (sh_compound),
    .sh_window       (sh_window),
    .slab_request    (slab_request),
    .slab_grant      (slab_grant),
    .out_room        (out_room),
    .voxel_valid     (voxel_valid),
    .gate_enable     (gate_enable),
    .acq_open        (acq_open),
    .acq_pass        (acq_pass),
    .slot_phase      (slot_phase),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .grid_restart    (grid_restart),
    .grid_step       (grid_step),
    .transmit_load   (transmit_load),
    .transmit_source (transmit_source),
    .first_transmit  (first_transmit),
    .last_transmit   (last_transmit),
    .pass_end        (pass_end)
  );

  // transmit-delay pipeline and voxel broadcast
  logic                         vox_valid;
  logic signed [COORD_BITS-1:0] vox_u;
  logic [MAG_BITS-1:0]          vox_z;
  logic signed [DELAY_BITS-1:0] vox_delay;
  logic [MAG_BITS-1:0]          vox_half;

  vbf_tx_delay u_tx_delay (
    .clk             (transmit_clk),
    .rst_n           (core_link_rst_n),
    .slot_phase      (slot_phase),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index[8:0]),
    .grid_restart    (grid_restart),
    .grid_step       (grid_step),
    .transmit_load   (transmit_load),
    .transmit_source (transmit_source),
    .sh_window       (sh_window),
    .sh_aperture     (sh_aperture),
    .sh_x0           (sh_x0),
    .sh_y0           (sh_y0),
    .sh_z0           (sh_z0),
    .sh_dx           (sh_dx),
    .sh_dy           (sh_dy),
    .sh_dz           (sh_dz),
    .sh_lat          (sh_lat),
    .sh_depth        (sh_depth),
    .sh_corr         (sh_corr),
    .sh_orient       (sh_orient),
    .vox_valid       (vox_valid),
    .vox_u           (vox_u),
    .vox_z           (vox_z),
    .vox_delay       (vox_delay),
    .vox_half        (vox_half)
  );

  // slices, west to east
  logic [SLICES*SLICE_SUM_BITS-1:0] slice_sum;

  vbf_slice u_slice0 (
    .core_clk   (slice_clk[0]),
    .core_rst_n (core_rst_sync_n),
    .fe_data    (fe_data[0*SLICE_CHANNELS*SAMPLE_BITS +: SLICE_CHANNELS*SAMPLE_BITS]),
    .fe_strobe  (fe_strobe[0]),
    .slice_id   (2'd0),
    .vox_valid  (vox_valid),
    .vox_u      (vox_u),
    .vox_z      (vox_z),
    .vox_delay  (vox_delay),
    .vox_half   (vox_half),
    .cfg_origin (sh_origin),
    .cfg_pitch  (sh_pitch),
    .cfg_mask   (sh_mask[0*SLICE_CHANNELS +: SLICE_CHANNELS]),
    .acq_open   (acq_open),
    .acq_pass   (acq_pass),
    .sum_data   (slice_sum[0*SLICE_SUM_BITS +: SLICE_SUM_BITS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  vbf_slice u_slice1 (
    .core_clk   (slice_clk[1]),
    .core_rst_n (core_rst_sync_n),
    .fe_data    (fe_data[1*SLICE_CHANNELS*SAMPLE_BITS +: SLICE_CHANNELS*SAMPLE_BITS]),
    .fe_strobe  (fe_strobe[1]),
    .slice_id   (2'd1),
    .vox_valid  (vox_valid),
    .vox_u      (vox_u),
    .vox_z      (vox_z),
    .vox_delay  (vox_delay),
    .vox_half   (vox_half),
    .cfg_origin (sh_origin),
    .cfg_pitch  (sh_pitch),
    .cfg_mask   (sh_mask[1*SLICE_CHANNELS +: SLICE_CHANNELS]),
    .acq_open   (acq_open),
    .acq_pass   (acq_pass),
    .sum_data   (slice_sum[1*SLICE_SUM_BITS +: SLICE_SUM_BITS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  vbf_slice u_slice2 (
    .core_clk   (slice_clk[2]),
    .core_rst_n (core_rst_sync_n),
    .fe_data    (fe_data[2*SLICE_CHANNELS*SAMPLE_BITS +: SLICE_CHANNELS*SAMPLE_BITS]),
    .fe_strobe  (fe_strobe[2]),
    .slice_id   (2'd2),
    .vox_valid  (vox_valid),
    .vox_u      (vox_u),
    .vox_z      (vox_z),
    .vox_delay  (vox_delay),
    .vox_half   (vox_half),
    .cfg_origin (sh_origin),
    .cfg_pitch  (sh_pitch),
    .cfg_mask   (sh_mask[2*SLICE_CHANNELS +: SLICE_CHANNELS]),
    .acq_open   (acq_open),
    .acq_pass   (acq_pass),
    .sum_data   (slice_sum[2*SLICE_SUM_BITS +: SLICE_SUM_BITS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  vbf_slice u_slice3 (
    .core_clk   (slice_clk[3]),
    .core_rst_n (core_rst_sync_n),
    .fe_data    (fe_data[3*SLICE_CHANNELS*SAMPLE_BITS +: SLICE_CHANNELS*SAMPLE_BITS]),
    .fe_strobe  (fe_strobe[3]),
    .slice_id   (2'd3),
    .vox_valid  (vox_valid),
    .vox_u      (vox_u),
    .vox_z      (vox_z),
    .vox_delay  (vox_delay),
    .vox_half   (vox_half),
    .cfg_origin (sh_origin),
    .cfg_pitch  (sh_pitch),
    .cfg_mask   (sh_mask[3*SLICE_CHANNELS +: SLICE_CHANNELS]),
    .acq_open   (acq_open),
    .acq_pass   (acq_pass),
    .sum_data   (slice_sum[3*SLICE_SUM_BITS +: SLICE_SUM_BITS]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // top chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // slice adder and compound accumulator
  vbf_accumulator u_accumulator (
    .clk             (accumulator_clk),
    .rst_n           (core_link_rst_n),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .first_transmit  (first_transmit),
    .last_transmit   (last_transmit),
    .sh_out_shift    (sh_out_shift),
    .pass_end        (pass_end),
    .slice_sum       (slice_sum),
    .voxel_valid     (voxel_valid),
    .voxel_data      (voxel_data)
  );

endmodule
