// Read responses waiting for the output arbiter, oldest first
module vbf_response_queue
  import vbf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  push,
  input  logic [7:0]                            push_address,
  input  logic [HOST_BITS-1:0]                  push_value,

  output logic                                  head_valid,
  output logic [7:0]                            head_address,
  output logic [HOST_BITS-1:0]                  head_value,
  input  logic                                  pop,

  output logic [$clog2(RESPONSE_DEPTH+1)-1:0]   count
);

  localparam int SLOT_BITS = $clog2(RESPONSE_DEPTH);
  localparam int COUNT_BITS = $clog2(RESPONSE_DEPTH + 1);

  logic [7:0]            address_store [RESPONSE_DEPTH];
  logic [HOST_BITS-1:0]  value_store [RESPONSE_DEPTH];
  logic [SLOT_BITS-1:0]  write_index;
  logic [SLOT_BITS-1:0]  read_index;

  assign head_valid = count != '0;
  assign head_address = address_store[read_index];
  assign head_value = value_store[read_index];

  // the decoder never pushes into a full queue, and the arbiter pops only a valid head
  always_ff @(posedge clk) begin
    if (push) begin
      address_store[write_index] <= push_address;
      value_store[write_index] <= push_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end

      if (pop) begin
        read_index <= read_index + 1'b1;
      end

      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
