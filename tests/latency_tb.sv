`timescale 1ns/1ps

// Issue-to-sum latency of vbf_top, measured on the issue register and the slice adder register
module latency_tb;
  import vbf_pkg::*;

  localparam real CORE_HALF = 5.0;
  localparam real HOST_HALF = 10.0;
  localparam real HOST_PHASE = 3.137;
  localparam int BUDGET = 24;
  localparam int WATCHDOG_CYCLES = 60000;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic [CHANNELS*SAMPLE_BITS-1:0] fe_data = '0;
  logic [SLICES-1:0] fe_strobe = '0;
  logic seq_start = 1'b0;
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
    .seq_source     (4'd0),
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

  // probes
  // The issue register holds a voxel in the cycle where issue_valid is high.
  // The adder register takes its sum at the edge that ends a cycle with add
  // high, so it holds that sum one cycle later. A netlist keeps every
  // register under its RTL name as an escaped identifier, and the adder's
  // load enable there is the valid register of cycle SUM_CYCLE + 1.
`ifdef LATENCY_NETLIST
  wire issue_probe = dut.\u_sequencer.issue_valid ;
  wire add_probe = dut.\u_accumulator.stage_valid[22] ;
  initial begin
    if (SUM_CYCLE + 1 != 22) begin
      $fatal(1, "the netlist probe of the adder's load enable is stage_valid[22], not [%0d]", SUM_CYCLE + 1);
    end
  end
`else
  wire issue_probe = dut.u_sequencer.issue_valid;
  wire add_probe = dut.u_accumulator.u_adder.add;
`endif

  int cycle = 0;
  int issue_cycles[$];
  int issued = 0;
  int summed = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (issue_probe === 1'b1) begin
      issue_cycles.push_back(cycle);
      issued++;
    end
    if (add_probe === 1'b1) begin
      if (issue_cycles.size() == 0) begin
        $error("the slice adder register loads at cycle %0d with no voxel issued", cycle + 1);
      end else begin
        int latency;
        latency = cycle + 1 - issue_cycles.pop_front();
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        summed++;
      end
    end
  end

  // front end: every slice strobes one cycle in four, on its own phase
  always @(posedge core_clk) begin
    #1;
    fe_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int k = 0; k < SLICES; k++) begin
      fe_strobe[k] = (cycle % 4) == k;
    end
  end

  // back-pressure on host_out in the second half of the pass
  always @(posedge host_clk) begin
    #1;
    host_out_ready = (issued < VOXELS / 2) ? 1'b1 : 1'($urandom_range(0, 1));
  end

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

  // one compound of one transmit, which sends its slab
  initial begin
    #(100.0);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (8) @(posedge host_clk);
    send_word(16'h8000);
    send_word(16'h0001);
    wait (seq_ready === 1'b1);
    @(posedge core_clk);
    #1;
    seq_start = 1'b1;
    @(posedge core_clk);
    #1;
    seq_start = 1'b0;
    wait (seq_done === 1'b1);
    repeat (64) @(posedge core_clk);

    $display("latency: %0d voxels issued, %0d sums in the slice adder register, %0d to %0d cycles",
             issued, summed, latency_min, latency_max);
    $display("FIGURE issue_to_sum_cycles %0d", latency_max);
    if (issued != VOXELS || summed != VOXELS) begin
      $error("expected %0d voxels through the pipeline", VOXELS);
      $display("BENCH FAIL");
    end else if (latency_max > BUDGET) begin
      $error("issue-to-sum latency %0d cycles is over the budget of %0d", latency_max, BUDGET);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $error("watchdog: no seq_done after %0d cycles (%0d voxels issued)", WATCHDOG_CYCLES, issued);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
