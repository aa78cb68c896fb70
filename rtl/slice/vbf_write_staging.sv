// Four samples a channel, shifted on the gated staging clock, and the bank words built from them
module vbf_write_staging
  import vbf_pkg::*;
(
  input  logic                                       clk,
  input  logic [SLICE_CHANNELS*SAMPLE_BITS-1:0]      sample,
  input  logic [1:0]                                 write_channel,
  output logic [LANES-1:0][5*SAMPLE_BITS-1:0]        write_data
);

  localparam int ROW_BITS = SLICE_CHANNELS * SAMPLE_BITS;

  // staged[0] holds the oldest sample
  logic [3:0][ROW_BITS-1:0] staged;

  always_ff @(posedge clk) begin
    staged <= {sample, staged[3:1]};
  end

  // word of channel 4b + write_channel, sample 4i + j in bits 12j + 11 to 12j
  for (genvar b = 0; b < LANES; b++) begin : g_bank
    logic [3:0][5*SAMPLE_BITS-1:0] word;

    for (genvar c = 0; c < 4; c++) begin : g_channel
      localparam int LOW = (4 * b + c) * SAMPLE_BITS;

      assign word[c] = {
        sample[LOW +: SAMPLE_BITS],
        staged[3][LOW +: SAMPLE_BITS],
        staged[2][LOW +: SAMPLE_BITS],
        staged[1][LOW +: SAMPLE_BITS],
        staged[0][LOW +: SAMPLE_BITS]
      };
    end

    assign write_data[b] = word[write_channel];
  end

endmodule
