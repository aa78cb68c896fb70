// One registered stage of the transmit square root, two root bits a stage.
// Stage s appends the root digit d (0 to 3) to the root q found so far, taking
// the largest d for which 16 rem + next four radicand bits >= 8qd + d^2. The
// three trial subtractions run in parallel so a stage is one subtraction deep.
// The first stage is fed a one-bit zero root and remainder.
module vbf_tx_root #(
  parameter int STAGE = 1,
  parameter int RADICAND_BITS = 28,
  localparam int ROOT_IN_BITS = (STAGE > 1) ? 2 * STAGE - 2 : 1,
  localparam int RADICAND_IN_BITS = RADICAND_BITS - 4 * (STAGE - 1),
  localparam int RADICAND_OUT_BITS = (RADICAND_IN_BITS > 4) ? RADICAND_IN_BITS - 4 : 1
) (
  input  logic                                    clk,
  input  logic [RADICAND_IN_BITS-1:0]             radicand_in,
  input  logic [ROOT_IN_BITS-1:0]                 root_in,
  input  logic [2*STAGE-2:0]                      remainder_in,
  output logic [RADICAND_OUT_BITS-1:0]            radicand_out,
  output logic [2*STAGE-1:0]                      root_out,
  output logic [2*STAGE:0]                        remainder_out
);

  localparam int TRIAL_BITS = 2 * STAGE + 4;

  logic [TRIAL_BITS-1:0] partial;
  logic [TRIAL_BITS-1:0] root_wide;
  logic [TRIAL_BITS-1:0] difference1;
  logic [TRIAL_BITS-1:0] difference2;
  logic [TRIAL_BITS-1:0] difference3;
  logic                  fits1;
  logic                  fits2;
  logic                  fits3;

  assign partial = TRIAL_BITS'({remainder_in, radicand_in[RADICAND_IN_BITS-1 -: 4]});
  assign root_wide = TRIAL_BITS'(root_in);

  // trials 8q + 1, 16q + 4 and 24q + 9
  assign difference1 = partial - {root_wide[TRIAL_BITS-4:0], 3'b001};
  assign difference2 = partial - {root_wide[TRIAL_BITS-5:0], 4'b0100};
  assign difference3 = partial - {root_wide[TRIAL_BITS-5:0], 4'b0000} - {root_wide[TRIAL_BITS-4:0], 3'b000} - TRIAL_BITS'(9);

  assign fits1 = ~difference1[TRIAL_BITS-1];
  assign fits2 = ~difference2[TRIAL_BITS-1];
  assign fits3 = ~difference3[TRIAL_BITS-1];

  always_ff @(posedge clk) begin
    if (fits3) begin
      root_out <= (2 * STAGE)'({root_in, 2'd3});
      remainder_out <= difference3[2*STAGE:0];
    end else if (fits2) begin
      root_out <= (2 * STAGE)'({root_in, 2'd2});
      remainder_out <= difference2[2*STAGE:0];
    end else if (fits1) begin
      root_out <= (2 * STAGE)'({root_in, 2'd1});
      remainder_out <= difference1[2*STAGE:0];
    end else begin
      root_out <= (2 * STAGE)'({root_in, 2'd0});
      remainder_out <= partial[2*STAGE:0];
    end
  end

  // remaining radicand bits
  if (RADICAND_IN_BITS > 4) begin : g_radicand
    always_ff @(posedge clk) begin
      radicand_out <= radicand_in[RADICAND_IN_BITS-5:0];
    end
  end else begin : g_radicand_end
    assign radicand_out = 1'b0;
  end

endmodule
