// Acquisition control of one slice: strobe phase, sample count and bank writes.
// The window opens with open; the first strobe at or after it is sample 0, and
// strobe_phase counts the cycles in between. Each sample moves into the write
// staging three cycles after its strobe, and every fourth sample from sample 4 on
// starts a four-cycle write, one channel of every bank a cycle.
module vbf_acquisition
  import vbf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       open,
  input  logic       strobe,

  output logic [1:0] strobe_phase,
  output logic       collecting,
  output logic       shift,
  output logic       write,
  output logic [1:0] write_channel,
  output logic [7:0] write_word
);

  localparam int COUNT_BITS = $clog2(SAMPLES + 1);
  localparam int LAST_WORD = (SAMPLES - 1) / 4 - 1;

  logic [COUNT_BITS-1:0] count;
  logic                  accepting;
  logic                  take;
  logic [2:0]            take_delay;
  logic                  write_start;
  logic [3:1]            beat;

  assign accepting = collecting && count != COUNT_BITS'(SAMPLES);
  assign take = strobe && (open || accepting);
  assign write_start = strobe && accepting && !open && count[1:0] == 2'd0 && count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      count <= '0;
      strobe_phase <= '0;
      take_delay <= '0;
      beat <= '0;
      write_word <= '0;
    end else begin
      take_delay <= {take_delay[1:0], take};
      if (open) begin
        collecting <= 1'b1;
        count <= COUNT_BITS'(strobe);
        strobe_phase <= strobe ? 2'd0 : 2'd1;
        beat <= '0;
        write_word <= '0;
      end else begin
        if (take) begin
          count <= count + 1'b1;
        end
        if (collecting && count == '0 && !strobe) begin
          strobe_phase <= strobe_phase + 1'b1;
        end
        beat <= {beat[2:1], write_start};
        if (beat[3]) begin
          write_word <= write_word + 1'b1;
        end
        if (beat[3] && write_word == 8'(LAST_WORD)) begin
          collecting <= 1'b0;
        end
      end
    end
  end

  // staging clock enable, three cycles after each sample's strobe
  assign shift = take_delay[2];

  // bank write, channel 0 in the strobe cycle
  assign write = write_start || beat != '0;
  assign write_channel = {beat[2] || beat[3], beat[1] || beat[3]};

endmodule
