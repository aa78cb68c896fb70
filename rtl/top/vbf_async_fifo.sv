// Asynchronous FIFO between two clock domains. The pointers carry one extra
// wrap bit and cross as Gray codes through vbf_sync, so each side sees a
// lagging, safe view of the other, and the read side takes a storage word only
// once the synchronized write pointer shows it. The read side presents its
// head word in a register, and the write side gives a registered ready and a
// free-entry count.
module vbf_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8
) (
  // write side
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_ready,
  output logic [$clog2(DEPTH):0]   write_room,

  // read side
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read_ready
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]         storage [DEPTH];

  logic                     push;
  logic [ADDRESS_BITS:0]    write_bin;
  logic [ADDRESS_BITS:0]    write_bin_next;
  logic [ADDRESS_BITS:0]    write_gray;
  logic [ADDRESS_BITS:0]    read_gray_sync;
  logic [ADDRESS_BITS:0]    read_bin_sync;
  logic [ADDRESS_BITS:0]    write_used;

  logic                     load;
  logic                     empty;
  logic [ADDRESS_BITS:0]    read_bin;
  logic [ADDRESS_BITS:0]    read_bin_next;
  logic [ADDRESS_BITS:0]    read_gray;
  logic [ADDRESS_BITS:0]    write_gray_sync;

  // write side
  assign push = write_valid & write_ready;
  assign write_bin_next = write_bin + {{ADDRESS_BITS{1'b0}}, push};

  vbf_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : g_read_gray_to_bin
    assign read_bin_sync[i] = ^read_gray_sync[ADDRESS_BITS:i];
  end

  // occupancy after this edge's push, against a lagging read pointer
  assign write_used = write_bin_next - read_bin_sync;

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_bin[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
      write_room <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
      write_ready <= write_used != (ADDRESS_BITS + 1)'(DEPTH);
      write_room <= (ADDRESS_BITS + 1)'(DEPTH) - write_used;
    end
  end

  // read side
  vbf_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign load = !empty && (!read_valid || read_ready);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      // The storage word comes from the write clock's flops, a crossing that the
      // constraints must bound by delay, because no synchronizer sits on it.
      if (load) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
        read_data <= storage[read_bin[ADDRESS_BITS-1:0]];
      end
      read_valid <= load || (read_valid && !read_ready);
    end
  end

endmodule
