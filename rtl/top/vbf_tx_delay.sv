// Voxel grid and transmit-delay pipeline. The grid registers are the issue
// register of the schedule: they hold the voxel's x, y and z for its whole
// slot, so every later stage holds a voxel for four cycles without enables.
// Cycle 1 launches the broadcast and the transmit differences, cycles 2 and 3
// square and sum them, the root takes ROOT_STAGES cycles, and the delay and
// aperture half-width are launched together at DELAY_CYCLE.
module vbf_tx_delay
  import vbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // sequencer
  input  logic [1:0]                   slot_phase,
  input  logic                         issue_valid,
  input  logic [8:0]                   issue_index,
  input  logic                         grid_restart,
  input  logic                         grid_step,
  input  logic                         transmit_load,
  input  logic [3:0]                   transmit_source,

  // shadow registers
  input  logic [9:0]                   sh_window,
  input  logic [11:0]                  sh_aperture,
  input  logic signed [15:0]           sh_x0,
  input  logic signed [15:0]           sh_y0,
  input  logic signed [15:0]           sh_z0,
  input  logic [9:0]                   sh_dx,
  input  logic [9:0]                   sh_dy,
  input  logic [9:0]                   sh_dz,
  input  logic [16*16-1:0]             sh_lat,
  input  logic [16*16-1:0]             sh_depth,
  input  logic [16*16-1:0]             sh_corr,
  input  logic [15:0]                  sh_orient,

  // broadcast to the slices
  output logic                         vox_valid,
  output logic signed [COORD_BITS-1:0] vox_u,
  output logic [MAG_BITS-1:0]          vox_z,
  output logic signed [DELAY_BITS-1:0] vox_delay,
  output logic [MAG_BITS-1:0]          vox_half
);

  localparam int DIFF_BITS = COORD_BITS + 1;
  localparam int RADICAND_BITS = 4 * ROOT_STAGES;
  localparam int SPLIT = (MAG_BITS + 1) / 2;
  localparam int HALF_STAGES = (DELAY_CYCLE - 5) / 4 + 1;
  localparam logic [1:0] HALF_PHASE = 2'((DELAY_CYCLE - 1) % 4);
  localparam logic [MAG_BITS-1:0] MAG_MAX = '1;

  function automatic logic [MAG_BITS-1:0] saturate(input logic [DIFF_BITS-1:0] magnitude);
    if (magnitude[DIFF_BITS-1:MAG_BITS] != '0) begin
      return MAG_MAX;
    end
    return magnitude[MAG_BITS-1:0];
  endfunction

  // transmit source entry
  logic                          tx_orient;
  logic signed [15:0]            tx_lat;
  logic signed [16:0]            tx_depth;
  logic signed [16:0]            tx_neg_depth;
  logic signed [DELAY_BITS-1:0]  tx_delay_offset;
  logic [9:0]                    window;

  assign window = (sh_window == 10'd0) ? 10'd1 : sh_window;

  always_ff @(posedge clk) begin
    if (transmit_load) begin
      tx_orient <= sh_orient[transmit_source];
      tx_lat <= sh_lat[16*transmit_source +: 16];
      tx_depth <= {1'b0, sh_depth[16*transmit_source +: 16]};
      tx_neg_depth <= -signed'({1'b0, sh_depth[16*transmit_source +: 16]});
      tx_delay_offset <= DELAY_BITS'(signed'(sh_corr[16*transmit_source +: 16])) - DELAY_BITS'({window, FRAC_BITS'(0)});
    end
  end

  // voxel grid, the issue register
  logic signed [COORD_BITS-1:0] grid_x;
  logic signed [COORD_BITS-1:0] grid_y;
  logic signed [COORD_BITS-1:0] grid_z;

  always_ff @(posedge clk) begin
    if (grid_restart) begin
      grid_x <= COORD_BITS'(sh_x0);
      grid_y <= COORD_BITS'(sh_y0);
      grid_z <= COORD_BITS'(sh_z0);
    end else if (grid_step) begin
      if (issue_index[4:0] != 5'd31) begin
        grid_x <= grid_x + COORD_BITS'(sh_dx);
      end else begin
        grid_x <= COORD_BITS'(sh_x0);
        if (issue_index[8:5] != 4'd15) begin
          grid_y <= grid_y + COORD_BITS'(sh_dy);
        end else begin
          grid_y <= COORD_BITS'(sh_y0);
          grid_z <= grid_z + COORD_BITS'(sh_dz);
        end
      end
    end
  end

  // cycle 0: orientation and transmit differences
  logic signed [COORD_BITS-1:0] coord_u;
  logic signed [COORD_BITS-1:0] coord_w;
  logic signed [DIFF_BITS-1:0]  lateral_pos;
  logic signed [DIFF_BITS-1:0]  lateral_neg;
  logic signed [DIFF_BITS-1:0]  depth_pos;
  logic signed [DIFF_BITS-1:0]  depth_neg;
  logic signed [DIFF_BITS-1:0]  z_pos;
  logic signed [DIFF_BITS-1:0]  z_neg;
  logic [DIFF_BITS-1:0]         lateral_magnitude;
  logic [DIFF_BITS-1:0]         depth_magnitude;
  logic [DIFF_BITS-1:0]         z_magnitude;

  assign coord_u = tx_orient ? grid_y : grid_x;
  assign coord_w = tx_orient ? grid_x : grid_y;

  // Both signs are formed in parallel and the non-negative one is kept, to
  // keep a negation off the path into the squares.
  assign lateral_pos = DIFF_BITS'(coord_w) - DIFF_BITS'(tx_lat);
  assign lateral_neg = DIFF_BITS'(tx_lat) - DIFF_BITS'(coord_w);
  assign depth_pos = DIFF_BITS'(grid_z) + DIFF_BITS'(tx_depth);
  assign depth_neg = DIFF_BITS'(tx_neg_depth) - DIFF_BITS'(grid_z);
  assign z_pos = DIFF_BITS'(grid_z);
  assign z_neg = -DIFF_BITS'(grid_z);

  assign lateral_magnitude = lateral_pos[DIFF_BITS-1] ? lateral_neg : lateral_pos;
  assign depth_magnitude = depth_pos[DIFF_BITS-1] ? depth_neg : depth_pos;
  assign z_magnitude = z_pos[DIFF_BITS-1] ? z_neg : z_pos;

  // cycle 1: broadcast and saturated magnitudes
  logic [MAG_BITS-1:0] lateral_sat;
  logic [MAG_BITS-1:0] depth_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
    end else begin
      vox_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    vox_u <= coord_u;
    vox_z <= saturate(z_magnitude);
    lateral_sat <= saturate(lateral_magnitude);
    depth_sat <= saturate(depth_magnitude);
  end

  // cycle 2: squares, each as two products of the magnitude with one half
  // of itself, to keep the multiplier short
  logic [2*MAG_BITS-SPLIT-1:0] lateral_square_high;
  logic [MAG_BITS+SPLIT-1:0]   lateral_square_low;
  logic [2*MAG_BITS-SPLIT-1:0] depth_square_high;
  logic [MAG_BITS+SPLIT-1:0]   depth_square_low;

  always_ff @(posedge clk) begin
    lateral_square_high <= (2 * MAG_BITS - SPLIT)'(lateral_sat) * (2 * MAG_BITS - SPLIT)'(lateral_sat[MAG_BITS-1:SPLIT]);
    lateral_square_low <= (MAG_BITS + SPLIT)'(lateral_sat) * (MAG_BITS + SPLIT)'(lateral_sat[SPLIT-1:0]);
    depth_square_high <= (2 * MAG_BITS - SPLIT)'(depth_sat) * (2 * MAG_BITS - SPLIT)'(depth_sat[MAG_BITS-1:SPLIT]);
    depth_square_low <= (MAG_BITS + SPLIT)'(depth_sat) * (MAG_BITS + SPLIT)'(depth_sat[SPLIT-1:0]);
  end

  // cycle 3: sum of squares
  logic [RADICAND_BITS-1:0] radicand;

  always_ff @(posedge clk) begin
    radicand <= (RADICAND_BITS'(lateral_square_high) << SPLIT) + RADICAND_BITS'(lateral_square_low)
              + (RADICAND_BITS'(depth_square_high) << SPLIT) + RADICAND_BITS'(depth_square_low);
  end

  // cycles 4 to 3 + ROOT_STAGES: root
  for (genvar s = 1; s <= ROOT_STAGES; s++) begin : g_root
    localparam int RADICAND_OUT_BITS = (RADICAND_BITS - 4 * s > 0) ? RADICAND_BITS - 4 * s : 1;

    logic [RADICAND_OUT_BITS-1:0] radicand_rest;
    logic [2*s-1:0]               root;
    logic [2*s:0]                 remainder;

    if (s == 1) begin : g_first
      vbf_tx_root #(
        .STAGE         (1),
        .RADICAND_BITS (RADICAND_BITS)
      ) u_stage (
        .clk           (clk),
        .radicand_in   (radicand),
        .root_in       (1'b0),
        .remainder_in  (1'b0),
        .radicand_out  (radicand_rest),
        .root_out      (root),
        .remainder_out (remainder)
      );
    end else begin : g_next
      vbf_tx_root #(
        .STAGE         (s),
        .RADICAND_BITS (RADICAND_BITS)
      ) u_stage (
        .clk           (clk),
        .radicand_in   (g_root[s-1].radicand_rest),
        .root_in       (g_root[s-1].root),
        .remainder_in  (g_root[s-1].remainder),
        .radicand_out  (radicand_rest),
        .root_out      (root),
        .remainder_out (remainder)
      );
    end
  end

  // DELAY_CYCLE: transmit delay
  logic [ROOT_BITS-1:0] transmit_distance;

  assign transmit_distance = g_root[ROOT_STAGES].root[ROOT_BITS-1:0];

  always_ff @(posedge clk) begin
    vox_delay <= signed'(DELAY_BITS'(transmit_distance)) + tx_delay_offset;
  end

  // aperture half-width, the product split over two cycles
  logic [MAG_BITS+5:0]  half_product_low;
  logic [MAG_BITS+5:0]  half_product_high;
  logic [MAG_BITS+11:0] half_product;
  logic [MAG_BITS+3:0]  half_scaled;
  logic [MAG_BITS-1:0]  half_early;
  logic [MAG_BITS-1:0]  half_delay [HALF_STAGES];

  assign half_scaled = half_product[MAG_BITS+11:8];

  always_ff @(posedge clk) begin
    half_product_low <= (MAG_BITS + 6)'(vox_z) * (MAG_BITS + 6)'(sh_aperture[5:0]);
    half_product_high <= (MAG_BITS + 6)'(vox_z) * (MAG_BITS + 6)'(sh_aperture[11:6]);
    half_product <= (MAG_BITS + 12)'(half_product_low) + {half_product_high, 6'd0};
    if (half_scaled[MAG_BITS+3:MAG_BITS] != '0) begin
      half_early <= MAG_MAX;
    end else begin
      half_early <= half_scaled[MAG_BITS-1:0];
    end
  end

  // The half-width is ready in cycle 4 and held for a slot. It is carried to
  // DELAY_CYCLE in slot-wide steps, loading only in one phase of the slot.
  always_ff @(posedge clk) begin
    if (slot_phase == HALF_PHASE) begin
      half_delay[0] <= half_early;
      for (int i = 1; i < HALF_STAGES; i++) begin
        half_delay[i] <= half_delay[i-1];
      end
    end
  end

  assign vox_half = half_delay[HALF_STAGES-1];

endmodule
