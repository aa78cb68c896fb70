// Compound accumulator behind the slice adder. Each issued voxel carries a
// valid bit down a shift register and its issue counter down slot-wide
// registers, and these time the slice adder, the bank accesses and the output
// word. Four banks hold two 32-bit sums a word (bank v[1:0], word v[12:3],
// half v[2]). A bank is read in cycle ADDER_CYCLE - 6 unless the transmit is
// the first, and written in cycle ADDER_CYCLE + 1 unless it is the last, in
// which case the word goes to the host link in cycle ADDER_CYCLE + 3.
module vbf_accumulator
  import vbf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // sequencer
  input  logic                              issue_valid,
  input  logic [12:0]                       issue_index,
  input  logic                              first_transmit,
  input  logic                              last_transmit,
  input  logic [3:0]                        sh_out_shift,
  output logic                              pass_end,

  // slices
  input  logic [SLICES*SLICE_SUM_BITS-1:0]  slice_sum,

  // host link
  output logic                              voxel_valid,
  output logic [HOST_BITS-1:0]              voxel_data
);

  localparam int VALID_LAST = ADDER_CYCLE + 2;
  localparam int INDEX_STAGES = (ADDER_CYCLE - 3) / 4 + 1;
  localparam int READ_CYCLE = ADDER_CYCLE - 6;
  localparam int SELECT_CYCLE = ADDER_CYCLE - 4;
  localparam logic [12:0] FINAL_VOXEL = 13'(VOXELS - 1);

  // valid bits by cycle
  logic [VALID_LAST:1] stage_valid;
  logic [VALID_LAST:0] cycle_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[VALID_LAST-1:1], issue_valid};
    end
  end

  assign cycle_valid = {stage_valid, issue_valid};

  // Delayed issue counter. A voxel holds each stage for at least one slot,
  // so one register per four cycles is enough. The last stage holds the
  // voxel from ADDER_CYCLE - 2 to ADDER_CYCLE + 1.
  logic [12:0] index_stage [INDEX_STAGES];
  logic [12:0] read_index;
  logic [12:0] select_index;
  logic [12:0] voxel_index;

  always_ff @(posedge clk) begin
    if (cycle_valid[ADDER_CYCLE - 3 - 4 * (INDEX_STAGES - 1)]) begin
      index_stage[0] <= issue_index;
    end
    for (int j = 1; j < INDEX_STAGES; j++) begin
      if (cycle_valid[ADDER_CYCLE - 3 - 4 * (INDEX_STAGES - 1 - j)]) begin
        index_stage[j] <= index_stage[j-1];
      end
    end
  end

  assign read_index = index_stage[INDEX_STAGES-3];
  assign select_index = index_stage[INDEX_STAGES-2];
  assign voxel_index = index_stage[INDEX_STAGES-1];

  // slice adder
  logic signed [TOTAL_SUM_BITS-1:0] total;

  vbf_slice_adder u_adder (
    .clk       (clk),
    .capture   (cycle_valid[SUM_CYCLE]),
    .add       (cycle_valid[SUM_CYCLE+1]),
    .slice_sum (slice_sum),
    .total     (total)
  );

  // bank control, registered at the bank pins
  logic                   read_slot;
  logic                   write_slot;
  logic [3:0]             bank_enable;
  logic                   bank_write;
  logic [9:0]             bank_address;
  logic                   bank_half;
  logic [63:0]            bank_mask;
  logic [63:0]            bank_data;
  logic [63:0]            bank_read [4];
  logic [63:0]            bank_read_q [4];
  logic [ACCUM_BITS-1:0]  accumulated;

  assign read_slot = cycle_valid[READ_CYCLE-1] && !first_transmit;
  assign write_slot = cycle_valid[ADDER_CYCLE] && !last_transmit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= (read_slot && (read_index[1:0] == 2'(b))) || (write_slot && (voxel_index[1:0] == 2'(b)));
      end
      bank_write <= write_slot;
    end
  end

  // Reads fall in one phase of the slot and writes in another, so one
  // address register serves all four banks.
  always_ff @(posedge clk) begin
    if (read_slot) begin
      bank_address <= read_index[12:3];
      bank_half <= read_index[2];
    end else if (write_slot) begin
      bank_address <= voxel_index[12:3];
      bank_half <= voxel_index[2];
    end
  end

  assign bank_mask = bank_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
  assign bank_data = {accumulated, accumulated};

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    vbf_sram u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_data),
      .write_mask (bank_mask),
      .read_data  (bank_read[b])
    );
  end

  // The bank output is late in the cycle (about 7.4 ns at the slow corner),
  // so it goes straight into a flop with nothing in between.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_read_q[b] <= bank_read[b];
    end
  end

  // old sum, zero on the first transmit
  logic [63:0]                   old_word;
  logic signed [ACCUM_BITS-1:0]  old_value;

  assign old_word = bank_read_q[select_index[1:0]];

  always_ff @(posedge clk) begin
    if (cycle_valid[SELECT_CYCLE]) begin
      if (first_transmit) begin
        old_value <= '0;
      end else if (select_index[2]) begin
        old_value <= old_word[63:32];
      end else begin
        old_value <= old_word[31:0];
      end
    end
  end

  // ADDER_CYCLE: accumulate
  always_ff @(posedge clk) begin
    if (cycle_valid[ADDER_CYCLE]) begin
      accumulated <= old_value + ACCUM_BITS'(total);
    end
  end

  // output word
  vbf_output_format u_format (
    .clk         (clk),
    .shift       (sh_out_shift),
    .shift_load  (cycle_valid[ADDER_CYCLE+1] && last_transmit),
    .word_load   (cycle_valid[ADDER_CYCLE+2] && last_transmit),
    .accumulated (accumulated),
    .word        (voxel_data)
  );

  // word valid and the end of the pass
  logic final_written;
  logic final_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voxel_valid <= 1'b0;
      final_written <= 1'b0;
      final_delayed <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      voxel_valid <= cycle_valid[ADDER_CYCLE+2] && last_transmit;
      final_written <= cycle_valid[ADDER_CYCLE+1] && (voxel_index == FINAL_VOXEL);
      final_delayed <= final_written;
      pass_end <= final_delayed;
    end
  end

endmodule
