// Marks the first word of every host packet as it is accepted
module vbf_packet_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic [1:0]  kind,
  output logic        first_word
);

  logic expect_data;

  assign first_word = !expect_data;

  // a write header is followed by exactly one data word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else if (accept) begin
      expect_data <= first_word && (kind == 2'b10);
    end
  end

endmodule
