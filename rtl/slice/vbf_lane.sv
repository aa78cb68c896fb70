// One receive lane: channel 4 * LANE + p of the slice in phase p of every voxel slot.
// The lane forms the lateral distance to the element, its square root with z, and
// the gather index, whose adder drives the bank address directly. The word read
// from the bank is captured as it leaves the bank, then the sample pair is picked
// and interpolated, and the masks clear the value of an inactive channel.
module vbf_lane
  import vbf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                             clk,

  input  logic [1:0]                       slice,
  input  logic signed [15:0]               origin,
  input  logic [9:0]                       pitch,
  input  logic [3:0]                       mask,

  input  logic                             start,
  input  logic signed [COORD_BITS-1:0]     u,
  input  logic [2*MAG_BITS-1:0]            z_square,
  input  logic [MAG_BITS-1:0]              half,
  input  logic [1:0]                       mask_phase,
  input  logic signed [INDEX_BITS-1:0]     gather_base,
  input  logic [1:0]                       gather_phase,

  output logic [9:0]                       read_address,
  input  logic [63:0]                      read_data,
  output logic signed [WEIGHTED_BITS-1:0]  value
);

  localparam int LATERAL_BITS = COORD_BITS + 1;
  localparam int APERTURE_DELAY = ROOT_STAGES + 2;
  localparam int SELECT_BITS = FRAC_BITS + 2;
  localparam int WORD_BITS = 5 * SAMPLE_BITS;

  logic [11:0]                       slice_steps;
  logic [COORD_BITS-3:0]             lane_quarter;
  logic signed [COORD_BITS-1:0]      lane_base;
  logic signed [COORD_BITS-1:0]      element;
  logic signed [COORD_BITS-1:0]      element_next;
  logic signed [LATERAL_BITS-1:0]    lateral;
  logic [LATERAL_BITS-1:0]           distance;
  logic [MAG_BITS-1:0]               magnitude;
  logic [2*MAG_BITS-1:0]             square;
  logic [2*MAG_BITS-2:0]             lateral_square;
  logic [2*MAG_BITS:0]               radicand;
  logic [ROOT_BITS-1:0]              root;
  logic [MAG_BITS-1:0]               aperture [APERTURE_DELAY];
  logic [ROOT_BITS-1:0]              gather_root;
  logic                              admitted;
  logic signed [INDEX_BITS-1:0]      index;
  logic                              in_window;
  logic [SELECT_BITS-1:0]            read_select;
  logic                              read_active;
  logic [WORD_BITS-1:0]              word;
  logic [SELECT_BITS-1:0]            select;
  logic                              active;
  logic signed [SAMPLE_BITS-1:0]     near;
  logic signed [SAMPLE_BITS-1:0]     far;
  logic signed [FRAC_BITS+1:0]       near_weight;
  logic signed [FRAC_BITS+1:0]       far_weight;
  logic signed [WEIGHTED_BITS-1:0]   interpolated;

  // Element position of channel 16 * slice + 4 * LANE, static during a pass. The
  // offset is a multiple of 4, so the two low bits are those of origin and only
  // the rest is registered.
  assign slice_steps = (slice[1] ? {1'b0, pitch, 1'b0} : 12'd0) + (slice[0] ? {2'b00, pitch} : 12'd0);

  always_ff @(posedge clk) begin
    lane_quarter <= (COORD_BITS-2)'($signed(origin[15:2]))
                    + (COORD_BITS-2)'({slice_steps, 2'd0})
                    + (COORD_BITS-2)'(LANE * pitch);
  end

  assign lane_base = {lane_quarter, origin[1:0]};

  // element of the phase's channel, one pitch further each cycle
  assign element = start ? lane_base : element_next;

  always_ff @(posedge clk) begin
    element_next <= element + COORD_BITS'(pitch);
  end

  // saturated lateral distance
  assign lateral = LATERAL_BITS'(u) - LATERAL_BITS'(element);
  assign distance = lateral[LATERAL_BITS-1] ? -lateral : lateral;

  always_ff @(posedge clk) begin
    if (distance >= LATERAL_BITS'(2 ** MAG_BITS)) begin
      magnitude <= '1;
    end else begin
      magnitude <= distance[MAG_BITS-1:0];
    end
  end

  // Radicand. Bit 1 of a square is always 0, so it is not stored.
  assign square = magnitude * magnitude;

  always_ff @(posedge clk) begin
    lateral_square <= {square[2*MAG_BITS-1:2], square[0]};
    radicand <= {lateral_square[2*MAG_BITS-2:1], 1'b0, lateral_square[0]} + z_square;
  end

  vbf_isqrt u_root (
    .clk      (clk),
    .radicand (radicand),
    .root     (root)
  );

  // magnitude held for the aperture test, which waits for half
  always_ff @(posedge clk) begin
    aperture[0] <= magnitude;
    for (int i = 1; i < APERTURE_DELAY; i++) begin
      aperture[i] <= aperture[i-1];
    end
  end

  // aperture and element mask
  always_ff @(posedge clk) begin
    gather_root <= root;
    admitted <= (aperture[APERTURE_DELAY-1] <= half) && mask[mask_phase];
  end

  // Gather index. The sum goes to the bank address pins in this cycle, so no
  // further logic may sit between this adder and the bank.
  assign index = gather_base + INDEX_BITS'(gather_root);
  assign read_address = {gather_phase, index[FRAC_BITS+9:FRAC_BITS+2]};
  assign in_window = !index[INDEX_BITS-1] && index[INDEX_BITS-2:FRAC_BITS+10] == '0;

  always_ff @(posedge clk) begin
    read_select <= index[SELECT_BITS-1:0];
    read_active <= admitted && in_window;
  end

  // Bank word capture. Nothing but this register may follow the bank output,
  // whose clock-to-output takes most of the cycle.
  always_ff @(posedge clk) begin
    word <= read_data[WORD_BITS-1:0];
    select <= read_select;
    active <= read_active;
  end

  // pair select
  always_comb begin
    near = '0;
    far = '0;
    for (int j = 0; j < 4; j++) begin
      if (select[SELECT_BITS-1:FRAC_BITS] == 2'(j)) begin
        near = word[SAMPLE_BITS*j +: SAMPLE_BITS];
        far = word[SAMPLE_BITS*(j+1) +: SAMPLE_BITS];
      end
    end
  end

  // interpolation
  assign far_weight = (FRAC_BITS+2)'(select[FRAC_BITS-1:0]);
  assign near_weight = (FRAC_BITS+2)'(2 ** FRAC_BITS) - far_weight;
  assign interpolated = near * near_weight + far * far_weight;

  always_ff @(posedge clk) begin
    value <= active ? interpolated : '0;
  end

endmodule
