// The decoder takes words from the input FIFO one packet at a time and turns
// each packet into a register command that is held for one cycle: a read after
// its header, a write after its data word. Words that are not marked as the
// start of a packet and do not complete a write are dropped, which discards
// the rest of a packet cut by a core reset. A read header is left waiting in
// the FIFO while the response queue cannot take one more response.
module vbf_packet_decoder
  import vbf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // input FIFO head, first-word mark in the top bit
  input  logic                                  word_valid,
  input  logic [HOST_BITS:0]                    word_data,
  output logic                                  word_ready,

  // response queue fill level
  input  logic [$clog2(RESPONSE_DEPTH+1)-1:0]   queue_count,

  // register command
  output logic                                  command_write,
  output logic                                  command_read,
  output logic [7:0]                            command_address,
  output logic [HOST_BITS-1:0]                  command_data
);

  localparam int COUNT_BITS = $clog2(RESPONSE_DEPTH + 1);

  logic       first_word;
  logic [1:0] kind;
  logic       read_header;
  logic       queue_blocked;
  logic       take;
  logic       expect_data;

  assign first_word = word_data[HOST_BITS];
  assign kind = word_data[15:14];
  assign read_header = first_word && (kind == 2'b01);

  // count the read still in the command register as queued
  assign queue_blocked = (queue_count == COUNT_BITS'(RESPONSE_DEPTH))
                      || (command_read && (queue_count == COUNT_BITS'(RESPONSE_DEPTH - 1)));

  assign word_ready = !(read_header && queue_blocked);
  assign take = word_valid && word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else begin
      command_write <= 1'b0;
      command_read <= 1'b0;

      if (take && first_word) begin
        expect_data <= kind == 2'b10;
        command_read <= kind == 2'b01;
        command_address <= word_data[7:0];
      end else if (take && expect_data) begin
        expect_data <= 1'b0;
        command_write <= 1'b1;
        command_data <= word_data[HOST_BITS-1:0];
      end
    end
  end

endmodule
