// The host link joins the host_clk ports to the core domain. Host words are
// marked at the start of each packet and cross in an input FIFO to the decoder,
// which drives the register file and queues read responses. Responses and the
// slab packet share the output FIFO back to host_clk, and the link also makes
// the synchronized resets for the rest of the top.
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

  localparam int IN_WIDTH = HOST_BITS + 1;
  localparam int ROOM_BITS = $clog2(IN_FIFO_DEPTH) + 1;
  localparam int COUNT_BITS = $clog2(RESPONSE_DEPTH + 1);

  logic                    link_raw_rst_n;
  logic                    host_rst_sync_n;
  logic                    host_link_rst_n;

  logic                    host_accept;
  logic                    first_word;
  logic [ROOM_BITS-1:0]    in_room_unused;

  logic                    word_valid;
  logic [IN_WIDTH-1:0]     word_data;
  logic                    word_ready;

  logic                    command_write;
  logic                    command_read;
  logic [7:0]              command_address;
  logic [HOST_BITS-1:0]    command_data;
  logic [HOST_BITS-1:0]    read_data;

  logic                    head_valid;
  logic [7:0]              head_address;
  logic [HOST_BITS-1:0]    head_value;
  logic                    pop;
  logic [COUNT_BITS-1:0]   queue_count;

  logic                    out_fifo_ready;
  logic                    out_fifo_valid;
  logic [HOST_BITS-1:0]    out_fifo_data;

  // Resets. The link resets follow both raw resets, so a reset of either
  // domain empties both FIFOs on both sides and holds the host ports idle.
  assign link_raw_rst_n = core_rst_n & host_rst_n;

  vbf_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  vbf_reset_sync u_core_link_rst_sync (
    .clk       (core_clk),
    .raw_rst_n (link_raw_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_link_rst_n)
  );

  vbf_reset_sync u_host_rst_sync (
    .clk       (host_clk),
    .raw_rst_n (host_rst_n),
    .test_mode (test_mode),
    .rst_n     (host_rst_sync_n)
  );

  vbf_reset_sync u_host_link_rst_sync (
    .clk       (host_clk),
    .raw_rst_n (link_raw_rst_n),
    .test_mode (test_mode),
    .rst_n     (host_link_rst_n)
  );

  // Input framer. It keeps its state through a core reset, so the words
  // left of a packet cut by that reset still arrive unmarked.
  assign host_accept = host_in_valid & host_in_ready;

  vbf_packet_framer u_framer (
    .clk        (host_clk),
    .rst_n      (host_rst_sync_n),
    .accept     (host_accept),
    .kind       (host_in_data[15:14]),
    .first_word (first_word)
  );

  // input FIFO, host to core
  vbf_async_fifo #(
    .WIDTH (IN_WIDTH),
    .DEPTH (IN_FIFO_DEPTH)
  ) u_in_fifo (
    .write_clk   (host_clk),
    .write_rst_n (host_link_rst_n),
    .write_valid (host_in_valid),
    .write_data  ({first_word, host_in_data}),
    .write_ready (host_in_ready),
    .write_room  (in_room_unused),
    .read_clk    (core_clk),
    .read_rst_n  (core_link_rst_n),
    .read_valid  (word_valid),
    .read_data   (word_data),
    .read_ready  (word_ready)
  );

  // decoder and registers
  vbf_packet_decoder u_decoder (
    .clk             (core_clk),
    .rst_n           (core_link_rst_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .queue_count     (queue_count),
    .command_write   (command_write),
    .command_read    (command_read),
    .command_address (command_address),
    .command_data    (command_data)
  );

  vbf_register_file u_registers (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .link_rst_n      (core_link_rst_n),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .read_data       (read_data),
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
    .sh_orient       (sh_orient)
  );

  // responses and the output side
  vbf_response_queue u_responses (
    .clk          (core_clk),
    .rst_n        (core_link_rst_n),
    .push         (command_read),
    .push_address (command_address),
    .push_value   (read_data),
    .head_valid   (head_valid),
    .head_address (head_address),
    .head_value   (head_value),
    .pop          (pop),
    .count        (queue_count)
  );

  vbf_output_arbiter u_arbiter (
    .clk          (core_clk),
    .rst_n        (core_link_rst_n),
    .count_rst_n  (core_rst_sync_n),
    .slab_request (slab_request),
    .slab_grant   (slab_grant),
    .voxel_valid  (voxel_valid),
    .voxel_data   (voxel_data),
    .head_valid   (head_valid),
    .head_address (head_address),
    .head_value   (head_value),
    .pop          (pop),
    .fifo_ready   (out_fifo_ready),
    .fifo_valid   (out_fifo_valid),
    .fifo_data    (out_fifo_data)
  );

  // output FIFO, core to host
  vbf_async_fifo #(
    .WIDTH (HOST_BITS),
    .DEPTH (OUT_FIFO_DEPTH)
  ) u_out_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_link_rst_n),
    .write_valid (out_fifo_valid),
    .write_data  (out_fifo_data),
    .write_ready (out_fifo_ready),
    .write_room  (out_room),
    .read_clk    (host_clk),
    .read_rst_n  (host_link_rst_n),
    .read_valid  (host_out_valid),
    .read_data   (host_out_data),
    .read_ready  (host_out_ready)
  );

endmodule
