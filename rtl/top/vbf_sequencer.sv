// Compound sequencer on the free-running core clock. An arm opens the root
// clock gates and raises seq_ready, an accepted seq_start times the window
// opening and the first issue, and each pass issues the 8,192 voxels one per
// four-cycle slot. The last pass waits for the slab grant and issues a voxel
// only when the output FIFO has room for it and for every word in flight.
module vbf_sequencer
  import vbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pulser sequencer port
  input  logic        seq_start,
  input  logic [3:0]  seq_source,
  output logic        seq_ready,
  output logic        seq_done,

  // host link
  input  logic        arm,
  output logic        busy,
  output logic [7:0]  status,
  input  logic [3:0]  sh_compound,
  input  logic [9:0]  sh_window,
  output logic        slab_request,
  input  logic        slab_grant,
  input  logic [5:0]  out_room,
  input  logic        voxel_valid,

  // root clock gates
  output logic        gate_enable,

  // slices
  output logic        acq_open,
  output logic        acq_pass,

  // transmit pipeline
  output logic [1:0]  slot_phase,
  output logic        issue_valid,
  output logic [12:0] issue_index,
  output logic        grid_restart,
  output logic        grid_step,
  output logic        transmit_load,
  output logic [3:0]  transmit_source,

  // accumulator
  output logic        first_transmit,
  output logic        last_transmit,
  input  logic        pass_end
);

  localparam int OPEN_CYCLES = 8;
  localparam int CLOSE_CYCLES = 4;
  localparam int PASS_LEAD = 8;
  localparam int WRITE_LAG = 4;
  localparam logic [12:0] FINAL_VOXEL = 13'(VOXELS - 1);

  typedef enum logic [2:0] {
    IDLE,
    OPENING,
    READY,
    WINDOW,
    ACQUIRE,
    PASS,
    CLOSING
  } state_t;

  state_t       state;
  logic [12:0]  wait_count;
  logic [3:0]   transmit;
  logic         seq_start_q;
  logic [3:0]   seq_source_q;
  logic         ready_sampled;
  logic         slot_used;
  logic         issue_finished;
  logic [4:0]   in_flight;
  logic [WRITE_LAG-1:0] written;

  // west edge input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start_q <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      seq_start_q <= seq_start;
      ready_sampled <= seq_ready;
    end
  end

  always_ff @(posedge clk) begin
    seq_source_q <= seq_source;
  end

  // transmit flags
  assign first_transmit = (transmit == 4'd0);
  assign last_transmit = (transmit == sh_compound);

  // acceptance and issue decisions
  logic        accept;
  logic [11:0] window_count;
  logic        boundary;
  logic        final_voxel;
  logic        issue_end;
  logic        room;
  logic        issue_next;

  // seq_ready sampled at the same edge as seq_start, so a start that meets
  // the edge where seq_ready rises is not taken
  assign accept = (state == READY) && seq_start_q && ready_sampled;
  assign window_count = ((sh_window == 10'd0) ? 12'd4 : {sh_window, 2'b00}) - 12'd3;

  assign boundary = (state == PASS) && (slot_phase == 2'd3);
  assign final_voxel = (issue_index == FINAL_VOXEL);
  assign issue_end = issue_finished || (slot_used && final_voxel);
  assign room = !last_transmit || (slab_grant && (out_room > {1'b0, in_flight}));
  assign issue_next = !issue_end && room;

  // Grid controls are registered one cycle ahead of the edge they act at,
  // to keep this decode off the coordinate adders' path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_restart <= 1'b0;
      grid_step <= 1'b0;
    end else begin
      grid_restart <= (state == ACQUIRE) && (wait_count == 13'd1);
      grid_step <= (state == PASS) && (slot_phase == 2'd2) && slot_used && !final_voxel;
    end
  end

  // compound state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      transmit <= '0;
      transmit_source <= '0;
      transmit_load <= 1'b0;
      busy <= 1'b0;
      gate_enable <= 1'b0;
      seq_ready <= 1'b0;
      seq_done <= 1'b0;
      acq_open <= 1'b0;
      acq_pass <= 1'b0;
      slab_request <= 1'b0;
      slot_phase <= '0;
      issue_valid <= 1'b0;
      issue_index <= '0;
      slot_used <= 1'b0;
      issue_finished <= 1'b0;
    end else begin
      transmit_load <= 1'b0;
      seq_done <= 1'b0;
      acq_open <= 1'b0;
      issue_valid <= 1'b0;

      case (state)
        IDLE,
        CLOSING: begin
          if (arm) begin
            state <= OPENING;
            wait_count <= 13'(OPEN_CYCLES - 1);
            transmit <= '0;
            busy <= 1'b1;
            gate_enable <= 1'b1;
          end else if (state == CLOSING) begin
            wait_count <= wait_count - 13'd1;
            if (wait_count == 13'd0) begin
              state <= IDLE;
              gate_enable <= 1'b0;
            end
          end
        end

        OPENING: begin
          wait_count <= wait_count - 13'd1;
          if (wait_count == 13'd0) begin
            state <= READY;
            seq_ready <= 1'b1;
          end
        end

        READY: begin
          if (accept) begin
            state <= WINDOW;
            seq_ready <= 1'b0;
            wait_count <= 13'(window_count);
            transmit_source <= seq_source_q;
            transmit_load <= 1'b1;
          end
        end

        // acq_open is high in the cycle that ends at t_open = t_seq + 4 W
        WINDOW: begin
          wait_count <= wait_count - 13'd1;
          if (wait_count == 13'd0) begin
            state <= ACQUIRE;
            acq_open <= 1'b1;
            wait_count <= 13'(FIRST_ISSUE_CYCLE - 1);
          end
        end

        // leaves one cycle before the first issue edge, t_open + FIRST_ISSUE_CYCLE
        ACQUIRE: begin
          wait_count <= wait_count - 13'd1;
          if (wait_count == 13'(PASS_LEAD)) begin
            acq_pass <= 1'b1;
            slab_request <= last_transmit;
          end
          if (wait_count == 13'd0) begin
            state <= PASS;
            slot_phase <= 2'd3;
            issue_index <= '0;
            slot_used <= 1'b0;
            issue_finished <= 1'b0;
          end
        end

        PASS: begin
          slot_phase <= slot_phase + 2'd1;
          if (boundary) begin
            issue_valid <= issue_next;
            slot_used <= issue_next;
            issue_finished <= issue_end;
            if (slot_used && !final_voxel) begin
              issue_index <= issue_index + 13'd1;
            end
          end
          if (pass_end) begin
            acq_pass <= 1'b0;
            slab_request <= 1'b0;
            if (last_transmit) begin
              state <= CLOSING;
              wait_count <= 13'(CLOSE_CYCLES - 1);
              seq_done <= 1'b1;
              busy <= 1'b0;
            end else begin
              state <= READY;
              transmit <= transmit + 4'd1;
              seq_ready <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Words in flight for the output FIFO. A written word is taken off the
  // count only WRITE_LAG cycles later, because out_room is registered in the
  // link and would otherwise count that word as free space for a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      in_flight <= '0;
    end else begin
      written <= {written[WRITE_LAG-2:0], voxel_valid};
      in_flight <= in_flight + 5'(issue_valid && last_transmit) - 5'(written[WRITE_LAG-1]);
    end
  end

  assign status = {transmit, (state == PASS), (state == WINDOW) || (state == ACQUIRE), seq_ready, busy};

endmodule
