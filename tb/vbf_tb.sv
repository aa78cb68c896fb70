`timescale 1ns/1ps

// Self-checking testbench of vbf_top; +test=NAME selects the run
module vbf_tb;
  import vbf_pkg::*;
  import vbf_tb_pkg::*;

  localparam real HOST_PERIOD = 20.0;
  // Keeps host_clk edges off every core_clk edge at 10 ns, so the two clocks
  // meet at all phases only through the reset sweeps.
  localparam real HOST_PHASE = 3.137;
  localparam real HOST_SKEW = 1.0;
  localparam int REPORT_LIMIT = 40;
  localparam int ERROR_LIMIT = 400;
  localparam int SLAB_REPORT_LIMIT = 8;
  localparam int ARM_READY_CYCLES = 32;
  localparam int REGION_TERMS_MIN = 1000;

  typedef enum int {PACKET_NONE, PACKET_READ, PACKET_WRITE} packet_kind_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_STRETCH, READY_REACTIVE} ready_mode_t;
  typedef enum int {RX_HEADER, RX_RESPONSE, RX_SLAB} rx_state_t;

  typedef struct {
    packet_kind_t kind;
    bit [7:0] address;
    bit [15:0] data;
    bit [15:0] header;
    int length;
  } packet_t;

  typedef struct {
    bit [7:0] address;
    bit [15:0] expected;
    bit alternative_valid;
    bit [15:0] alternative;
    bit status;
    real sent_time;
    int starts_at_send;
    int write_serial;
    int serial;
  } pending_read_t;

  typedef struct {
    bit [7:0] address;
    bit [15:0] previous;
    int serial;
  } unconfirmed_write_t;

  typedef struct {
    int source;
    bit explicit_phase;
    int phase[SLICES];
    int start_phase;
    int delay;
    int hold;
  } transmit_plan_t;

  // run settings
  string test_name;
  int unsigned run_seed;
  string case_dir;
  real core_period;
  real core_skew;
  longint watchdog_cycles;
  bit [31:0] sample_seed;

  // dut ports
  logic core_clk;
  logic host_clk;
  logic core_rst_n;
  logic host_rst_n;
  logic [CHANNELS*SAMPLE_BITS-1:0] fe_data;
  logic [SLICES-1:0] fe_strobe;
  logic seq_start;
  logic [3:0] seq_source;
  logic seq_ready;
  logic seq_done;
  logic [HOST_BITS-1:0] host_in_data;
  logic host_in_valid;
  logic host_in_ready;
  logic [HOST_BITS-1:0] host_out_data;
  logic host_out_valid;
  logic host_out_ready;
  logic test_mode;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  vbf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .fe_data        (fe_data),
    .fe_strobe      (fe_strobe),
    .seq_start      (seq_start),
    .seq_source     (seq_source),
    .seq_ready      (seq_ready),
    .seq_done       (seq_done),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // errors and random numbers

  int error_count;
  bit checks_enabled;
  bit [31:0] rng_state;
  bit [31:0] noise_state;

  function automatic bit [31:0] xorshift(inout bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit [31:0] random_word();
    return xorshift(rng_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  longint core_cycle;
  real core_edge_time;
  real host_edge_time;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic report_error(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endtask

  // Faults of the bench itself end the run at once
  task automatic bench_fault(string message);
    $display("BENCH FAIL bench fault: %s", message);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // clocks

  initial begin
    core_clk = 1'b0;
    core_period = 10.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period < 4.0) core_period = 4.0;
    core_skew = core_period * 0.2;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    host_clk = 1'b0;
    #(HOST_PHASE);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    core_cycle = 0;
    core_edge_time = 0.0;
    forever begin
      @(posedge core_clk);
      core_cycle++;
      core_edge_time = $realtime;
    end
  end

  task automatic core_step();
    @(posedge core_clk);
    #(core_skew);
  endtask

  task automatic core_steps(int count);
    repeat (count) core_step();
  endtask

  task automatic host_step();
    @(posedge host_clk);
    #(HOST_SKEW + 0.5);
  endtask

  task automatic host_steps(int count);
    repeat (count) host_step();
  endtask

  // ---------------------------------------------------------------------------
  // register image as the host has written it

  bit [15:0] registers[256];
  bit alternative_valid[256];
  bit [15:0] alternative[256];
  int write_serial[256];
  unconfirmed_write_t unconfirmed[$];
  pending_read_t pending_reads[$];
  int packet_serial;

  function automatic void reset_register_image();
    for (int a = 0; a < 256; a++) begin
      registers[a] = register_default(8'(a));
      alternative_valid[a] = 1'b0;
      alternative[a] = 16'h0000;
    end
    unconfirmed.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // compound state seen by the monitors

  bit compound_active;
  real compound_change_time;
  int compound_length_active;
  int starts_in_compound;
  bit last_pass_active;
  int arm_count;
  int arm_reads_pending;
  int ignored_arm_count;
  bit [15:0] arm_registers[256];
  int done_count;
  real done_time;
  bit seq_ready_value;
  real seq_ready_change_time;
  int transmit_number;
  int reset_epoch;
  int host_edges_since_release;
  bit release_watch;
  longint acquisition_end;
  real acquiring_from;
  real acquiring_until;
  real pass_from;
  real pass_until;
  longint pass_cycles_max;

  // ---------------------------------------------------------------------------
  // front end

  bit fe_enable;
  bit fe_hold;
  bit fe_free;
  int free_percent;
  int strobe_rest;
  int cadence[SLICES];
  bit window_valid;
  longint window_open;
  int window_phase[SLICES];
  int window_transmit;

  function automatic int modulo4(longint value);
    return int'(((value % 4) + 4) % 4);
  endfunction

  initial begin
    fe_data = '0;
    fe_strobe = '0;
    forever begin
      longint next_edge;
      core_step();
      next_edge = core_cycle + 1;
      for (int k = 0; k < SLICES; k++) begin
        bit strobe;
        bit free;
        // Outside the windows a free front end strobes on any cycle. Each slice
        // keeps its cadence until strobe_rest cycles after its 1,025th strobe,
        // because a strobe one to three cycles after that one reaches the
        // voxels of the block as built.
        free = fe_free && !(window_valid && next_edge >= window_open &&
                            (next_edge <= acquisition_end ||
                             next_edge <= window_open + window_phase[k] + 4 * LAST_SAMPLE + strobe_rest));
        if (free) begin
          strobe = fe_enable && (xorshift(noise_state) % 100 < free_percent);
        end else begin
          strobe = fe_enable && (modulo4(next_edge - cadence[k]) == 0);
        end
        fe_strobe[k] = strobe;
        if (strobe && !free) begin
          longint offset;
          int index;
          offset = next_edge - window_open - window_phase[k];
          index = 4095;
          if (window_valid && offset >= 0 && offset % 4 == 0 && offset / 4 <= LAST_SAMPLE) begin
            index = int'(offset / 4);
          end
          for (int c = 0; c < SLICE_CHANNELS; c++) begin
            int n;
            n = k * SLICE_CHANNELS + c;
            fe_data[n*SAMPLE_BITS +: SAMPLE_BITS] = sample_value(sample_seed, window_transmit, n, index);
          end
        end else if (strobe || !fe_hold) begin
          for (int c = 0; c < SLICE_CHANNELS; c++) begin
            int n;
            n = k * SLICE_CHANNELS + c;
            fe_data[n*SAMPLE_BITS +: SAMPLE_BITS] = xorshift(noise_state);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // host link driver and receiver

  packet_t tx_queue[$];
  packet_t current_packet;
  bit current_active;
  int current_word;
  bit current_cut;
  int gap_left;
  int gap_percent;
  bit in_presented;
  bit in_ready_seen;
  int in_epoch;
  int in_stall_cycles;
  int in_words_sent;

  ready_mode_t ready_mode;
  int ready_percent;
  int stretch_left;
  bit stretch_level;
  bit out_ready_driven;
  bit out_valid_seen;
  bit [15:0] out_data_seen;
  int out_epoch;

  rx_state_t rx_state;
  bit [7:0] rx_address;
  int rx_voxel;
  int slab_errors;
  int slabs_received;
  real last_voxel_time;
  int responses_received;
  int received_at_done;

  int slab_expected[VOXELS];
  bit slab_ready;
  int slab_count;
  bit slab_count_uncertain;
  int file_expected[VOXELS];
  bit file_check;

  function automatic bit [15:0] make_header(packet_kind_t kind, bit [7:0] address);
    bit [15:0] header;
    header = {2'b00, 6'(random_word()), address};
    case (kind)
      PACKET_READ: header[15:14] = 2'b01;
      PACKET_WRITE: header[15:14] = 2'b10;
      default: header[15:14] = chance(50) ? 2'b00 : 2'b11;
    endcase
    return header;
  endfunction

  task automatic write_register(bit [7:0] address, bit [15:0] data);
    packet_t packet;
    packet.kind = PACKET_WRITE;
    packet.address = address;
    packet.data = data;
    packet.header = make_header(PACKET_WRITE, address);
    packet.length = 2;
    tx_queue.push_back(packet);
  endtask

  task automatic read_register(bit [7:0] address);
    packet_t packet;
    packet.kind = PACKET_READ;
    packet.address = address;
    packet.data = 16'h0000;
    packet.header = make_header(PACKET_READ, address);
    packet.length = 1;
    tx_queue.push_back(packet);
  endtask

  task automatic send_ignored_header(bit [15:0] header);
    packet_t packet;
    packet.kind = PACKET_NONE;
    packet.address = header[7:0];
    packet.data = 16'h0000;
    packet.header = header;
    packet.length = 1;
    tx_queue.push_back(packet);
  endtask

  function automatic void arm_request();
    if (compound_active) begin
      ignored_arm_count++;
      return;
    end
    compound_active = 1'b1;
    compound_change_time = $realtime;
    arm_registers = registers;
    arm_count++;
    starts_in_compound = 0;
    compound_length_active = registers[ADDR_COMPOUND][3:0] + 1;
  endfunction

  function automatic void packet_sent(packet_t packet);
    packet_serial++;
    case (packet.kind)
      PACKET_WRITE: begin
        if (packet.address == ADDR_CONTROL) begin
          if (packet.data[0]) arm_request();
        end else if (register_writable(packet.address)) begin
          unconfirmed_write_t record;
          record.address = packet.address;
          record.previous = registers[packet.address];
          record.serial = packet_serial;
          unconfirmed.push_back(record);
          registers[packet.address] = packet.data & register_mask(packet.address);
          alternative_valid[packet.address] = 1'b0;
          write_serial[packet.address]++;
        end
      end
      PACKET_READ: begin
        pending_read_t read;
        read.address = packet.address;
        read.expected = (packet.address == ADDR_CONTROL) ? 16'h0000 : registers[packet.address];
        read.alternative_valid = alternative_valid[packet.address];
        read.alternative = alternative[packet.address];
        read.status = (packet.address == ADDR_STATUS);
        read.sent_time = $realtime;
        read.starts_at_send = starts_in_compound;
        read.write_serial = write_serial[packet.address];
        read.serial = packet_serial;
        pending_reads.push_back(read);
      end
      default: begin
      end
    endcase
  endfunction

  task automatic check_status(pending_read_t read, bit [15:0] value);
    bit settled;
    settled = (compound_change_time < read.sent_time) && (done_time < read.sent_time - 100.0);
    if (value[15:8] != 8'h00) begin
      report_error($sformatf("STATUS 0x%04h has bits 15:8 set", value));
    end
    if (value[2] && value[3]) begin
      report_error($sformatf("STATUS 0x%04h shows acquiring and pass running together", value));
    end
    if (!value[0] && value[3:1] != 3'b000) begin
      report_error($sformatf("STATUS 0x%04h shows activity while not busy", value));
    end
    if (settled && compound_active) begin
      int low;
      int high;
      low = (read.starts_at_send > 0) ? read.starts_at_send - 1 : 0;
      high = (starts_in_compound < compound_length_active - 1) ? starts_in_compound : compound_length_active - 1;
      if (!value[0]) begin
        report_error($sformatf("STATUS 0x%04h not busy during a compound", value));
      end else if (value[7:4] < low || value[7:4] > high) begin
        report_error($sformatf("STATUS 0x%04h transmit number outside %0d to %0d", value, low, high));
      end
    end
    if (settled && !compound_active && value[3:0] != 4'h0) begin
      report_error($sformatf("STATUS 0x%04h busy while idle", value));
    end
    if (seq_ready_change_time < read.sent_time - 100.0 && value[1] != seq_ready_value) begin
      report_error($sformatf("STATUS 0x%04h bit 1 differs from seq_ready %0d", value, seq_ready_value));
    end
    if (read.sent_time > acquiring_from && $realtime < acquiring_until && value[3:2] != 2'b01) begin
      report_error($sformatf("STATUS 0x%04h read during an acquisition", value));
    end
    if (read.sent_time > pass_from && $realtime < pass_until && value[3:2] != 2'b10) begin
      report_error($sformatf("STATUS 0x%04h read during a pass", value));
    end
  endtask

  task automatic response_received(bit [7:0] address, bit [15:0] value);
    pending_read_t read;
    responses_received++;
    if (pending_reads.size() == 0) begin
      report_error($sformatf("response for 0x%02h = 0x%04h with no read outstanding", address, value));
      return;
    end
    read = pending_reads.pop_front();
    if (read.address != address) begin
      report_error($sformatf("response for 0x%02h where the read of 0x%02h (%s) was next",
                             address, read.address, register_name(read.address)));
    end else if (read.status) begin
      check_status(read, value);
    end else if (value == read.expected) begin
      if (read.alternative_valid && write_serial[address] == read.write_serial) alternative_valid[address] = 1'b0;
    end else if (read.alternative_valid && value == read.alternative) begin
      if (write_serial[address] == read.write_serial) begin
        registers[address] = value;
        alternative_valid[address] = 1'b0;
      end
    end else begin
      report_error($sformatf("read of 0x%02h (%s) returned 0x%04h, expected 0x%04h%s", address,
                             register_name(address), value, read.expected,
                             read.alternative_valid ? $sformatf(" or 0x%04h", read.alternative) : ""));
    end
    while (unconfirmed.size() > 0 && unconfirmed[0].serial < read.serial) void'(unconfirmed.pop_front());
  endtask

  task automatic voxel_received(bit [15:0] word);
    int got;
    int expected;
    got = signed16(word);
    expected = slab_expected[rx_voxel];
    if (got != expected) begin
      slab_errors++;
      if (slab_errors <= SLAB_REPORT_LIMIT) begin
        report_error($sformatf("slab %0d voxel %0d (ix %0d, iy %0d, iz %0d): got %0d, expected %0d",
                               slabs_received, rx_voxel, rx_voxel % GRID_X, (rx_voxel / GRID_X) % GRID_Y,
                               rx_voxel / (GRID_X * GRID_Y), got, expected));
      end else begin
        error_count++;
      end
    end
    if (file_check && got != file_expected[rx_voxel]) begin
      report_error($sformatf("slab %0d voxel %0d: got %0d, case file expects %0d", slabs_received, rx_voxel,
                             got, file_expected[rx_voxel]));
    end
    rx_voxel++;
    if (rx_voxel == VOXELS) begin
      last_voxel_time = host_edge_time;
      $display("slab %0d received at %0.1f ns: %0d of %0d voxels differ", slabs_received, host_edge_time,
               slab_errors, VOXELS);
      slabs_received++;
      slab_ready = 1'b0;
      rx_state = RX_HEADER;
    end
  endtask

  task automatic word_received(bit [15:0] word);
    case (rx_state)
      RX_HEADER: begin
        if (word[15:8] == HEADER_RESPONSE[15:8]) begin
          rx_address = word[7:0];
          rx_state = RX_RESPONSE;
        end else if (word[15:8] == HEADER_SLAB[15:8]) begin
          int expected_count;
          expected_count = slab_count % 256;
          if (!slab_ready) begin
            report_error($sformatf("slab header 0x%04h while no compound is in its last pass", word));
          end
          if (word[7:0] != 8'(expected_count) && !(slab_count_uncertain && word[7:0] == 8'(expected_count + 1))) begin
            report_error($sformatf("slab header 0x%04h, expected count %0d", word, expected_count));
          end
          slab_count = word[7:0] + 1;
          slab_count_uncertain = 1'b0;
          rx_voxel = 0;
          slab_errors = 0;
          rx_state = RX_SLAB;
        end else begin
          report_error($sformatf("host_out word 0x%04h is no packet header", word));
        end
      end
      RX_RESPONSE: begin
        response_received(rx_address, word);
        rx_state = RX_HEADER;
      end
      default: voxel_received(word);
    endcase
  endtask

  function automatic bit choose_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return chance(ready_percent);
      READY_REACTIVE: return host_out_valid === 1'b1 && chance(ready_percent);
      default: begin
        if (stretch_left == 0) begin
          stretch_level = !stretch_level;
          stretch_left = stretch_level ? random_range(20, 300) : random_range(100, 1500);
        end
        stretch_left--;
        return stretch_level && chance(ready_percent);
      end
    endcase
  endfunction

  initial begin
    host_in_valid = 1'b0;
    host_in_data = 16'h0000;
    host_out_ready = 1'b0;
    forever begin
      @(posedge host_clk);
      host_edge_time = $realtime;
      if (release_watch) host_edges_since_release++;

      // transfers at this edge
      if (in_presented && in_ready_seen && in_epoch == reset_epoch) begin
        in_words_sent++;
        current_word++;
        if (current_word == current_packet.length) begin
          if (!current_cut) packet_sent(current_packet);
          current_active = 1'b0;
        end
        if (gap_percent > 0 && chance(gap_percent)) gap_left = random_range(1, 6);
      end
      if (in_presented && !in_ready_seen) in_stall_cycles++;
      if (out_ready_driven && out_valid_seen && out_epoch == reset_epoch) word_received(out_data_seen);

      #(HOST_SKEW);

      // output checks
      if (checks_enabled) begin
        if ($isunknown({host_in_ready, host_out_valid})) report_error("host_in_ready or host_out_valid unknown");
        if (host_out_valid === 1'b1 && $isunknown(host_out_data)) report_error("host_out_data unknown while valid");
        if (!core_rst_n || !host_rst_n) begin
          if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0) begin
            report_error("host_in_ready or host_out_valid high during a reset");
          end
        end
        if (release_watch) begin
          if (host_edges_since_release <= 2 && host_in_ready !== 1'b0) begin
            report_error($sformatf("host_in_ready high %0d host_clk edges after the reset ended",
                                   host_edges_since_release));
          end
          if (host_in_ready === 1'b1) release_watch = 1'b0;
          if (host_edges_since_release == 12) begin
            report_error("host_in_ready still low 12 host_clk edges after the reset ended");
            release_watch = 1'b0;
          end
        end
        if (out_valid_seen && !out_ready_driven && out_epoch == reset_epoch) begin
          if (host_out_valid !== 1'b1 || host_out_data !== out_data_seen) begin
            report_error("host_out word changed or withdrew before it was taken");
          end
        end
      end

      // next word; a gap only follows a transfer, so a presented word stays
      if (gap_left > 0) begin
        gap_left--;
        host_in_valid = 1'b0;
        host_in_data = 16'(random_word());
      end else begin
        if (!current_active && tx_queue.size() > 0) begin
          current_packet = tx_queue.pop_front();
          current_active = 1'b1;
          current_word = 0;
          current_cut = 1'b0;
        end
        if (current_active) begin
          host_in_valid = 1'b1;
          host_in_data = (current_word == 0) ? current_packet.header : current_packet.data;
        end else begin
          host_in_valid = 1'b0;
          host_in_data = 16'(random_word());
        end
      end
      in_presented = host_in_valid;
      in_ready_seen = host_in_ready;
      in_epoch = reset_epoch;

      host_out_ready = choose_ready();
      out_ready_driven = host_out_ready;
      out_valid_seen = (host_out_valid === 1'b1);
      out_data_seen = host_out_data;
      out_epoch = reset_epoch;
    end
  end

  function automatic bit host_quiet();
    return tx_queue.size() == 0 && !current_active && pending_reads.size() == 0 && rx_state == RX_HEADER;
  endfunction

  task automatic wait_host_quiet(int limit = 50000);
    int waited;
    waited = 0;
    while (!host_quiet()) begin
      host_step();
      waited++;
      if (waited == limit) begin
        report_error($sformatf("host link not quiet after %0d host cycles: %0d packets queued, %0d reads outstanding",
                               limit, tx_queue.size(), pending_reads.size()));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // core-side monitor

  initial begin
    forever begin
      core_step();
      if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: run %s still going after %0d core cycles", test_name, core_cycle);
        $finish;
      end
      if (checks_enabled) begin
        if ($isunknown({seq_ready, seq_done})) report_error("seq_ready or seq_done unknown");
        if (!core_rst_n && (seq_ready !== 1'b0 || seq_done !== 1'b0)) begin
          report_error("seq_ready or seq_done high during a core reset");
        end
        if (!host_rst_n && seq_ready !== 1'b0) report_error("seq_ready high during a host reset");
        if ((seq_ready === 1'b1) != seq_ready_value) begin
          seq_ready_value = (seq_ready === 1'b1);
          seq_ready_change_time = $realtime;
        end
        if (seq_ready === 1'b1 && !compound_active) report_error("seq_ready high with no compound armed");
        if (seq_done === 1'b1) begin
          if (!last_pass_active) begin
            report_error("seq_done outside the last pass of a compound");
          end else if (done_time >= $realtime - core_period * 1.5) begin
            report_error("seq_done high for more than one cycle");
          end else begin
            received_at_done = (rx_state == RX_SLAB) ? rx_voxel : (slab_ready ? 0 : VOXELS);
            if (received_at_done < VOXELS - OUT_FIFO_DEPTH - 4) begin
              report_error($sformatf("seq_done with only %0d voxel words taken by the host", received_at_done));
            end
            done_count++;
            compound_active = 1'b0;
            compound_change_time = $realtime;
          end
          done_time = $realtime;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // resets

  function automatic void reset_asserted(bit core, bit host);
    reset_epoch++;
    release_watch = 1'b0;
    pending_reads.delete();
    rx_state = RX_HEADER;
    if (core) begin
      reset_register_image();
      slab_count = 0;
      slab_count_uncertain = 1'b0;
    end else begin
      foreach (unconfirmed[i]) begin
        bit [7:0] a;
        a = unconfirmed[i].address;
        if (!alternative_valid[a]) begin
          alternative_valid[a] = 1'b1;
          alternative[a] = unconfirmed[i].previous;
        end
      end
      unconfirmed.delete();
      if (slab_ready) slab_count_uncertain = 1'b1;
    end
    if (host) begin
      current_active = 1'b0;
      gap_left = 0;
    end else if (current_active && current_word > 0) begin
      current_cut = 1'b1;
    end
    compound_active = 1'b0;
    compound_change_time = $realtime;
    last_pass_active = 1'b0;
    acquiring_until = 0.0;
    pass_until = 0.0;
    slab_ready = 1'b0;
    window_valid = 1'b0;
    seq_start = 1'b0;
  endfunction

  task automatic apply_reset(bit core, bit host, real width);
    string kind;
    string where;
    kind = core ? (host ? "core and host" : "core") : "host";
    where = (rx_state == RX_SLAB) ? $sformatf(", %0d voxel words into a slab", rx_voxel) : "";
    $display("%0s reset for %0.1f ns at %0.3f ns (core cycle %0d)%0s", kind, width, $realtime, core_cycle, where);
    if (core) core_rst_n = 1'b0;
    if (host) host_rst_n = 1'b0;
    reset_asserted(core, host);
    #0.1;
    if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0) begin
      report_error($sformatf("host_in_ready or host_out_valid still high after a %0s reset was asserted", kind));
    end
    if (seq_ready !== 1'b0 || (core && seq_done !== 1'b0)) begin
      report_error("seq_ready or seq_done still high after a reset was asserted");
    end
    #(clear_of_edges($realtime + width - 0.1) - $realtime);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    host_edges_since_release = 0;
    release_watch = 1'b1;
  endtask

  // Moves an instant 0.45 ns later when it lies within 0.2 ns of a clock edge,
  // so that the bench always knows on which side of the edge a reset acted.
  function automatic real clear_of_edges(real instant);
    real distance;
    distance = instant - core_period / 2.0;
    distance = distance - core_period * $floor(distance / core_period + 0.5);
    if (distance > -0.2 && distance < 0.2) instant = instant + 0.45;
    distance = instant - HOST_PHASE;
    distance = distance - HOST_PERIOD * $floor(distance / HOST_PERIOD + 0.5);
    if (distance > -0.2 && distance < 0.2) instant = instant + 0.45;
    return instant;
  endfunction

  task automatic reset_at(bit core, bit host, real offset, real width);
    real instant;
    @(posedge host_clk);
    instant = clear_of_edges($realtime + offset);
    #(instant - $realtime);
    apply_reset(core, host, width);
  endtask

  // ---------------------------------------------------------------------------
  // compound sequence

  vbf_model model;
  vbf_settings settings;

  function automatic transmit_plan_t plan_free(int source, int start_phase, int delay = 1, int hold = 1);
    transmit_plan_t plan;
    plan.source = source;
    plan.explicit_phase = 1'b0;
    plan.phase = '{0, 0, 0, 0};
    plan.start_phase = start_phase;
    plan.delay = delay;
    plan.hold = hold;
    return plan;
  endfunction

  function automatic transmit_plan_t plan_phased(int source, int p0, int p1, int p2, int p3, int delay = 1);
    transmit_plan_t plan;
    plan.source = source;
    plan.explicit_phase = 1'b1;
    plan.phase = '{p0, p1, p2, p3};
    plan.start_phase = -1;
    plan.delay = delay;
    plan.hold = 1;
    return plan;
  endfunction

  // Waits in core cycles; returns 1 when a reset ended the wait
  task automatic wait_armed(int arms_before, int epoch, output bit aborted);
    int waited;
    aborted = 1'b0;
    waited = 0;
    while (arm_count == arms_before) begin
      core_step();
      waited++;
      if (reset_epoch != epoch) begin
        aborted = 1'b1;
        return;
      end
      if (waited == 400000) bench_fault("the ARM write never left the host driver");
    end
  endtask

  task automatic run_compound(transmit_plan_t plans[$], output bit aborted);
    int epoch;
    int length;
    int arms_before;
    epoch = reset_epoch;
    length = plans.size();
    aborted = 1'b0;
    arms_before = arm_count;
    write_register(ADDR_CONTROL, {15'(random_word()), 1'b1});
    wait_armed(arms_before, epoch, aborted);
    if (aborted) return;
    arm_reads_pending = pending_reads.size();
    foreach (arm_registers[a]) begin
      if (alternative_valid[a] && register_writable(8'(a))) bench_fault("armed with a register of unknown value");
    end
    settings = new(arm_registers);
    if (settings.compound_length != length) begin
      bench_fault($sformatf("COMPOUND gives %0d transmits, the plan has %0d", settings.compound_length, length));
    end
    model = new(settings, sample_seed);

    for (int t = 0; t < length; t++) begin
      transmit_plan_t plan;
      int waited;
      longint t_seq;
      longint t_open;
      longint t_end;
      real end_time;
      int phase[SLICES];
      int largest;
      int window_cycles;
      plan = plans[t];

      // seq_ready
      waited = 0;
      while (seq_ready !== 1'b1) begin
        core_step();
        if (reset_epoch != epoch) begin
          aborted = 1'b1;
          return;
        end
        waited++;
        if (waited == 5000) begin
          report_error($sformatf("seq_ready did not rise for transmit %0d of %0d", t, length));
          aborted = 1'b1;
          return;
        end
      end
      // ARM to seq_ready, when no read ahead of the ARM can hold the decoder
      if (t == 0 && arm_reads_pending == 0 && waited > ARM_READY_CYCLES) begin
        report_error($sformatf("seq_ready rose %0d core cycles after the ARM write, limit %0d", waited, ARM_READY_CYCLES));
      end
      for (int d = 0; d < plan.delay || (plan.start_phase >= 0 && modulo4(core_cycle + 1) != plan.start_phase); d++) begin
        core_step();
        if (reset_epoch != epoch) begin
          aborted = 1'b1;
          return;
        end
        if (seq_ready !== 1'b1) report_error("seq_ready fell before seq_start");
      end

      // seq_start
      seq_start = 1'b1;
      seq_source = 4'(plan.source);
      t_seq = core_cycle + 1;
      window_cycles = 4 * ((settings.window == 0) ? 1 : settings.window);
      t_open = t_seq + window_cycles;
      for (int k = 0; k < SLICES; k++) begin
        if (plan.explicit_phase) begin
          phase[k] = plan.phase[k];
          cadence[k] = modulo4(t_open + phase[k]);
        end else begin
          phase[k] = modulo4(cadence[k] - t_open);
        end
      end
      window_open = t_open;
      window_phase = phase;
      window_transmit = transmit_number;
      window_valid = 1'b1;
      starts_in_compound++;
      largest = 0;
      foreach (phase[k]) if (phase[k] > largest) largest = phase[k];
      t_end = t_open + largest + 4 * (SAMPLES - 1);
      acquisition_end = t_end;

      // STATUS must show acquiring and pass running well inside these spans
      acquiring_from = $realtime + (t_open - core_cycle + 8) * core_period;
      acquiring_until = $realtime + (t_end - core_cycle - 8) * core_period;
      pass_from = $realtime + (t_end - core_cycle + 40) * core_period;
      pass_until = 1.0e18;
      $display("transmit %0d (%0d of %0d): source %0d, seq_start at core cycle %0d, phases %0d %0d %0d %0d",
               transmit_number, t + 1, length, plan.source, t_seq, phase[0], phase[1], phase[2], phase[3]);
      model.add_transmit(transmit_number, plan.source, phase);
      transmit_number++;
      if (t == length - 1) begin
        for (int v = 0; v < VOXELS; v++) slab_expected[v] = model.output_word(v);
        slab_ready = 1'b1;
      end
      for (int h = 0; h < plan.hold; h++) begin
        core_step();
        if (reset_epoch != epoch) begin
          aborted = 1'b1;
          return;
        end
        seq_source = 4'(random_word());
      end
      seq_start = 1'b0;

      // acquisition
      while (core_cycle < t_end) begin
        core_step();
        if (reset_epoch != epoch) begin
          aborted = 1'b1;
          return;
        end
        if (core_cycle > t_seq && seq_ready === 1'b1) begin
          report_error($sformatf("seq_ready high during the acquisition of transmit %0d", t));
        end
        if (core_cycle == t_end) end_time = core_edge_time;
      end
      if (core_cycle != t_end) bench_fault("acquisition end missed");

      // pass
      if (t < length - 1) begin
        longint cycles;
        while (seq_ready !== 1'b1) begin
          core_step();
          if (reset_epoch != epoch) begin
            aborted = 1'b1;
            return;
          end
          if (core_cycle - t_end > 45000) begin
            report_error($sformatf("seq_ready did not rise after the pass of transmit %0d", t));
            aborted = 1'b1;
            return;
          end
        end
        cycles = core_cycle - t_end;
        pass_until = $realtime - 40.0 * core_period;
        $display("pass %0d of %0d: %0d core cycles from the end of acquisition to seq_ready", t + 1, length, cycles);
        if (cycles > 40000) report_error($sformatf("pass took %0d cycles", cycles));
        if (cycles > pass_cycles_max) pass_cycles_max = cycles;
      end else begin
        int slabs_before;
        int done_before;
        longint cycles;
        slabs_before = slabs_received;
        done_before = done_count;
        last_pass_active = 1'b1;
        pass_until = $realtime + 30000.0 * core_period;
        while (slabs_received == slabs_before || done_count == done_before) begin
          core_step();
          if (reset_epoch != epoch) begin
            aborted = 1'b1;
            return;
          end
          if (core_cycle - t_end > 2000000) begin
            report_error($sformatf("slab or seq_done missing: %0d slabs, %0d voxels of the current one, %0d seq_done",
                                   slabs_received - slabs_before, rx_voxel, done_count - done_before));
            aborted = 1'b1;
            return;
          end
        end
        core_steps(8);
        last_pass_active = 1'b0;
        cycles = longint'((last_voxel_time - end_time) / core_period + 0.5);
        $display("pass %0d of %0d: %0d core cycles from the end of acquisition to the last voxel word",
                 t + 1, length, cycles);
        if (ready_mode == READY_HIGH && cycles > pass_cycles_max) pass_cycles_max = cycles;
        if (ready_mode == READY_HIGH && cycles > 40000) report_error($sformatf("last pass took %0d cycles", cycles));
      end
    end
    $display("compound of %0d: %0d channel terms inside the window, %0d outside", length, model.active_terms,
             model.window_masked_terms);
  endtask

  task automatic compound_checked(transmit_plan_t plans[$]);
    bit aborted;
    run_compound(plans, aborted);
    if (aborted) report_error("compound aborted without a reset");
  endtask

  // ---------------------------------------------------------------------------
  // settings

  task automatic write_source(int s, int lat, int depth, int corr, bit orient);
    write_register(ADDR_SOURCE + 8'(4 * s), 16'(lat));
    write_register(ADDR_SOURCE + 8'(4 * s + 1), 16'(depth));
    write_register(ADDR_SOURCE + 8'(4 * s + 2), 16'(corr));
    write_register(ADDR_SOURCE + 8'(4 * s + 3), {15'(random_word()), orient});
  endtask

  // A slab 10 to 16 mm deep under the centre of the array
  task automatic write_geometry_plain(int compound, int shift);
    write_register(ADDR_COMPOUND, 16'(compound));
    write_register(ADDR_OUT_SHIFT, 16'(shift));
    write_register(ADDR_WINDOW, 16'd330);
    write_register(ADDR_APERTURE, 16'd128);
    write_register(ADDR_PITCH, 16'd13);
    write_register(ADDR_ORIGIN, -16'sd410);
    write_register(ADDR_MASK0, 16'hFFDF);
    write_register(ADDR_MASK0 + 1, 16'hBFFF);
    write_register(ADDR_MASK0 + 2, 16'hFFFD);
    write_register(ADDR_MASK0 + 3, 16'h7FFF);
    write_register(ADDR_X0, -16'sd403);
    write_register(ADDR_Y0, -16'sd195);
    write_register(ADDR_Z0, 16'd649);
    write_register(ADDR_DX, 16'd26);
    write_register(ADDR_DY, 16'd26);
    write_register(ADDR_DZ, 16'd26);
    for (int s = 0; s < 16; s++) begin
      write_source(s, -240 + 32 * s, 300 + 45 * s, -300 - 45 * s + 7 * (s % 3), s % 2);
    end
  endtask

  // Random settings that keep most gather indices inside the window
  task automatic write_geometry_random(int compound, int shift);
    int pitch;
    write_register(ADDR_COMPOUND, 16'(compound));
    write_register(ADDR_OUT_SHIFT, 16'(shift));
    write_register(ADDR_WINDOW, 16'(random_range(0, 300)));
    write_register(ADDR_APERTURE, 16'(random_range(64, 4095)));
    pitch = random_range(8, 40);
    write_register(ADDR_PITCH, 16'(pitch));
    write_register(ADDR_ORIGIN, 16'(-32 * pitch + random_range(-200, 200)));
    for (int j = 0; j < 4; j++) begin
      bit [15:0] mask;
      mask = 16'hFFFF;
      for (int b = 0; b < 16; b++) if (chance(8)) mask[b] = 1'b0;
      write_register(ADDR_MASK0 + 8'(j), mask);
    end
    write_register(ADDR_X0, 16'(random_range(-700, 200)));
    write_register(ADDR_Y0, 16'(random_range(-700, 200)));
    write_register(ADDR_Z0, 16'(random_range(-150, 1500)));
    write_register(ADDR_DX, 16'(random_range(4, 60)));
    write_register(ADDR_DY, 16'(random_range(4, 60)));
    write_register(ADDR_DZ, 16'(random_range(4, 120)));
    for (int s = 0; s < 16; s++) begin
      int depth;
      depth = random_range(0, 1200);
      write_source(s, random_range(-800, 800), depth, -depth + random_range(-300, 300), random_word() & 1);
    end
  endtask

  // Distances below are given in eighths of a sample and scaled to 2^-F units
  function automatic int eighths(int value);
    return value * ONE / 8;
  endfunction

  // Elements far to the side with the full aperture, so that lateral offsets
  // saturate, and sources far off axis (1 and 3 modulo 4) whose offsets reach
  // the top bit of the magnitude or saturate too
  task automatic write_geometry_wide(int compound, int shift);
    int window;
    window = 10;
    write_register(ADDR_COMPOUND, 16'(compound));
    write_register(ADDR_OUT_SHIFT, 16'(shift));
    write_register(ADDR_WINDOW, 16'(window));
    write_register(ADDR_APERTURE, 16'h0FFF);
    write_register(ADDR_PITCH, 16'(eighths(700)));
    write_register(ADDR_ORIGIN, 16'(eighths(-22000)));
    for (int j = 0; j < 4; j++) write_register(ADDR_MASK0 + 8'(j), 16'(random_word()) | 16'hF7BE);
    write_register(ADDR_X0, 16'(eighths(-3000)));
    write_register(ADDR_Y0, 16'(eighths(-1500)));
    write_register(ADDR_Z0, 16'(eighths(1200)));
    write_register(ADDR_DX, 16'(eighths(190)));
    write_register(ADDR_DY, 16'(eighths(200)));
    write_register(ADDR_DZ, 16'(eighths(60)));
    for (int s = 0; s < 16; s++) begin
      int lat;
      int depth;
      int sign;
      depth = eighths(random_range(0, 3000));
      sign = chance(50) ? 1 : -1;
      case (s % 4)
        1: lat = sign * eighths(random_range(9000, 15000));
        3: lat = sign * eighths(random_range(17000, 30000));
        default: lat = eighths(random_range(-500, 500));
      endcase
      write_source(s, lat, depth, window * ONE - eighths(4000) -
                   isqrt(longint'(saturate(lat)) * saturate(lat) + longint'(eighths(1650) + depth) * (eighths(1650) + depth)),
                   random_word() & 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // runs

  task automatic start_block();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(HOST_PERIOD * 2.0 + 7.3);
    checks_enabled = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    host_edges_since_release = 0;
    release_watch = 1'b1;
    host_steps(4);
  endtask

  task automatic read_all_registers();
    for (int a = 0; a < 256; a++) read_register(8'(a));
  endtask

  task automatic read_datapath_registers();
    for (int a = ADDR_COMPOUND; a <= ADDR_DZ; a++) read_register(8'(a));
    for (int a = ADDR_SOURCE; a < 8'h80; a++) read_register(8'(a));
  endtask

  bit [31:0] setup_words[1024];
  bit [31:0] expect_words[VOXELS];

  task automatic run_workload();
    int count;
    int length;
    int position;
    int differences;
    transmit_plan_t plans[$];
    foreach (setup_words[i]) setup_words[i] = 32'hFFFF_FFFF;
    foreach (expect_words[i]) expect_words[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/workload_setup.hex"}, setup_words);
    $readmemh({case_dir, "/workload_expect.hex"}, expect_words);
    count = setup_words[1];
    if (setup_words[0] == 32'hFFFF_FFFF || count > 900) bench_fault("workload setup file missing or malformed");
    length = setup_words[2 + count];
    if (length < 1 || length > 16) bench_fault("workload setup file gives no transmits");
    foreach (expect_words[v]) begin
      if (expect_words[v][31:16] != 16'h0000) bench_fault($sformatf("workload expect file malformed at word %0d", v));
      file_expected[v] = signed16(expect_words[v][15:0]);
    end
    sample_seed = setup_words[0];
    fe_hold = 1'b1;

    start_block();
    for (int i = 0; i < count; i++) begin
      write_register(setup_words[2 + i][23:16], setup_words[2 + i][15:0]);
    end
    position = 3 + count;
    for (int t = 0; t < length; t++) begin
      bit [31:0] word;
      word = setup_words[position + t];
      plans.push_back(plan_phased(word[11:8], word[1:0], word[3:2], word[5:4], word[7:6]));
    end
    wait_host_quiet();
    file_check = 1'b1;
    compound_checked(plans);

    // The two models agree on every voxel, whatever the block sent
    differences = 0;
    for (int v = 0; v < VOXELS; v++) begin
      if (slab_expected[v] != file_expected[v]) begin
        differences++;
        if (differences <= 8) begin
          report_error($sformatf("models differ at voxel %0d: bench %0d, case file %0d", v, slab_expected[v],
                                 file_expected[v]));
        end
      end
    end
    if (differences > 0) report_error($sformatf("models differ at %0d voxels", differences));
    $display("FIGURE pass_cycles %0d", pass_cycles_max);
    if (pass_cycles_max > 32832) $display("note: pass_cycles above the specification's 32832");
  endtask

  task automatic run_idle();
    longint idle_start;
    real idle_start_ns;
    start_block();
    write_geometry_plain(0, 3);
    wait_host_quiet();

    // idle with both clocks running and the front end quiet
    fe_enable = 1'b0;
    fe_hold = 1'b1;
    idle_start_ns = $realtime;
    idle_start = core_cycle;
    while (core_cycle < idle_start + 6000) begin
      core_step();
      if (seq_ready !== 1'b0 || seq_done !== 1'b0 || host_out_valid !== 1'b0) begin
        report_error("activity on an output while idle");
      end
    end
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    read_register(ADDR_STATUS);
    wait_host_quiet();

    // first transmit after idle
    fe_enable = 1'b1;
    fe_hold = 1'b0;
    begin
      transmit_plan_t plans[$];
      plans.push_back(plan_free(3, 2, 0));
      compound_checked(plans);
    end

    // test_mode opens the gates and bypasses the reset synchronizers, and
    // must change nothing while the resets are high
    test_mode = 1'b1;
    host_steps(50);
    read_datapath_registers();
    read_register(ADDR_STATUS);
    wait_host_quiet();
    test_mode = 1'b0;
    host_steps(10);
  endtask

  task automatic run_packets();
    int stalls;
    transmit_plan_t plans[$];
    start_block();

    // reset values, then every address written and read back
    read_all_registers();
    wait_host_quiet();
    for (int a = 0; a < 256; a++) begin
      bit [15:0] data;
      data = 16'(random_word());
      if (a == ADDR_CONTROL) data[0] = 1'b0;
      write_register(8'(a), data);
    end
    read_all_registers();
    wait_host_quiet();

    // ignored kinds, then ordering of writes and reads on one address, with a
    // host that raises host_out_ready only once it sees host_out_valid
    gap_percent = 30;
    ready_mode = READY_REACTIVE;
    ready_percent = 70;
    for (int i = 0; i < 200; i++) begin
      bit [7:0] address;
      address = chance(70) ? 8'(random_range(0, 17)) : 8'(random_range(64, 127));
      if (address == ADDR_CONTROL) address = ADDR_X0;
      case (random_range(0, 5))
        0: send_ignored_header(make_header(PACKET_NONE, address));
        1: begin
          write_register(address, 16'(random_word()));
          read_register(address);
        end
        2: begin
          read_register(address);
          write_register(address, 16'(random_word()));
          write_register(address, 16'(random_word()));
          read_register(address);
        end
        3: begin
          send_ignored_header({2'b11, 6'(random_word()), 8'h80 | address});
          read_register(address);
        end
        4: read_register(ADDR_STATUS);
        default: write_register(address, 16'(random_word()));
      endcase
    end
    wait_host_quiet();

    // a full response queue must stop host_in
    ready_mode = READY_LOW;
    ready_percent = 100;
    in_stall_cycles = 0;
    for (int i = 0; i < 48; i++) begin
      read_register(8'(random_range(2, 17)));
      if (i % 3 == 0) write_register(ADDR_Z0, 16'(random_word()));
    end
    read_register(ADDR_Z0);
    host_steps(400);
    stalls = in_stall_cycles;
    if (stalls < 100) report_error($sformatf("host_in_ready fell for only %0d cycles with host_out held", stalls));
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_host_quiet();
    $display("host_in stalled for %0d host cycles behind a full response queue", stalls);

    // register reads during a slab packet, host_out held low for long stretches
    gap_percent = 20;
    ready_mode = READY_HIGH;
    write_geometry_random(0, 4);
    wait_host_quiet();
    fork
      begin
        plans.push_back(plan_free(9, 1, 3));
        compound_checked(plans);
      end
      begin
        wait (last_pass_active);
        ready_mode = READY_STRETCH;
        ready_percent = 80;
        stretch_left = 0;
        stretch_level = 1'b1;
        while (last_pass_active) begin
          host_steps(random_range(200, 1500));
          read_register(8'(random_range(0, 17)));
          read_register(ADDR_STATUS);
          write_register(8'(random_range(64, 127)), 16'(random_word()));
        end
        ready_mode = READY_RANDOM;
        ready_percent = 50;
      end
    join
    wait_host_quiet();
    read_register(ADDR_STATUS);
    wait_host_quiet();
  endtask

  // Distances below are given in quarter samples and scaled to 2^-F units
  function automatic bit [15:0] quarters(int value);
    return 16'(value * ONE / 4);
  endfunction

  task automatic run_window();
    transmit_plan_t plans[$];
    start_block();
    write_register(ADDR_COMPOUND, 16'd0);
    write_register(ADDR_OUT_SHIFT, 16'd1);
    write_register(ADDR_WINDOW, 16'd0);
    write_register(ADDR_APERTURE, 16'h0300);
    write_register(ADDR_PITCH, quarters(37));
    write_register(ADDR_ORIGIN, quarters(-1200));
    write_register(ADDR_MASK0, 16'hFFDF);
    write_register(ADDR_MASK0 + 1, 16'hFFBF);
    write_register(ADDR_MASK0 + 2, 16'hFEFF);
    write_register(ADDR_MASK0 + 3, 16'h7FFF);
    write_register(ADDR_X0, quarters(-500));
    write_register(ADDR_Y0, quarters(-300));
    write_register(ADDR_Z0, quarters(60));
    write_register(ADDR_DX, quarters(29));
    write_register(ADDR_DY, quarters(41));
    write_register(ADDR_DZ, quarters(131));
    write_source(5, quarters(100), quarters(200), signed16(quarters(-400)), 1'b0);
    wait_host_quiet();
    plans.push_back(plan_phased(5, 0, 1, 2, 3));
    compound_checked(plans);
    for (int e = 0; e < EDGE_INDEX_COUNT; e++) begin
      if (!model.edge_hit[e]) begin
        report_error($sformatf("no active channel had gather index %0d (2^-%0d units)", edge_index(e), FRAC_BITS));
      end
    end
    $display("window: %0d channel terms inside the window, %0d masked by it", model.active_terms,
             model.window_masked_terms);

    // Every slice gathers from every region of the window while the front end
    // strobes on every cycle outside it, so a sample taken after the 1,025th
    // strobe would reach a visible voxel.
    write_register(ADDR_COMPOUND, 16'd1);
    write_register(ADDR_OUT_SHIFT, 16'd3);
    write_register(ADDR_WINDOW, 16'd1);
    write_register(ADDR_APERTURE, 16'h0FFF);
    write_register(ADDR_PITCH, 16'(eighths(140)));
    write_register(ADDR_ORIGIN, 16'(eighths(-4410)));
    for (int j = 0; j < 4; j++) write_register(ADDR_MASK0 + 8'(j), 16'hFFFF);
    write_register(ADDR_X0, 16'(eighths(-4464)));
    write_register(ADDR_Y0, 16'(eighths(-400)));
    write_register(ADDR_Z0, 16'(eighths(800)));
    write_register(ADDR_DX, 16'(eighths(288)));
    write_register(ADDR_DY, 16'(eighths(400)));
    write_register(ADDR_DZ, 16'(eighths(4)));
    write_source(9, eighths(-400), 0, eighths(-1560), 1'b0);
    write_source(10, eighths(-380), 0, eighths(-1600), 1'b0);
    wait_host_quiet();
    fe_free = 1'b1;
    free_percent = 100;
    plans.delete();
    plans.push_back(plan_phased(9, 3, 1, 2, 0));
    plans.push_back(plan_phased(10, 2, 3, 0, 1, 3));
    compound_checked(plans);
    fe_free = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      for (int r = 0; r < REGIONS; r++) begin
        if (model.region_terms[k][r] < REGION_TERMS_MIN) begin
          report_error($sformatf("slice %0d gathered from samples %0d to %0d only %0d times", k, r * REGION_SAMPLES,
                                 (r + 1) * REGION_SAMPLES - 1, model.region_terms[k][r]));
        end
      end
    end
  endtask

  task automatic run_compound_lengths();
    int lengths[3];
    int shifts[3];
    lengths = '{1, 2, 16};
    shifts = '{0, 1, 6};
    start_block();
    cadence = '{0, 1, 3, 2};
    for (int c = 0; c < 3; c++) begin
      transmit_plan_t plans[$];
      if (c == 0) begin
        write_geometry_random(lengths[c] - 1, shifts[c]);
      end else if (c == 1) begin
        write_geometry_wide(lengths[c] - 1, shifts[c]);
      end else begin
        write_register(ADDR_COMPOUND, 16'(lengths[c] - 1));
        write_register(ADDR_OUT_SHIFT, 16'(shifts[c]));
      end
      wait_host_quiet();
      for (int t = 0; t < lengths[c]; t++) plans.push_back(plan_free((c == 1) ? (2 * t + 5) % 16 : (t + 5 * c) % 16, (t + c) % 4, random_range(0, 5)));
      fork
        compound_checked(plans);
        begin
          // an ARM and stray seq_start pulses during the compound are ignored
          wait (starts_in_compound == 1 && seq_ready === 1'b0);
          write_register(ADDR_CONTROL, 16'h0001);
          read_register(ADDR_STATUS);
          core_steps(5000);
          seq_start = 1'b1;
          core_step();
          seq_start = 1'b0;
          while (compound_active) begin
            core_steps(random_range(1000, 9000));
            read_register(ADDR_STATUS);
          end
        end
      join
      wait_host_quiet();
    end
    if (ignored_arm_count != 3) report_error("ARM during a compound was not seen by the bench");
  endtask

  // After a reset the registers hold their defaults (core) or their values
  task automatic check_after_reset();
    read_datapath_registers();
    read_register(ADDR_STATUS);
    read_register(ADDR_CONTROL);
    wait_host_quiet();
  endtask

  task automatic run_resets();
    int kinds[6];
    real widths[6];
    int stages[6];
    kinds = '{1, 2, 3, 1, 2, 3};
    widths = '{40.0, 40.0, 40.0, 130.7, 263.1, 97.3};
    stages = '{0, 3, 2, 1, 0, 4};
    start_block();

    // each reset alone and both together in mid-traffic, each stage of a compound
    for (int r = 0; r < 6; r++) begin
      transmit_plan_t plans[$];
      bit aborted;
      bit core;
      bit host;
      core = (kinds[r] & 1) != 0;
      host = (kinds[r] & 2) != 0;
      write_geometry_random(stages[r] == 1 ? 1 : 0, random_range(0, 5));
      read_register(ADDR_CONTROL);
      wait_host_quiet();
      plans.push_back(plan_free(r, r % 4, (stages[r] == 4) ? 3000 : 2));
      if (stages[r] == 1) plans.push_back(plan_free(r + 1, (r + 1) % 4, 2));
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      fork
        run_compound(plans, aborted);
        begin
          case (stages[r])
            0: wait (window_valid && core_cycle > window_open + 1500);
            1: wait (window_valid && seq_ready === 1'b0 && core_cycle > window_open + 9000);
            2: wait (rx_state == RX_SLAB && rx_voxel > 700);
            3: wait (rx_state == RX_SLAB && rx_voxel > 2100);
            default: wait (compound_active && seq_ready === 1'b1);
          endcase
          for (int i = 0; i < 6; i++) begin
            read_register(8'(random_range(2, 17)));
            write_register(8'(random_range(64, 127)), 16'(random_word()));
          end
          host_steps(random_range(1, 4));
          reset_at(core, host, 3.3 + 1.7 * r, widths[r]);
          read_register(ADDR_STATUS);
        end
      join
      if (!aborted) report_error($sformatf("compound of reset case %0d was not cut by the reset", r));
      ready_mode = READY_HIGH;
      check_after_reset();
    end

    // core reset while the host holds the data word of a cut write
    write_register(ADDR_Y0, 16'h1234);
    wait_host_quiet();
    gap_percent = 0;
    tx_queue.push_back('{PACKET_WRITE, ADDR_X0, 16'h400D, make_header(PACKET_WRITE, ADDR_X0), 2});
    write_register(ADDR_Z0, 16'h0777);
    read_register(ADDR_Z0);
    read_register(ADDR_X0);
    read_register(ADDR_Y0);
    wait (current_active && current_packet.address == ADDR_X0 && current_packet.kind == PACKET_WRITE &&
          current_word == 1);
    #(HOST_SKEW + 2.3);
    apply_reset(1'b1, 1'b0, 40.0);
    wait_host_quiet();
    if (registers[ADDR_X0] != 16'h0000 || registers[ADDR_Z0] != 16'h0777) bench_fault("cut write case lost its way");

    // a reset of each kind after each word of a write, a read and a response
    for (int kind = 1; kind <= 3; kind++) begin
      for (int point = 0; point < 5; point++) begin
        int words;
        bit core;
        bit host;
        core = (kind & 1) != 0;
        host = (kind & 2) != 0;
        write_register(ADDR_ORIGIN, 16'(random_word()));
        wait_host_quiet();
        ready_mode = (point >= 3) ? READY_LOW : READY_HIGH;
        words = in_words_sent;
        if (point < 2) begin
          write_register(ADDR_X0, 16'(random_word()));
          read_register(ADDR_X0);
          wait (in_words_sent == words + point + 1);
        end else begin
          read_register(ADDR_ORIGIN);
          write_register(ADDR_DX, 16'(random_word()));
          wait (in_words_sent == words + 1);
          if (point >= 3) begin
            int taken;
            taken = responses_received;
            host_steps(20);
            ready_mode = READY_HIGH;
            if (point == 3) wait (rx_state == RX_RESPONSE);
            else wait (responses_received == taken + 1);
          end
        end
        #(HOST_SKEW + 1.5 + 1.9 * point);
        apply_reset(core, host, 40.0 + 11.3 * point);
        ready_mode = READY_HIGH;
        read_register(ADDR_X0);
        read_register(ADDR_DX);
        read_register(ADDR_ORIGIN);
        wait_host_quiet();
      end
    end

    // sweep the assertion across a host_in transfer and a host_out transfer
    for (int step = 0; step < 40; step++) begin
      real offset;
      bit core;
      bit host;
      core = (step % 3) != 1;
      host = (step % 3) != 0;
      offset = 2.9 * step + 0.37;
      write_register(ADDR_Z0, 16'(random_word()));
      read_register(ADDR_CONTROL);
      wait_host_quiet();
      write_register(ADDR_X0, 16'(random_word()));
      read_register(ADDR_X0);
      wait (current_active && current_packet.address == ADDR_X0 && current_packet.kind == PACKET_WRITE);
      reset_at(core, host, offset, 40.0 + 3.7 * (step % 5));
      read_register(ADDR_X0);
      read_register(ADDR_Z0);
      wait_host_quiet();
    end
    for (int step = 0; step < 40; step++) begin
      real offset;
      bit core;
      bit host;
      core = (step % 3) != 1;
      host = (step % 3) != 0;
      offset = 3.1 * step + 0.53;
      write_register(ADDR_DZ, 16'(random_word()));
      read_register(ADDR_DZ);
      read_register(ADDR_STATUS);
      wait (current_active && current_packet.kind == PACKET_READ && current_packet.address == ADDR_DZ);
      reset_at(core, host, offset + 40.0, 40.0);
      read_register(ADDR_DZ);
      wait_host_quiet();
    end

    // a compound after all of that
    write_geometry_random(1, 2);
    wait_host_quiet();
    begin
      transmit_plan_t plans[$];
      plans.push_back(plan_free(4, 0, 1));
      plans.push_back(plan_free(11, 3, 2));
      compound_checked(plans);
    end
    check_after_reset();
  endtask

  task automatic run_phases();
    start_block();
    cadence = '{2, 0, 3, 1};
    write_geometry_random(0, 3);
    wait_host_quiet();
    begin
      transmit_plan_t plans[$];
      plans.push_back(plan_free(1, 0, 0, 3));
      compound_checked(plans);
    end
    write_register(ADDR_COMPOUND, 16'd2);
    write_register(ADDR_OUT_SHIFT, 16'd4);
    wait_host_quiet();
    begin
      transmit_plan_t plans[$];
      plans.push_back(plan_free(2, 1, 2));
      plans.push_back(plan_free(7, 2, 0, 2));
      plans.push_back(plan_free(12, 3, 7));
      compound_checked(plans);
    end

    // A host reset stops an acquisition part way, and the next window must
    // restart it from its opening. The front end strobes freely outside the
    // windows, and the opening moves by a cycle from case to case.
    write_register(ADDR_COMPOUND, 16'd0);
    write_register(ADDR_WINDOW, 16'd2);
    read_register(ADDR_WINDOW);
    wait_host_quiet();
    fe_free = 1'b1;
    for (int c = 0; c < 4; c++) begin
      transmit_plan_t plans[$];
      bit aborted;
      free_percent = (c % 2 == 0) ? 100 : 50;
      plans.push_back(plan_phased(c + 3, c, (c + 1) % 4, (c + 2) % 4, (c + 3) % 4));
      fork
        run_compound(plans, aborted);
        begin
          wait (compound_active && starts_in_compound == 1 && core_cycle > window_open + 400 + 131 * c);
          reset_at(1'b0, 1'b1, 2.1 + 1.3 * c, 40.0);
        end
      join
      if (!aborted) report_error($sformatf("acquisition of restart case %0d was not cut by the host reset", c));
      read_register(ADDR_STATUS);
      wait_host_quiet();
      plans.delete();
      plans.push_back(plan_phased(c + 8, (c + 3) % 4, c, (c + 1) % 4, (c + 2) % 4, c));
      compound_checked(plans);
    end
    fe_free = 1'b0;
  endtask

  task automatic run_midwrite();
    bit [15:0] next_values[256];
    start_block();
    write_geometry_random(0, 2);
    wait_host_quiet();

    // new values for every datapath register, COMPOUND giving two transmits
    for (int a = ADDR_COMPOUND; a < 8'h80; a++) next_values[a] = 16'(random_word());
    next_values[ADDR_COMPOUND] = 16'h0001;
    next_values[ADDR_OUT_SHIFT] = 16'h0003;
    next_values[ADDR_WINDOW] = 16'h03FF;
    next_values[ADDR_APERTURE] = 16'(random_range(64, 4095));
    next_values[ADDR_PITCH] = 16'(random_range(8, 40));
    next_values[ADDR_ORIGIN] = 16'(-32 * next_values[ADDR_PITCH] + 57);
    next_values[ADDR_X0] = -16'sd321;
    next_values[ADDR_Y0] = -16'sd123;
    next_values[ADDR_Z0] = -16'sd800;
    next_values[ADDR_DX] = 16'd31;
    next_values[ADDR_DY] = 16'd17;
    next_values[ADDR_DZ] = 16'd47;
    for (int s = 0; s < 16; s++) begin
      int depth;
      depth = random_range(0, 1200);
      next_values[ADDR_SOURCE + 4 * s] = 16'(random_range(-800, 800));
      next_values[ADDR_SOURCE + 4 * s + 1] = 16'(depth);
      next_values[ADDR_SOURCE + 4 * s + 2] = 16'(-depth + 1023 * ONE + random_range(-300, 300));
    end

    fork
      begin
        transmit_plan_t plans[$];
        plans.push_back(plan_free(6, 2, 3));
        compound_checked(plans);
      end
      begin
        int a;
        wait (compound_active);
        a = ADDR_COMPOUND;
        while (a < 8'h80) begin
          if (a == 8'h12) a = ADDR_SOURCE;
          write_register(8'(a), next_values[a]);
          read_register(8'(a));
          a++;
          if (a == 8'h08) wait (starts_in_compound == 1);
          if (a == ADDR_SOURCE + 16) wait (last_pass_active);
          if (a % 8 == 0) host_steps(random_range(50, 400));
        end
      end
    join
    wait_host_quiet();

    begin
      transmit_plan_t plans[$];
      plans.push_back(plan_free(6, 1, 0));
      plans.push_back(plan_free(13, 3, 1));
      compound_checked(plans);
    end
  endtask

  task automatic run_stall();
    longint pass_start;
    start_block();
    write_geometry_random(1, 5);
    wait_host_quiet();
    fork
      begin
        transmit_plan_t plans[$];
        plans.push_back(plan_free(8, 0, 1));
        plans.push_back(plan_free(9, 1, 1));
        compound_checked(plans);
      end
      begin
        // reads that meet the start of the last pass, with host_out held
        wait (starts_in_compound == 2);
        pass_start = acquisition_end;
        wait (core_cycle >= pass_start - 40);
        ready_mode = READY_LOW;
        read_register(ADDR_WINDOW);
        wait (core_cycle >= pass_start - 6);
        read_register(ADDR_STATUS);
        read_register(ADDR_PITCH);
        wait (core_cycle >= pass_start);
        read_register(ADDR_ORIGIN);
        wait (core_cycle >= pass_start + 3);
        read_register(ADDR_DZ);
        host_steps(30);
        ready_mode = READY_RANDOM;
        ready_percent = 25;
        while (last_pass_active) begin
          host_steps(random_range(100, 3000));
          read_register(8'(random_range(2, 17)));
          if (chance(30)) begin
            ready_mode = READY_LOW;
            host_steps(random_range(100, 600));
            ready_mode = READY_RANDOM;
          end else if (chance(40)) begin
            ready_mode = READY_REACTIVE;
            host_steps(random_range(100, 600));
            ready_mode = READY_RANDOM;
          end
        end
        ready_mode = READY_HIGH;
      end
    join
    wait_host_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    error_count = 0;
    checks_enabled = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    seq_start = 1'b0;
    seq_source = 4'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fe_enable = 1'b1;
    fe_hold = 1'b0;
    fe_free = 1'b0;
    free_percent = 100;
    cadence = '{0, 1, 2, 3};
    window_valid = 1'b0;
    window_open = 0;
    window_phase = '{0, 0, 0, 0};
    window_transmit = 0;
    current_active = 1'b0;
    current_word = 0;
    current_cut = 1'b0;
    gap_left = 0;
    gap_percent = 0;
    in_presented = 1'b0;
    in_ready_seen = 1'b0;
    in_epoch = 0;
    in_stall_cycles = 0;
    in_words_sent = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    stretch_left = 0;
    stretch_level = 1'b0;
    out_ready_driven = 1'b0;
    out_valid_seen = 1'b0;
    out_data_seen = 16'h0000;
    out_epoch = 0;
    rx_state = RX_HEADER;
    rx_address = 8'h00;
    rx_voxel = 0;
    slab_errors = 0;
    slabs_received = 0;
    last_voxel_time = 0.0;
    responses_received = 0;
    received_at_done = 0;
    slab_ready = 1'b0;
    slab_count = 0;
    slab_count_uncertain = 1'b0;
    file_check = 1'b0;
    packet_serial = 0;
    foreach (write_serial[a]) write_serial[a] = 0;
    foreach (slab_expected[v]) slab_expected[v] = 0;
    reset_register_image();
    pending_reads.delete();
    tx_queue.delete();
    compound_active = 1'b0;
    compound_change_time = 0.0;
    compound_length_active = 1;
    starts_in_compound = 0;
    last_pass_active = 1'b0;
    arm_count = 0;
    ignored_arm_count = 0;
    done_count = 0;
    done_time = -1.0e9;
    seq_ready_value = 1'b0;
    seq_ready_change_time = 0.0;
    transmit_number = 0;
    reset_epoch = 0;
    host_edges_since_release = 0;
    release_watch = 1'b0;
    acquisition_end = 0;
    acquiring_from = 0.0;
    acquiring_until = 0.0;
    pass_from = 0.0;
    pass_until = 0.0;
    pass_cycles_max = 0;
    host_edge_time = 0.0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("strobe_rest=%d", strobe_rest)) strobe_rest = 3;
    rng_state = 32'h2545_F491 ^ (run_seed * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 32'h1;
    noise_state = 32'h6C8E_9CF5 ^ run_seed;
    sample_seed = 32'h0000_1000 + run_seed;
    $display("run %s, seed %0d", test_name, run_seed);

    case (test_name)
      "workload": watchdog_cycles = 200000;
      "idle": watchdog_cycles = 120000;
      "packets": watchdog_cycles = 400000;
      "window": watchdog_cycles = 200000;
      "compound": watchdog_cycles = 1000000;
      "resets": watchdog_cycles = 500000;
      "phases": watchdog_cycles = 450000;
      "midwrite": watchdog_cycles = 250000;
      "stall": watchdog_cycles = 500000;
      default: bench_fault($sformatf("unknown test %s", test_name));
    endcase

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "packets": run_packets();
      "window": run_window();
      "compound": run_compound_lengths();
      "resets": run_resets();
      "phases": run_phases();
      "midwrite": run_midwrite();
      default: run_stall();
    endcase

    host_steps(20);
    if (!host_quiet()) report_error("host link not quiet at the end of the run");
    if (compound_active) report_error("a compound is still armed at the end of the run");
    $display("%0d slabs and %0d read responses checked, %0d transmits, %0d core cycles", slabs_received,
             responses_received, transmit_number, core_cycle);
    finish_run();
  end

endmodule
