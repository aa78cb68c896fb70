// Receive slice: 16 channels of sample banks, delay lanes and the masked channel sum.
// The acquisition side runs on the slice clock and fills the four banks through the
// write staging. During a pass the lanes read bank b in lane b, one channel a cycle,
// and the channel sum returns the voxel's slice sum on sum_data.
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

  localparam int WORD_BITS = 5 * SAMPLE_BITS;

  logic                                        lane_clk;
  logic                                        staging_clk;

  logic [SLICE_CHANNELS*SAMPLE_BITS-1:0]       sample_q;
  logic                                        strobe_q;
  logic                                        open_q;
  logic                                        pass_q;

  logic                                        vox_valid_q;
  logic signed [COORD_BITS-1:0]                u_q;
  logic [MAG_BITS-1:0]                         z_q;
  logic signed [DELAY_BITS-1:0]                delay_q;
  logic [MAG_BITS-1:0]                         half_q;
  logic signed [15:0]                          origin_q;
  logic [9:0]                                  pitch_q;
  logic [SLICE_CHANNELS-1:0]                   mask_q;
  logic [1:0]                                  slice_q;

  logic [1:0]                                  strobe_phase;
  logic                                        collecting;
  logic                                        shift;
  logic                                        write;
  logic [1:0]                                  write_channel;
  logic [7:0]                                  write_word;
  logic [LANES-1:0][WORD_BITS-1:0]             write_data;

  logic                                        start;
  logic [2*MAG_BITS-1:0]                       z_square;
  logic [1:0]                                  mask_phase;
  logic signed [INDEX_BITS-1:0]                gather_base;
  logic [1:0]                                  gather_phase;
  logic                                        read_enable;
  logic                                        first_value;

  logic [LANES-1:0][9:0]                       read_address;
  logic [LANES-1:0][63:0]                      read_data;
  logic signed [WEIGHTED_BITS-1:0]             value [LANES];

  assign scan_out = '0;

  // acquisition port registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_q <= 1'b0;
      open_q <= 1'b0;
      pass_q <= 1'b0;
    end else begin
      strobe_q <= fe_strobe;
      open_q <= acq_open;
      pass_q <= acq_pass;
    end
  end

  // The samples stay in place until the next strobe, because the bank words of
  // channels 1 to 3 are written in the three cycles after the strobe.
  always_ff @(posedge core_clk) begin
    if (fe_strobe) begin
      sample_q <= fe_data;
    end
  end

  // clock gates
  vbf_clock_gate u_lane_gate (
    .clk       (core_clk),
    .enable    (pass_q),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  vbf_clock_gate u_staging_gate (
    .clk       (core_clk),
    .enable    (shift),
    .test_mode (test_mode),
    .gated_clk (staging_clk)
  );

  // voxel and configuration port registers
  always_ff @(posedge lane_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vox_valid_q <= 1'b0;
    end else begin
      vox_valid_q <= vox_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (vox_valid) begin
      u_q <= vox_u;
      z_q <= vox_z;
    end
    delay_q <= vox_delay;
    half_q <= vox_half;
    origin_q <= cfg_origin;
    pitch_q <= cfg_pitch;
    mask_q <= cfg_mask;
    slice_q <= slice_id;
  end

  // acquisition
  vbf_acquisition u_acquisition (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .open          (open_q),
    .strobe        (strobe_q),
    .strobe_phase  (strobe_phase),
    .collecting    (collecting),
    .shift         (shift),
    .write         (write),
    .write_channel (write_channel),
    .write_word    (write_word)
  );

  vbf_write_staging u_staging (
    .clk           (staging_clk),
    .sample        (sample_q),
    .write_channel (write_channel),
    .write_data    (write_data)
  );

  // sample banks
  for (genvar b = 0; b < LANES; b++) begin : g_bank
    logic       bank_enable;
    logic [9:0] bank_address;

    assign bank_enable = collecting ? write : read_enable;
    assign bank_address = collecting ? {write_channel, write_word} : read_address[b];

    vbf_sram u_bank (
      .clk        (core_clk),
      .enable     (bank_enable),
      .write      (write),
      .address    (bank_address),
      .write_data ({{(64 - WORD_BITS){1'b0}}, write_data[b]}),
      .write_mask ({64{1'b1}}),
      .read_data  (read_data[b])
    );
  end

  // lanes
  vbf_lane_control u_control (
    .clk          (lane_clk),
    .rst_n        (core_rst_n),
    .vox_valid    (vox_valid_q),
    .z            (z_q),
    .delay        (delay_q),
    .strobe_phase (strobe_phase),
    .start        (start),
    .z_square     (z_square),
    .mask_phase   (mask_phase),
    .gather_base  (gather_base),
    .gather_phase (gather_phase),
    .read_enable  (read_enable),
    .first_value  (first_value)
  );

  for (genvar b = 0; b < LANES; b++) begin : g_lane
    vbf_lane #(
      .LANE (b)
    ) u_lane (
      .clk          (lane_clk),
      .slice        (slice_q),
      .origin       (origin_q),
      .pitch        (pitch_q),
      .mask         (mask_q[4*b +: 4]),
      .start        (start),
      .u            (u_q),
      .z_square     (z_square),
      .half         (half_q),
      .mask_phase   (mask_phase),
      .gather_base  (gather_base),
      .gather_phase (gather_phase),
      .read_address (read_address[b]),
      .read_data    (read_data[b]),
      .value        (value[b])
    );
  end

  vbf_channel_sum u_sum (
    .clk   (lane_clk),
    .first (first_value),
    .value (value),
    .sum   (sum_data)
  );

endmodule
