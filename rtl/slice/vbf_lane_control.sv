// Voxel timing shared by the four lanes.
// A valid bit follows phase 0 of each voxel from the input register to the value
// register. Phase p of a voxel is at a stage while its valid bit is p stages
// further on, which gives the phase at the mask and gather stages. The operands
// that outlive their port registers (z squared, the gather base) are held here
// for all four phases.
module vbf_lane_control
  import vbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         vox_valid,
  input  logic [MAG_BITS-1:0]          z,
  input  logic signed [DELAY_BITS-1:0] delay,
  input  logic [1:0]                   strobe_phase,

  output logic                         start,
  output logic [2*MAG_BITS-1:0]        z_square,
  output logic [1:0]                   mask_phase,
  output logic signed [INDEX_BITS-1:0] gather_base,
  output logic [1:0]                   gather_phase,
  output logic                         read_enable,
  output logic                         first_value
);

  // cycles of phase 0 after the issue register
  localparam int INPUT_CYCLE = 2;
  localparam int SQUARE_CYCLE = INPUT_CYCLE + 2;
  localparam int ROOT_CYCLE = INPUT_CYCLE + 3 + ROOT_STAGES;
  localparam int GATHER_CYCLE = ROOT_CYCLE + 1;
  localparam int VALUE_CYCLE = GATHER_CYCLE + 3;
  localparam int SUM_DATA_CYCLE = VALUE_CYCLE + LANES;

  logic [VALUE_CYCLE:INPUT_CYCLE+1] valid_q;
  logic [VALUE_CYCLE:INPUT_CYCLE]   valid;
  logic [FRAC_BITS-1:0]             phase_offset;
  logic [2*MAG_BITS-1:0]            square;
  logic [2*MAG_BITS-2:0]            square_q;

  assign valid = {valid_q, vox_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      read_enable <= 1'b0;
    end else begin
      valid_q <= valid[VALUE_CYCLE-1:INPUT_CYCLE];
      read_enable <= valid[ROOT_CYCLE] || valid[ROOT_CYCLE+1] || valid[ROOT_CYCLE+2]
                     || valid[ROOT_CYCLE+3];
    end
  end

  // phase of the channel at the aperture stage, then at the gather stage
  always_ff @(posedge clk) begin
    mask_phase <= {valid[ROOT_CYCLE+1] || valid[ROOT_CYCLE+2],
                   valid[ROOT_CYCLE] || valid[ROOT_CYCLE+2]};
    gather_phase <= mask_phase;
  end

  // z is held in its port register until the next voxel, so the square is taken
  // one cycle late and lasts until phase 3 has used it. Bit 1 of a square is
  // always 0 and is not stored.
  assign square = z * z;

  always_ff @(posedge clk) begin
    if (valid[SQUARE_CYCLE-1]) begin
      square_q <= {square[2*MAG_BITS-1:2], square[0]};
    end
  end

  assign z_square = {square_q[2*MAG_BITS-2:1], 1'b0, square_q[0]};

  // gather base, delay less the strobe phase in index units
  assign phase_offset = FRAC_BITS'({strobe_phase, {FRAC_BITS{1'b0}}} >> 2);

  always_ff @(posedge clk) begin
    if (valid[ROOT_CYCLE]) begin
      gather_base <= INDEX_BITS'(delay) - INDEX_BITS'(phase_offset);
    end
  end

  assign start = valid[INPUT_CYCLE];
  assign first_value = valid[VALUE_CYCLE];

  // the top captures sum_data in the package's schedule
  if (SUM_DATA_CYCLE != SUM_CYCLE) begin : g_schedule_check
    $error("slice sum leaves in cycle %0d, the schedule expects %0d", SUM_DATA_CYCLE, SUM_CYCLE);
  end

endmodule
