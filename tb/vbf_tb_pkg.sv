// Reference arithmetic, register map and sample generator for the top-level testbench
package vbf_tb_pkg;
  import vbf_pkg::*;

  localparam int ONE = 1 << FRAC_BITS;
  localparam int MAG_MAX = (1 << MAG_BITS) - 1;
  localparam int LAST_SAMPLE = SAMPLES - 1;

  // register addresses
  localparam bit [7:0] ADDR_CONTROL = 8'h00;
  localparam bit [7:0] ADDR_STATUS = 8'h01;
  localparam bit [7:0] ADDR_COMPOUND = 8'h02;
  localparam bit [7:0] ADDR_OUT_SHIFT = 8'h03;
  localparam bit [7:0] ADDR_WINDOW = 8'h04;
  localparam bit [7:0] ADDR_APERTURE = 8'h05;
  localparam bit [7:0] ADDR_PITCH = 8'h06;
  localparam bit [7:0] ADDR_ORIGIN = 8'h07;
  localparam bit [7:0] ADDR_MASK0 = 8'h08;
  localparam bit [7:0] ADDR_X0 = 8'h0C;
  localparam bit [7:0] ADDR_Y0 = 8'h0D;
  localparam bit [7:0] ADDR_Z0 = 8'h0E;
  localparam bit [7:0] ADDR_DX = 8'h0F;
  localparam bit [7:0] ADDR_DY = 8'h10;
  localparam bit [7:0] ADDR_DZ = 8'h11;
  localparam bit [7:0] ADDR_SOURCE = 8'h40;

  localparam bit [15:0] HEADER_RESPONSE = 16'hC000;
  localparam bit [15:0] HEADER_SLAB = 16'h5000;

  // Gather indices at the window edges: -0.25, 0, 1022.75, 1023, 1023.25 and
  // 1024 samples, then one unit below 0 and above 1023 (the same points when
  // F = 2, half samples when F = 1).
  localparam int QUARTER = (ONE >= 4) ? ONE / 4 : 1;
  localparam int EDGE_INDEX_COUNT = 8;

  // active terms are counted by slice and by 32-sample region of the window
  localparam int REGION_SAMPLES = 32;
  localparam int REGIONS = 1024 / REGION_SAMPLES;

  function automatic int edge_index(int which);
    case (which)
      0: return -QUARTER;
      1: return 0;
      2: return 1023 * ONE - QUARTER;
      3: return 1023 * ONE;
      4: return 1023 * ONE + QUARTER;
      5: return 1024 * ONE;
      6: return -1;
      default: return 1023 * ONE + 1;
    endcase
  endfunction

  // register map
  function automatic bit [15:0] register_mask(bit [7:0] address);
    if (address >= ADDR_SOURCE && address < 8'h80) begin
      return (address[1:0] == 2'd3) ? 16'h0001 : 16'hFFFF;
    end
    case (address)
      ADDR_STATUS: return 16'h00FF;
      ADDR_COMPOUND: return 16'h000F;
      ADDR_OUT_SHIFT: return 16'h000F;
      ADDR_WINDOW: return 16'h03FF;
      ADDR_APERTURE: return 16'h0FFF;
      ADDR_PITCH: return 16'h03FF;
      ADDR_ORIGIN: return 16'hFFFF;
      8'h08, 8'h09, 8'h0A, 8'h0B: return 16'hFFFF;
      ADDR_X0, ADDR_Y0, ADDR_Z0: return 16'hFFFF;
      ADDR_DX, ADDR_DY, ADDR_DZ: return 16'h03FF;
      default: return 16'h0000;
    endcase
  endfunction

  // CONTROL and STATUS hold no written value
  function automatic bit register_writable(bit [7:0] address);
    return (address != ADDR_CONTROL) && (address != ADDR_STATUS) && (register_mask(address) != 16'h0000);
  endfunction

  function automatic bit [15:0] register_default(bit [7:0] address);
    case (address)
      ADDR_WINDOW: return 16'h0001;
      ADDR_APERTURE: return 16'h0FFF;
      8'h08, 8'h09, 8'h0A, 8'h0B: return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic string register_name(bit [7:0] address);
    string names[18];
    names = '{"CONTROL", "STATUS", "COMPOUND", "OUT_SHIFT", "WINDOW", "APERTURE", "PITCH", "ORIGIN",
              "MASK0", "MASK1", "MASK2", "MASK3", "X0", "Y0", "Z0", "DX", "DY", "DZ"};
    if (address < 8'd18) return names[address];
    if (address >= ADDR_SOURCE && address < 8'h80) begin
      case (address[1:0])
        2'd0: return $sformatf("LAT[%0d]", (address - ADDR_SOURCE) / 4);
        2'd1: return $sformatf("DEPTH[%0d]", (address - ADDR_SOURCE) / 4);
        2'd2: return $sformatf("CORR[%0d]", (address - ADDR_SOURCE) / 4);
        default: return $sformatf("ORIENT[%0d]", (address - ADDR_SOURCE) / 4);
      endcase
    end
    return $sformatf("unlisted 0x%02h", address);
  endfunction

  // Sample i of channel n in transmit t, shared with the Python model
  function automatic logic signed [SAMPLE_BITS-1:0] sample_value(bit [31:0] seed, bit [31:0] transmit,
                                                                 bit [31:0] channel, bit [31:0] index);
    bit [31:0] h;
    h = seed * 32'h9E3779B1 + transmit * 32'h85EBCA77 + channel * 32'hC2B2AE3D + index * 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[31:20];
  endfunction

  function automatic int saturate(int value);
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    return (magnitude > MAG_MAX) ? MAG_MAX : magnitude;
  endfunction

  function automatic int isqrt(longint value);
    longint root;
    longint bit_value;
    root = 0;
    bit_value = 64'd1 << 40;
    while (bit_value > value) bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value = value - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return int'(root);
  endfunction

  function automatic int signed16(bit [15:0] word);
    return int'($signed(word));
  endfunction

  // Datapath settings as the shadow copies hold them
  class vbf_settings;
    int compound_length;
    int out_shift;
    int window;
    int aperture;
    int pitch;
    int origin;
    bit [CHANNELS-1:0] mask;
    int x0;
    int y0;
    int z0;
    int dx;
    int dy;
    int dz;
    int lat[16];
    int depth[16];
    int corr[16];
    bit orient[16];

    function new(bit [15:0] registers[256]);
      compound_length = registers[ADDR_COMPOUND][3:0] + 1;
      out_shift = registers[ADDR_OUT_SHIFT][3:0];
      window = registers[ADDR_WINDOW][9:0];
      aperture = registers[ADDR_APERTURE][11:0];
      pitch = registers[ADDR_PITCH][9:0];
      origin = signed16(registers[ADDR_ORIGIN]);
      mask = {registers[8'h0B], registers[8'h0A], registers[8'h09], registers[8'h08]};
      x0 = signed16(registers[ADDR_X0]);
      y0 = signed16(registers[ADDR_Y0]);
      z0 = signed16(registers[ADDR_Z0]);
      dx = registers[ADDR_DX][9:0];
      dy = registers[ADDR_DY][9:0];
      dz = registers[ADDR_DZ][9:0];
      for (int s = 0; s < 16; s++) begin
        lat[s] = signed16(registers[ADDR_SOURCE + 4 * s]);
        depth[s] = registers[ADDR_SOURCE + 4 * s + 1];
        corr[s] = signed16(registers[ADDR_SOURCE + 4 * s + 2]);
        orient[s] = registers[ADDR_SOURCE + 4 * s + 3][0];
      end
    endfunction
  endclass

  // Accumulates the block sums of one compound and gives the output words
  class vbf_model;
    vbf_settings settings;
    bit [31:0] seed;
    longint accumulator[VOXELS];
    bit edge_hit[EDGE_INDEX_COUNT];
    int region_terms[SLICES][REGIONS];
    int active_terms;
    int window_masked_terms;
    // Loop bounds are members because constant bounds make Verilator unroll
    // the nested loops, which exhausts its memory.
    int channel_count;
    int sample_count;
    int voxel_count;
    int grid_x;
    int grid_y;
    int grid_z;
    int samples[CHANNELS][SAMPLES];
    int root_table[GRID_X][CHANNELS];
    int lateral[GRID_X][CHANNELS];

    function new(vbf_settings settings, bit [31:0] seed);
      this.settings = settings;
      this.seed = seed;
      channel_count = CHANNELS;
      sample_count = SAMPLES;
      voxel_count = VOXELS;
      grid_x = GRID_X;
      grid_y = GRID_Y;
      grid_z = GRID_Z;
      active_terms = 0;
      window_masked_terms = 0;
      for (int v = 0; v < voxel_count; v++) accumulator[v] = 0;
      for (int e = 0; e < EDGE_INDEX_COUNT; e++) edge_hit[e] = 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        for (int r = 0; r < REGIONS; r++) region_terms[k][r] = 0;
      end
    endfunction

    // Adds the block sums T of one transmit; transmit numbers the samples
    function void add_transmit(int transmit, int source, int phase[SLICES]);
      int element[CHANNELS];
      int phase_shift[SLICES];
      int w_window;
      int lat;
      int depth;
      int corr;
      bit orient;

      for (int n = 0; n < channel_count; n++) begin
        for (int i = 0; i < sample_count; i++) samples[n][i] = int'(sample_value(seed, transmit, n, i));
        element[n] = settings.origin + n * settings.pitch;
      end
      for (int k = 0; k < SLICES; k++) phase_shift[k] = (phase[k] * ONE) >> 2;
      w_window = (settings.window == 0) ? 1 : settings.window;
      lat = settings.lat[source];
      depth = settings.depth[source];
      corr = settings.corr[source];
      orient = settings.orient[source];

      for (int iz = 0; iz < grid_z; iz++) begin
        int z;
        int z_sat;
        int half;
        int u_count;
        z = settings.z0 + iz * settings.dz;
        z_sat = saturate(z);
        half = (z_sat * settings.aperture) >> 8;
        if (half > MAG_MAX) half = MAG_MAX;

        // receive distances depend on u and z only
        u_count = orient ? grid_y : grid_x;
        for (int j = 0; j < u_count; j++) begin
          int u;
          u = orient ? settings.y0 + j * settings.dy : settings.x0 + j * settings.dx;
          for (int n = 0; n < channel_count; n++) begin
            int d;
            d = saturate(u - element[n]);
            lateral[j][n] = d;
            root_table[j][n] = isqrt(longint'(d) * d + longint'(z_sat) * z_sat);
          end
        end

        for (int iy = 0; iy < grid_y; iy++) begin
          for (int ix = 0; ix < grid_x; ix++) begin
            int v;
            int x;
            int y;
            int w;
            int j;
            int a;
            int b;
            int dt;
            int delay;
            longint total;
            v = ix + GRID_X * iy + GRID_X * GRID_Y * iz;
            x = settings.x0 + ix * settings.dx;
            y = settings.y0 + iy * settings.dy;
            w = orient ? x : y;
            j = orient ? iy : ix;
            a = saturate(w - lat);
            b = saturate(z + depth);
            dt = isqrt(longint'(a) * a + longint'(b) * b);
            delay = dt + corr - w_window * ONE;
            total = 0;
            for (int n = 0; n < channel_count; n++) begin
              int index;
              int whole;
              int fraction;
              if (settings.mask[n] && lateral[j][n] <= half) begin
                index = delay + root_table[j][n] - phase_shift[n / SLICE_CHANNELS];
                for (int e = 0; e < EDGE_INDEX_COUNT; e++) begin
                  if (index == edge_index(e)) edge_hit[e] = 1'b1;
                end
                whole = index >>> FRAC_BITS;
                fraction = index & (ONE - 1);
                if (index < 0 || whole > 1023) begin
                  window_masked_terms++;
                end else begin
                  active_terms++;
                  region_terms[n / SLICE_CHANNELS][whole / REGION_SAMPLES]++;
                  total += longint'(samples[n][whole]) * (ONE - fraction) + longint'(samples[n][whole + 1]) * fraction;
                end
              end
            end
            accumulator[v] += total;
          end
        end
      end
    endfunction

    function int output_word(int v);
      longint rounded;
      int shift;
      shift = settings.out_shift;
      rounded = accumulator[v] + ((shift > 0) ? (longint'(1) << (shift - 1)) : 0);
      rounded = rounded >>> shift;
      if (rounded > 32767) return 32767;
      if (rounded < -32768) return -32768;
      return int'(rounded);
    endfunction
  endclass

endpackage
