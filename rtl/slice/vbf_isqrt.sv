// Pipelined floor square root, two root bits a registered stage.
// Every stage runs two steps of the restoring digit-by-digit method on the next
// four radicand bits. Each register is sized to what its stage can hold (root of
// 2s bits, remainder of 2s + 1 bits, less the leading zeros of the padding), and
// the last stage keeps only the root.
module vbf_isqrt
  import vbf_pkg::*;
(
  input  logic                 clk,
  input  logic [2*MAG_BITS:0]  radicand,
  output logic [ROOT_BITS-1:0] root
);

  localparam int PADDED_BITS = 4 * ROOT_STAGES;

  // With an odd number of root bits the padded radicand starts with three zeros,
  // so the root and the remainder of every stage have one bit less.
  localparam int LEAD = 2 * ROOT_STAGES - ROOT_BITS;

  // The first stage sees at most three radicand bits (one with LEAD), so its
  // remainder stays below 4 (at 0 with LEAD).
  function automatic int remainder_bits(int stage);
    return (stage == 1) ? 2 - 2 * LEAD : 2 * stage + 1 - LEAD;
  endfunction

  logic [PADDED_BITS-1:0] padded;

  assign padded = PADDED_BITS'(radicand);

  for (genvar s = 1; s <= ROOT_STAGES; s++) begin : g_stage
    localparam int REST_BITS = PADDED_BITS - 4 * s;
    localparam int ROOT_Q_BITS = 2 * s - LEAD;
    localparam int REMAINDER_Q_BITS = remainder_bits(s);

    // root_in has one bit to spare, so that stage 1 has no empty vector
    logic [2*s-2:0]       root_in;
    logic [2*s-2:0]       remainder_in;
    logic [REST_BITS+3:0] rest_in;
    logic [3:0]           digits;
    logic [2*s:0]         partial1;
    logic [2*s:0]         trial1;
    logic                 bit1;
    logic [2*s-1:0]       remainder1;
    logic [2*s+1:0]       partial2;
    logic [2*s+1:0]       trial2;
    logic                 bit2;
    logic [ROOT_Q_BITS-1:0] root_q;

    if (s == 1) begin : g_input
      assign root_in = '0;
      assign remainder_in = '0;
      assign rest_in = padded;
    end else begin : g_input
      assign root_in = (2*s-1)'(g_stage[s-1].root_q);
      assign rest_in = g_stage[s-1].g_carry.rest_q;
      if (remainder_bits(s - 1) > 0) begin : g_remainder
        assign remainder_in = (2*s-1)'(g_stage[s-1].g_carry.g_remainder.remainder_q);
      end else begin : g_remainder
        assign remainder_in = '0;
      end
    end

    assign digits = rest_in[REST_BITS+3 -: 4];

    // first root bit
    assign partial1 = {remainder_in, digits[3:2]};
    assign trial1 = {root_in, 2'b01};
    assign bit1 = partial1 >= trial1;
    assign remainder1 = bit1 ? (2*s)'(partial1 - trial1) : partial1[2*s-1:0];

    // second root bit
    assign partial2 = {remainder1, digits[1:0]};
    assign trial2 = {root_in, bit1, 2'b01};
    assign bit2 = partial2 >= trial2;

    always_ff @(posedge clk) begin
      root_q <= ROOT_Q_BITS'({root_in, bit1, bit2});
    end

    if (s < ROOT_STAGES) begin : g_carry
      logic [REST_BITS-1:0] rest_q;

      always_ff @(posedge clk) begin
        rest_q <= rest_in[REST_BITS-1:0];
      end

      if (REMAINDER_Q_BITS > 0) begin : g_remainder
        logic [REMAINDER_Q_BITS-1:0] remainder_q;

        always_ff @(posedge clk) begin
          remainder_q <= bit2 ? REMAINDER_Q_BITS'(partial2 - trial2) : REMAINDER_Q_BITS'(partial2);
        end
      end
    end
  end

  assign root = g_stage[ROOT_STAGES].root_q;

endmodule
