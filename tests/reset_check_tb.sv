`timescale 1ns/1ps

// Control outputs of vbf_top must be known from a few cycles after both resets,
// and low while the logic behind them is in reset
module reset_check_tb;
  import vbf_pkg::*;

  localparam real CORE_HALF = 5.0;
  localparam real HOST_HALF = 10.0;
  localparam real HOST_PHASE = 3.137;
  // the shortest reset: three host_clk periods plus four core_clk periods
  localparam real RESET_LENGTH = 100.0;
  // Outputs are judged from three host_clk periods after both resets are
  // asserted, which gives the reset paths through the synchronizers time to
  // reach the output registers.
  localparam real SETTLE = 60.0;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic [CHANNELS*SAMPLE_BITS-1:0] fe_data = '0;
  logic [SLICES-1:0] fe_strobe = '0;
  logic seq_start = 1'b0;
  logic [3:0] seq_source = '0;
  logic seq_ready;
  logic seq_done;
  logic [HOST_BITS-1:0] host_in_data = '0;
  logic host_in_valid = 1'b0;
  logic host_in_ready;
  logic [HOST_BITS-1:0] host_out_data;
  logic host_out_valid;
  logic host_out_ready = 1'b1;
  logic [TOP_CHAINS-1:0] scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(HOST_PHASE);
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // output watch
  bit watching = 1'b0;
  bit core_in_reset = 1'b0;
  bit host_in_reset = 1'b0;
  int host_edges_in_core_reset = 0;
  int core_edges_in_host_reset = 0;
  int unknown_samples = 0;
  int active_in_reset = 0;
  int samples = 0;
  int responses = 0;
  int ready_seen = 0;

  // A reset clears its own domain's ports at once and the other domain's at
  // the second edge of their own clock.
  always @(posedge host_clk) begin
    host_edges_in_core_reset = (core_rst_n === 1'b0) ? host_edges_in_core_reset + 1 : 0;
  end

  always @(posedge core_clk) begin
    core_edges_in_host_reset = (host_rst_n === 1'b0) ? core_edges_in_host_reset + 1 : 0;
  end

  task automatic judge(string edge_name);
    logic [3:0] control;
    logic [3:0] cleared;
    bit host_cleared;
    bit core_cleared;
    control = {host_in_ready, host_out_valid, seq_ready, seq_done};
    host_cleared = host_in_reset || (core_in_reset && host_edges_in_core_reset >= 2);
    core_cleared = core_in_reset || (host_in_reset && core_edges_in_host_reset >= 2);
    cleared = {host_cleared, host_cleared, core_cleared, core_cleared};
    samples++;
    if ($isunknown(control) || (host_out_valid === 1'b1 && $isunknown(host_out_data))) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("ERROR %0.3f ns at %s: host_in_ready %b host_out_valid %b seq_ready %b seq_done %b host_out_data %h",
                 $realtime, edge_name, host_in_ready, host_out_valid, seq_ready, seq_done, host_out_data);
      end
    end else if ((control & cleared) != 4'b0000) begin
      active_in_reset++;
      if (active_in_reset <= 10) begin
        $display("ERROR %0.3f ns at %s: control outputs %b during reset", $realtime, edge_name, control);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      judge("core_clk");
    end
  end

  always @(negedge host_clk) begin
    if (watching) begin
      judge("host_clk");
      if (host_out_valid === 1'b1 && host_out_ready) begin
        responses++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (seq_ready === 1'b1) begin
      ready_seen++;
    end
  end

  // host packets
  task automatic send_word(logic [15:0] word);
    @(posedge host_clk);
    #1;
    host_in_data = word;
    host_in_valid = 1'b1;
    do begin
      @(posedge host_clk);
    end while (host_in_ready !== 1'b1);
    #1;
    host_in_valid = 1'b0;
  endtask

  task automatic apply_resets(bit core, bit host, real length);
    if (core) core_rst_n = 1'b0;
    if (host) host_rst_n = 1'b0;
    #1.0;
    core_in_reset = core;
    host_in_reset = host;
    #(length - 1.0);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    core_in_reset = 1'b0;
    host_in_reset = 1'b0;
  endtask

  // sequence
  // The first resets are applied from the start and outlast the settling
  // time, so that the outputs are judged while both are still held.
  initial begin
    fork
      apply_resets(1'b1, 1'b1, 4.0 * RESET_LENGTH);
      begin
        #(SETTLE);
        watching = 1'b1;
      end
    join
    #(202.3);
    apply_resets(1'b1, 1'b1, RESET_LENGTH);
    repeat (8) @(posedge host_clk);

    // a read of STATUS, then an ARM that raises seq_ready
    send_word(16'h4001);
    send_word(16'h8000);
    send_word(16'h0001);
    repeat (400) @(posedge core_clk);

    // each reset alone in mid-traffic
    fork
      send_word(16'h4004);
      begin
        repeat (2) @(posedge host_clk);
        #3.0;
        apply_resets(1'b0, 1'b1, RESET_LENGTH);
      end
    join
    repeat (40) @(posedge core_clk);
    send_word(16'h4005);
    #7.0;
    apply_resets(1'b1, 1'b0, RESET_LENGTH);
    repeat (100) @(posedge core_clk);

    watching = 1'b0;
    $display("reset check: %0d samples, %0d read response words, seq_ready high in %0d cycles",
             samples, responses, ready_seen);
    $display("FIGURE reset_unknown_samples %0d", unknown_samples + active_in_reset);
    if (unknown_samples != 0 || active_in_reset != 0) begin
      $error("%0d samples with an unknown control output, %0d with one high during reset",
             unknown_samples, active_in_reset);
      $display("BENCH FAIL");
    end else if (responses == 0 || ready_seen == 0) begin
      $error("the traffic after reset never drove host_out_valid or seq_ready");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(100000.0);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
