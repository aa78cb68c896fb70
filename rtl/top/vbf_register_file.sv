// Host-visible registers and their shadow copies for the datapath. Writes
// come from the decoder's command register, and reads are a mux on the same
// command address. An ARM written while the sequencer is not busy loads every
// shadow from the live registers at the same edge that raises the arm pulse.
module vbf_register_file
  import vbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_rst_n,

  // register command from the decoder
  input  logic                   command_write,
  input  logic [7:0]             command_address,
  input  logic [HOST_BITS-1:0]   command_data,
  output logic [HOST_BITS-1:0]   read_data,

  // sequencer
  output logic                   arm,
  input  logic                   busy,
  input  logic [7:0]             status,

  // shadow registers
  output logic [3:0]             sh_compound,
  output logic [3:0]             sh_out_shift,
  output logic [9:0]             sh_window,
  output logic [11:0]            sh_aperture,
  output logic [9:0]             sh_pitch,
  output logic signed [15:0]     sh_origin,
  output logic [CHANNELS-1:0]    sh_mask,
  output logic signed [15:0]     sh_x0,
  output logic signed [15:0]     sh_y0,
  output logic signed [15:0]     sh_z0,
  output logic [9:0]             sh_dx,
  output logic [9:0]             sh_dy,
  output logic [9:0]             sh_dz,
  output logic [16*16-1:0]       sh_lat,
  output logic [16*16-1:0]       sh_depth,
  output logic [16*16-1:0]       sh_corr,
  output logic [15:0]            sh_orient
);

  // register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] COMPOUND = 8'h02;
  localparam logic [7:0] OUT_SHIFT = 8'h03;
  localparam logic [7:0] WINDOW = 8'h04;
  localparam logic [7:0] APERTURE = 8'h05;
  localparam logic [7:0] PITCH = 8'h06;
  localparam logic [7:0] ORIGIN = 8'h07;
  localparam logic [7:0] MASK0 = 8'h08;
  localparam logic [7:0] MASK1 = 8'h09;
  localparam logic [7:0] MASK2 = 8'h0A;
  localparam logic [7:0] MASK3 = 8'h0B;
  localparam logic [7:0] X0 = 8'h0C;
  localparam logic [7:0] Y0 = 8'h0D;
  localparam logic [7:0] Z0 = 8'h0E;
  localparam logic [7:0] DX = 8'h0F;
  localparam logic [7:0] DY = 8'h10;
  localparam logic [7:0] DZ = 8'h11;

  // reset values
  localparam logic [9:0] WINDOW_RESET = 10'd1;
  localparam logic [11:0] APERTURE_RESET = 12'hFFF;

  logic [3:0]        compound;
  logic [3:0]        out_shift;
  logic [9:0]        window;
  logic [11:0]       aperture;
  logic [9:0]        pitch;
  logic [15:0]       origin;
  logic [3:0][15:0]  mask;
  logic [15:0]       x0;
  logic [15:0]       y0;
  logic [15:0]       z0;
  logic [9:0]        dx;
  logic [9:0]        dy;
  logic [9:0]        dz;
  logic [15:0][15:0] lat;
  logic [15:0][15:0] depth;
  logic [15:0][15:0] corr;
  logic [15:0]       orient;

  logic              table_hit;
  logic [3:0]        source;
  logic [1:0]        field;
  logic              arm_load;
  logic [15:0]       low_value;
  logic [15:0]       table_value;

  // source table at 0x40 to 0x7F, four fields a source
  assign table_hit = command_address[7:6] == 2'b01;
  assign source = command_address[5:2];
  assign field = command_address[1:0];

  // live registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compound <= '0;
      out_shift <= '0;
      window <= WINDOW_RESET;
      aperture <= APERTURE_RESET;
      pitch <= '0;
      origin <= '0;
      mask <= '1;
      x0 <= '0;
      y0 <= '0;
      z0 <= '0;
      dx <= '0;
      dy <= '0;
      dz <= '0;
      lat <= '0;
      depth <= '0;
      corr <= '0;
      orient <= '0;
    end else if (command_write) begin
      case (command_address)
        COMPOUND: compound <= command_data[3:0];
        OUT_SHIFT: out_shift <= command_data[3:0];
        WINDOW: window <= command_data[9:0];
        APERTURE: aperture <= command_data[11:0];
        PITCH: pitch <= command_data[9:0];
        ORIGIN: origin <= command_data;
        MASK0: mask[0] <= command_data;
        MASK1: mask[1] <= command_data;
        MASK2: mask[2] <= command_data;
        MASK3: mask[3] <= command_data;
        X0: x0 <= command_data;
        Y0: y0 <= command_data;
        Z0: z0 <= command_data;
        DX: dx <= command_data[9:0];
        DY: dy <= command_data[9:0];
        DZ: dz <= command_data[9:0];
        default: ;
      endcase

      if (table_hit) begin
        case (field)
          2'd0: lat[source] <= command_data;
          2'd1: depth[source] <= command_data;
          2'd2: corr[source] <= command_data;
          default: orient[source] <= command_data[0];
        endcase
      end
    end
  end

  // arm and shadow load
  assign arm_load = command_write && (command_address == CONTROL) && command_data[0] && !busy;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= arm_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_compound <= '0;
      sh_out_shift <= '0;
      sh_window <= WINDOW_RESET;
      sh_aperture <= APERTURE_RESET;
      sh_pitch <= '0;
      sh_origin <= '0;
      sh_mask <= '1;
      sh_x0 <= '0;
      sh_y0 <= '0;
      sh_z0 <= '0;
      sh_dx <= '0;
      sh_dy <= '0;
      sh_dz <= '0;
      sh_lat <= '0;
      sh_depth <= '0;
      sh_corr <= '0;
      sh_orient <= '0;
    end else if (arm_load) begin
      sh_compound <= compound;
      sh_out_shift <= out_shift;
      sh_window <= window;
      sh_aperture <= aperture;
      sh_pitch <= pitch;
      sh_origin <= origin;
      sh_mask <= mask;
      sh_x0 <= x0;
      sh_y0 <= y0;
      sh_z0 <= z0;
      sh_dx <= dx;
      sh_dy <= dy;
      sh_dz <= dz;
      sh_lat <= lat;
      sh_depth <= depth;
      sh_corr <= corr;
      sh_orient <= orient;
    end
  end

  // read mux, unused bits and unlisted addresses read 0
  always_comb begin
    case (command_address[4:0])
      STATUS[4:0]: low_value = {8'h00, status};
      COMPOUND[4:0]: low_value = {12'h000, compound};
      OUT_SHIFT[4:0]: low_value = {12'h000, out_shift};
      WINDOW[4:0]: low_value = {6'h00, window};
      APERTURE[4:0]: low_value = {4'h0, aperture};
      PITCH[4:0]: low_value = {6'h00, pitch};
      ORIGIN[4:0]: low_value = origin;
      MASK0[4:0]: low_value = mask[0];
      MASK1[4:0]: low_value = mask[1];
      MASK2[4:0]: low_value = mask[2];
      MASK3[4:0]: low_value = mask[3];
      X0[4:0]: low_value = x0;
      Y0[4:0]: low_value = y0;
      Z0[4:0]: low_value = z0;
      DX[4:0]: low_value = {6'h00, dx};
      DY[4:0]: low_value = {6'h00, dy};
      DZ[4:0]: low_value = {6'h00, dz};
      default: low_value = '0;
    endcase
  end

  always_comb begin
    case (field)
      2'd0: table_value = lat[source];
      2'd1: table_value = depth[source];
      2'd2: table_value = corr[source];
      default: table_value = {15'h0000, orient[source]};
    endcase
  end

  always_comb begin
    if (table_hit) begin
      read_data = table_value;
    end else if (command_address[7:5] == 3'b000) begin
      read_data = low_value;
    end else begin
      read_data = '0;
    end
  end

endmodule
