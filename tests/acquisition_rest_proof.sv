// The acquisition against its copy with sample-counter bit 5 held at 0 in the increment
module acquisition_rest_proof
  import vbf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic open,
  input logic strobe
);

  logic [1:0] phase_design, phase_mutant;
  logic       collecting_design, collecting_mutant;
  logic       shift_design, shift_mutant;
  logic       write_design, write_mutant;
  logic [1:0] channel_design, channel_mutant;
  logic [7:0] word_design, word_mutant;

  vbf_acquisition u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .open          (open),
    .strobe        (strobe),
    .strobe_phase  (phase_design),
    .collecting    (collecting_design),
    .shift         (shift_design),
    .write         (write_design),
    .write_channel (channel_design),
    .write_word    (word_design)
  );

  vbf_acquisition_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .open          (open),
    .strobe        (strobe),
    .strobe_phase  (phase_mutant),
    .collecting    (collecting_mutant),
    .shift         (shift_mutant),
    .write         (write_mutant),
    .write_channel (channel_mutant),
    .write_word    (word_mutant)
  );

  // front-end rest rule
  // Strobes are counted from the window opening, the opening cycle included,
  // and the three cycles after the 1,025th strobe carry none. Nothing else
  // of the front end's rules is assumed, not even the one-in-four cadence.
  logic [$clog2(SAMPLES+1)-1:0] strobes;
  logic                         counting;
  logic [1:0]                   rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobes <= '0;
      counting <= 1'b0;
      rest <= '0;
    end else begin
      rest <= rest == 2'd0 ? 2'd0 : rest - 2'd1;
      if (open) begin
        strobes <= $bits(strobes)'(strobe);
        counting <= 1'b1;
      end else if (counting && strobe) begin
        strobes <= strobes + 1'b1;
        if (strobes == $bits(strobes)'(SAMPLES - 1)) begin
          counting <= 1'b0;
          rest <= 2'd3;
        end
      end
    end
  end

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // design state that the lemmas and the cover read
  logic [$bits(strobes)-1:0] count;
  logic [3:1]                beat;
  logic [8:0]                words_started;

  assign count = u_design.count;
  assign beat = u_design.beat;
  assign words_started = 9'(word_design) + 9'(beat[1]) + 9'(beat[2]) + 9'(beat[3]);

`ifndef WITHOUT_REST_RULE
  always @* begin
    if (rst_n && rest != 2'd0) begin
      assume (!strobe);
    end
  end
`endif

`ifdef INDUCTION
  // induction lemmas
  // The mutant's count equals the design's below bit 5 and wraps from 32 to
  // 1, so the two part only where the design stops accepting at 1,025. The
  // write count ties the end of collecting to that point, three cycles on,
  // which is exactly the rest that the rule keeps clear of strobes.
  always @* begin
    assert (count <= $bits(count)'(SAMPLES));
    assert (u_mutant.count[4:0] == count[4:0]);
    assert (u_mutant.count[$bits(count)-1:6] == '0);
    assert (u_mutant.count[5] == (count[4:0] == 5'd0 && count != '0));
    assert (u_mutant.take_delay == u_design.take_delay);
    assert (u_mutant.beat == beat);
    assert (counting == (collecting_design && count != $bits(count)'(SAMPLES)));
    if (counting) begin
      assert (strobes == count);
    end
    if (collecting_design) begin
      assert (words_started == (count == '0 ? 9'd0 : 9'((count - 1'b1) >> 2)));
    end
    if (beat[1]) begin
      assert (count[1:0] == 2'd1);
    end
    if (beat[2]) begin
      assert (count[1:0] == 2'd1 || count[1:0] == 2'd2);
    end
    if (beat[3]) begin
      assert (count[1:0] != 2'd0);
    end
    if (collecting_design && count == $bits(count)'(SAMPLES)) begin
      assert (beat == 3'b001 && rest == 2'd3 || beat == 3'b010 && rest == 2'd2 || beat == 3'b100 && rest == 2'd1);
    end
  end
`endif

`ifdef REACH
  // The end of an acquisition is reachable under the rule.
  always @* begin
    cover (count == $bits(count)'(SAMPLES) && !collecting_design && rest == 2'd0);
  end
`endif

  // every output alike in every cycle
  always @* begin
    assert (phase_design == phase_mutant);
    assert (collecting_design == collecting_mutant);
    assert (shift_design == shift_mutant);
    assert (write_design == write_mutant);
    assert (channel_design == channel_mutant);
    assert (word_design == word_mutant);
  end

endmodule
