// The arbiter chooses what the core side writes into the output FIFO. Between
// packets a slab request wins over a waiting read response, and a response
// whose header is written always gets its value word next. Once the slab
// header is written the grant is raised and only voxel words enter the FIFO
// until 8,192 of them have been counted, after which the request must fall
// before another slab can start.
module vbf_output_arbiter
  import vbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   count_rst_n,

  // slab packet from the sequencer
  input  logic                   slab_request,
  output logic                   slab_grant,
  input  logic                   voxel_valid,
  input  logic [HOST_BITS-1:0]   voxel_data,

  // response queue head
  input  logic                   head_valid,
  input  logic [7:0]             head_address,
  input  logic [HOST_BITS-1:0]   head_value,
  output logic                   pop,

  // output FIFO write side
  input  logic                   fifo_ready,
  output logic                   fifo_valid,
  output logic [HOST_BITS-1:0]   fifo_data
);

  localparam logic [7:0] RESPONSE_MARK = 8'hC0;
  localparam logic [7:0] SLAB_MARK = 8'h50;
  localparam int VOXEL_COUNT_BITS = $clog2(VOXELS);

  logic                         response_open;
  logic                         slab_served;
  logic                         slab_pending;
  logic                         slab_start;
  logic                         response_start;
  logic                         last_voxel;
  logic [VOXEL_COUNT_BITS-1:0]  voxel_count;
  logic [7:0]                   slab_count;

  assign slab_pending = slab_request && !slab_served;

  assign slab_start = !slab_grant && !response_open && slab_pending && fifo_ready;
  assign response_start = !slab_grant && !response_open && !slab_pending && head_valid && fifo_ready;
  assign last_voxel = slab_grant && voxel_valid && (voxel_count == VOXEL_COUNT_BITS'(VOXELS - 1));

  // FIFO write mux
  always_comb begin
    fifo_valid = 1'b0;
    fifo_data = '0;
    pop = 1'b0;

    if (slab_grant) begin
      // the sequencer issues only against out_room, so voxel words never wait for ready
      fifo_valid = voxel_valid;
      fifo_data = voxel_data;
    end else if (response_open) begin
      fifo_valid = fifo_ready;
      fifo_data = head_value;
      pop = fifo_ready;
    end else if (slab_start) begin
      fifo_valid = 1'b1;
      fifo_data = {SLAB_MARK, slab_count};
    end else if (response_start) begin
      fifo_valid = 1'b1;
      fifo_data = {RESPONSE_MARK, head_address};
    end
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slab_grant <= 1'b0;
      response_open <= 1'b0;
      slab_served <= 1'b0;
      voxel_count <= '0;
    end else begin
      if (response_start) begin
        response_open <= 1'b1;
      end else if (response_open && fifo_ready) begin
        response_open <= 1'b0;
      end

      if (slab_start) begin
        slab_grant <= 1'b1;
      end else if (last_voxel) begin
        slab_grant <= 1'b0;
      end

      if (slab_grant && voxel_valid) begin
        voxel_count <= voxel_count + 1'b1;
      end

      // one slab packet for each request
      if (last_voxel) begin
        slab_served <= 1'b1;
      end else if (!slab_request) begin
        slab_served <= 1'b0;
      end
    end
  end

  // slab number, counted from the last core reset only
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      slab_count <= '0;
    end else if (slab_start) begin
      slab_count <= slab_count + 1'b1;
    end
  end

endmodule
